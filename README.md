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

![Routed stress_engine with its eight slices, run T16 (routed database before its routed repair)](runs/stress_engine_routed.png)

The design is not signed off. The slice (`shadow_slice`) is routed to GDS
and passes its full sign-off on the current RTL and flow (runs S08 and
S09), and the ECO revision's slice, the base slice unchanged, passes too
(run E01).

The top is built on the current RTL with each request agent held over
its stop, stream 3's port cells east of the trace cluster's centre and
clock trees designed from the floorplan: a matched trunk to a node under
each slice pin, delay chains to the column and centre taps that the flow
sets against the slices' mean flop latency on a global route of the
design, and band and leaf buffers over the registers. Run T16 (commit
cf04cc8, detailed route at e37c860) placed at a target density of 0.40
and routed the top with no router violation in 78 minutes on 14
threads. Extracted before its routed repair, the routed top reads setup
-120.8 ps and hold -42.1 ps, and its clock misses: core_clk's level
means lie within 8.4 ps, but the top's registers spread over 127.6 ps at
SS by flat timing (89.5 ps at FF), because the nets from the column taps
to their north bands run 150 to 214 um on M6 and M7 at least width and
spacing and, in the strip's middle, carry 0.02 to 0.04 pF of coupling
to the signal wires beside them (0.00 to 0.01 pF at its ends): the
middle columns' registers come up to 70 ps late. The tree stage now
routes every net of the tree above the leaves at twice the width and
spacing (commit 079a8d4), and a clock gate drives leaves of its own above
16 registers (commit b3078bb). A trial of the new tree stage on run
T16's placement (run T17) put core_clk's level means -0.1 ps apart at
SS and FF on global routes and was stopped with the session before its
repair; no top has been routed with that tree yet. Run T16's
routed repair stage repaired setup and hold on its estimates but its
reroute's global route had not converged after 25 congestion iterations
and was stopped. A sign-off of run T16's routed database without that
repair (`--only`, a diagnostic run, not recorded) passes grid, lvs,
power, parasitics, routing, equivalence and the other logic and layout
checks, and leaves open slack, clocks (port register skew 63.5 ps at SS
against 55.6 ps, clock pin slew 73.3 ps at TT against 60 ps), electrical
(24 pins over 0.32 ns at SS) and ir (2.28% against the top's 2.0%, at
the node where each slice's current is taken). Every open item is
listed in `signoff/pending` with its figure, and each run's record in
`runs/index.rst`.

Run T18 found the cause of the top's drop: the analysis takes each
slice's current at the middle of its M6 supply pins, and half of the
16 mV lies along those pins to the nearest M7 strap; with the M7 straps
at 5.4 um in place of 10.8 um (commit f5383c1) a probe of the grid with
the slices' power gave 1.75% against the top's 2.0%. Run S10 rebuilt the
slice from an empty build folder on a new machine and signed it off
again with the same figures. Run T19 built the top of commit f5383c1
from an empty build folder to its global route (its detailed route was stopped with the session); at its global route
core_clk's level means lie 2.6 ps apart at SS, the routes have no
overflow, and setup reads -54.3 ps and hold -12.5 ps before the routed
repair. The earliest of its top registers (71.7 ps before the mean at
SS, 40 ps allowed) are the configuration registers behind the small
clock gates, whose gate taps hung a stage early; the tree stage now
hangs them on the tap's output (commit 05187c5). Run T20 took that tree
through the tree stage on global routes: the top's core_clk registers
spread over 74.3 ps at SS in place of 99.7 ps, the earliest 43.4 ps
before their mean (40 ps allowed) and the latest 30.9 ps after it, and
the level means lie 3.4 ps (SS) and 0.8 ps (FF) apart. Run T21 took
the same trees through the global route stage: on fresh global routes
the top's registers lie from 42.0 ps before their mean to 40.0 ps after
it at SS, but the stage ended at setup -866 ps, because its
legalization moved 189 of the fixed trace port cells and the
incremental router took their port nets far round the trace cluster.
The trace port cells now stay fixed (commit a841dbf). A fresh global
route of run T21's repaired design did not converge within 100
congestion iterations (run T23), so the global route stage again routes
each repair's changes incrementally. With the port cells held, run T24's
global route stage ended at setup +1.1 ps and hold -20.2 ps, the hold
misses on the input registers of trace streams 0 and 1, which the centre's
full leaves clock 27 ps after the top's mean at SS; those registers now
have light leaves of their own (commit 139a9d0), and run T25's global
route stage ends with setup +5.1 ps and hold +10.2 ps on its estimates.
No top of the current flow has been routed in detail or signed off.

The ECO revision's stages, sign-off configurations and own checks are
written and wait for a signed-off base (trial on run T06's global route,
run E00). A clean `make signoff` of both revisions has not been run. On
the machine of runs S10 and T19 the slice takes 17 minutes to its views
and its sign-off 7 minutes, and the top 85 minutes on 8 threads to its
global route; on the machine of runs S11 and T20 every stage takes 3.0
to 3.5 times as long (the slice 47 minutes to its views, its sign-off
25 minutes, the top's tree stage about two hours).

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
| Clock, top | 900 MHz (1.111 ns) at SS, 5% OCV | routed and extracted before the routed repair: setup -120.8 ps (340 endpoints), most launched by registers clocked late from the middle columns' north bands (sign-off, diagnostic); -31.4 ps at global route (T16); previous RTL: sign-off -194.7 ps (T05) | T16, T05, pending |
| Scan shift | 100 MHz | not measured on a routed top; a placement estimate with ideal clocks on the RTL before its freeze gave WNS +5.09 ns (T02) | T02 |
| Hold | at FF | slice +2.5 ps (sign-off); top, routed before the routed repair: -27.3 ps at FF and -42.1 ps at SS on trace input registers, whose nets the routed repair releases (T16, sign-off, diagnostic); +3.0 ps at global route (T16) | S08, T16, pending |
| Clock skew across the hierarchy | at most 100 ps (level means within 10 ps, top flops within 40 ps, slice flops within 35 ps of their mean) | flat timing on the routed top before its routed repair: core_clk level means -8.4 ps (SS) and +1.2 ps (FF) apart, top flops spread 127.6 ps (SS) and 89.5 ps (FF), a slice flop -35.8 ps from the slices' mean at SS; ring_clk 72.7 and 78.7 ps over both levels (T16); on global routes of the current tree (tree stage table): core_clk level means 3.4 ps (SS) and 0.8 ps (FF) apart, top registers from -43.4 to +30.9 ps of their mean at SS (T20) | T16, T20, pending |
| Port budgets, base | req 0.444, trace 0.500, err_trigger 0.556 ns | not met: counted from the mean clock arrival with each port register's skew charged, the latest routed top misses (signoff/pending); a placement estimate with ideal clocks on the RTL before its freeze (T02) showed no miss | T16, T02, pending |
| Port budgets, ECO values at base pins | req 0.556, trace 0.611 ns | not measured on a routed top; a placement estimate with ideal clocks on the RTL before its freeze gave least slack +36.5 ps (`req*_ready`) | T02 |
| Events checked | at least 3,960 per 1,000 cycles | 4,000 | bench `workload`, bdcbbdd |
| Trigger latency | at most 10 cycles | 8 | bench `trigger`, bdcbbdd |
| Total placed cells | about 225,000 | 169,805 (8 x 17,435 + 30,325), 0.75 of the estimate, at the largest sizing parameter; the top's count is from run T16's routed database before its routed repair | S08, T16 |
| SRAM macros | 32 | 32 (4 per slice) | S04 |
| Slice size | about 26,000 cells | 15,506 placed instances at 48 entries | S04 |
| Top's own logic | about 17,000 cells | 30,325 cells in run T16's routed database; a placement estimate on the RTL before its freeze gave 30,415 placed cells, 4,616 flops (T02) | T16, T02 |
| Sizing parameter | 16 to 48 in-flight entries | 48 | S04 |
| Slice starting utilization | 53% | 53.7% (63.9% routed) | S05, S08 |
| Strip | about 6:1, slices in one row, channels at most 10 um | 786 x 131 um (6.0:1), 8 um channels | T02 |
| Routing layers | slice M1 to M6, top M7, power M8 and M9 | flow settings, held by the floorplan check | S05, T02 |
| Static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.64% (sign-off); top 2.28% (VDD) and 2.29% (VSS), worst at the node where each slice's current is taken, the top's own cells 1.34% at most (T16, sign-off, diagnostic) | S08, T16, pending |
| SLVT share | at most 25% at each level | slice 0%, top 9.6% of cells (8.8% of area) | S06, T05 |
| Mutants | 26 of 30, 14 of 20 in control | slice 28 and 19, top 30 and 18; the five survivors are listed in verification.rst as out of the bench's reach | sign-off checks of bench dc9609f |
| DRC, LVS, antennas | no errors | slice: no DRC marker beyond a stock block, lvs passes as a trace of metal to the cells' pins (the kit has no device deck); top: lvs passes on run T16's routed database (no n-well without a tap), and drc finds no marker beyond the rules that stock blocks break, on 222 of 1,106 windows; the kit has no antenna rules | S06, T16 |
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS (28 checks) on the current RTL and flow; the ECO revision's slice, unchanged, SIGNOFF PASS (29 checks) | S08, S09, E01 |
| Sign-off, top | SIGNOFF PASS | not signed off; run T16's routed database without its routed repair (`--only layout,timing,lvs,logic`): 12 checks pass, slack, clocks, electrical and ir open | T16, pending |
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
