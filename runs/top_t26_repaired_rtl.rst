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
run T25's table put them 8.5 ps after. The cause of the difference was
not found in this run; ring_clk's budget is its spread over both levels
(at most 100 ps), here 68 ps on these estimates.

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
route stage. Its log showed the violations after each optimization
iteration as below when this record was written, about 80 minutes in.

=========  ==========
Iteration  Violations
=========  ==========
0          33,153
1          13,283
2          12,372
3          6,234
4          4,648
5          3,847
6          3,375
=========  ==========

What was not done
=================

Detailed routing (13_route) started on 14 threads and is stopped with
the session before it ends, so the routed repair, the final stage, the GDS, the
sign-off, the flat timing script with its 10% derate on the register
files, and the shift mode's timing of scan_en at the top have not run
on this RTL. The ring_clk offset between the trim's measure and the
stage's table was not explained.
