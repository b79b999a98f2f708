.. ===========================================================================
.. top_t11_measured_capacitance.rst: top global route with measured capacitance
.. ===========================================================================

=====================================================
Run T11: Top Global Route with Measured Capacitance
=====================================================

Run T11 took run T09's tree stage database (stages 01 to 11 unchanged)
through global routing on the flow of commit 5b5f8f2, which raises the
layer capacitance of M2 to M7 in the global route stage's estimates by
1.2, the ratio that run T10's extraction measured on its long nets. It
ran on 8 threads, 14 for detailed routing, in the main build.

Global route
============

The stage took 141 min (8,460 s, 3.1 GB), against 63 min in run T10:
setup repair worked on 581 endpoints of the raised load, in the legacy
repair loop, for most of that time.

=============================  ============  ============
Figure (global route)          Run T10       Run T11
=============================  ============  ============
Layer capacitance factor       1.0           1.2
Setup WNS before repair (ps)   -41.4         -137.2
Slew repairs (cells, buffers)  \-            110, 332
Endpoints in setup repair      206           581
Cells resized in setup repair  \-            765 (452 Vt)
Setup WNS after repair (ps)    +4.9          -30.9
Setup TNS after repair (ps)    0             -69.9
Hold buffers added             474           402
Hold WNS after repair (ps)     -13.2         -3.3
Overflow                       0             0
=============================  ============  ============

Setup repair stopped at -30.9 ps on three endpoints, all in
``u_agent7.gap_count`` from the input port ``req7_ready``, timed against
the ECO's 556 ps budget that repair works to (the base's 444 ps budget
leaves this path 112 ps more). The next path, from the ring node's
request word to its read data, has +11.7 ps. Hold after the incremental
reroute misses by 3.3 ps on a trace input register of stream 1
(``u_router.g_stream[1].u_stream.input_data[42]``), as in run T10.

The failing path, from the global route stage's database (report read
with the stage's own estimates):

.. code-block:: text

   req7_ready (in)                      x 755 um     1221.7
   input16774/Y  BUFx12f                x 755 um     1241.3
   _36557_/Y     AND2x4                 x 731 um     1278.2
   wire19046/Y   BUFx16f                x 730 um     1302.0
   wire19045/Y   BUFx16f                x 637 um     1348.7
   _36577_/Y     OA211x2                x 527 um     1480.5
   wire18940/Y   BUFx6f                 x 594 um     1527.0
   wire18939/Y   BUFx12f                x 665 um     1563.6
   _36578_/Y     AO21x1                 x 739 um     1598.3
   _36579_/Y     AND2x2                 x 741 um     1620.1
   u_agent7.gap_count[3]/D              (agent 7)    required 1589.3
   slack -30.9 ps

The OA211 gate sits at x 527 um beside its other inputs, among them
agent 7's configuration register ``u_registers.g_agent[7].u_control
.value[1]`` at x 524 um, so the ready signal crosses 230 um of the strip
and back. The configuration registers of every agent lie halfway to the
centre (median x 290 um for agents 0 to 3 and 485 um for agents 4 to 7,
against stops at 49 to 737 um), since only the agents' own registers are
packed over their stops. Sizing cannot recover the two crossings; the
placement stage of the next run packs each agent's 75 configuration
registers with the agent.

Detailed route
==============

The detailed route (commit 5b5f8f2's ``route_detail.tcl``, 14 threads)
started at 09:27 from the global route above. Its violation reports
after iterations 5 and 10 held 373 and 124 violations (run T10: 288 and
55); the 124 were 43 shorts, 39 end-of-line keep-outs, 25 metal
spacings, 7 end-of-line spacings, 5 cut shorts and 5 cut spacings.
After iteration 10 one worker routed alone, at one thread, for more
than 80 minutes, and the stage had not finished when the session ended,
so run T11 has no routed database and no extraction. The main build
has since taken run T12's placement, so run T11's route is not taken
further.
