.. ===========================================================================
.. slice_s10_rebuilt.rst: the slice rebuilt from an empty build folder
.. ===========================================================================

=============================================
Run S10: The Slice Rebuilt on a New Machine
=============================================

Run S10 is the slice of commit f5383c1 built from an empty build folder
(``make slice-gds slice-views THREADS=8``) on a machine that replaced
the one of runs S08 and S09 (Debian 13, the same kit and flow), and
signed off with ``signoff run signoff/shadow_slice.toml -j 6`` into a
folder of its own. The slice's files are those of run S09.

Stage times
===========

=================  ==========
Stage              Time (s)
=================  ==========
01_synth           20
04_place_global    27
06_resize          9
08_cts             25
09_route_global    73
10_route           749
views (3 corners)  30
=================  ==========

Sign-off
========

SIGNOFF PASS at ``shadow_slice``, 29 checks passed; not applicable:
frozen, antenna (the kit has no antenna rules), rebuilt, levels and
faults. The record check passed 21 of 21 items against
``runs/signoff.csv``: setup +27.4 ps, hold +2.5 ps, cell area
2,703.7 um2, 15,164 synthesized cells, 24.033 mW, the same figures as
runs S08 and S09. The rebuilt views (abstract and SS, TT and FF timing)
are those that the top of run T19 reads.
