.. ===========================================================================
.. integration.rst: notes for chip integration
.. ===========================================================================

=============================================
Dogwhelk-CSE Stress Engine: Integration Notes
=============================================

1 Placement on the die
======================

The engine is a strip of about 6:1 that lies between the core-tile
injection stops on its north edge and the trace network on its south edge.
Request group K is centred over injection stop K. Trace streams 0, 1 and 2
are centred in the second, third and fourth quarters of the south edge and
stream 3 lies in the west quarter. The east end of the south edge, about
40 um long, is kept free of pins in the base revision, because stream 3's
group moves there in the ECO revision. The ring enters on the west edge and
leaves on the east edge towards the next block.

The engine routes signals on M1 to M7. M8 and M9 carry its power grid and
are fed from bumps on M9.

2 Requirements on the neighbours
================================

2.1 Trace network
-----------------

The checks are only as good as the order of the records. The trace network
must meet the rules below.

1. All records of one line travel on one stream, in the order in which the
   line's home serialized the events. The engine reports a record of a
   known line on another stream as a stream-order error.
2. A stream's records are presented with the valid and ready handshake of
   interface.rst, section 2.2. Valid and data are held until ready.
3. The capture buffers freeze on the rising edge of `err_trigger`. The
   engine raises it 8 cycles after the failing record is taken when no
   other record contends for its slice, within the 10 cycles of history.
4. Completion records of an agent's transaction carry the tag of its flit
   with tagged set, and a read completion carries the token that was read.

2.2 Injection stops
-------------------

Each stop takes the request flits of interface.rst, section 3.1. The stop
returns the tag in the completion records of the transaction. The engine
never has more than eight transactions of one agent outstanding.

2.3 Ring controller
-------------------

The controller keeps one request outstanding on the ring at a time, sends
no other frame while it is, and sends the next request after the previous
response has left the last node. A request to a node that is busy is
dropped, and so is a frame that meets a node's response, so a controller
that times out must wait for the ring to be quiet before it retries.

3 Programming sequence
======================

A run is set up and started as listed below.

1. After a core reset, read RUN_CONTROL and check that the state is idle.
2. Write REGION, the SET_SLOT registers, AGE_LIMIT, DRAIN_LIMIT and each
   agent's CONTROL, MIX and SEED registers. Each write returns status 0.
3. Clear each slice's counters and error capture with a write of 1 to its
   CONTROL register.
4. Write 1 to RUN_CONTROL. Every row becomes unknown and the agents start.
5. On a rising `err_trigger`, read ERROR_STATUS and the captured event of
   each slice, then write 1 to TRIGGER.
6. Write 0 to RUN_CONTROL and poll it until the state is idle again.

After a core reset in mid-run, the trace network can still deliver records
of transactions issued before the reset. They are dropped while the engine
is idle. Arm only after the trace network has gone quiet, or old
completions will be reported as unmatched.

4 Pins
======

4.1 Top
-------

The top's pins stand at a pitch of 0.384 um, on M5 along the north and
south edges and on M4 along the west and east edges. Each group holds its
bits in order and is centred on the position listed below, where W is the
die width of 786 um and positions are measured from the west or south die
edge before snapping to a track (flow/stress_engine/pins.tcl and
settings.tcl).

================================  =====  =====  ====  ==========================
Ports                             Edge   Layer  Pins  Centre (um)
================================  =====  =====  ====  ==========================
``reqK_valid``, ``reqK_data``,    North  M5     98    (K + 0.5) W / 8, from
``reqK_ready``                                        49.1 to 736.9
``trace0_*``                      South  M5     74    3 W / 8 = 294.8
``trace1_*``                      South  M5     74    5 W / 8 = 491.3
``trace2_*``                      South  M5     74    7 W / 8 = 687.8
``trace3_*``, base revision       South  M5     74    W / 8 = 98.3
``err_trigger``                   South  M5     1     W / 2 = 393.0
``core_clk``                      South  M5     1     W / 2 - 2.304 = 390.7
``core_rst_n``                    South  M5     1     W / 2 + 2.304 = 395.3
``ring_clk``, ``ring_rst_n``,     West   M4     19    Half the die height, 65.5
``ring_in_*``, ``scan_en``,
``scan_in``
``ring_out_*``, ``scan_out``      East   M4     16    Half the die height, 65.5
================================  =====  =====  ====  ==========================

The last 40 um of the south edge (746 to 786 um) carry no pin in the base
revision and take stream 3 in the ECO revision (section 8). Signals are
routed on M1 to M7 and the power grid reaches M9. The abstract is written
with its occupied layers bloated, so it blocks each of them over the whole
die, as the slice's abstract does for M1 to M6.

4.2 Slice
---------

The slice's pins stand at a pitch of 0.192 um (four tracks). The west and
east pins are at the same heights, so that abutted slices join in straight
lines. The groups are listed below (slice_implementation.rst, section 4).

=====  =====  ====  ===========  ============================================
Edge   Layer  Pins  Span (um)    Ports
=====  =====  ====  ===========  ============================================
South  M5     51    30.8-40.4    ``evt_valid``, ``evt_data``, ``err_pulse``,
                                 ``core_clk``, ``ring_clk``, ``core_rst_n``,
                                 ``ring_rst_n``, ``slice_id``
North  M5     256   11.1-60.1    ``issue_valid``, ``issue_data``,
                                 ``done_valid``, ``done_tag``, ``armed``,
                                 ``age_limit``
West   M4     14    1.45-3.96    ``ring_in_valid``, ``ring_in_data``,
                                 ``scan_in``, ``scan_en``
East   M4     13    1.45-3.77    ``ring_out_valid``, ``ring_out_data``,
                                 ``scan_out``
=====  =====  ====  ===========  ============================================

5 Port budgets
==============

5.1 Convention
--------------

A port budget is the external delay in ns against the port's own clock.
It counts from the mean clock arrival at that clock's registers, not from
the clock pin. The SDC files set it with ``at_mean_arrival`` from the
sign-off command's ``sdc.tcl``, which they source, so that file must be
present wherever the SDC is read. Every register on a port path is held
within 5% of the period (55.6 ps) of the mean, so a port path is charged
with its register's skew but not with the clock's insertion delay
(specification.rst, section 9.1). The Liberty views carry the insertion
delay in their arcs.

Minimum delays are 0. Every input is driven by ``BUFx4_ASAP7_75t_R`` and
every output is loaded with 5 fF. The Liberty views are written without
that driver, so the level that reads them applies its own.

5.2 Top
-------

The top's budgets of both revisions are listed below. They are the locked
limits of signoff/stress_engine.limits.toml, and for the ECO the entries
of signoff/stress_engine_eco.limits.toml, which bind ahead of them. The
ready budgets follow the data budgets, because the requirements give one
budget per interface.

==========================  =====  =========  =========  =========  =========
Ports                       Mode   Base in    Base out   ECO in     ECO out
==========================  =====  =========  =========  =========  =========
``req*``                    func   0.444      0.444      0.556      0.556
``trace*``                  func   0.500      0.500      0.611      0.611
``err_trigger``             func              0.556                 0.556
``ring_in_*``,              both   4.0        4.0        4.0        4.0
``ring_out_*``
Every other port            both   40%        40%        40%        40%
==========================  =====  =========  =========  =========  =========

The input of a request port is ``reqK_ready`` and the input of a trace
stream is its valid and data, with ``traceK_ready`` as its output. Every
other port takes 40% of its clock's period, which is 0.444 ns on
``core_clk`` in the functional mode and 4.0 ns in shift.

5.3 Slice
---------

The slice's budgets split each cycle between the top's wire and the
slice's own path, and are listed below (signoff/shadow_slice.toml and
constraints/shadow_slice/func.sdc). They are the same in both revisions.

=====================================  =====  =========  ==========
Ports                                  Mode   Input      Output
=====================================  =====  =========  ==========
``evt_*``, ``issue_*``, ``armed``,     func   0.650
``age_limit``, ``core_rst_n``
``err_pulse``, ``done_*``              func              0.650
``ring_*``, ``ring_rst_n``             both   4.0        4.0
Scan ports, every other port           both   40%        40%
=====================================  =====  =========  ==========

Every slice input is registered at the slice edge and every slice output
comes from a register. A slice input thus leaves 1.111 - 0.650 - 0.033 =
0.428 ns, less setup, from its pin to its first register.

6 Clocks, resets and test
=========================

6.1 Clocks
----------

The clocks are listed below (signoff/stress_engine.limits.toml). They are
asynchronous to each other and may come from unrelated sources.

==========  ==============  ===========  ===================================
Clock       Period (func)   Period       Pin
                            (shift)
==========  ==============  ===========  ===================================
core_clk    1.111 ns        10 ns        South edge, 2.3 um west of W / 2
ring_clk    10 ns           10 ns        West edge
==========  ==============  ===========  ===================================

Both clocks are timed with 33 ps setup and 8 ps hold uncertainty and 5%
on-chip variation. Setup is timed at SS and hold at SS and FF. The paths
between the clocks are the ring nodes' request and acknowledge handshakes
and the quasi-static `scan_en` into the ring registers. In the SDC each
direction is bounded to one core period without clock latency and has no
hold check. Skew over the flops of both levels is at most 100 ps on each
clock (specification.rst, section 6.1).

6.2 Resets
----------

Both resets are active low and asynchronous at the pins. Inside, the
logic uses synchronous reset only, because no ASAP7 scan flop has an
asynchronous reset. `core_rst_n` is synchronized by two plain `core_clk`
flops, so both its fall and its rise take effect at clock edges, and it
must be held low for at least two `core_clk` cycles with the clock
running. The ring reset's synchronizer uses ``DFFASRHQNx1`` and is in no
scan chain. The top sends a registered, synchronous copy of each reset to
every slice, so both resets are synchronous inputs at the slice. Either
reset may be asserted alone (interface.rst, section 8).

Each request port and trace stream has a port-open register beside its
valid or ready register, and `reqK_valid` or `traceK_ready` is the AND of
the two. On a core reset the port-open registers fall one edge before the
top's logic takes reset, so a running neighbour sees the port close at a
clock edge and no transfer is accepted by logic in reset. They rise only
once every slice is out of reset. Note that these outputs are unknown
after power-up until the first core reset has closed the ports, so a
neighbour must ignore them until then.

6.3 Scan
--------

Scan shift runs both clocks at 10 ns with `scan_en` high. The seven chains
are listed in interface.rst, section 2.3.

7 Supply and IR drop
====================

The engine has one supply, VDD, with its ground VSS. The top's grid runs
from the M1 and M2 rails to M9, and M8 and M9 carry power only. The
package feeds it at bumps on M9, with each rail's bumps on a pitch of
50 um and VDD and VSS alternating every 25 um along x, in three rows at
y = 15.5, 65.5 and 115.5 um. The M9 strap pieces under a bump's 16 um pad
are the top's supply pins (top_implementation.rst, section 4). A slice's
supply pins are its M6 straps, which the top's M7 straps cross and join.

Static IR drop is at most 3% of the supply on each rail, counted from the
bumps. The slices are fed through the top's grid, so the drops of the two
levels add, and the budget is shared as listed below (specification.rst,
section 8).

=================  ==========  ===========================================
Level              Share       Source
=================  ==========  ===========================================
``shadow_slice``   1.0%        ``ir_drop_pct`` in
                               signoff/shadow_slice.limits.toml
``stress_engine``  2.0%        ``ir_drop_pct`` in
                               signoff/stress_engine.limits.toml
Both, per rail     3.0%        scripts/ir_sum.py, which adds the drops of
                               the two levels' sign-off runs
=================  ==========  ===========================================

Each register file is counted at 0.6 mW (signoff/shadow_slice.limits.toml).
The slice's sign-off run S08 measured 0.64% (README.md). The drop in the
package and in the chip's grid up to the bumps is not part of these 3%.

8 ECO revision
==============

The ECO revision is built from the signed-off base and changes the top
alone. The changes are listed below (specification.rst, section 10, and
top_implementation.rst, section 9).

==========================  ==============================  ==============================
Item                        Base                            ECO
==========================  ==============================  ==============================
``trace3_*`` pins           West quarter of the south       East end of the south edge,
                            edge, centred at W / 8          centred at W - 20 um, from
                                                            751.98 to 780.01 um
``req*`` budgets            0.444 ns                        0.556 ns
``trace*`` budgets          0.500 ns                        0.611 ns
Stream 3 repeaters          One BUFx4f halfway on each      Two BUFx4f on each input at one
                            input                           and two thirds of the way, five
                                                            BUFx12f on ``trace3_ready``
==========================  ==============================  ==============================

Stream 3's 74 pins keep their layer (M5), pitch and order. The RTL, the
slices, the outline, every other pin and the clock trees are frozen. The
ECO may add or resize at most 5% of the top's instances and move cells
by at most 15 um, and its netlist stays equivalent to the frozen RTL. Its
sign-off holds the ports, logic, clock tree, outline and every pin but
``trace3_*`` to the base (signoff/stress_engine_eco.toml). The ECO's slice
is the base slice, copied by ``make eco-slice`` and signed off again, so
its views equal the base's. The trace network must bring stream 3 to the
east end, and the ECO's top views replace the base's.

9 Hand-off views
================

9.1 Files
---------

``make handoff`` writes the views of both levels of each revision into
build/handoff/REVISION/LEVEL, where REVISION is base or eco. It reads the
built layouts and their sign-off runs and rebuilds nothing, so it is run
after ``make signoff`` and stops if any input is missing. The files of a
level are listed below.

=========  ==================================  ===============================
View       File                                Contents
=========  ==================================  ===============================
GDS        LEVEL.gds                           Final layout
LEF        LEVEL.lef                           Abstract, with every occupied
                                               layer blocked
Liberty    LEVEL_ss.lib, LEVEL_tt.lib,         Timing model, one corner a
           LEVEL_ff.lib                        file
Netlist    LEVEL.v                             Final netlist without filler
                                               and tap cells
SPEF       LEVEL_ss.spef, LEVEL_tt.spef,       Extracted parasitics, one
           LEVEL_ff.spef                       corner a file
SDC        func.sdc, shift.sdc                 Constraints of each mode
=========  ==================================  ===============================

Each revision's folder also holds manifest.txt, which is generated by
flow/common/handoff.py and lists every view with its file and its source,
and for each level the sign-off run that was used and its verdict.

9.2 Sources
-----------

The source of each view is listed below. The slice's abstract and timing
views are the ones that the top was built with.

==========================  ===================================  ===================================
View                        Base revision                        ECO revision
==========================  ===================================  ===================================
Slice GDS                   build/shadow_slice/final.gds         build/shadow_slice_eco/final.gds,
                                                                 a copy of the base's
Slice LEF and Liberty       ``make slice-views`` on the base     Copies of the base's, made by
                            slice's final.odb                    ``make eco-slice``
Slice netlist and SPEF      Base sign-off run of the slice       ECO sign-off run of the slice
Slice SDC                   constraints/shadow_slice             constraints/shadow_slice
Top GDS                     build/stress_engine/final.gds        build/stress_engine_eco/final.gds
Top LEF and Liberty         Written by ``make handoff`` from     Written by ``make handoff`` from
                            the base sign-off run of the top     the ECO sign-off run of the top
Top netlist and SPEF        Base sign-off run of the top         ECO sign-off run of the top
Top SDC                     constraints/stress_engine            constraints/stress_engine_eco
==========================  ===================================  ===================================

The sign-off runs are listed below with their configurations and folders.

==============================  ===============================  ===================================
Run                             Configuration                    Folder
==============================  ===============================  ===================================
Base sign-off run of the slice  signoff/shadow_slice.toml        build/signoff/shadow_slice
Base sign-off run of the top    signoff/stress_engine.toml       build/signoff/stress_engine
ECO sign-off run of the slice   signoff/shadow_slice_eco.toml    build/signoff/shadow_slice_eco
ECO sign-off run of the top     signoff/stress_engine_eco.toml   build/signoff/stress_engine_eco
==============================  ===============================  ===================================

A run's netlist and SPEF are taken only when its record (report.json)
names the same final.odb and final.gds as the ones handed off, so that
every view of a level comes from the layout that the run judged. Without
such a run, ``make handoff`` extracts the SPEF from the level's final.odb
in one session per corner, writes the netlist from the same database, and
says so in the manifest. The kit has one set of extraction rules, so the
three SPEF files of a level carry the same values.

The top's timing views are written in one session per corner, because
with several corners loaded every view takes the slow corner's
clock-to-output. Each session reads the run's database and that corner's
SPEF, propagates the clocks and reads the functional SDC without its
input driver, and stops if any loaded driver has no parasitics. The
register file has only a typical timing view, which is read into every
corner with a 10% derate, so the slice's SS and FF views rest partly on
estimates.
