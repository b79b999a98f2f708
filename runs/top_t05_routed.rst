.. ===========================================================================
.. top_t05_routed.rst: top detailed route, GDS and first sign-off run
.. ===========================================================================

==============================================
Run T05: Top Detailed Route and Sign-Off
==============================================

Run T05 continued run T04 (commit 707204a) through detailed routing on 14
threads, filler, the final database and the GDS with the slice's own
layout, and then through a full sign-off run of the top with
``--record``. The router started from 17,157 violations and reached none
after eight iterations in 1 h 40 min:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17157.
   [INFO DRT-0199]   Number of violations = 3699.
   [INFO DRT-0199]   Number of violations = 2935.
   [INFO DRT-0199]   Number of violations = 181.
   [INFO DRT-0199]   Number of violations = 45.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 0.

The stage times of the whole top flow were as listed below, in seconds
on 8 threads (14 for detailed routing).

================  =======  ================  =======
Stage             Seconds  Stage             Seconds
================  =======  ================  =======
01_synth          133      09_resize         513
05_pdn            239      11_cts            2,449
07_place_global   586      12_route_global   2,373
13_route          6,216    final and gds     113
================  =======  ================  =======

The sign-off run ended in SIGNOFF FAIL with 20 checks passed. Its
results are listed below, check by check, and its figures are the top's
rows of ``runs/signoff.csv``.

==============  =======  =====================================================
Check           Result   Figure or first item
==============  =======  =====================================================
lock, size      pass
structure       fail     36 constant outputs: the agent's number in the
                         request flit's tag and token
design, equiv   pass
crossings       pass
bench, gatesim  pass
coverage        pass     602 of 602 lines, 242 of 244 branches
mutants         pass
placement       pass
grid            fail     38 supply pins of the scan_en spine buffers on no
                         net
lvs             fail     1,216 n-wells reach no tap, the first at
                         x = 685.7 um inside u_slice7's outline
macros, rtl     pass
electrical      fail     287 pins over 0.32 ns at SS, worst req0_data[5]
                         at 4.52 ns
parasitics      fail     288 nets without full parasitics, among them the
                         repeater nets of streams 2 and 3
slack           fail     setup -194.7 ps (183 endpoints), hold -43.0 ps at
                         FF (522), recovery -74.8 ps, output hold -14.9 ps
corners         pass
power, ir       error    the parasitics do not fit the layout (net
                         trace2_data\[66\]_repeater not found)
clocks          fail     port register skew 140.1 ps against 55.6 ps at
                         SS, clock pin slew up to 184.8 ps at TT
constrained,    pass
sdc,
exceptions
routing         pass     601,433 um of signal wire, no router violation
drc             pass     no marker beyond the 21 rules that stock blocks
                         break, on 222 of 1,106 windows
levels, goals   pass
==============  =======  =====================================================

Three of the misses have a cause that is already clear. The scan_en spine
buffers are marked do-not-touch, and global_connect passes over such
cells, so the final stage now lifts the mark while it connects the
supplies. The constant flit bits are by design and are listed under
``[[allow]]``, and a structure run with that entry (``--only structure``)
passes. The repeaters of streams 2 and 3 are named after their
bit (``trace2_data[66]_repeater``), and extraction does not match those
names, which leaves their nets without parasitics and stops power and
drop analysis. They need names without brackets, which reruns the top
from its repair stage. The worst slew is a constant flit bit driven by a
tie cell over the wire to its pin. The setup misses are the clock gate
enables seen at global route (run T04). The n-well finding lies inside
the slice's outline while the slice alone passes, and its cause is not
known yet.

The own scripts were run on the same databases. The scan shift passes all
seven chains of the top (8,128, 8,128, 8,128, 816, 2,243, 2,242 and 103
stages, 111 s), and the level statistics give 166,097 placed cells in all
(0.74 of the estimate), 32 register files, and an SLVT share of 9.6% at
the top. Flat timing, skew across the hierarchy and the summed drop were
not run, because the top's parasitics and drop are incomplete.
