.. ===========================================================================
.. protocol_models.rst: Murphi models of the messages and the slice pipeline
.. ===========================================================================

=============================================
Dogwhelk-CSE Stress Engine: Protocol Models
=============================================

1 Models
========

Two Murphi models check the engine's protocol ahead of its RTL. The message
model (``model/message.m``) runs a small directory protocol, feeds its trace
records to the slice checks of interface.rst sections 3.4 and 5, and shows
that a legal run raises no error. The pipeline model (``model/pipeline.m``)
steps the slice pipeline of section 6.4 one ``core_clk`` edge at a time and
compares every event with an atomic reference. Both are checked with rumur
from the Debian package by ``model/run_models.sh``, which ``make model``
calls.

The two models are summarised below. Figures are from section 6.

=========  =======================================  ==========  ========
Model      Size                                     States      Time
=========  =======================================  ==========  ========
message    3 tiles, 2 lines, 1 directory way,       676 852     55 s
           1 agent with 2 slots, 2 writes, 2 reads
pipeline   2 rows, 2 streams, 2 tokens, 2 table     4 754 270   67 s
           entries, 3 events, 2 agent loads
=========  =======================================  ==========  ========

2 Message model
===============

2.1 Traced protocol
-------------------

The model contains three tiles, two lines that share one directory set of a
single way, one home directory and one request agent with two slots. The
home takes one transaction at a time for the whole set. A request for the
line that is not in the way first back-invalidates every tile listed for
the other line, one tile at a time. The agent issues at most two writes (RFO
or WB, tokens 1 and 2) and two reads, each to any tile and line, and its two
slots may hold any mix. Token 0 stands for the data present before the run.

The two slots, issued at two tiles, are the two writes that collide on a
line. A second agent would differ only in the agent bits of its tag and
tokens, which the slice matches in the same way, and would add a third
scalarset to the state. Two writes and two reads are the least that show
the collision. A tile gets the line with a read granted E and writes it
back with the first write, while another tile takes the line with the
second, and a later read finds the committed token. Getting the line with
an RFO instead would need a third write.

Every agent transaction is sent to the home, even when its tile already
holds the line, so all records of a line are made by the home in one order.
The home handles the requests as listed below.

=======================  ==================================================
Request                  Home actions and records
=======================  ==================================================
RD at tile t             SNOOP_DOWN of the owner if the line is owned, also
                         when t is the owner. GRANT_E when no other tile is
                         listed, otherwise GRANT_S. CMP_RD with the token
                         read when t's unblock arrives.
RFO at tile t            SNOOP_INV of every other listed tile, one at a
                         time in any order. GRANT_E, then CMP_WR when t's
                         unblock arrives.
WB at a tile in E or M   The tile writes its token and sends a writeback.
                         CMP_WR when the home takes the writeback.
WB at any other tile     As for an RFO. The tile writes its token and
                         returns the line with its unblock.
=======================  ==================================================

Messages from the home to one tile for one line arrive in order, and all
other messages may overtake each other. A tile may drop a clean copy at any
time without telling the home. A tile with a writeback outstanding holds
new agent transactions for that line until the writeback is acknowledged.

A snoop of any kind that reaches a tile with a writeback in flight takes
the writeback's data, and its record carries the writeback's token. The
home goes on without waiting for the writeback. It acknowledges the
overtaken writeback whenever it arrives, also inside another transaction
and after later writes of the line, records its CMP_WR and leaves memory
as it is.

The slice takes each line's records from the line's own stream in the home's
order, applies the state changes of section 3.4 and makes the checks of
classes 1, 2 and 5. The agent writes its in-flight entry in the same step as
it issues, which stands for a notice that reaches the table before any
record. A matching completion frees the entry and the agent's slot. A snoop
with a nonzero token commits the token, starts the data check and marks the
RFO or WB entry with that token on the line as taken. The CMP_WR of a taken
entry is checked against its own token and frees the entry, but leaves the
committed token as it is.

2.2 Properties
--------------

The properties are listed below. rumur stops at the first one that fails.

==============================  ==========  ===============================
Property                        Kind        Holds when
==============================  ==========  ===============================
single writer                   invariant   A tile in E or M is the only
                                            tile with a readable copy
every copy holds latest data    invariant   Every readable copy, and every
                                            read at its grant, has the last
                                            token written
memory is current               invariant   Memory has the last token while
                                            no copy is dirty
row matches directory           invariant   Once a line's stream is empty,
                                            the slice's sharers, owner and
                                            owned equal the directory's
no false error                  assertion   Classes 1, 2 and 5 never fire
per-line order                  assertion   Every commit (a snoop with a
                                            token, or the CMP_WR of an entry
                                            not taken) reaches the slice
                                            after those of earlier writes of
                                            its line
unexpected message              error       A receiver gets a message that
                                            its state does not expect
every transaction completes     liveness    From every reachable state, a
                                            state with nothing outstanding
                                            can be reached
==============================  ==========  ===============================

Four cover points must each be reached, or rumur reports an error. They are
a writeback completed after the read that crossed it, a writeback overtaken
by an invalidation and by a back-invalidation, and the CMP_WR of a taken
entry that arrives after a later write has been committed.

2.3 Decisions
-------------

The model rests on the decisions below.

1. The directory keeps a tile listed, and keeps the owner pointer, after
   the tile drops a clean copy or writes the line back. The next request
   snoops the tile, which answers without data. Section 3.4 has no record
   for a copy that a tile gives up, so the slice clears a sharer only on
   SNOOP_INV or BACK_INV (finding 4.1 a).
2. A writeback met by a snoop is never waited for. Its CMP_WR can come
   before the next grant, after it or after later writes of the line, and
   the model reaches every one of these orders (finding 4.1 b).
3. A writeback from a tile that is not the line's owner is one that a snoop
   has overtaken. The home acknowledges it without writing memory. A tile
   that a SNOOP_DOWN overtook stays listed, so a later invalidation snoops
   it again and carries the same token a second time.
4. The home serialises the whole directory set and snoops one tile at a
   time. Parallel snoops would change only the order of snoop records within
   one transaction, which the slice does not check.
5. A completion is recorded when the requester's unblock reaches the home.
6. A read that finds no other tile listed is granted E.

2.4 Left out
------------

The model leaves out FL and CMP_FL, traffic of other requesters (untagged
records), class 3 (each line has its own stream), ageing and class 4, run
control and the drain after a core reset, more than one agent, token wrap
and dirty evictions that no agent asked for. An expired entry that a snoop
marks as taken, and a taken entry left in the table on entry to idle, are
therefore not checked. A stream holds at most three records and a tile's
home-to-tile queue for one line holds two messages.

3 Pipeline model
================

3.1 Contents
------------

The model holds the S1 event register, the S2 stage with its registered
SRAM data, the S3 state register, the S4 copy and notice, a two-row SRAM,
the row-known bits, a two-entry in-flight table and one agent with two
slots. The timing of one event, loaded into S1 at edge k, is given below.

=======  ==================================================================
Edge     Work
=======  ==================================================================
k        Event enters S1. The reference applies it to the golden row
k+1      Table match of S1 registered and the matched entry freed. SRAM
         read and sample of the row's known bit. If S3 writes the same row
         at this edge, the read returns the old or the new data
k+2      S2 result enters the state register. The operand comes from S3 if
         the event one ahead has the same row, else from S4 if the event
         two ahead has, else from the SRAM data, else it is the zero state
         of an unknown row
k+3      Checks on the state register compared with the reference. SRAM
         write of the row, which becomes known. State copied into S4
k+4      Completion notice frees the agent's slot
=======  ==================================================================

An agent flit loaded at edge N writes its notice into the lowest free entry
at edge N+3. Its records, and any read that returns its token, reach S1 at
edge N+4 or later. Rows, streams, tokens and slots are scalarsets of two.
A run offers at most three events, back to back or with any gaps, and at
most two agent loads. The reference keeps a golden state for each row and
the set of issued transactions that no completion has yet matched. Its
expectations travel with each event as ghost fields.

3.2 Properties
--------------

The properties are listed below.

=====================  ==========  ======================================
Property               Kind        Holds when
=====================  ==========  ======================================
operand                assertion   The operand in S2 equals the golden
                                   row before the event, known bit and
                                   stream included
checks                 assertion   Classes 1, 2, 3 and 5 raised in S3
                                   equal the reference's
notice first           assertion   A completion that the reference
                                   matches finds its entry in the table
table overflow         assertion   A notice always finds a free entry
=====================  ==========  ======================================

Ten cover points must each be reached. They include each of the four error
classes, an operand from the state register and from the S4 copy, an SRAM
read that returns old data while its row is written, a completion at the
earliest edge of its transaction, a completion repeated before its notice,
and a read that passes only on an in-flight write.

3.3 Decisions
-------------

The model rests on the decisions below.

1. A grant or snoop changes the sharers and owner as a pure function of the
   event and the operand. The model keeps only the class 1 condition and
   inverts it on every grant or snoop, so a stale operand shows.
2. The known bit is sampled with the SRAM read. An operand from either
   bypass source counts as known.
3. A notice allocates from the valid bits as they were before its edge, so
   an entry freed at that edge is not reused at it.
4. "The fourth edge after the flit leaves the pins" (interface.rst 6.2) is
   counted from the edge that loads the flit, the earlier of its two
   readings.
5. Every completion carries a tag. An untagged one differs only in
   skipping the tag match.

3.4 Left out
------------

The model leaves out ageing and class 4 (AGE_LIMIT is taken as 0), and with
them the expired mark of an entry. It also leaves out the snoop token and
the taken mark of interface.rst section 5.3, FL and CMP_FL, arming while
events are in the pipeline, the error capture, counters and
``err_trigger``, notices of other agents, and the bank split of the SRAM
(the bypass compares the whole row).

4 Findings
==========

4.1 Message model
-----------------

The protocol of section 2 passes every property with the slice rules of
interface.rst sections 3.4 and 5.3. Two alternatives fail, and two points
follow from the new snoop token.

a. Section 3.4 has no record kind for a copy that a tile gives up without
   a snoop. A home whose directory drops a tile on a writeback grants E to
   the next reader without a SNOOP_INV, and the slice, which still lists
   the old tile, raises a false class 1 error (C2). The traced protocol
   must report every copy it stops tracking with SNOOP_INV or BACK_INV.
b. An overtaken writeback whose CMP_WR comes after a later write must not
   commit its token. A slice that commits the token of every CMP_WR goes
   back to the older value, and the next read of the newer data raises a
   false class 2 error (C1). The rule of section 5.3 passes, since the
   snoop has already committed the token and the late CMP_WR only frees
   its entry. This needs two writes in flight, which the agent's two slots
   at two tiles give.
c. Every read that crosses a writeback now passes on the committed token,
   because the snoop that gave the reader its data carried the token first.
   No read in the model passes only on an in-flight entry, so the in-flight
   part of class 2 is not exercised here. A slice that ignores the table
   for reads passes the model. The pipeline model still covers a read that
   passes only on an in-flight write.
d. Rule 3 of section 3.4 still holds, for another reason than the one
   given there. An untagged writeback that a snoop overtakes has no entry
   to mark as taken, so its late CMP_WR commits an older token after a
   later write and the next read raises a false class 2 error. This was
   not modelled.

4.2 Pipeline model
------------------

The pipeline of section 6.4 passes with its two bypass sources and no stall.
Four points need stating in interface.rst.

a. The state taken from either bypass source includes the known bit and
   the stream. A record one or two cycles behind the first record of a row
   would otherwise see the row as unknown (P1, P3).
b. Class 3 is decided on the bypassed operand, not on the row-known bits.
c. The notice path has one edge of slack. A notice written at edge N+4
   still passes, and one written at N+5 is caught (P2).
d. Whether a notice may reuse an entry freed at the same edge is not given.
   The model does not reuse it.

5 Counterexamples
=================

Each counterexample below comes from a planted change in a scratch copy of
a model, made by ``run_models.sh faults``. The record sequence after each is
the one a testbench case should replay on one line or row, with its
expected classes as the engine must raise them. Tiles are written a and b,
with a the tile of the case's own transaction. Tokens are written A and B,
and "tagged" means the record carries that transaction's tag.

====  ===================  ===========================  =====================
Name  Run                  Planted change               Check that fired
====  ===================  ===========================  =====================
C1    commit_every_write   Every CMP_WR commits its     no false error
                           token                        (class 2)
C2    precise_directory    Directory drops a tile on    row matches
                           its writeback                directory, or class 1
                                                        with that invariant
                                                        removed
C3    lost_ack             Home never acknowledges a    every transaction
                           writeback                    completes
P1    no_write_copy        No S4 bypass source          operand
P2    late_notice          Notice written at N+5        notice first
P3    raw_known            Class 3 on the raw known     checks
                           bit
====  ===================  ===========================  =====================

C1 completes a writeback (tagged, token A) after a later write (token B),
with the token on the snoop that overtook it. The engine must raise no
error. A slice that commits every CMP_WR raises class 2 on the last record.
The run also removes the per-line order assertion, which would otherwise
stop it at the late CMP_WR.

.. code-block:: text

   GRANT_E    a
   SNOOP_INV  a  A
   GRANT_E    b
   CMP_WR     b  B
   CMP_WR     a  A  tagged
   SNOOP_DOWN b
   GRANT_S    a
   CMP_RD     a  B
   expect none

C2 grants E to a second tile with no snoop of the first. The engine raises
class 1 on the last record.

.. code-block:: text

   GRANT_E    a
   CMP_WR     a  A  tagged
   GRANT_E    b
   CMP_RD     b  A
   expect class 1

P1 puts a record two cycles behind the first record of an unknown row.

.. code-block:: text

   cycle 0  CMP_WR  row r  token A
   cycle 1  (none)
   cycle 2  CMP_RD  row r  token B
   expect class 2

P2 sends the completion of an agent RD at the earliest edge that the
interface allows, four edges after the flit is loaded. The engine must raise
no error and must send the completion notice.

P3 puts two records of an unknown row on different streams back to back.

.. code-block:: text

   cycle 0  CMP_RD   row r  stream 0
   cycle 1  GRANT_S  row r  stream 1
   expect class 3

6 Run figures
=============

The figures below were made by this command on the project machine, with
rumur 2025.02.02 from Debian, four threads and ``cc -O2 -mcx16``. A model
that runs past 300 s fails. Building each verifier takes a further 20 s or
so.

.. code-block:: text

   model/run_models.sh faults

The results are listed below. Return code 1 is a violation, as each planted
change must give.

===================  ====  ==========  ============  ========
Run                  rc    States      Rules fired   Time
===================  ====  ==========  ============  ========
message              0     676 852     2 020 314     55.3 s
pipeline             0     4 754 270   10 908 962    67.0 s
commit_every_write   1     241 809     666 685       3.5 s
precise_directory    1     2 204       4 016         0.1 s
lost_ack             1     685 950     2 009 102     95.8 s
no_write_copy        1     6 593       6 864         0.0 s
late_notice          1     33 485      37 960        0.2 s
raw_known            1     36 912      42 168        0.1 s
===================  ====  ==========  ============  ========

A failing run stops at its first error, so its counts change from run to
run with the order in which the four threads meet the states. The counts of
the two passing runs do not change.

The models do not check ageing, class 4 or FL in either form, nor the
router and run control, and the message model was run only at the budgets
above. Raising the reads to three takes the message model to 3.4 million
states and 312 s, past the limit.
