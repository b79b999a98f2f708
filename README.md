# Dogwhelk-CSE coherence directory stress engine

The stress engine drives coherence traffic into eight core tiles of a
64-tile server validation die and checks, at every completion, that the
die's directory keeps a single writer and returns the last committed data.
Eight request agents issue reads, reads for ownership, writebacks and
flushes to a programmed handful of sets with more aliases than ways. An
event router takes the die's four trace streams and hashes every record to
one of eight shadow-directory slices, which hold the expected state of each
line in SRAM and raise `err_trigger` within 10 cycles of a failing record.
The design is built in ASAP7 for 900 MHz as a top level (`stress_engine`)
over eight copies of one hardened partition (`shadow_slice`).

![Routed stress_engine with its eight slices, run T05 (previous RTL)](runs/stress_engine_routed.png)

The design is not signed off. The slice (`shadow_slice`) is routed to GDS
and passes its full sign-off on the current RTL and flow (runs S08 and
S09), and the ECO revision's slice, the base slice unchanged, passes too
(run E01). The top is built on the current RTL with each request agent
held over its stop, stream 3's port cells east of the trace cluster's
centre, the slice's tap master and slice views that carry their extracted
wires. Its clock trees are built from the floorplan: a matched trunk to a
node under each slice pin, delay chains to the column and centre taps
that the flow sets against the slices' mean flop latency, and the small
clock gates on gate taps of their own. After the tree stage every top
register lies within 37 ps of the top's mean at SS (45 ps at FF, against
the 40 ps share), the two levels' means lie 2.3 ps apart, and hold repair
needs 881 buffers with `scan_en` free (run T09). Global routing with the
worst tenth of the nets routed by resistance met setup (+4.9 ps, against
-101.7 ps without, run T09) and the top was routed with one router
violation left (run T10). Extracted, the routed top reads setup -166.7 ps
and hold -26.0 ps: small cells on long nets carry more load than global
route estimated (about a fifth more wire capacitance on nets over 5 fF).
The routed repair stage brought that to -23.5 ps on one endpoint and hold
to +5.0 ps on the same extraction, before its reroute (run T10); its
reroute then broke 3,435 nets and the router stopped on a segmentation
fault. The cause was the extraction, which rewrites the wires of the
nets that it extracts in the process that runs it: the stage now
extracts in a process of its own (run T13, commit 20d81b3). Carried
through its reroute on run T10's routed database (run T14), the stage
routed clean, but the incremental global router, which counts the wires
that remain as obstructions, had sent the rerouted nets up to 150 um
round the trace port cluster and taken up clock trunk segments at 9 to
13 times their length (setup -3,197 ps extracted). The stage now removes
every signal wire after repair and routes them again with the global
route stage's command, the clock nets keeping theirs (commit 3900bf0).
Global routing estimates with the layer capacitance raised by the
measured ratio (1.2, run T11). The placement stage now packs every
agent's configuration registers over its stop: at the clock tree stage
setup went from -22.3 to +20.4 ps and every ready port path has 94 ps
or more (run T12, commit 0c3110d). That run's global route read -53.7 ps
and hold -37.5 ps, because the legalization after hold repair moved 9 of
the tree's cells and the router took the centre trunk through the trace
port cluster on M2 and M4. The tree's cells are now locked at every
later legalization (commit 13b5d7b): the global route stage then ends at
setup -2.4 ps and hold -2.1 ps, one endpoint each, with 321 hold buffers
in place of 861 (run T15), and every top register within 37 ps of the
top's mean, though that mean lies 16.0 ps after the slices' at SS on the
global route's estimates (10 ps allowed). Its detailed route had 107
violations after ten iterations, every one in the router and trace port
cluster at the south edge's centre, where the centre trunk's zig-zag
runs, and then went on in one worker alone, as run T11's did; it had
not finished when the session ended. That cluster holds the die's busiest
bins by global route guides: the timing-driven placer packed the router's
arbiter logic there to its target density of 0.55, though the top's cells
fill 6.3% of the core outside the slices. Run T16 (commit cf04cc8) places
at a target density of 0.40 (cluster bins at 0.31 to 0.65 of their area,
against 0.47 to 0.85), and its tree stage trims the chains again on a
global route of the whole design: core_clk's level means then read
+1.7 ps at SS and -2.7 ps at FF on global routes, while ring_clk's read
+6.4 and -19.9 ps, its top registers' clock carrying more wire than the
slices' (run T16's record). Run T16's global route stage ends with no
overflow, hold +3.0 ps after 37 hold buffers (321 in run T15), and setup
-31.4 ps on 44 of the router arbiter's event registers, where the last
legalization undid part of repair's +10.0 ps; its detailed route
had 1,080 violations after its third optimization iteration (42 minutes
in) and was stopped there with the session; it runs again from that
global route.
The top has not been through sign-off on the current RTL;
its last sign-off (run T05) was on the previous RTL. The ECO revision's
stages, sign-off configurations and own checks are written and wait for
a signed-off base (trial on run T06's global route, run E00). A clean
`make signoff` of both revisions has not been run: at the stage times of
runs S08, T09, T10, T15 and T16 (slice about 75 min; top about five hours to
its first detailed route on 8 threads and 14 for detailed routing, and
the routed repair's whole reroute, about another 80 minutes of detailed
route, on top; each sign-off about an hour) it takes longer than a
working session of this machine. Every open item is
listed in `signoff/pending` with its figure.

The RTL was first frozen at commit dc58644 and is frozen again at commit
bdcbbdd, after the three cases of the second design review that held and
the top's configuration clock gates (specification.rst, section 7.3). Both
outlines are unchanged.

## Targets and results

Each target of the requirements is listed with its measured figure and the
run that gave it. Runs are recorded in `runs/index.rst`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, slice | 900 MHz (1.111 ns) at SS, 5% OCV | sign-off setup +27.4 ps, hold +2.5 ps at FF, routed and extracted | S08 |
| Clock, top | 900 MHz (1.111 ns) at SS, 5% OCV | sign-off setup -194.7 ps on clock gate enables (previous RTL); on the current RTL +4.9 ps at global route, -166.7 ps on the routed, extracted top and -23.5 ps after the routed repair's sizing, before its reroute (T10); -30.9 ps at global route with the measured layer capacitance, on `req7_ready` against the ECO's budget (T11); +20.4 ps at the clock tree stage with the agents' configuration registers at their stops (T12); -2.4 ps on one endpoint at global route with the tree's cells locked (T15); -31.4 ps at global route on the router arbiter's event registers, at placement density 0.40 (T16) | T05, T10, T11, T12, T15, T16, pending |
| Scan shift | 100 MHz | placed WNS +5.09 ns at the top | T02 |
| Hold | at FF | slice +2.5 ps (sign-off); top -26.0 ps on the routed, extracted top, +5.0 ps after the routed repair, before its reroute (T10); -3.3 ps at global route on a trace input register (T11); -2.1 ps on one trace input register at global route (T15); +3.0 ps at global route (T16) | S08, T10, T11, T15, T16, pending |
| Clock skew across the hierarchy | at most 100 ps (level means within 10 ps, top flops within 40 ps, slice flops within 35 ps of their mean) | tree stage: level means 2.3 ps apart at SS and 1.9 ps at FF; every top register within 37 ps of the top's mean at SS and 45 ps at FF; a slice's flops lie within -32 and +27 ps of their mean in its own extraction (T09, S08); on global routes at the tree stage, core_clk's level means +1.7 ps (SS) and -2.7 ps (FF) apart, ring_clk's +6.4 and -19.9 ps (T16); flat measurement not yet run | T09, S08, T16, pending |
| Port budgets, base | req 0.444, trace 0.500, err_trigger 0.556 ns | met in T02's WNS | T02 |
| Port budgets, ECO values at base pins | req 0.556, trace 0.611 ns | least slack +36.5 ps (`req*_ready`) | T02 |
| Events checked | at least 3,960 per 1,000 cycles | 4,000 | bench `workload`, bdcbbdd |
| Trigger latency | at most 10 cycles | 8 | bench `trigger`, bdcbbdd |
| Total placed cells | about 225,000 | 166,097 (8 x 16,595 + 33,337), 0.74 of the estimate, on the previous RTL; the slice now has 17,435 (S08), and the top's count waits for its routed run | S06, T05, S08 |
| SRAM macros | 32 | 32 (4 per slice) | S04 |
| Slice size | about 26,000 cells | 15,506 placed instances at 48 entries | S04 |
| Top's own logic | about 17,000 cells | 30,415 placed cells, 4,616 flops | T02 |
| Sizing parameter | 16 to 48 in-flight entries | 48 | S04 |
| Slice starting utilization | 53% | 53.7% (63.9% routed) | S05, S08 |
| Strip | about 6:1, slices in one row, channels at most 10 um | 786 x 131 um (6.0:1), 8 um channels | T02 |
| Routing layers | slice M1 to M6, top M7, power M8 and M9 | flow settings, held by the floorplan check | S05, T02 |
| Static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.64% (sign-off); the top's analysis does not run yet | S08, T05, pending |
| SLVT share | at most 25% at each level | slice 0%, top 9.6% of cells (8.8% of area) | S06, T05 |
| Mutants | 26 of 30, 14 of 20 in control | slice 28 and 19, top 30 and 18; the five survivors are listed in verification.rst as out of the bench's reach | sign-off checks of bench dc9609f |
| DRC, LVS, antennas | no errors | slice: no DRC marker beyond a stock block, lvs passes as a trace of metal to the cells' pins (the kit has no device deck); top: lvs finds 1,216 n-wells without a tap inside the slices, which have a tap master other than the top's (the top now places the slice's, not yet rerun); the kit has no antenna rules | S06, T05, pending |
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS (28 checks) on the current RTL and flow; the ECO revision's slice, unchanged, SIGNOFF PASS (29 checks) | S08, S09, E01 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL, 20 checks passed (routing and DRC among them); fails structure (since listed under `[[allow]]`), grid, lvs, electrical, parasitics, clocks, slack; power and ir do not run | T05, pending |
| Scan shift through every chain | all chains | all 7 chains of the routed top pass (8,128, 8,128, 8,128, 816, 2,243, 2,242, 103 stages) | T05 |

Figures that rest on the SRAM macro's typical-only timing view are estimates.

## Building and testing

The required tools are the machine's `signoff` command (the sign-off of this
project), OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform,
OpenROAD, Yosys, Verilator and Icarus Verilog. `make model` also needs
Debian's `rumur`.

The test command, which CI runs, is:

    make ci

It checks the lock and runs the testbench, coverage and the mutants at both levels.
Beside them it takes the slice through placement, runs its constraint,
macro and supply checks on the stitched database (each also on a planted
fault), holds the placed slice to the floorplan and scan targets, and runs
`signoff --early` on the placed slice and on the top's synthesized
netlist.

Other targets:

| Target | Result |
|---|---|
| `make bench` | `signoff --only lock,design,bench` at both levels |
| `make model` | The two Murphi protocol models |
| `make slice-place` | The slice from synthesis to detailed placement |
| `make slice-views` | The slice's abstract and timing views for the top |
| `make top-place` | The top from synthesis to detailed placement |
| `make top-check-test` | The floorplan check against damaged copies of the placed top |
| `make slice-gds`, `make top-gds` | Each level routed, filled and streamed to GDS |
| `make signoff` | Both levels of the base rebuilt to GDS, the sign-off command on each with `--record`, the own scripts below, then the ECO revision as `make signoff-eco` |
| `make handoff` | GDS, abstract, timing views at SS, TT and FF, netlist, SPEF and SDC of both levels and both revisions in `build/handoff`, with a manifest for each revision, taken from the built layouts and their sign-off runs without rebuilding them |
| `make eco`, `make eco-gds` | The ECO revision of the top from the base's signed-off `final.odb`, to GDS in `build/stress_engine_eco` |
| `make signoff-eco` | The sign-off command on the ECO's slice and top, then the ECO's own scripts below |
| `make eco-checks-test` | The ECO's own scripts against damaged copies of their inputs |

The sign-off command does not measure everything that the requirements
ask for, so `make signoff` also runs the project's own scripts, each of
which has a test that shows it failing on a damaged input:

| Script | Checks | Test |
|---|---|---|
| `scripts/scan_shift.py` | Patterns shifted through every scan chain of both levels at gate level | `tests/scan_shift_bad.sh` |
| `scripts/xprop_sim.sh` | Four-state Icarus run, no control output unknown after reset | `tests/xprop_bad.sh` |
| `scripts/flat_timing.tcl` | Flat setup and hold across both levels in sta, both corners and modes, and the clock skew budget (on `core_clk` the level means within 10 ps, top flops within 40 ps and slice flops within 35 ps of their level's mean, on both clocks at most 100 ps over both levels, register files reported apart) | `tests/own_checks_bad.sh` |
| `scripts/ir_sum.py` | Static drop of slice and top added per rail (at most 3%) | `tests/own_checks_bad.sh` |
| `scripts/level_stats.py` | SLVT share (at most 25% a level), utilization, total placed cells and macros | `tests/own_checks_bad.sh` |
| `scripts/eco_changes.py` | Instances that the ECO adds, resizes and removes (at most 5% of the base's), and its largest move (at most 15 um) | `tests/eco_checks_bad.sh` |
| `scripts/eco_port_skew.py` | Port register skew of the ECO in each mode, corner and clock, no worse than the base run's | `tests/eco_checks_bad.sh` |

The two ECO scripts, with `scripts/level_stats.py` on the ECO's databases,
run in `make signoff-eco` (target `eco-checks`), which `make signoff` runs
after the base.

`build/` holds every result and is made from the committed files alone.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Design, units, pipeline, floorplan, clocks, budgets |
| `doc/interface.rst` | Ports, formats, registers and behaviour |
| `doc/integration.rst` | Notes for chip integration |
| `doc/design_review.rst` | Review findings and the tests that cover them |
| `doc/protocol_models.rst` | Murphi models of the messages and the pipeline |
| `doc/verification.rst` | Testbench, runs and figures |
| `doc/slice_implementation.rst` | Slice floorplan, grid, scan and constraints |
| `doc/top_implementation.rst` | Top floorplan, pins, grid and flow |
| `runs/index.rst` | Run table and records |
