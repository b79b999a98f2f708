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

![Routed stress_engine with its eight slices, run T28 (RTL b64a8ea, the routed repair stage's database, cells only)](runs/top_t28_routed.png)

The design is not signed off.

The RTL is frozen at commit b64a8ea (specification.rst, section 7.3).
Against the previous freeze (bdcbbdd), the ring node's request
synchronizer is outside the core reset, so that a ring access cut by a
short core reset answers status 2 or its one answer from before the
reset, and the request agents key their issue notices with the lowest
valid set slot of the drawn set index, as the router keys the records.
Both outlines are unchanged. The shift mode times `scan_en` at both levels
(40% of the 10 ns period), and the flat timing script derates the
register files by 10%.

The slice (`shadow_slice`) of this RTL is routed to GDS and signs off
(run S12: SIGNOFF PASS, setup +28.7 ps at SS, hold +3.2 ps at FF), and
so does the ECO revision's copy of it (run E02).

The top (`stress_engine`) of this RTL was rebuilt from an empty build
folder to its global route (run T26), whose detailed route did not
converge: the clock tree's rule of twice the width and spacing is no
legal wire in the kit (RECTONLY and width tables). With the rule cut to
twice the spacing (commit 023c6db) and each column's north loads on a
feed buffer (commit d3a0173), the top was built again from its tree
stage (run T28) and, with the flow of commit 49e8059, routed to GDS: the
routed repair stage's detailed route ended with 0 violations. It is not
signed off. The timing group of the sign-off on its final database
passes clocks (port register skew 38.4 ps at SS against 55.6 ps), sdc,
constrained, exceptions, corners and parasitics, and fails slack (setup
-635.7 ps at SS over 215 endpoints, hold -12.7 ps at SS on trace input
registers) and electrical (slew at 169 pins). The setup and slew misses
are on strip-crossing nets that the routed repair stage's fresh global
route put on M2 and M3 with detours, where the global route stage had
put them on M6 and M7; the routed repair had met setup (+0.02 ps) on
the detailed route stage's wires (run T28's record). The routed repair stage
now loads placement estimates ahead of that route, with which a trial
route put those nets on M6 again (commit 8a811a0); no layout run has
used it yet. The other sign-off
groups, the flat timing, skew and drop scripts and the scan flush have
not run on this top. Every open item is listed in
`signoff/pending` with its figure, and each run's record in
`runs/index.rst`.

The ECO revision's stages, sign-off configurations and own checks are
written and wait for a signed-off base (trial on run T06's global route,
run E00). A clean `make signoff` of both revisions has not been run. On
the machine of run S12 the slice takes 40 minutes to its views and its
sign-off 20 minutes; the top's tree stage took about 2.3 hours on the
machine of run T25.

## Targets and results

Each target of the requirements is listed with its measured figure and the
run that gave it. Runs are recorded in `runs/index.rst`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, slice | 900 MHz (1.111 ns) at SS, 5% OCV | sign-off setup +28.7 ps, hold +3.2 ps at FF, routed and extracted | S12 |
| Clock, top | 900 MHz (1.111 ns) at SS, 5% OCV | not met: run T28's final database (sign-off, timing group alone): setup -635.7 ps at SS (215 endpoints, TNS -24.5 ns), on strip-crossing nets that the routed repair stage's fresh global route put on M2 and M3 with detours; the routed repair had reached +0.02 ps on the detailed route stage's wires (T28) | T28, pending |
| Scan shift | 100 MHz | setup met at the top's timing sign-off: no setup miss in the shift mode at SS, TT or FF, with `scan_en` timed (run T28's final database; hold in shift as in the functional mode, below) | T28 |
| Hold | at FF | slice +3.2 ps (sign-off, both modes, `scan_en` timed in shift); top not met: -12.7 ps at SS, -10.0 ps at TT and -9.2 ps at FF on 12 to 20 trace input registers, in both modes (run T28's final database, timing group alone) | S12, T28, pending |
| Clock skew across the hierarchy | at most 100 ps (level means within 10 ps, top flops within 40 ps, slice flops within 35 ps of their mean) | RTL before b64a8ea; flat timing on the routed top before its routed repair: core_clk level means -8.4 ps (SS) and +1.2 ps (FF) apart, top flops spread 127.6 ps (SS) and 89.5 ps (FF), a slice flop -35.8 ps from the slices' mean at SS; ring_clk 72.7 and 78.7 ps over both levels (T16); on global routes of the current tree (tree stage table): core_clk level means 3.4 ps (SS) and 0.8 ps (FF) apart, top registers from -43.4 to +30.9 ps of their mean at SS (T20) | T16, T20, pending |
| Port budgets, base | req 0.444, trace 0.500, err_trigger 0.556 ns | clocks pass at the top's timing sign-off (port register skew 38.4 ps at SS against 55.6 ps); none of the 215 setup misses of run T28's final database starts or ends at a port (scratch probe of its worst 400 paths on the routed repair stage's extraction), and its hold misses are from the trace ports to their input registers (signoff/pending) | T28, pending |
| Port budgets, ECO values at base pins | req 0.556, trace 0.611 ns | not measured on a routed top; a placement estimate with ideal clocks on the RTL before its freeze gave least slack +36.5 ps (`req*_ready`) | T02 |
| Events checked | at least 3,960 per 1,000 cycles | 4,000 | bench `workload`, S12 |
| Trigger latency | at most 10 cycles | 8 | bench `trigger`, S12 |
| Total placed cells | about 225,000 | about 170,600 (8 x 17,530 + 30,325), 0.76 of the estimate, at the largest sizing parameter; the slice's count is run S12's, the top's run T16's on the RTL before b64a8ea | S12, T16 |
| SRAM macros | 32 | 32 (4 per slice) | S04 |
| Slice size | about 26,000 cells | 15,506 placed instances at 48 entries | S04 |
| Top's own logic | about 17,000 cells | 30,325 cells in run T16's routed database; a placement estimate on the RTL before its freeze gave 30,415 placed cells, 4,616 flops (T02) | T16, T02 |
| Sizing parameter | 16 to 48 in-flight entries | 48 | S04 |
| Slice starting utilization | 53% | 53.7% (63.9% routed) | S05, S08 |
| Strip | about 6:1, slices in one row, channels at most 10 um | 786 x 131 um (6.0:1), 8 um channels | T02 |
| Routing layers | slice M1 to M6, top M7, power M8 and M9 | flow settings, held by the floorplan check | S05, T02 |
| Static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.56% (sign-off); top, RTL before b64a8ea, 2.28% (VDD) and 2.29% (VSS), worst at the node where each slice's current is taken, the top's own cells 1.34% at most (T16, sign-off, diagnostic) | S12, T16, pending |
| SLVT share | at most 25% at each level | slice 0%, top 9.6% of cells (8.8% of area) | S06, T05 |
| Mutants | 26 of 30, 14 of 20 in control | slice 29 and 19 (S12); top 30 and 18 (bench dc9609f); the survivors are listed in verification.rst | S12, bench dc9609f |
| DRC, LVS, antennas | no errors | slice: no DRC marker beyond a stock block, lvs passes as a trace of metal to the cells' pins (the kit has no device deck); top: lvs passes on run T16's routed database (no n-well without a tap), and drc finds no marker beyond the rules that stock blocks break, on 222 of 1,106 windows; the kit has no antenna rules | S06, T16 |
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS (28 checks) on the current RTL and flow; the ECO revision's copy of it: SIGNOFF PASS (29 checks) | S12, E02 |
| Sign-off, top | SIGNOFF PASS | not signed off; run T28's final database, timing group alone (`--only timing`): clocks, sdc, constrained, exceptions, corners and parasitics pass, slack and electrical open (slew over 0.32 ns at 169 pins); the other groups have not run on it | T28, pending |
| Scan shift through every chain | all chains | not run on the current RTL; all 7 chains of run T05's routed top (RTL before its freeze) passed (8,128, 8,128, 8,128, 816, 2,243, 2,242, 103 stages) | T05 |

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
