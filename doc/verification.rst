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
the collision cases of the Timing Unit Interface Specification, section 10,
each driven to its exact cycle, and the restart of a stopped queue (section
6). It checks expected values of its own at the ports, without the reference
model. It is an extra bench of the sign-off configuration, so its runs count
for coverage and for mutants. A checker module attached with ``bind`` counts
the cycles in which each collision condition holds inside the design
(section 5).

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

6 Queue Restart
===============

6.1 Rule
--------

Setting the run bit of a stopped queue sets its index to 0 and clears its
wrapped bit at the edge at which the run bit is written (ECO 1). The first
refill after a restart therefore returns entry 0 and is not marked as a
replay. Setting the run bit of a running queue changes nothing. Release 1.0
left the index and the wrapped bit where the last issued refill put them,
including a refill that the run clear then discarded.

The reference model follows the rule. The collision run of the main
testbench stops a streaming queue with a refill in flight and restarts it
without a queue write, so the model checks the first entry after the
restart. That run fails on release 1.0.

6.2 Runs
--------

Three runs of the corner testbench check the rule at the ports. They are
listed below with the cycles that each simulates and its Verilator wall
time in the coverage check and in the mutant check's run with no mutant on
(``signoff run signoff/timing_unit_eco1.toml --only
design,bench,coverage,mutants``).

================  ===========================================  ======  ========  ========
Run               Checks                                       Cycles  Coverage  Mutants
================  ===========================================  ======  ========  ========
``restart``       A queue of four entries, stopped over its    23,812  1.2 s     0.5 s
                  third refill and restarted 0 to 3 edges
                  after the stream is ready, while four cells
                  of the partition stream from the same bank
``restart_wrap``  A one-entry angle queue restarted with its   11,953  0.5 s     0.2 s
                  wrapped bit set, inside and past the window
``run_set``       ``QUEUE_READ`` around a restart,             8,895   0.4 s     0.2 s
                  ``QUEUE_RUN`` 1 on a running queue, and
                  every queue through run writes and a
                  restart
================  ===========================================  ======  ========  ========

The checks at the ports are listed below.

================  ==========================================================
Run               Expected at the ports
================  ==========================================================
``restart``       In each of 78 rounds the entries pulse for 4, 20, 5 and 7
                  cycles in that order, the first no later than 12 cycles
                  after the run bit is set, and every stream keeps running.
``restart_wrap``  Inside the window of 1,024 steps, ``QUEUE_READ`` just
                  after the restart gives index 0, wrapped 0 and run 1, and
                  the entry fires once within 9 cycles with its start
                  event. Past the window it reports one missed start.
``run_set``       The reads of section 6.3, the four entries of a running
                  queue unchanged by ``QUEUE_RUN`` 1, and for each of the
                  56 queues an unchanged entry after ``QUEUE_RUN`` 1 while
                  running, after two run clears and after a read with
                  header bit 0 set, then index 0, wrapped 0 and run 1 just
                  after its restart.
================  ==========================================================

The replay mark reaches the ports through the angle start rule (Timing Unit
Interface Specification, section 6.2). A replay is armed only after a
compare outside the window and never reports a missed start, so a restart
that still marks entry 0 as a replay neither fires inside the window nor
reports a miss past it.

Every restart run fails on the RTL of release 1.0 and passes on the patched
RTL. The first error of each on release 1.0 is given below.

================  ==========================================================
Run               First error on release 1.0
================  ==========================================================
``restart``       ``offset -6 gap 0: pulses 10+5 18+7 after the restart,
                  widths 4 20 5 7 of entries 0 to 3 expected``
``restart_wrap``  ``round 0: index 0 wrapped 1 run 1 after the restart,
                  index 0 wrapped 0 run 1 expected``
``run_set``       ``read 4 edges after the restart header: index 1 wrapped
                  1 run 1, index 0 wrapped 0 run 1 expected``
================  ==========================================================

6.3 Restart collisions
----------------------

Rows 11 to 14 of the collision table (Timing Unit Interface Specification,
section 10) pair a restart with an event on the same entry. None of them can
occur at one edge, so the checker stamps each event with the rising edge at
which it takes effect and counts the restarts that follow it within the
nearest distance that the host interface allows. A fifth case, ``QUEUE_RUN``
1 on a running queue at its index advance, can occur and is counted at its
edge.

The distances follow from the command sequence. A ``QUEUE_RUN`` 0 header
taken at edge h writes the run bit at C = h + 3. Its flush word is on the
return bus after C + 1, when the command completes, and in the partition's
return register after C + 2. The next header is taken at C + 3 at the
earliest, so a ``QUEUE_RUN`` 1 writes the run bit at R = C + 6. A
``QUEUE_RUN`` 1 header taken at H gives R = H + 3, and the next header can
be taken at R + 1.

The rows are listed below with the run that reaches each, its hits in the
coverage check and the outcome at the ports.

.. list-table::
   :header-rows: 1
   :widths: 5 18 25 10 7 35

   * - Row
     - Event on the entry
     - Nearest to the restart edge R
     - Run
     - Hits
     - Outcome at the ports
   * - 11
     - Refill issue and index advance
     - 6 edges before. An issue needs the run bit set and a restart needs it
       clear, so the last advance is at C, by a refill issued in the cycle
       before the run clear.
     - ``restart``
     - 2
     - Entry 0 pulses first, then entries 1 to 3.
   * - 12
     - Discarded refill, between issue and the crossbar register
     - 5 edges before. The refill issued before C is in the SRAM read stage
       after C and is dropped at C + 1, so no restart can reach it.
     - ``restart``
     - 2
     - The discarded descriptor never reaches the cell, and entry 0 pulses
       first.
   * - 13
     - ``QUEUE_READ``
     - Header 7 edges before or 1 edge after. Commands run one at a time,
       and a read samples the table as it stands after its header edge.
     - ``run_set``, ``restart_wrap``
     - 1 before, 61 after
     - Before, the stopped entry with run 0. At R + 1, index 0, wrapped 0
       and run 1. From R + 2, index 1 and wrapped 0, because the first
       refill of an idle partition is issued in the cycle after R.
   * - 14
     - The cell's own refill request
     - 2 edges before. The flush word is in the partition's return
       register after C + 2, and the cell's request can still be granted in
       that cycle. It reaches the table after C + 3 and is dropped at C + 4
       (row 7).
     - ``restart``
     - 2
     - The request is dropped, the restart issues one refill, and entry 0
       pulses once.
   * - (none)
     - ``QUEUE_RUN`` 1 on a running queue and its index advance
     - The same edge.
     - ``run_set``
     - 1
     - Nothing changes. The entries pulse at 10, 16, 39 and 47 cycles after
       the start, as without the command.

No restart met an event of rows 11 to 14 at the same edge, and the closest
distances seen are the ones above.

6.4 Mutants
-----------

The script ``eco/eco1/mutants/run.sh`` (``make eco1-mutants``) checks the
restart runs against one-point mutants of the patched queue table. For each
patch in ``eco/eco1/mutants`` it copies the patched sources, applies the
patch and runs ``restart``, ``restart_wrap`` and ``run_set`` in the
simulator, after the same runs have passed on an unmutated copy. It prints
one line for each mutant, CAUGHT with the first failing port check or
SURVIVED, and exits with an error on a survivor or on a copy that cannot be
built. ``ECO1_MUTANTS`` names other patches to try. A patch that changes
only a comment is reported as SURVIVED.

The mutants and the check that catches each first are listed below.

=============================  =========================================  ==============================
Mutant                         Change                                     First failing check
=============================  =========================================  ==============================
``restart_write_inverted``     Run write strobe inverted                  Read with header bit 0 set
``restart_write_stuck``        Run write strobe stuck at 1                Read with header bit 0 set
``restart_selected_inverted``  Queue select inverted                      ``restart`` pulses
``restart_selected_stuck``     Queue select stuck at 1                    Read with header bit 0 set
``restart_value_inverted``     Written run value inverted                 ``restart`` pulses
``restart_value_stuck``        Written run value stuck at 1               Read after a second run clear
``restart_running_only``       Run bit operand inverted                   ``restart`` pulses
``restart_running_too``        Run bit operand stuck at 0                 Read after ``QUEUE_RUN`` 1
                                                                          while running
``restart_running_cell``       As above, in queue 2.13 only               Read after ``QUEUE_RUN`` 1
                                                                          while running
``restart_never``              Restart stuck at 0                         ``restart`` pulses
``address_from_payload``       Index from the command's payload word      Read after a neighbour's
                                                                          restart
``address_zero``               Address 0 instead of the base              ``restart`` pulses
``wrapped_kept``               Wrapped bit kept                           ``restart_wrap`` read
``wrapped_set``                Wrapped bit set                            ``restart_wrap`` read
=============================  =========================================  ==============================

All 14 are caught, in 40 s of wall time. A swap of the restart branch with
the queue write or the index advance is not in the list, because the three
conditions never hold together (the assertion beside them in the queue
table) and the swap changes no output.

The first sign-off run of the restart runs left one mutant of its draw,
the run bit operand stuck at 0 in the restart of queue 2.13 alone. The
``run_set`` run then took every queue through ``QUEUE_RUN`` 1 while
running, and ``restart_running_cell`` repeats that mutant.

6.5 Sign-off figures
--------------------

The function checks of the ECO's sign-off configuration give the figures
below, in the first run with the restart runs and in the last, after
``run_set`` took every queue. The last run has the RTL patch in which the
index and the wrapped bit have a register process of their own, which adds
three lines and three branches.

=================================  ======================  ======================
Figure                             First run               Last run
=================================  ======================  ======================
Lines covered                      828 of 832, 99.5%       831 of 835, 99.5%
Branches covered                   380 of 383, 99.2%       383 of 386, 99.2%
Mutants caught, all modules        29 of 30                30 of 30
Mutants caught, control logic      20 of 20                20 of 20
Bench check                        64 s                    37 s
Coverage check                     722 s                   743 s
Mutant check                       1,298 s                 1,230 s
Wall time of the four checks       21 min 39 s             20 min 31 s
=================================  ======================  ======================

The four lines and three branches not covered are the saturation of the
two drop counters and the default state of the host command sequence. The
restart branch of the queue table is also covered by the main testbench's
collision run.

7 Loss of Synchronization
=========================

7.1 Rule and reference model
----------------------------

From release 1.3, ``STATUS`` bit 3, ``sync_lost``, is set at the edge at
which bit 0 falls and cleared at the edge r at which a ``CONTROL_READ`` of
``STATUS`` finishes, with the set winning at r (ECO 3, Timing Unit Interface
Specification, sections 8.1 and 10). The read returns the flag as it was
before r.

The reference model predicts the bit at every ``STATUS`` read of the main
testbench. It keeps the edges at which bit 0 falls, one edge after its own
synchronized flag falls by a tooth or a stall, and 2 edges after the
finishing edge of a write that clears ``GENERATOR_CONTROL.enable``. A read
returns 1 when a fall lies from the finishing edge of the last ``STATUS``
read up to the edge before its own. A command finishes 3 edges after its
header, or 2 after its last payload word, but no sooner than 2 edges after
the edge after which the previous response's last word is first offered. The
testbench gives the model the edge at which each response word entered the
output register, so the finishing edges stay exact while the host holds
``host_rsp_ready`` low. The twelve runs pass on the ECO 3 RTL, in the
simulator and in Verilator. On release 1.2's RTL the ``angle`` run fails at
the read after its loss of synchronization.

7.2 Runs
--------

Two runs of the corner testbench check the flag at the ports, and the
``stall`` run checks it around the timeout. They are listed below with the
cycles that each simulates and its wall time in the simulator, on the RTL
and on the synthesized netlist of the top.

===================  ===========================================  ==========  ======  =======
Run                  Checks                                       Cycles      RTL     Netlist
===================  ===========================================  ==========  ======  =======
``sync_lost``        A loss by rule 4 regained by rule 1 before   1,700       0.5 s   1 s
                     the next read, every control register with
                     the flag set, two losses between reads,
                     reads while not synchronized, a cleared
                     enable, and a reset with the flag set
``sync_lost_edges``  A ``STATUS`` read from 3 edges before to 3   1,430       0.4 s   1 s
                     edges after the fall of bit 0
``stall``            Bit 3 before the timeout, after it and       16,816,232  205 s   not run
                     after the next tooth
===================  ===========================================  ==========  ======  =======

The two new runs drive the crank from a plan of teeth and cam pulses, each
placed at the edge at which its rise is sampled, with a period of 24 cycles
and a filter length of 1. A generator held at tooth 0 loses synchronization
at a tooth after a pause of 3 periods or more (a gap after a tooth other
than 57), and a normal tooth, a cam pulse and a gap of 3 periods give tooth
0 again. Bit 0 falls at F = n + 3, the edge at which the tooth-edge flag of
the losing tooth is set (Timing Unit Interface Specification, section 4.2,
sample edge n). A ``STATUS`` read whose header is taken at edge h with the
response buffer empty finishes at r = h + 3.

The checks of ``sync_lost`` are listed below in the order in which they are
made. Each word is exact where the generator is synchronized. Where it is
not, bits 0, 1 and 3 are checked, because the tooth and revolution fields
then hold no defined value.

=======================================  ====================================
Point                                    Expected at the ports
=======================================  ====================================
First command after reset, a ``STATUS``  0x00000000
read
Synchronized                             0x00000001
Loss and new synchronization before      0x00000009, then 0x00000001
the read
Every control register with the flag     ``GENERATOR_CONTROL`` 0x00000101,
set                                      ``TIME_0`` and ``TIME_1`` h,
                                         ``TOOTH_PERIOD`` 24, ``ANGLE``
                                         0x003F003F (0x0047003F with offset
                                         8), ``EVENT_DROPS`` 0, addresses
                                         0x09, 0x83 and 0xFF 0, ``PRESCALE``
                                         and ``ANGLE_OFFSET`` as written
Writes to ``STATUS`` and 0x83, and a     The next ``STATUS`` read, with
descriptor write, a descriptor read and  header bits 27:8 set, 0x00000009,
a partition write whose headers end in   then 0x00000001
0x03
Two losses between reads                 0x00000009, then 0x00000001
Loss without a new synchronization       Bit 3 set, then clear, bit 0 clear
Synchronized again                       0x00000001
Enable cleared                           Bit 3 set, then clear, bit 0 clear
Reset with the flag set                  0x00000000 for the first command
                                         and the next
=======================================  ====================================

In ``sync_lost_edges`` each of 7 rounds takes the ``STATUS`` read's header
at F + d - 3, for d from -3 to 3, so that r = F + d. A second read follows
at once, before the generator is synchronized again, and a third after. The
expected words are listed below.

==========  ================================  ============================
r - F       First read                        Second read
==========  ================================  ============================
-3 to 0     0x00000001                        Bit 0 clear, bit 3 set
1 to 3      Bit 0 clear, bit 3 set            Bit 0 clear, bit 3 clear
==========  ================================  ============================

The third read gives 0x00000001 in every round. The round with d = 0 is the
fall at the read edge (row 15), and the round with d = 1 the read in the
cycle after the fall (row 16).

7.3 Rows
--------

A second checker, ``status_read_cover``, is bound into the host interface.
It sees base-bus bit 96 and each ``CONTROL_READ`` of ``STATUS`` at its
finishing edge. A fall is seen only after its edge, so it judges each read
one edge late, and it keeps the flag by its rule to count the losses
between reads. The rows are listed below with the run that requires each and
its hits on the RTL.

======  ==========================================  ===================  ====
Row     Condition counted                           Run                  Hits
======  ==========================================  ===================  ====
15      A ``STATUS`` read finishes at a fall        ``sync_lost_edges``  1
16      A ``STATUS`` read finishes the edge after   ``sync_lost_edges``  1
        a fall
17      A ``STATUS`` read while bit 0 is 0          ``sync_lost``        7
18      Two or more falls between ``STATUS`` reads  ``sync_lost``        1
19      A ``STATUS`` read as the first command      ``sync_lost``        2
        after reset
(none)  A ``STATUS`` read while bit 0 is 1, with a  ``sync_lost``        3
        fall since the last one
======  ==========================================  ===================  ====

``sync_lost`` asserts ``rst_n`` once before its end, so the checker prints
its counts twice in that run, the second time with the totals above.

7.4 Netlists and failures
-------------------------

``make eco3-gatesim`` runs ``sync_lost`` and ``sync_lost_edges`` on a gate
netlist of the top, the synthesized one unless ``NETLIST`` names the routed
top's. Release 1.2's partition netlist stands in each partition, the routed
one unless ``PARTITION_NETLIST`` names the synthesized one. The checker is
left out there, because its names are the RTL's, so the rows are counted on
the RTL alone. The ``stall`` run is not run on netlists, because its
2^24 - 1 cycles take minutes even on the RTL, and the two new runs check
the same set and clear of the flag on the netlist.

Both runs pass on the ECO 3 synthesized top with the synthesized partition
netlist. Each new check fails on release 1.2, on the RTL and on its
synthesized top, with the first errors below.

===================  ==========================================================
Run                  First error on release 1.2
===================  ==========================================================
``sync_lost``        ``loss regained before the read: STATUS 00000001,
                     00000009 expected``
``sync_lost_edges``  ``offset -3: second read STATUS 00000000, bit 0 clear and
                     sync_lost 1 expected``
``angle`` (main)     ``STATUS sync_lost 0, expected 1 for a read finishing at
                     edge 73219``
===================  ==========================================================

``make eco3-mutants`` catches all 15 mutants of ``eco/eco3/mutants``. Two of
them, the set a cycle late and the set losing to the clear, fail
``sync_lost_edges`` alone.

7.5 Release 2.0: base changes and gate enables
----------------------------------------------

Release 2.0 gates registers by their loads and by changes of their values
(Timing Unit Specification, section 15), which the locked testbenches
cannot all reach: the upper bytes of a time base first carry after 65,536
and 16,777,216 cycles, and an angle base moves without a carry. The base
change testbench (tests/base_change_tb.sv, ``scripts/base_change_sim.sh``)
was written from the interface specification alone and checks every channel
bit against exact rise and fall edges. Its runs are listed below.

====================  ==========================================================
Run                   Case
====================  ==========================================================
``offset_write``      ``ANGLE_OFFSET`` writes that keep ``angle_base_1``'s low
                      byte, while the angle steps and while it waits for a late
                      tooth, with starts just ahead of the old angle and behind
                      and after the new one
``resync``            a loss by rule 4 and a return by rule 1 at angle 0, with
                      pulses on both angle bases across the jump
``time_carry``        every carry of both time bases into bytes 1, 2 and 3, with
                      ``TIME_0`` and ``TIME_1`` read around each and pulses that
                      start at, after and across it (``+last_carry_byte=2``
                      leaves out byte 3)
``prescale_carry``    the carries into byte 3 with ``PRESCALE`` 1
``window_write``      an ``ANGLE_WINDOW`` write between two angle steps, with
                      cells on both angle bases whose outcome the new window
                      decides
``period_disable``    a disable of the generator while the angle waits for a
                      late tooth, with ``TOOTH_PERIOD``, ``STATUS`` and
                      ``ANGLE`` read after it
====================  ==========================================================

Every run passes on release 1.3's and release 2.0's RTL, and the first three
also on release 1.3's routed netlists. ``make v2-base-change`` runs all but
``prescale_carry`` on release 2.0's RTL and routed netlists, in
``make signoff``. Each was seen to fail on a copy of the RTL with one lane, load or
reload of the case removed. The mutants of every gate and lane enable
(v2/mutants, ``make v2-mutants``) run the locked testbenches and these runs:
of 104, 94 are caught and 10 are listed as equivalent with their reasons in
v2/mutants/equivalent.txt.

8 Results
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

9 Open Points
=============

- In release 1.0 ``QUEUE_RUN`` with run 1 did not return the queue's index
  to 0, and a restarted queue resumed at the entry after its last issued
  refill. ECO 1 restores the rule, which section 6 checks. The runs that
  predate it still write the queue entry before each restart, so they pass
  on both releases.
- The restart rows of section 6.3 are stamped by the checker, which
  the mutant netlists do not carry, and the mutant script runs the
  simulator on RTL copies. A mutant of the restart logic in one cell is
  caught only through the every-queue part of ``run_set``.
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
- The main testbench never reads ``STATUS`` within a few edges of a fall,
  so rows 15 and 16 are reached by ``sync_lost_edges`` alone. Its model
  takes the fall of a cleared enable from the write's finishing edge,
  because its own generator takes that write at the ACK.
- The fall edge F of the corner runs assumes that bit 0 falls with the
  tooth-edge flag of the losing tooth, in the same generator register. The
  specification gives the flag's latency, not the fall's, and
  ``sync_lost_edges`` fails if the two part.
- The ECO 3 netlist runs have been made on the synthesized top with
  release 1.2's synthesized partition netlist. The routed top of ECO 3 is
  not yet built, and the run on it with the routed partition is open.
