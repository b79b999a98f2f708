.. ===========================================================================
.. interface.rst: ports, formats and registers
.. ===========================================================================

================================================
Dogwhelk-CSE Stress Engine: Interface Datasheet
================================================

1 Overview
==========

The stress engine (`stress_engine`) has eight request ports on its north
edge, four trace streams and the error trigger on its south edge, and a
register ring that enters on the west edge and leaves on the east edge. It
contains eight shadow-directory slices (`shadow_slice`), each a hardened
partition with its own ports. This datasheet gives every port, format and
register at both levels, and the outcome wherever two requests meet on one
address or resource. Times are in `core_clk` cycles unless a unit is given.

2 Top-level ports
=================

2.1 Port list
-------------

The top-level ports are listed below. K is 0 to 7 for requests and 0 to 3
for trace streams.

=========================  =====  ======  ==========================================
Port                       Dir    Width   Function
=========================  =====  ======  ==========================================
``core_clk``               in     1       Core clock, 1.111 ns
``core_rst_n``             in     1       Core reset, active low, asynchronous
``ring_clk``               in     1       Ring clock, 10 ns, asynchronous to core_clk
``ring_rst_n``             in     1       Ring reset, active low, asynchronous
``reqK_valid``             out    1       Request K valid
``reqK_data``              out    96      Request K flit (section 3.1)
``reqK_ready``             in     1       Injection stop K accepts the flit
``traceK_valid``           in     1       Trace stream K valid
``traceK_data``            in     72      Trace record (section 3.2)
``traceK_ready``           out    1       Engine accepts a record on stream K
``err_trigger``            out    1       Error seen; held until cleared
``ring_in_valid``          in     1       Ring byte valid, from the west
``ring_in_data``           in     8       Ring byte
``ring_out_valid``         out    1       Ring byte valid, to the east
``ring_out_data``          out    8       Ring byte
``scan_en``                in     1       Scan shift enable
``scan_in``                in     7       Scan chain inputs
``scan_out``               out    7       Scan chain outputs
=========================  =====  ======  ==========================================

2.2 Handshakes
--------------

Both the request ports and the trace streams use a valid and ready
handshake on the rising edge of `core_clk`. A transfer takes place at an
edge where valid and ready are both high. The sender must hold valid and
the data stable until the transfer. The receiver may change ready at any
edge.

`reqK_ready` may depend on nothing from the engine in the same cycle.
`traceK_ready` comes from a register and depends on no input in the same
cycle. A transfer offered while `traceK_ready` is high is taken at that
edge, and no record is lost or reordered inside the engine.

2.3 Scan chains
---------------

The seven chains are listed below. Each chain lies in one clock domain.
Chains 0 to 3 pass through the slices in order from `u_slice0` to
`u_slice7`. In shift mode both clocks run at 10 ns and `scan_en` is high.
Flip-flops of the top-level reset synchronizers (``u_core_reset`` and
``u_ring_reset``) are in no chain.

=======  ============  ==============================================
Chain    Clock         Contents
=======  ============  ==============================================
0 to 2   core_clk      Slice core registers, eight slices in order
3        ring_clk      Slice ring registers, eight slices in order
4, 5     core_clk      Top-level core registers
6        ring_clk      Top-level ring registers
=======  ============  ==============================================

3 Formats
=========

3.1 Request flit
----------------

An agent sends one flit for each transaction. The fields are listed below.

=========  ==========  ===================================================
Bits       Field       Value
=========  ==========  ===================================================
1:0        opcode      0 RD, 1 RFO, 2 WB, 3 FL
7:2        tag         Agent number (bits 7:5) and slot (bits 4:2)
47:8       line        Line address (section 3.3)
63:48      token       Write token for RFO and WB, zero for RD and FL
95:64      issued      Value of the cycle counter when the flit was issued
=========  ==========  ===================================================

A token is the agent number (bits 15:13) and the agent's 13-bit write
sequence (bits 12:0). The sequence starts at 1 after reset and after each
arming, and increases by one for every RFO and WB that the agent issues. It
wraps from 8191 to 1, so a token is never zero.

3.2 Trace record
----------------

Every record reports one event at one of the 64 core tiles. The fields are
listed below.

=========  ==========  ===================================================
Bits       Field       Value
=========  ==========  ===================================================
2:0        kind        Event kind (section 3.4)
8:3        tile        Core tile at which the event took place
9          tagged      The event belongs to an agent's transaction
15:10      tag         Agent number (bits 15:13) and slot (bits 12:10)
31:16      token       Data token read or written by a completion, or
                       taken by a snoop (section 3.4), otherwise zero
71:32      line        Line address (section 3.3)
=========  ==========  ===================================================

3.3 Line address and line key
-----------------------------

A line address has 40 bits. The engine divides it as below.

=========  ==========  ===================================================
Bits       Field       Use
=========  ==========  ===================================================
11:0       set         Directory and cache set index
19:12      alias       Alias within the set
39:20      region      Must equal the REGION register
=========  ==========  ===================================================

A line is tracked when its region equals REGION and its set equals the
set index of a valid set slot. The set slot number s is the lowest slot
whose set index matches. The line key is ``{alias, s}`` (11 bits). The slice
and the row inside the slice are:

.. code-block:: text

   slice = key[2:0] ^ key[5:3] ^ key[8:6] ^ {1'b0, key[10:9]}
   row   = key[10:3]

The map from key to (slice, row) is one to one, so every tracked line has
exactly one home row. Records of lines that are not tracked are counted in
RECORDS_UNTRACKED and dropped.

3.4 Record kinds
----------------

Each record kind changes the expected state of its line as given below.
Tile t is the record's tile. A completion changes no sharer and no owner.

=====  ============  ======================================================
Code   Kind          State change
=====  ============  ======================================================
0      GRANT_S       Set sharer t
1      GRANT_E       Set sharer t, owner = t, owned, start the sharer check
2      SNOOP_INV     Clear sharer t. If t is the owner, clear owned
3      SNOOP_DOWN    If t is the owner, clear owned. Sharer t stays
4      BACK_INV      Clear sharer t. If t is the owner, clear owned
5      CMP_RD        Read completion. Token is the value read
6      CMP_WR        Write completion. Token becomes the committed token,
                     and the data check starts, unless a snoop has taken
                     the write's data (section 5.3)
7      CMP_FL        Flush completion
=====  ============  ======================================================

A snoop (codes 2 to 4) with a nonzero token also commits that token and
starts the data check. The home reports a token on a snoop when it takes
the data of a writeback that is still in flight from the snooped tile, so
the write is committed at the point where the home has its data.

A completion (codes 5 to 7) is checked as in section 5. A completion with
tagged high belongs to the agent transaction of its tag. CMP_RD belongs to
an RD, CMP_WR to an RFO or WB, and CMP_FL to an FL.

The checks hold only for a trace that obeys the rules below. The protocol
models (protocol_models.rst) show a false error for each rule broken.

1. Every copy that a tile gives up, silently or by a writeback, is reported
   by SNOOP_INV or BACK_INV. There is no other kind that clears a sharer,
   so an unreported drop is a false single-writer error at the next
   exclusive grant's completion.
2. A snoop that takes the data of a writeback in flight carries the
   writeback's token. The home may complete the overtaken writeback at
   any later point, even after other writes to the line. Without the
   token its CMP_WR would commit an older value, and the next read would
   give a false data-value error.
3. Only the agents write tracked lines. An untagged write has no table
   entry, so a read that crosses it gives a false data-value error, and
   so does the late CMP_WR of an untagged writeback that a snoop took,
   since nothing marks it as taken.

3.5 Ring frame
--------------

Every ring transfer is a frame of six bytes on six consecutive `ring_clk`
cycles with valid high. At least one idle cycle separates two frames.

=====  ==================================================================
Byte   Contents
=====  ==================================================================
0      Header. Bits 3:0 node, bits 5:4 status, bits 7:6 operation
1      Register address
2      Data bits 7:0
3      Data bits 15:8
4      Data bits 23:16
5      Data bits 31:24
=====  ==================================================================

The operation is 1 for a read request, 2 for a write request and 3 for a
response. A frame with operation 0 is forwarded and otherwise ignored.
Slice k is node k and the top is node 8. The status of a response is given
below. A request carries status 0.

======  ==================================================================
Status  Meaning
======  ==================================================================
0       Done
1       Refused: a configuration write while the engine is not idle
2       The register's core domain is in reset
3       No such register, or a write to a read-only register
======  ==================================================================

The nodes stand in the order top, slice 0 to slice 7, from `ring_in` to
`ring_out`. Each node delays the ring by one `ring_clk` cycle. A node
forwards every frame that is not a request to it. It takes a request to
itself off the ring, carries out the access in `core_clk`, and then sends
a response with its own node number, the register address, the status,
and the read data (a read) or the written data (a write). A read answered
with status 2 or 3 carries data 0. Only one request may be outstanding on
the ring, and no other frame is sent while it is. The controller sends the
next request after the response of the previous one has left `ring_out`.
A request that reaches a node that is still busy with an earlier one is
dropped, and a frame that meets a node's response is dropped too.

An access begins when the node takes the request's last byte. A response
to a register whose core domain is in reset is sent without a `core_clk`
access. If the core domain enters reset during an access, the response has
status 2 and the write may or may not have taken effect, or, where the
node's ring side has already seen the core side's acknowledge, the status
and data of the access made before the reset. The access is never made
again after the reset.

4 Top-level registers
=====================

The top is node 8. Its registers are 32 bits wide and are listed below.
Bits not listed read 0. "Config" registers are written only while the run
state is idle, otherwise the write is refused with status 1 and has no
effect.

=========  ===================  ======  ====================================
Address    Name                 Access  Contents
=========  ===================  ======  ====================================
0x00       RUN_CONTROL          RW      W bit 0: 1 arms, 0 disarms.
                                        R bits 1:0: run state (0 idle,
                                        1 armed, 2 draining)
0x01       TRIGGER              RW      R bit 0: err_trigger. W bit 0 = 1
                                        clears err_trigger
0x02       DRAIN_LIMIT          Config  Bits 15:0: drain time in cycles
0x03       AGE_LIMIT            Config  Bits 7:0: entry age limit in units
                                        of 16 cycles, 0 turns ageing off
0x04       REGION               Config  Bits 19:0: line address bits 39:20
0x08+s     SET_SLOT s           Config  Bits 11:0: set index.
                                        Bit 31: valid
0x10+4a    AGENT_CONTROL a      Config  Bit 0 enable, bit 1 random gap,
                                        bits 15:8 gap, bits 18:16 slot
                                        mask, bits 31:24 alias mask
0x11+4a    AGENT_MIX a          Config  Opcode for each of 16 draws, two
                                        bits each, draw n in bits 2n+1:2n
0x12+4a    AGENT_SEED a         Config  Bits 15:0: LFSR seed (0 loads 1)
0x13+4a    AGENT_ISSUED a       R       Flits loaded into the request
                                        port since reset
0x30       RECORDS_ACCEPTED     R       Trace records taken, tracked or
                                        not
0x31       RECORDS_UNTRACKED    R       Trace records dropped as untracked
0x32       CYCLE_COUNT          R       Free-running cycle counter
0x33       OUTSTANDING          R       Bits 4a+3:4a: agent a's
                                        transactions outstanding
=========  ===================  ======  ====================================

Reset values are zero, except AGE_LIMIT and DRAIN_LIMIT, which reset to
255 and 4095. All counters wrap. A write to an address that is not listed,
or to a read-only register, completes with status 3.

4.1 Run control
---------------

The engine has three run states. After a core reset it is draining, and
then idle (section 8.1).

===========  ================================================================
State        Behaviour
===========  ================================================================
idle         Agents issue nothing. Slices count records in DROPPED and make
             no check and no notice. Configuration may be written.
armed        Agents issue. Slices check every record. Entered from idle by
             writing 1 to RUN_CONTROL. Every row becomes unknown and every
             in-flight table is empty at that edge.
draining     Agents issue nothing new. Slices go on checking, so that the
             outstanding transactions complete. Entered from armed by
             writing 0 to RUN_CONTROL. Left for idle when no agent has a
             transaction outstanding, or when DRAIN_LIMIT cycles have passed.
===========  ================================================================

Writing 1 while draining is refused with status 1. Writing 1 while armed,
or 0 while idle or draining, has no effect and completes with status 0. A
second 0 while draining does not restart the drain time. On entry to
idle every agent frees all its slots and every slice empties its in-flight
table without notices.

The slices see the run state on their ``armed`` input, which is high while
armed or draining, except in the drain that follows a core reset.

DRAIN_LIMIT must cover the die's longest completion, so that no record of
a transaction can arrive after the drain time. A record that comes later
than that, after the next arming, is an unmatched completion or completes
a new transaction with the same tag.

4.2 Request agents
------------------

Agent a issues on request port a. While armed and enabled, it issues one
flit at a time as follows.

1. Draw slot s = LFSR bits & slot mask, alias = LFSR bits & alias mask,
   opcode = AGENT_MIX draw n, with n taken from LFSR bits. The slot mask
   must reach valid set slots only.
2. Line address = {REGION, alias, set index of SET_SLOT s}. Key the line
   as section 3.3 does, with the lowest valid slot whose set index equals
   that of slot s, and compute the slice and row from that key.
3. Wait until the agent has a free slot and fewer than P transactions
   outstanding in that slice, where P = INFLIGHT_ENTRIES / 8 = 6.
4. Send the issue notice to the slice and load the flit into the request
   port's output register in the same cycle.
5. After the flit is taken, wait the issue gap, then draw again.

The LFSR is a 16-bit Galois LFSR with taps 16, 15, 13 and 4 that steps
once every cycle while armed. With the random gap bit clear, the gap is
exactly the gap field in cycles. With it set, the gap is the LFSR's low
eight bits AND the gap field. The next flit is loaded gap + 2 cycles after
the previous one is taken, or later while it waits for room. The free slot
used is the lowest free one. A slot is freed by the completion notice that
carries its tag.

An agent holds a drawn request until it has room. It never issues to a
slice with P of its transactions already outstanding there, so no
in-flight table overflows.

4.3 Event router
----------------

Every stream has an input register at the die's centre and a queue of four
records. A record's line key and slice are computed from the input register
and written into the queue with the record. Each cycle every stream offers
its oldest queued record whose slice has not been taken this cycle by a
stream of higher priority. Each slice takes at most one record a cycle.
Priority rotates by one stream every cycle. A stream's records for one
slice leave in the order in which they arrived, and so do all records of
one line.

A stream holds at most four records in its queue and input register. Its
ready falls at the edge that takes the fourth record while none leaves. A
slice never stalls, so the router has no credits.

4.4 Error trigger
-----------------

`err_trigger` rises at the first `core_clk` edge after any slice's
``err_pulse`` has been high at an edge, and stays high until a write of 1
to TRIGGER or a core reset. When a clear and a new error pulse meet in one
cycle, the trigger stays high.

Without contention in the router, a record taken at edge 1 that fails a
check raises `err_trigger` at edge 8. The requirement is at most 10.

5 Slice checks
==============

5.1 Row state
-------------

Each slice holds 256 rows. The row of a record is the line key's bits
10:3. Each row holds the fields listed below.

==============  =====  =====================================================
Field           Bits   Meaning
==============  =====  =====================================================
sharers         64     One bit for each core tile that holds the line
owner           6      Owning tile, meaningful while owned
owned           1      The line has an owner
sharer_check    1      An exclusive grant has been seen since the row
                       became known
data_check      1      A write has been committed since the row became
                       known
token           16     Last committed token
stream          2      Trace stream that carries the line
==============  =====  =====================================================

A row is unknown after a core reset and after arming. An unknown row reads
as all fields zero, and its stream is taken from the first record that
reaches it. A row becomes known when the first record updates it.

5.2 Checks
----------

The slice checks each record after applying its state change. Each class
below can be raised by one record. A record with several errors counts in
each class.

======  =================  ================================================
Class   Name               Raised when
======  =================  ================================================
1       single writer      A completion finds owned and sharer_check set,
                           and a sharer other than the owner
2       data value         A CMP_RD whose token is neither the committed
                           token (with data_check set) nor the token of an
                           RFO or WB in flight to the same row and not
                           taken by a snoop (section 5.3); or a
                           tagged CMP_WR whose token differs from the
                           token of its own transaction
3       stream order       A known row gets a record on another stream.
                           The state change is still made, and the row
                           keeps its first stream
4       age                An in-flight entry reaches the age limit. The
                           entry stays in the table until its completion
                           (section 5.3)
5       unmatched          A tagged completion whose agent has no entry
                           with that slot, row and a matching opcode. No
                           notice is sent
======  =================  ================================================

A CMP_RD with data_check clear passes the data-value check. The table
match for the data check is made when the record enters the slice, so a
write whose completion comes before the read in the same stream still
counts as committed through the row state.

5.3 In-flight table
-------------------

The table has INFLIGHT_ENTRIES entries (48; the range is 16 to 48 in steps
of 8) in eight partitions of P = 6 entries, one partition per agent. An issue notice
writes the lowest free entry of its agent's partition with the slot, row,
opcode and token. A matching tagged completion frees the entry at the edge
after the record's table match, so a repeated completion of the same tag
finds no entry. The completion notice follows in stage S4.

A snoop with a nonzero token marks every RFO or WB entry on its row with
that token as taken, at the same edge at which a completion would free
it. A CMP_WR that matches a taken entry frees it, sends its notice and is
checked against its own token, but leaves the committed token and the
data check as they are, because the home took the write's data at the
snoop. A taken entry no longer counts as a write in flight for the data
check of a CMP_RD, since its token was committed at the snoop and a later
write may have replaced it. A second snoop with the same token commits it
again. An issue notice clears the mark of the entry that it writes. An
entry can be both taken and expired.

Every entry ages by one for every 16 cycles that it is valid, and its age
stops at AGE_LIMIT. The age steps at a tick common to all entries every 16
cycles, so an entry reaches AGE_LIMIT 16 (AGE_LIMIT - 1) + 1 to
16 AGE_LIMIT cycles after it is written. An entry whose age has reached
AGE_LIMIT (not zero) raises one age error and is marked expired. It is
not freed and sends no notice, so its agent keeps the slot and the tag. At most one entry expires
in a cycle, and the order among entries that reach the limit together is
free. An entry that a record matches in the same cycle is freed by the
record and does not expire. An expired entry takes part in every match
like any other and never expires again. Its late completion frees it and
sends the notice without an unmatched error. Otherwise it stays until
the table is emptied on entry to idle.

5.4 Meeting on one line or resource
-----------------------------------

The outcomes where requests meet are listed below.

=============================================  =============================
Case                                           Outcome
=============================================  =============================
Records of one line, back to back              Each sees the state left by
                                               the one before (bypass)
Two streams' records for one slice in a cycle  Higher priority goes first;
                                               the order between streams
                                               is free
Records of one line on two streams             Stream-order error
Issue notice and record of its transaction     Notice is in the table first.
in the same cycle                              At the slice's pins the record
                                               must follow its notice by at
                                               least one cycle. The top gives
                                               two (section 6.2)
Issue notices of eight agents in one cycle     All written, one partition
                                               each
Snoop that takes a writeback's data, then the  Snoop commits the token,
writeback's CMP_WR                             completion only frees its
                                               entry
Completion and age expiry of one entry in one  Completion frees the entry,
cycle                                          no age error
Trigger clear and error pulse in one cycle     Trigger stays high
Ring request to a busy node                    Dropped
Configuration write while not idle             Refused, status 1
=============================================  =============================

6 Slice ports
=============

6.1 Port list
-------------

The slice's ports are listed below. The top ties ``slice_id`` to the
instance number.

====================  =====  ======  =====  ====================================
Port                  Dir    Width   Edge   Function
====================  =====  ======  =====  ====================================
``core_clk``          in     1       S      Core clock
``ring_clk``          in     1       S      Ring clock
``core_rst_n``        in     1       S      Core reset, synchronous to core_clk
``ring_rst_n``        in     1       S      Ring reset, synchronous to ring_clk
``slice_id``          in     3       S      Slice number, static
``evt_valid``         in     1       S      Event valid
``evt_data``          in     42      S      Event (section 6.3)
``err_pulse``         out    1       S      Error found, one cycle per record
``issue_valid``       in     8       N      Issue notice valid, one per agent
``issue_data``        in     232     N      Issue notices, 29 bits per agent
``done_valid``        out    1       N      Completion notice valid
``done_tag``          out    6       N      Agent (5:3) and slot (2:0)
``armed``             in     1       N      Run state armed or draining
``age_limit``         in     8       N      AGE_LIMIT register
``ring_in_valid``     in     1       W      Ring byte valid
``ring_in_data``      in     8       W      Ring byte
``ring_out_valid``    out    1       E      Ring byte valid
``ring_out_data``     out    8       E      Ring byte
``scan_en``           in     1       W      Scan shift enable
``scan_in``           in     4       W      Chains 0 to 2 core, 3 ring
``scan_out``          out    4       E      Chain outputs
====================  =====  ======  =====  ====================================

Every slice input is registered before use except the clocks, resets,
``slice_id``, ``armed`` and ``age_limit``, which are static or come from a
register at the top, and the scan inputs.

6.2 Issue notice
----------------

The notice lane of agent a is ``issue_data[29a+28:29a]``, with the fields
listed below.

=========  ==========  ===================================================
Bits       Field       Value
=========  ==========  ===================================================
1:0        opcode      0 RD, 1 RFO, 2 WB, 3 FL
4:2        slot        Agent's slot
7:5        slice       Target slice; other slices ignore the notice
15:8       row         Row of the line in that slice
28:16      sequence    Token bits 12:0; bits 15:13 are the agent number
=========  ==========  ===================================================

A notice leaves the agent in the cycle in which the flit is loaded into
the request port's register (edge N). It is registered once in the notice
bus and once at the slice's input, and is written into the table at edge
N+3. The flit is on the pins from edge N. The earliest record of the
transaction is taken into a stream input register at edge N+1 and reaches
the slice's S1 register at edge N+4, so the notice is in the table one
edge ahead of it. A notice never takes an entry
that is freed at the same edge, because the agent learns of the free only
from the completion notice that follows it.

6.3 Event
---------

The router sends each record to its slice as the event below.

=========  ==========  ===================================================
Bits       Field       Value
=========  ==========  ===================================================
2:0        kind        As the record
8:3        tile        As the record
16:9       row         Line key bits 10:3
32:17      token       As the record
33         tagged      As the record
39:34      tag         As the record
41:40      stream      Stream that carried the record
=========  ==========  ===================================================

6.4 Pipeline
------------

The slice checks one event every cycle and never stalls. Its four stages
are listed below.

=======  =================================================================
Stage    Work
=======  =================================================================
S1       Event register. Bank and row decode, SRAM read address, table
         match by tag and by row
S2       SRAM read data, bypass, state change, state register
S3       Checks on the state register, error register and ``err_pulse``.
         SRAM write of the state register, row becomes known
S4       Completion notice register, error capture, counters
=======  =================================================================

The bank is row bit 0, and the SRAM address is row bits 7:1. A record
whose row is the same as that of the record one ahead takes its operand
from the state register. A record whose row is the same as that of the
record two ahead takes it from the copy of the state being written that
cycle, because the SRAM's read and write of one row in one cycle give
undefined data. Both bypass sources carry the row-known bit and the stream
with the state, and the stream-order check uses the bypassed values.

7 Slice registers
=================

Slice k is node k. Its registers are listed below.

=========  ===================  ======  ====================================
Address    Name                 Access  Contents
=========  ===================  ======  ====================================
0x00       CONTROL              W       Write only, reads 0. Bit 0 = 1
                                        clears the counters and the error
                                        capture
0x01       ERROR_STATUS         R       Bit 0 capture valid, bits 3:1
                                        first class, bits 8:4 classes seen
                                        (bit 3+c for class c)
0x02       ERROR_EVENT_LOW      R       Captured event bits 31:0
0x03       ERROR_EVENT_HIGH     R       Captured event bits 41:32
0x04       EVENTS               R       Events checked while armed
0x05       COMPLETIONS          R       Completions checked while armed
0x06       DROPPED              R       Events dropped while idle
0x07+c-1   ERRORS class c       R       Errors of class c (c = 1 to 5)
0x0C       INFLIGHT             R       Valid table entries
=========  ===================  ======  ====================================

The error capture holds the event of the first failing record after reset
or after a clear. For an age error the captured event holds the entry's
completion kind (CMP_RD for RD, CMP_WR for RFO and WB, CMP_FL for FL),
tile 0, the entry's row, token (zero for RD and FL) and tag, tagged set
and stream 0. The
first class is the lowest class that the record raised.

8 Resets
========

8.1 Core reset alone
--------------------

`core_rst_n` is asynchronous at the top and is synchronized by two
`core_clk` flops, so both its fall and its rise take effect at clock
edges. It must be held low for at least two `core_clk` cycles, with the
clock running. Counting edge 1 as the first edge at which the
synchronizer samples the low level, the steps are listed below.

=====  ================================================================
Edge   Step
=====  ================================================================
3      `reqK_valid` and `traceK_ready` fall, each from a register. A
       transfer at edge 3 or earlier still takes place normally
4      The top's core logic takes reset
5      The slices take reset
=====  ================================================================

No port output follows `core_rst_n` without a clock edge, so a running
neighbour never sees a port change inside its setup window. Counting
edge 1 as the first edge at which the synchronizer samples the high level
after the reset, the top's core logic leaves reset after edge 3, the
slices after edge 4, and `reqK_valid` may rise from edge 5.
`traceK_ready` rises at edge 6. A record offered in the first cycle in
which `traceK_ready` is high is taken and handled like any other. After power-up the port
outputs are unknown until edge 3 of the first reset.

A core reset clears every row to unknown, every in-flight table and agent
slot, the counters, the error capture and `err_trigger`. Configuration
registers return to their reset values. The ring keeps running. A ring
request to a node in core reset gets status 2.

Records of transactions issued before the reset may still arrive. The run
state therefore leaves reset as draining, with the slices' ``armed`` input
low, and becomes idle after DRAIN_LIMIT cycles (4095 from reset), whether
or not any agent appears busy. The set slots are invalid after the reset,
so every record in that time is counted in RECORDS_UNTRACKED and reaches
no slice, and the slices would drop any record that did. Configuration
writes and arming are refused with
status 1 until the state is idle, so no new transaction can take the tag
of one that the die may still complete.

8.2 Ring reset alone
--------------------

While `ring_rst_n` is low every ring node forwards nothing. The slices'
nodes take the reset one `ring_clk` edge after the top's node, so
`ring_out_valid` is low from the second edge after `ring_rst_n` falls, and
a byte already leaving `u_slice7` can still appear at the first. After
power-up it is unknown until that second edge. A frame cut by the reset is
lost. The core side
completes an access that was under way and holds nothing afterwards.

The top's ring node leaves reset at the second or third `ring_clk` edge
after `ring_rst_n` rises, and the slices' nodes one edge later. A frame
whose first byte is presented from the fourth edge after the rise is served
normally. A frame begun earlier may be lost or cut, and its later bytes may
leave `ring_out` as a fragment.
