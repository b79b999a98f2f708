.. ===========================================================================
.. top_t21_global_route.rst: the top of run T20's tree through global route
.. ===========================================================================

==================================================
Run T21: Run T20's Tree through the Global Route
==================================================

Run T21 continues run T20 from its placed database (stages 01 to 10
unchanged, on the slice views of run S11) with ``make top-route-global
TOP_THREADS=8`` on the same machine. The tree stage no longer routes the
whole design a second time for its arrival table (commit afe87b7), and
the global route stage repairs setup a second time after hold repair
(commit 89b61c0), which no run had used before.

Stage times
===========

================  ==========  ==========
Stage             T21 (s)     T19 (s)
================  ==========  ==========
11_cts            6,280       2,476
12_route_global   STAGE12     1,701
================  ==========  ==========

Within the tree stage: trees built and balanced on M5 estimates in
332 s, the design routed globally in 1,736 s, core_clk's trim 573 s,
ring_clk's 274 s, the table and setup repair 3,008 s (1,057 repair
iterations) and hold repair 232 s. Run T20's second attempt took 1.2 to
1.5 times as long to the same points on the same machine.

Clock trees
===========

The trim on global routes made exactly the choices of run T20 (core_clk
+0 stages with RVT leaves, -3.5 ps at SS and -1.0 ps at FF; ring_clk -1
stage with RVT leaves and bands, +3.2 and -8.0 ps), so the trees are
run T20's, and run T20's table on fresh global routes stands for them.
The stage's own table is now read on the trim's last routes, after the
trial steps back and forth (ps):

========  =======================  =====  =======  ======  ======  =======  ======  ======
Clock     Group                    Count  SS mean  SS min  SS max  FF mean  FF min  FF max
========  =======================  =====  =======  ======  ======  =======  ======  ======
core_clk  west agents              899    547.4    520.9   576.3   320.1    303.6   343.3
core_clk  east agents              900    539.3    519.9   552.5   313.0    301.0   322.2
core_clk  router and streams       1539   569.9    511.2   605.4   325.5    289.9   349.4
core_clk  other top registers      1199   537.8    503.2   603.5   314.6    287.0   348.0
core_clk  all top registers        4537   550.9    503.2   605.4   319.1    287.0   349.4
core_clk  slice flops (mean)       8      543.2    542.9   543.5   314.6    314.5   314.7
ring_clk  all top registers        105    479.3    474.8   494.5   303.5    301.0   308.8
ring_clk  slice flops (mean)       8      482.5    482.2   483.0   295.3    295.0   295.9
========  =======================  =====  =======  ======  ======  =======  ======  ======

Against run T20's fresh routes (router and streams up to 579.6 ps,
other top registers up to 576.4 ps) the late end is 25.8 ps later here:
the incremental router's detours on the nets that the trial steps
rebuilt, which the stage's comment names. The table is therefore only
a check of the trim. The global route stage routes the design afresh.

Repair in the tree stage
========================

On placement estimates (SS, 5% OCV) the stage read setup -92.2 ps
(421 endpoints, TNS -11.0 ns) and hold -74.7 ps before repair. Setup
repair resized 588 cells (325 by Vt), inserted 62 buffers and removed
3, and ended at +20.1 ps. Hold repair, with scan_en free, inserted 579
buffers on 616 endpoints and stopped at -35.6 ps
(``u_router.g_stream[0].u_stream.input_data[70]``, a trace input
register whose net is held from repair until the global route stage),
with RSZ-0064. After legalization: setup +24.4 ps, hold -36.3 ps,
56,080 um2 of cells and macros (56%), of which the eight slices take
50,948 um2 and the top's own cells 5,132 um2.

Global route stage
==================

The global route stage (commit 89b61c0, 9,221 s) routed the design with
no overflow after 32 extra congestion iterations (31 minutes, 862,875 um).
Slew repair put 447 buffers on 289 nets and resized 149 cells, setup
repair inserted 260 buffers and resized 759 cells (482 by Vt). Its
steps read, on its own estimates (SS, 5% OCV):

=============================================  ==========  ==========  ============
Step                                           Setup (ps)  Hold (ps)   Setup TNS
                                                                       (ps)
=============================================  ==========  ==========  ============
Before repair                                  -135.5      -94.6       \-
Slew and setup repair                          +1.2        \-          \-
Hold repair (757 buffers, scan_en free)        +1.2        +10.0       \-
Legalized and routed incrementally             -93.8       -12.3       -6,131.2
Second setup repair (29 buffers, 93 resized)   +1.2        \-          \-
Legalized and routed incrementally             -866.4      -9.9        -360,166.8
=============================================  ==========  ==========  ============

The worst paths after the last step run through port nets and router
nets with far longer guides than their pins need: ``trace1_data[2]``,
a port net with one input buffer, carries 119.7 fF and 804 ps at SS on
1,111 um of guide (the sum of its guide boxes' sides), and 24 nets
carry more than 690 um, most of them trace port nets and their repeater
nets (``trace3_data_10_repeated``, 1,155 um). Between the tree stage's
database and this one, legalization had moved 189 of the 608 trace port
cells (FIRM on their sites until then) by up to 12.9 um along their
rows (``input18513``, the buffer of ``trace1_data[2]``), since the stage
freed them to be legalized with the rest, and the 757 hold buffers went
in beside them. Each moved cell's nets were routed again by the
incremental router, which keeps every other route in place, so in the
full trace cluster it found room for them only far round. The first
incremental route (after hold repair, 4,829 um of moves) took setup
from +1.2 to -93.8 ps, and the second (after 29 buffers, 174 um of
moves) to -866 ps. Run T19's fall from +10.1 to -54.3 ps came at the
same step with the port cells freed in the same way; whether they moved
there was not read.

Fix (commit a841dbf)
====================

- Legalization after the tree (``legalize.tcl``) keeps the trace port
  cells FIRM and frees only those that overlap one another after a
  resize. The overlap test was seen to find a pair forced onto one site
  on this run's database, and finds none there as it stands.
- The global route stage ends after hold repair and legalization. A new
  stage, ``13_reroute`` (``reroute.tcl``), routes the design afresh,
  repairs setup on those routes, legalizes, and routes afresh again, so
  that the detailed route follows guides from a whole route. The
  detailed route and routed repair stages become ``14_route`` and
  ``15_route_eco``.

Clock arrival on fresh global routes
====================================

A scratch copy of the global route stage's first steps on the tree
stage's database (its route, without repair, outside the build folder)
gave the arrival of core_clk at the top's registers on fresh global
routes. The table gives the groups at SS (ps):

====================  =====  =====  =====  =====
Group                 Count  Mean   Min    Max
====================  =====  =====  =====  =====
west agents           899    541.8  513.8  567.3
east agents           900    537.5  518.8  549.7
router and streams    1539   558.1  505.7  584.4
all top registers     4537   544.4  502.4  584.4
====================  =====  =====  =====  =====

The top's registers lie from 42.0 ps before their mean to 40.0 ps after
it (40 allowed each way). The early end is the agents' seed registers,
16 to a configuration clock gate (``u_registers.g_agent[7].u_seed``
from 502.4 ps, then agents 0, 6, 5, 2 and 1, to 508.6 ps), next to the
age limit gate's 8 registers at 514.1 ps. The late end is one leaf of
the centre's south band, ``core_clk_centre_south_leaf_23`` at x = 400 um,
whose 20 registers (stream 2 and 3 entries, arbiter match registers,
``trace_open[2]`` and ``[3]``) come at 582.2 to 584.4 ps. Neither end
has been changed yet.

What was not finished
=====================

A fresh global route of the stage's final database (the same command,
a scratch copy outside the build folder, 4 threads) was in its 47th
congestion iteration of 100 after 55 minutes when this record was
written, against 32 iterations for the stage's own first route of the
tree stage's database: the 1,500 or so cells that repair added make
the trace cluster harder to route. Whether a fresh route of the
repaired design converges, and its timing, are not known yet, and the
new reroute stage depends on both. The global route stage of commit
a841dbf was started on this machine at the time of this record and had
not finished. Run T23 gives the outcome: no convergence after 100
iterations, and the reroute stage was removed.
