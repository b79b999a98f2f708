.. ===========================================================================
.. slice_s08_review_rtl.rst: slice rebuilt on the changed RTL
.. ===========================================================================

==============================================
Runs S07 and S08: Slice on the Changed RTL
==============================================

The slice was rebuilt from synthesis to GDS on the RTL of commit 1ebbfd8,
which adds the taken and expired marks to the in-flight table and drops
the expiry notice (design_review.rst, findings 11 and 13). Its ports and
outline are unchanged.

Run S07 also raised the hold margin of repair from 10 to 20 ps, to leave
room for the 4 to 6 ps by which hold inside a block reads worse in flat
timing at the top. Repair after the tree then stopped at its buffer limit:

.. code-block:: text

   final |  0 | 3301 | 0 | +6.5% | 11.701 | 0.000 | u_counters.completions[5]$_SDFF_PP0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

Most of the 1,878 endpoints were scan inputs a few ps under the margin.
The margin went back to 10 ps (commit 2e4a1f5), and run S08 went through
with 1,793 hold buffers after the tree and 59 at global route. Detailed
routing started from 5,839 violations and reached none in 58 min on 8
threads.

The sign-off run of S08 (configuration of commit dca8333, ``--record``)
gave SIGNOFF PASS with 27 checks. Its figures against run S06 on the old
RTL are listed below.

==========================  ============  ============
Figure                      S06           S08
==========================  ============  ============
Setup, SS (ps)              +25.2         +27.4
Hold, FF (ps)               +4.6          +2.5
Port register skew (ps)     20.2          23.8
Static drop (%)             0.56          0.64
Placed cells                16,595        17,435
Cell area (um2)             2,612.8       2,703.7
Utilization (%)             62.4          63.9
Lines, branches covered     301, 118      308, 121
Mutants caught              28/30, 19/20  26/30, 17/20
==========================  ============  ============

The worst hold is on an event input (``evt_data[1]`` to the ingress
register) at FF, against a minimum input delay of 0 from the mean clock
arrival. It leaves only 2.5 ps for the difference that flat timing at the
top shows, which has not been run on this slice yet. The mutants that
survived are a stuck ``entry_write`` of one entry, two stuck terms of the
expiry's own-record match (``expired_hit``), the row-known reset and a
synchronizer reset. The bench simulations took 47 s against an aim of
40 s.
