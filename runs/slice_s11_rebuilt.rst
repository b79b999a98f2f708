.. ===========================================================================
.. slice_s11_rebuilt.rst: the slice rebuilt on a third machine
.. ===========================================================================

==============================================
Run S11: The Slice Rebuilt on a Slower Machine
==============================================

Run S11 is the slice of commit 171f4a2 (the slice's files are those of
runs S09 and S10) built from an empty build folder with
``make slice-gds slice-views THREADS=8`` on a machine that replaced the
one of runs S10 and T19 (Debian 13, OpenROAD 26Q2, the same kit and
flow; 15 cores at 2.0 GHz), and signed off with
``signoff run signoff/shadow_slice.toml -j 6`` into a folder of its own.

Stage times
===========

=================  ==========  ==========
Stage              S11 (s)     S10 (s)
=================  ==========  ==========
01_synth           61          20
04_place_global    82          27
06_resize          30          9
08_cts             73          25
09_route_global    250         73
10_route           2,508       749
views (3 corners)  136         30
sign-off (-j 6)    1,471       about 420
=================  ==========  ==========

Every stage takes 3.0 to 3.4 times as long as on the machine of run
S10. The detailed route needed 39 minutes of its stage's 42 and ended
with no violation.

Sign-off
========

SIGNOFF PASS at ``shadow_slice``, 29 checks passed; not applicable:
frozen, antenna (the kit has no antenna rules), rebuilt, levels and
faults. The record check passed 21 of 21 items against
``runs/signoff.csv``. Setup +27.4 ps and hold +2.5 ps (FF), the same
figures as runs S08, S09 and S10: the slice builds to the same result
on each of the three machines at 8 threads.

What it decided
===============

At these stage times the top's flow of run T19, scaled by the same
factor, needs about 5 hours to its global route and 12 or more to a
signed-off database, beyond one working session. The top's run T20
starts on these views; its record gives its own times.
