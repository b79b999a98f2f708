.. ===========================================================================
.. slice_implementation.rst: shadow_slice physical design sheet
.. ===========================================================================

=====================================
Shadow Slice: Physical Design Sheet
=====================================

1 Design
========

The shadow slice (``shadow_slice``) is a hardened partition in the ASAP7 PDK.
Eight copies stand in one row at the top of the stress engine, all in R0, so
that the register ring and the scan chains enter each slice on its west edge
and leave on its east edge. The slice holds four register files
(``fakeregfile_128x64``, 8.36 x 33.6 um, pins on the west edge in M4) and
about 15,000 standard cells. Signals and supplies use M1 to M6 only.

The flow is ORFS synthesis followed by the team's own OpenROAD stages. Each
stage reads the database of the stage before it and writes its own, as
listed below.

=====  ========================  ===========================================
No.    Database                  Work
=====  ========================  ===========================================
01     ``01_synth.odb``          ORFS synthesis at the WC corner
02     ``02_floorplan.odb``      Outline, macros, pins, taps and power grid
03     ``03_scan.odb``           Flops swapped for scan flops
04     ``04_place_global.odb``   Timing-driven global placement
05     ``05_stitch.odb``         Scan chains stitched by location
06     ``06_resize.odb``         Port buffers, design rules and setup repair
07     ``07_place.odb``          Legalisation and placement check
08     ``08_cts.odb``            Clock trees, register file branch, repair
09     ``09_route_global.odb``   Global route, repair and antenna check
10     ``10_route.odb``          Detailed route
11     ``final.odb``             Filler, supply connection, DEF and netlist
=====  ========================  ===========================================

``final.gds`` is streamed from ``final.def`` with KLayout and the kit's cell
layouts. The register file model has no layout, so its cell stays empty.

A stage runs only when the hash of its inputs differs from the one stored
beside its output. The inputs are its scripts, the SDC where it is read, the
RTL and ORFS configuration for synthesis, the libraries and dont-use list,
and the hash of the previous database. A stage that writes the same database
as before leaves the later stages up to date.

2 Outline
=========

The outline follows from the synthesized area at the starting utilization
of 53%. Synthesis at 48 in-flight entries gives 3,237 um2 of cells and
macros (1,124 um2 of it in the four macros), which needs 6,108 um2 of core.
The height must hold the two stacked macros (67.2 um) with a row halo and
rows above and below for the ingress and the notice inputs. Edges lie on a
2.16 um step, the common period of the rows (0.27 um) and the M4 tracks
(0.048 um). The sizes are listed below.

==========================  ================  ============
Item                        Size (um)         Area (um2)
==========================  ================  ============
Die                         75.60 x 84.24     6,369
Core (1.08 um margin)       73.44 x 82.08     6,028
Macro column                8.36 x 67.20      562
==========================  ================  ============

The starting utilization is 3,237 / 6,028 = 53.7%. Scan flops, taps and
repair bring it to 58.9% at placement (run S04).

3 Macros and channels
=====================

Bank 0 forms the west column, mirrored (MY) so that its pins face east, and
bank 1 the east column in R0 with its pins facing west. Each column is two
abutted macros, sharer below and meta above. The macro origins are listed
below. Their y is a multiple of 0.048 um, so every pin lies on an M4 track.

=====================================  ======  ==============
Instance                               Orient  Origin (um)
=====================================  ======  ==============
``u_pipeline.u_sharer_bank0.u_macro``  MY      (1.08, 8.64)
``u_pipeline.u_meta_bank0.u_macro``    MY      (1.08, 42.24)
``u_pipeline.u_sharer_bank1.u_macro``  R0      (66.16, 8.64)
``u_pipeline.u_meta_bank1.u_macro``    R0      (66.16, 42.24)
=====================================  ======  ==============

A macro input needs 50 ps of hold at every corner, which may take five
buffers per input. A macro has 144 data inputs, so a column of two needs
room for 1,440 BUFx2 cells of 0.073 um2, or 105 um2. Spread along 67.2 um at
half density this is a strip 3.1 um wide. A soft blockage 3.24 um wide lies
along the pin edge of each column. Global placement leaves it empty, and
repair and legalisation may use it. Rows stop 1.08 um from every macro.

4 Pins
======

Pins sit at four tracks (0.192 um) apiece, buses in bit order. The west and
east edges use the same heights, so that abutted slices join in straight
lines. The pin groups are listed below.

=====  =====  ====  ===========  ===============================================
Edge   Layer  Pins  Span (um)    Ports
=====  =====  ====  ===========  ===============================================
South  M5     51    30.8-40.4    evt_valid, evt_data, err_pulse, core_clk,
                                 ring_clk, core_rst_n, ring_rst_n, slice_id
North  M5     256   11.1-60.1    issue_valid, issue_data, done_valid, done_tag,
                                 armed, age_limit
West   M4     14    1.45-3.96    ring_in_valid, ring_in_data, scan_in, scan_en
East   M4     13    1.45-3.77    ring_out_valid, ring_out_data, scan_out
=====  =====  ====  ===========  ===============================================

The west and east pins lie below the macro columns, in the rows that hold
the ring node.

5 Power grid
============

The grid is listed below. The M6 straps are the slice's supply pins, and
the top's M7 straps cross them. Over each macro, M5 straps pick up the
macro's M4 supply bars.

=========  ======  ===========  ===========  ==================================
Layer      Dir     Width (um)   Pitch (um)   Use
=========  ======  ===========  ===========  ==================================
M1, M2     H       0.018        0.54         Rails on every row
M5         V       0.120        5.40         Core straps, joined to M2 and M6
M5         V       0.120        2.16         Over each macro, joined to M4
M6         H       0.288        5.40         Straps and supply pins
=========  ======  ===========  ===========  ==================================

Sign-off feeds the grid over the M6 pins and takes the power of its
functional workload at the typical corner (0.7 V). For the routed slice
(run S06) the worst static drop is 3.9 mV (0.56%), within the slice's
share of 1.0%. The flow's own estimate at placement (run S04), made at SS
with the timer's default activity and 0.6 mW in each macro, gave 1.31% on
VDD and 1.50% on VSS. The two differ in corner, activity and feed, and
the cause of the difference was not analysed further. The grid was not
changed.

6 Scan
======

ASAP7 has no scan insertion, so ``flow/common/scan.tcl`` does it in two
steps. Before placement, every DFFHQNx1 to x3 becomes the SDFH cell of the
same drive and Vt, with SE on ``scan_en``. Both have only a QN output, so
each stage of a chain inverts. Clock gates already have SE on ``scan_en`` in
the RTL. After global placement, the scan flops of each clock are split
into horizontal bands, one per chain, and each band is walked in columns
5.4 um wide from west to east. The chains are listed below.

=====  ==========  =====  ==============================
Chain  Clock       Flops  Ports
=====  ==========  =====  ==============================
0      core_clk    1016   ``scan_in[0]``, ``scan_out[0]``
1      core_clk    1016   ``scan_in[1]``, ``scan_out[1]``
2      core_clk    1016   ``scan_in[2]``, ``scan_out[2]``
3      ring_clk    102    ``scan_in[3]``, ``scan_out[3]``
=====  ==========  =====  ==============================

No chain ends on a register whose data comes from the other clock, so that
the first stage of a synchroniser feeds only its second stage. Reset
synchroniser cells (DFFASRHQNx1) and clock gates have no scan twin and stay
out of the chains. The order is written to ``build/shadow_slice/scan_chains.txt``
with one line per flop (chain, clock, position from ``scan_in``, instance
as OpenDB names it, cell).

7 Clock trees
==============

The trees are built on the placed database with a BUFx12f root and
BUFx4, BUFx8 and BUFx12f in the tree. The clock wires are estimated on M5
during the build, because the platform's default estimate is several
times M5's resistance. The register files need 50 ps of hold at every
input. Their clock pins (``rclk`` and ``wclk``) are taken off before the
trees are built, and each register file is then fed from the port by a
BUFx12f of its own beside its pins. The arrivals of the routed slice are
listed below. They are the insertion delays that the slice's views state.

=========================================  ==========  ==========
Sinks                                      SS (ps)     FF (ps)
=========================================  ==========  ==========
Register files, core_clk                   45          22
Registers, core_clk, latest                235         123
Registers, ring_clk, latest                57          30
=========================================  ==========  ==========

The register files are thus clocked about 100 ps before the registers
that write them at FF, which covers their hold without a buffer at any
macro pin. Their write paths keep more than 300 ps of setup slack at SS,
so the early clock costs nothing there. The 69 clock gates stand on a
branch ahead of the registers, as the tree builder places them, and
repair after the tree sizes the cells of their enable paths.

8 Constraints
=============

``constraints/shadow_slice/func.sdc`` and ``shift.sdc`` are in ps and fF.
Both derate cells and nets by 5% early and late, and the register file by
10% because it has only a typical view. Setup uncertainty is 33 ps and hold
uncertainty 8 ps. Every input is driven by BUFx4_ASAP7_75t_R and every
output loads 5 fF. Port delays count from ``at_mean_arrival``. The clocks
and budgets are listed below.

=================================================  ==========  ======  ======
Ports                                              Clock       func    shift
=================================================  ==========  ======  ======
Period of core_clk                                 core_clk    1111    10000
Period of ring_clk                                 ring_clk    10000   10000
evt_*, issue_*, armed, age_limit, core_rst_n       core_clk    650     4000
err_pulse, done_*                                  core_clk    650     4000
ring_in_*, ring_out_*, ring_rst_n                  ring_clk    4000    4000
scan_in[0..2], scan_out[0..2]                      core_clk    444     4000
scan_in[3], scan_out[3]                            ring_clk    4000    4000
=================================================  ==========  ======  ======

Minimum delays are 0. ``scan_en`` is held at 0 in func. In shift it is an
input of both clocks with 40% of the period, so its paths to the scan
selects and SE pins are timed.
``slice_id`` is tied at the top, so it has no hold check and keeps a setup
bound of 1111 ps. The ring node's handshake registers carry a bound of
1111 ps into the other clock and no hold check. Only the request flag and
word cross from ring_clk, and only the acknowledge, alive flag, status and
read data cross from core_clk.

The flow's own sessions leave ``scan_en`` free while they repair, so that
its tree is buffered and the scan paths are timed at the core period.
OpenSTA passes no clock through an ICG whose SE is held at 1, so where an
SDC holds SE at 1 the flow's own timing holds it at 0 on the gates. Sign-off
reads the SDC as written.

9 Running
=========

The targets are listed below. They run from the repository root, and
``THREADS`` (8 by default) sets the thread count of every tool.

========================  ====================================================
Target                    Result
========================  ====================================================
``slice-synth``           ``01_synth.odb``, ``01_synth.v``, ``01_synth_stat.txt``
``slice-floorplan``       ``02_floorplan.odb``
``slice-place``           Stages up to ``07_place.odb``
``slice-report``          Slack, paths, area and drop of ``07_place.odb``
``slice-ci``              Stages up to ``05_stitch.odb``, then the checks
``slice-ci-faults``       Each check run on a planted fault
``slice-picture``         ``shadow_slice_placed.png``
``slice-runtimes``        Seconds and peak memory of each stage
``slice-cts``             Stages up to ``08_cts.odb``
``slice-route``           Stages up to ``10_route.odb``
``slice-final``           ``final.odb``, ``final.def``, ``final.v``
``slice-gds``             ``final.gds``
``slice-views``           Abstract and one timing view for each corner
``slice-picture-routed``  ``shadow_slice_routed.png``
========================  ====================================================

10 Checks
=========

``slice-ci`` reads ``05_stitch.odb`` once in each mode and fails on any of
the problems listed below. ``slice-ci-faults`` plants each fault in a copy
and expects its check to fail.

=============  ===================================  =============================
Check          Fails on                             Planted fault
=============  ===================================  =============================
sdc_objects    A query in the SDC that finds        A false path to a register
               nothing                              that does not exist
constrained    An unconstrained endpoint, an        The output delays of
               unclocked register or a loop         err_pulse and done_* removed
macros         A macro that is not fixed, leaves    One macro moved 5 nm off its
               the core, overlaps another or has    tracks and another onto it
               a pin off its track
supply         A supply pin on no net, or a         The VDD pin of one cell
               supply net that is not one grid      disconnected
=============  ===================================  =============================

11 Results
==========

Every run is in the run table (runs/index.rst). The sign-off run of the
routed slice (run S06, commit 0c710cd) passed every check. Its main
figures are listed below, and all of them are the slice's rows of
``runs/signoff.csv``.

==================================  ==================
Figure                              Run S06
==================================  ==================
Setup slack, func, SS               +25.2 ps
Hold slack, FF                      +4.6 ps
Setup slack, shift, SS              +310 ps
Clock skew, latency                 43.8 ps, 335.8 ps
Port skew                           20.2 ps
Cell area                           2,612.8 um2
Utilization (cells, taps, macros)   62.4%
Static drop, worst rail             0.56%
Power, func workload                23.9 mW
Router and DRC violations           0
==================================  ==================

The power and drop include the register files only as far as their
typical Liberty view states, so both are estimates.
