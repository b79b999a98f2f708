.. ===========================================================================
.. top_t08_designed_tree.rst: top on the corrected slice views
.. ===========================================================================

==============================================
Run T08: Top on the Corrected Slice Views
==============================================

Run T08 rebuilt the top from synthesis on the slice views that carry the
slice's extracted wires, with the slice's RVT tap master at the top (for
the lvs check of the n-wells inside the slices), the agents held over
their stops and the designed clock trees of run T07, on 8 threads (flow
of commit b2bd22d). The small clock gates hang on the column taps in this
run. The tree stage took 78 min, most of it in the balance's arrival
measurements and in hold repair with ``scan_en`` free.

The floorplan check passes every rule on the placed database, among them
``stream3_east`` (150 cells) and ``agents_over_stops``, and
``tests/floorplan_check_bad.sh`` on it shows each of its nine damaged
copies failing on its own rule.

The stage chose 6 stages for the centre chain and 3 for the column
chains, each ending in a BUFx4 (RVT):

.. code-block:: text

   cts: core_clk core_clk_centre offset +10.7 ps at SS with 6 delay stages
   cts: core_clk core_clk_column_3 offset -0.3 ps at SS with 3 delay stages
   cts: ring_clk ring_clk_centre offset -35.3 ps at SS with 0 delay stages

Clock arrival by group before repair is listed below, on placement
parasitics.

======================  ====================  ====================
Group (core_clk, ps)    SS mean (range)       FF mean (range)
======================  ====================  ====================
West agents             549 (506 to 593)      346 (316 to 382)
East agents             548 (494 to 609)      345 (305 to 402)
Router and streams      526 (504 to 591)      309 (296 to 380)
Other top registers     562 (491 to 617)      366 (300 to 422)
All top registers       545 (491 to 617)      339 (296 to 422)
Slice flops (mean)      544                   325
======================  ====================  ====================

The two levels' means meet at SS (0.3 ps) and lie 13 ps apart at FF,
where the top's wires weigh more than the slices' buffers. The top's
registers spread over 126 ps, against 83 ps in run T07. By leaf the
registers of columns 3 and 4 in the north band come out 586 to 606 ps
against 503 to 550 ps elsewhere. Those two taps carry the centre's
configuration and notice clock gates, about 30 in all, whose wires
slowed every band buffer on the same nets. The next tree keeps the small
gates off the taps, on a gate tap of their own beside each tap.

Repair after the tree inserted 2,226 hold buffers with ``scan_en`` free
(run T07, with it held, needed 506) and left the following.

=============================  ============
Figure                         After repair
=============================  ============
Setup WNS, SS (ps)             -2.3
Setup TNS, SS (ps)             -2.3
Hold WNS, FF (ps)              -20.9
Cell area, top (um2)           5,090
=============================  ============

The worst hold endpoints are the trace input registers, on nets from
the pins that repair must not touch. Launch at the mean clock arrival
against capture at the register, each with 5% variation on about 540 ps
of insertion, costs them about 40 ps.

Global routing on this tree was stopped in its setup repair, once a
trial of the changed tree had shown the fix. The trial ran the tree stage
of commit 7833ddf, up to its arrival table and without repair, on run
T08's placed database, outside make. The small clock gates hang on gate
taps of at most six, and the trim of the chains also tries one stage more
or less, which the stage of run T08 could not. Its figures before repair,
on placement parasitics, are listed below.

======================  ====================  ====================
Group (core_clk, ps)    SS mean (range)       FF mean (range)
======================  ====================  ====================
West agents             546 (521 to 559)      333 (319 to 344)
East agents             540 (507 to 552)      328 (309 to 338)
Router and streams      545 (525 to 558)      321 (310 to 336)
Other top registers     538 (506 to 579)      331 (306 to 372)
All top registers       542 (506 to 579)      327 (306 to 372)
Slice flops (mean)      544                   325
======================  ====================  ====================

Every top register then lies within 37 ps of the top's mean at SS, and
the two levels' means lie 2.1 ps apart at SS and 2.0 ps at FF. The
latest registers are those of the agents' configuration clock gates at
the centre of the north band (579 ps at SS). At FF they come 45 ps after
the mean, 5 ps over the share, because the wire of their gate taps does
not scale with the cells. The top is built again from the
tree stage on this flow (run T09).
