.. ===========================================================================
.. top_t12_agent_registers.rst: agents' configuration registers at their stops
.. ===========================================================================

=====================================================
Run T12: Agents' Configuration Registers at Their Stops
=====================================================

Run T12 took the top from its scan stage (stages 01 to 06 unchanged)
through placement and the clock tree stage, on 8 threads, in a second
work tree of commit 0c3110d (then a branch, since merged into main): the
placement change, and the global route stage's layer capacitance taken
from ``estimate_rc.tcl``. The placement stage packs each agent's 75
configuration registers (``u_registers.g_agent[N]``: control, mix and
seed) over the agent's stop with the agent's own registers, 303 a stop
in the same 16 um window, because in run T11 they lay halfway to the
centre and pulled the gates between them and the agent's ready port
with them (``req7_ready`` -30.9 ps at global route, run T11). The
stage databases were then copied into the main build, where make finds
them up to date for commit 0c3110d.

The global route stage was started in the main build (commit 0c3110d,
8 threads) and had not finished when the session ended.

Placement
=========

================================  ==============  ==============
Configuration registers, median   Run T11 (T09)   Run T12
================================  ==============  ==============
Agent 0 (stop at 49 um)           x 290 um        x 46 um
Agent 3 (stop at 344 um)          x 321 um        x 341 um
Agent 4 (stop at 442 um)          x 467 um        x 439 um
Agent 7 (stop at 737 um)          x 485 um        x 734 um
================================  ==============  ==============

Clock tree stage
================

Figures from the stage's own report and, for the ready ports, from the
same timing script run on both tree stage databases (placement
estimates, the ECO's port budgets that repair works to):

====================================  ==============  ==============
Figure (clock tree stage)             Run T09/T11     Run T12
====================================  ==============  ==============
Setup WNS, stage report (ps)          -22.3           +20.4
Setup TNS, stage report (ps)          -62.3           0
Hold WNS, stage report (ps)           -31.5           -35.5
Hold buffers added                    881             612
Worst ready port path (ps)            -30.2 (req7)    +94.6 (req1)
``req7_ready`` path (ps)              -30.2           +137.9
Ring node read data, max delay (ps)   +38.9           +29.2
Top registers at SS, min to max (ps)  505.5 to 577.4  512.2 to 562.8
Top registers at FF, min to max (ps)  305.6 to 371.1  309.7 to 347.2
Level means at SS, top / slice (ps)   540.8 / 543.1   543.8 / 543.6
Level means at FF, top / slice (ps)   326.4 / 324.5   327.5 / 324.7
====================================  ==============  ==============

Every ready port path now has at least 94 ps. The worst setup path at
the tree stage is the arbiter's event data (``u_router.u_arbiter
.evt_data[65]``, +20.4 ps). The ring node's read data, which gathers the
configuration registers, lost 9.7 ps with the registers at the stops
and keeps +29.2 ps against its maximum delay. The top's registers lie
within 32 ps of the top's mean at SS and 20 ps at FF (40 ps share),
against 37 and 45 ps in run T09, since the agents' configuration
registers now hang from their own column taps.
