=======================
Refill Protocol Models
=======================

1 Models
========

The refill protocol between the compare cells and the descriptor store is
checked by two Murphi models, run in Rumur by ``make model`` outside CI. The messages model treats each message as an atomic step with any
delay, so it finds ordering faults that no fixed latency hides. The pipeline
model runs the top's refill pipeline one clock edge per rule, with every
register updated at once from the values of the cycle before. It finds faults
that need two events in one cycle, and it measures the latency bounds.

The table below lists the two models and their sizes.

+-------------------------------+---------------------------------------------+---------------------------------------------+
| Item                          | Messages model                              | Pipeline model                              |
+===============================+=============================================+=============================================+
| File                          | ``model/refill_messages.m``                 | ``model/refill_pipeline.m``                 |
+-------------------------------+---------------------------------------------+---------------------------------------------+
| Partitions                    | 1                                           | 2                                           |
+-------------------------------+---------------------------------------------+---------------------------------------------+
| Cells per partition           | 2                                           | 2, and one requester for the other cells    |
|                               |                                             | of partition 0                              |
+-------------------------------+---------------------------------------------+---------------------------------------------+
| Banks, words per bank         | not modeled                                 | 2, 2                                        |
+-------------------------------+---------------------------------------------+---------------------------------------------+
| Queue length                  | 1 or 2 entries, set by queue writes         | queue 0.0 has 2 entries, the others 1       |
+-------------------------------+---------------------------------------------+---------------------------------------------+
| Descriptor contents           | not modeled                                 | address only, no data values                |
+-------------------------------+---------------------------------------------+---------------------------------------------+
| Symmetry                      | partitions and cells are scalarsets         | none                                        |
+-------------------------------+---------------------------------------------+---------------------------------------------+

1.1 Messages model
------------------

Each of these is one rule: the cell's move of its prefetched descriptor with
the refill request it raises, the request at the top, the refill issue, the
refill issue in the cycle of a queue write, the crossbar stage, the holding
register's word on the return bus, the return word at the partition (refill,
flush or register word), and the host's queue write, run set, run clear and
configuration word. The request and return buses are queues in order, two
words deep, which is what their registers hold. A message that its receiver
does not expect stops the check with an error.

1.2 Pipeline model
------------------

The pipeline model holds the pending bits, the queue table, the round robin
pointers of the cells and of the banks, the bank address registers, the SRAM
read stage, the crossbar registers, the holding registers with their wait
counters, the host write register of port 0, the partition request and return
input registers, and the cells. The inputs at each edge are the host command,
the cells of partition 0 whose active descriptor ends, and a request from the
other cells of partition 0. Its stages follow the latency table of the plan.
The request register is cycle 1, the pending register cycle 2, the bank
address register cycle 3, the SRAM cycle 4, the crossbar register cycle 5, the
return input register cycle 6 and the prefetch register cycle 7.

The queues start assigned, with all run bits clear in partition 0 and set in
partition 1. The next table gives the assignment.

+-------+------+-------+---------+-------------------------------------------+
| Queue | Bank | Words | Entries | Purpose                                   |
+=======+======+=======+=========+===========================================+
| 0.0   | 0    | 0, 1  | 2       | wrap mark, queue write against the index  |
+-------+------+-------+---------+-------------------------------------------+
| 0.1   | 1    | 0     | 1       | contention with the other cells in bank 1 |
+-------+------+-------+---------+-------------------------------------------+
| 1.0   | 0    | 1     | 1       | shares word 1 with queue 0.0              |
+-------+------+-------+---------+-------------------------------------------+
| 1.1   | 0    | 0     | 1       | shares word 0 with queue 0.0              |
+-------+------+-------+---------+-------------------------------------------+
| other | 1    | 1     | any     | other cells of partition 0                |
+-------+------+-------+---------+-------------------------------------------+

2 Properties
============

Both models check the properties below. A property marked by a cover is also
shown to be reachable, and an unreached cover fails the run, so that no check
passes because its case never occurs.

+--------------+----------------------------------------------------------+------------------------------------------+
| Property     | Check                                                    | Model                                    |
+==============+==========================================================+==========================================+
| Ownership    | A descriptor goes to the cell recorded at its issue and  | both                                     |
|              | is accepted only while that cell has a request           |                                          |
|              | outstanding or is empty after a reset or a flush, with   |                                          |
|              | its prefetch register free.                              |                                          |
+--------------+----------------------------------------------------------+------------------------------------------+
| Data         | Each refill reads the entry at the read index and        | both, SRAM rule in the pipeline model    |
|              | carries the wrap mark that an independent reference of   |                                          |
|              | the queue position gives. The SRAM never reads and       |                                          |
|              | writes one word in one cycle.                            |                                          |
+--------------+----------------------------------------------------------+------------------------------------------+
| Order        | No refill issued before a flush reaches the cell after   | both                                     |
|              | that flush. No request reaches a pending bit that is     |                                          |
|              | already set.                                             |                                          |
+--------------+----------------------------------------------------------+------------------------------------------+
| Progress     | A running cell with a free prefetch register has exactly | both                                     |
|              | one refill in flight, and no cell has two.               |                                          |
+--------------+----------------------------------------------------------+------------------------------------------+
| Wait bound   | A refill reaches the prefetch register at most 10 cycles | pipeline                                 |
|              | after its refill flag.                                   |                                          |
+--------------+----------------------------------------------------------+------------------------------------------+
| Latency      | A refill that meets no contention reaches the prefetch   | pipeline, cover for exactly 7            |
|              | register 7 cycles after its refill flag.                 |                                          |
+--------------+----------------------------------------------------------+------------------------------------------+
| Holding      | A configuration or flush word is on the return bus       | pipeline, cover for exactly 4            |
|              | within 4 cycles of entering the holding register.        |                                          |
+--------------+----------------------------------------------------------+------------------------------------------+

Rumur's liveness property only shows that a state with a full prefetch
register stays reachable from every state, which the host can always reach by
clearing the run bit. The progress invariant and the wait bound carry the
deadlock check instead. In the messages model the partition takes a return
word whenever one is present, so every queue of messages drains and no
message in flight waits forever.

3 Running
=========

``model/model.mk`` is a make include with the target ``model``. It installs
Rumur through apt when it is missing, generates the C checker with 4 threads,
compiles it with ``cc -std=gnu11 -O2 -mcx16``, and runs each model under a
limit of 300 s. A run fails when the checker reports an error or an unreached
cover, or when it passes the limit. The checkers and their logs are kept in
``build/model``. The target can also be run alone.

.. code-block:: sh

   make -f model/model.mk model

The measured runs are listed below, on 4 threads of the 15-core build machine
while other jobs shared it.

+-----------------+-------------+-------------+--------+
| Model           | States      | Rules fired | Time   |
+=================+=============+=============+========+
| Messages        | 17,780      | 69,806      | < 1 s  |
+-----------------+-------------+-------------+--------+
| Pipeline        | 2,701,200   | 8,618,529   | 73 s   |
+-----------------+-------------+-------------+--------+

Both models were run again, unchanged, on the documents of release 1.1
(ECO 1), because they already follow the restart rule that ECO 1 gives the
RTL (decision 11). ``make model`` passed twice, with every cover reached,
on 4 threads of the same machine, once while it was nearly idle and once
while other jobs shared it. Both runs gave the results below.

+-----------------+-------------+-------------+----------------+------------------+
| Model           | States      | Rules fired | Checker time   | Verdict          |
+=================+=============+=============+================+==================+
| Messages        | 17,780      | 69,806      | < 1 s          | No error found   |
+-----------------+-------------+-------------+----------------+------------------+
| Pipeline        | 2,701,200   | 8,618,529   | 65 s           | No error found   |
+-----------------+-------------+-------------+----------------+------------------+

The whole target took 82 s and 84 s of wall time, including the generation
and compilation of both checkers. The state counts are those of the earlier
runs, as expected of unchanged models.

The messages model was also run once with two partitions, which is not part of
the target, before the run set cleared the read index. It explored 77.4
million states in 25 minutes without an error and was stopped with states
still queued, so that run is not a complete check.

4 Decisions
===========

The plan leaves the points below open. Each is a rule of the specification,
and the models implement it.

#. Setting the run bit of a queue whose run bit is already set does nothing.
   Only a change from 0 to 1 sets the pending bit (case 5.1).
#. A run clear completes when its flush word has emptied the cell, two cycles
   after the word is on the return bus, and the host interface starts the
   next command only then (cases 5.2 to 5.4). The plan's host interface
   section lets a run change complete as soon as the flush word is on the
   return bus. A configuration write completes when its word is on the return
   bus, and a descriptor write when port 0 has written it.
#. The cell accepts a descriptor without an outstanding request only while it
   is empty after a reset or a flush. That is how it takes the first refill
   after a run set, which it cannot see.
#. A flush that reaches a cell in the cycle in which the cell moves its
   prefetched descriptor still empties the cell. The request that the move
   raised still goes to the top, which drops it because the run bit is clear.
   The flush also cancels a request of the cell that waits in the partition
   for the request bus.
#. A run clear and a request of the same queue in one cycle leave the pending
   bit clear. A request is checked against the registered run bit.
#. In the cycle in which a host write is held, the top does not issue a
   refill that reads the held word. That refill keeps its pending bit and is
   issued in the next cycle, when the write has been performed, so it returns
   the new descriptor (case 5.5).
#. The top skips one refill issue of a partition in the cycle in which a word
   has waited 2 cycles in its holding register, once for each word, so that
   the free crossbar slot arrives in the word's fourth cycle (case 5.6).
#. The crossbar register of a partition takes refill data first. The holding
   register takes any free slot, including the slot of a refill that the
   crossbar stage discards.
#. The bank pointer moves past the winner on every grant. The cell pointer of
   a partition moves past a cell only when the cell is issued, so a cell that
   loses its bank keeps its turn.
#. The partition's request register takes a request that waited in an earlier
   cycle first, then new requests in cell order, then the other cells.
#. Setting the run bit of a stopped queue also sets the read index to 0 and
   clears the wrapped bit, so the refills that a run clear discards leave no
   trace in the next run. Release 1.0's RTL left the index where the last
   issued refill put it, which its corner testbench found. Release 1.1
   (ECO 1) gives the RTL this rule, which the queue section of the
   specification states again, so the models and the RTL agree on a restart
   without a queue write before it.
#. A refill that has passed the crossbar register when the run bit is cleared
   still reaches the cell, ahead of the flush, and the flush then empties the
   cell. While the flush waits in the holding register, such a descriptor can
   become active and start its pulse, which the flush ends. The collision
   table of the specification states this outcome.
#. A queue write in the cycle of a refill issue of the same queue gives the
   same result as the refill followed by the write, because the write wins.
#. Queue entries of different queues may share descriptor words.

5 Counterexamples
=================

Each case below was found by a model, fixed in the model as stated, and must
become a testbench run. Edge n loads the registers that hold their values in
cycle n. The host packet formats are not yet fixed, so the cases name host
commands (queue write, run set, run clear, descriptor write, partition
register write). A testbench reaches the stated cycle by sweeping the gap
between the commands. Each case ends with the fix and the testbench run.

5.1 Run set on a running queue
------------------------------

Found by the messages model, error "at most one refill in flight per cell".

#. The host sets the run bit of queue 0.1, and the top sets its pending bit.
#. The top issues the first refill and clears the pending bit.
#. The host sets the run bit again. The pending bit is set again, so a second
   refill follows, and the cell receives a descriptor that it did not
   request.

The fix is decision 1. The testbench run programs a queue of two entries, sets
its run bit, sets it again at every phase of the refill loop, and checks that
every entry fires once and in order, with no protocol error in the partition.

5.2 Refill ahead of the crossbar after a quick run set
------------------------------------------------------

Found by the messages model, error "at most one refill in flight per cell".

#. The host sets the run bit of a queue, and the top issues its refill.
#. The host clears the run bit. The flush word goes through the holding
   register onto the return bus, which completes the command under the
   plan's rule.
#. The host sets the run bit. The refill of the first run is still before the
   crossbar register, passes its run bit check, and reaches the cell after
   the flush together with the new first refill.

The fix is decision 2. A refill passes the crossbar register at most 2 cycles
after its issue, and the run clear now completes at least 3 cycles after it
was issued, so the pipeline model shows no refill of an earlier run reaching
the cell. The messages model states this as the condition that no refill of
the queue remains before the crossbar when the run change completes. The
testbench run clears the run bit in the cycle of a refill issue of the queue,
sets it again as soon as the host interface accepts, and checks that the first
descriptor fired afterwards is entry 0 and that no entry fires twice.

5.3 Request raised before the flush arrives
-------------------------------------------

Found by the messages model, invariant "at most one refill in flight per
cell". The cell moves its first descriptor and sends a request. The host
clears the run bit, the flush word goes onto the return bus, and the host sets
the run bit again before the request reaches the top. The request then finds
the run bit set and the pending bit that the run set made. The fix is
decision 2, and case 5.4 is the same fault at cycle level.

5.4 Run set one cycle after the flush leaves the top
----------------------------------------------------

Found by the pipeline model, invariant "at most one refill in flight per
cell" (error "refill request for a cell whose pending bit is set" one edge
later). Queue 0.1 is empty and stopped.

#. Edge 2: the host sets the run bit of queue 0.1. The pending bit is set.
#. Edge 3: the refill is issued to the bank 1 address register.
#. Edge 4: the SRAM reads it.
#. Edge 5: the descriptor is in the crossbar register. The host clears the
   run bit in the same edge, and the flush word enters the holding register.
#. Edge 6: the descriptor is in the partition's return input register, and
   the flush word in the crossbar register. This completes the run clear
   under the plan's rule.
#. Edge 7: the empty cell takes the descriptor as its first refill. The flush
   word is in the return input register.
#. Edge 8: the host sets the run bit again, which sets the pending bit. The
   cell moves the descriptor to active and its request enters the request
   register, while the flush empties the cell.
#. Edge 9: the request reaches the top with the run bit set and the pending
   bit set. The cell gets two refills.

The fix is decision 2. The run clear completes at edge 8, the next run set
comes at edge 9 at the earliest, and the request at edge 9 sees the run bit of
cycle 8 clear and is dropped. The testbench run programs queue 0.1 with one
descriptor whose start lies far ahead, sets its run bit, clears it 3 cycles
later so that the first refill is at the crossbar, and sets it again as soon
as the clear is acknowledged. It sweeps the clear from 0 to 8 cycles after the
run set, and checks that no protocol error is flagged and that the cell fires
its entry once for each loop of the queue.

5.5 Held host write meets a second read of its word
---------------------------------------------------

Found by the pipeline model, error "SRAM reads and writes one word in one
cycle". Queues 0.0 and 1.0 share word 1 of bank 0, and queue 0.0 is at index
1.

#. Edge 7: the request of queue 1.0 sets its pending bit.
#. Edge 8: the refill of queue 1.0 enters the bank 0 address register with
   word 1. The host's descriptor write of word 1 enters the port 0 register.
   The request of queue 0.0 sets its pending bit.
#. Edge 9: the SRAM samples the read of word 1 and the write of word 1. The
   write is held and queue 1.0 gets the old descriptor. The refill of queue
   0.0 enters the bank 0 address register with word 1.
#. Edge 10: the held write is performed while the SRAM samples queue 0.0's
   read of word 1, so the read data is undefined.

The fix is decision 6, under which queue 0.0's refill is issued at edge 10 and
returns the new descriptor. The testbench run puts two queues of different
partitions on one descriptor word of one bank, runs both so that their refills
of that word are issued in consecutive cycles (by requests one cycle apart or
by a bank conflict), and sends a descriptor write of that word timed to reach
port 0 with the first read, swept over 3 cycles either side. It
checks that the first refill fires the old descriptor and the second the new
one, and that the SRAM model never reports a read during a write of the same
address.

5.6 Skip decided after 4 cycles comes too late
----------------------------------------------

Found by the pipeline model, error "configuration word waited more than the
holding limit". Partition 0 is loaded by its two cells and by its other
cells.

#. Edges 9 and 10: refills of the other cells of partition 0 are issued.
#. Edge 10: a partition register write enters the holding register of
   partition 0.
#. Edges 11 and 12: refills of cells 0.1 and 0.0 are issued.
#. Edges 11 to 14: the four refills fill the crossbar register, so the word
   waits.
#. Edge 14: the word has waited 4 cycles and is still there. The skip that
   the top makes now frees the crossbar register only at edge 16, so the
   word waits 5 or 6 cycles, depending on the issue at edge 13.

The fix is decision 7. The skip at edge 12 frees the crossbar register at edge
14, and the word leaves after 4 cycles. The testbench run uses the refill_rate
workload, which issues one refill a cycle on every partition, sends partition
register writes to one partition at every phase, and checks that each word is
on the return bus at most 4 cycles after it enters the holding register.

6 Faults the Models Catch
=========================

Each model was run on deliberately broken copies, kept outside the repository,
to show that it fails. The table gives the change and the first error.

+--------------+------------------------------------------------+--------------------------------------------------------------+
| Model        | Change                                         | Error                                                        |
+==============+================================================+==============================================================+
| Messages     | The queue write loses to the index advance     | refill reads another entry than the queue's read index       |
+--------------+------------------------------------------------+--------------------------------------------------------------+
| Messages     | The crossbar forwards refills of a stopped     | descriptor delivered after the flush of its queue            |
|              | queue, so a refill passes the flush            |                                                              |
+--------------+------------------------------------------------+--------------------------------------------------------------+
| Messages     | A run set on a running queue sets the pending  | invariant "at most one refill in flight per cell" failed     |
|              | bit                                            |                                                              |
+--------------+------------------------------------------------+--------------------------------------------------------------+
| Messages     | The run clear completes when its flush word    | invariant "at most one refill in flight per cell" failed     |
|              | leaves the holding register                    |                                                              |
+--------------+------------------------------------------------+--------------------------------------------------------------+
| Pipeline     | The crossbar forwards refills of a stopped     | descriptor delivered after the flush of its queue            |
|              | queue, so a refill passes the flush            |                                                              |
+--------------+------------------------------------------------+--------------------------------------------------------------+
| Pipeline     | The queue write loses to the index advance     | refill reads another entry than the queue's read index       |
+--------------+------------------------------------------------+--------------------------------------------------------------+
| Pipeline     | The skip comes after 4 cycles of waiting       | configuration word waited more than the holding limit        |
+--------------+------------------------------------------------+--------------------------------------------------------------+
| Pipeline     | The run clear completes when its flush word is | invariant "at most one refill in flight per cell" failed     |
|              | on the return bus                              |                                                              |
+--------------+------------------------------------------------+--------------------------------------------------------------+
| Pipeline     | A held write does not stall refills of its     | SRAM reads and writes one word in one cycle                  |
|              | word                                           |                                                              |
+--------------+------------------------------------------------+--------------------------------------------------------------+
| Messages     | A run set on a stopped queue keeps the index   | refill wrap mark differs from the queue position             |
|              | and the wrapped bit, as in release 1.0         |                                                              |
+--------------+------------------------------------------------+--------------------------------------------------------------+
| Pipeline     | A run set on a stopped queue keeps the index   | refill reads another entry than the queue's read index       |
|              | and the wrapped bit, as in release 1.0         |                                                              |
+--------------+------------------------------------------------+--------------------------------------------------------------+

7 What the Models Leave Out
===========================

Both models at full size ran past five minutes, and they were cut until they
finished. The cuts are the following.

* The messages model has one partition. The two partitions share no message
  channel, and what couples them (bank arbitration, the skip, the SRAM ports)
  takes place within a cycle and is in the pipeline model. With two
  partitions the state space is close to the square of one partition's.
* The messages model has no banks and no descriptor contents, and so no
  descriptor write. Its data check is the read index and the wrap mark. The
  descriptor write meets a refill only at the SRAM within one cycle, which the
  pipeline model checks.
* The pipeline model carries addresses but no descriptor values. The outcome
  of a collision follows from the SRAM rule that a read returns the word as
  it was before any write of the same cycle, and the model checks that no
  write is performed in the cycle of a read of its word.
* In the pipeline model the host stops queues, writes the queue table and
  sends configuration words only in partition 0, writes the queue table of
  queue 0.0 only, and writes descriptors only to word 1 of bank 0. A queue
  write resets the read position and keeps the bank, base and length. The
  top's logic is the same for every partition and every table entry.
* The cells of partition 1 run from the start and move their descriptors at
  the first edge they can, which gives the most contention for bank 0. Their
  latency is not timed.
* The other cells of partition 0 are one requester with one request pending
  at a time, reading word 1 of bank 1. It requests only while a word waits in
  the holding register of partition 0, which is when the return bus load
  matters. The wait bound of 10 cycles holds for this model only, because at
  16 cells the round robin lets a request wait up to 15 issue slots.
* Host commands are at least 2 cycles apart, because each packet has a header
  and at least one data word. The host interface must keep to this, or the
  pipeline model must be run again without it.
* Host reads, partition reads and the event bus are not modeled, nor is a
  reset during traffic.

8 The RTL Against the Models' Fixes
===================================

The RTL was written alongside the models. Its refill issue and host
interface were read against each fix, with the outcome below. No model was
run on the RTL itself.

+----------------------------------------+------------------------------------------------------------+
| Fix from a counterexample              | RTL                                                        |
+========================================+============================================================+
| Only a 0 to 1 change of the run bit    | The queue table sets the pending bit only when the run     |
| sets the pending bit                   | bit changes from 0 to 1.                                   |
+----------------------------------------+------------------------------------------------------------+
| A run clear completes after the flush  | The command completes when the flush word is on the        |
| has emptied the cell                   | return bus, and the host interface's decode, start and     |
|                                        | completion states put the next command's effect at least   |
|                                        | 5 cycles later, after the 2 cycles that the flush needs.   |
|                                        | The queue table asserts one request outstanding a cell,    |
|                                        | and no testbench run has fired it.                         |
+----------------------------------------+------------------------------------------------------------+
| No refill of a held host write's word  | A held write closes its bank to refills in the next        |
| in the cycle the write is performed    | cycle.                                                     |
+----------------------------------------+------------------------------------------------------------+
| The skip for a configuration word      | The skip comes once the word has waited 3 cycles with a    |
| comes early enough for a 4-cycle wait  | refill in the SRAM read stage, and the queue table         |
|                                        | asserts the 4-cycle bound.                                 |
+----------------------------------------+------------------------------------------------------------+
| A run set on a stopped queue sets the  | Release 1.0 writes the run bit alone. From release 1.1     |
| read index to 0 and clears the wrapped | (ECO 1) the queue table loads the read address with the    |
| bit                                    | base and clears the wrapped bit at the run set's edge.     |
+----------------------------------------+------------------------------------------------------------+
