.. ===========================================================================
.. top_t18_grid_pitch.rst: M7 strap pitch for the slices' drop
.. ===========================================================================

=======================================
Run T18: M7 Strap Pitch over the Slices
=======================================

Run T18 is a probe of the top's power grid over the slices, which set
the grid's M7 strap pitch of commit f5383c1, and the start of a whole
top run of that commit, which its machine ended in the tree stage.

Drop at the slices
==================

Cause
-----

Run T16's diagnostic sign-off read 2.28% (VDD) and 2.29% (VSS) of drop
against the top's 2.0%, and the worst node of each net lay on a slice.
The analysis's segment currents (``ir/VDD.current.csv`` of that run)
show where a slice's current enters: at the middle of each of its 16
M6 supply pins (x = 37.8 um in the slice), 0.288 um wide, from the two
nearest M7 straps. On u_slice6 the middle lies 4.24 um from the strap
to its west and 6.56 um from the one to its east, and each pin carries
about 1.1 to 1.5 mA from each side. At the analysis's 0.38 ohm a square
for M6, those pieces of pin are 5.6 and 8.7 ohm, about 8 mV of the
16.0 mV, before any strap or bump. The slices' 8 x 24.03 mW are 192 of
the top's 198.5 mW, so the grid over the slices sets the figure.

Probe
-----

The grid stage (``pdn.tcl``) was run on run T16's tap cell database with
three M7 pitches, and OpenROAD's ``analyze_power_grid`` run on each with
the slices' 24.03 mW alone (the top's cells are not yet placed at that
stage), each rail fed at its bumps, and the same sheet resistances as
the sign-off analysis (M6 0.38, M7 to M9 0.401 ohm a square). The probe
is a scratch script, not a check of the project.

===========  ==============  ==============  ===========================
M7 pitch     VDD (mV, %)     VSS (mV, %)     Worst node
===========  ==============  ==============  ===========================
10.8 um      15.94 (2.28)    15.99 (2.28)    u_slice6, u_slice2
5.4 um       12.23 (1.75)    12.19 (1.74)    u_slice1, u_slice5
3.6 um       10.96 (1.57)    10.77 (1.54)    u_slice7, u_slice2
===========  ==============  ==============  ===========================

At 10.8 um the probe gives the sign-off's figures of run T16 to 0.01
point, so the top's own cells (6.5 mW) add nothing to the worst node.
A 5.4 um pitch puts every slice pin's middle within about 2.7 um of a
strap of each rail and leaves 0.25 point of the 2.0% share; the M7
straps then take 1.216 um of every 5.4 um (22% of M7's tracks), where
run T16's global route used 2.3% of M7. 3.6 um would take a third of
M7 for 0.18 point more. The pitch is 5.4 um from commit f5383c1.

Whole run
=========

The whole run from the grid stage on was started at commit f5383c1 and
ended with its machine in the tree stage, before the tree stage's first
global route; no database of it was kept. What its log had printed by
then, on placement estimates: core_clk's top registers at a mean of
543.3 ps at SS against 545.0 ps for the slices' flops, ring_clk's at
551.0 against 542.3 ps, and 152 nets of the tree above the leaves at
twice the width and spacing. The same commit was run again from
synthesis on its successor machine as run T19, with the slice rebuilt
as run S10.
