.. ===========================================================================
.. top_t24_held_incremental.rst: global route stage with held trace cells
.. ===========================================================================

==============================================================
Run T24: Global Route Stage with the Trace Port Cells Held
==============================================================

Run T24 ran the global route stage of commit 90900be (``make
top-route-global TOP_THREADS=8``) on run T21's tree stage database, so
its input and its first route are run T21's. It differs from run T21's
stage only in ``legalize_held``, which now keeps the 600 trace port
cells where they were fixed. The stage took 7,271 s (peak 3,170 MB),
against 9,221 s for run T21's.

Results
=======

Every legalization reported the same:

.. code-block:: text

   legalize_held: 542 clock tree cells held, 600 trace port cells held, 0 overlapping ones legalized

The steps read, on the stage's own estimates (SS, 5% OCV):

==============================================  ==========  =========  ==========
Step                                            Setup (ps)  Hold (ps)  Setup TNS
                                                                       (ps)
==============================================  ==========  =========  ==========
Before repair (run T21's route)                 -135.5      -94.6      \-
Slew repair (447 buffers), setup repair (144)   \-          -93.4      \-
Hold repair (36 buffers, scan_en free)          +1.1        -22.5      0
Legalized and routed incrementally              -13.0       -20.2      -39.9
Second setup repair (10 buffers, 11 resized)    +1.1        -20.2      0
==============================================  ==========  =========  ==========

With the port cells held, the incremental route after hold repair cost
14 ps of setup where run T21 lost 95 ps, and the second setup repair
recovered it. Setup is met on the global routes. Hold is not: hold
repair found 208 endpoints, inserted 36 buffers and stopped with
``[WARNING RSZ-0064] Unable to repair all hold checks within margin``.

Hold at the trace input registers
=================================

A scratch timing of the stage's database (its global routes, both
corners) gave the input registers of each stream (ps):

======  ==================  ==================  ==========  ==========
Stream  Clock, SS (mean     Clock, FF (mean     Hold, SS    Hold, FF
        544.6)              314.3)
======  ==================  ==================  ==========  ==========
0       571.5               323.4               -16.2       -20.2
1       570.5               323.2               0.0         -9.5
2       572.1               323.2               +27.9       +24.2
3       571.4               322.2               +68.8       +61.8
======  ==================  ==================  ==========  ==========

Streams 2 and 3 reach the cluster over 300 um of pin wire and a
repeater, and keep their hold. Streams 0 and 1 enter over short wires,
and their registers are clocked 26 to 27 ps after the top's mean at SS
and 9 ps at FF from the centre's full leaves (19 or 20 registers each,
56 to 60 ps of leaf delay at SS against 34 ps for the columns' light
leaves). The worst, ``u_router.g_stream[0].u_stream.input_data[70]``,
has three hold buffers and still -20.2 ps at FF, with 293.8 ps of
setup slack. The tightest setup path of the stage is stream 1's
``trace1_data[24]``: its pin net carries 65.8 fF at SS (332 ps), so that
endpoint leaves no room for a hold buffer. Its guide runs 390 um for the
100 um from its pin (x 487 um) to its port buffer (x 383 um): from the
cluster up over ``u_slice4`` on M5 to the north band at y 104 um, east
along that band to x 474 um, and down over ``u_slice5`` on M3 to the pin.

The south band, below the slices (y 0 to 20.9 um), is nearly full
there. The table gives the nets whose horizontal guides cross a line
across the band, against the band's tracks after the global route
adjustments (429 on M2, 391 on M4, 294 on M6):

======  ====  ====  ====  =====
x (um)  M2    M4    M6    Total
======  ====  ====  ====  =====
300     36    125   158   319
360     167   319   251   737
420     213   352   265   830
440     163   271   223   657
480     141   141   123   405
540     44    65    81    190
======  ====  ====  ====  =====

The plan's estimate for the band's busiest cross-section was about 400
wires. Between x 360 and 440 um, M4 and M6 are 80 to 90% used, and M2
also serves the cells' own pins there, so nets that the trace cluster's
neighbours cannot place in the band go round through the north band,
as in run T21.

Of the database's 1,066 hold buffers, 452 stand in the trace cluster (x 360 to 430 um, y 0 to 30 um). Its
densest bins, in the windows of streams 0 and 1 (x 373 to 393 um,
y 5 to 10 um), hold 69% and 83% of their area in cells and 20.5 pins per
square um, where run T21's final database had 88% and 82%.

Decision
========

The incremental routes with held port cells are kept. The hold misses
at streams 0 and 1 come from where their registers are clocked, so
commit 139a9d0 gives those registers light leaves of their own (at most
six registers) on the centre tap, outside the centre's balance, and the
tree stage is run again with it (run T25). The south band's horizontal
capacity at the centre is not changed yet; it bounds what any repair in
the trace cluster can add.

What was not checked
====================

The stage's database was not routed in detail. Why hold repair stopped
with 36 buffers, where run T21's inserted 757 on a different placement,
was not found.
