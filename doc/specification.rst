.. ============================================================================
.. specification.rst
.. Design, floorplan, clocking and power of the timing unit
.. ============================================================================

===========================
Timing Unit Specification
===========================

The releases that this specification describes are listed below.

=======  =====================================================
Release  Change
=======  =====================================================
1.0      First release
1.1      ECO 1: a restarted queue begins at its first entry
1.2      ECO 2: spare cells at both levels
1.3      ECO 3: ``STATUS`` bit 3 holds a loss of synchronization
2.0      Power recovery: clock gates and leaner clock trees
3.0      120 MHz speed grade of release 2.0's function
=======  =====================================================

1 Design
========

The timing unit turns a 60-2 crank wheel and two cam inputs into engine
angle and drives 64 injector and ignition channels from queues of pulse
descriptors. It is built in sky130hd and runs on one 100 MHz clock, whose
period is set by the 10 ns pulse-width resolution of the injector drivers.
Release 3.0 is a 120 MHz grade of the same function (section 16).
The ports, command packets, registers and cycle timing seen at the ports are
given in the Timing Unit Interface Specification.

The block is hardened as two levels. The top level ``timing_unit`` holds the
angle generator, the descriptor store with its eight SRAMs, the bank crossbar
and the host interface. Four instances of the hardened partition
``compare_partition`` sit in a row east of it, and each holds
``COMPARE_CELLS`` compare cells and the output logic of 16 channels. There is
no second clock domain, so the crank and cam pins and the reset are the only
asynchronous inputs.

1.1 Angle generator
-------------------

The crank and cam pins pass through ``synchronizer`` wrappers and a noise
filter placed by the pins. A 24-bit counter measures each tooth period. The
generator detects the missing-tooth gap and the 720-degree cycle and
interpolates the angle in 1/64-tooth steps, 7,680 steps to the cycle. Once
synchronized it keeps stepping through the two missing teeth at the last
normal period, so the angle advances one step at a time at constant speed.
It drives the 100-bit base bus from one register, the generator register,
which holds two 32-bit time bases, two 16-bit angle bases and four status
flags (Timing Unit Interface Specification, section 4).

1.2 Descriptor store and crossbar
---------------------------------

The store has four banks of 256 descriptors of 64 bits. A bank is two
``descriptor_ram`` macros at one address, the low word in one and the high
word in the other. Port 1 of each SRAM is read only and serves refills alone.
Port 0 serves host writes and host reads, so host traffic does not wait for
refills at the SRAMs. Each compare cell owns one circular queue, described by
an entry of the queue table at the top. The 4 x 4 crossbar takes the read
data of each bank to the return bus of the partition that asked for it.

1.3 Host interface
------------------

The host interface executes command packets from the 32-bit command stream
one at a time and returns responses and pulse events on the 32-bit response
stream. Partition registers are written over the return bus, and one
partition read is outstanding at a time. Pulse events wait in a queue of four
entries per partition at the top.

1.4 Compare partition
---------------------

Each compare cell holds an active and a prefetched descriptor. Each cycle it
registers the base that its current phase selects (the compare register) and
compares it with the start or the end of the pulse. Durations of end kind 0,
chained starts and event data are timed on ``time_base_0`` at the same stage
as the compare register. Chained descriptors give the pilot, main and post
pulses of one injection, or the dwell and spark of one coil. The descriptor
registers are clock gated by their load enables. The output logic ORs the
pulses of the cells mapped to each channel and applies the channel's enable,
polarity and forced level. The compare rules are given in the Timing Unit
Interface Specification, section 6.

2 Names
=======

The names below are used by the specification's limits, the constraints and
the flow scripts, and must not change.

=========================  ====================================================
Item                       Name
=========================  ====================================================
Top level and its module   ``timing_unit``
Partition and its module   ``compare_partition``, instances ``u_partition_0``
                           (P0, west) to ``u_partition_3`` (P3, east)
Clock port, SDC clock      ``clk``, ``core_clk``
Modes                      ``func`` (10 ns, 8.333 ns in release 3.0,
                           ``scan_en`` 0), ``shift`` (40 ns, ``scan_en`` 1)
Corners                    ``ss_100C_1v60`` (slow), ``tt_025C_1v80``
                           (typical), ``ff_n40C_1v95`` (fast)
Sizing parameter           ``COMPARE_CELLS`` in ``timing_unit_pkg``, 14
                           after trial synthesis (16 planned, 8 to 20
                           accepted)
SRAM macro                 ``sky130_sram_1kbyte_1rw1r_32x256_8``, behind
                           ``descriptor_ram``
Wrappers                   ``clock_gate`` (``sky130_fd_sc_hd__sdlclkp``),
                           ``synchronizer`` (two flip-flops)
=========================  ====================================================

3 Pipeline and Stations
=======================

3.1 Base bus
------------

The generator register is placed by the west edge of P0. Each partition
registers the base bus once at its west edge (the station) and carries the
station's output across itself as buffered wire to ``base_out`` on its east
edge, where the next partition's station takes it. Inside partition p the bus
then passes 3 - p equalizing stages, selected by the static input
``partition_index``, and a distribution register at the centre of the
partition, which feeds the compare registers.

The stations of the base bus are listed below, with the cycle at which each
holds a given generator value.

====================================  ============================  =====
Stage                                 Placed                        Cycle
====================================  ============================  =====
Generator register                    top, by the west edge of P0   0
Station of partition p                west edge of partition p      1 + p
Last of the 3 - p equalizing stages   partition p                   4
Distribution register                 centre of the partition       5
Compare register of each cell         compare cell                  6
====================================  ============================  =====

Every compare register of every partition sees a generator value 6 cycles
after the generator register, against a limit of 7, so cylinders on different
partitions match to one tick of the time base.

3.2 Refill path
---------------

The return, request and event feedthroughs are buffered wire with no
register, because a register in each partition would lengthen the refill
loop. A partition's own slot is registered where it enters or leaves the
partition. A refill of the farthest partition without contention passes the
stations below.

=====  ===========================================  ===========================
Cycle  Stage                                        Placed
=====  ===========================================  ===========================
0      Refill flag                                  compare cell of P3
1      Request register                             P3, slot 0 of
                                                    ``request_out``
2      Pending bit, reached through P2, P1 and P0   top, east logic strip
3      Pick register, the chosen cell of each       top, east logic strip
       partition
4      SRAM samples the address that the bank       SRAM block, port 1
       arbitration forms from the pick register
       and the queue table, data after the
       falling edge
5      Crossbar register                            top, east logic strip
6      Return input register, reached through P0,   P3, slot 0 of
       P1 and P2                                    ``return_in``
7      Prefetch register                            compare cell of P3
=====  ===========================================  ===========================

The other partitions take the same 7 cycles, against a limit of 14. The plan
put a bank address register at cycle 3. Trial synthesis of that form gave
10.8 to 11.8 ns from the pending bits to the register, because the
round-robin search over the cells alone takes about 5 ns at the slow corner.
The pick register holds the search's result instead, and the table lookup
and bank arbitration drive the SRAM address pins in the next cycle, which
keeps the latency at 7 cycles. The SRAM
read data is buffered at the macro pins and registered only after the
crossbar, which leaves about 4.5 ns from the falling edge to the crossbar
register. A feedthrough crossing of one partition is budgeted at 1.5 ns at
the slow corner. The request from P3 and the return to P3 each cross three
partitions in one cycle, which takes 4.5 ns of the 9.7 ns left after the setup
uncertainty.

The refill protocol is model-checked before the store's RTL is written, with
two partitions, two banks, two cells and queues of two entries. Contention
for a bank or a return bus is resolved as given in the Timing Unit Interface
Specification, section 10.

3.3 Refill loop and rate
------------------------

A cell that activates a descriptor as it lands raises its next request at
that edge, so its refill loop equals the latency, 7 cycles. The top issues
at most one refill a cycle for each partition. A partition therefore sustains
one refill a cycle when 7 or more of its cells are busy and the partitions'
queues lie in different banks, which holds over the accepted range of
``COMPARE_CELLS``.

The workload run of the top-level testbench measures the figure
``refill_rate``, the lowest of the four partitions' refills a cycle over
1,000 cycles of steady traffic. In that run each partition's queues lie in
its own bank and the host sends no configuration words. The specification's
limits require 1.0. The run must keep every cell busy, for example with
queues of chained descriptors, because an unchained time-based sequence
halts its cell after one firing (Timing Unit Interface Specification,
section 6.4).

4 Buses and Slots
=================

Some 500 bus bits cannot pass in the 20 um channels, so each partition
carries the buses of the partitions east of it. Slot 0 of each bus belongs to
the partition itself, and the feedthrough takes slot s + 1 on one edge to
slot s on the other. The four instances are therefore identical, and every
feedthrough ends in P3. The top ties the inputs that nothing drives (the
return slots of P1 to P3 that no partition feeds, and the east request and
event inputs of P3) and leaves the east outputs of P3 open. The partition
ports and word formats are given in the Timing Unit Interface Specification,
section 12.

The bus bits at the two edges of a partition are counted below.

=========  ============  ============
Bus        West edge     East edge
=========  ============  ============
Base       100           100
Return     4 x 72 = 288  3 x 72 = 216
Request    4 x 8 = 32    3 x 8 = 24
Event      4 x 24 = 96   3 x 24 = 72
Total      516           412
=========  ============  ============

The pin of slot s on the east edge lies at the same height as the pin of slot
s on the west edge, so the wires cross each channel straight on met3. Pin
positions, layers, stations and each partition's port budgets are given in
Partition Budgets and Bus Plan.

5 Floorplan
===========

5.1 Sizes
---------

Utilization is the area of standard cells, taps and macros over the core
area, as the layout tools report it. A partition's core is its cell area
divided by 0.60. At the top, the standard cells, the eight SRAMs and the four
partition outlines together fill 54% of the core. The die is a 2.5:1
rectangle.

The cell areas rest on about 19,000 cells per partition and 19,000 at the
top, at about 12 um2 a cell. Every figure derived from them is marked as an
estimate and is replaced after trial synthesis. If the outline would then
pass 7 mm2, ``COMPARE_CELLS`` comes down within its range. The sizes follow
in the order below.

===================  ===============================  ========================
Item                 Arithmetic                       Result
===================  ===============================  ========================
Partition cells      19,000 x 12 um2                  228,000 um2 (estimate)
Partition core       228,000 / 0.60                   380,000 um2 (estimate)
Top cells            19,000 x 12 um2                  228,000 um2 (estimate)
SRAMs                8 x 479.78 x 397.5 um            1,525,700 um2
Partitions           4 x 380,000                      1,520,000 um2 (estimate)
Top core             3,273,700 / 0.54                 6.06 mm2 (estimate)
Die, 2.5:1           core plus about 13 um a side     3.94 x 1.575 mm,
                                                      6.2 mm2 (estimate)
Core                 die less the margin              3.91 x 1.55 mm
                                                      (estimate)
Partition height     core less strips of about        1,450 um (estimate)
                     50 um north and south
Partition width      380,000 / 1,450                  262 um (estimate)
Partition row        4 x 262 + 3 x 20                 1,108 um (estimate)
SRAM block           4 x 479.78 by 2 x 397.5 um       1,919 x 795 um, plus the
                                                      middle channel
===================  ===============================  ========================

The die stays under the 7 mm2 limit. West of the partition row, about 880 um
of core width remains beside the SRAM block for the west strip and the east
logic strip (estimate). The top's own cells take less than a tenth of the
area left after the SRAMs and the partitions (0.23 of about 3.0 mm2), which
leaves the strips room for the bus buffers, the clock trunk and the output
buffers.

5.2 Measured Sizes
------------------

Trial synthesis replaced the estimates. At 16 cells a partition came to
21,526 cells, so ``COMPARE_CELLS`` was set to 14, which gives 19,033. The
flow sizes both outlines from the synthesized cell area with the scan flops
already swapped in. A partition's core is that area, grown by 1.14 for what
the clock tree, repair and routing add, over 0.60. The frozen design's
routed sizes (run 14 of the run table, release 1.0) are listed below.

===================  ==================================================
Item                 Measured
===================  ==================================================
Partition cells      19,033 synthesized, 239,689 um2 routed
Partition outline    276.46 x 1,496.00 um, 413,584 um2, 60.8%
                     utilization
Top cells            13,386 synthesized, 261,731 um2 routed
Die                  4,032.36 x 1,599.36 um, 6.45 mm2, 2.52:1
Top utilization      54.4%
Partition channels   19.78 um at the widest
===================  ==================================================

The top's own logic came to 13,386 cells against its estimate of about
19,000, and nothing was added to make up the difference. The estimate was a
round figure for a level. The descriptors themselves are held in the SRAMs,
so the top's registers are only the queue table of 56 queues, the pending
bits and picks, the crossbar and return registers, the event queue, the
host interface and the angle generator, 3,382 flip-flops in all. A
partition, by contrast, holds two 64-bit descriptors and a compare register
in each of its 14 cells.

The specification's limits hold each level's synthesized cell count to a
ceiling of 38,000, twice the estimate of about 19,000. Synthesis settings
alone move the count by about half, so the ceiling allows for them, and the
sign-off size check applies its own factor on top of it. The outline limits
joined at RTL freeze: a die of at most 6,480,000 um2 for ``timing_unit``
(54% utilization on the frozen design, under the 7 mm2 limit) and an outline
of at most 417,000 um2 for ``compare_partition`` (60%).

5.3 Arrangement
---------------

From west to east, the die holds the following.

- A west strip with the host interface, the reset synchronizer and the scan
  ports.
- The SRAM block of four columns, one for each bank, and two rows. The low
  words are in the south row, in orientation R0, and the high words in the
  north row, in orientation MX. The read ports (port 1) of both rows face a
  middle channel, which carries the read-data buffers, the refill addresses
  and the crossbar inputs east. The host ports (port 0) face the north and
  south strips. The macros are not turned, because their vertical met4
  supply bars must cross the horizontal met5 straps. Nothing routes over a
  macro.
- An east logic strip along the west edge of P0 with the queue table, the
  pending bits and arbiters, the crossbar registers, the event queue and the
  generator register.
- Partitions P0 to P3 in a row, all in orientation R0, spanning the core
  height less the north and south strips, with plain channels of 20 um
  between them.

The north strip carries the crank and cam synchronizers at its west end and
the output buffers of ``channel_out`` above each partition. The south strip
carries the clock trunk and the wiring to the partitions' south-edge pins.

The pins are placed as listed below.

=============================================  ===============================
Pins                                           Edge
=============================================  ===============================
Host streams, ``rst_n``, ``scan_en``,          top, west
``scan_in``, ``scan_out``
``crank_in``, ``cam_in``                       top, north, west end
``channel_out`` bits 16p to 16p+15             top, north, above partition p
``clk``                                        top, south, at the east corner
Base, return, request and event buses          partition, west and east
``channel_out``                                partition, north
``clk``, ``rst_n``, scan, ``partition_index``  partition, south (clock pin in
                                               the middle)
=============================================  ===============================

The partitions route on met1 to met4. The top routes signals on met1 to met4
and uses met5 for power only.

6 Clocking
==========

The clock enters on the south edge at the east corner, beside the
microcontroller's clock controller and about 3 mm from the SRAMs. A trunk of
clock buffers, routed with double width and double spacing, runs west along
the south strip to the root buffer. The root is placed where the latency to
the farthest SRAM equals the latency to the partition clock pins plus the
partitions' own insertion delay. From the root, one branch feeds the top's
tree (its registers and the clock pins of all 16 SRAM ports), and a
delay-matched branch feeds the four partition clock pins.

The clock limits below hold across both levels, SRAM clock pins included,
and are measured on flat timing in both modes.

============================================  ==========
Limit                                         Value
============================================  ==========
Insertion delay, ``clk`` to any clock pin     7.5 ns
Skew across both levels                       0.7 ns
Skew between stations of neighbouring         0.1 ns
partitions
Uncertainty, setup                            0.3 ns
Uncertainty, hold                             50 ps
============================================  ==========

The partitions have identical trees, so the skew between the stations of
neighbouring partitions is the difference of the top's arrivals at their
clock pins. The base-bus station paths of P1 to P3 cross a whole partition
width, which gives them hold margin. P0's station is fed by the generator
register beside its west edge and has little. The test enable of every
``clock_gate`` is ``scan_en``.

7 Power Grid
============

Each partition has met1 rails and vertical met4 straps, and its supply pins
are on met4. The top has met4 straps in its own area and horizontal met5
straps across the whole die. Through via4 the met5 straps join the
partitions' met4 straps and the vertical met4 supply bars of the SRAMs,
whose supplies ``vccd1`` and ``vssd1`` join ``VPWR`` and ``VGND``. The top is
fed at both ends of each met5 strap, on the west and east edges. A
partition's own analysis is fed at the points where the top's met5 straps
cross its met4 straps.

The static drop of the two levels adds, so the 3% limit per rail is divided
as below.

=============  ======  ==============================================
Level          Drop    Power taken
=============  ======  ==============================================
Top            2%      cells from the workload run, 6 mW per SRAM
                       (estimate)
Partition      1%      cells from the workload run
Both levels    3%
=============  ======  ==============================================

8 Scan
======

The block has ten scan chains, each on its own pin pair at the top, as
listed below.

=====================  ======  ====================================
Level                  Chains  Pins of the level
=====================  ======  ====================================
``compare_partition``  2       ``scan_in[1:0]``, ``scan_out[1:0]``
``timing_unit``        2       own chains
Whole block            10      ``scan_in[9:0]``, ``scan_out[9:0]``
=====================  ======  ====================================

A chain holds at most about 2,000 flip-flops (estimate). The chains shift in
mode ``shift`` at 25 MHz with ``scan_en`` at 1. The reset synchronizer and
the partitions' reset registers are kept off the chains, and the internal
resets are held inactive while ``scan_en`` is 1, so shifting cannot clear a
chain. The SRAMs are not scanned.

9 Reset
=======

The block has one clock domain and one reset. ``rst_n`` asserts
asynchronously and is released through a two-stage reset synchronizer at the
top. Each partition registers its reset input once more, so the partitions
leave reset one cycle after the top. No port accepts a transfer until the
whole path behind it is out of reset. The SRAM contents are kept, and every
queue's run bit is cleared, so no cell refills until the host sets it. The
release timing at the ports, the minimum reset length and the effect of a
reset in mid-traffic are given in the Timing Unit Interface Specification,
section 3.

10 Targets
==========

The targets of the customer's statement are listed below with the place where
each is measured. Sign-off means the sign-off command at each level with the
specification's limits.

=============================  ==============================  ==============================
Target                         Value                           Measured by
=============================  ==============================  ==============================
Core clock, ``func``           100 MHz                         sign-off timing, flat timing
                                                               script
Scan shift clock, ``shift``    25 MHz                          sign-off timing, flat timing
                                                               script
Crank and cam inputs           asynchronous                    sign-off clock-domain crossing
                                                               check
Setup                          ``ss_100C_1v60``                sign-off timing, flat timing
                                                               script
Hold                           ``ss_100C_1v60``,               sign-off timing, flat timing
                               ``ff_n40C_1v95``                script
Clock uncertainty              0.3 ns setup, 50 ps hold        sign-off timing
Host streams                   4.5 ns input and output delay   sign-off port budgets, top
Output channels                3.5 ns output delay             sign-off port budgets, top
Utilization                    60% partitions, 54% top         floorplan check script
Insertion delay                7.5 ns, both levels             flat timing script
Clock skew                     0.7 ns, both levels             flat timing script
Hold buffers                   under 2% of cell area           hold-buffer script on each
                                                               routed database
Static IR drop                 3% per rail, 2% top and 1%      sign-off grid and IR checks
                               partition, 6 mW per SRAM
Outline                        2.5:1, under 7 mm2              floorplan check script, and
                                                               the specification's limits
                                                               from RTL freeze
Channels between partitions    20 um at most                   floorplan check script
Pin sides                      section 5.3                     floorplan check script
Routing layers                 met1 to met4 signals, met5      sign-off routing layers,
                               power only at the top           floorplan check script
Base-bus latency               equal, 7 cycles at most         netlist simulation of the
                                                               routed netlists
Refill latency                 14 cycles at most without       netlist simulation of the
                               contention                      routed netlists
Refill rate                    one a cycle per partition,      ``+test=workload``, figure
                               banks distinct                  ``refill_rate`` in sign-off
Feedthroughs                   identical in the four           bus plan check script
                               instances, ending in P3
Budgets and bus plan           match the routed design         bus plan check script
Partition size                 about 19,000 cells,             trial synthesis, sign-off
                               ``COMPARE_CELLS`` 8 to 20       size check
Scan                           ten chains, reset registers     scan shift simulation,
                               off the chains                  floorplan check script
Both levels                    sign-off passes, flat timing    sign-off, flat timing script
                               with extracted parasitics
                               in both modes
=============================  ==============================  ==============================

The targets of release 3.0 at 8.333 ns are given in section 16.2.

11 RTL Freeze
=============

The RTL is frozen at commit 84a20fe. A later change to the RTL needs a reason
from a sign-off or measurement report, a review or a failing test, and is
made with that reason in its commit.

12 ECO 1
========

12.1 Change
-----------

Release 1.1 changes the queue table of the top by ECO 1. Setting the run bit
of a stopped queue also loads the queue's read address with its base and
clears its wrapped bit at the same edge, so a restarted queue begins at its
first entry, as the Timing Unit Interface Specification (section 5.2)
states. In release 1.0 the run bit alone was written, and a restarted queue
resumed after its last issued refill, which the corner testbench of release
1.0 found. Setting the run bit of a running queue still changes nothing, and
everything else is release 1.0's behaviour.

The RTL of release 1.0 stays frozen. The change is kept as a patch of the
queue table that the build applies to a copy of the sources, and the patched
copy is synthesized as the reference for equivalence checking. The ECO is
built by a script on release 1.0's routed top, which adds gates beside the
queue table's registers and keeps the placement, the clock tree, the pins
and the outline. ``compare_partition`` is untouched, and its RTL, scripts
and database are those of release 1.0.

12.2 Gates
----------

In the routed top, the read address, wrapped bit and run bit of every entry
are held in scan flip-flops without a clock gate, each with its hold
multiplexer in front of the D pin, so the run bit's next value is already
the net at the D pin of the run bit register. The new gates are therefore
placed in front of the D pins, and no enable changes. The gates of one queue
entry are listed below.

=====================  =====  ================================================
Function               Gates  Form
=====================  =====  ================================================
Restart condition      1      AND of the run bit's next value and the
                              inverted run bit
Read address           8      2:1 multiplexer per bit, which selects the base
                              when the restart condition is high
Wrapped bit            1      AND of the wrapped bit's next value and the
                              inverted restart condition
One entry              10
56 entries             560
=====================  =====  ================================================

The patch writes the restart condition as a run write to the selected queue
with run 1 while the run bit is 0, which is the run bit's next value high
while the run bit is low, so one gate serves. No cheaper correct form was
found. The table holds the read address rather than the index, so each of
the 8 address bits needs a gate that can load the base, and the cells that
are already placed are not changed. A form that adds a register to each
entry is excluded by the frozen clock tree and scan chains.

13 ECO 2: Spare Cells
=====================

13.1 Change
-----------

Release 1.2 adds groups of spare cells to both levels by ECO 2, so that a
later fix can be made in the metal layers alone. It changes no function and
no RTL. ECO 2 starts from the released routed databases, release 1.0's
partition and release 1.1's top. The script of each level places the new
cells on free sites with every release cell locked and reroutes only the
nets that it touched, and the router reported no violation at either level.

The partition had too little room for its groups. ECO 2 therefore also
removes hold buffers behind the partition's registered bus inputs, whose
minimum input delay it raises to 0.25 ns, and the top gives the P0 inputs
that need it a delay cell (Partition Budgets and Bus Plan, section 2.5).

13.2 Goal and Grid
------------------

Every register of a level should lie within 150 um, measured as Manhattan
distance, of a spare group. The groups are placed at the centres of the
cells of a regular grid over the core. No point of a grid cell of width w
and height h is farther than w/2 + h/2 from its centre, so the smallest grid
with w/2 + h/2 <= 150 um is taken. The grids of the two levels are listed
below.

=====================  ===================  =======  ======================  ======
Level                  Core (um)            Grid     w/2 + h/2 (um)          Points
=====================  ===================  =======  ======================  ======
``compare_partition``  265.42 x 1,485.12    2 x 9    66.4 + 82.5 = 148.9     18
``timing_unit``        4,012.12 x 1,577.60  26 x 11  77.2 + 71.7 = 148.9     286
=====================  ===================  =======  ======================  ======

The grid is given as columns x rows. At the top, a point that falls on an
SRAM or a partition, or within 10 um of one, moves to the nearest place
beside that macro that lies in its own grid cell, so that the strips along
the SRAMs' edges keep their groups. A point with no such place holds no
group. Of the 286 points, 128 are free, 64 move and 94 hold no group, which
leaves 192 groups. Each copy of the partition carries its own 18 groups.

13.3 Group
----------

The mix of a group follows from ECO 1 and from the logic that a likely fix
needs. ECO 1 used an AND with one inverted input
(``sky130_fd_sc_hd__and2b_1``) and a 2:1 multiplexer
(``sky130_fd_sc_hd__mux2_1``) for the gates of section 12.2. A group can
make both, the AND as a NOR2 with one input inverted. A new state bit needs
a flip-flop with reset, a select needs a multiplexer, and a gate with its
complement needs the inverters, a NAND2 and a NOR2. A set or clear term
needs an AND-OR, and a compare needs an XOR. The cells of a full group, all
of drive strength 1, are listed below.

====  ============================  =====  ==========
Kind  Cell                          Count  Area (um2)
====  ============================  =====  ==========
tie   ``sky130_fd_sc_hd__conb_1``   1      3.75
dff   ``sky130_fd_sc_hd__dfrtp_1``  1      25.02
mux   ``sky130_fd_sc_hd__mux2_1``   1      11.26
inv   ``sky130_fd_sc_hd__inv_1``    2      7.50
nand  ``sky130_fd_sc_hd__nand2_1``  1      3.75
nor   ``sky130_fd_sc_hd__nor2_1``   1      3.75
ao    ``sky130_fd_sc_hd__a21o_1``   1      7.51
xor   ``sky130_fd_sc_hd__xor2_1``   1      8.76
All                                 9      71.3
====  ============================  =====  ==========

A full group takes 57 sites.

13.4 Ties
---------

Every input of a spare is tied low through its group's own tie cell, and
every output is left open. The flip-flop's clock is therefore held low and
its reset asserted, so its output is 0 in both modes and it adds no sink to
the clock tree. The tie cell is placed with a padding of one site on each
side, which the kit's cell needs beside some neighbours. The spares are
marked dont-touch and are on no scan chain.

13.5 Names
----------

A spare is named ``spare_r<row>_c<column>_<kind>_<index>``. Rows are counted
from the south and columns from the west, both from 0. The kind is one of
``tie``, ``dff``, ``mux``, ``inv``, ``nand``, ``nor``, ``ao`` and ``xor``,
and the index counts from 0 within the group, so the inverters of the group
in row 3, column 1 are ``spare_r3_c1_inv_0`` and ``spare_r3_c1_inv_1``. The
tie net of a group is ``spare_rR_cC_tie_low``.

13.6 Count and Area
-------------------

Spares count in utilization like any other cell, and the floorplan check
keeps its tolerance, so the partition may reach 61.0%. The groups of each
level and the utilization before and after ECO 2 are listed below.

=====================  ======  =====  ==========  ======  =====  ==============
Level                  Groups  Cells  Area (um2)  Before  After  Allowed
=====================  ======  =====  ==========  ======  =====  ==============
``compare_partition``  18      162    1,283.7     60.8%   60.7%  57.0 to 61.0%
``timing_unit``        192     1,728  13,693.1    54.5%   54.7%  51.0 to 55.0%
=====================  ======  =====  ==========  ======  =====  ==============

At 60.8%, the partition had about 790 um2 of room below 61.0% before ECO 2,
less than its 18 groups need. The hold buffers that ECO 2 removes
(1,591.5 um2, Partition Budgets and Bus Plan, section 2.5) made the rest,
and the room measured after their removal was 2,353.0 um2. Had it still
fallen short, a flip-flop would have been left out of every other group
first, and the distance goal would have been loosened only after that.
Neither was needed.

13.7 Distance Report
--------------------

The project's spare report gives, for each level, the Manhattan distance
from every register to its nearest complete group, one of which no cell is
used, as the largest distance and the number of registers beyond the goal. It fails on any register beyond the
goal unless the project's pending list, signoff/pending, holds a row under
the key ``spare_distance_<level>`` (for example
``spare_distance_timing_unit``). The key has no colon, so the sign-off
command leaves it to the project. The spare list of each level is written
with the hand-off views (Timing Unit Integration Notes, section 7).

14 ECO 3: Synchronization-Loss Flag
===================================

14.1 Change
-----------

Release 1.3 adds ``STATUS`` bit 3, ``sync_lost``, by ECO 3. The bit holds a
loss of synchronization until the host reads ``STATUS``, so that a loss that
rules 4 and 1 regain between two reads is still seen (Timing Unit Interface
Specification, sections 8.1 and 10). Everything else is release 1.2's
behaviour.

The fix is made in metal alone on release 1.2's spare cells. ECO 3 starts
from release 1.2's routed top, adds, removes, moves and resizes no cell,
fill included, and changes only the wiring of the nets that it touches.
``compare_partition`` is release 1.2's, unchanged. The frozen RTL stays as it
is, and the change is kept as patches of the angle generator, host
interface, control registers and top level, applied after ECO 1's to a copy
of the sources. The patched copy is synthesized anew as the reference for
equivalence checking.

14.2 Logic
----------

``STATUS`` bit 0 reads base bus bit 96, a register that takes the angle
generator's ``synchronized`` register one cycle later. The netlist holds
both registers, so the edge at which bit 0 falls is known one cycle ahead
from the pair, and the flag needs no second flip-flop:

- fall = base bus bit 96 and not ``synchronized``
- select = ``CONTROL_READ`` opcode and ``STATUS`` address
- clear = select and the load enable of the response word
- ``sync_lost`` next = fall or (``sync_lost`` and not clear)
- response bit 3 next = (``sync_lost`` and select) or the old bit 3

The response word that returns the read data loads only at the edge at
which a command finishes, so the select alone gates the flag into bit 3,
and the old bit 3 is 0 whenever the select is 1. The patch gives the
control registers the generator's ``synchronized`` register as an input and
a read strobe that is 1 at the finishing edge of a ``CONTROL_READ``, so the
patched RTL holds exactly the netlist's registers plus ``sync_lost``.

The ECO script finds every signal by query on the routed database. The two
registers and the response word's bit 3 register are found by their RTL
names. The address and opcode decodes are found by their functions: among
the nets of the response word's input cones, the script evaluates each net
whose inputs are only header bits 7:0 (or 31:28) over every value of them,
from the cells' Liberty functions, and takes the net that is 1 for address
0x03 alone (opcode 0x9 alone). The load enable is the response word's own
enable pin.

14.3 Spares Used
----------------

The script takes the gates from the free groups nearest the places where
their inputs are: the fall and the select next to the generator's registers
and the address decode, and the flip-flop with its clear and scan
multiplexer next to the response word and its load enable, whose path to
the flag is the latest of the cycle. The bit 3 gate takes the next free group
to the response word. A group is free when every input of its cells is still
on its tie net and every output open.

The fall and the select then cross about 400 um to the response word's
side, too far for a gate of drive 1: in the first build the NOR2 that makes
the fall drove 108 fF against its limit of 50 fF at the slow corner, with a
slew of 3.1 ns. Each therefore passes an inverter pair of a free group on
the way, the one nearest its driving gate among those within 300 um of its
loads, so that the weak gate drives the short leg. Group r6_c13 is left out
of that choice: its two inverters sit one above the other beside its NAND2,
and three router calls with three seeds left shorts between their pins and
the group's tie net, whichever signal went through them. The spares used
are listed below.

========================  =========  ==================================================
Instance                  Cell       Function
========================  =========  ==================================================
``spare_r6_c14_inv_0``    inv_1      not base bus bit 96
``spare_r6_c14_nor_0``    nor2_1     fall
``spare_r6_c14_nand_0``   nand2_1    not select
``spare_r6_c14_inv_1``    inv_1      select
``spare_r7_c14_inv_0``    inv_1      fall, first inverter of the pair
``spare_r7_c14_inv_1``    inv_1      fall, second inverter of the pair
``spare_r7_c13_inv_0``    inv_1      select, first inverter of the pair
``spare_r7_c13_inv_1``    inv_1      select, second inverter of the pair
``spare_r7_c12_nand_0``   nand2_1    not clear
``spare_r7_c12_ao_0``     a21o_1     ``sync_lost`` next
``spare_r7_c12_mux_0``    mux2_1     scan data in front of the flag
``spare_r7_c12_dff_0``    dfrtp_1    ``sync_lost``
``spare_r6_c12_ao_0``     a21o_1     response bit 3 next
========================  =========  ==================================================

Group r6_c14 lies 69.0 um from the generator's registers and the address
decode, r7_c12 58.8 um from the response word and its enable, and r6_c12
142.0 um from the response word. The five groups keep their other cells,
still tied, and the hand-off spare list marks the cells used (Timing Unit
Integration Notes, section 8).

14.4 Clock Leaf
---------------

The flip-flop's clock pin joins a leaf net of the clock tree. The leaf must
reach the clock port through clock buffers and inverters only, because a
leaf behind a clock gate is clocked only while the gate is enabled and would
miss a one-cycle fall. The script walks each candidate leaf to the port and
stops on any other cell in its path. The top of release 1.2 has no clock gate
of its own (the gates of the base pipeline are inside the partition), so
every top leaf passes, and the check was seen to stop on a scratch copy of
the start database with a clock gate in the chosen leaf's path.

Among the ungated leaves with a register within 150 um of the flip-flop,
the script takes the one whose arrival at the fast corner is nearest the
mean arrival of the registers that launch the response word's load enable,
whose path to the flag is the shortest. The leaf is
``clknet_leaf_309_clock_top_head3259``, 15 buffers and inverters from
``clk``, which clocks registers of the response word's first word. The flag's
arrival against the registers that it meets is listed below (ECO script's
report, run 20).

======================================  ==============  ==============
Register                                ss_100C_1v60    ff_n40C_1v95
======================================  ==============  ==============
``sync_lost`` (insertion delay)         6.388 ns        2.332 ns
generator ``synchronized``              -0.076 ns       -0.030 ns
base bus bit 96                         +0.101 ns       +0.029 ns
response word bit 3                     -0.082 ns       -0.031 ns
next register on the scan chain         -0.001 ns       0.000 ns
previous register on the scan chain     -0.045 ns       -0.018 ns
======================================  ==============  ==============

The other figures are the arrival of each register less the flag's. The
leaf's eight other registers arrive at most 0.054 ns later at the slow
corner and 0.021 ns later at the fast corner, from the flip-flop's clock pin
and the longer leaf wire. Hold at the flag's D pin is +0.262 ns at the fast
corner, so no spare inverter pair was needed.

14.5 Reset
----------

The flip-flop's reset pin joins the control registers' own reset net, the
synchronized core reset that is held inactive while ``scan_en`` is 1. Its
recovery slack is +6.470 ns at the slow corner and its removal slack
+0.627 ns at the fast corner.

14.6 Scan
---------

The group's multiplexer puts the flip-flop on chain 1 in metal. In the
chain, the register ``u_host_interface.response_word[3]`` took its scan data
from ``u_host_interface.response_word[25]``. The multiplexer now takes that
data in front of the flag's D pin, selected by the register's own scan
enable net, and the flag's output drives the register's scan data pin, so
the flag sits between the two, 49.8 um from the register. Chain 1 grows from
1,687 to 1,688 registers, and the ECO writes its own chain record, which
the scan shift simulation of the ECO netlist reads. Both neighbours are on
the flag's leaf, so shift hold needs no delay.

14.7 Routing
------------

Only the nets whose pins the fix changes are routed: the spares' new nets,
the existing nets that gain a spare input or lose a pin, and the five
groups' tie nets, 28 in all. Every other net's wiring is held while the
router runs, as special wiring that it keeps clear of and never changes,
and goes back unchanged after it. Without that, the router moved the wires
of 231 other nets. The router reported no violation in one call, and the
final check found no DRC or antenna violation.

Four of the fix's nets already run on met4: the address decode, a buffered
copy of the opcode decode, the response word's load enable and base bus bit
96. The router routes a net whose pins change in full, so these nets keep
met4, and the fix changes met1 to met4 on its own nets alone. via4 and met5
stay as they are, which the sign-off command's frozen check holds. Routing
below met4 was tried: it met the rules but removed the met4 wires of the
four nets, so met4 changes either way. Keeping an old wire and adding only
the new branch was tried too, and the router then found no access to 97 of
the nets' pins, because it treats a net's own held wiring as an
obstacle.

14.8 Equivalence
----------------

The spares keep their instance names, so the flag is ``spare_r7_c12_dff_0``
in the netlist and ``sync_lost`` in the RTL. The script names the flag's
output net ``u_host_interface.u_control_registers.sync_lost``, as synthesis
names every register's output, and that pairs the two registers for
equivalence checking. The scan multiplexer is compared with ``scan_en`` held
at 0.

15 Release 2.0: Power Recovery
==============================

15.1 Change
-----------

Release 2.0 is a new implementation of both levels from release 1.3's
function, at the same clock, with the outline, pins, pin order, macro
places and power grid of release 1.3, so that a chip swaps the views alone.
On sign-off's workload run at the typical corner, release 1.3's partition
took 20.34 mW and its top 195.19 mW in all, and most of it went to registers
clocked while their data stayed (Runs 22 to 24: Release 2.0). Release 2.0
gates those registers and builds its clock trees for power. Its goals are
15.0 mW for the partition and 165 mW for the top, on the same run and
settings.

The changes are patches in v2/, applied after those of eco/eco1 and
eco/eco3 to a copy of the sources in build/v2/source. ``sync_lost`` is an
ordinary register there. The function and every port are release 1.3's
(Timing Unit Interface Specification, section 1).

15.2 Gate Rules
---------------

Every gate is a ``clock_gate`` wrapper, a latch gate whose test enable is
``scan_en``, so every gated register is clocked while ``scan_en`` is 1 and
the chains shift through it. A group gets a gate where it holds eight bits
or more. The rules below hold for every gate.

- The enable covers every write condition of its group, host writes and
  refill updates alike.
- Where the enable is exactly the old load enable, the register under the
  gate loads unconditionally, so the load-enable multiplexer goes. No group
  sits behind a superset enable, so every group keeps its exact load at D.
- A register with a reset also takes a clock edge while its reset is
  asserted (``|| in_reset`` in its enable). A simulator that starts with the
  reset already low sees no falling edge and would otherwise leave such a
  register unreset.
- A register gated by a change of its input also loads in reset and for one
  edge after it, so that a gate-level simulation from unknown values
  resolves them.

15.3 Gated Groups at the Top
----------------------------

The top's gates are listed below by unit, with the conditions that their
enables cover.

==========================  =============================  ====  ==============================================
Unit                        Group                          Bits  Enable
==========================  =============================  ====  ==============================================
Queue table, each cell      base, last address, bank       18    host ``QUEUE_WRITE`` of the cell
Queue table, each cell      read index, wrapped bit        9     host write, restart, refill advance
Event queue, each entry     entry                          23    write pointer at the entry and queue not full
Return crossbar, each slot  slot payload                   64    delivery, configuration word, valid, refresh
Return crossbar             held word                      25    configuration word taken
Descriptor store            port data, read data           64    descriptor request, read waiting
Host interface              header, payload words          32    idle state, payload word index
Host interface              response words                 32    command finishing, by word
Host interface              response valid and data        33    output register free, or reset
Host interface              partition read data            16    read data arrived
Control registers           control, prescale, offset      8-16  host write of the register
Control registers           event drops                    32    host read, or drops to add
Refill arbiter, each part.  pick, priority                 14    pick free (with a request for the priority)
Angle generator             gap threshold, tooth period    24    tooth edge, period load or disable
Angle generator             angle fields of the bus        13    angle or offset changes
Angle generator             ``time_base_0`` bytes 1 to 3   8     carry into the byte
Angle generator             ``time_base_1`` bytes 0 to 3   8     prescaler restart and carry into the byte
SRAM, each port             clock pin                      1     chip select of the port (read or write)
==========================  =============================  ====  ==============================================

The SRAM view charges the same internal energy, 9.59 pJ, at every edge of a
port's clock pin whether its chip select is asserted or not, so a chip
select alone saves nothing. Each port's clock pin is therefore gated by its
own chip select. The read data of a cycle comes after the falling edge of
the next clock, while the gate is still open for the read, and the data
output holds when the clock stops.

15.4 Gated Groups in the Partition
----------------------------------

The partition's gates are listed below.

=====================  ==========================  ====  ============================================
Unit                   Group                       Bits  Enable
=====================  ==========================  ====  ============================================
Compare cell           target                      32    start, pulse end or activate
Compare cell           event kind and data         18    new event taken by a free slot
Compare cell           window register             13    base switched, or angle changed
Compare cell           compare value, each byte    8     base switched, or selected byte changed
Compare cell           active, prefetch            35,   activate, prefetch load (release 1.0)
                                                   65
Base pipeline          stages 1 to 3               92    partition position (release 1.0)
Base pipeline          distribution time bytes     8     equalized byte differs, or reset
Base pipeline          distribution angles         26    angle differs, or window moved
Base pipeline          aligned time bytes, angles  8,13  distribution changed at its last edge
Base pipeline          window registers            26    window written, or reset
Partition registers    each register               8-16  register write, or reset
=====================  ==========================  ====  ============================================

The station at the west edge stays on the free clock, because the bus
plan registers every bus input straight from its pin (Partition Budgets and
Bus Plan, section 3), and a change detector on the pins would break that.

The target's enable comes from the cell's compare, the longest path in the
partition. The gate takes it exactly, as the active descriptor's gate has
since release 1.0, because a superset such as "cell waiting or in a pulse"
is true in nearly every cycle of the workload and would save nothing. The
gate meets its setup at its earlier clock, within the partition's worst
setup slack of +0.091 ns at the slow corner (run 24).

15.5 Bases
----------

Only a register that holds one counting time base is gated by byte lanes on
its carry: the generator's ``time_base_0`` and ``time_base_1``, whose only
load is reset. Every other register that holds a base is gated by an enable
that covers every change of its value. The distribution register's bytes
load where the equalized byte differs. Flags beside it record each byte
that changed, and the aligned register and every cell's compare value load
a byte only where that flag is set or the cell's selected base switched.
An angle base changes without a carry, at a cam edge or an ``ANGLE_OFFSET``
write, and a selected base changes with its descriptor, so neither is gated
on a carry (Timing Unit Design Review, U1 and U2).

15.6 Clock Trees
----------------

The partition's tree clusters up to 40 sinks within 150 um and aims at
0.18 ns of slew at register pins at the slow corner, with a skew bound of
0.10 ns. A clock buffer at the centre of each gate's registers drives a
gate of eight registers or more. The top builds each gate's own tree first,
from small cells, and then the tree of the head's net, which balances the
time behind the gates against the registers that it drives directly. The
branch match puts the middle of the partitions' range of arrivals on the
middle of the top's, since those ranges set the skew across both levels, and
the delay that the levels' match needs is placed once, on the top's branch
to the partitions. The figures are listed below (release 1.3 from run 21,
release 2.0 from run 25), with clock cells counted as the power table counts
them, every cell whose output carries the clock.

=====================================  ===========  ===========
Figure                                 Release 1.3  Release 2.0
=====================================  ===========  ===========
Partition clock cells                  978          738
Top clock cells                        566          877
Partition clock gates                  31           155
Top clock gates                        0            183
Insertion delay, slow corner           6.751 ns     6.693 ns
Skew across both levels, slow corner   0.518 ns     0.610 ns
=====================================  ===========  ===========

15.7 Placement and Routing
--------------------------

The gate trees add wires under the north SRAMs' read ports and at the
partition's centre. A soft placement blockage 15 um deep along each SRAM's
read-port edge keeps logic back from its pins, the top keeps a met1 reserve
of 0.05 in global routing where release 1.3 kept 0.10, and the partition
places at a density of 0.63 where release 1.3 placed at 0.66. Spare groups
are placed in the place stage, on ECO 2's grid and distance rule (section
13), and the chains are stitched anew through every gated register.

15.8 Budgets
------------

The partition's clock tree changed, so the minimum delay of its registered
bus inputs was derived again from release 2.0's tree (Partition Budgets and
Bus Plan, section 2.6). Hold repair at the top gives P0's inputs whatever
delay they then need, on P0's side of their nets.

16 Release 3.0: 120 MHz Speed Grade
===================================

16.1 Grade and Function
-----------------------

Release 3.0 is a 120 MHz speed grade of release 2.0, which stays the
100 MHz part. Its function is release 2.0's, cycle for cycle at every port.
Every register that a port can observe takes the same value in the same
cycle, the base bus reaches every compare register 6 cycles after the
generator register, a refill without contention takes 7 cycles, and every
row of the collision table keeps its cycle (Timing Unit Interface
Specification, section 10).

Only the length of the cycle changes. The ``func`` period falls from 10 ns
to 8.333 ns, 0.33 ps under a 120 MHz cycle, and ``shift`` keeps 40 ns
(25 MHz). Every figure counted in cycles, the pulse-width resolution among
them, therefore takes five sixths of its time in release 2.0. The Timing
Unit Interface Specification lists those figures for both grades
(section 13).

The sources are release 2.0's, with the patches in v3/ applied after those
of v2/ to a copy in build/v3/source. The clock patch sets the ``func``
period to 8.333 ns in both levels' constraints and design descriptions.

The port delays that the chip's wiring sets stay in ns, because the bus
bridge and the pin multiplexer outside the block set them whatever the
clock. They take a larger share of the shorter cycle, as listed below. The
rest is the period less the delay, before the 0.3 ns setup uncertainty.

==================  ===================  =============  ================
Ports               Delay in ``func``    Rest at 10 ns  Rest at 8.333 ns
==================  ===================  =============  ================
``host_*`` inputs   4.5 ns input delay   5.5 ns         3.833 ns
``host_*`` outputs  4.5 ns output delay  5.5 ns         3.833 ns
``channel_out``     3.5 ns output delay  6.5 ns         4.833 ns
==================  ===================  =============  ================

The top's scan ports keep 40% of the period. The partition's ``func``
budgets keep their shares of the period, except that ``channel_out`` keeps
4.5 ns, because the top's output delay stays 3.5 ns (Partition Budgets and
Bus Plan, section 2.7).

16.2 Targets
------------

The targets of release 3.0 are listed below. Each holds at a ``func``
period of 8.333 ns on release 3.0's own build.

=============================  ==============================  ==============================
Target                         Value                           Measured by
=============================  ==============================  ==============================
Core clock, ``func``           120 MHz, 8.333 ns               sign-off timing, flat timing
                                                               script
Scan shift clock, ``shift``    25 MHz, 40 ns                   sign-off timing, flat timing
                                                               script
Setup and hold, each level     met in ``func`` and ``shift``   sign-off timing
                               at ``ss_100C_1v60``,
                               ``tt_025C_1v80`` and
                               ``ff_n40C_1v95``
Setup and hold, flat           met in both modes at the three  flat timing script
                               corners, across both levels
                               with extracted parasitics
Clock uncertainty              0.3 ns setup, 50 ps hold        sign-off timing
Host streams                   4.5 ns input and output delay   sign-off port budgets, top
Output channels                3.5 ns output delay             sign-off port budgets, top
Partition ports                budgets at 8.333 ns (Partition  sign-off port budgets,
                               Budgets and Bus Plan, section   partition, and bus plan
                               2.7)                            check script
Insertion delay                7.5 ns, both levels             flat timing script
Clock skew                     0.7 ns, both levels             flat timing script
Clock slew                     150 ps at register clock pins,  sign-off clocks check
                               typical corner
Utilization                    60% partitions, 54% top         floorplan check script
Hold buffers                   under 2% of cell area           hold-buffer script on each
                                                               routed database
Static IR drop                 3% per rail, 2% top and 1%      sign-off grid and IR checks
                               partition, 7.2 mW per SRAM
Base-bus latency               6 cycles at every compare       netlist simulation of the
                               register, within the limit      routed netlists
                               of 7
Refill latency                 7 cycles without contention,    netlist simulation of the
                               within the limit of 14          routed netlists
Refill rate                    one a cycle per partition,      ``+test=workload``, figure
                               banks distinct                  ``refill_rate`` in sign-off
Power, workload run            15.0 mW partition, 165 mW top   sign-off power
                               at the typical corner, 7.2 mW
                               per SRAM
Partition outline              under 480,000 um2               floorplan check script, and
                                                               the grade's limits
Die                            2.5:1, under 6,990,000 um2      floorplan check script, and
                                                               the grade's limits
Both levels                    sign-off passes                 sign-off
                               (``compare_partition_v3``,
                               ``timing_unit_v3``)
=============================  ==============================  ==============================

The other targets of section 10 stay as they are, among them the
asynchronous crank and cam inputs, the channels between partitions, the pin
sides, the routing layers, the feedthroughs, the partition size and the ten
scan chains.

Each SRAM is taken as 7.2 mW in the top's power and IR drop figures, the
6 mW estimate of section 7 scaled by 120/100 with the clock. The power goals
are release 2.0's, on the same workload run and settings, now at 8.333 ns.
Release 2.0 took 11.80 mW in the partition and 120.65 mW at the top at
10 ns (run 25). Scaled with the clock alone, those come to an estimated
14.16 and 144.78 mW, which leaves the partition 0.84 mW and the top
20.22 mW for the cells that the shorter cycle adds.

The grade's limits allow a partition outline of up to 480,000 um2 and a die
of up to 6,990,000 um2, against release 2.0's 417,000 and 6,480,000 um2.
The partition's limit is the largest whose four copies keep the die under
7 mm2 at 60% and 54% utilization, 16% above release 2.0's 413,584 um2, so
that the shorter cycle can take larger cells and more buffers.

16.3 Paths at 8.333 ns
----------------------

Release 2.0's routed layout fails 4,296 endpoints when it is timed flat at
8.333 ns, worst -1.577 ns (release 3.0's run record, section 1). Each group
of paths is listed below with its cause, its fix in release 3.0 and its
worst slack in ns before and after (flat, ss, func; after is run 31,
release 3.0's build with every change).

==================================  ==================================  ====================================  =======  =======
Group                               Cause                               Fix                                   Before   After
==================================  ==================================  ====================================  =======  =======
Compare cells' target and event     Small cells sized for 10 ns, a      Synthesis and repair at 8.333 ns;     -1.577   +0.287
data                                fanout tree on the aligned base     the time compare on the sign alone
Compare cells' control registers    The same compares                   The same                              -1.503   +0.294
Clock gate enables                  Gate clocks 0.9 to 1.1 ns ahead of  Faster compares into the cells'       -1.538   +0.175
                                    their registers                     gates; superset enables at the host
                                                                        output and bank host gates; gates at
                                                                        the centre of their loads
Event arbiter word and drop count   A priority chain of read data and   Sources ORed in parallel              -1.548   +0.236
                                    granted fields
Queue table and host decode         Sized for 10 ns                     Synthesis and repair at 8.333 ns      -1.468   +0.150
Base pipeline window compares       Sized for 10 ns                     Synthesis and repair at 8.333 ns      -1.427   +0.311
Host response and host outputs      Output registers 1.8 mm from their  Registers beside their pins           -1.413   +0.038
                                    pins
Partition channel registers         Sized for 10 ns                     Synthesis and repair at 8.333 ns      -1.260   +0.444
SRAM refill address (addr1)         Sized for 10 ns                     Synthesis, repair and placement; the  -1.181   +0.227
                                                                        SRAM clock left where the tree puts
                                                                        it
Crossbar slots from the select      Sized for 10 ns                     Synthesis and repair at 8.333 ns      -0.880   +0.444
register
SRAM read ports into the crossbar   Half a period from the falling      Synthesis and repair at 8.333 ns      +0.09    +0.101
                                    edge
Host inputs                         The pop fed an adder chain 1.8 mm   Counts formed ahead, the pop          -0.801   +0.176
                                    from the pin                        selects; cells behind the pins
                                                                        placed beside them
Request arbiter                     Sized for 10 ns                     Synthesis and repair at 8.333 ns      -0.795   +0.543
P3 feedthrough to the top           Hold buffers on every crossing      Minimum delays of the feedthroughs    -0.325   +0.508
Host read data into                 Half a period from the falling      Synthesis and repair at 8.333 ns      -0.280   +0.423
descriptor_read_data                edge
==================================  ==================================  ====================================  =======  =======

Release 3.0's first build, with release 2.0's RTL at 8.333 ns, already
closed every group but the host inputs, reset recovery into the partitions
and one feedthrough (run 28). Three changes of the flow followed: the
feedthroughs' minimum delays (Partition Budgets and Bus Plan, section 2.7),
a driver of their own for the partitions' ``rst_n`` pins, and the clock
gates at the centre of their loads. The partition then outgrew release
2.0's outline (61.2 to 61.9% against the floorplan check's 61%), so the
outline was derived again by the rules of section 5 (16.4).

16.4 Outline
------------

The outline is derived from the cell areas of both levels, as for release
1.0, with the partition's growth from synthesis to the routed database
taken from release 3.0's own build (17.5%, taps left out). Every pin keeps
its edge and its order, and the SRAMs keep their columns.

====================  ====================  ====================
Figure                Release 2.0           Release 3.0
====================  ====================  ====================
Partition die         276.46 x 1496.00 um   285.20 x 1506.88 um
Partition area        413,584 um2           429,762 um2
Die                   4032.36 x 1599.36 um  4065.48 x 1610.24 um
Die area, aspect      6.449 mm2, 2.52       6.546 mm2, 2.52
====================  ====================  ====================
