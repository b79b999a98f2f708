.. ===========================================================================
.. slice_s06_routed.rst: slice clock trees, routing and first sign-off
.. ===========================================================================

==============================================
Run S06: Slice Clock Trees, Routing and GDS
==============================================

Run S06 took the placed slice of S05 through the clock trees, global and
detailed routing, filler and GDS (commit 7028fa1, 8 threads), and then
through a full sign-off run. The register files' clock pins were taken off
before the tree was built, and each macro was fed from the port by its own
BUFx12f. In the slow view the register files are clocked 45 ps after the
port and the registers 235 ps after it, and in the fast view 22 ps and
123 ps, so the write paths cover the files' 50 ps hold without a hold
buffer at any macro pin.

The tree builder placed the 69 clock gates on a branch of their own ahead
of the registers. Their enables then lost the gated subtrees' latency, and
the worst setup path before repair was a gate's enable:

.. code-block:: text

   0*  | -136.240 | -2421.9 | 472 | u_counters.g_counter\[1\].u_gate.u_icg/ENA
   final | 20.922 |     0.0 |   0 | u_counters.g_counter\[2\].u_gate.u_icg/ENA

Repair met setup by resizing 40 cells. Hold repair after the tree added
1,479 buffers (3% of the cell area), and 31 more after global routing.
Their loads were port input buffers (295), scan inputs of the next chain
stage (369) and data inputs (276). Port inputs need them because their
minimum delay of 0 counts from the registers' mean clock arrival, and the
gated registers are clocked later than that mean.

Global routing had no overflow, with M2 at 41% and M3 at 39% of their
tracks. Detailed routing took 58 minutes and ten iterations from 6,025
violations to none. Most of the early markers were end-of-line keep-outs
on M2.

=====================================  ============  ===========
Figure                                 Global route  Sign-off
=====================================  ============  ===========
Setup slack, func SS (ps)              +15.7         +25.2
Hold slack, FF (ps)                    +10.0         +4.6
Setup slack, shift SS (ns)             \-            +0.310
Clock skew (ps)                        \-            43.8
Clock latency (ps)                     \-            335.8
Port skew (ps)                         \-            20.2
Router violations                      \-            0
DRC markers beyond a stock block       \-            0
Static drop, worst rail                \-            0.56%
Utilisation                            \-            62.4%
=====================================  ============  ===========

The sign-off run failed on two items only. Its crossings check found the
ring node's handshake and the static slice number unlisted, and its record
check found no row in ``runs/signoff.csv``. The crossings were then listed
in ``signoff/shadow_slice.toml`` (commit 0c710cd) and the run repeated with
``--record``. The final netlist of this run's first attempt joined
``scan_out[0]`` to the tie net that synthesis had named after it, which
the structure check caught as a fight, and the final stage now renames
such a net. The drop of 0.56% is within the slice's 1.0% share, so the
estimate of S04 no longer stands.

The repeated run, on the same database with the configuration of commit
0c710cd and ``--record``, ended in SIGNOFF PASS with 27 checks passed and
the rest not applicable. Its figures are the slice's rows of
``runs/signoff.csv``. The mutants check took 28 minutes of its 29.
