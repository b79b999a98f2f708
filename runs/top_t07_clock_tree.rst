.. ===========================================================================
.. top_t07_clock_tree.rst: agents over their stops and the designed tree
.. ===========================================================================

=====================================================
Run T07: Agents over Their Stops and a Designed Tree
=====================================================

Run T07 rebuilt the top from the floorplan with two changes against run
T06, on 8 threads (flow of commit 09e5854, RTL of bdcbbdd, slice views of
run S08). It stopped after the clock tree stage, because its slice views
turned out to carry no wire parasitics (see below).

The first change holds each request agent over its own stop during
global placement. Left free, the agents had gathered at the centre of the
north band (agent 0's registers at a median x of 254 um against its stop
at 49 um). Fences, the usual control, stopped the global placer:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Each agent's registers and its request port-open register are therefore
packed into a 16 um window over the stop, with two free slots after each,
held for global placement and released after it. Every agent's median x
now lies within 2 um of its stop, and stream 3's port cells stand in the
east window of the trace cluster. The floorplan check passes every rule,
``stream3_east`` and ``agents_over_stops`` among them. Repair at placement
met setup by 30.3 ps with ideal clocks.

The second change replaces the stock tree builder by the designed trees
of specification.rst, section 6.1. The stage sets the chains itself. On
this run it chose 5 stages for the centre chain and 2 for the column
chains, with a BUFx2 (RVT) as their last stage:

.. code-block:: text

   cts: core_clk core_clk_centre offset +6.2 ps at SS with 5 delay stages
   cts: core_clk core_clk_column_3 offset -4.1 ps at SS with 2 delay stages
   cts: core_clk last delay stage BUFx2_ASAP7_75t_R, offset -0.8 ps at SS

Clock arrival at the registers of each group is listed below, on
placement parasitics, before repair. Run T06's stock tree is timed on its
global-route database. Both are timed with the corrected slice views, so
the slice row of T07 shows the error of its balance target.

======================  ====================  ====================
Group (core_clk, ps)    T06 SS mean (range)   T07 SS mean (range)
======================  ====================  ====================
West agents             465 (418 to 554)      491 (474 to 502)
East agents             472 (415 to 514)      487 (462 to 499)
Router and streams      499 (434 to 574)      470 (460 to 500)
Other top registers     490 (415 to 569)      498 (461 to 543)
All top registers       484 (415 to 574)      485 (460 to 543)
Slice flops (mean)      553                   543
======================  ====================  ====================

The top's registers now lie within 83 ps of each other, against 159 ps
with the stock tree, and the trace input registers are no longer clocked
late. The latest registers are those of the configuration clock gates in
the north band, which drive up to 32 registers without a leaf buffer.

Repair after the tree needed 506 hold buffers, against 3,469 in run T06,
and left hold at -13.4 ps at FF on shift paths (RSZ-0064) and setup at
-18.8 ps, on placement parasitics.

The slices' views of run S08 were written from an extraction that the
timer never read, because OpenSTA takes extracted parasitics only from a
SPEF. Written with the wires read back, a slice's mean flop latency at SS
is 272.1 ps, not 212.3, and its latest clock tree path 310.5 ps, not
236.7. The tree of this run was balanced to the lower figure, so its
registers run about 58 ps ahead of the slices'. The views stage now reads
the SPEF back, and the top is built again from synthesis (run T08). The
small clock gates also hang on the taps in that run, one band buffer
earlier.
