.. ============================================================================
.. eco1.rst
.. Runs 16 and 17: ECO 1 and release 1.1
.. ============================================================================

=================================================
Runs 16 and 17: ECO 1, Restart at the First Entry
=================================================

1 Cause
=======

Release 1.0 left a stopped queue's read index and wrapped bit where its last
issued refill put them, and a refill that a run clear discarded had already
advanced the index. A queue stopped with a refill in flight and started
again skipped that descriptor. ECO 1 returns the index to the queue's base
and clears the wrapped bit at the edge where the run bit of a stopped queue
is set, as the interface first stated (Timing Unit Interface Specification,
section 5.2). The change lies in the queue table alone.

2 Build
=======

Run 16 rebuilt release 1.0 in a fresh build folder with ``make final
abstract handoff feeds``, then ran ``make eco1 eco1-views handoff-eco1``,
the sign-off command on ``signoff/timing_unit_eco1.toml`` (every check but
coverage and mutants, which the testbench runs below cover) and ``make
measure-eco1``. Release 1.0's stage reports came out identical to run 14's.

The ECO script read release 1.0's routed top, found the 56 queue entries by
their register names and added ten gates to each: an ``and2b`` that is high
where the run bit's next value is 1 and the run bit is 0, eight ``mux2``
cells that give the index register the base address then, and an ``and2b``
that clears the wrapped bit's next value. Each gate was put at its register
and legalized with every release cell locked. Its own summary
(build/timing_unit_eco1/eco/eco1.txt) reads:

.. code-block:: text

   queue entries found         56
   gates added                 560
   nets rerouted               1624
   router drc violations       0
   after routing               setup -0.552 ns  hold 0.130 ns
   repair round 1               92 cells  setup 0.092 ns  hold 0.132 ns  drc 0
   release cells moved         0

The first routed result missed setup by 0.552 ns at 108 index registers.
The index multiplexer sits at the end of the refill advance path (pick
register, increment of the index, wrap compare), which is the top's longest
path, and in release 1.0 its 0.53 ns of multiplexer delay was not there.
Repair on sign-off's parasitics, with every release cell held, upsized 240
of the new gates and added 92 buffers, and setup then held by 0.092 ns. The
whole script took 75 s on 8 threads.

A first equivalence run failed on 1,008 registers, the bank, base and last
address of every entry. The RTL patch had put the restart ahead of the
queue write in the process that also loads those fields, so for a restart
and a queue write in one cycle (which the host interface never issues) the
patched RTL kept the fields that the ECO netlist loaded. The patch now gives
the index and the wrapped bit a process of their own, and equivalence
passes with the other fields as in release 1.0.

3 Results
=========

The ECO's figures against release 1.0 are listed below. Release 1.0's come
from run 14, the ECO's from run 16. Flat figures are across both levels with
extracted parasitics, and sign-off's are the top's own.

==================================  ==================  ==================
Figure                              Release 1.0         ECO 1
==================================  ==================  ==================
Placed cells (sign-off)             18,724              19,379
Cell area, sign-off                 212,653 um2         219,637 um2
Utilization                         54.4%               54.5%
Setup, flat, ss, ``func``           +0.215 ns           +0.092 ns
Setup, flat, ss, ``shift``          +1.613 ns           +1.613 ns
Hold, flat, ff, both modes          +0.100 ns           +0.100 ns
TNS, setup and hold, both modes     0                   0
Setup, top sign-off, ss             +0.219 ns           +0.092 ns
Hold, top sign-off, ff              +0.129 ns           +0.132 ns
Hold buffers, top                   0.94%               0.91%
Clock insertion delay, ss           6.732 ns            6.749 ns
Clock skew, flat, ss / ff           0.543 / 0.194 ns    0.516 / 0.187 ns
Wire length, sign-off               2,247,748 um        2,310,989 um
Vias                                202,716             216,532
Power, workload run (run 17)        195.12 mW           195.25 mW
Static IR drop, top (run 17)        0.58%               0.58%
==================================  ==================  ==================

The clock tree is unchanged, and the small moves of skew and insertion delay
come from the coupling of the rerouted wires beside it. Run 16 judged power
and static IR drop without the partitions' own runs, whose power the top's
figures take in a whole ``make signoff``, so those two rows come from run
17, where release 1.0's top read the same 195.12 mW and 0.58% as in run 14.

Sign-off's frozen check compared the ECO's final layout with release 1.0's
routed top and passed all six items it keeps (ports, pins, pin order,
outline, clock tree and placement). Its figures are listed below, against
the goals of the ECO's configuration.

==================  =========  ========================================
Figure              Run 16     Goal
==================  =========  ========================================
``cells_added``     652        at most 660 (560 gates and repair)
``cells_moved``     0          0
``cells_removed``   0          0
``cells_resized``   0
``nets_rerouted``   4,010
==================  =========  ========================================

More nets were rerouted than the script touched (1,624), because the router
also moves the wires of neighbouring nets where it makes room.

4 Tests of the Change
=====================

The patched corner testbench adds three runs (``restart``, ``restart_wrap``
and ``run_set``), described in the Timing Unit Verification Plan, section 6.
Each was run on release 1.0's RTL and on the patched RTL. On release 1.0
every one failed, as the lines below show (first lines of each):

.. code-block:: text

   === +test=restart on release 1.0 RTL: FAIL
   ERROR edge 706: offset -6 gap 0: pulses 10+5 18+7 after the restart, widths 4 20 5 7 of entries 0 to 3 expected
   BENCH FAIL: 78 errors, first shown above
   === +test=restart_wrap on release 1.0 RTL: FAIL
   ERROR edge 3658: round 0: index 0 wrapped 1 run 1 after the restart, index 0 wrapped 0 run 1 expected
   BENCH FAIL: 9 errors, first shown above
   === +test=run_set on release 1.0 RTL: FAIL
   ERROR edge 338: read 4 edges after the restart header: index 1 wrapped 1 run 1, index 0 wrapped 0 run 1 expected
   BENCH FAIL: 61 errors, first shown above

On the patched RTL all three ended with BENCH PASS. In ``restart`` the
queue's entries pulsed for 4, 20, 5 and 7 cycles after each restart, entry
0 first (``10+4 17+20 40+5 48+7``), where release 1.0 began at entry 2
(``10+5 18+7``). The main testbench's collision run now restarts its queue
without a queue write and fails on release 1.0 in the same way.

``make eco1-mutants`` applied each of 14 one-point mutants of the restart
logic to the patched RTL and ran the restart runs on it. All 14 were caught
(``14 mutants: 14 caught, 0 survived, 0 not built``, 34 s on 8 threads), and
an empty mutant was reported as a survivor, which fails the target.

5 Run 17
========

Run 17 was ``make signoff`` from a clean checkout of commit 21dce02, with
``build/`` linked to an empty folder. It rebuilt release 1.0 and ECO 1 from
synthesis to GDS with their hand-off views, ran the sign-off command on the
three configurations in order with ``--record``, and then every measurement
of the project's own on release 1.0's layout and again on the ECO's, with
the scan shift simulation, equivalence checking, the floorplan check and
``make eco1-mutants``. It ended with exit code 0 after 64 minutes. The
verdicts are listed below.

======================  ==============================
Configuration           ``make signoff`` (run 17)
======================  ==============================
``compare_partition``   SIGNOFF PASS, 28 checks
``timing_unit``         SIGNOFF PASS, 30 checks
``timing_unit_eco1``    SIGNOFF PASS, 31 checks
======================  ==============================

Release 1.0's figures repeated run 14's (flat setup +0.215 ns, hold +0.100
ns, skew 0.543 ns, top cell area 212,653 um2), and the ECO's repeated run
16's in every row of the table in section 3. The ECO's coverage reached 99.5%
of lines and 99.2% of branches (99.0% with the main testbench alone), and
its mutant check caught 30 of 30 and 20 of 20. ``make eco1-mutants`` caught 14
of 14. The continuous integration command (``bash .ci/run``) passed on a
clean clone of the same commit with an empty home folder in 22.5 minutes.

The sign-off command's release run on run 17's database (``signoff run
signoff/timing_unit_eco1.toml --release``) gave SIGNOFF PASS with 32 checks
in 15 minutes. It counts the main testbench alone, which caught 28 of 30
drawn mutants and 19 of 20 control mutants. The survivors are the two stall
counter mutants, as in release 1.0, and one cell's restart condition with
the run bit stuck at 0, which the corner testbench's ``run_set`` catches:

.. code-block:: text

   survivor 3 (all): queue_table.sv:72: u_descriptor_store.u_queue_table.g_partition[2].g_cell[13].run_bit
   stuck at 0 in '!run_bit', in the logic of u_descriptor_store.u_queue_table.g_partition[2].g_cell[13].restart

6 What Was Not Run
==================

Run 16's own sign-off of the ECO left out coverage and mutants, and its LVS
and level checks failed there because the partition had no run of its own
in that build folder; run 17 ran all of them. The typical corner's Liberty
view of the ECO's top is not compared with flat timing, as for release 1.0.
The mutants of the restart logic were run in the project's simulator only.
