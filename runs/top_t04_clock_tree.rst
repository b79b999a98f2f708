.. ===========================================================================
.. top_t04_clock_tree.rst: top clock trees against the slices, global route
.. ===========================================================================

==================================================
Run T04: Top Clock Trees and Global Route
==================================================

Run T04 took the top from synthesis to global routing against the routed
slice's views (run S06), with the flow of commit 707204a and 8 threads.
Three things were found and changed on the way, each at the stage that
showed it.

The placed top, read with the kit's 320 ps transition limit on every pin,
had 146 trace input buffers at up to 657 ps of slew, all on streams 2 and
3, and slice inputs at up to 2.5 ns where one inverter drove a bus bit to
all eight slices. The slice views carry no transition limit, so repair had
not seen the second case. Both SDCs now set the limit on every pin, and
each input of streams 2 and 3 has a repeater halfway to its buffer.
Placement repair then added 3,442 buffers for slew and met setup by
30.2 ps with ideal clocks.

The stock clock tree balanced the slice pins to the slices' minimum clock
tree path, which is the register files' early branch (45 ps at SS), and
put 134 delay buffers into the top's trees:

.. code-block:: text

   REG core_clk ss n=4519 min=360.2 p5=595.9 mean=632.2 p95=692.1 max=722.2
   SLICE u_slice0/core_clk core_clk {ss 3.74e-10 ff 2.70e-10}

The clock tree stage now builds the top's trees without the slices, gives
the slice pins a binary tree of their own in the south band, and adds
delay stages on the earlier side until the slices' registers meet the
top's mean arrival at SS (top_implementation.rst, section 6):

.. code-block:: text

   cts: core_clk top registers 460.0 ps, slice registers 460.4 ps after 3 delay stages
   cts: ring_clk top registers 475.7 ps, slice registers 480.8 ps after 14 delay stages

Repair after the tree met setup at +21.4 ps but left hold at -73.2 ps on
scan inputs, where it gave up after 132 buffers (RSZ-0064). Global
routing with the stock 25% held back overflowed by 99 across the trace
cluster at x = 380 um (scratch run, 35 minutes, 50 iterations). With 10%
held back on M3 to M7 and 20% on M2, and ``scan_en`` freed for hold
repair, it routed with no overflow. The repair at global route added 194
slew buffers and 2,249 hold buffers.

=============================  ===========  ===========  ===========
Figure                         Placement    Clock tree   Global route
=============================  ===========  ===========  ===========
Setup WNS, SS (ps)             +30.2        +21.4        -122.0
Setup TNS, SS (ps)             0            0            -1,542.6
Hold WNS, FF (ps)              \-           -73.2        -42.5
Overflow                       \-           \-           0
Cell area (um2)                4,552        4,979        5,177
=============================  ===========  ===========  ===========

The setup paths that fail at global route are the enables of the clock
gates of the agents' configuration registers (``u_registers``), which
lose the latency of the gated subtree:

.. code-block:: text

   u_registers.g_agent[4].u_control.u_gate.u_icg/ENA  -69.02
   u_registers.g_agent[4].u_seed.u_gate.u_icg/ENA     -68.79
   u_agent0.u_flit_gate.u_icg/ENA                     -28.55

(figures of a report on the global-route database with placement
parasitics). Cell areas leave out the eight slices (50,948 um2). The remaining hold misses are scan inputs of the router's
stream queues and arbiter. Both go on to detailed routing as they stand,
so that the sign-off run lists every miss.
