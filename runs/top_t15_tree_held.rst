.. ===========================================================================
.. top_t15_tree_held.rst: global route and detailed route with the tree held
.. ===========================================================================

==================================================
Run T15: Global and Detailed Route, the Tree Held
==================================================

Run T15 took run T12's clock tree stage database through the global
route stage again with the tree's cells locked at every legalization
(``legalize.tcl``, commit 13b5d7b), then into the detailed route and the
routed repair stage of commit 3900bf0, on 8 threads (14 for the
detailed route), in the main build.

Global route stage
==================

The stage ran in 6,204 s (peak 3.2 GB). Each of its two legalizations
held the tree's 465 cells and legalized the 600 trace port cells. No
overflow was reported. Figures from the stage's log, against run T12's
stage on the same tree stage database:

=====================================  ==================  ==================
Step                                   Run T12             Run T15
=====================================  ==================  ==================
First global route, setup / hold       -147.0 / -21.4 ps   -147.0 / -21.4 ps
Slew repair                            140 resized, 422    140 resized, 422
                                       buffers             buffers
Setup repair: endpoints, start         536, -146.7 ps      430, -154.7 ps
Setup repair: resized (Vt), buffers    843 (471), 172      652 (372), 85
Hold repair: endpoints, buffers        299, 861            206, 321
End: setup WNS / TNS                   -53.7 / -4,419 ps   -2.4 / -2.4 ps
End: hold WNS                          -37.5 ps            -2.1 ps
=====================================  ==================  ==================

The one setup miss is stream 2's input register ``input_data[57]``
(-2.4 ps) and the one hold miss stream 1's ``input_data[26]`` (-2.1 ps),
both on the trace port paths. Clock arrival at the registers, on the
global route's estimates with the measured layer capacitance, against
the tree stage's placement estimates (``arrival_table`` of ``cts.tcl``
run on both databases):

=============================  ======================  ======================
core_clk, SS mean (min, max)   Tree stage (ps)         Global route (ps)
=============================  ======================  ======================
West agents                    549.4 (525.3, 562.8)    567.6 (543.0, 590.1)
East agents                    544.4 (521.6, 558.1)    565.4 (534.4, 592.1)
Router and streams             547.3 (526.8, 554.9)    577.1 (548.3, 589.8)
Other top registers            534.5 (512.2, 552.5)    556.6 (530.8, 590.1)
All top registers              543.8 (512.2, 562.8)    567.5 (530.8, 592.1)
Slice flops (mean of 8)        543.6 (543.3, 544.0)    551.5 (550.3, 552.7)
=============================  ======================  ======================

=============================  ======================  ======================
core_clk, FF mean (min, max)   Tree stage (ps)         Global route (ps)
=============================  ======================  ======================
All top registers              327.5 (309.7, 347.2)    337.2 (316.0, 354.4)
Slice flops (mean of 8)        324.7 (324.3, 325.2)    323.8 (322.8, 324.9)
=============================  ======================  ======================

The top's registers stay within 37 ps of their mean at SS and 22 ps at
FF (40 ps share), but on these estimates the top's mean lies 16.0 ps
after the slices' at SS and 13.4 ps at FF, against the 10 ps allowed
between the level means. The tree stage balances the levels with the
platform's M5 values for clock wires, unscaled; the global route
estimates every wire with the layer capacitance raised by 1.2, which
slows the top's leaf nets more than the slices' pins. Which of the two
the routed top follows is for the extraction to show.

The same table on run T10's routed database (commit ab0ccd4, the same
tree script as here, with the previous placement), extracted in a
process of its own, is a warning. There the top's registers spread from
486.2 to 643.5 ps at SS (mean 578.3 ps), the slices' flop means from
535.4 to 568.2 ps (mean 553.9 ps), and ring_clk's top registers lay at
571.1 ps against the slices' 519.3 ps: far wider than the tree stage's
figures for that run, and outside the 40 ps share and the 10 ps between
the level means. By the tap that feeds each register's leaf, the spread
follows the strip, not the leaves:

=========================  =========  ===========================
core_clk tap (run T10,     Registers  SS mean (min, max), ps
routed, extracted)
=========================  =========  ===========================
Column 0, north band       201        540.5 (524.3, 547.5)
Column 3, north band       384        634.7 (628.0, 643.5)
Column 4, north band       264        615.0 (606.1, 619.1)
Column 7, north band       202        521.3 (499.9, 526.4)
Centre, south band         874        595.6 (586.8, 605.3)
Slice pins, 8              \-         263.3 to 296.1
=========================  =========  ===========================

Within a tap the registers lie within about 27 ps; the taps differ by up to
113 ps, so the trunk and the columns' chains, balanced on estimates with
the M5 values, do not stay balanced once routed.

Detailed route
==============

The detailed route (14 threads) started from this global route at
16:27. After its first iteration it had 21,995 violations (run T10:
19,354), and 489 after its fifth, 50 minutes in (run T10: 288, run T11:
373). Of those 489, 335 lie in one 20 by 20 um window, x = 400 to 420 um
and y = 0 to 20 um, in the router and trace port cluster at the south
edge's centre: end-of-line keep-out (144), shorts (93) and metal spacing
(48), on M2 (165), M4 (76) and M3 (64), among signal nets of the cluster.
After the tenth iteration (77 minutes in) 107 were left, every one of
them in the cluster: 88 in that window and 19 in the one west of it
(x = 380 to 400 um). Around the tenth iteration, and again after it,
the router worked on one thread of the 14 for minutes at a time (one
worker's maze search, seen in the process's stacks), and the stage had
not finished when the session ended. The same window held most of run T11's
violations at its fifth and tenth iterations (124 left at the tenth),
before that run's router ran on one worker for over 80 minutes. The
placement there (run T12's tree stage database, 10 by 10 um bins) is
about 60% full by cell area with about 2,350 pins a bin; the densest
bins of the north band, over the agents, reach 78 to 86% and 2,400 to
2,600 pins yet hold few violations, so pin density alone does not
explain the window. The centre trunk's zig-zag (42 um segments between
x = 372 and 414 um at y = 16 to 18 um, eight for core_clk and six for
ring_clk, on M4 to M7) runs through it, with the clock pin, the trace
ports' repeaters and the reset input nearby.

Reading of the hotspot
======================

Read afterwards on this run's global route database (guides from the
database, cells by location):

- Of the 107 violations after the tenth iteration, all but 19 lie in
  x = 400 to 406 um, y = 6 to 14 um; the rest at x = 385.8 um,
  y = 5 to 7.4 um. They are shorts, end-of-line keep-outs and spacing on
  M2 to M4 among the router's arbiter gates (OAI22, OR4, AO33 and the
  like, PLACED by the global placer), repair buffers and the stream 2
  and 3 repeater nets, just above the stream 2 and 3 input registers.
- Counting global route guides a 2 um bin on M2 and M3, the die's five
  busiest bins are (384, 6), (388, 6), (404, 10), (408, 10) and
  (376, 6) um, 491 to 534 guides each; the busiest bin of the north
  band has 426. The guides mark exactly the two places where the
  router stopped.
- The top's movable cells fill 6.3% of the core outside the slices (the
  global placer's own figure, 2,679 um2), yet the timing-driven placer
  packed the arbiter logic to its target density of 0.55, and the later
  repairs filled those bins to 0.6 to 0.7 of their area.

So the cause is the placement's local density where the arbiter, the
trace port cells and the repeater nets meet, not the router's settings.
The next run (T16) lowers the placer's target density to 0.40. A partial
placement blockage over the cluster at a density of 0.35 was tried in a
scratch placement without timing: the global placer emptied the region
(0.5% of its area against 42% without the blockage), so it is not used.

The tree on global routes
=========================

The tree stage's new trim on global routes (commit ae8742f) was tried on
this run's tree stage database, without its repair: the whole design
routed globally with the route stage's layers and capacitance, then the
chains given a stage more or less and their last stage each cell of the
list. Level offset (slices' flop mean minus the top's register mean):

=======================================  =============  =============
core_clk chains                          SS (ps)        FF (ps)
=======================================  =============  =============
As built, last stage BUFx4 L (this run)  -15.3          -12.6
One stage less, last stage BUFx2 R       +2.1           -0.0
One stage more, last stage BUFx4 SL      -43.6          -28.0
=======================================  =============  =============

ring_clk's centre chain has no delay stage: as built it read -4.8 ps at
SS and -16.4 ps at FF, and one trunk buffer less +30.8 and +6.3 ps, so
it stays as built, 6.4 ps outside the 10 ps at FF. Its top registers'
clock has a larger share of wire than the slices' own tree, which one
more or less buffer on the same path cannot match at both corners.
