.. ===========================================================================
.. top_t13_routed_repair.rst: cause of run T10's broken reroute, and rerun
.. ===========================================================================

=========================================================
Run T13: Routed Repair with the Extraction Kept Apart
=========================================================

Run T10's routed repair stage stopped in the detailed router with 3,435
broken nets and a segmentation fault. Run T13 found the cause on run
T10's routed database (``13_route.odb``) with short trial scripts, each
run from that database in a process of its own, and then ran the routed
repair stage of commit 20d81b3 on the same database.

Trials
======

========================================================  ==================================
Trial (from run T10's routed database)                    Detailed router, first iteration
========================================================  ==================================
No change, router started again                           1 violation, no broken net
409 nets named like a cell renamed, router started again  0 violations at 50%, no broken net
132 buffers and inverters sized up, legalised, 598 nets   6,054 violations, no broken net
rerouted
101 hold buffers (placement estimate), legalised, 132     662 violations at 80%, no broken net
nets rerouted
Run T10's stage up to the router (extraction, repair,     466,915 violations at 20%, 1,584,175
3,180 nets rerouted)                                      at the end, 3,435 broken nets
========================================================  ==================================

So neither the incremental router nor legalisation breaks nets: only the
stage with the extraction does. Of the 5,879 nets that run T10's router
named with ``pin not visited``, the 5,847 found again before the router
all still had their wires, their pins and their guides unchanged, and no
cell of theirs had moved. Their wires were not: net ``_00001_`` (four
pins around ``u_ring_node.request_word[8]``) had 162 wire entries in the
routed database and 28 just before the router. Loading the routed
database and running ``extract_parasitics`` alone does the same:

.. code-block:: text

   probe: before        _00001_ 355 162 _00002_ 485 224 _00003_ 199 94 _00005_ 551 258
   probe: after extract _00001_ 146 28  _00002_ 194 41  _00003_ 82 18  _00005_ 237 48

(wire length in data entries, then shape count). The extraction rewrites
the wires of the nets that it extracts, in the same process, and the
router read the rewritten wires as nets that do not reach their pins,
with zero-length segments (``Error2: bp.y() >= ep.y()``, 78 lines in run
T10's log and none in any trial). The extraction now runs in a process
of its own on a copy of the database (``extraction.tcl``), and the stage
only reads its SPEF; the ECO stage, which saved its database after an
extraction, does the same.

The stage also timed the nets that repair changed with wire load models
(``EST-0027 no estimated parasitics``), since reading a SPEF leaves no
estimate to start from. It now makes a global route estimate, with the
measured layer capacitance, before the SPEF is read: a trial on run
T10's routed database gave no EST-0027, and slew repair placed 179
buffers on 116 nets where wire load models had placed 92.

Runs of the stage
=================

The attempts ran ``route_eco.tcl`` on run T10's routed database, on 6
threads (the third on 8), with the extraction in its own process (which read setup
-166.71 ps, hold -25.98 ps and TNS -44.5 ns, run T10's figures):

========================  ===================  ======================================
Step                      Run T10              Run T13
========================  ===================  ======================================
Parasitics of changed     wire load models     global route estimate, layer
nets                                           capacitance x 1.2
Slew repair               54 resized,          54 resized, 179 buffers on 116 nets
                          92 buffers
Hold repair               432 buffers,         325 buffers, to +5.0 ps
                          to +5.0 ps
Setup repair              -166.7 to -23.5 ps   first attempt (commit 20d81b3):
                                               stopped at GRT-0013 on its first
                                               buffer removal; second attempt
                                               and third (commit 2a3e42a,
                                               buffers kept): stopped unfinished,
                                               in setup repair, the second to
                                               leave the machine to run T11's
                                               route, the third at the end of
                                               the session
========================  ===================  ======================================

The first attempt stopped in setup repair with ``[ERROR GRT-0013] Net
net18492 is not present in FastRouteCore structures when trying to merge
with net net18491``: removing a buffer joins two nets, and both were
routed nets that no repair had touched. Setup repair on the routed top
now keeps every buffer (``-skip_buffer_removal``). No attempt reached the
reroute, so the extraction fix is shown by the trials above and not yet
by a whole stage.
