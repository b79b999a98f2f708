.. ===========================================================================
.. top_t06_review_rtl.rst: top rebuilt on the changed RTL to global route
.. ===========================================================================

==============================================
Run T06: Top on the Changed RTL
==============================================

Run T06 rebuilt the top from synthesis on the RTL of commit bdcbbdd and
the slice views of run S08, on 8 threads (flow of commit dca8333). It
carries three fixes for misses of run T05:

* Every constant pin gets a tie cell of its own at the repair stage.
  Synthesis had left one tie cell for pins across the die, and its net
  had 4.5 ns of slew. The stage now reports ``tie cells: 63, one at each
  constant pin``.
* The repeaters of streams 2 and 3 are named without brackets
  (``trace2_data_66_repeater``), which extraction matches.
* Each configuration register's clock gate takes its enable from a flop
  beside it, so the decoded enable no longer runs to a gate whose clock
  arrives early.

Repair at placement met setup by 30.2 ps with ideal clocks. The tree
stage took 89 min, of which repair was most, while other jobs shared the
machine. Its figures, on placement parasitics, are listed below.

=============================  ============  ============
Figure                         Before        After
                               repair        repair
=============================  ============  ============
Setup WNS, SS (ps)             -522.1        +19.8
Hold WNS, FF (ps)              -154.9        -108.2
Hold buffers                   \-            3,469
Cell area (um2)                \-            5,082
=============================  ============  ============

The remaining hold misses are 191 endpoints at FF, 174 of them the
stream input registers beside the router. Their clock leaf is fed
through two long-wire buffers that the tree builder added
(``wire17354`` and ``wire17353``, 104 ps at FF), so they are clocked
150 ps after the register that the port delays refer to:

.. code-block:: text

   258.2 ^ u_agent1.issue_data[18]$_SDFF_PN0_/CLK   (reference register)
   340.8 ^ wire17353/Y (BUFx16f_ASAP7_75t_SL)
   408.3 ^ u_router.g_stream[1].u_stream.input_data[0]$_DFF_P_/CLK
   -123.2  slack (VIOLATED)

The nets from the pins to these registers are kept from repair, so hold
buffers cannot go there, and the same late leaf puts the stream input
registers 176 ps after the mean clock arrival at SS. Of 1,124 registers
on port paths, 346 lie more than 55.6 ps from the mean, from the west
agents at -84 ps to the stream input registers at +177 ps. A test build
of the previous RTL on the same flow (views of the previous slice from
its global route) had 49 over, with the east agents at +85 ps. The
stream port cells are fixed in one cluster at the centre, and the tree
builder reaches that cluster late. The next change is a clock leaf of
their own beside the cluster, built like the slices' tree, and a pass
that brings the agents' port registers to the mean.

Global routing on this database (47 min) left no overflow, with the same
layer adjustments as run T04. Its figures, on global-route parasitics,
are listed below.

=============================  ============
Figure                         Global route
=============================  ============
Setup WNS, SS (ps)             -0.41
Setup TNS, SS (ps)             -0.41
Hold WNS, FF (ps)              -131.5
Hold buffers added             4
Overflow                       0
Signal wire (um)               644,796
Cell area (um2)                5,173
=============================  ============

Hold repair found 932 endpoints and gave up (RSZ-0064) after 4 buffers,
because the worst misses sit on the stream input nets that are kept from
repair. Detailed routing was not started, since hold is far from met and
its cause lies in the tree. The post-route repair stage (14_route_eco)
has not run yet.
