.. ===========================================================================
.. top_t20_gate_taps.rst: the top with the gate taps on the column taps' output
.. ===========================================================================

==========================================================
Run T20: Gate Taps on the Tap's Output, on Global Routes
==========================================================

Run T20 is the top's flow from an empty build folder on the slice views
of run S11, with ``make top-route-global TOP_THREADS=8``. It is the
first whole tree stage with the small clock gates' taps on their column
tap's output (commit 05187c5), which run T19's tree probe tried only on
placement estimates. The machine is that of run S11, 3.0 to 3.5 times
slower than run T19's.

Stage times
===========

================  ==========  ==========
Stage             T20 (s)     T19 (s)
================  ==========  ==========
01_synth          113         31
05_pdn            241         68
07_place_global   1,022       295
09_resize         583         177
11_cts            see below   2,476
================  ==========  ==========

Stages 01 to 10 have the files of run T19, and the tree stage's table
on placement estimates before its first global route gives the figures
of run T19's probe (core_clk's top registers 537.7 ps at SS, from 490.7
to 572.3 ps, the slices' flops 545.0 ps).

Within the tree stage: trees built and balanced on M5 estimates in
510 s; each global route of the whole design (``route_design``: pin
access and global route) about 1,950 s; core_clk's trim on global
routes 570 s, ring_clk's 365 s. Two of the stage's three hours are its
two whole global routes, and the global route stage routes the design a
third time.

The tree stage stopped once
===========================

The first tree stage (commit 171f4a2) stopped 4,300 s in, in ring_clk's
trim, with ``[ERROR GRT-0116] Global routing finished with congestion``
from the incremental route of the trial that took ring_clk's centre
chain one trunk buffer shorter (the trim's ``global_route
-end_incremental``, 50 congestion iterations). A trial's routes serve
only the trim's estimates, and the design is routed afresh, without
overflow allowed, before the stage's table and at the global route
stage. So a trial's incremental route may now end with overflow, which
its log gives (commit 728e2f4). In the second tree stage the trials of
ring_clk one stage shorter ended with an overflow of 1 on M2 (GRT-0115,
a warning), and the fresh route for the table had none.

Clock trees
===========

The trim on global routes kept core_clk's chains as built (+0 stages,
last stage BUFx4 RVT, RVT leaves): level offset -3.5 ps at SS and
-1.0 ps at FF. ring_clk is now one trunk buffer shorter in its centre
chain (-1 stage) with RVT leaves and bands: +3.2 ps at SS and -8.0 ps
at FF. The table below is the stage's, on the fresh global routes of
the whole design after the trim, before repair (ps):

========  =======================  =====  =======  ======  ======  =======  ======  ======
Clock     Group                    Count  SS mean  SS min  SS max  FF mean  FF min  FF max
========  =======================  =====  =======  ======  ======  =======  ======  ======
core_clk  west agents              899    548.0    519.1   574.7   320.2    303.3   341.8
core_clk  east agents              900    542.0    522.2   554.7   314.9    302.6   323.5
core_clk  router and streams       1539   560.1    513.2   579.6   316.9    291.2   339.3
core_clk  other top registers      1199   539.7    505.3   576.4   315.7    288.4   342.3
core_clk  all top registers        4537   548.7    505.3   579.6   316.8    288.4   342.3
core_clk  slice flops (mean)       8      545.3    545.1   545.6   316.0    315.8   316.2
ring_clk  all top registers        105    478.2    473.8   491.4   301.2    298.8   305.6
ring_clk  slice flops (mean)       8      480.8    480.4   481.5   294.4    294.0   295.0
========  =======================  =====  =======  ======  ======  =======  ======  ======

Against run T19 at the same point:

==========================================  ===========  ===========
core_clk at SS, global routes (ps)          T19          T20
==========================================  ===========  ===========
top registers' mean less slices' mean       -2.6         +3.4
earliest top register from the top's mean  -71.7        -43.4
latest top register from the top's mean     +28.0        +30.9
spread of the top's registers               99.7         74.3
==========================================  ===========  ===========

At FF the top's registers lie from -28.4 to +25.5 ps of their mean
(T19: -46.1 to +26.0). The configuration registers are no longer the
early end by 30 ps: with the gate taps on the tap's output the top's
spread at SS is 74.3 ps in place of 99.7 ps. The earliest register, in
the group of other top registers (505.3 ps), is still 3.4 ps outside the
40 ps that the top's flops are allowed at SS; the router's earliest
(513.2 ps, -35.5 ps) and the west agents' latest (574.7 ps, +26.0 ps)
are within it. Which registers form the early end on these routes is
not yet read. ring_clk's levels lie 2.6 ps apart at SS and 6.8 ps at
FF, and its top registers spread over 17.6 ps.

These are global route estimates. Run T16's routed top read its top
registers over 127.6 ps at SS by flat timing, from the coupling on the
column taps' north feeds, which the tree's wide, spaced nets (commit
079a8d4) are meant to keep away; no top with that rule has been routed
yet.

Repair and what follows
=======================

On placement estimates after the table, before the tree stage's repair,
setup read -92.2 ps and hold -91.2 ps (SS, 5% OCV). The stage's setup
repair was still running when this record was written (6,900 s into the
second tree stage), so the stage's figures after repair, its database
and the global route stage (with its second setup repair, commit
89b61c0) are not part of this record. Neither the tree stage nor the
global route stage finishes within a working session's remaining time
on this machine, and any stop loses the build folder's runs in
progress.
