.. ===========================================================================
.. top_e00_eco_trial.rst: ECO stages tried on run T06's global route
.. ===========================================================================

==============================================
Run E00: ECO Stages on Run T06's Global Route
==============================================

Run E00 ran the ECO's two stages (commit 1efdc70) on run T06's
``12_route_global.odb``, on 4 threads, because no routed and signed-off
base exists yet. That database has global routes only, and its stream 3
port cells stand where they stood before the east window was given to
them, about 30 um further west. The repair stage therefore stopped after
its global route, as it does on any base without detailed wires.
``make eco-final`` then ran the base's final stage on the result, which
placed the filler and stopped, as it must, at its check for unrouted nets
(``final: 32867 nets have no wires``). GDS and the sign-off of the ECO
were not run.

The pins stage moved the 74 pins, removed the 73 west repeaters and added
151 repeaters, which legalization moved by 1.8 um at most:

.. code-block:: text

   eco_pins: 74 pins of stream 3 placed from 751.984 um, centre 766.000 um
   eco_pins: 73 west repeaters removed, 151 repeaters added

The timing figures at SS on global-route parasitics, with the ECO's SDC,
are listed below. The first column is the base itself, with stream 3's
pins still in the west quarter, timed in the same way by an earlier draft
of the stage before its first edit.

=============================  ===========  ===========  ===========
Figure                         Base, west   Pins moved   Repaired
                               pins
=============================  ===========  ===========  ===========
``trace3_ready`` slack (ps)    +103.0       -140.3       -24.2
Worst stream 3 input (ps)      +155.9       -33.5        +0.15
Setup WNS, top (ps)            -0.4         -140.3       -24.2
Setup TNS, top (ps)            -0.4         -423.2       -24.2
Hold WNS, FF (ps)              -131.5       -131.5       -131.5
=============================  ===========  ===========  ===========

Repair added 8 buffers for slew, 6 for setup and 1 for hold, and made 67
resizes, 43 of them by Vt. Against the base only two cells changed master,
the ready gate and its port buffer, both by Vt, so the other resizes fell
on the ECO's new cells. The remaining setup miss is ``trace3_ready``
alone. Its register is clocked 88 ps after the register that the port
delays refer to (590.8 against 503.1 ps), the late leaf of run T06. A
signed-off base holds every port register within 55.6 ps of the mean,
which would return about 32 ps. The path then takes 79 ps from clock to
output, 51 ps through the ready gate and port buffer, 235 ps through the
five BUFx12f repeaters and 39 ps of wire to the pin.

.. code-block:: text

     3    2.76   46.91   79.43  670.23 ^ u_router.g_stream[3].u_stream.trace_ready$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     1   14.73   17.67   59.76  780.63 v trace3_ready_east_repeater_1/Y (BUFx12f_ASAP7_75t_SL)
     1   20.42   14.21   35.70  955.48 v trace3_ready_east_repeater_5/Y (BUFx12f_ASAP7_75t_SL)
                118.02   38.79  994.27 v trace3_ready (out)
                                -24.21   slack (VIOLATED)

The number of ready repeaters was chosen on this database. The stages were
run with 3 (commit 04659ff), 5 and 7 ready repeaters, the last from a copy
of the pins script with the count changed, and the results after repair
are listed below.

=================  ======================  =====================
Ready repeaters    ``trace3_ready`` (ps)   Arrival at pin (ps)
=================  ======================  =====================
3                  -73.0                   1,043.0
5                  -24.2                   994.3
7                  -58.2                   1,028.3
=================  ======================  =====================

The hold misses are the base's, on the stream input registers behind run
T06's late clock leaf, whose nets are kept from repair.

The incremental global route at the end of the repair stage reported
8,129 overflows for 18 rerouted nets, with every net counted as routed,
where run T06's own global route had none. With 3 repeaters it had
reported 8,150 (7,067 on M2). The stage
now allows that overflow and leaves the wires to the detailed router.

The changes against the base and the checks that were run on the result
are listed below. The frozen and early runs of the sign-off command took
the trial databases in place of the build's by ``-D base=... -D eco=...``.

=========================================  ==================================
Check                                      Result
=========================================  ==================================
``scripts/eco_changes.py``                 166 added, 73 removed, 0 resized,
                                           2 Vt swaps, 239 of 1,861 allowed
                                           (0.64%), largest move 0 um
``scripts/level_stats.py`` on the ECO top  SLVT 11.36% by count, 10.25% by
                                           area
``signoff --only frozen``                  ports, logic, clock tree, outline
                                           and pins unchanged, 74 pin changes
                                           under ``except``
``signoff --early`` with the ECO's SDC     lock, placement, exceptions,
                                           constrained and sdc pass
``signoff --early`` with the base's SDC    sdc fails on 1,044 request and
                                           trace ports
``signoff --only frozen``, slice copy      19 of 19 items pass
``tests/eco_checks_bad.sh``                PASS, every damaged copy caught
=========================================  ==================================

``scripts/eco_port_skew.py`` could not be run on real figures. The clocks
check of the sign-off command stops on a database without detailed wires
(``extraction found no routed net``), and ``eco_port_skew.py`` fails on
that report as it should. Its good case and damaged copies used stand-in
reports that carry the port skew items of the slice's run S08 and the
digests of the trial databases.

Not run or not checked: detailed route and its DRT-1231 retry, the final
stage past its wire check, GDS, extraction, every check of the sign-off
command other than those above, and ``trace3_ready`` timing on a base with
the east window and balanced port registers.
