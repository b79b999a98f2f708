.. ===========================================================================
.. top_t19_rebuilt.rst: the top of commit f5383c1 from an empty build folder
.. ===========================================================================

==================================================
Run T19: The Top from an Empty Build Folder
==================================================

Run T19 is the whole top flow of commit f5383c1 from synthesis, with an
empty build folder on a new machine (Debian 13, the same kit and flow),
on the slice views of run S10: ``make top-route-global TOP_THREADS=8``,
then the detailed route stage at 14 threads. It is the first whole run
of the grid's 5.4 um M7 pitch (run T18), of the tree's wide, spaced nets
above the leaves and its Vt step (commit 079a8d4), and of the clock
gate limit of 16 registers (commit b3078bb).

Stage times
===========

================  ==========  =======
Stage             Time (s)    Threads
================  ==========  =======
01_synth          31          8
05_pdn            68          8
07_place_global   295         8
09_resize         177         8
11_cts            2,476       8
12_route_global   1,701       8
================  ==========  =======

The tree stage's placement-estimate table before its first global route
gives the same figures as run T18's log on the machine before (core_clk
543.3 ps at SS for the top's registers against 545.0 ps for the slices'
flops, ring_clk 551.0 against 542.3 ps, 152 nets at twice the width and
spacing).

Clock trees
===========

The trim on global routes kept core_clk's chains as built (+0 stages,
last stage BUFx2 RVT, LVT tree stages): level offset +1.0 ps at SS and
+1.0 ps at FF. ring_clk kept +0 stages with RVT leaves: +7.0 ps at SS
and -6.4 ps at FF. The table below is the stage's, on global routes of
the whole design routed again after the trim, before repair (ps):

========  =======================  =====  =======  ======  ======  =======  ======  ======
Clock     Group                    Count  SS mean  SS min  SS max  FF mean  FF min  FF max
========  =======================  =====  =======  ======  ======  =======  ======  ======
core_clk  west agents              899    541.8    518.0   568.2   317.2    302.7   338.1
core_clk  east agents              900    535.8    514.1   555.3   310.9    298.0   322.7
core_clk  router and streams       1539   551.3    511.2   560.9   312.5    289.3   334.6
core_clk  other top registers      1199   528.0    468.5   565.4   308.6    266.0   337.6
core_clk  all top registers        4537   540.2    468.5   568.2   312.1    266.0   338.1
core_clk  slice flops (mean)       8      542.8    541.8   543.8   314.4    313.7   315.1
ring_clk  all top registers        105    473.5    469.1   485.6   300.8    298.3   305.8
ring_clk  slice flops (mean)       8      481.1    480.7   481.6   294.5    294.1   294.9
========  =======================  =====  =======  ======  ======  =======  ======  ======

core_clk's level means lie 2.6 ps (SS) and 2.3 ps (FF) apart, against
8.4 ps and 1.2 ps on run T16's routed database. The top's registers
still spread over 99.7 ps at SS, and the early end (468.5 ps, 71.7 ps
before the mean, where 40 ps is allowed) is in the group of other top
registers, not in the agents or the router; which registers they are
is not yet read. The agents' groups lie within 28 ps of the mean.

Global route
============

The global route stage routed with no overflow after 14 extra
iterations. On its estimates (SS, 5% OCV): before repair setup
-128.5 ps and hold -33.3 ps; the slew and capacitance repair put 458
buffers on 294 nets, setup repair 123 buffers (+10.1 ps on its own
estimate, with 548 cells resized), hold repair 252 buffers. After the
incremental reroute of the repaired nets the stage reads setup
-54.3 ps (TNS -482.2 ps) and hold -12.5 ps, against -31.4 ps and
+3.0 ps for run T16 at the same stage; the routed repair stage takes
the remaining setup and hold on routed parasitics.

The early end of the top's registers
====================================

The registers clocked earliest at the global route stage (placement
estimates, a scratch query of its database) are the configuration
registers behind the configuration clock gates, 16 to a gate: on
global routes ``u_registers.g_agent[5].u_seed`` from 469.1 ps at SS
and ``u_registers.u_age_limit`` from 472.4 ps, 120 registers in all
before 490 ps, each in the north band. Such a gate drives its
registers itself and hung on a gate tap beside its column's tap, on the
tap's input: a gate tap and the gate stand for the tap, the band buffer
and the leaf buffer of the other registers, one stage fewer, which the
gate's own delay was meant to make up and does not.

The tree stage now hangs the gate taps on the tap's output, so that a
gate stands where a leaf buffer stands. A probe of the tree stage's
first part (built and balanced on M5 estimates, the stage's own table
on placement estimates; a truncated copy of the stage, not saved) on
this run's placed database:

==========================  ===============  ===============
core_clk at SS (ps)         Gate taps on     Gate taps on
                            the tap's input  the tap's output
==========================  ===============  ===============
all top registers, mean     543.3            537.7
other top registers, min    475.2            501.1
router and streams, min     500.8            490.7
all top registers, min      475.2            490.7
all top registers, max      579.7            572.3
slice flops, mean           545.0            545.0
==========================  ===============  ===============

The configuration registers come 36.6 ps before the mean in place of
68.1 ps; the top's spread on these estimates is 81.6 ps in place of
104.5 ps, and the early end is now in the router group (47.0 ps before
the mean). Neither figure is yet on global routes, and no whole run has
used the change.

In the same probe the early end moved to the router's south band
registers (``u_router.u_arbiter.evt_data``, leaves of the south bands
of columns 1, 5 and 6, from 490.7 ps), which the stage's trim on M5
estimates set against a mean 5.6 ps earlier than before; they were at
500.8 ps in run T19's own table. That is not the gates' change and is
read again on global routes in the next run.

Detailed route
==============

The detailed route stage (14 threads) started at the global route's
database and was stopped with its session in its 7th iteration, after
violation counts of 34,086, 12,703, 11,829, 5,220, 3,938, 3,325 and
2,926 at the ends of iterations 0 to 6 (about 4 to 7 minutes each). No
routed database of this run was kept, and the routed repair stage, the
final stage and the top's sign-off did not run.
