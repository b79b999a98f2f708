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

The global route stage of this run was started at 09:09 on the same
machine and had not finished when this record was written.
