.. ===========================================================================
.. top_t23_fresh_reroute.rst: fresh global route of a repaired top
.. ===========================================================================

=========================================================
Run T23: Fresh Global Route of the Repaired Top Stopped
=========================================================

Run T23 tried, on scratch copies outside the build folder, whether the
reroute stage of commit a841dbf (``13_reroute``, a fresh global route
after the global route stage's repair) can converge. Both probes read
run T21's global route stage database (commit afe87b7), which carries
the repair's 1,493 added cells, with the stage's own routing layers,
capacity adjustments and ``route_design`` command. The stage itself had
been started on the same machine and was stopped when the probes
decided it.

Results
=======

The first probe (4 threads, 100 congestion iterations, the stage's
command) still had overflow after its 100th iteration (1 h 52 min) and
then began to drop the wide-wire rule of the clock nets one net at a
time, restarting its iterations after each:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 100/100
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_column_3_tap
   [INFO GRT-0102] Start extra iteration 1/100

The second probe (3 threads, 30 iterations, overflow printed after each
and a congestion report every 10) gives the trend. The overflow sums
count a wide-wire net 100 times where it finds no room, which explains
the jumps:

=========  ==============
Iteration  Total overflow
=========  ==============
2          241,964
5          1,194
8          374
9          16,596
15         213
20         194
25         172
30         147
=========  ==============

After 20 iterations 180 gcell edges still overflowed by one or two
tracks. 122 lay in the trace port cluster and just west of it (x 360 to
400 um, y 0 to 20 um), where the port nets of streams 3 and 0 enter the
cluster from the west beside the centre's south band clock and scan
enable leaves, and 58 in the north band over columns 3 and 5 (x 320 to
360 um and 520 to 560 um), on the column taps' wide-wire feeds. Run
T21's own first route of the unrepaired tree database converged after
32 iterations.

Decision (commit 90900be)
=========================

A fresh route of the repaired top does not converge within the stage's
100 iterations, and the wide-wire rule that it then drops is what keeps
the column taps' north feeds free of the coupling found in run T16. The
reroute stage is removed. The global route stage routes afresh once, on
the tree stage's database, and routes each repair's changes
incrementally within the same session, as it did up to commit 89b61c0.
The cause of run T21's fall at those incremental routes (189 trace port
cells moved by legalization) stays fixed, since ``legalize_held`` keeps
those cells where they were placed. The detailed route and routed repair
stages are again ``13_route`` and ``14_route_eco``.

What was not checked
====================

The probes' timing after a converged route was never reached, and the
second probe was stopped in its second round. Lowering the trace
cluster's pin density (a taller, sparser cluster) would attack the
overflow at its cause, but it changes placement and the tree, and has
not been tried.
