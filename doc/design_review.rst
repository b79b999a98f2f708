.. ===========================================================================
.. design_review.rst: findings of the plan review and their cover
.. ===========================================================================

=========================================
Dogwhelk-CSE Stress Engine: Design Review
=========================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding came with a
failing case. The table below gives each finding, its severity, the change
made to the plan, and the run or check that covers it. Bench tests are
named by their ``+test`` value, and one bench run may hold two tests
(verification.rst lists them).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A write became known to the slice only at its first trace record. In
       a writeback and snoop crossing the reader's completion, carrying the
       writeback's token, can arrive before any record of the writeback, so
       the data-value check failed on a legal race.
     - High
     - Per-agent partitions of the in-flight table. The agent reserves the
       entry and sends an issue notice before it issues. The notice is in the
       table before any record of the transaction can reach S1.
     - ``test=crossing`` (both arrival orders), ``test=model_cases``, the
       pipeline and message models
   * - 2
     - A core reset alone in mid-traffic let completions of transactions
       from before the reset free slots that had been reused, so two live
       transactions shared a tag and tokens repeated.
     - High
     - Run control. After a core reset the engine is idle, agents issue
       nothing and slices count and drop records. Configuration is written
       only while idle. Arming starts a new run.
     - ``test=core_reset``
   * - 3
     - The SRAM state is unknown after power-up and after a core reset. The
       first access read X or stale state, gave a false error, and could
       leave ``err_trigger`` at X.
     - High
     - 256 row-known flops per slice, cleared by reset and by arming. An
       unknown row reads as empty. The sharer check starts at the first
       exclusive grant and the data check at the first committed write.
     - ``test=core_reset`` (access in the first cycle after reset), the
       gate-level runs from random starts, and the four-state simulation
   * - 4
     - The router arbitrated among queue heads only. On uniform traffic the
       four heads hit fewer than four slices in 41% of cycles, so the engine
       saturated near 3.3 events a cycle.
     - High
     - Line key and slice are written into the queue. Each stream offers its
       oldest record whose slice is free, and each slice takes one.
     - ``test=workload`` (at least 3,960 events per 1,000 cycles),
       ``test=uniform``
   * - 5
     - Per-line order rested on an unstated property of the trace network.
       If one line's records used two streams, an invalidation could arrive
       after the grant that it preceded, giving a false single-writer error
       or hiding a real one.
     - High
     - The interface datasheet requires each line's records on one stream in
       home order. Each row keeps its stream, and a record on another stream
       raises a stream-order error.
     - ``test=errors`` (stream order)
   * - 6
     - A lost completion, the very fault the engine hunts, held the entry,
       the agent's slot and its slice count forever. The agent stalled with
       no error and the trace history was overwritten.
     - High
     - Entries age, and an entry at the age limit raises an age error. A
       tagged completion that matches no entry is an unmatched-completion
       error. (Revised by finding 13: the aged entry is kept.)
     - ``test=errors`` (age, unmatched completion)
   * - 7
     - Synchronous reset cleared ``traceK_ready`` and ``reqK_valid`` two
       edges after ``core_rst_n`` fell, so the ports accepted transfers
       while the logic behind them was in reset.
     - Medium
     - Valid and ready are gated at the pins so that they fall before the
       logic behind them takes reset. (Revised by finding 12: the gates are
       registers, not asynchronous resets.)
     - ``test=core_reset`` (no handshake from the cycle of the fall)
   * - 8
     - Rewriting set slots over the ring during traffic stranded
       transactions on the old lines and left the old rows' state in place.
     - Medium
     - Configuration writes are refused with status 1 unless the engine is
       idle. Arming marks every row unknown.
     - ``test=ring_control``
   * - 9
     - Stream 3's port buffers beside its west-quarter pins could not be
       deleted or moved more than 15 um in the ECO, so its input path would
       grow to about 920 um and miss 0.611 ns by about 120 ps.
     - High
     - Every trace port's buffer, input register and ready register stands at
       the centre in both revisions. Streams 0 and 1 have only wire to the
       pins. Streams 2 and 3 have one repeater an input halfway, because the
       bare 300 um gave 650 ps of slew (see below), and the ECO replaces
       stream 3's repeaters on the new route.
     - Floorplan check of the placed top (trace buffers at the centre), base placement
       timed against the ECO budgets, ECO sign-off run
   * - 10
     - The ECO values of the ready budgets were missing, so ``reqK_ready``
       and ``traceK_ready`` would never be held to 0.556 and 0.611 ns.
     - Medium
     - The port tables give the ECO values for both ready ports.
     - ECO sign-off configuration, base timing against the ECO budgets

The bench runs named above pass, and the floorplan check holds the
trace buffers at the centre of the placed top (make top-check), which CI
does not place. The four-state simulation (``scripts/xprop_sim.sh``)
finds no unknown control output after reset, and fails on RTL copies with
one reset removed (``tests/xprop_bad.sh``). The ECO's sign-off
configuration and its run are not written yet, so findings 9 and 10 are
covered only in part.

The fix of finding 9 was revised once the top was placed with the kit's
transition limit on every pin. The 300 um from the pins of streams 2 and
3 to their buffers, driven by the port's BUFx4, gave up to 650 ps of slew
at the buffers against the kit's 320 ps. One repeater halfway brings it
under the limit. The ECO then has to take stream 3's repeaters out with
its old pins, which counts against its 5% of changed instances.

The budget review also noted, without a failing case, that the listed units
may come to well under 26,000 cells a slice, and that the sizing parameter
moves a slice by only about 1,300 cells either way. The first synthesis
settles this (specification.rst, section 4.6 and the size record).

2 Second review
===============

A second review of the plan worked five more cases through it. Three held
and are listed below with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - A writeback overtaken by another tile's RFO is completed late by the
       home, after the new owner's writes. If every CMP_WR commits its
       token, the committed token goes back to the overtaken value and the
       next legal read fails. If overtaken writebacks are ignored instead,
       their token is never committed and a read of it fails.
     - High
     - The snoop that takes a writeback's data carries its token, which is
       committed there. The entry is marked taken, and its late CMP_WR only
       frees it and is checked against its own token. A taken entry no
       longer covers a read.
     - ``test=crossing,overtaken_writeback``, the message model with two
       colliding writes and its fault that commits every CMP_WR
   * - 12
     - ``core_rst_n`` forced ``reqK_valid`` and ``traceK_ready`` low
       asynchronously. A fall inside the setup window of a running
       neighbour's registers could leave them metastable or split a
       transfer between them.
     - High
     - ``core_rst_n`` is synchronized by two plain flops. Port-open
       registers close every request and trace port at edge 3, and the
       top's logic takes reset at edge 4, so no port output changes
       between clock edges and nothing is accepted by logic in reset.
     - ``test=core_reset,reset_ports`` (reset at several phases, outputs
       sampled between edges), the four-state simulation
   * - 13
     - After a core reset alone, or an age expiry, a late completion of an
       old transaction matched a new transaction that had reused its agent
       and slot. The new entry was freed early, its token left the table
       and a legal read of it failed.
     - High
     - The run state leaves a core reset as draining for DRAIN_LIMIT
       cycles, with the slices dropping records, and configuration and
       arming wait for idle. An aged entry raises its error once and stays,
       holding its tag, until its completion or the next idle.
     - ``test=agents,late_completion``, ``test=errors`` (age)

Two cases did not hold. One counted the clock's insertion delay against
the output budget of ``trace3_ready`` in the ECO. Port budgets count from
the mean clock arrival at the registers, so only the ready register's
skew from that mean (at most 55.6 ps) is charged. That leaves about
345 ps for the 375 um of repeated wire, against an estimated 310 ps
(specification.rst, section 10). The ECO's sign-off run times the path. The other had disarmed slices dropping the
completions that a drain waits for, but the slices stay armed while
draining, and ``test=ring_control,drain_restart`` shows a drain that ends
on its completions and a clean restart.

3 Clock distribution and ECO provisions
=======================================

A review of the top's designed clock distribution and of the ECO
provisions, against the measured floorplan, gave the four findings below.
Figures assume about 60 ps clock to output and 30 ps setup at SS.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - The 100 ps skew across the hierarchy was not shared between the
       levels. With the top's port registers 55.6 ps from the mean one
       way and a slice's registers 55.6 ps the other way, a router
       slice-bus register and a slice's event register are 111 ps apart
       even with the two means matched.
     - High
     - The 100 ps covers every flop of both levels, as the spread of clock
       arrival at SS and at FF. It is shared as: level means within 10 ps,
       the top's flops within 40 ps of their mean, a slice's flops within
       35 ps of theirs (specification.rst, section 6.1).
     - The skew budget of ``scripts/flat_timing.tcl`` at both corners,
       with a row per group, and its damaged cases in
       ``tests/own_checks_bad.sh``
   * - 15
     - A slice's register files are clocked about 190 ps ahead of its
       flops at SS (45 against 235 ps), so every address, write and
       read-data path between them spans 190 ps of skew.
     - High
     - Not taken as proposed. Cutting the advance to about 50 ps starts the
       read data 140 ps later into the operand mux and update logic of the
       one-cycle bypass loop, the slice's closest path, and would need
       about 320 hold cells a slice. The advance is a scheduled offset,
       stated with its reason in specification.rst, section 6.1, and kept
       out of the flops' 100 ps.
     - The register file row of the flat skew script, and flat setup and
       hold of every path between the files and the flops at SS and FF
   * - 16
     - Stream 3's ``trace3_ready`` keeps about 4 ps in the ECO with the
       55.6 ps window and 5% on-chip variation. A ready register placed
       40 um west of the cluster's centre in the base, pulled by the west
       quarter's pins, misses by about 29 ps in the ECO, which can move a
       clock leaf 15 um only.
     - High
     - Stream 3's port buffers, input, ready and port-open registers take
       the east window of the trace cluster in the base. The ECO routes
       stream 3 on the upper band layers and may resize its buffers, and
       both directions are timed with the window and the variation.
     - Rule ``stream3_east`` of the floorplan check, and the worst stream 3
       paths in the ECO's sign-off record
   * - 17
     - A local reset synchronizer beside stream 3's west pins would be a
       clock leaf that the ECO cannot move the 668 um east.
     - Medium
     - Already the design. The trace port-open registers stand at the
       centre with the other trace port cells (finding 12).
     - Rule ``trace_ports`` of the floorplan check, which places every
       trace port register at the centre
