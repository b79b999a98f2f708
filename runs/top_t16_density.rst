.. ===========================================================================
.. top_t16_density.rst: placement density and the tree trimmed on global routes
.. ===========================================================================

=======================================================================
Run T16: Placement Density 0.40 and the Tree Trimmed on Global Routes
=======================================================================

Run T16 rebuilt the top from the floorplan on commit cf04cc8, on 8
threads in the main build, with two changes that run T15 called for:

- The placer's target density fell from 0.55 to 0.40 (``settings.tcl``).
  Run T15's detailed route stopped on the router's arbiter logic beside
  the trace port cluster, the die's busiest bins by global route guides,
  packed to the target density while the top's cells fill 6.3% of the
  core outside the slices (run T15's record, "Reading of the hotspot").
- The tree stage, once it has balanced the levels on M5 estimates,
  routes the whole design globally with the route stage's layers,
  options and capacitance (``route_layers.tcl``) and trims every chain
  of a clock again: one stage more, none or one less, with each cell of
  the delay list as the last stage, keeping the choice whose worse
  corner lies nearest zero. Run T15's tree, balanced on M5 estimates
  alone, read 16.0 ps (SS) and 13.4 ps (FF) between the level means on
  its global route.

Placement
=========

At the global placement stage (1,646 s) the placer reported 6.3%
utilization and a target density of 0.40; slew, fanout and setup repair
at the resize stage then left setup at +30.1 ps on placement estimates.
Cell area and pins a 5 um bin in the router and trace port cluster
(x = 365 to 425 um, y = 5 to 20 um), run T15's global route database
against this run's placement (before the tree and the global route
stage's repair, so the two are not on equal terms):

=========================  ==================  ==================
5 um bins, y = 5 to 20 um  Run T15 (0.55)      Run T16 (0.40)
=========================  ==================  ==================
Cell area, range           0.47 to 0.85        0.31 to 0.65
Pins a bin, range          451 to 870          342 to 551
=========================  ==================  ==================

The trace port cells, FIRM in the bottom rows (y = 0 to 5 um), keep their
density (0.62 to 0.83 of a bin in both runs).

Clock tree stage
================

The stage ran in 9,018 s (run T12's took about 3,840 s): the
balance on M5 estimates, a global route of the design (pin access and
route, two incremental routes for each clock's trial steps, and the
final route), then setup repair from -88.1 ps (396 endpoints; 597
resized, 68 buffers) to +20.0 ps, and hold repair, 552 buffers, which
left -47.1 ps on the trace input registers, whose nets are held from
repair until the global route stage.

The trim on global routes (level offset = slices' flop mean minus the
top's register mean; positive means the top's registers are early):

===============================================  ==========  ==========
core_clk chains                                  SS (ps)     FF (ps)
===============================================  ==========  ==========
Balanced on M5, last stage BUFx4 L               -19.0       -15.5
One stage less, last stage BUFx4 R (kept)        +1.7        -2.7
One stage less, last stage BUFx2 R               -1.9        -3.1
One stage more, last stage BUFx4 SL              -46.7       -30.8
===============================================  ==========  ==========

===============================================  ==========  ==========
ring_clk centre chain (no delay stage)           SS (ps)     FF (ps)
===============================================  ==========  ==========
As balanced on M5 (kept)                         +6.4        -19.9
One trunk buffer less                            +42.0       +2.6
One delay stage more                             -26.8       -44.3
===============================================  ==========  ==========

ring_clk stays 9.9 ps outside the 10 ps at FF. The clock paths on a
scratch copy of this stage (same placement, global route estimates)
show why: after the root, the top's ring registers take 280.6 ps at SS
and 185.8 ps at FF (ratio 1.51), the slices' flops 285.6 and 171.9 ps
(1.66). Two stages of the top's path carry most of its wire: the north
band's feed, from the centre tap at x = 405 um to the band buffer over
the registers at x = 320 um, y = 118 um (67.4 ps at SS, 49.8 at FF), and
the band buffer's net to its eight leaves (48.8 and 35.0 ps). A
repeater on the feed at the band's x, tried in the same scratch copy,
moved the offsets to -0.9 and -18.3 ps only, so it is not taken. What
would balance both corners is less wire on the top's side or as much
on the slices', which the present structure (the ring registers in the
north band, the slices' pins on the trunk) does not give; it stays
open.

The stage's last table, "arrival on global_routing estimates", is not
comparable with the trim's figures: the stage routes the design again
for it with ``global_route`` alone, without the resistance-aware
options of the trim's route, and on that route the top's registers
read 538.9 to 720.5 ps at SS. In the scratch copy above (with the
feed repeater, and the final route given the trim's options) the table
put core_clk's level means 1.9 ps apart at SS and 1.8 ps at FF, in line
with that copy's own trim (-0.5 and -4.1 ps). The global route
stage routes afresh with the full options, so nothing downstream takes
the stage's own route; the table's route is corrected when the stage
next runs.

At the stage's end, on placement estimates (M5 values, unscaled), the
top's core_clk registers lay at 524.2 ps (488.1 to 540.5 ps) at SS
against the slices' 543.4 ps: the offset that the global routes are
expected to take up.

Global route stage
==================

The stage ran in 5,576 s (peak 3.2 GB), on 8 threads. Each legalization
held the tree's 471 cells. No overflow was reported. Figures from the
stage's log, against run T15's:

=====================================  ==================  ==================
Step                                   Run T15             Run T16
=====================================  ==================  ==================
First global route: wire, overflow     829,009 um, 0       856,161 um, 0
First global route, setup / hold       -147.0 / -21.4 ps   -141.0 / -19.5 ps
Slew repair                            140 resized, 422    147 resized, 425
                                       buffers             buffers
Setup repair: endpoints, start         430, -154.7 ps      521, -132.1 ps
Setup repair: resized (Vt), buffers    652 (372), 85       567 (373), 100
Hold repair: endpoints, buffers        206, 321            187, 37
End: setup WNS / TNS                   -2.4 / -2.4 ps      -31.4 / -390.8 ps
End: hold WNS                          -2.1 ps             +3.0 ps
=====================================  ==================  ==================

Setup repair ended at +10.0 ps on its own estimates; after hold repair
and the last legalization (largest move 43.7 um) 44 endpoints miss, all
of them the router arbiter's event registers (``evt_data``,
``evt_valid``, ``head_match``), read on this database with the stage's
estimates (``report_checks``, one thread). The worst, -31.4 ps into
``evt_data[294]``, starts at stream 3's ``entry_ahead[9]``, whose clock
arrives at 603.8 ps (late) against 501.1 ps (early, 5% OCV) at the
capture register, and ends on an AO221x2 driving 26.6 fF at a slew of
157 ps. Hold repair needed 37 buffers against run T15's 321 (187
endpoints at -19.1 ps worst, against 206); which paths account for the
difference was not read. The routed repair stage, on extracted
wires, is where the remaining setup misses are to be mended.

Detailed route
==============

The detailed route (14 threads) started from this database at 23:31.
By its log, 42 minutes in, it had 19,860 violations after the first
(zeroth) iteration (run T15: 21,995), 5,891 after the first optimization
iteration, 5,566 after the second and 1,080 after the third, and was in
its fourth. It was stopped there with the session, so no per-window
count (the fifth iteration's report) exists yet, and whether the
cluster still holds the router is open; the stage runs again from this
global route database.
