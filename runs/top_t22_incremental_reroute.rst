.. ===========================================================================
.. top_t22_incremental_reroute.rst: routed repair with only changed nets rerouted
.. ===========================================================================

==========================================================
Run T22: Routed Repair with Only the Changed Nets Rerouted
==========================================================

The routed repair stage (``route_eco.tcl``) removes the wires of every
signal net after its repair and routes the design again, global and
detailed, because the incremental global router sent the changed nets
and some untouched clock trunks round long detours (run T14). On the
machine of runs S11 and T20 that whole reroute of the top is estimated
at about four hours. Run T22 tried, on a copy of the slice's routed
database of run S11 (``10_route.odb``), whether a repair can be routed
with only the changed nets rerouted and every other wire kept. Each
step ran in an openroad process of its own on 6 threads, outside the
build folder; the scripts are not part of the flow.

Trial
=====

Repair was given work by 110 ps more setup uncertainty on core_clk and
a 12 ps hold margin. It read the extraction with the parasitics source
set to placement estimates. On a routed database ``repair_timing``
makes the source detailed routing itself and then starts the
incremental global router from the stored guides; in the first attempt
that stopped setup repair with ``[ERROR RSZ-0074] Failed to build tree
from global routes for pin 'load_slew391/Y' and net 'net391'``. The
trial therefore answered the tool's routed-design test with no while
repair ran, a patch of the tool's own Tcl procedure that the flow does
not take.

The table gives each step with its figures.

=============================  ==========  =====================================
Step                           Time        Result
=============================  ==========  =====================================
Extraction (own process)       7 s
Repair, placement source       68 s        151 cells added (147 hold buffers),
                                           171 resized (138 Vt swaps); every
                                           net's wires identical before and
                                           after (17,875 nets compared)
Legalization, tree held        1.2 s       588 cells moved, at most 3.8 um
Changed nets' wires removed    0.1 s       1,525 nets changed (297 with new
                                           pins), 11 of them leaf clock nets
Global route, other wires in   1.9 s       only the 1,525 nets routed; every
                                           other net's guides unchanged
Detailed route, variant A      3:15 pin    iteration 0 11:56 (2,618
                               access      violations), 1 11:48 (340), then
                                           ``DRT-1231`` in iteration 2
Detailed route, variant B      as A        iteration 0 15:09 (4,216), 1 15:42
(507 more nets over changed                (411), then ``DRT-1231`` in
cells stripped)                            iteration 2
=============================  ==========  =====================================

Both detailed routes stopped on a pin that no change had touched, for
example ``[ERROR DRT-1231] Pin u_table.g_agent\[0\].g_entry\[1\].entry_sequence\[10\]$_DFF_P_/D
does not have access point``, whose net still had its wire. Neither
wrote a database.

Findings
========

- The global router counts the remaining wires as obstructions (usable
  M2 tracks 65,970 against 124,534 with every wire removed, M3 93,048
  against 178,578), yet on the slice the changed nets' guides were
  sensible: their boxes' half-perimeters add up to 11,981 um against
  10,612 um for their pins' boxes and 11,972 um with every other wire
  removed.
- The incremental detailed route sweeps the whole die in each
  iteration, so an iteration costs about as much as one of a full route
  (the slice's full route took 10 minutes for its first iteration on 8
  threads). The saving would come only from fewer iterations.
- ``DRT-1231`` on untouched pins stops it, as in run T13, and each retry
  is another whole iteration sweep.

Decision
========

The routed repair stage keeps its whole reroute. Routing only the
changed nets saves no iteration time, stops on pins that repair did not
touch, and needs a patch of the tool's procedure to keep repair off the
global router. The top's clock tree and non-default-rule nets were not
exercised, since the slice has neither.
