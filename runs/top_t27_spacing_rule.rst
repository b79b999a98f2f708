.. ===========================================================================
.. top_t27_spacing_rule.rst: the top's tree under the spacing-only rule
.. ===========================================================================

==================================================
Run T27: The Top's Tree Under a Spacing Rule
==================================================

Run T27 is run T26's top (RTL b64a8ea) built again from its tree stage
with the flow of commit 023c6db, in which the tree's nets above the
leaves are routed at twice the spacing and the layers' least width (rule
``clock_2s``) in place of twice both (run T26's record gives the cause).
Stages 01 to 10 are run T26's, reused by their stage keys; ``make
top-gds TOP_THREADS=8`` ran from ``11_cts``.

Detailed route probe
====================

Before the stage ran, a scratch probe took run T26's global route
database, moved its 156 nets from ``clock_2w2s`` to ``clock_2s`` and
routed it in detail on 6 threads (``detailed_route`` as the detailed
route stage calls it). The global routes had been made under the wider
rule. Violations after each iteration, with run T26's (14 threads, the
wider rule):

=========  ==========  ==========
Iteration  Probe       Run T26
=========  ==========  ==========
0          25,984      33,153
1          7,853       13,283
2          7,119       12,372
3          1,939       6,234
4          1,026       4,648
5          752         3,847
6          648         3,375
7          516         3,078
8          391         2,796
9          354         2,663
10         195         stopped
11         105
12         55
13         45
14         16
15         16
16         10
17 to 19   5, 4, 4
20 to 26   4
=========  ==========  ==========

With the spacing rule the count falls as run T16's did without a rule,
some iterations behind it; the wider rule's run stood at 2,663 after
iteration 9. The probe ran beside the tree stage and was stopped in its
27th iteration, once the detailed route stage had started, with 4
violations left in a 1 um window at x = 338 um, y = 116 um (three M2 and
M4 shorts between signal nets and an M4 spacing between VDD and
``core_clk_column_3_tap``): over request agent 3's stop, where run
T16's last violations also lay.

Tree stage
==========

The stage took 7,455 s (run T26: 7,434 s), of which 2,600 s in setup
repair. On global routes the trim kept core_clk one stage shorter, with
a BUFx2 RVT last stage and no RVT stage (+3.3 ps at SS, -6.4 ps at FF),
and ring_clk one stage shorter with RVT leaves, bands and taps (+1.9 and
-10.4 ps). The stage's table on global route estimates after the trim
(ps), read on the routes of the trim's last incremental steps, which
run T26's record found to leave detours on the chain nets:

========  ===================  =====  =======  ======  ======  =======  ======  ======
Clock     Group                Count  SS mean  SS min  SS max  FF mean  FF min  FF max
========  ===================  =====  =======  ======  ======  =======  ======  ======
core_clk  west agents          899    572.2    545.1   610.3   353.0    333.3   385.8
core_clk  east agents          900    556.5    530.5   575.3   338.9    322.1   354.3
core_clk  router and streams   1539   560.2    526.7   606.6   329.2    303.5   382.8
core_clk  other top registers  1199   562.5    515.8   608.4   345.8    303.5   384.4
core_clk  all top registers    4537   562.4    515.8   610.3   340.2    303.5   385.8
core_clk  slice flops (mean)   8      563.8    562.6   565.0   332.1    331.2   333.0
ring_clk  all top registers    105    557.7    552.2   600.2   377.6    374.2   403.1
ring_clk  slice flops (mean)   8      541.3    540.5   542.0   351.5    350.9   351.9
========  ===================  =====  =======  ======  ======  =======  ======  ======

On these routes core_clk's level means lie 1.4 ps (SS) and 8.1 ps (FF)
apart, and its top registers run from -46.6 to +47.9 ps of their mean
at SS, against 40 ps allowed; the global route stage's fresh routes are
read below.

On the stage's placement estimates, setup repair took -79.1 ps (510
endpoints, the router's arbiter registers) to +20.0 ps (652 cells
resized, 42 buffers), and hold repair inserted 759 buffers (595
endpoints, from -50.0 ps) and met +10.0 ps. After legalization the
stage read setup +21.8 ps and hold +8.3 ps, with 56,191 um2 of cells
and macros.

Global route stage
==================

The stage took 2,977 s (run T26: 3,177 s) and routed without overflow
(875,053 um). On the fresh global routes, before repair, setup read
-461.4 ps (847 endpoints, the worst ``u_agent3.draw_set[10]``) and hold
-20.1 ps; run T26 read -118.2 and -3.7 ps there. Repair:

==============================================  ==========  =========  ==========
Step                                            Setup (ps)  Hold (ps)  TNS (ps)
==============================================  ==========  =========  ==========
Before repair (fresh route)                     -461.4      -20.1      \-
Slew repair (429 buffers, 153 resized), setup   -32.2       +5.7       -32.2
repair (175 buffers, 817 resized), hold repair
(2 buffers, stopped within margin)
Legalized and routed incrementally              -123.5      +5.7       -9,366.7
Second setup repair (47 buffers, 59 resized)    -32.2       +0.5       -156.4
==============================================  ==========  =========  ==========

The endpoint left at -32.2 ps after both setup repairs is
``u_router.g_stream[2].u_stream.input_data[71]``, a trace input
register, whose net from the port buffer is held from repair until the
routed repair stage. The stage ends with 56,315 um2 of cells and
macros.

A scratch probe read the stage's database on its own global route
estimates (as run T26's record describes). core_clk's level means lie
1.7 ps (SS) and 7.9 ps (FF) apart, within 10 ps, and ring_clk's 4.5 and
8.5 ps. core_clk's top registers run from 514.6 to 619.6 ps at SS
(mean 558.5: -43.9 and +61.1 ps) and from 301.4 to 395.0 ps at FF
(-35.9 and +57.7 ps), against 40 ps allowed; run T26's fresh routes gave
-31.0 and +28.2 ps at SS under the wider rule. The estimate leaves
coupling out, which the rule's spacing is there to cut, so the routed,
extracted tree is the measure.

The registers more than 40 ps after the mean at SS all hang on column
3's north band (leaves ``core_clk_column_3_north_leaf_*`` and
``core_clk_column_3_north_gate_*_leaf_*``, 32 leaves, 485
registers at x = 330 to 345 um, y = 108 to 120 um): request agent 3's
stop beside the ring node, the densest part of the die, where the
detailed route's last violations lie too. The latest,
``u_agent3.request_data[11]``, is at 619.6 ps at SS and 394.8 ps at FF.
The earliest are agent 6's seed registers behind their clock gate
(514.6 ps), as in earlier runs. A second probe read the column
buffers' arrivals on the same estimates (SS): every column tap's output
lies at 412.2 to 416.3 ps, and the north bands' inputs at 455.6 to
472.4 ps in columns 0, 1, 2 and 4 to 7 (42 to 57 ps after their tap),
but at 502.1 and 511.1 ps in column 3 (87 and 96 ps after its tap,
which drives 11 pins against 8 to 10 elsewhere and feeds two north
bands). Column 3's south bands take their input at 488.8 ps. Whether
the feed's delay comes from its route through the congested window or
from its load was not read in this run.

Detailed route
==============

Detailed routing (13_route, 14 threads) ran from this database a second
time, the first having been cut off in iteration 0 (27,640 violations,
the same count). The violations after each iteration, from its log:

=========  =======  =========  =======  =========  =======
Iteration  Count    Iteration  Count    Iteration  Count
=========  =======  =========  =======  =========  =======
0          27,640   8          592      16         13
1          8,538    9          417      18         3
2          7,376    10         237      21         2
3          2,290    11         161      25         2
4          1,355    12         128      34         2
5          903      13         67
6          778      14         43
7          639      15         36
=========  =======  =========  =======  =========  =======

The route reached 2 violations in iteration 21 and held them to
iteration 45 (the report of every fifth iteration, ``route_drc.rpt-45``):

- a short on M4 at (343.86, 117.12) um between ``core_clk_column_3_tap``
  and signal net ``net21796``, beside the clock pins of agent 3's flit
  and draw gates (345.1 and 343.4, 115.8 um), in the same window as the
  probe's last 4;
- a metal spacing on M4 at (396.95, 68.74) um between ``u_slice4``'s
  obstruction and signal net ``net24640``.

Iterations 40 to 45 took 45 minutes, mostly on one thread, against 4
to 9 minutes for each five from iteration 20 to 40; with 19 left to the
router's 64 the stage was stopped in iteration 46 and wrote no database.
The next tree (below) changes the net of the first violation. The routed repair stage, final database and sign-off of run
T27 were not run.

Next tree
=========

A probe of this database's global routes (scratch, SS, ``estimate_parasitics
-global_routing``) read each column tap's net. Column 3's tap drives
its south side buffer, its gate tap, two north band buffers and six
clock gates with more than 16 registers (agent 3's draw and flit gates,
the notice bus's lane 3 gate, agent 3's control and mix gates and the
region registers' gate), all but the first two about 100 um north of
the tap; its guides sum to 391 um, against 235 um (column 0), 272 um
(2), 263 um (4) and 282 um (5), and its north loads see 282 to 325 ps of
slew, against 156 to 196 ps in those columns. The lateness of column 3's
north band comes from that net's length and load, not from a detour.
Commit d3a0173 hangs every column's north loads on a feed buffer
at their centre (run T28).
