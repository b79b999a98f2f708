.. ===========================================================================
.. slice_s12_repaired.rst: the slice rebuilt on the repaired RTL
.. ===========================================================================

==================================================
Run S12: The Slice Rebuilt on the Repaired RTL
==================================================

Run S12 is the slice of RTL commit b64a8ea, whose ring node keeps its
request synchronizer out of the core reset, built from an empty build
folder with ``make slice-gds slice-views THREADS=8`` on the flow of commit
6dfb54c, and signed off with ``signoff run signoff/shadow_slice.toml -j 6
--record`` on the configuration of commit b8278de. In that flow the shift
mode times scan_en (40% of the 10 ns period on each clock), and the
repair stages give scan_en the shift mode's earliest arrival while they
free it (``free_scan_enable``).

Cause and fix
=============

With scan_en free in the shift SDC, the slice's tree stage database read
-8.6 ps of hold at FF from scan_en to the scan selects of the pipeline's
sharer copies, because the repair stages freed scan_en without an input
delay, so its hold was never repaired. With ``free_scan_enable`` the
global route stage's hold repair put in 85 buffers (87 endpoints) and
ended at setup +15.6 ps and hold +10.1 ps on its estimates.

The first sign-off of this layout (diagnostic, not kept) failed one item:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
         fail crossings/shift: core_clk to ring_clk: no bound on the paths to
         u_ring_node.byte_index[0]$_SDFF_PP0_/SE ... and 100 more; ring_clk to
         core_clk: no bound on the paths to run_age_limit[0]$_SDFF_PN0_/SE ...
         and 3211 more

The shift SDC had made scan_en's pairs across the clocks false paths,
which override a crossing's bound. They now take ``set_max_delay
-ignore_clock_latency 10000`` with hold unchecked (commit b8278de). The
shift SDC is no input of a stage, so the layout stayed as it was.

Stage times
===========

=================  ==========  ==========
Stage              S12 (s)     S11 (s)
=================  ==========  ==========
01_synth           39          61
04_place_global    54          82
08_cts             72          73
09_route_global    180         250
10_route           1,560       2,508
views (3 corners)  66          136
sign-off (-j 6)    1,190       1,471
=================  ==========  ==========

Sign-off
========

SIGNOFF PASS at ``shadow_slice``, 28 checks passed; not applicable:
frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults
and record (19 figures written to ``runs/signoff.csv``).

=========================  ============  ============
Figure                     S12           S11
=========================  ============  ============
Setup, func, SS            +28.7 ps      +27.4 ps
Hold, func and shift, FF   +3.2 ps       +2.5 ps
Setup, shift, SS           +224.9 ps     \-
Port register skew, SS     25.4 ps       \-
Clock pin slew, TT         45.5 ps       \-
Static drop                0.56% (VSS)   \-
Cell area                  2,709.5 um2   2,703.7 um2
Timed endpoints            16,971        13,656
Mutants                    29/30, 19/20  \-
Lines, branches            308/308,      308/308,
                           121/122       121/122
=========================  ============  ============

The worst hold in the shift mode, at SS and FF, is a scan chain path
into a scan input (``s3_event[32]`` at FF), so every path from scan_en
has at least +3.2 ps. The shift mode's setup starts at ``slice_id``
(+224.9 ps at SS), which the shift mode bounds by one core period. The
timed endpoints rose from 13,656 to 16,971 with the scan selects and
clock gate SE pins that scan_en now reaches. The bench at the slice
passed 12 of 12 runs, ``reset_access`` and ``repeated_set`` among them.

What it decided
===============

The slice of the repaired RTL signs off, and its views start the top's
run T26. Hand-off views were not written from this run.
