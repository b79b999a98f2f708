.. ===========================================================================
.. specification.rst: design specification of the stress engine
.. ===========================================================================

=============================================
Dogwhelk-CSE Stress Engine: Specification
=============================================

1 Design
========

The stress engine drives coherence traffic into eight core tiles of a
64-tile server validation die and checks what the die's directory does with
it. Eight request agents issue reads (RD), reads for ownership (RFO),
writebacks (WB) and flushes (FL) to a programmed handful of directory and
cache sets, with more aliases per set than the directory has ways, so that
back-invalidations, writeback and snoop crossings and retries are frequent.
Every write carries a token made of the agent number and a sequence number.

The die's trace network reports every grant, snoop, back-invalidation and
completion at all 64 tiles on four record streams. A central event router
maps each record's line to one of eight shadow-directory slices. Each slice
keeps the expected state of 256 lines in four SRAM macros, tracks the
agents' transactions in flight, and checks two invariants at every
completion:

* Single writer. While a line is owned, no tile but the owner is a sharer.
* Data value. A read returns the last committed token, or the token of a
  write in flight to that line.

An error raises `err_trigger`, which freezes the trace network's capture
buffers. Those buffers keep 10 cycles of history, so a failing record must
raise the trigger within 10 cycles. A register ring on its own 100 MHz clock
configures the agents and router and reads the counters and the error
captures.

The design is built in ASAP7 for 900 MHz (`core_clk`, 1.111 ns). It has two
levels. The partition `shadow_slice` is hardened once and placed eight times
in a row. The top `stress_engine` holds the agents, router, error
collector, its ring node and the eight slice instances. Ports, formats and
registers are specified in the interface datasheet (interface.rst).

2 Names
=======

The fixed names of the design are listed below.

=================================  ============================================
Item                               Name
=================================  ============================================
Top module and level               ``stress_engine``
Partition module and level         ``shadow_slice``, instances ``u_slice0`` to
                                   ``u_slice7``
Core clock                         ``core_clk``, 1.111 ns
Ring clock                         ``ring_clk``, 10 ns, asynchronous
Resets                             ``core_rst_n``, ``ring_rst_n``, active low
Modes                              ``func``, ``shift`` (both clocks at 10 ns)
Scan ports                         ``scan_en``, ``scan_in``, ``scan_out``
Corners                            ASAP7 SS (0.63 V, 100 C), TT, FF
Sizing parameter                   ``INFLIGHT_ENTRIES`` (32; 16 to 48)
=================================  ============================================

3 Operation
===========

3.1 Traffic
-----------

Each agent is bound to one core tile's injection stop on the north edge.
While the engine is armed, an enabled agent draws a set slot, an alias and
an opcode from its LFSR, forms the line address from the REGION register,
the alias and the slot's set index, and issues a request flit. Its issue gap
is fixed or pseudo-random. Varying the gap slides the windows in which
requests of different agents race, in the way that a fixed or pseudo-random
delay element ahead of each memory varies the network latency in
Investigation of Transactional Memory Using FPGAs (section 4.1, System
Switch Fabric and Local Switch Fabric).

Before it issues, the agent reserves an entry in its own partition of the
target slice's in-flight table and sends an issue notice to the slice. An
agent never has more than P = INFLIGHT_ENTRIES / 8 transactions outstanding
in one slice, and holds a request until it has room. With 32 entries, P is
4. Eight agents with up to eight requests outstanding each therefore fit in
the tables even when the traffic leans 4:1 onto one slice.

3.2 Tracking
------------

The trace records of one line all travel on one stream, in the order in
which the line's home serialized them. This is a requirement on the trace
network (interface.rst, section 3.2). A record of a line that is tracked
(interface.rst, section 3.3) is mapped to its slice and row by the line key.
The map is one to one, so every tracked line has one home row.

The router takes records from the four streams into four queues of four
records. Each cycle every stream offers its oldest record whose slice is
free, and each slice takes one record. Arbitrating among the oldest records
for each slice, rather than among queue heads only, keeps the engine near
four records a cycle. On uniform traffic, heads alone would collide on a
slice in 41% of cycles and saturate near 3.3 records a cycle. A stream
holds at most four records in its queue and input register, which bounds
the choice on uniform traffic (section 4.5). A slice never stalls, so
back-pressure comes only from the router's queues.

3.3 Checking
------------

Each slice checks one event every cycle through a four-stage pipeline. A
record changes the row's expected state (sharers, owner, committed token)
and is then checked. The state changes and the five error classes are
given in interface.rst, sections 3.4 and 5. A row is unknown after reset
and after arming, reads as empty, and becomes known at its first record.
The sharer check starts at the row's first exclusive grant and the data
check at its first committed write, because a tile may hold copies from
before the run that no record has shown.

Records of one line arrive back to back by design. The state of a row is
read from SRAM in S2 and written back in S3, so the row's next record takes
its operand from the state register instead (the same-line bypass). The
record two behind takes it from the copy being written, because the
macro's read and write of one row in one cycle give undefined data.

3.4 Run control
---------------

The engine drains for DRAIN_LIMIT cycles after a core reset, because the
die may still complete transactions that the reset made the agents forget,
and is then idle. Configuration is written while idle.
Arming clears every row to unknown and every in-flight table, and starts
the agents. Disarming stops new issues and lets outstanding transactions
complete (draining) until every agent is empty or the drain time has
passed. The three states are given in interface.rst, section 4.1.

4 Units and pipeline
====================

4.1 Top units
-------------

The top contains the units listed below.

=====================  =====  ===============  =================================
Unit                   Count  Place            Function
=====================  =====  ===============  =================================
``request_agent``      8      North band,      Address, opcode and gap draws,
                              under its stop   eight slots, tokens, per-slice
                                               allocation, issue notice
``event_router``       1      South band,      Input registers, line key and
                              centre           hash, four queues, slice
                                               arbitration, eight slice buses
``error_collector``    1      South band,      ORs the error pulses into the
                              centre           held ``err_trigger``
``notice_bus``         1      North band       Issue notices to the slices,
                                               completion notices to agents
``ring_node``          1      West end         Ring framing and handshake
``top_registers``      1      West end         Run control, configuration,
                                               global counters
=====================  =====  ===============  =================================

4.2 Slice units
---------------

The slice contains the units listed below.

=====================  ==========================================================
Unit                   Function
=====================  ==========================================================
``slice_ingress``      Event register from the slice bus, field decode
``inflight_table``     INFLIGHT_ENTRIES entries in eight agent partitions,
                       written by notices, freed by completions, marked
                       on age and when a snoop takes a write's data,
                       matched by tag and by row
``row_state``          256 row-known flops, cleared by reset and by arming
``state_pipeline``     SRAM read, the two bypass sources, state change,
                       SRAM write
``coherence_checker``  Single-writer and data-value checks, error classes
``error_capture``      First failing event and its class
``slice_counters``     Event, completion, drop and error counters
``slice_registers``    Register map behind the ring node
``ring_node``          Ring framing in ``ring_clk``, handshake into ``core_clk``
=====================  ==========================================================

Wrappers hold every kit-specific cell: ``sram_128x64_1r1w`` (the macro),
``clock_gate`` (``ICGx1`` with SE on ``scan_en``), ``synchronizer`` and
``reset_synchronizer``.

4.3 Slice pipeline
------------------

The slice pipeline has four stages and never stalls. Its stages and the
timing that sets them are listed below.

=====  ===================================================  ================
Stage  Work                                                 Limiting path
=====  ===================================================  ================
S1     Event register, bank and row decode, SRAM read       Table match
       address, in-flight table match, bypass selects
S2     SRAM data (218 ps, 240 ps with the 10% derate),      Bypass loop
       bypass mux, state change, state register
S3     Checks on the state register, error register,        Sharer check
       SRAM write, row becomes known
S4     Completion notice, error capture, counters           Counter carry
=====  ===================================================  ================

The same-line bypass is a one-cycle loop from the S2 state register through
the operand mux and the state change back to the register. The logic in the
loop is limited to the sharer set and clear, the owner and owned change,
the token and the flags. The row compares that select the bypass are made
in S1 and registered, and the checks read the registered state in S3, so
neither is in the loop.

4.4 Trigger latency
-------------------

A failing record must raise `err_trigger` within 10 cycles when nothing
contends for the router. The design takes 8 and keeps 2 in reserve. The
register that holds the record, or its result, after each edge is listed
below.

=====  =================================================================
Edge   Register
=====  =================================================================
1      Stream input register at the centre
2      Queue entry with line key and slice
3      Slice bus register, after arbitration
4      Slice S1 event register, after up to 400 um of bus
5      SRAM read data and registered table match (S2)
6      State register
7      Error register, the slice's ``err_pulse``
8      Collector register, which drives ``err_trigger``
=====  =================================================================

4.5 Throughput
--------------

Each slice checks one event a cycle, so the engine absorbs four events a
cycle when the hash spreads the four streams over four slices. The
requirement is held as at least 3,960 events per 1,000 cycles on the
spread workload. With uniform random slices and every stream kept full,
the oldest-free-slice arbitration gives about 3.78 events a cycle, because
a stream holds at most four records, and heads-only arbitration would give
about 3.3. The 3.97 of a fifth record to choose from is not reached. The
bench's uniform run measures 3.71 (verification.rst, section 3).

4.6 Sizing parameter
--------------------

The in-flight table is sized by INFLIGHT_ENTRIES. With 8 agents and up to
8 requests outstanding each, 64 transactions can be in flight. If the hash
puts four times its share on one slice, that slice holds 4 x 64 / 8 = 32 of
them, which was the planned 32 entries. The accepted range is 16 to 48 in
steps of 8, one entry a partition.

The first synthesis (run S04) gave 11,720 cells for a slice at 32 entries
and 14,717 at 48, against a planned 26,000. Each step of 16 entries adds
about 3,000 cells, so no setting in the range reaches the plan. The
parameter is set to 48, the nearest, which gives each agent P = 6 entries
in every slice. The planned size is corrected as listed below. The design
is not padded to the old figure.

======================  ===============  ================================
Item                    Requirement      Corrected plan
======================  ===============  ================================
Slice                   about 26,000     about 15,500 placed cells and
                        cells, 4 macros  4 macros (run S04)
Top's own logic         about 17,000     about 20,000 cells at synthesis
Whole design            about 225,000    about 145,000 placed cells and
                        cells            32 macros
======================  ===============  ================================

5 Memories
==========

Each slice holds 256 rows of 128 bits in four ``fakeregfile_128x64``
macros (8.36 x 33.6 um, 1R1W, all pins on the west edge in M4). Bank b is
row bit 0 and holds two macros: the sharer macro (the 64-bit sharer vector)
and the metadata macro (token, owner, owned, the two check flags and the
stream). An event reads one bank. The write mask is tied high, because
every write stores a whole word. The platform's model of the macro has
other ports, so the project has its own model with the macro's real pins.
The macro has only a typical timing view and no layout, so timing carries a
10% derate on it and every figure that rests on it is an estimate. Its
50 ps hold at every corner is met by clocking the macros early on their own
clock branch, not by hold buffers.

6 Clocks, resets and test
=========================

6.1 Clocks
----------

The clocks are listed below.

==========  ========  ===================================================
Clock       Period    Use
==========  ========  ===================================================
core_clk    1.111 ns  Every unit but the ring nodes' ring side
ring_clk    10 ns     Ring framing in every ring node; asynchronous
==========  ========  ===================================================

`core_clk` is timed at SS with 5% on-chip variation, 33 ps setup and 8 ps
hold uncertainty, and hold is also timed at FF. Skew across the hierarchy
is at most 100 ps, as the spread of clock arrival over every flop of both
levels at SS and at FF, and is measured by flat timing. It is shared out
as listed below, because port registers alone may sit 55.6 ps from the
mean at each level.

======================================  ==========
Share of the 100 ps                     Limit
======================================  ==========
Mean of the top's flops against mean    10 ps
of the slices' flops
Any top flop from the top's mean        40 ps
Any slice flop from the slice's mean    35 ps
======================================  ==========

A slice's register files are clocked about 190 ps ahead of its flops at
SS (81 ps against the flops' mean of 272 ps, from the slice's extracted
wires). This offset is scheduled. It gives the read data
the time that it needs through the operand mux and update logic of the
one-cycle bypass loop, and it covers the files' 50 ps hold. The files are
therefore outside the flops' 100 ps. Their arrival is reported in a row
of its own, and every path between the files and the flops is timed flat
at SS and FF.

The top's clock trees are built from the floorplan, not by the stock
tree builder. From the `core_clk` pin at the south centre, a binary trunk
of matched BUFx12f buffers, one every 42 um of wire along the south band,
reaches one node under each slice's clock pin. Every path from the root to
a node has the same buffers and the same wire. Each node drives its
slice's pin and a chain of delay stages that ends in the column's tap,
because the slices' own insertion delay (272 ps at the mean of their
flops at SS) is longer than a band leaf. The tap feeds band buffers and
leaf buffers of at most 20 registers for the column's registers in the
north band (the agent over its stop) and, through two side buffers that
stand for the wire up to the north band, in the south band. A centre node
with the same number of trunk buffers, run to and fro along the band,
has a chain and tap of its own for the router and the trace port
cluster. A clock gate is slower than a buffer. A gate with more than 32
registers hangs on the tap beside the band buffers and drives leaf
buffers. The others drive their registers and hang, at most six to a
buffer, on gate taps beside the tap, one band buffer earlier. `ring_clk`
is built the same way from its west pin, fed to the centre of the south
band, with its one tap at the centre. The chains are set by the flow. At
SS, the centre chain is first set against the columns, and then the
number of stages of every chain and the cell of their last stage bring
the two levels' means together. Each ring node crosses
into `core_clk` by a four-phase request and acknowledge through two-flop
synchronizers, with the address and data held stable while the request is
up and the read data held while the acknowledge is up.

6.2 Resets
----------

The top synchronizes each raw reset and sends a registered, synchronous
copy to every slice, so every unit enters and leaves reset in a known
cycle and both resets are synchronous inputs at the slice. Logic flops use
synchronous reset, because no ASAP7 scan flop has an asynchronous reset.
The ring reset's synchronizer uses ``DFFASRHQNx1`` and is in no chain.
`core_rst_n` is synchronized by two plain flops, so it asserts at a clock
edge too.

No asynchronous reset reaches an output port. Each request port and trace
stream has a port-open register beside its ready or valid register, and
the port's `reqK_valid` or `traceK_ready` is the AND of the two. On a core
reset the port-open registers fall one edge before the top's logic takes
reset, so a running neighbour sees the port close at a clock edge and no
transfer is accepted by logic in reset. They rise only once every slice
is out of reset. The cycle of each step is given in interface.rst,
section 8.

6.3 Scan
--------

Scan is full. The flow replaces every flop with its scan twin and stitches
the chains by location, each chain within one clock domain. Chains 0 to 2
(core) and 3 (ring) thread the slices from west to east, and chains 4 and 5
(core) and 6 (ring) hold the top's own flops. Clock gates are ``ICGx1``
with SE on ``scan_en``. In shift mode both clocks run at 10 ns and
``scan_en`` is high.

7 Floorplan
===========

7.1 Slice
---------

The four macros stand in two columns of two, 67.2 um tall. The west column
(bank 0) is mirrored so that its pins face east, and the east column
(bank 1) keeps R0 so that its pins face west. The logic lies between the
columns, with the ingress at the centre of the south edge. Pins are placed
by interface. The event bus, error pulse, clocks, resets and slice number
are on the south edge, the notices and run controls on the north edge, the
ring and scan inputs on the west edge and their outputs on the east edge.

The slice outline was derived from the first synthesis at 48 entries
(run S04) and is fixed at RTL freeze (section 7.3). Its derivation is
listed below.

=========================================  ===============================
Item                                       Value
=========================================  ===============================
Slice cells and macros at synthesis        3,237 um2, of which the macros
                                           take 4 x 280.9 = 1,124 um2
Core for 53% utilization                   6,108 um2
Core chosen, on the 2.16 um grid           73.44 x 82.08 um = 6,028 um2
Starting utilization                       53.7%
Slice die (1.08 um margin)                 75.60 x 84.24 um
Slice die area                             6,368.5 um2
Utilization once routed (run S06)          62.4% with taps, tree and
                                           hold buffers
=========================================  ===============================

7.2 Top
-------

All slices have orientation R0 and stand in one row with 8 um channels, so
the ring and scan chains thread west to east. The north band holds the
agents, each under its request group, and the notice bus. The south band
holds the router at the centre, the stream wires from the pins to the
centre, the slice buses and the error collector. East to west routes run
only in the bands, on M4 and M6. North to south routes over the slices use
M7.

The top's outline is kept at the first estimate of 786 x 131 um, because
its length follows the pitch of the eight injection stops that it lies
under, not the slices. The slices came out smaller than estimated, so the
margins and the north band grew. The outline is listed below.

=========================================  ===============================
Item                                       Value
=========================================  ===============================
Slice row                                  8 x 75.60 + 7 x 8 = 660.8 um
                                           wide, 84.24 um tall
South band                                 about 21 um
North band                                 about 25.8 um
West and east margins                      about 62.6 um each
Top die                                    786 x 131 um (6.0 to 1)
Top die area                               102,966 um2
=========================================  ===============================

The notice bus carries about 240 issue-notice wires and 56
completion-notice wires along the north band, against about 650
horizontal M4 and M6 tracks. The busiest cross-section of the south band,
just east of the centre, carries about 400 wires against about 700
horizontal tracks.

Every trace port's buffer, input register, ready register and port-open
register stands at the centre beside the router. Streams 0 and 1 have only wire between pin and
buffer. Streams 2 and 3 have about 300 um, which the port's BUFx4 would
drive with up to 650 ps of slew against the kit's 320 ps, so each of their
inputs has one repeater halfway. The ECO can move a cell no more than
15 um, so a buffer beside stream 3's base pins would tie the ECO's input
path to the west quarter. The ECO therefore takes stream 3's repeaters out
with the pins that they serve and places new ones on the eastern route,
within its 5% of changed instances.

7.3 RTL freeze
--------------

The RTL was first frozen at commit dc58644, on which the routed slice
signed off (run S06). It has changed since, last at commit bdcbbdd, for two
reasons: the three cases of the second design review that held
(design_review.rst, findings 11 to 13), and the setup misses of the top's
configuration clock gates in run T05, whose enables are now registered
beside each gate. It changed again at commits 4f49772 and b64a8ea for
two failing tests: the ring node's request synchronizer is left out of the
core reset, so that an access cut by a short core reset is not made a
second time (interface.rst, section 3.5), and the agents key their issue
notices with the lowest valid slot of the drawn set index (section 3.3).
The RTL is frozen at b64a8ea, and every later change needs a reason from a
report, a review or a failing test and is recorded with it. The two
outlines stay as fixed at the first freeze, derived as above and listed
below.

=========================  ==================  ===============
Level                      Die (um)            Area (um2)
=========================  ==================  ===============
``shadow_slice``           75.60 x 84.24       6,368.5
``stress_engine``          786 x 131           102,966
=========================  ==================  ===============

8 Layers and power
==================

The slices route signals and supplies on M1 to M6, with supply pins as M6
straps. The top routes signals on M1 to M7. Its grid has M7 straps at a
pitch that leaves most M7 tracks to signals, and M8 and M9 straps for power
only. The top is fed at bump points on M9.

Static IR drop is at most 3% per rail in total. The drops of the two levels
add, so the budget is shared as 1.0% inside a slice and 2.0% in the top.
Each macro is counted at 0.6 mW. SLVT cells are at most 25% of the cells at
each level.

9 Timing budgets
================

9.1 Top ports
-------------

The top's port budgets are the requirements', in ns against each port's
own clock, and are listed below.

=======================  ======  ==========================  ================
Ports                    Mode    Input delay                 Output delay
=======================  ======  ==========================  ================
``req*``                 func    0.444 (ready)               0.444
``trace*``               func    0.500                       0.500 (ready)
``err_trigger``          func                                0.556
``ring_in_*``,           both    4.0                         4.0
``ring_out_*``
every other port         both    40% of the period           40%
=======================  ======  ==========================  ================

Minimum delays are 0. Every port is driven by ``BUFx4_ASAP7_75t_R`` and
loaded with 5 fF. Budgets count from the mean clock arrival at the
registers, and every register on a port path is held within 5% of the
period (55.6 ps) of that mean, so a port path is charged with its
register's skew but not with the clock's insertion delay. The ready budgets follow the data budgets, because the
requirements give one budget per interface. The base revision is also
timed against the ECO's values (0.556 ns on `req*` and 0.611 ns on
`trace*`), and meets them on every port except stream 3's.

9.2 Slice ports
---------------

The slice's budgets split each cycle between the top's wire and the
slice's own path. Every slice input is registered at the slice edge and
every slice output comes from a register, so the top's side takes the
larger part. The budgets are listed below.

=====================================  ======  =========  ==========
Ports                                  Mode    Input      Output
=====================================  ======  =========  ==========
``evt_*``, ``issue_*``, ``armed``,     func    0.650
``age_limit``, ``core_rst_n``
``err_pulse``, ``done_*``              func               0.650
``ring_*``, ``ring_rst_n``             both    4.0        4.0
scan ports, every other port           both    40%        40%
=====================================  ======  =========  ==========

A slice input thus leaves 1.111 - 0.650 - 0.033 = 0.428 ns, less setup,
from its pin to its first register. At the top, the slice bus register
drives up to 400 um of repeated wire into that pin within its 0.650 ns.

10 ECO provisions
=================

After the base revision signs off, the top takes one budget-and-bus ECO.
The `req*` budgets tighten to 0.556 ns and the `trace*` budgets to 0.611
ns, and stream 3's pins move from the west quarter of the south edge to its
free east end. The RTL, the slices, the outline, all other pins and the
clock tree are frozen. The ECO may add or resize at most 5% of the top's
instances, move cells within 15 um and swap threshold voltages within the
SLVT cap, and its netlist stays equivalent to the frozen RTL.

The base revision therefore keeps stream 3's port buffers, input register
and ready register at the centre. Its wires grow from about 300 um to about
375 um, which gives about 740 ps of input arrival at the slow corner in the
base and about 920 ps in the ECO, against 1.111 - 0.033 ns less setup.
In the other direction `trace3_ready` leaves its register at the centre
and has 1.111 - 0.611 - 0.033 = 0.467 ns, less the register's skew from
the mean (at most 55.6 ps), for clock to output (about 45 ps), the
port-open AND gate (about 20 ps) and the same 375 um of repeated wire
(about 310 ps). The ECO's sign-off times this path. The
south band east of the centre keeps at least 80 free horizontal tracks and
sparse rows for the ECO's repeaters.

11 Verification
===============

The specification, a reference model in SystemVerilog and two Murphi
protocol models come before the RTL. The models are described in
protocol_models.rst. The top-level testbench is self-checking, is written
from this specification and the interface datasheet by a different author
from the RTL, and tests each slice where it stands. Its runs are listed in
verification.rst, and each finding of the design review is covered by a
named run (design_review.rst).
