.. ===========================================================================
.. top_implementation.rst: top-level floorplan, grid and flow stages
.. ===========================================================================

=========================================
Stress Engine Top: Floorplan and Flow
=========================================

1 Outline
=========

The top is a strip of about 6:1 between the core tiles' injection stops on
its north edge and the trace network on its south edge. Its eight slices
stand in one row in orientation R0, so the ring and chains 0 to 3 run from
west to east. The north band holds the request agents under their request
groups and the notice bus. The south band holds the event router and the
trace port cells at the centre, the stream wires, the slice buses and the
error collector. The ring node sits at the west end.

The outline stays at 786 x 131 um, because its length follows the pitch
of the eight injection stops above it. The sizes below are derived from the
slice outline that the slice flow fixes (75.60 x 84.24 um). The floorplan
script reads the slice size from its abstract, so the row follows the slice
if its outline changes.

=========================  ==========  =======================================
Item                       Value (um)  Derivation
=========================  ==========  =======================================
Die                        786 x 131   Eight stops, 6.0 to 1
Core                       1.08 inset  Four rows of margin to the die edge
Slice row width            660.8       8 x 75.60 + 7 x 8.0 channels
Channels                   8.0         Snapped to 0.144, so 7.86 to 8.14
West and east margins      62.6        (786 - 660.8) / 2
Slice row origin (y)       20.928      21 snapped to 0.192 (M4 and M6 tracks)
South band                 20.928      Below the slice row
North band                 25.83       131 - 20.928 - 84.24
Slice halo                 1.0         Keeps the slice pins reachable
=========================  ==========  =======================================

The slice origins are snapped to 0.144 um in x and 0.192 um in y, the
common periods of the M3 and M5 tracks and of the M4 and M6 tracks, so that
every slice pin lands on a track of the top.

One hard placement blockage covers the slices, their halo and the channels,
widened to whole rows. Rows remain only in the two bands and in the west
and east margins. The channels carry wires only, because their short rows
could not be tapped or fed from straps at the band pitch.

The bands are sized by their east to west wiring, which runs on M4 and M6
only. The north band carries about 300 notice wires against 538 M4 and 403
M6 tracks. The south band carries about 400 wires at its busiest point, just
east of the centre, against 436 M4 and 327 M6 tracks. North to south wires
cross the slices on M7.

2 Pins
======

Pins are placed by interface at a pitch of 0.384 um (eight M5 tracks or
eight M4 tracks), on M5 along the north and south edges and on M4 along the
west and east edges. The placement is listed below. W is the die width.

=====================================  =====  =================================
Ports                                  Edge   Position
=====================================  =====  =================================
``reqK_valid``, ``reqK_data``,         North  Centred over stop K at
``reqK_ready``                                (K + 0.5) W / 8
``trace3_*``                           South  Centred in the west quarter
``trace0_*`` to ``trace2_*``           South  Centred in the second, third and
                                              fourth quarters
``err_trigger``                        South  At W / 2
``core_clk``, ``core_rst_n``           South  2.3 um west and east of W / 2
Ring inputs, ``scan_en``, ``scan_in``  West   Centred at half the die height
Ring outputs, ``scan_out``             East   Centred at half the die height
=====================================  =====  =================================

The last 40 um of the south edge, east of stream 2's group, carry no pin.
Stream 3's group moves there in the ECO.

3 Trace port cells
==================

Every trace input buffer, the trace input registers, each stream's ready
gate, ready register and port-open register, and the ready output buffer
stand at the centre of the south band. Streams 0 and 1 have only
wire between each buffer and its pin. Each input of streams 2 and 3 has a
BUFx4f repeater halfway between pin and buffer, one per row from the bottom
of the band, because the 300 um of wire would otherwise give the buffer up
to 650 ps of slew. The ECO can neither delete a buffer nor move one by
more than 15 um, so cells left near stream 3's base pins would tie the
ECO's input path to the west quarter.

The cells are fixed on legal sites before global placement, in a cluster
40 um wide centred on W / 2. Each stream has a 10 um window, in the order
3, 0, 1, 2 from west to east, filled from the bottom row upwards. Each
register has a free slot to its west, which takes its port buffer once
the ports are buffered. The ready buffer is a BUFx12f, because it drives up
to 300 um of wire to its pin. The nets from pin to buffer and from buffer to
register are marked do-not-touch before placement, so neither timing-driven
placement nor repair can add a cell to them.

4 Power grid
============

The grid runs from the M1 and M2 rails in the bands up to M9. M7 straps
cross the slices and join their M6 supply pins. M8 and M9 carry power only.
The straps are listed below. Each pitch holds one VDD and one VSS strap.

=====  =====  ==========  ==========  =========================================
Layer  Dir    Width (um)  Pitch (um)  Extent
=====  =====  ==========  ==========  =========================================
M1/M2  H      0.018       0.54        Rails on every row
M5     V      0.12        10.8        Bands and margins
M6     H      0.288       10.8        Bands and margins
M7     V      0.544       10.8        Whole die, about 12% of the M7 tracks
M8     H      1.6         10.0        Whole die
M9     V      1.6         12.5        Whole die
=====  =====  ==========  ==========  =========================================

The V6 arrays use a cut pitch of 0.078 um and the V8 arrays 0.114 um,
because the default arrays break the V6 spacing rule and the deck's wire
checks.

The package feeds the grid at bumps on a pitch of 50 um for each rail, with
VDD and VSS bumps alternating every 25 um along x in three rows (y = 15.5,
65.5 and 115.5 um). Each pad is 16 um wide. The M9 strap pieces of a bump's
own net under its pad are the supply pins of the top, and the power grid
stage writes their centres to ``05_pdn.bumps.csv`` as the feed points for
drop analysis. The drop budget in the top is 2.0% of the supply.

5 scan_en tree
==============

``scan_en`` is held at 0 in the functional mode. In the shift mode it is an
input of both clocks with 40% of the period, so its paths to the scan selects
and SE pins are timed. The flow's stages read the functional SDC, so the port
buffering of the flow skips it. It reaches about 4,600 scan flops, the clock
gates and the slices from a pin on the west edge, so the repair stage builds
its tree for slew, listed below from the pin outwards.

============  ==============  ==================================================
Level         Cell            Placement
============  ==============  ==================================================
Port buffer   BUFx12f         Beside the pin
Spine         BUFx12f         One every 80 um along each band
Tap           BUFx6f          Beside each spine buffer that has loads
Leaf          BUFx4f          At most 24 loads each
============  ==============  ==================================================

The spine nets are marked do-not-touch, because repair otherwise splices
small buffers into them to isolate nearby loads.

6 Clock trees
==============

``cts.tcl`` builds both clock trees itself, from the floorplan, and finds
its sinks by query; the flow's tree builder is not used. The slices' clock
pins, the top's registers and the clock gates are first taken off the port
nets.

========================  ===========  =============================================
Level                     Cell         Placement and loads
========================  ===========  =============================================
Root                      BUFx16f      At the core_clk pin (south centre); ring_clk
                                       comes from its west pin through three
                                       BUFx12f along the south band to a root at
                                       the centre
Trunk                     BUFx12f      Binary tree along the south band (y = 15 um)
                                       to one node under each slice's clock pin,
                                       a repeater every 42 um or less
Centre trunk              BUFx12f      As many buffers as a column node's path,
                                       zig-zagging 42 um across the centre, for the
                                       router and trace port cluster
Chain                     BUFx4        Delay stages from a column node (or the
                                       centre trunk) to the column's tap
Tap                       BUFx16f      One for each column, one at the centre
Gate tap                  BUFx16f      Beside a tap, one band earlier: clock gates
                                       with at most 16 registers, six a tap
Band buffer               BUFx12f      At the centre of at most 16 leaves of one
                                       band (north: by request stop; south: by the
                                       nearest slice pin, the centre between the
                                       middle pins); south column bands through
                                       two BUFx12f in series
North feed                BUFx12f      One for each column, at the centre of its
                                       north band buffers and large clock gates
Leaf                      BUFx4        At most 20 registers within 30 um
========================  ===========  =============================================

Clock gates with more than 16 registers hang on their tap beside the band
buffers and drive leaves of their own (32 up to run T16, whose small
gates with 21 to 33 registers gave their clock pins up to 73.3 ps of slew
at TT in sign-off, against 60 ps). Every net of the tree above the
leaves, from the clock port to the band buffers, is routed at twice the
spacing and the layers' least width (rule ``clock_2s``; the kit's width
tables allow no wire of twice the least width), the leaves' nets at
the layers' least: on run T16's routed top, where the rule was not yet
used, the nets from the column taps to their north bands (150 to 214 um
on M6 and M7) took 20 to 71 ps at SS, the most in the strip's middle,
where coupling to the signal wires beside them doubled their
capacitance. A column's north loads (band buffers and clock gates with
more than 16 registers) hang on a feed buffer at their centre, which the
tap drives over one wire: hung on the tap's net with the south loads and
gate taps, as up to run T27, they gave column 3, with two north band
buffers and six large gates, a tap net of 391 um on run T27's global
routes (235 to 282 um in columns 0, 2, 4 and 5), 282 to 325 ps of slew
at its north loads at SS, and north bands clocked 87 and 96 ps after the
tap's output (42 to 57 ps elsewhere). ring_clk's registers all hang on
its centre tap. A slice's pin is driven
straight from its column node, so the slices' own insertion delay (272 ps
at SS and 155 ps at FF for core_clk, the mean of the slice's flops in
the views of run S08's routed slice) runs in parallel with the chain, tap, band and leaf of
the top's registers.

Balance is set in two passes. On placement estimates with M5's wire values,
the centre chain is first given stages until the centre's leaves meet the
columns', and then every chain together until the slices' flop mean (pin
arrival plus the view's mean latency) meets the top's register mean at SS
within 6 ps; the last stage of each chain is then the cell of the delay
list (BUFx4 in three Vts, BUFx2) that comes nearest. The second pass routes
the whole design globally with the global route stage's layers, options
and capacitance and tries every chain with one stage more, none or one
less, and each cell of the list as its last stage; the choice whose worse
corner (SS or FF) lies nearest zero is kept. Balanced on estimates alone,
run T15's tree read the level means 16.0 ps apart at SS and 13.4 ps at FF
on its global route; the second pass of run T16 took one stage off every
core_clk chain and read +1.7 ps at SS and -2.7 ps at FF. ring_clk has no
chain stage to trim and read +6.4 ps and -19.9 ps there (run T16's record
gives the cause). At each chain length the second pass
also gives the top's tap, band and leaf cells of the clock the slices'
flop Vt (RVT), by stage kind from the leaves up, since the slices' own
trees are RVT and scale between the corners as the top's LVT stages do
not; a Vt change keeps every footprint and route. That Vt step and the
wide, spaced nets have not yet been through a run.

Every later stage holds the tree: ``legalize.tcl`` locks the cells that
drive a clock net while the rest is legalized, and stops if one moves.
The routed repair stage keeps the clock nets' wires unless a pin of the
net changed or a cell on it moved.

7 Flow stages
=============

Synthesis runs in ORFS with the slice as a black box described by its
Liberty view. Every later stage is a Tcl script in OpenROAD that reads the
previous database and writes its own. Stages are rerun only when the
content of their inputs changes. The stages are listed below.

=====================  ========================  ===============================
Database               Script                    Work
=====================  ========================  ===============================
``01_synth.odb``       ORFS, ``config.mk``       Synthesis at SS, LVT flops
``02_floorplan.odb``   ``floorplan.tcl``         Die, slice row, keep-out, rows,
                                                 routing layers M2 to M7
``03_pins.odb``        ``pins.tcl``              Pins by interface
``04_tapcell.odb``     ``tapcell.tcl``           Taps every 25 um, end caps
``05_pdn.odb``         ``pdn.tcl``               Grid, bump pins, grid check
``06_scan.odb``        ``scan_swap.tcl``         Flops to scan flops
``07_place_global``    ``place_global.tcl``      Trace port cells fixed, global
                                                 placement
``08_stitch.odb``      ``stitch.tcl``            Chains 4, 5 and 6 by location
``09_resize.odb``      ``resize.tcl``            Port buffers, scan_en tree,
                                                 repair at the ECO budgets
``10_place.odb``       ``place_detail.tcl``      Legalization
``11_cts.odb``         ``cts.tcl``               Clock trees against the slices'
                                                 insertion delay, repair
``12_route_global``    ``route_global.tcl``      Global route, repair with
                                                 incremental routes, antennas
``13_route.odb``       ``route_detail.tcl``      Detailed route
``14_route_eco.odb``   ``route_eco.tcl``         Repair on extracted wires,
                                                 whole reroute
``final.odb``          ``final.tcl``             Filler, supply connection, DEF
                                                 and netlist
=====================  ========================  ===============================

``final.gds`` is streamed from ``final.def`` with the kit's cell layouts and
the slice's own ``final.gds``.

The repair stage tightens the request and trace budgets of streams 0 to 2
to the ECO's values (0.556 and 0.611 ns), so that the base meets them. The
SDC keeps the base values.

8 Floorplan check
=================

``scripts/check_floorplan.py`` reads a level's placed database and flow
settings and holds them to the targets in ``scripts/floorplan_targets.toml``.
Its rules are listed below.

=====================  ========================================================
Rule                   Holds
=====================  ========================================================
settings               Flow settings named in the targets
routing_layers         Stored signal layers, pin layers, supply strap layers
utilization            Cells, taps and macros over the core at floorplan
macro_orientation      Macro count and orientation
macro_row              One row, channels of at most 10 um (top)
keepouts               No cell in a macro halo or the slice row keep-out
pin_sides              Every port on its interface's edge
pin_positions          Group centres and the free east end (top)
trace_ports            One buffer per trace pin net (after one repeater on
                       the inputs of streams 2 and 3), buffers and
                       registers within 25 um of the centre line, below the
                       slice row
stream3_east           Stream 3's port buffers, ready gate and registers
                       starting east of the die centre
agents_over_stops      Each request agent's registers, and apart from them
                       its configuration registers, at a median x within
                       20 um of its stop, all above the slice row
scan_inputs            Every scan flop's SI driven
scan_chains            Each chain from its scan_in to its scan_out, one
                       clock, no reset synchronizer, every scan flop once,
                       and chains 0 to 3 through the slices from west to east
=====================  ========================================================

``tests/floorplan_check_bad.sh`` damages copies of a good placed database
(a rotated slice, a wide channel, a moved trace buffer, a cell in the
keep-out, a request pin on the south edge, a pin in the free east end, an
open scan input, a register at stream 3's ready gate 5 um west of the
centre, agent 0's registers at x = 250 um and agent 0's configuration
registers at x = 250 um) and requires each to fail on its rule,
while the good database passes.

9 ECO revision
==============

The ECO revision starts from the base's signed-off ``final.odb`` and
changes it in two stages, after which the base's final stage and GDS
stream are run on the result. The base's scripts and RTL are not changed,
so ``make`` still builds the base. The ECO's stages are listed below, all
in ``build/stress_engine_eco``.

=====================  ========================  ===============================
Database               Script                    Work
=====================  ========================  ===============================
``eco_pins.odb``       ``eco_pins.tcl``          Filler removed, stream 3's pins
                                                 moved, west repeaters removed,
                                                 new repeater chains legalized
``eco.odb``            ``eco.tcl``               Repair at the ECO budgets,
                                                 legalization, reroute of
                                                 changed nets, detailed route
``final.odb``          ``final.tcl``             Filler, supply connection, DEF
                                                 and netlist
=====================  ========================  ===============================

The slice is not rebuilt. ``make eco-slice`` copies the base slice's
layout and views to ``build/shadow_slice_eco``, from which the ECO's
stages and its GDS read them.

9.1 Pins and repeaters
----------------------

Stream 3's 74 pins keep their layer (M5), pitch (0.384 um), track rule and
order, and are centred in the last 40 um of the south edge, at W - 20 um.
The stage stops if any other pin stands on that span. The group then runs
from 751.98 to 780.01 um.

The 73 west repeaters of stream 3 (``trace3_data_66_repeater`` and the
like) lose their function and are removed with their nets. Each input
instead gets a chain of two BUFx4f repeaters at one and two thirds of the
way from its pin to its port buffer, in the input's own row from the bottom
of the core. The ready output gets five BUFx12f repeaters, evenly spaced
from its port buffer to its pin, in the next row up. Five left less setup
miss in run E00 than three or seven. The new cells are
named ``trace3_data_66_east_repeater_1`` and so on, so that no removed cell
and new cell share a name, and their nets are kept from repair as in the
base. Only the new repeaters are legalized.

9.2 Repair and reroute
----------------------

The repair stage runs in a session of its own, because edits made in the
session that repairs leave the estimated parasitics stale, and repair then
stops with EST-0104. The pins stage therefore routes its changed nets
globally before it saves, and the repair stage times the design with the
ECO's SDC on global-route parasitics read from the stored guides.

Clock nets and the buffers and inverters that drive them are marked
do-not-touch while repair runs. Registers, latches and clock gates cannot
carry the mark, since repair stops at a marked cell's data pin (RSZ-3006),
so their masters are made dont-use instead, which leaves repair no size to
swap them to. Repair then runs as in the base: design rules, setup, hold
with ``scan_en`` freed, and setup again.

Every cell that kept its master is then locked, and detailed placement
moves only new and resized cells, by at most 10 um on each axis. The stage
stops if any cell has moved more than 15 um. The wires of every net whose
pins changed, or that a new, resized or moved cell touches, are removed,
and the incremental global route and the detailed router connect them
again. That incremental route is allowed to end with overflow, because in
run E00 it reported thousands of overflows for 18 rerouted nets where the
base's own global route had none. The detailed router and sign-off's
routing check judge the wires instead. Where the router stops with DRT-1231 (a pin without an access point)
on a net that the ECO did not touch, that net's wires are removed too and
the router runs again, at most three times. A database without detailed
wires, such as the trial base of section 9.3, is saved after the global
route.

9.3 Trial
---------

No signed-off base exists yet. Both stages were tried on run T06's global
route (run E00, ``runs/top_e00_eco_trial.rst``), where the repair stage
stopped before the detailed route. Every stream 3 input then met its
budget, and ``trace3_ready`` missed by 24 ps with its register clocked
88 ps late by run T06's clock tree.
