.. ============================================================================
.. verification.rst
.. Testbenches, runs and collision coverage of the timing unit
.. ============================================================================

================================
Timing Unit Verification Plan
================================

1 Testbenches
=============

The timing unit is verified at the ports of ``timing_unit`` by two
testbenches, which the sign-off command builds and runs in Verilator. Neither
reaches inside the design, overrides a parameter or writes a file.

The main testbench ``timing_unit_tb`` drives the host streams and the crank
and cam inputs, and compares every channel bit, response word and event with
a reference model that follows the Timing Unit Interface Specification cycle
by cycle. It holds twelve runs, the most that the sign-off command takes for
the main bench.

The corner testbench ``timing_unit_corner_tb`` holds what the main testbench
cannot reach: the stall timeout, which needs 2^24 - 1 cycles without a tooth,
and the collision cases of the Timing Unit Interface Specification, section
10, each driven to its exact cycle. It checks expected values of its own at
the ports, without the reference model. It is an extra bench of the sign-off
configuration, so its runs count for coverage and for mutants. A checker
module attached with ``bind`` counts the cycles in which each collision
condition holds inside the design (section 5).

2 Main Testbench Runs
=====================

The runs of the main testbench are listed below by their ``+test`` argument.

=====================  ========================================================
Run                    Checks
=====================  ========================================================
``basic``              Register reset values and read-back, the descriptor
                       store and queue table, ERROR responses, time pulses
                       with enable, polarity, force, chains and one-shot
                       halts, and events without drops
``angle``              Synchronization, single steps through the missing
                       teeth, a filtered crank glitch, a missed start, a late
                       tooth, a speed change, and loss and recovery of
                       synchronization
``wrap``               Angle starts, ends and chained starts across the wrap
                       on both angle bases, windows, replays and missed starts
``collision``          A shared bank, a run bit cleared with a refill in
                       flight, descriptor and queue rewrites during refills,
                       and refill bursts in round-robin order
``workload``           Sustained refills with no host words, figure
                       ``refill_rate``
``saturate``           Partition reads while events fill the response stream,
                       and the response stream held low
``starve``             Host command latency under full refill traffic
``reset``              Minimum reset, reset in mid-traffic and a short reset
                       glitch, also from a random start state (``+seed=2``)
``random``             Random traffic against the model, three seeds
=====================  ========================================================

3 Corner Testbench Runs
=======================

Each run of the corner testbench ends by asserting ``rst_n``, at which the
collision checker prints its counts. The runs are listed below with the
cycles that each simulates and its Verilator wall time in two checks of
``signoff run signoff/timing_unit.toml --only bench,coverage,mutants``: the
coverage check, on the RTL built for coverage, and the mutant check's run
with no mutant on, on the flat mutant netlist. Other jobs shared the machine,
so the times are a guide only.

===============  ================================  ==========  ========  ========
Run              Checks                            Cycles      Coverage  Mutants
===============  ================================  ==========  ========  ========
``shared_bank``  Collision rows 1 and 2            5,559       0.3 s     0.2 s
``host_write``   Rows 3 and 10                     3,366       0.4 s     0.1 s
``queue_write``  Rows 4 and 10                     3,831       0.3 s     0.3 s
``run_clear``    Rows 5 and 7                      5,532       0.5 s     0.3 s
``return_bus``   Row 6                             1,829       0.2 s     0.1 s
``event_bus``    Rows 8 and 9                      5,621       0.3 s     0.1 s
``stall``        The stall timeout (section 4)     16,816,232  688 s     351 s
===============  ================================  ==========  ========  ========

4 Stall Timeout
===============

4.1 Method
----------

The stall run waits out the timeout in full. The period counter cannot be
loaded from the ports, and a bench may not force or preload a register
inside the design, so the only way to the timeout is 2^24 - 1 cycles
without a tooth edge. The host is idle during the wait, and the bench waits
with a single delay, so that the time goes to the design alone. Its watchdog
ends the run 400,000 cycles after the timeout is due.

4.2 Sequence and checks
-----------------------

The run loads two angle descriptors into partition 0: cell 0 has an angle
pulse from 1,226 with an angle duration of 3,000, and cell 1 a start at
1,600. The wheel runs at 400 cycles a tooth until the generator is
synchronized, and stops after tooth 20 of revolution 0. The angle then waits
at 1,343, the last step before tooth 21, with the pulse of cell 0 on. The
checks are listed below in the order in which they are made.

========================================  =====================================
Point                                     Expected at the ports
========================================  =====================================
300 cycles before the timeout             ``STATUS`` synchronized, not stalled;
                                          ``ANGLE`` at 1,343
After the timeout                         ``STATUS`` stalled, not synchronized;
                                          ``ANGLE`` unchanged
Pulse of cell 0                           Falls after edge F + 2^24 - 1 + 8,
                                          with its end event
Start of cell 1                           Does not fire
First tooth after the stall               ``STATUS`` neither flag;
                                          ``TOOTH_PERIOD`` 0xFFFFFF
Next gap with the cam                     Synchronized again; cell 1 fires
                                          once
========================================  =====================================

F is the edge after which the tooth-edge flag of tooth 20 is set, the edge
at which the crank rise was sampled plus ``FILTER_LENGTH`` + 2 (Timing Unit
Interface Specification, section 4.2). The stalled flag follows 2^24 - 1
edges later, and a change of the generator register reaches ``channel_out``
8 edges after it, as for a start value (section 6.5 of the same document).

The tooth that ends the stall is placed 301 cycles after the timeout. A
period counter that leaves saturation once it is full then reads other than
0xFFFFFF, because 301 is not a multiple of 3.

5 Collisions
============

5.1 Method
----------

A collision is forced by timing a host command against a refill whose
cycle is known. Each run writes a sequence of three chained descriptors into
one cell: A at an absolute start T, X two cycles after A, and a third
descriptor. The end of A moves X from the prefetch register to active, which
raises the refill of the third descriptor at a fixed cycle after T. The run
then issues its host command with the header taken at a chosen edge, and
moves that edge by one cycle a round across a window around the refill.
The widths and offsets of the pulses at ``channel_out`` tell which
descriptor each refill returned.

The checker module ``collision_cover`` is bound into the store, the refill
arbiter, the event arbiters and the host interface. It watches their signals
through its port connections and counts the cycles in which each collision
condition holds. At the end of each run it prints every count, and a run
fails if one of the rows that it names was never hit. The mutant netlists of
the sign-off command are flat, so the checker is not attached there. It
then says so and checks no count.

5.2 Rows
--------

The rows of the collision table are listed below with the run that forces
each, the internal condition counted, the hits of that run in the sign-off
coverage check and what is checked at the ports.

.. list-table::
   :header-rows: 1
   :widths: 5 20 12 23 7 33

   * - Row
     - Case
     - Run
     - Condition counted
     - Hits
     - Checked at the ports
   * - 1
     - Two partitions want refills from one bank
     - ``shared_bank``
     - Two or more requests on one bank in a cycle
     - 95
     - Four cells in each of two partitions on bank 0, with the start of
       partition 1 from 2 cycles before to 2 cycles after that of partition
       0. Every refill of the bank is served in a cycle of its own, and the
       first of each partition no more than 3 cycles after the uncontended
       time.
   * - 2
     - Several cells of a partition pending
     - ``shared_bank``
     - Two or more cells waiting when the pick register takes one
     - 15
     - The cells of a partition are served in round-robin order, each no
       more than 3 cycles after the one before.
   * - 3
     - Host descriptor write and refill on one word
     - ``host_write``
     - Host port write held by a refill read of its word
     - 1
     - Over 15 rounds, exactly one has its ACK a cycle late, and in that
       round the refill returned the old descriptor in both words. Every
       round returns a whole old or new descriptor, and the word reads back
       new.
   * - 4
     - Refill issued while the host writes its queue entry
     - ``queue_write``
     - Queue table write in the cycle of the entry's index advance
     - 1
     - Over 15 rounds the cell either takes the old third entry and then
       the new queue from index 0, or the new queue from index 0 at once,
       never index 1. Once the old entry is seen, every later round sees it.
   * - 5
     - Refill in flight when the run bit clears
     - ``run_clear``
     - A refill in the SRAM read stage of a stopped queue (5a); a
       descriptor on the return bus for a stopped queue (5b)
     - 1, 1
     - Over 13 rounds nothing rises after the flush, a pulse that the flush
       ended has no end event, ``CELL_STATUS`` reads 0, the queue index
       does not move while stopped, and a restart plays A, X and the third
       descriptor as planned.
   * - 6
     - Configuration word and refills on one return bus
     - ``return_bus``
     - Refill issue skipped for a waiting word
     - 18
     - With ten cells streaming, 16 ``PARTITION_WRITE`` commands at every
       phase of the stream are acknowledged no more than 4 cycles later
       than on an idle bus, reach ``channel_out`` within 6 cycles of the
       ACK, and no stream stops.
   * - 7
     - Request while the run bit is clear
     - ``run_clear``
     - Refill request for a stopped queue
     - 4
     - As for row 5.
   * - 8
     - Read data and events on one event bus
     - ``event_bus``
     - Read data with a full event slot
     - 4
     - Over 13 rounds a ``PARTITION_READ`` returns the register, and the
       four start events arrive with their times. No event is dropped.
   * - 9
     - Command responses and events on the response stream
     - ``event_bus``
     - A response word taken while events wait
     - 26
     - Over 13 rounds a ``DESCRIPTOR_READ`` returns its packet whole, and
       the four start events arrive.
   * - 10
     - Host writes during refills
     - ``host_write``, ``queue_write``
     - A refill reading the word written at the edge before (10a); a
       refill issued the cycle after its entry was written (10b)
     - 1, 1
     - A refill issued after the write's ACK returns the new descriptor
       (3 rounds), and after a queue write the next refill is at index 0.

Every row is hit. The round at which row 3 is hit is also seen at the ports,
by its late ACK. The rounds of the other rows are found by the counts alone.

6 Results
=========

The sign-off command's function checks at the top level give the figures
below, before and after the corner testbench was added (``signoff run
signoff/timing_unit.toml --only bench,coverage,mutants``, wall time with
other jobs on the machine).

=================================  ====================  ====================
Figure                             Main testbench only   With the corner runs
=================================  ====================  ====================
Lines covered                      825 of 829, 99.5%     825 of 829, 99.5%
Branches covered                   378 of 382, 99.0%     379 of 382, 99.2%
Mutants caught, all modules        29 of 30              30 of 30
Mutants caught, control logic      19 of 20              20 of 20
Bench check                        42 s                  59 s
Coverage check                     53 s                  737 s
Mutant check                       224 s                 1,320 s
Wall time of the three checks      3 min 45 s            22 min 1 s
=================================  ====================  ====================

The branch gained is the saturated period counter, and the two mutants
gained are the stall counter's: the tooth event inverted in the stall
condition, caught by ``STATUS`` after the timeout, and a bit of the held
count inverted, caught by ``TOOTH_PERIOD`` after the stall. The bench check
runs the main testbench only. The coverage check runs the stall run once on
the RTL, and the mutant check runs it twice with no mutant on and once for
each mutant that the other runs leave (five), side by side.

7 Open Points
=============

- ``QUEUE_RUN`` with run 1 did not return the queue's index to 0, which
  section 5.2 of the Timing Unit Interface Specification then required. A
  restarted queue resumes at the entry after its last issued refill. The
  RTL is frozen, and the specification now states that behaviour and asks
  the host to write the queue entry before a restart, as both testbenches
  do. No run restarts a queue without that write.
- The ``TOOTH_PERIOD`` check after a stall reads the period of the tooth
  that ends a stall as the saturated count. The specification said only
  that the counter saturates and that this tooth starts the count, and now
  states the reading, as the RTL gives it. The reference model keeps the
  old period there, but the main testbench never reads it after a stall.
- The collision counts are judged in the coverage check's runs, not on the
  mutant netlists.
- The stall run adds 6 to 12 minutes of simulation to each check that runs
  the corner testbench, and the three function checks of the top take about
  22 minutes where they took 4.
