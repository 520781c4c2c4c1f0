.. ============================================================================
.. interface.rst
.. Ports, packets, registers and timing of the timing unit
.. ============================================================================

=====================================
Timing Unit Interface Specification
=====================================

The releases that this specification describes are listed below.

=======  =====================================================
Release  Change
=======  =====================================================
1.0      First release
1.1      ECO 1: a restarted queue begins at its first entry
1.2      ECO 2: spare cells, no change at the ports
1.3      ECO 3: ``STATUS`` bit 3 records a loss of synchronization
2.0      Power recovery by clock gating, no change at the ports
3.0      120 MHz grade of release 2.0, cycle for cycle
=======  =====================================================

Release 2.0 is a new implementation of release 1.3's function. Every port,
packet, register and timing in this document is the same in releases 1.3
and 2.0, cycle for cycle, so the rest of the document serves both. Its clock
gates are transparent while ``scan_en`` is 1, and the scan ports keep their
names and roles, but the chains are stitched anew, so their lengths and
order differ from release 1.3's.

Release 3.0 is release 2.0's function on a 120 MHz core clock, where
releases 1.0 to 2.0 run at 100 MHz. It is the same as release 2.0 cycle for
cycle at every port, so this document serves it too, and section 13 gives
the figures counted in cycles in time for both grades. Its scan chains are
stitched by its own layout, so their lengths and order may differ from
release 2.0's.

1 Overview
==========

The timing unit turns a 60-2 crank wheel and two cam inputs into engine
angle and drives 64 injector and ignition channels from queues of pulse
descriptors. A host configures it and loads descriptors through a 32-bit
command stream, and reads results and pulse events from a 32-bit response
stream. Every register runs on the core clock ``clk``, at 100 MHz in
releases 1.0 to 2.0 and at 120 MHz in release 3.0.

This document states what is seen at the ports of ``timing_unit`` and of
``compare_partition``, and the timing of each visible effect, fully enough to
build a reference model from. Where two requests can meet on one address or
resource, the outcome is given in section 10.

Cycle numbers below count rising edges of ``clk``. Edge 1 is the first rising
edge at which ``rst_n`` is sampled high after reset. "After edge n" means the
value that a register holds from edge n until edge n+1.

2 Ports of the Top Level
========================

The ports of ``timing_unit`` are listed below.

==================  =====  =====  ==========================================
Port                Dir    Width  Function
==================  =====  =====  ==========================================
``clk``             in     1      Core clock, 100 MHz, or 120 MHz in release
                                  3.0 (25 MHz in scan shift)
``rst_n``           in     1      Reset, asserted low, asynchronous assert
``host_cmd_valid``  in     1      Command word valid
``host_cmd_ready``  out    1      Command word accepted when valid and ready
``host_cmd_data``   in     32     Command word
``host_rsp_valid``  out    1      Response word valid
``host_rsp_ready``  in     1      Response word taken when valid and ready
``host_rsp_data``   out    32     Response word
``crank_in``        in     1      Crank wheel sensor, asynchronous
``cam_in``          in     2      Cam sensors, asynchronous
``channel_out``     out    64     Channel levels, bits 16p to 16p+15 from
                                  partition p
``scan_en``         in     1      Scan shift enable
``scan_in``         in     10     Scan chain inputs
``scan_out``        out    10     Scan chain outputs
==================  =====  =====  ==========================================

Both streams follow the usual valid/ready rule. A word is transferred at a
rising edge where valid and ready are both 1. A source that has raised valid
keeps valid and data unchanged until the transfer. ``host_cmd_ready`` and
``host_rsp_valid`` may depend on internal state only, never combinationally
on the other side's signals.

3 Reset
=======

``rst_n`` clears every register of the top level and of the partitions
asynchronously. Its release passes a two-stage reset synchronizer at the top
and one more register in each partition, so the top's logic runs from edge 3
and the partitions' logic from edge 4. The SRAM contents are kept through a
reset. Everything else returns to the values given in the register tables.

The reset must be held low for at least 2 rising edges of ``clk``. A shorter
pulse still clears the registers, but its release is not specified.

The table below gives what each port does around reset.

===================  ======================================================
Port                 Behaviour
===================  ======================================================
``host_cmd_ready``   0 while ``rst_n`` is low and until edge 4; may be 1
                     after edge 4, so the first command word can transfer at
                     edge 5
``host_rsp_valid``   0 while ``rst_n`` is low and until edge 4
``channel_out``      0 while ``rst_n`` is low, and after reset until the host
                     enables or forces a channel
``scan_out``         not specified in functional mode
===================  ======================================================

A reset in the middle of traffic discards every command, response, refill
and pulse in progress. Commands must be sent again after reset. Every
channel is 0 while ``rst_n`` is low, whatever its polarity, because the
reset also clears ``CHANNEL_POLARITY``. A pulse on a channel of polarity 0
therefore ends at once, and a channel of polarity 1 is at its active level
until the host writes ``CHANNEL_POLARITY`` again.

While ``scan_en`` is 1 the internal resets are held inactive, so shifting
never clears a chain. ``scan_en`` must be 0 in functional operation. Scan
pins 1:0 carry the top's own two chains, and pins 2p+3:2p+2 carry the two
chains of partition p.

4 Time and Angle Bases
======================

4.1 Base bus
------------

The angle generator drives one 100-bit register, the generator register.
Its fields are listed below.

=========  ================  ==============================================
Bits       Field             Meaning
=========  ================  ==============================================
31:0       ``time_base_0``   Core clocks since reset
63:32      ``time_base_1``   Prescaled time
79:64      ``angle_base_0``  Engine angle, 0 to 7,679 steps of 1/64 tooth
95:80      ``angle_base_1``  ``angle_base_0`` plus ``ANGLE_OFFSET``,
                             modulo 7,680
96         synchronized      Angle is valid
97         tooth edge        1 for one cycle at each accepted tooth edge
98         cycle start       1 in the cycle in which ``angle_base_0`` becomes
                             0 while synchronized
99         stalled           No tooth for 2^24 - 1 cycles
=========  ================  ==============================================

``time_base_0`` is 0 during reset and increments at every edge from edge 3,
so it holds n - 2 after edge n. It wraps at 2^32.

``time_base_1`` is 0 during reset. A prescale counter counts from 0 to
``PRESCALE`` and restarts, and ``time_base_1`` increments at every edge at
which the counter restarts. With ``PRESCALE`` unchanged since reset,
``time_base_1`` after edge n is floor((n - 2) / (PRESCALE + 1)). A write to
``PRESCALE`` does not clear the prescale counter. The counter restarts at the
first edge at which it is at or above the new value, so a lower value takes
effect at once.

Every compare register of every cell loads the generator register's value 6
cycles later. The compare register therefore holds ``time_base_0`` = n - 8
after edge n. Each partition also keeps one aligned register that holds the
base bus in step with the compare registers. Captured times and angles (the
start of a pulse, the end of a pulse for a chained start, event data) come
from this register.

4.2 Crank and cam inputs
------------------------

Each of ``crank_in`` and ``cam_in[1:0]`` passes a two-stage synchronizer and
a noise filter. The filtered level follows the synchronized level once the
two have differed for ``FILTER_LENGTH`` consecutive cycles (a length of 0
acts as 1). A tooth edge is a rising edge of the filtered crank level. A cam
edge is a rising edge of the filtered level of the cam input that
``CAM_SELECT`` names.

A rising edge of ``crank_in`` that is sampled at edge n, and then held, sets
the tooth-edge flag in the generator register after edge
n + max(``FILTER_LENGTH``, 1) + 2. Because the input is asynchronous, the
edge at which it is first sampled may be one later than expected.

4.3 Tooth periods and synchronization
-------------------------------------

The generator runs while ``GENERATOR_CONTROL.enable`` is 1. It counts the
cycles between tooth edges in a 24-bit counter that saturates. At each tooth
edge the new period is compared with the previous one. A gap is detected
when the new period is more than 1.5 times the previous one. The previous
period of the tooth after a gap is the gap period divided by 3, rounded down.
The first tooth edge after the generator is enabled or stalls only starts
the count, so no gap is detected until two periods have been measured.
``TOOTH_PERIOD`` has no defined value from an enable until the second tooth
edge after it.

The tooth that ends a gap is tooth 0 of a revolution. Real teeth are
numbered 0 to 57, and positions 58 and 59 are the missing teeth. A cam edge
sets a cam flag, and every gap clears it. The revolution that starts at a
gap is revolution 0 if the cam flag was set at that gap, otherwise
revolution 1.

Synchronization follows these rules.

1. Not synchronized, a gap with the cam flag set: the generator becomes
   synchronized, with revolution 0 and tooth 0.
2. Not synchronized, a gap with the cam flag clear: the generator stays
   unsynchronized.
3. Synchronized, a gap after tooth 57: tooth 0 of the next revolution.
4. Synchronized, a gap after any other tooth, or a tooth edge without a gap
   after tooth 57: synchronization is lost. The generator then follows rules
   1 and 2 from the next gap.
5. No tooth edge for 2^24 - 1 cycles: the stalled flag is set and
   synchronization is lost. The stalled flag clears at the next tooth edge,
   which reads the saturated count, 0xFFFFFF, into ``TOOTH_PERIOD``.

Clearing ``GENERATOR_CONTROL.enable`` also clears synchronized, stalled,
the measured periods and the cam flag. From release 1.3 every loss of
synchronization is also held in ``STATUS.sync_lost`` until the host reads it
(section 8.1).

4.4 Angle interpolation
-----------------------

While synchronized, ``angle_base_0`` at a tooth edge of tooth k in
revolution r becomes (60r + k) x 64. Between tooth edges the angle advances
by one step every I cycles, where I is the period of the last tooth divided
by 64 and rounded down (at least 1). For the tooth after a gap, the period
is the gap period divided by 3.

After tooth k the angle may take at most 63 steps before the next tooth edge
(191 after tooth 57, so that the angle runs on through the two missing teeth
at the last normal period). If the next tooth is late, the angle stops at the
last step before that tooth's boundary and waits. At constant engine speed
the angle therefore advances one step at a time, through the gap too. The
angle wraps from 7,679 to 0 at tooth 0 of revolution 0, and the cycle-start
flag is 1 in that cycle.

While the generator is not synchronized, the angle bases hold their last
values, and compare cells ignore them. ``angle_base_1`` is
``angle_base_0`` + ``ANGLE_OFFSET``, less 7,680 if that sum is 7,680 or more.
``ANGLE_OFFSET`` must be below 7,680.

5 Descriptors and Queues
========================

5.1 Descriptor format
---------------------

A descriptor is 64 bits, stored as a low word and a high word at one
address of a bank's two SRAMs. Its fields are listed below.

=========  ============  ===================================================
Bits       Field         Meaning
=========  ============  ===================================================
31:0       start         Start value, or a chained offset in core clocks
55:32      duration      Pulse length
57:56      base select   0 ``time_base_0``, 1 ``time_base_1``,
                         2 ``angle_base_0``, 3 ``angle_base_1``
61:58      channel       Channel of the partition, 0 to 15
62         end kind      0: duration in core clocks; 1: duration in the
                         selected base
63         chain         The next descriptor of this cell starts relative to
                         the end of this pulse
=========  ============  ===================================================

The low word holds bits 31:0 and the high word bits 63:32.

5.2 Queues
----------

Every compare cell owns one queue, so there are 4 x ``COMPARE_CELLS`` queues.
Queue q = 32p + c belongs to cell c of partition p (``COMPARE_CELLS`` is 14).
A queue table entry holds a bank, a base address, ``last`` (the queue length
minus 1), a read index, a run bit and a wrapped bit.

A refill returns the descriptor at address (base + index) modulo 256 of the
queue's bank, then advances the index: it becomes 0 after ``last``, else
index + 1. Wrapping from ``last`` to 0 sets the wrapped bit. A refill of
index 0 while the wrapped bit is set is marked as a replay. Writing a queue
table entry sets its index to 0 and clears its wrapped bit.

Each cell holds an active descriptor and a prefetched one. A cell requests
a refill whenever its prefetched descriptor moves to active, and it has at
most one request outstanding. Setting a queue's run bit issues the cell's
first refill. Clearing it empties both descriptor registers of the cell,
discards any refill in flight, and drops the cell's later requests until the
run bit is set again. Setting the run bit of a stopped queue also sets its
index to 0 and clears its wrapped bit at the same edge, so the first refill
after a restart returns entry 0 and is not marked as a replay. Setting the
run bit of a running queue changes nothing. Refills continue without end
while the run bit is set, so the queue is replayed until the host changes
it. Reset clears every field of the queue table.

Release 1.0 keeps the queue position over a restart. Setting the run bit
there leaves the index and the wrapped bit as the last issued refill left
them, and a refill that a run clear discarded has already advanced the
index, so a restarted queue resumes after its last issued refill. On a chip
that integrates release 1.0, the host writes the queue entry with
``QUEUE_WRITE`` before it sets the run bit, which starts the queue at entry
0 as in release 1.1. Firmware written that way also runs unchanged on
release 1.1.

6 Compare Cell Operation
========================

6.1 Phases
----------

A cell is in one of four phases: idle (no active descriptor), waiting for
the start, in the pulse, or halted. A descriptor that arrives while the cell
is idle becomes active at once, and the cell then requests the next one.
One that arrives at the edge at which the pulse ends becomes active at that
edge, as a prefetched one does.

A descriptor is chained when the descriptor active before it in the same
cell had its chain bit set. The first descriptor after the run bit is set is
not chained.

6.2 Start rule
--------------

An unchained descriptor with a time base (select 0 or 1) starts when the
32-bit modular difference between the selected base and the start value is
below 2^31. A descriptor loaded after its start time therefore starts at
once.

An unchained descriptor with an angle base (select 2 or 3) is compared only
while the synchronized flag is 1. Let d be (angle - start) modulo 7,680 and
W the partition's ``ANGLE_WINDOW``. The start is reached when d is below W.
A descriptor that is not a replay is armed when it becomes active. A replay
is armed only once a compare has seen d at W or more, so a replayed copy of
a short pulse never fires twice in one engine cycle. At the first compare of
a descriptor that is not a replay, a d of W up to 3,839 means that the start
was missed. The cell then reports a missed-start event and waits for the
start in the next engine cycle. The start value of an angle descriptor must
be below 7,680, and W must be from 1 to 3,839.

A chained descriptor starts at the time of the previous pulse's end plus its
start field, in core clocks, whatever its base select. It starts when the
32-bit modular difference between ``time_base_0`` and that time is below
2^31.

Each cycle the compare register loads the base that the cell's phase
selects, as the table below gives.

=========================  ==================================
Phase                      Base loaded
=========================  ==================================
Waiting, not chained       the descriptor's base select
Waiting, chained           ``time_base_0``
Pulse, end kind 0          ``time_base_0``
Pulse, end kind 1          the descriptor's base select
Idle or halted             ``time_base_0``
=========================  ==================================

A comparison counts only when the compare register was loaded with the base
that the cell's current phase selects. After a change of base the first
compare is skipped, so a value of the old base is never compared against the
new start.

6.3 End rule
------------

With end kind 0, the pulse ends when ``time_base_0`` reaches the time of its
start plus max(duration, 1), so a late start keeps its full length. A pulse
that started on another base than ``time_base_0`` loses its first end
compare to the change of base, so it lasts max(duration, 2) cycles.

With end kind 1, the pulse ends when the selected base reaches the start
value at which it began plus the duration, modulo 2^32 for time bases and
modulo 7,680 for angle bases, with the same half-range rule as a start. The
start value is the selected base as the partition's aligned register held it
at the compare that started the pulse, for a chained descriptor too. A
duration of 0 acts as 1. An angle duration must be below 3,840. A pulse with
end kind 1 on an angle base also ends at once when synchronization is lost
or the stalled flag is set.

A flush ends a pulse in progress at once and records no end event. A cell
records no event in the cycle of its flush, and an event already in its
slot is still sent.

6.4 Sequences and one-shot descriptors
--------------------------------------

A sequence is a descriptor that is not chained, with the chained descriptors
that follow it. When a pulse with the chain bit clear ends, its sequence
ends. If the first descriptor of that sequence used a time base, the cell
enters the halted phase: it neither activates its prefetched descriptor nor
requests another, until the host clears the queue's run bit. A time-based
schedule therefore fires once. If the first descriptor used an angle base,
the cell activates the next descriptor, and the replay rule of section 6.2
keeps it to one firing per engine cycle.

6.5 Timing at the ports
-----------------------

For an unchained descriptor on ``time_base_0`` that is active before its
start value T, and a partition channel that is enabled with polarity 0, the
channel output rises after edge T + 10 and falls after edge
T + 10 + max(duration, 1). Pulses of every cell of every partition with the
same start rise at the same edge.

A chained descriptor that is already prefetched when the previous pulse (of
end kind 0) ends rises max(offset, 1) cycles after that pulse falls. One that
arrives later starts by the same rule if its start time is still ahead, and
at its first compare otherwise.

6.6 Output logic
----------------

Each channel ORs the pulses of the cells whose active descriptor names it.
The channel output register then takes, for each channel i,

  level(i) = FORCE_ENABLE(i) ? FORCE_LEVEL(i) : (CHANNEL_ENABLE(i) and OR of
  pulses(i))

  channel_out(i) = level(i) xor CHANNEL_POLARITY(i)

and drives ``channel_out`` one cycle after the cell's phase changes.

7 Host Command Packets
======================

7.1 Commands
------------

A command is a header word, followed by 0 to 2 payload words. The header's
bits 31:28 give the opcode. The commands are listed below. Queue numbers are
in header bits 22:16 as partition (22:21) and cell (20:16).

=======  =====================  ===================================  ========
Opcode   Command                Header fields and payload            Response
=======  =====================  ===================================  ========
0x1      ``DESCRIPTOR_WRITE``   bank 9:8, address 7:0; low word,     ACK
                                high word
0x2      ``DESCRIPTOR_READ``    bank 9:8, address 7:0                READ, 2
0x3      ``QUEUE_WRITE``        queue 22:16; one word: base 7:0,     ACK
                                last 15:8, bank 17:16
0x4      ``QUEUE_READ``         queue 22:16                          READ, 1
0x5      ``QUEUE_RUN``          queue 22:16, run 0                   ACK
0x6      ``PARTITION_WRITE``    partition 25:24, address 23:16,      ACK
                                data 15:0
0x7      ``PARTITION_READ``     partition 25:24, address 23:16       READ, 1
0x8      ``CONTROL_WRITE``      address 7:0; one data word           ACK
0x9      ``CONTROL_READ``       address 7:0                          READ, 1
other    (illegal)              no payload                           ERROR
=======  =====================  ===================================  ========

Header bits that the table does not name are ignored. A queue command
whose cell number is ``COMPARE_CELLS`` or more gets an ERROR response and
changes nothing.

The ``DESCRIPTOR_READ`` data words are the low word, then the high word. The
``QUEUE_READ`` data word holds base 7:0, last 15:8, bank 17:16, run 18,
wrapped 19 and index 31:24, as the table held them in the cycle before the
read, so a refill in flight may or may not show in the index. The
``PARTITION_READ`` data word holds the 16-bit register in bits 15:0.

``QUEUE_WRITE`` leaves the run bit as it is. ``QUEUE_RUN`` with run 1 on a
stopped queue sets the index to 0 and clears the wrapped bit (section 5.2).
On a queue that is already running it changes nothing and issues no second
refill.
``QUEUE_RUN`` with run 0 always sends a flush word, even to a stopped queue.
A ``CONTROL_WRITE`` to a read-only or unlisted address is acknowledged and
changes nothing.

7.2 Command completion
----------------------

Commands are executed one at a time, in order. A command completes when its
effect has taken place, as the table below gives, and its response is then
queued. The next command is not started before that.

A command starts 2 edges after its header, or 1 edge after its last payload
word, but not before the edge after the previous command's last response
word is first offered on the response stream. A ``CONTROL_READ`` samples its
register, and a ``CONTROL_WRITE``, ``QUEUE_WRITE`` or ``QUEUE_RUN`` writes
its register, entry or run bit, one edge after the start.

======================  ====================================================
Command                 Complete when
======================  ====================================================
``DESCRIPTOR_WRITE``    both words are written in the SRAMs
``QUEUE_WRITE``         the table entry is written
``QUEUE_RUN``           the run bit is written, and when clearing, the
                        cell's flush word is on the partition's return bus;
                        the next command takes effect no sooner than 5
                        cycles later, after the flush has emptied the cell
``PARTITION_WRITE``     the word is on the partition's return bus
``PARTITION_READ``      the read data is back from the partition
``CONTROL_WRITE``       the register is written
======================  ====================================================

The generator acts on a ``CONTROL_WRITE`` at an edge from the one that takes
its data word to the second edge after its ACK is first offered. Every
partition register takes a ``PARTITION_WRITE`` no later than 5 cycles after
its ACK is first offered, and ``channel_out`` shows it one cycle later.

7.3 Responses
-------------

Every command gets exactly one response packet, in command order. Pulse
events are sent between packets, never inside one. The response words are
listed below.

======  =========  ==========================================================
Bits    Kind       Fields
======  =========  ==========================================================
31:28   0x1 ACK    27:24 opcode, 23:0 command header bits 23:0
31:28   0x2 READ   27:24 opcode, 23:0 command header bits 23:0, then the
                   data words
31:28   0x3 EVENT  27:26 partition, 25:24 kind (0 pulse start, 1 pulse end,
                   2 missed start), 20:16 cell, 15:0 data
31:28   0xF ERROR  27:24 opcode, 23:0 command header bits 23:0
======  =========  ==========================================================

Event data is the low 16 bits of ``time_base_0`` at the compare that
started or ended the pulse, as the partition's aligned register held it. For a missed
start it is the angle seen at that compare. Unused bits are 0.

The host may hold ``host_rsp_ready`` low for any time. Command responses
are never dropped. ``host_cmd_ready`` may stay low while a response waits.

8 Registers
===========

8.1 Control registers of the top
--------------------------------

The control registers are 32 bits wide, reached by ``CONTROL_WRITE`` and
``CONTROL_READ``. Addresses not listed read 0 and ignore writes. Bits
outside the fields read 0.

=======  ======================  ====  =======  =========================================
Address  Register                Mode  Reset    Fields
=======  ======================  ====  =======  =========================================
0x00     ``GENERATOR_CONTROL``   rw    0x400    0 enable, 1 cam select, 15:8 filter length
0x01     ``PRESCALE``            rw    0        15:0 prescale
0x02     ``ANGLE_OFFSET``        rw    0        12:0 offset of ``angle_base_1``
0x03     ``STATUS``              ro    0        0 synchronized, 1 stalled, 2 revolution,
                                                3 sync_lost, 13:8 tooth
0x04     ``TOOTH_PERIOD``        ro    0        23:0 period used for interpolation
0x05     ``ANGLE``               ro    0        12:0 ``angle_base_0``, 28:16 ``angle_base_1``
0x06     ``TIME_0``              ro    0        ``time_base_0``
0x07     ``TIME_1``              ro    0        ``time_base_1``
0x08     ``EVENT_DROPS``         rw    0        pulse events dropped at the top; a write
                                                clears it
=======  ======================  ====  =======  =========================================

``STATUS`` bit 0 shows synchronization only as it is at the read, so a loss
that rule 1 has regained by the next read leaves no trace there. Bit 3,
``sync_lost``, holds such a loss until the host reads ``STATUS``. It is set
at the edge at which bit 0 falls, whatever the cause (rule 4 or 5 of section
4.3, or a write that clears ``GENERATOR_CONTROL.enable``), so bits 0 and 3
never disagree about a loss. Every ``CONTROL_READ`` finishes at edge r, 3
edges after the edge h that takes its header, or 2 edges after the edge
after which the previous response's last word is first offered, if that is
later. The read's data word holds the values of the cycle before edge r.
Bits 2 and 13:8 of ``STATUS`` and ``TOOTH_PERIOD`` come from the generator's
tooth counter and period register, which change one edge before the
generator register takes a tooth edge. A ``STATUS`` read clears
``sync_lost`` at edge r, and a fall of bit 0 at edge r wins over the clear.
Reset clears ``sync_lost``. Writes to ``STATUS`` are ignored and leave it as
it is, and reads of the other control registers neither clear it nor change
their own bit 3. Releases 1.0 to 1.2 read bit 3 of ``STATUS`` as 0.

Note that every ``CONTROL_READ`` of ``STATUS`` clears ``sync_lost``, one that
a debugger makes too, and the firmware then never sees that loss.

8.2 Partition registers
-----------------------

Each partition has the 16-bit registers below, reached by
``PARTITION_WRITE`` and ``PARTITION_READ``. Addresses not listed read 0 and
ignore writes. Bits outside the fields read 0.

===========  =====================  ====  ======  ==================================
Address      Register               Mode  Reset   Fields
===========  =====================  ====  ======  ==================================
0x00         ``CHANNEL_ENABLE``     rw    0       one bit a channel
0x01         ``CHANNEL_POLARITY``   rw    0       1 inverts the channel
0x02         ``FORCE_ENABLE``       rw    0       1 forces the channel
0x03         ``FORCE_LEVEL``        rw    0       level of a forced channel
0x04         ``ANGLE_WINDOW``       rw    8       12:0 window W
0x05         ``EVENT_ENABLE``       rw    7       0 pulse start, 1 pulse end,
                                                  2 missed start
0x06         ``EVENT_DROPS``        rw    0       events lost in the partition,
                                                  saturating; a write clears it
0x07         ``CHANNEL_LEVEL``      ro    0       ``channel_out`` of the partition
0x20 + c     ``CELL_STATUS``        ro    0       1:0 phase (0 idle, 1 waiting,
                                                  2 pulse, 3 halted), 2 active valid,
                                                  3 prefetch valid, 4 request
                                                  outstanding, 5 armed, 11:8 channel
===========  =====================  ====  ======  ==================================

In ``CELL_STATUS``, bits 2 and 11:8 are 0 outside the waiting and pulse
phases. Bit 4 is set when the cell requests a refill and cleared when a
descriptor arrives or a flush empties the cell, and the first refill after
the run bit is set, which the top issues, does not set it. Bit 5 has meaning
only while an unchained angle descriptor waits.

9 Events
========

A cell records a pulse start, a pulse end or a missed start, where
``EVENT_ENABLE`` allows that kind, in a one-entry event slot. A new event
in a cell whose slot is still full is lost and counted in the partition's
``EVENT_DROPS``. A slot that sends its event in a cycle takes a new event in
that cycle. Each cycle the partition sends at most one event to the top,
taking read data first and then the cells' slots in round-robin order.

At the top, each partition's pulse events enter a queue of 4 entries. An
event that meets a full queue is dropped and counted in ``EVENT_DROPS`` of
the top. Events leave the queues in round-robin order over the partitions,
in cycles in which no command response is being sent. Read data from a
partition never enters these queues, because the top reserves a response
register for it before the read is sent. Every event that a cell records
either reaches the response stream or is counted in exactly one of the two
drop counters.

10 Collisions and Ordering
==========================

The cases below are where requests meet on one address or resource.

=================================================  =============================================
Case                                               Outcome
=================================================  =============================================
Two or more partitions want refills from one       Round robin per bank; a loser keeps its pick
bank in the same cycle                             and is served within 3 cycles
Several cells of a partition have pending          Round robin over the cells, starting after the
refills                                            cell served last; one refill issue a cycle per
                                                   partition
A host descriptor write and a refill read hit      The write is held one cycle, so the refill
the same word in the same cycle                    returns the old descriptor
A refill is issued while the host writes the       The refill uses the entry before the write; the
same queue table entry                             write sets the index to 0 and wins over the
                                                   refill's index advance
A refill of a queue is in flight when its run      With c the edge at which the run clear takes
bit is cleared                                     effect, a refill that samples the SRAM at
                                                   edge c or later is discarded, and one that
                                                   sampled it at c - 1 or earlier reaches the
                                                   cell ahead of the flush word, which then
                                                   empties the cell and ends any pulse that it
                                                   started
A configuration word and refills are due on one    The word waits at most 4 cycles; the top skips
return bus                                         one refill issue for that partition early
                                                   enough for the skipped slot to reach the
                                                   crossbar within that bound
A cell's request arrives while its queue's run     The request is dropped
bit is clear
Read data and pulse events on one event bus        Read data goes first
Command responses and pulse events on the          Command responses go first; events fill the
response stream                                    other cycles
Host descriptor or queue writes during refills     A refill issued after the write's ACK returns
                                                   the new data; one issued before it may return
                                                   either
A restart (run bit set on a stopped queue) and a   Cannot occur. A refill is issued only while its
refill issue or index advance of the same queue    queue's run bit is set, and the bit is still
                                                   clear in the cycle of the restart's write. The
                                                   restart sets the pending bit, and the first
                                                   refill samples the SRAM at entry 0 two edges
                                                   later at the earliest
A restart and a refill of the same queue that the  Cannot occur. That refill samples the SRAM at
run clear discarded, between its issue and the     the clear's edge at the latest and is dropped
crossbar register                                  at the next edge, at least 5 edges before the
                                                   restart. It is never delivered, and the
                                                   restart undoes its index advance
A restart and a ``QUEUE_READ`` of the same entry   Cannot occur, because commands are executed one
                                                   at a time. A ``QUEUE_READ`` whose header is
                                                   taken at the edge after the restart, the
                                                   earliest, returns run 1, index 0 and wrapped 0
A restart and a refill request of the queue's own  Cannot occur. The clear's flush word empties
cell                                               the cell and cancels a request waiting in the
                                                   partition. The cell's last request reaches the
                                                   queue table 2 edges before the restart at the
                                                   latest and is dropped. The cell requests again
                                                   only after the restart's first refill
``STATUS`` bit 0 falls at edge r, at which a       The read returns bit 0 = 1 and the old bit 3.
``STATUS`` read finishes                           ``sync_lost`` is 1 after edge r, and the next
                                                   ``STATUS`` read returns bit 3 = 1
A ``STATUS`` read finishes at edge r, and bit 0    The read returns bit 0 = 0 and bit 3 = 1, and
fell at edge r - 1                                 ``sync_lost`` is 0 after edge r
A ``STATUS`` read while bit 0 is already 0         Bit 3 is 1 if bit 0 fell at or after the
                                                   previous ``STATUS`` read's edge r, or since
                                                   reset, and the read clears it
Two or more losses of synchronization between      The next read returns bit 3 = 1 once. The flag
``STATUS`` reads                                   does not count losses
A ``STATUS`` read as the first command after       Returns bit 3 = 0. Reset clears the generator's
reset                                              synchronized register and bit 0 together, so
                                                   its release is not a fall
=================================================  =============================================

The restart rows follow from the host interface's spacing of commands, with
``host_rsp_ready`` held at 1. The run bit write of a ``QUEUE_RUN`` takes
effect 3 edges after its header is taken, or 2 edges after the previous
response's last word is first offered, if that is later. When a run clear
takes effect at edge c, its flush word enters the crossbar register at edge
c + 1 + w, where w (0 to 4) is the number of cycles that it waits in the
holding register. The next header can then be taken at edge c + 3 + w, so a
restart after a run clear takes effect at edge c + 6 + w at the earliest.
The last request of the stopped cell is sampled by the queue table at edge
c + 4 + w at the latest.

11 Refill Path and Latency
==========================

The refill path and its stations are internal, but they set the refill rate.
A refill of partition 3 without contention takes 7 cycles from the cell's
refill flag to the prefetch register, as the table below gives.

=====  ==============================================================
Cycle  Stage
=====  ==============================================================
0      Refill flag in the compare cell
1      Request register of the partition
2      Pending bit at the top
3      Pick register at the top, the chosen cell of each partition
4      SRAM samples the address; read data after the falling edge
5      Crossbar register at the top, onto the return bus
6      Return input register of the partition
7      Prefetch register of the cell
=====  ==============================================================

A cell therefore takes a new descriptor at most once every 7 cycles, and a
partition with 7 or more busy cells sustains one refill a cycle when the
partitions' queues lie in different banks.

12 Partition Ports
==================

The partition ports are listed below. Slot 0 of each bus belongs to the
partition itself. The feedthroughs pass slot s+1 on one edge to slot s on
the other, so the four partitions are identical.

======================  =====  =========  =====================================
Port                    Dir    Bits       Function
======================  =====  =========  =====================================
``base_in``             in     100        Base bus from the west
``base_out``            out    100        Base bus to the east, from the
                                          partition's station register
``return_in``           in     4 x 72     Return words; slot 0 is this
                                          partition's
``return_out``          out    3 x 72     ``return_in`` slots 1 to 3 as slots
                                          0 to 2
``request_out``         out    4 x 8      Slot 0 from this partition's request
                                          register; slots 1 to 3 are
                                          ``request_in`` slots 0 to 2
``request_in``          in     3 x 8      Requests from the east
``event_out``           out    4 x 24     Slot 0 from this partition's event
                                          register; slots 1 to 3 are
                                          ``event_in`` slots 0 to 2
``event_in``            in     3 x 24     Events from the east
``channel_out``         out    16         Channel levels
``partition_index``     in     2          Position, 0 (west) to 3 (east)
``clk``, ``rst_n``      in     1, 1       Clock and reset from the top
``scan_en``             in     1          Scan shift enable
``scan_in``             in     2          Scan chain inputs
``scan_out``            out    2          Scan chain outputs
======================  =====  =========  =====================================

A return word holds valid 71, kind 70:69 (0 descriptor, 1 replayed
descriptor, 2 register access, 3 flush), cell 68:64 and a 64-bit payload.
A register access payload holds data 15:0, address 23:16 and write 24. A
request holds valid 7, cell 6:2 and kind 1:0 (0 refill). An event holds
valid 23, kind 22:21 (0 pulse start, 1 pulse end, 2 missed start, 3 read
data), cell 20:16 and data 15:0.

The base bus is registered at the west edge of each partition (the
station). Inside partition p it passes 3 - p further stages, chosen by
``partition_index``, then a distribution register, then every cell's
compare register, so every compare register of every partition sees the
generator register's value 6 cycles later.

13 Speed Grades
===============

Every figure that this document counts in cycles or edges is the same in
the 100 MHz grade (releases 1.0 to 2.0) and the 120 MHz grade (release 3.0),
so a part of either grade gives the same values at its ports in the same
cycles. Only the length of a cycle differs, 10 ns against 8.333 ns. The
ports, packets, registers, reset values and every rule of sections 2 to 12
are unchanged, and scan shift runs at 25 MHz in both grades. The host
streams and ``channel_out`` keep their port delays in ns, as the Timing Unit
Specification gives them (section 16.1).

The figures counted in cycles are listed below with their times in both
grades. A time is the count at exactly 100 MHz or 120 MHz, rounded to four
significant figures, and a range runs over the values of the register field
named.

========================  ======================================  =====================  =====================
Figure                    Cycles                                  100 MHz                120 MHz
========================  ======================================  =====================  =====================
Core clock period         1, the tick of ``time_base_0`` and the  10.00 ns               8.333 ns
                          pulse-width resolution
``time_base_0`` wrap      2^32                                    42.95 s                35.79 s
``time_base_1`` tick      ``PRESCALE`` + 1, 1 to 65,536           10.00 ns to 655.4 us   8.333 ns to 546.1 us
``time_base_1`` wrap      2^32 x (``PRESCALE`` + 1)               42.95 s to 32.58 days  35.79 s to 27.15 days
Start ahead, select 0     at most 2^31                            21.47 s                17.90 s
Start ahead, select 1     at most 2^31 x (``PRESCALE`` + 1)       21.47 s to 16.29 days  17.90 s to 13.57 days
Duration, end kind 0      1 to 2^24 - 1                           10.00 ns to 167.8 ms   8.333 ns to 139.8 ms
Duration, end kind 1      up to (2^24 - 1) x 65,536 on            up to 3.054 h          up to 2.545 h
                          ``time_base_1``
Start to ``channel_out``  8, from ``time_base_0`` = T after edge  80.00 ns               66.67 ns
                          T + 2 to the rise after edge T + 10
Crank and cam filter      max(``FILTER_LENGTH``, 1), 1 to 255,    10.00 ns to 2.550 us,  8.333 ns to 2.125 us,
                          4 at reset                              40.00 ns at reset      33.33 ns at reset
Crank edge to tooth flag  max(``FILTER_LENGTH``, 1) + 2, 3 to     30.00 ns to 2.570 us,  25.00 ns to 2.142 us,
                          257, 6 at reset                         60.00 ns at reset      50.00 ns at reset
Tooth period              up to 2^24 - 1                          up to 167.8 ms         up to 139.8 ms
Stall timeout             2^24 - 1                                167.8 ms               139.8 ms
Lowest crank speed        gap of 3 tooth periods within           17.88 rpm              21.46 rpm
                          2^24 - 1
Base-bus latency          6                                       60.00 ns               50.00 ns
Refill latency            7 without contention                    70.00 ns               58.33 ns
Refill loop of a cell     7                                       70.00 ns               58.33 ns
Refill rate               1 a cycle for each partition, its       100 million a second   120 million a second
                          queues in a bank of their own
Events                    at most 1 a cycle from each partition   100 million a second   120 million a second
Host streams              at most 1 word a cycle each way         100 million a second   120 million a second
Bank contention           a loser served within 3                 30.00 ns               25.00 ns
Configuration word        waits at most 4                         40.00 ns               33.33 ns
Partition write           reaches ``channel_out`` at most 6       60.00 ns               50.00 ns
                          after its ACK is first offered
``QUEUE_RUN`` run bit     written 3 edges after the header, or 2  30.00 ns, or 20.00 ns  25.00 ns, or 16.67 ns
                          after the previous response's last
                          word is first offered, whichever is
                          later
Command after run clear   takes effect 5 or more after the        50.00 ns               41.67 ns
                          flush word is sent
Restart after run clear   c + 6 + w at the earliest, 6 to 10      60.00 to 100.0 ns      50.00 to 83.33 ns
                          after the clear
``STATUS`` read           finishes 3 edges after the header, or   30.00 ns, or 20.00 ns  25.00 ns, or 16.67 ns
                          2 after the previous response's last
                          word is first offered, whichever is
                          later
Reset pulse               2 rising edges, held at any phase by a  20.00 ns               16.67 ns
                          pulse of 2 cycles
First command word        edge 5, 4 cycles after edge 1           40.00 ns               33.33 ns
========================  ======================================  =====================  =====================

A start value is ahead when it lies 1 to 2^31 ticks beyond the base that
the cell compares (section 6.2), and one further ahead counts as past and
starts at once. A chained start, at the end of the previous pulse plus its
offset, is compared on ``time_base_0`` by the same rule. The lowest crank
speed is the one at which the gap after tooth 57, three tooth periods at
constant speed, still ends within the stall timeout, and it comes to
3f / (2^24 - 1) revolutions a minute at a clock of f Hz.

The crank figures that come from measured tooth periods follow the engine in
either grade. A gap is a period more than 1.5 times the previous one, and
the angle steps every floor(period / 64) cycles, so only their rounding to
whole cycles is finer at 120 MHz.

Start values, offsets, durations, ``PRESCALE`` and ``FILTER_LENGTH`` are
counted in core clocks, so the same values give times five sixths as long
on a 120 MHz part, and firmware must convert times with the grade's clock
frequency. No register reports the release or the grade. The control and
partition registers are the same in both grades and unlisted addresses read
0, so the grade of a part cannot be read at the ports, and firmware must
know the clock frequency that the chip gives the block.
