.. ===========================================================================
.. top_t25_trace_leaves.rst: light leaves for the short trace streams
.. ===========================================================================

==============================================================
Run T25: Light Leaves for the Input Registers of Streams 0 and 1
==============================================================

Run T25 ran the tree stage and the global route stage of commit 139a9d0
(``make top-route-global TOP_THREADS=8``) on run T21's placed database
(stages 01 to 10 unchanged). The tree stage gives the 146 input
registers of trace streams 0 and 1 leaves of their own, at most six
registers each, on the centre tap and outside the centre's balance.
The tree stage took 8,262 s (peak 3,306 MB) with a scratch timing
beside it.

Tree stage
==========

The trim kept core_clk as in run T21 (+0 stages, RVT leaves, -1.6 ps at
SS and +0.3 ps at FF against -3.5 and -1.0 ps). ring_clk's trim kept +0
stages with RVT leaves (+6.4 and -7.5 ps) where run T21's kept one
stage less with RVT leaves and bands (+3.2 and -8.0 ps). The stage's
table on the trim's last global routes, with run T21's in brackets (ps):

========  ===================  =====  ==============  ==============  ==============  ==============
Clock     Group                Count  SS mean         SS min          SS max          FF max
========  ===================  =====  ==============  ==============  ==============  ==============
core_clk  west agents          899    545.5 (547.4)   517.8 (520.9)   571.9 (576.3)   338.6 (343.3)
core_clk  east agents          900    537.7 (539.3)   519.2 (519.9)   549.2 (552.5)   319.9 (322.2)
core_clk  router and streams   1539   566.3 (569.9)   511.6 (511.2)   604.1 (605.4)   348.6 (349.4)
core_clk  all top registers    4537   548.4 (550.9)   502.4 (503.2)   604.1 (605.4)   348.6 (349.4)
core_clk  slice flops (mean)   8      543.1 (543.2)   542.1 (542.9)   544.0 (543.5)   315.3 (314.7)
ring_clk  all top registers    105    491.0 (479.3)   486.7 (474.8)   503.0 (494.5)   320.9 (308.8)
ring_clk  slice flops (mean)   8      482.5 (482.5)   482.1 (482.2)   482.9 (483.0)   295.9 (295.9)
========  ===================  =====  ==============  ==============  ==============  ==============

As run T21's record notes, this table is read on routes that the
trial steps rebuilt incrementally, and the global route stage's fresh
route is the measure. On the stage's placement estimates hold repair
inserted 587 buffers (run T21: 579) and stopped at -5.6 ps on
``u_router.g_stream[0].u_stream.input_data[70]``, whose net is held from
repair until the global route stage, where run T21 stopped at -35.6 ps
on the same register. After legalization the stage read setup +22.0 ps
and hold -6.4 ps (run T21: +24.4 and -36.3 ps).

Global route stage
==================

The global route stage took 6,718 s (peak 3,196 MB). Every
legalization held 577 clock tree cells and the 600 trace port cells
with none overlapping. Its steps read, on its own estimates (SS, 5% OCV):

==============================================  ==========  =========  ==========
Step                                            Setup (ps)  Hold (ps)  Setup TNS
                                                                       (ps)
==============================================  ==========  =========  ==========
Before repair (fresh route)                     -133.8      -54.9      \-
Slew repair (433 buffers), setup repair (215),  -6.2        +10.0      -9.8
hold repair (526 buffers, scan_en free)
Legalized and routed incrementally              -72.1       +10.2      -945.0
Second setup repair (14 buffers)                +5.1        +10.2      0
==============================================  ==========  =========  ==========

Hold before repair is -54.9 ps against run T24's -94.6 ps, and hold
repair met its 10 ps margin with 526 buffers, where run T24's stopped at
-22.5 ps. The stage ends with setup and hold met on global routes
(56,237 um2 of cells and macros, of which the top's own 5,289 um2).
The incremental route after hold repair cost 66 ps of setup, more than
run T24's 14 ps, which the second setup repair recovered. Where the
526 hold buffers stand, and the arrival at the trace registers, were not
read before this record was written. The database was not routed in
detail.
