.. ===========================================================================
.. top_t26_repaired_rtl.rst: the top rebuilt on the repaired RTL
.. ===========================================================================

==================================================
Run T26: The Top Rebuilt on the Repaired RTL
==================================================

Run T26 is the top of RTL commit b64a8ea (agents keying their notices
with the lowest valid set slot, ring node's request synchronizer outside
the core reset) on the flow of commit 6dfb54c, built from an empty build
folder with ``make top-gds TOP_THREADS=8`` on the views of run S12. The
flow's files are those of run T25 but for the shift SDC, which now times
scan_en and is read by no stage.

Stage times
===========

=================  ==========  ==========
Stage              T26 (s)     T25 (s)
=================  ==========  ==========
05_pdn             105         \-
07_place_global    643         \-
09_resize          300         \-
11_cts             7,434       8,262
12_route_global    3,177       6,718
=================  ==========  ==========

Placement read setup +30.1 ps after the resize stage.

Tree stage
==========

The trim kept core_clk at +0 stages with a BUFx4 SLVT last stage and no
RVT stage (+0.2 ps at SS, -2.1 ps at FF), and ring_clk at +0 stages with
a BUFx4 RVT last stage and RVT leaves, bands and taps (-2.2 and
-4.3 ps). The stage's table on global route estimates after the trim,
with run T25's in brackets (ps):

========  ===================  =====  ==============  ==============  ==============  ==============
Clock     Group                Count  SS mean         SS min          SS max          FF max
========  ===================  =====  ==============  ==============  ==============  ==============
core_clk  west agents          899    551.7 (545.5)   530.8 (517.8)   576.0 (571.9)   345.3 (338.6)
core_clk  east agents          900    542.3 (537.7)   518.9 (519.2)   556.8 (549.2)   328.6 (319.9)
core_clk  router and streams   1539   566.3 (566.3)   539.8 (511.6)   594.0 (604.1)   344.8 (348.6)
core_clk  all top registers    4537   553.0 (548.4)   517.0 (502.4)   594.0 (604.1)   345.3 (348.6)
core_clk  slice flops (mean)   8      549.7 (543.1)   548.3 (542.1)   551.3 (544.0)   320.0 (315.3)
ring_clk  all top registers    105    511.2 (491.0)   506.2 (486.7)   548.5 (503.0)   341.7 (320.9)
ring_clk  slice flops (mean)   8      481.6 (482.5)   480.5 (482.1)   482.5 (482.9)   295.9 (295.9)
========  ===================  =====  ==============  ==============  ==============  ==============

core_clk's level means lie 3.3 ps apart at SS and 4.8 ps at FF (FF
means 323.6 and 318.8 ps), and its top registers from -36.0 to +41.0 ps
of their mean at SS. ring_clk's top registers are 29.6 ps after the
slices' flops at SS, although the trim read -2.2 ps on its own measure;
run T25's table put them 8.5 ps after. ring_clk's budget is its spread
over both levels (at most 100 ps), here 68 ps on these estimates.

The difference lies in the routes, not in the two measures. A scratch
probe read the global route stage's database (fresh routes of the whole
design, estimated as the stage estimates them) with both: the mean clock
arrival that the trim uses and the table's mean of every register clock
pin's rising arrival (blocks left out) agree there, at 486.6 ps (SS) and
302.0 ps (FF) for ring_clk's 105 registers, against 481.1 and 295.0 ps
for the slices' flops: the top's registers 5.5 and 6.9 ps after, near the
trim's -2.2 and -4.3 ps. The table is read on the routes of the trim's
last steps, whose incremental reroutes, from +1 stage back to +0, leave
detours on the chain nets that they rebuild (the stage's comment cites a
trial on run T15's tree for the same effect). On the same fresh routes
core_clk's level means lie 0.3 ps (SS) and 2.3 ps (FF) apart and its top
registers run from 518.5 to 577.7 ps at SS (-31.0 and +28.2 ps of their
mean).

On the stage's placement estimates, setup repair took -67.2 ps to
+18.9 ps (734 cells resized, 27 buffers), and hold repair inserted 470
buffers (540 endpoints) and stopped at -30.1 ps (RSZ-0064) on
``u_router.g_stream[0].u_stream.input_data[70]``, whose net is held from
repair until the global route stage; run T25 stopped at -5.6 ps on the
same register with 587 buffers. After legalization the stage read setup
+22.2 ps and hold -30.3 ps.

Global route stage
==================

The fresh global route ended with no overflow after 29 extra
iterations (876,064 um, 15 minutes). Every legalization held 560 clock
tree cells and the 600 trace port cells with none overlapping. The
stage's steps read, on its own estimates (SS, 5% OCV):

==============================================  ==========  =========  ==========
Step                                            Setup (ps)  Hold (ps)  Setup TNS
                                                                       (ps)
==============================================  ==========  =========  ==========
Before repair (fresh route)                     -118.2      -3.7       \-
Slew repair (445 buffers, 159 resized), setup   +10.1       +10.0      0
repair (94 buffers, 650 resized), hold repair
(83 buffers, scan_en free)
Legalized and routed incrementally              -20.3       +10.0      -537.1
Second setup repair (8 buffers, 21 resized)     -1.5        +9.3       -1.5
==============================================  ==========  =========  ==========

Hold before repair is -3.7 ps against run T25's -54.9 ps, and hold
repair needed 83 buffers against 526. The trace input register that
the tree stage left at -30.1 ps is met once its net is released. The
stage ends with 56,284 um2 of cells and macros, of which the top's own
5,336 um2. Read again from the
stage's database in a separate session (``report_checks`` on its global
route estimates), the two endpoints still short at SS are agent
registers, neither on the new key slot logic:

.. code-block:: text

   u_agent1.write_sequence[9]$_SDFFE_PP0P_/D  1565.48  1566.94  -1.46 (VIOLATED)
   u_agent7.issued_count[4]$_SDFF_PN0_/D      1547.00  1547.02  -0.02 (VIOLATED)

The worst hold endpoints are scan inputs at +9.3 ps (core_clk) and
+12.8 ps (ring_clk). The routed repair stage (14_route_eco) repairs
setup on the extracted routes, so detailed routing was started on this
database.

.. image:: top_t26_global_route.png
   :alt: Run T26's top at its global route stage

Detailed route
==============

Detailed routing (13_route, 14 threads) started at the end of the global
route stage and was stopped with the session after iteration 6. It ran
again in the next session from the same database and command, repeated
the counts of iterations 0 to 6 exactly, and was stopped in its tenth
iteration (about 130 minutes in), since it was not converging:

=========  ==========  ==========
Iteration  Violations  Run T16
=========  ==========  ==========
0          33,153      19,860
1          13,283      5,891
2          12,372      5,566
3          6,234       1,080
4          4,648       485
5          3,847       321
6          3,375       233
7          3,078       168
8          2,796       96
9          2,663       29
=========  ==========  ==========

Of the 2,436 violations in the report written during the tenth
iteration (``route_drc.rpt-10.rpt``), 2,177 lie on nets of the clock
tree above the leaves, which the tree stage routes under the
non-default rule ``clock_2w2s`` (twice the width, twice the spacing),
and 2,085 of them are RECTONLY (M5 1,527, M4 394, M2 90, M3 37, M6 37)
at the joints of those wires; the other 259 (end-of-line keep-out,
shorts, cut spacing) lie on ordinary nets. Twice the least width is not
a legal wire in this kit: each routing layer's LEF58_WIDTHTABLE allows
the least width and then wide widths only (M4 and M5: 24 nm, 120 nm;
M6 and M7: 32 nm, 160 nm), and the layers allow rectangles only. Run
T16, the last top routed clean, had no such rule; run T19, the first
with it, was stopped at 2,926 violations after iteration 6, with counts
close to this run's. The rule is cut to twice the spacing at the least
width (``clock_2s``, commit 023c6db), and the top is built again from
its tree stage as run T27.

What was not done
=================

No routed database of this run was kept, so the routed repair, the final
stage, the GDS, the sign-off, the flat timing script with its 10% derate
on the register files, and the shift mode's timing of scan_en at the top
have not run on this RTL.
