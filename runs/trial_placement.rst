.. ============================================================================
.. trial_placement.rst
.. First full-size placement and the choice of COMPARE_CELLS
.. ============================================================================

==================================
Run 1 to 3: Trial Placement
==================================

1 Runs 1 and 2: sizing
======================

Run 1 synthesized and placed both levels with ``COMPARE_CELLS`` at 16. The
partition came to 21,526 cells, about 13% over the planned 19,000. Trial
synthesis of the partition alone at other sizes gave the counts below.

=============  =========  ==========
Cells          Cells a    Area
a partition    partition  (um2)
=============  =========  ==========
13             17,806     167,892
14             19,033     178,419
16             21,526     200,796
=============  =========  ==========

Run 2 took 14, the nearest to 19,000. A partition still has more than the 7
busy cells that one refill a cycle needs, because the refill loop of the
farthest partition is 7 cycles. The top came to 14,294 cells against its
estimate of 19,000. Nothing was added to close that gap, because every cell
must serve the function. Both levels then placed at 57.6% (partition) and
54.0% (top) with positive slack at the slow corner, within the 5% of the
period that the trial allowed.

2 Run 3: the top clock tree
===========================

The flat timing script of run 3 first ran on the stock top tree and found the
partitions' registers clocked 2.3 ns after the top's at the slow corner,
because the partition views had been written with an ideal clock and showed
no internal latency. The flat run reported these lines.

::

   FAIL  setup   wns -1.248 ns, tns -42.8 ns, 58 endpoints below 0
   FAIL  hold    wns -1.196 ns (ss), -0.498 ns (ff)
   FAIL  skew    2.467 ns at ss, 0.907 ns at ff

The partition views are now written with the tree propagated, and the top's
clock trunk runs from the southeast pin to a root placed by a latency model,
with a matched branch to the four partition pins. The flat figures at the
clock tree stage, with placement parasitics, became the following.

=========================  ============  ============
Figure                     Stock tree    Matched tree
=========================  ============  ============
Setup WNS, ss, func        -1.248 ns     +0.490 ns
Hold WNS, ff, func         -0.498 ns     +0.139 ns
Insertion delay, ss        6.01 ns       4.76 ns
Skew, ss                   2.467 ns      0.125 ns
=========================  ============  ============

3 Not checked
=============

These runs have no routing and no extracted parasitics, so every slack above
is an estimate. Scan was not yet stitched.
