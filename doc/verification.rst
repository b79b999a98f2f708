.. ===========================================================================
.. verification.rst: testbench, runs and protocol models
.. ===========================================================================

==============================================
Dogwhelk-CSE Stress Engine: Verification Plan
==============================================

1 Testbench
===========

The testbench (``stress_engine_tb``) drives the top level through its ports
only. It is written from the specification and the interface datasheet,
not from the RTL. It contains the parts listed below.

==========================  ====================================================
File                        Contents
==========================  ====================================================
``tb/bench_pkg.sv``         Formats, register addresses and line-key functions
``tb/ring_driver.sv``       Ring frames with their status
``tb/fabric_model.sv``      The 64 tiles, the home directory and the trace
                            network. It answers the agents' flits with legal
                            record sequences on each line's home stream, adds
                            background traffic, lets another tile's RFO
                            overtake a writeback, answers late or never in one
                            chosen slice per agent and plants faults on command
``tb/reference_model.sv``   Scoreboard: line-key map, row state, the five
                            error classes, in-flight tables with their expiry
                            and taken marks, counters and captures, the core
                            reset's edges and the drain that follows it, and
                            the rules for every flit
==========================  ====================================================

In every run the reference model predicts `err_trigger` in every cycle and
checks every ring response, every request flit, every output for X after
reset, and every slice's counters and captures at the end of the run.
Because the entry to idle empties every table, INFLIGHT is read at the end
only where a table still held entries when the engine went idle, and in
one slice chosen at random. It also checks that every
enabled agent issues, and that an agent whose draws reach a full slice
stops on one of them. The testbench fails any change of `reqK_valid`,
`reqK_data`, `traceK_ready` or `err_trigger` away from a `core_clk` edge.
Each slice is tested where it stands in the top. The
slice's sign-off configuration uses the same bench with ``u_slice0`` as its
instance.

2 Runs
======

The runs are listed below. Sign-off allows twelve runs, so a run may name
several tests, which then follow one another in one simulation
(``+test=crossing,overtaken_writeback``). The first test begins with the
drain of DRAIN_LIMIT cycles that follows power-up. A later test goes on
from the idle engine that the one before leaves, with every agent disabled
and the trigger cleared, and the slices' registers are checked once, at
the end of the run, with the counts and captures of both tests.

==========================================  ============================================================
Run                                         Checks
==========================================  ============================================================
``workload``                                All four streams full, each on its own slices, eight agents
                                            issuing. Prints ``events_per_kcycle`` (at least 3,960)
``uniform``                                 Random lines on four streams, each stream within 4% of an
                                            equal share. Prints ``events_per_kcycle_uniform``
``trigger``                                 Every stream and slice, four error classes, trigger at edge
                                            8 exactly. Prints ``trigger_latency_cycles`` (at most 10)
``same_line``                               Seven patterns of one row at pipeline distance 1 to 3
``crossing,overtaken_writeback``            Writeback against a read of its data, both orders. A
                                            quarter of the agents' writebacks are overtaken by another
                                            tile's RFO, whose snoop carries the writeback's token, and
                                            complete up to 150 cycles later. Late answers fill one
                                            partition per agent and slice, so every entry holds writes
                                            and reads of tokens in flight. One agent must hold its
                                            draws for a slice kept full. Then the overtaken writeback
                                            in three orders: after the taker's own writeback, before
                                            the taker's RFO, and between the two, each followed by a
                                            read that must pass. A read of the overtaken token after
                                            the taker's writes must fail while its taken entry is still
                                            in flight, and so must reads of the freed overtaken token
                                            and of a token never written. A new writeback in the freed
                                            entry commits again. Last, three agents fill their
                                            partitions of slice 7 with writes that are never answered.
                                            A snoop takes each write's data, another tile's write
                                            replaces it and the taken write completes, after which the
                                            replacing write must be read
``imbalance``                               One busy slice at one event a cycle, and two slices
``errors``                                  Each error class, one record in four classes, a wrong write
                                            token, age expiry of FL and RFO. Ageing of full partitions
                                            in rotating slices, with the first expiry of a slice at a
                                            chosen entry, completions of the wrong kind, completions
                                            that race their expiry without an unmatched error, and 48
                                            entries that expire together under a flood of reads. A
                                            write completion for each lost flush of a full partition
                                            in slice 0 stays unmatched. A lost read in slice 0 must
                                            expire while unmatched reads of another agent with its
                                            slot, row and kind reach the slice in every cycle. The
                                            first expiry of slices 1 and 5 falls on the fifth and the
                                            sixth entry of a partition whose lower entries have
                                            completed, and each capture must carry that entry's tag
``ring_control,drain_restart``              Reset values, refusals in the drain after power-up, status
                                            0, 1 and 3, forwarding latency, a busy node, refusals while
                                            armed, both drain exits, a second write of 0 while
                                            draining, a trigger clear while every cycle brings an
                                            error, a known row unknown after arming. Then a disarm with
                                            all eight slots of one agent and a full partition of
                                            another outstanding, the drain ending on their completions,
                                            OUTSTANDING and every INFLIGHT at 0, and a second arming in
                                            which both fill every slot again with no age error
``core_reset,reset_ports,reset_access``     Core reset alone in mid-traffic, status 2 on every node,
                                            no handshake in reset, a record and a ring access in the
                                            first cycles after, the drain after the reset with its
                                            refusals, stale records untracked and then dropped,
                                            re-arming with a known row unknown, a reset while a
                                            slice's response leaves the ring. Then five reset pulses
                                            of 2 to 9 cycles at phases from 50 ps after an edge to
                                            30 ps before one, with the ports sampled after every edge,
                                            before the next and at both changes of ``core_rst_n``.
                                            Valid and ready fall at edge 3, flits and records are taken
                                            up to edge 3 and not after, and a record waiting through the
                                            reset is taken at the first edge with ready high. After
                                            pulse p every register of slice p reads its reset value.
                                            Then core resets of 2 to 9 cycles that fall 0 to 8 cycles
                                            after the core side's access of a CYCLE_COUNT read, and of
                                            2 and 9 cycles across a DRAIN_LIMIT write while idle and a
                                            read of slice 0's DROPPED made nonzero. Each answer is
                                            status 2, or the one answer from before the reset, and each
                                            sweep must cut an access before the ring side samples its
                                            acknowledge
``ring_reset``                              Ring reset alone in mid-traffic, cut frames, an error
                                            raised during the reset, the first frame at the fourth edge
``agents,late_completion,repeated_set``     Agent traffic end to end with random stalls and
                                            back-invalidations, P transactions a slice, OUTSTANDING
                                            and INFLIGHT exact. Then a read accepted by the die before
                                            a core reset, completed in the drain without error while
                                            arming and configuration are refused, and its slot taken
                                            by a writeback to the same row. Then an aged entry: one age
                                            error, its slot never drawn while kept, OUTSTANDING and
                                            INFLIGHT counting it, and a late completion that frees it
                                            without an unmatched error so the slot is drawn again. Then
                                            set slots that share one set index, with the lowest of them
                                            inside and then outside the slot mask: every flit answered,
                                            no error, every slot freed and slice 1's completions equal
                                            to the flits on the shared line
``model_cases``                             Record sequences from tests/cases/model_cases.txt:
                                            crossings at distance 1 to 3 in both orders, snoop
                                            crossings, snoops that take a writeback's data on each
                                            snoop kind, the protocol models' counterexamples, and
                                            cases that must fail, among them reads of a token in flight
                                            to another row, of another agent and of a freed entry
==========================================  ============================================================

On the RTL of commit 85e82b6 six runs failed at register reads, because
each configuration register loaded the ring's write data instead of its
reset value at the first edge after a core reset. The RTL of commit
bdcbbdd loads the reset value in that cycle, and every run passes on it.

Most of the simulated time goes to ring accesses and to the drains of 4,095
cycles that follow every core reset, whose length the datasheet fixes. An
access takes 26 `ring_clk` cycles (234 `core_clk` cycles), and a request
that directly follows a response is sent at the first edge the ring
allows. The cycles and times of the runs are listed below for the benches
of commits 85e82b6 and 4d2ad61. Each time is the shortest of four
simulations, run one at a time and alternating between the two benches.

======================================  ========  ========  ========  ========
Run                                     Cycles,   Cycles,   Seconds,  Seconds,
                                        85e82b6   4d2ad61   85e82b6   4d2ad61
======================================  ========  ========  ========  ========
``workload``                            30,912    27,422    1.89      1.72
``uniform``                             22,413    19,239    1.29      1.11
``trigger``                             44,410    41,658    2.87      2.71
``same_line``                           34,859    32,404    2.09      2.07
``crossing,overtaken_writeback``        58,043    39,086    3.95      2.17
``imbalance``                           24,365    21,190    1.39      1.37
``errors``                              64,608    59,743    3.79      3.24
``ring_control,drain_restart``          84,805    53,834    5.75      3.50
``core_reset,reset_ports``              95,030    74,176    5.70      4.40
``ring_reset``                          27,359    24,167    1.76      1.37
``agents,late_completion``              69,545    45,462    4.09      2.52
``model_cases``                         63,088    60,219    4.07      4.29
Total                                   619,437   498,600   38.64     30.46
======================================  ========  ========  ========  ========

Sign-off adds the wall-clock times of the runs, which move with the load of
the machine by more than a tenth. Scaled from the 46.8 s that sign-off gave
for the bench of commit 85e82b6, the bench of commit 4d2ad61 takes about
37 s.

Later benches add cycles to two runs only, as listed below. Their times
were not measured one at a time against another bench.

======================================  ========  ========  ========
Run                                     Cycles,   Cycles,   Cycles,
                                        4d2ad61   757c8f8   dc9609f
======================================  ========  ========  ========
``crossing,overtaken_writeback``        39,086    39,086    41,064
``errors``                              59,743    67,314    71,685
Total of the twelve runs                498,600   506,171   512,520
======================================  ========  ========  ========

In the sign-off runs of the bench of commit dc9609f the twelve runs took
31.7 s at the slice and 35.1 s at the top. The bench of commit 8ff3ed8
adds ``reset_access`` and ``repeated_set``, which bring their runs to
258,816 and 62,350 cycles, about 714,000 in all, and the top's twelve
runs took 57.5 s in a sign-off run beside a layout run of 8 threads. The CI runs of the bench of
commit 757c8f8 took 40.0 s and 37.6 s, under another load of the machine.

3 Figures
=========

The bench's figures from the current bench are listed below.

=================================  ========  ==============
Figure                             Value     Requirement
=================================  ========  ==============
``events_per_kcycle``              4,000     at least 3,960
``events_per_kcycle_uniform``      3,706     reported
``trigger_latency_cycles``         8         at most 10
=================================  ========  ==============

The uniform figure is below the 3,970 that the arbitration alone would give.
Each stream's ready is a register that assumes a record in every cycle in
which it is high, so a queue of four stops a stream one record early when
its slices are busy. The spread workload, which the requirement names, is
not affected.

4 Readings of the specification
===============================

The bench takes the readings listed below where the datasheet leaves a
choice.

* RECORDS_ACCEPTED and RECORDS_UNTRACKED count in every run state.
* A write response echoes the written data whatever its status.
* An entry expires up to 10 cycles after it reaches AGE_LIMIT. Entries of
  one slice that reach the limit together expire one at a time, each at
  most 4 cycles after the one before, and each completion of the slice may
  hold an expiry back by 2 cycles more.
* A completion that meets its entry's expiry frees the entry, and the age
  error may or may not be raised. The bench requires no unmatched error
  from such completions and at most one age error for each entry.
* A snoop's token marks the RFO and WB entries on its row that hold that
  token, of any agent, and not only those of the snooped tile.
* Both sequences of the core reset run in full for a pulse of two cycles,
  so the top takes the reset at edge 4 of the fall although `core_rst_n`
  is sampled high again from edge 3.
* The drain after a core reset ends within 8 cycles of DRAIN_LIMIT (4095),
  counted from the first edge at which the top's logic runs again (edge 4
  after the release).
* While a slice that an agent's masks reach holds P of its transactions,
  the agent stops on a draw for that slice within 12 x 2^n flits, where n
  is the number of slice bits that the masks reach. An enabled agent issues
  within 100 cycles of arming.
* A write of 0 to RUN_CONTROL while draining completes with status 0 and
  does not restart the drain time.
* Agent flits are checked against the rules (masks, mix, token sequence,
  lowest free slot, gap, issue time and P a slice), not predicted bit by bit,
  because the datasheet does not fix the LFSR bits of each draw.

5 Coverage
==========

Sign-off measures line and branch coverage over all runs together against
a bar of 90%. The figures are listed below, for the slice from its
sign-off run S06 and for the top from a coverage run at commit 707204a.

=============  ===========================  ===========================
Level          Lines                        Branches
=============  ===========================  ===========================
shadow_slice   301 of 301 (100%)            118 of 119 (99.2%)
stress_engine  602 of 602 (100%)            242 of 244 (99.2%)
=============  ===========================  ===========================

The default arms of the ring node's, request agent's and run control's
state machines are excluded in the sign-off configurations, because each
state register holds only its listed codes from reset. Two places are
reached by no run and stay counted against the bar:

* The ring node's RAISE state with the acknowledge of the previous access
  still seen (``ring_node.sv``, the ``else if (!acknowledge_seen)`` arm not
  taken). The core side drops its acknowledge within a few core cycles,
  and the ring node reaches RAISE again only after a whole frame of
  ring_clk cycles, so the case needs a core clock that is stopped or far
  slower than the ring's.
* The wrap of an agent's write sequence from 8191 to 1, which needs 8,191
  writes of one agent and is listed below.

6 Known gaps
============

The cases listed below are not tested yet.

* Counter wrap and the token sequence's wrap from 8191 to 1.
* The router's choice in each cycle. It is checked through the trigger
  latency of uncontended records, throughput and stream shares only, so a
  record that waits one cycle too long under contention goes unseen.
* The cycle of each expiry. A single completion of another agent with the
  same slot, row and kind that delays an expiry by one cycle goes unseen.
  Only a flood of such completions, which holds the expiry back beyond its
  window, is caught.
* The edge at which `traceK_ready` rises after a core reset. The bench
  requires it low until edge 5 after the release and high within the
  edges that ``reset_ports`` samples, not exactly at edge 6.
* The slices' ``armed`` input in the drain after a core reset. No record can
  be tracked in that time, because the configuration is at its reset
  values, so a slice that checked records then would go unseen.
* The taken mark of a writeback whose completion directly follows its
  snoop, because the snoop has committed the same token that an unmarked
  completion would commit.
* The taken mark of every entry. Each entry of three partitions of slice 7
  (agents 2, 4 and 5) is taken in a directed phase, and the other
  partitions are taken only at random in ``crossing``.

6.1 Surviving mutants
---------------------

The mutation checks of both levels pass on the RTL of commit bdcbbdd and
the bench of commit dc9609f. The mutants caught are listed below for that
bench, from sign-off runs of the lock, design, bench, coverage and mutants
checks, and for the bench of commit 757c8f8, from runs of the CI checks.

=============  ==========  ==========  ==========  ==========
Level          All drawn,  All drawn,  Control,    Control,
               757c8f8     dc9609f     757c8f8     dc9609f
=============  ==========  ==========  ==========  ==========
shadow_slice   27 of 30    28 of 30    17 of 20    19 of 20
stress_engine  26 of 30    30 of 30    18 of 20    18 of 20
=============  ==========  ==========  ==========  ==========

The survivors of the bench of commit 757c8f8 that the new tests catch are
listed below. Each fails its run in the mutants check, whose log for the
mutant gives the failure. All but top survivor 17 were first run alone, on
a build of the bench over the mutated netlist with that mutant selected.

================================  ============================================
Mutant                            Test and failure
================================  ============================================
Slice 29, 95 and 101: the         ``errors``, age flood. The flood began after
expiry's own-record match with    the lost read had expired, because the read
its agent, slot or completion     is issued as the engine arms. AGE_LIMIT is
term stuck at 1 or inverted       now 20 during the flood, and the bench fails
                                  if the flood would start late. Each copy
                                  holds the age error back past the window
Top 0: bit 1 of a slot in the     ``errors``, first expiry of slice 1 at the
expiry select of agent 5's        fifth entry of agent 5's partition. The
partition, slice 1, stuck at 1    capture reads slot 6 for slot 4
Top 27: the slot select of entry  ``errors``, first expiry of slice 5 at the
40 in slice 5 always taken        sixth entry of agent 6's partition. The
                                  capture reads slot 5, held by entry 40,
                                  for slot 2
Top 31: the taken mark of entry   ``crossing,overtaken_writeback``, phase 4.
29 in slice 7 never set           The taken write's completion commits its
                                  old token, and the read of the replacing
                                  write raises ``err_trigger``
Top 17: bit 5 of the AGE_LIMIT    ``errors``, first expiry of slice 1. Slice 1
that slice 1 loads inverted       sees an AGE_LIMIT of 0 for 32, ages nothing
                                  and captures no error
================================  ============================================

Top survivor 17 was listed as unreachable for the bench of commit 757c8f8,
on the reading that it changed only the reset value of the slice's copy.
The inverted bit is in the value that the copy loads outside reset, so the
slice ages at the wrong limit whenever bit 5 of AGE_LIMIT matters.

No survivor that the bench could reach is left. The mutants listed below
survive and cannot be caught by the bench, for the reasons given.

=========================================  ==================================================
Mutant                                     Reason
=========================================  ==================================================
Slice ring node's request synchronizer     The slice keeps the request only while the ring
never reset (``synchronizer.sv``, line     side holds it, and the ring side drops it within
17)                                        three ``ring_clk`` cycles of the core reset. The
                                           change shows only for a core reset shorter than
                                           that during an access, where the datasheet allows
                                           status 2 with or without the write
Row-known flags not cleared by core        The slices' ``armed`` input falls one edge before
reset (``row_state.sv``, line 20)          the slices take the reset and stays low until the
                                           next arming, which clears every row again. Records
                                           while it is low are dropped without a check, so no
                                           output changes
Bit 29 of ERRORS class 1 stuck at 0        The bit is first set after 2^29 errors, about
(``slice_counters.sv``, line 37)           600 ms of ``core_clk`` at one error a cycle, while
                                           the whole bench simulates about 0.6 ms
Expiry's own-record match stuck at 0,      The change shows only when the entry's own
in survivor 100 through its kind term      completion is in S1 in the cycle in which its
(top survivors 94 and 100,                 expiry fires. The entry then raises its age error
``inflight_table.sv``, lines 326 and       and is freed by the completion. At the ports this
322, in slices 2 and 6)                    is what a design shows whose expiry comes one
                                           cycle earlier and whose age error reaches the
                                           trigger one cycle later, with the completion
                                           arriving after the expiry. The datasheet fixes
                                           neither the cycle of an expiry nor the latency of
                                           an age error, so no sequence of records and
                                           register reads tells the two apart
=========================================  ==================================================

7 Scan shift and unknown states
===============================

``scripts/scan_shift.py`` builds a Verilator model of a level's final
netlist, cut down to the cone of the scan paths, with cell models made
from the kit's Liberty at run time. It shifts a flush pattern and a
random sequence through every chain with ``scan_en`` high and both clocks
at 10 ns, and checks that each chain's output is its input delayed by
exactly the listed number of stages, with the polarity that the listed
cells and the inverters on the path give. It runs the model from two
random start states, so that any output bit that differs between them
counts as unknown, and fails on a net with two drivers in the cone. On
the routed slice of run S06 all four chains pass (1,016, 1,016, 1,016 and
102 stages) in 24 s. ``tests/scan_shift_bad.sh`` bypasses one stage of
chain 1 and leaves one scan input of chain 2 open, and both are caught.
On the routed top of run T05, with the slice's netlist in each of the
eight slices, all seven chains pass (8,128, 8,128, 8,128, 816, 2,243,
2,242 and 103 stages) in 111 s.

``scripts/xprop_sim.sh`` runs ``tb/xprop/xprop_tb.sv``, a short bench of
its own, on the RTL in Icarus with every register starting unknown. It
holds both resets for four ring_clk edges, waits for the drain that follows
the core reset, then arms a run over the ring and drives requests and trace
records for about 2.3 us. It fails on the first unknown control output
(``reqK_valid``, ``traceK_ready``, ``err_trigger``, ``ring_out_valid``), or an
unknown data output while its valid is high. In the core reset the ports
must be low after edge 3 and ``err_trigger`` after edge 4, because the
outputs may stay unknown until then after power-up. On the RTL of commit
85e82b6 it failed with ``trace0_ready`` unknown at 5,216 ns, for the
configuration register fault described in section 2. On the RTL of commit
bdcbbdd it passes (12,816 ``core_clk`` and 1,424 ``ring_clk`` edge checks),
in about 32 s, of which the drain takes about two thirds.

``tests/xprop_bad.sh`` removes the reset of one register behind each of
four outputs in copies of the RTL, and each copy must fail on that output.
For ``traceK_ready`` this is the port-open flop, because that flop keeps
the stream logic's own ready off the pin. With the configuration register
corrected (commit bdcbbdd), every copy is caught, as listed below.

===============  =================  ===================================
Copy             Register           First failure
===============  =================  ===================================
err_trigger      Error collector    ``err_trigger`` unknown in core
                                    reset at 3.898 ns
request_valid    Request agent 0    ``req0_valid`` unknown at 48.338 ns
ring_valid       Ring node          ``ring_out_valid`` unknown in ring
                                    reset at 17.310 ns
trace_ready      Port-open flops    ``trace0_ready`` unknown in core
                                    reset at 2.787 ns
===============  =================  ===================================

8 Protocol models
=================

Two Murphi models (protocol_models.rst) were checked before the RTL: the
message model (three tiles, two lines, one agent whose two slots can hold
two colliding writes, among them a writeback that a snoop overtakes) and
the pipeline model (S1 to S4, both bypass sources, the table and the
row-known bits). ``make model`` runs them with rumur outside CI. Both pass
on the specification of commit 2559d8a (676,852 and 4,754,270 states), and
the message model's fault that commits every CMP_WR fails on a legal read.

9 Checks of the ECO revision
============================

The ECO revision is judged by its own sign-off configuration and by three
own scripts, which ``make signoff-eco`` runs after the sign-off command on
the ECO's slice and top. Neither has been run on a signed-off base yet.
The scripts and their damaged cases were run on a trial database (section
9.3).

9.1 Sign-off configuration
--------------------------

``signoff/stress_engine_eco.toml`` includes
``signoff/stress_engine_eco.limits.toml`` ahead of the locked top limits.
Sign-off reads included ``*.limits.toml`` files first, in the order given,
so the file's entries for ``req*`` (0.556 ns) and ``trace*`` (0.611 ns), in
both directions, are the first that match those ports and bind in place of
the base's. The ECO's SDCs in ``constraints/stress_engine_eco`` set
these budgets at the mean clock arrival, as the base's do, and leave the
shift mode as it is. The items that the base's checks do not already cover
are listed below.

=====================================  =============================================
Item                                   Check
=====================================  =============================================
``trace3_ready`` at the east pins      Output budget of 0.611 ns from the mean clock
                                       arrival, with the ready register at the centre
                                       and about 375 um of repeated wire
                                       (specification.rst, section 10)
Stream 3 inputs at the east pins       Input budget of 0.611 ns to the input
                                       registers at the centre
Everything but stream 3's pins         ``frozen`` against the base's ``final.odb``
                                       for ports, logic, clock tree, outline and
                                       pins, with ``trace3_*`` excepted
=====================================  =============================================

``signoff/shadow_slice_eco.toml`` signs off the ECO revision's copy of the
slice. Its ``frozen`` table keeps the ports, netlist, clock tree, placement,
base layers, pins, pin order, outline and the wiring of M1 to M6 against
the base slice's ``final.def``. The DEF is the start because sign-off
refuses a start database that is byte for byte the final one, as an
unchanged copy is. The ECO top names that run's report for its slice.
Neither configuration has rows in ``runs/signoff.csv`` yet, so the first
whole run of each must be made with ``--record`` and the file committed.

9.2 Own checks
--------------

The sign-off command does not hold the ECO to its limits on change, so the
scripts listed below compare the ECO's final database and run with the
base's. Filler is left out of every count.

=============================  ================================================  ===================
Script                         Check                                             Limit
=============================  ================================================  ===================
``scripts/eco_changes.py``     Instances added, resized and removed, by name     5% of the base's
                                                                                 instances
``scripts/eco_changes.py``     Largest move of an instance kept from the base,   15 um
                               at the lower left corner of its box
``scripts/eco_port_skew.py``   Each ``port_skew`` item (mode, corner and clock)  The base run's,
                               of the ECO's sign-off run                         within 0.1 ps
``scripts/level_stats.py``     SLVT share of the ECO top                         25%
=============================  ================================================  ===================

A Vt swap keeps the cell and its size, so ``eco_changes.py`` lists it apart
and it counts against the SLVT cap only. The removed west repeaters of
stream 3 count with the added and resized cells. ``eco_port_skew.py`` takes
the base's figures from the ``report.json`` of the base's own sign-off run
(``build/signoff/stress_engine``). It fails unless each run's inputs hold
the SHA-256 of the database that it is compared for, and both clocks checks
ran to a verdict.

``tests/eco_checks_bad.sh`` (``make eco-checks-test``) first requires both
scripts to pass on the good pair, then runs them on the damaged copies
listed below, each of which must fail with its own message.

=========================  ==========================================================
Copy                       Damage
=========================  ==========================================================
``changes_moved``          One kept cell of the ECO database moved 20 um east
``changes_resized``        6% of the base's instance count swapped to another drive
                           strength
``changes_truncated``      The ECO database cut to its first 100,000 bytes
``changes_missing``        No base database
``skew_worse``             One ``port_skew`` item of the ECO run 1 ps over the base's
``skew_lost_item``         One ``port_skew`` item missing from the ECO run
``skew_not_run``           The ECO run's clocks check in error
``skew_other_base``        A base run that did not read the base database
``skew_unread``            A ``port_skew`` item without a figure
``skew_missing``           No base run
=========================  ==========================================================

9.3 Trial
---------

``tests/eco_checks_bad.sh`` passes on the databases of run E00 (the ECO's
stages on run T06's global route, ``runs/top_e00_eco_trial.rst``), and
every damaged copy fails with its own message. The sign-off command's
clocks check does not run on a database without detailed wires, so
``eco_port_skew.py`` has been run only on stand-in reports that carry the
slice's port skew items of run S08.
