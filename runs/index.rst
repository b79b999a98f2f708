.. ===========================================================================
.. index.rst: table of implementation runs
.. ===========================================================================

==========================================
Dogwhelk-CSE Stress Engine: Run Table
==========================================

1 Runs
======

Every run that decided something is listed below with its record. Times
are at SS with 5% OCV and the uncertainty in, from the run's own report.
Hold before the clock tree is with ideal clocks. A dash means that the
stage was not reached. The DRC of an unfinished detailed route (run T15)
is its count at the last iteration reported (runs T15 and T19); from
commit 49e8059 the detailed route stage stops after iteration 10 (run
T28). Run T16's sign-off row is a run with ``--only
layout,timing,lvs,logic`` on the routed database before its routed repair. Run T28's sign-off row is a run
with ``--only timing`` on its final database. Runs marked "tree" were made
from uncommitted files that the next commit holds.

====  ======  ==========  =========  ========  =========  =========  ==========  =====  ===========  ============================
Run   Level   Stage       Commit     WNS (ps)  TNS (ps)   Hold (ps)  Overflow    DRC    Cell (um2)   Record
====  ======  ==========  =========  ========  =========  =========  ==========  =====  ===========  ============================
S01   slice   placement   tree       -431.8    -22,499.3  +2.1       \-          \-     1,961.9      slice_s01_adder_map.rst
S02   slice   placement   tree       -115.2    -23,648.0  +0.8       \-          \-     \-           slice_s02_threshold.rst
S03   slice   placement   tree       +4.2      0          +2.9       0 (trial)   \-     1,947.2      slice_s02_threshold.rst
S04   slice   placement   3342795    +36.8     0          -1.4       \-          \-     2,424.8      slice_s04_sizing.rst
S05   slice   placement   a203c58    +32.5     0          -1.8       \-          \-     2,423.4      slice_s04_sizing.rst
S06   slice   sign-off    0c710cd    +25.2     0          +4.6       0           0      2,612.8      slice_s06_routed.rst
S07   slice   clock tree  2559d8a    \-        \-         \-         \-          \-     \-           slice_s08_review_rtl.rst
S08   slice   sign-off    dca8333    +27.4     0          +2.5       0           0      2,703.7      slice_s08_review_rtl.rst
T01   top     placement   tree       -159.1    -9,012.9   -1.9       \-          \-     \-           top_t01_scan_enable.rst
T02   top     placement   tree       +26.0     0          +15.3      \-          \-     4,209.3      top_t01_scan_enable.rst
T03   top     placement   5f85d3d    +22.1     0          +14.9      \-          \-     \-           top_t01_scan_enable.rst
T04   top     global rt.  707204a    -122.0    -1,542.6   -42.5      0           \-     5,177        top_t04_clock_tree.rst
T05   top     sign-off    707204a    -194.7    -6,096     -43.0      0           \-     5,040        top_t05_routed.rst
T06   top     clock tree  dca8333    +19.8     0          -108.2     \-          \-     5,082        top_t06_review_rtl.rst
T06   top     global rt.  dca8333    -0.4      -0.4       -131.5     0           \-     5,173        top_t06_review_rtl.rst
T06   top     lvs wells   781bbfc    \-        \-         \-         \-          \-     \-           top_t06_lvs_wells.rst
E00   top     ECO trial   1efdc70    -24.2     -24.2      -131.5     8,129       \-     \-           top_e00_eco_trial.rst
T07   top     clock tree  09e5854    -18.8     -51.6      -13.4      \-          \-     4,950        top_t07_clock_tree.rst
E01   slice   sign-off    bb467aa    +27.4     0          +2.5       0           0      2,703.7      eco_e01_slice.rst
S09   slice   sign-off    bb467aa    +27.4     0          +2.5       0           0      2,703.7      eco_e01_slice.rst
T08   top     clock tree  b2bd22d    -2.3      -2.3       -20.9      \-          \-     5,090        top_t08_designed_tree.rst
T09   top     clock tree  986dc85    -22.3     -62.3      -31.5      \-          \-     \-           top_t09_gate_taps.rst
T09   top     global rt.  986dc85    -101.7    -1,133.9   -10.7      0           \-     \-           top_t09_gate_taps.rst
T10   top     global rt.  482bf8f    +4.9      0          -13.2      0           \-     \-           top_t10_resistance_aware.rst
T10   top     routed      ab0ccd4    -166.7    -44,494.2  -26.0      0           1      \-           top_t10_resistance_aware.rst
T10   top     route ECO   ab0ccd4    -23.5     -23.5      +5.0       \-          \-     \-           top_t10_resistance_aware.rst
T11   top     global rt.  5b5f8f2    -30.9     -69.9      -3.3       0           \-     \-           top_t11_measured_capacitance.rst
T12   top     clock tree  0c3110d    +20.4     0          -35.5      \-          \-     \-           top_t12_agent_registers.rst
T13   top     route ECO   2a3e42a    \-        \-         \-         \-          \-     \-           top_t13_routed_repair.rst
T12   top     global rt.  24b8776    -53.7     -4,419.2   -37.5      0           \-     \-           top_t12_agent_registers.rst
T14   top     route ECO   tree       -3,197.4  -2.8e6     -1,950.3   \-          0      \-           top_t14_reroute_trial.rst
T15   top     global rt.  13b5d7b    -2.4      -2.4       -2.1       0           \-     \-           top_t15_tree_held.rst
T15   top     det. rt.    13b5d7b    \-        \-         \-         \-          107    \-           top_t15_tree_held.rst
T16   top     clock tree  cf04cc8    +22.0     0          -47.1      \-          \-     \-           top_t16_density.rst
T16   top     global rt.  cf04cc8    -31.4     -390.8     +3.0       0           \-     \-           top_t16_density.rst
T16   top     det. rt.    e37c860    \-        \-         \-         \-          0      \-           top_t16_density.rst
T16   top     routed      e37c860    -120.8    -9,159.2   -27.3      \-          0      \-           top_t16_density.rst
T16   top     route ECO   e37c860    \-        \-         \-         \-          \-     \-           top_t16_density.rst
T16   top     sign-off    e37c860    -120.8    -9,159     -42.1      \-          \-     5,101        top_t16_density.rst
T17   top     tree trial  079a8d4    \-        \-         \-         \-          \-     \-           top_t17_tree_trial.rst
T18   top     grid probe  f5383c1    \-        \-         \-         \-          \-     \-           top_t18_grid_pitch.rst
S10   slice   sign-off    f5383c1    +27.4     0          +2.5       0           0      2,703.7      slice_s10_rebuilt.rst
T19   top     clock tree  f5383c1    +22.7     0          -29.8      \-          \-     \-           top_t19_rebuilt.rst
T19   top     global rt.  f5383c1    -54.3     -482.2     -12.5      0           \-     \-           top_t19_rebuilt.rst
T19   top     det. rt.    f5383c1    \-        \-         \-         \-          2,926  \-           top_t19_rebuilt.rst
S11   slice   sign-off    171f4a2    +27.4     0          +2.5       0           0      2,703.7      slice_s11_rebuilt.rst
T20   top     tree stop   171f4a2    \-        \-         \-         \-          \-     \-           top_t20_gate_taps.rst
T20   top     tree table  728e2f4    \-        \-         \-         0           \-     \-           top_t20_gate_taps.rst
T21   top     clock tree  afe87b7    +24.4     0          -36.3      \-          \-     5,132        top_t21_global_route.rst
T21   top     global rt.  afe87b7    -866.4    -3.6e5     -9.9       0           \-     5,312        top_t21_global_route.rst
T22   slice   reroute     171f4a2    \-        \-         \-         \-          \-     \-           top_t22_incremental_reroute.rst
T23   top     fresh GR    afe87b7    \-        \-         \-         147         \-     \-           top_t23_fresh_reroute.rst
T24   top     global rt.  90900be    +1.1      0          -20.2      0           \-     5,279        top_t24_held_incremental.rst
T25   top     clock tree  139a9d0    +22.0     0          -6.4       \-          \-     5,136        top_t25_trace_leaves.rst
T25   top     global rt.  139a9d0    +5.1      0          +10.2      0           \-     5,289        top_t25_trace_leaves.rst
S12   slice   sign-off    6dfb54c    +28.7     0          +3.2       0           0      2,709.5      slice_s12_repaired.rst
T26   top     clock tree  6dfb54c    +22.2     0          -30.3      \-          \-     5,219        top_t26_repaired_rtl.rst
T26   top     global rt.  6dfb54c    -1.5      -1.5       +9.3       0           \-     5,336        top_t26_repaired_rtl.rst
T26   top     det. rt.    6dfb54c    \-        \-         \-         \-          2,663  \-           top_t26_repaired_rtl.rst
E02   slice   sign-off    9638e74    +28.7     0          +3.2       0           0      2,709.5      eco_e02_slice.rst
T27   top     DRT probe   023c6db    \-        \-         \-         \-          4      \-           top_t27_spacing_rule.rst
T27   top     clock tree  023c6db    +21.8     0          +8.3       \-          \-     5,243        top_t27_spacing_rule.rst
T27   top     global rt.  023c6db    -32.2     -156.4     +0.5       0           \-     5,367        top_t27_spacing_rule.rst
T27   top     det. rt.    023c6db    \-        \-         \-         \-          2      \-           top_t27_spacing_rule.rst
T28   top     clock tree  d3a0173    +23.0     0          -19.8      \-          \-     5,212        top_t28_north_feed.rst
T28   top     global rt.  d3a0173    +5.2      0          +10.0      0           \-     5,330        top_t28_north_feed.rst
T28   top     det. rt.    49e8059    \-        \-         \-         \-          205    \-           top_t28_north_feed.rst
T28   top     route ECO   49e8059    -635.7    -24,503.3  +4.9       0           0      5,354        top_t28_north_feed.rst
T28   top     sign-off    49e8059    -635.7    -24,503    -12.7      \-          \-     \-           top_t28_north_feed.rst
====  ======  ==========  =========  ========  =========  =========  ==========  =====  ===========  ============================
