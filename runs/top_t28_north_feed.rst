.. ===========================================================================
.. top_t28_north_feed.rst: the top's tree with a feed buffer on each north side
.. ===========================================================================

=============================================
Run T28: North Feed Buffers in the Top's Tree
=============================================

Run T28 is run T27's top (RTL b64a8ea) built again from its tree stage
with the flow of commit d3a0173, in which each column's north band
buffers and large clock gates hang on one BUFx12f feed at their centre
in place of the tap's own net (run T27's record gives the cause). Stages
01 to 10 are run T27's, reused by their stage keys; ``make
top-route-global TOP_THREADS=8`` ran ``11_cts`` and ``12_route_global``.

Tree stage
==========

The stage took 7,487 s (run T27: 7,455 s, peak 3.4 GB). 164 nets of the
tree above the leaves are routed under ``clock_2s`` (run T27: 156; the
eight feeds' nets are the difference). On global routes the trim kept
core_clk one stage shorter with a BUFx4 RVT last stage and no RVT stage
(+0.5 ps at SS, -1.4 ps at FF) and ring_clk one stage shorter with RVT
leaves and bands (+6.5 and -11.4 ps). The stage's table on the trim's
last incremental routes (ps; run T26's record found that these routes
leave detours on the chain nets, so the global route stage's fresh
routes are the measure):

========  ===================  =====  =======  ======  ======  =======  ======  ======
Clock     Group                Count  SS mean  SS min  SS max  FF mean  FF min  FF max
========  ===================  =====  =======  ======  ======  =======  ======  ======
core_clk  west agents          899    575.9    552.8   611.0   344.2    328.6   371.7
core_clk  east agents          900    562.6    538.5   584.2   333.0    318.6   350.4
core_clk  router and streams   1539   571.1    526.0   619.2   338.5    303.0   375.6
core_clk  other top registers  1199   566.6    515.0   611.6   339.9    303.0   371.7
core_clk  all top registers    4537   569.2    515.0   619.2   338.9    303.0   375.6
core_clk  slice flops (mean)   8      563.5    561.5   565.7   332.0    330.2   333.9
ring_clk  all top registers    105    535.5    529.7   579.0   363.6    360.0   389.9
ring_clk  slice flops (mean)   8      540.2    538.6   541.7   350.7    349.3   352.0
========  ===================  =====  =======  ======  ======  =======  ======  ======

On the stage's placement estimates, setup repair took -79.4 ps (471
endpoints) to within its margin (647 cells resized, 359 of them by Vt,
38 buffers), and hold repair inserted 314 buffers (345 endpoints, from
-78.8 ps on ``u_core_reset.stage[0]``) and stopped at -20.2 ps
(RSZ-0064) on ``u_router.g_stream[0].u_stream.input_data[70]``, a
trace input register whose net from the port buffer is held from repair
until the routed repair stage. After legalization the stage read setup
+23.0 ps and hold -19.8 ps, with 56,160 um2 of cells and macros (run
T27: +21.8 ps, +8.3 ps, 759 hold buffers, 56,191 um2).

Global route stage
==================

The stage took 3,950 s (run T27: 2,977 s) and routed without overflow
(876,812 um; M4 29.0%, M6 26.7%, M2 23.2% of resources used). On the
fresh global routes, before repair, setup read -115.9 ps and hold
-13.1 ps (run T27: -461.4 and -20.1 ps). Repair:

==============================================  ==========  =========  ==========
Step                                            Setup (ps)  Hold (ps)  TNS (ps)
==============================================  ==========  =========  ==========
Before repair (fresh route)                     -115.9      -13.1      \-
Slew repair (448 buffers on 293 nets, 156       +10.1       +10.0      0
resized), setup repair (616 endpoints, 132
buffers, 743 resized, 485 by Vt), hold repair
(54 endpoints, 56 buffers)
Legalized and routed incrementally              -18.5       +10.0      -87.1
Second setup repair (21 endpoints, 6 resized)   +5.2        +10.0      0
==============================================  ==========  =========  ==========

The stage ends with setup +5.2 ps and hold +10.0 ps on its estimates
and 56,278 um2 of cells and macros (run T27: -32.2 ps, +0.5 ps,
56,315 um2).

Clock arrivals on the fresh global routes
=========================================

Scratch probes read the stage's database on its own global route
estimates (``estimate_parasitics -global_routing``, the layer values of
``estimate_rc.tcl``, as run T26's record describes). core_clk's level
means lie 2.6 ps (SS) and 0.1 ps (FF) apart; ring_clk's lie 14.7 ps
(SS) and 5.2 ps (FF) apart (run T27: 4.5 and 8.5 ps), which was not
traced in this run; the specification's 10 ps share for the level means
is core_clk's, and ring_clk is held only to its spread over both levels
(100 ps), its 105 top registers here lying from 513.7 to 560.7 ps at SS. core_clk's top registers
run from 515.2 to 592.5 ps at SS (mean 558.2: -43.0 and +34.3 ps) and
from 302.4 to 361.9 ps at FF (-27.4 and +32.1 ps), against 40 ps
allowed (run T27: -43.9 and +61.1 ps at SS). The earliest are still
agent 6's seed registers behind their clock gate (515.2 ps at SS); the
latest are now on column 3's north leaves under the region and run
control registers (591.7 ps).

The column buffers' arrivals at SS (ps):

======  ==========  ==========  ================  =========================
Column  Tap output  Feed input  North band input  After the tap's output
======  ==========  ==========  ================  =========================
0       416.4       444.2       483.1             66.7
1       417.0       442.8       480.8             63.8
2       418.7       451.8       492.4             73.7
3       418.5       459.1       505.9 (both)      87.4 (run T27: 87 and 96)
4       419.3       453.3       494.0             74.7
5       419.2       446.8       485.5             66.3
6       417.5       440.2       476.6             59.1
7       417.0       440.0       478.0             61.0
======  ==========  ==========  ================  =========================

Each tap now drives 3 to 5 pins. The north bands take their input 59
to 87 ps after the tap's output, against 42 to 57 ps in run T27's
columns other than 3: the feed adds a stage to every column, and the
chains' trim took one stage off core_clk's chains to meet the slices.
Column 3's feed drives 9 pins (7 elsewhere) and takes its input 41 ps
after the tap (22 to 35 ps elsewhere), so its north band is still the
latest, by 12 to 28 ps rather than 30 to 54.

Detailed route stage
====================

``make top-gds TOP_THREADS=8`` then ran from commit 49e8059, whose
detailed route stage stops after iteration 10 (the routed repair stage
routes every signal net again, so these wires serve only its
extraction). Stages 01 to 12 were up to date by their keys; the stage
took 6,344 s (14 threads, peak 24.5 GB) and ended with 205 violations
(``route_drc.rpt``: 76 end-of-line keep-outs, 55 shorts, 28 metal
spacings, 18 end-of-line spacings, 17 cut spacings, 8 rechecks, 3 cut
shorts) and no antenna violation, on 832,499 um of wire. The
violations after each iteration:

=========  =======  =========  =======  =========  =======
Iteration  Count    Iteration  Count    Iteration  Count
=========  =======  =========  =======  =========  =======
0          25,842   4          1,329    8          493
1          8,195    5          796      9          356
2          7,478    6          537      10         205
3          2,246    7          511
=========  =======  =========  =======  =========  =======

Routed repair stage, final database and timing sign-off
=======================================================

The routed repair stage (``14_route_eco``, 14 threads) took 9,189 s
(peak 26.8 GB). On the detailed route stage's extracted wires setup read
-153.5 ps (TNS -8.51 ns) and hold -10.7 ps. Slew repair added 75
buffers on 52 nets, hold repair 28 buffers (from -10.7 ps on trace input
registers to +5.1 ps), and setup repair resized 150 cells (110 by Vt)
and added 57 buffers (267 endpoints, to +0.02 ps). 305 nets had new
pins and 481 cells were added, resized or moved; the wires of 30,008
signal nets were removed, 535 clock nets kept theirs and 25 were routed
again. The fresh global route needed 46 of its 100 congestion
iterations and ended without overflow (904,827 um, against 876,812 um at
the global route stage). The detailed route reached 0 violations in
iteration 21 (23,871 after iteration 0, 69 after 9, 2 after 16) on
848,272 um of wire, with no antenna violation. On its own extraction the
stage then read setup -635.7 ps (TNS -24.50 ns) and hold +4.9 ps, with
56,302 um2 of cells and macros. ``final`` (46 s) and ``gds`` (20 s)
followed.

``signoff run signoff/stress_engine.toml -j 8 --only timing`` on the
final database (a run beside the sign-off folder, 806 s):

===========  ======  ============================================================
Check        Result  Figures
===========  ======  ============================================================
parasitics   pass    3 of 3
corners      pass    11 of 11
sdc          pass    21 of 21
constrained  pass    19 of 19
exceptions   pass    3 of 3
clocks       pass    every item; port register skew 38.4 ps at SS against
                     55.6 ps (core_clk, func), clock pin slew 42.5 ps at TT
                     against 60 ps; the check fails only because its pending
                     row no longer covers a miss
slack        open    setup -635.7 ps at SS (215 of 11,794 endpoints, TNS
                     -24.5 ns), -386.1 ps at TT, -212.4 ps at FF; hold
                     -12.7 ps at SS, -10.0 ps at TT, -9.2 ps at FF (12 to 20
                     endpoints, trace input registers such as
                     ``u_router.g_stream[0].u_stream.input_data[43]``), the
                     same in the shift mode; setup in the shift mode, with
                     ``scan_en`` timed, passes at every corner
electrical   open    slew over 0.32 ns at 169 pins at SS (154 at TT and FF),
                     worst ``wire24416/A`` 1.182 ns; capacitance passes
===========  ======  ============================================================

The cause of the setup and slew misses lies in the fresh global route.
Of the 215 failing endpoints, 128 are launched in the notice bus (the
slices' ``issue_data`` and ``issue_valid`` inputs), 44 in the
configuration registers and 39 in the router. The worst path runs from
``u_notice_bus.slice_issue_valid[6]`` along the repeater chain to the
slices, where ``wire24418`` and ``wire24416`` take 418.7 and 605.2 ps
behind their input nets. Those nets cross the strip from the north band
(y = 106 to 108 um) to the slices' pins. On the detailed route stage's
wires, which follow the global route stage's guides, each was about
125 um long and lay on M6 and M7 (``net24409``: 92.6 um of M6). After the
routed repair stage's fresh global route, ``net24409`` has 212.8 um of
M3, 29.8 um of M2 and 86.9 um of M4 (354 um in all). ``net24411`` has
202.8 um of M3 and 98.4 um of M2. The global route stage ran the same
command (``-resistance_aware -critical_nets_percentage 10``), but on an
unrepaired design. A likely reason, which no run has tested, is this.
The router favours only the 10% of nets with the worst slack, and
after repair these nets had positive slack on their M6 wires. The fresh
route therefore did not favour them, put them on the lower layers and
detoured them in its congestion iterations.

Trial: placement estimates ahead of the fresh route
====================================================

A scratch script took the routed repair stage's database, removed the
wires of its 31,131 signal nets (clock nets kept theirs), replaced the
extracted parasitics with placement estimates (``estimate_parasitics
-placement``, setup +30.0 ps on them) and ran the global route stage's
route command (``route_layers`` and ``route_design``, 12 threads). The
route ended without overflow after 48 congestion iterations (889,564 um).
Its guides put ``net24407`` to ``net24411`` on M6 again (95.8 to
106.0 um of M6 guide each, against 1.1 to 6.3 um of M2 and M3). On its
global route estimates setup read -41.7 ps (TNS -1.28 ns) and hold
-29.8 ps. No detailed route of the trial was made. The routed repair
stage (``route_eco.tcl``) now takes the same estimate ahead of its fresh
route. No run has used it yet.

.. figure:: top_t28_global_route.png

   The global route stage's database (cells only, no wires), drawn by
   ``flow/stress_engine/picture.tcl``: the eight slices in their strip,
   the agents and ring node in the north band, the router and trace port
   cluster in the south band's centre.

.. figure:: top_t28_routed.png

   The routed repair stage's database (cells only, no wires), drawn by
   ``flow/stress_engine/picture.tcl``.
