.. ============================================================================
.. budgets.rst
.. Partition port budgets and the bus plan
.. ============================================================================

==============================
Partition Budgets and Bus Plan
==============================

1 Design
========

Four copies of ``compare_partition`` (``u_partition_0`` to ``u_partition_3``,
P0 to P3 from west to east) sit in a row in orientation R0, with plain
channels of 20 um or less between them. Each copy carries the buses of the
partitions east of it. Slot 0 of a bus is the partition's own, and the
feedthrough moves slot s + 1 on one edge to slot s on the other, so the four
copies are identical and the feedthroughs end in P3. The return bus runs from
west to east, and the request and event buses run from east to west.

The bus pins are on met3, 516 on the west edge and 412 on the east edge. Each
east pin lies at exactly the height of the west pin of the same bus, slot and
bit, so every wire crosses a channel straight.

2 Budgets
=========

2.1 Reference
-------------

Every budget counts from the mean clock arrival at the partition's registers,
at the slow corner (ss_100C_1v60), with 0.3 ns of setup uncertainty. Budgets
are shares of the period, so the shift mode (40 ns) gets four times the
figures of the func mode (10 ns). In releases 1.0 and 1.1 every ``-min``
delay is 0 ns. Releases 1.2 and 1.3 give the registered bus inputs a
minimum delay (section 2.5), and release 2.0 derives it again from its own
clock tree (section 2.6).

2.2 Derivation
--------------

A feedthrough crossing of one partition, buffered wire from a pin on one edge
to a pin on the other, is budgeted at 1.5 ns at the slow corner. A channel is
short enough to count as part of the crossing.

The top's crossbar register drives the return bus to P0's west edge within
1.5 ns, so slot s reaches the west edge of partition k at 1.5 + 1.5k ns. Slot
s is in use at partition k only while k + s is 3 or less, so its latest
arrival at any copy is 6.0 - 1.5s ns, which is its input delay. It leaves the
east edge as slot s - 1 at most one crossing later, which gives east slot j an
output delay of 10 - 0.3 - (6.0 - 1.5j) = 3.7 + 1.5j ns. Slot 0 is registered
at the west edge, and its path from the pin has 3.7 ns less setup.

A partition's own request and event words leave registers at its west edge
and must reach the pin, through its buffer, within 2.0 ns. Slot s reaches the
east edge of the partition to the west at 2.0 + 1.5s ns, which is the input
delay of east slot s, and after one more crossing leaves the west edge as
slot s + 1. West slot j therefore has an output delay of
10 - 0.3 - (2.0 + 1.5j) = 7.7 - 1.5j ns. Slot 3 leaves P0 at 6.5 ns at the
latest, which leaves the top 3.2 ns to its pending register. A first budget
of 1.5 ns for the own slot missed by 0.08 ns once every output had its pin
buffer.

The base bus is registered in each partition's west station and crosses the
partition as buffered wire to ``base_out``, through a buffer at each pin.
The station's path from the pin needs little of the cycle, so the period is
split evenly between the crossing and the next station. ``base_out`` is due
4.0 ns after the clock, an output delay of 6.0 ns, and the next partition's
``base_in``, or P0's from the generator register beside it, arrives by the
same 4.0 ns, which is its input delay. The first split, 2.0 ns for the
crossing, left no room for the pin buffer that every port needs.

``channel_out`` leaves the partition's output register and passes the top's
output buffers in the north strip before the top's 3.5 ns output delay.
Keeping 1.0 ns for that wiring gives the partition an output delay of 4.5 ns.

2.3 Port budgets
----------------

The port budgets of ``compare_partition`` are listed below by bus and slot.
Bits of a slot are numbered from 0, so slot s of a 72-bit bus is
``[72s + 71:72s]``. The ``-min`` columns hold the minimum delays of releases
1.2 and 1.3 and of release 2.0, which are the same in both modes. Releases
1.0 and 1.1 have 0 ns on every row. The last two columns hold release 3.0's
func budgets at 8.333 ns and its minimum delays (section 2.7). Its shift
budgets are those of the other releases.

.. csv-table::
   :header: "Port", "Direction", "Slot", "Bits a slot", "Func -max (ns)", "Shift -max (ns)", "-min (ns)", "2.0 -min (ns)", "3.0 func -max (ns)", "3.0 -min (ns)"
   :widths: 18, 10, 6, 10, 14, 14, 10, 10, 14, 10

   "base_in", "in", 0, 100, 4.0, 16.0, 0.25, 0.20, 3.3332, 0.25
   "base_out", "out", 0, 100, 6.0, 24.0, 0.0, 0.0, 4.9998, 0.00
   "return_in", "in", 0, 72, 6.0, 24.0, 0.25, 0.20, 4.9998, 0.30
   "return_in", "in", 1, 72, 4.5, 18.0, 0.0, 0.0, 3.7499, 0.45
   "return_in", "in", 2, 72, 3.0, 12.0, 0.0, 0.0, 2.4999, 0.60
   "return_in", "in", 3, 72, 1.5, 6.0, 0.0, 0.0, 1.25, 0.75
   "return_out", "out", 0, 72, 3.7, 14.8, 0.0, 0.0, 3.0832, -0.30
   "return_out", "out", 1, 72, 5.2, 20.8, 0.0, 0.0, 4.3332, -0.45
   "return_out", "out", 2, 72, 6.7, 26.8, 0.0, 0.0, 5.5831, -0.60
   "request_in", "in", 0, 8, 2.0, 8.0, 0.0, 0.0, 1.6666, 0.95
   "request_in", "in", 1, 8, 3.5, 14.0, 0.0, 0.0, 2.9166, 0.75
   "request_in", "in", 2, 8, 5.0, 20.0, 0.0, 0.0, 4.1665, 0.55
   "request_out", "out", 0, 8, 7.7, 30.8, 0.0, 0.0, 6.4164, 0.00
   "request_out", "out", 1, 8, 6.2, 24.8, 0.0, 0.0, 5.1665, -0.75
   "request_out", "out", 2, 8, 4.7, 18.8, 0.0, 0.0, 3.9165, -0.55
   "request_out", "out", 3, 8, 3.2, 12.8, 0.0, 0.0, 2.6666, 0.00
   "event_in", "in", 0, 24, 2.0, 8.0, 0.0, 0.0, 1.6666, 0.50
   "event_in", "in", 1, 24, 3.5, 14.0, 0.0, 0.0, 2.9166, 0.30
   "event_in", "in", 2, 24, 5.0, 20.0, 0.0, 0.0, 4.1665, 0.10
   "event_out", "out", 0, 24, 7.7, 30.8, 0.0, 0.0, 6.4164, 0.00
   "event_out", "out", 1, 24, 6.2, 24.8, 0.0, 0.0, 5.1665, -0.30
   "event_out", "out", 2, 24, 4.7, 18.8, 0.0, 0.0, 3.9165, -0.10
   "event_out", "out", 3, 24, 3.2, 12.8, 0.0, 0.0, 2.6666, 0.00
   "channel_out", "out", 0, 16, 4.5, 18.0, 0.0, 0.0, 4.5, 0.00
   "partition_index", "in", 0, 2, 2.0, 8.0, 0.0, 0.0, 1.6666, 0.00
   "scan_en", "in", 0, 1, 5.0, 20.0, 0.0, 0.0, 4.1665, 0.00
   "scan_in", "in", 0, 2, 5.0, 20.0, 0.0, 0.0, 4.1665, 0.00
   "scan_out", "out", 0, 2, 5.0, 20.0, 0.0, 0.0, 4.1665, 0.00
   "rst_n", "in", 0, 1, 4.0, 16.0, 0.0, 0.0, 3.3332, 0.00

2.4 Reset, scan and static inputs
---------------------------------

``rst_n`` is asserted asynchronously and released by the top's reset
synchronizer on the core clock, and the partition registers it once more.
Its release is therefore an ordinary clocked input, with an input delay of
40% of the period and recovery and removal checks at the reset register. ``scan_en`` is
held at 0 by case analysis in func. In shift, releases 2.0 and 3.0 time it
as an ordinary input at its budget, so that the changes between shift and
capture are timed, and releases 1.0 to 1.3 hold it at 1. ``partition_index`` is tied at the top and never changes, and it keeps
an ordinary budget.

All inputs but the clock are driven by ``sky130_fd_sc_hd__buf_4`` and the
clock by ``sky130_fd_sc_hd__clkbuf_8``. Every output drives 10 fF.

2.5 Minimum Input Delay of the Registered Bus Inputs
----------------------------------------------------

Two bus inputs end at registers in the partition: ``base_in`` at the base
station and slot 0 of ``return_in`` at the return input register. Release
1.2 gives both a minimum input delay of 0.25 ns. Slots 1 to 3 of
``return_in`` and the request and event inputs pass through as buffered
wire to registers outside the partition, and they keep 0 ns.

At 0 ns the partition's own hold repair must assume that new data reaches
these pins at the clock edge. Release 1.0's partition has 401 hold buffers
(3,124.2 um2, 1.34% of its cell area), and 355 of them are on paths from
``base_in`` (210) and ``return_in`` (145). In the block, each of these
inputs is launched by a register in the copy to the west or at the top.

The input hold script gives the hold slack at the first loads of each
partition input in two ways. Flat timing takes release 1.1's top with
release 1.0's partition, extracted parasitics and 5% OCV derates early and
late. The partition alone is timed against its release budgets, with every
``-min`` at 0 ns. Both run in ``func``, one corner a session. At the same
pin of the same copy, the flat slack less the slack alone is the minimum
input delay that the partition's own analysis could have assumed there. It
contains the launching register's clock-to-output delay, the crossing, the
difference in clock arrival between the copies and the common-path credit.

The four copies are identical, with one netlist and one set of constraints,
so one budget serves all of them. It is derived from P1 to P3, whose inputs
are launched in the copy to the west and cross a partition width. P0's
inputs come from top registers about 20 um from its west edge, and a budget
small enough for P0 would keep the buffers in all four copies. P0 is
therefore left out, and the delay that P0 needs is added once at the top, on
the top's side of the nets. The lowest figures over P1 to P3 are listed
below, with P0's for comparison.

====================  ================  ==========  ===================  =====================
Input                 Corner            P1 to P3    Pin                  P0
====================  ================  ==========  ===================  =====================
``base_in``           ``ff_n40C_1v95``  0.264 ns    P2, ``base_in[98]``  0.063 ns
                                                                         (``base_in[93]``)
``return_in`` slot 0  ``ff_n40C_1v95``  0.303 ns    P1,                  0.083 ns
                                                    ``return_in[68]``    (``return_in[70]``)
``base_in``           ``ss_100C_1v60``  0.837 ns    P2, ``base_in[98]``  0.477 ns
``return_in`` slot 0  ``ss_100C_1v60``  1.244 ns    P1,                  0.549 ns
                                                    ``return_in[68]``
====================  ================  ==========  ===================  =====================

The fast corner gives the lower figures. The budget is its 0.264 ns rounded
down to 0.25 ns.

The figure goes into the constraints of both modes. Hold in ``shift`` checks
the same D pins, because the kit's scan flip-flop checks D hold without a
condition, and hold does not depend on the period. A ``-min`` of 0 ns left
in the ``shift`` constraints would keep every buffer. Release 1.0's
constraints are unchanged, and the new figure is a patch that ``make``
applies to a copy of them.

Of the 401 hold buffers, 353 lie where every path through them starts at a
registered bus input and ends at a register. The first of them behind each
of the 172 registered inputs is driven by the port itself and stands as that
port's buffer, which the sign-off command asks of every switching port, so
it stays. That leaves 181 candidates, and ECO 2 removed all of them
(1,591.5 um2), each only where every register that it feeds keeps at least
0.05 ns of hold slack at both corners once its delay is taken off. The margin is the repair margin of 0.02 ns plus 0.03 ns for the
wire that the merged net gains or loses. Hold in ``shift`` checks the same
pins against the same minimum delay, so the check in ``func`` covers both
modes. The partition keeps 220 hold buffers.

At the top, timed with the partition's new views, two P0 inputs missed hold
by the margin. Each was given a delay cell (``sky130_fd_sc_hd__dlygate4sd1_1``)
a few microns west of its pin, named ``eco2_p0_delay_<bus>_<bit>``. The other
P0 inputs kept more internal delay than the budget asks, because buffers
were removed only where they were not needed.


2.6 Release 2.0
---------------

Release 2.0's partition has a clock tree of its own (Timing Unit
Specification, section 15.6), so the launch and capture times at its
registered bus inputs moved and the minimum input delay was derived again,
as in section 2.5, from release 2.0's first routed partition with release
2.0's top: flat timing with extracted parasitics and 5% OCV, less the
partition alone, at each pin of each copy, in ``func`` and one corner a
session. The partition alone was timed with the 0.25 ns of release 1.3, and
the table gives the delay that it could have assumed, the flat slack less
the slack alone, plus 0.25 ns (run 23).

====================  ================  ==========  ====================  =====================
Input                 Corner            P1 to P3    Pin                   P0
====================  ================  ==========  ====================  =====================
``base_in``           ``ff_n40C_1v95``  0.245 ns    P2, ``base_in[77]``   0.156 ns
                                                                          (``base_in[95]``)
``return_in`` slot 0  ``ff_n40C_1v95``  0.443 ns    P1,                   0.223 ns
                                                    ``return_in[70]``     (``return_in[70]``)
``base_in``           ``ss_100C_1v60``  0.758 ns    P2, ``base_in[77]``   0.407 ns
``return_in`` slot 0  ``ss_100C_1v60``  1.328 ns    P1,                   0.628 ns
                                                    ``return_in[70]``
====================  ================  ==========  ====================  =====================

The fast corner gives the lower figures again, and its 0.245 ns lies 5 ps
under release 1.3's budget, so the partition alone would have counted on
5 ps of hold that the flat design does not give at that pin. The budget
is rounded down to 0.20 ns in both modes, and the partition's hold repair
places its buffers by it. P0 keeps its inputs from the top's registers,
whose hold repair at the top gives each P0 input the delay that it lacks
against the partition's timing view.

2.7 Release 3.0
---------------

Release 3.0 runs at 8.333 ns in func. Its maximum budgets keep the shares of
the period of section 2.2, so each crossing has 1.25 ns and the own slot of
the request and event buses 1.667 ns, with one exception. ``channel_out``
feeds the top's output buffers, and the top keeps its 3.5 ns output delay in
both grades (Timing Unit Specification, section 16), so the partition's
output delay stays 4.5 ns.

The minimum delays were derived again from release 3.0's first build, which
had release 2.0's RTL, budgets and tree options at 8.333 ns: flat timing with
extracted parasitics and 5% OCV, less the partition alone, at every input
pin of every copy, in func and one corner a session, as in section 2.6. That
build gave every feedthrough 0 ns at both ends, and its hold repair put
598 of the partition's 760 hold buffers on them (417 on the return bus, 136
on the event bus and 45 on the request bus), 1.93% of its cell area against
the 2% limit. A feedthrough input is launched in the copy to the west or east
like a registered one, so it has a minimum delay of its own, and its output
owes the next copy what that copy's input assumes. The lowest figures over
P1 to P3 are listed below, with P0's for comparison.

========================  ==================  ==========  ==========
Input                     Corner              P1 to P3    P0
========================  ==================  ==========  ==========
``base_in``               ``ff_n40C_1v95``    0.292 ns    0.226 ns
``return_in`` slot 0      ``ff_n40C_1v95``    0.369 ns    0.223 ns
``return_in`` slot 1      ``ff_n40C_1v95``    0.498 ns    0.255 ns
``return_in`` slot 2      ``ff_n40C_1v95``    0.742 ns    0.498 ns
``event_in`` slot 0       ``ff_n40C_1v95``    0.521 ns    0.393 ns
``event_in`` slot 1       ``ff_n40C_1v95``    0.770 ns    0.523 ns
``request_in`` slot 0     ``ff_n40C_1v95``    0.976 ns    0.541 ns
``request_in`` slot 1     ``ff_n40C_1v95``    1.092 ns    0.997 ns
``base_in``               ``ss_100C_1v60``    0.768 ns    0.694 ns
``return_in`` slot 0      ``ss_100C_1v60``    1.154 ns    0.671 ns
========================  ==================  ==========  ==========

The fast corner gives the lower figures. The budgets take them rounded down,
and step each feedthrough by one more or one less crossing so that a
feedthrough's input assumes more than its output owes:

- ``base_in`` 0.25 ns, and ``return_in`` slot s 0.30 + 0.15s ns. Return slot
  s leaves the east edge as slot s - 1 and owes the next copy
  0.30 + 0.15(s - 1) ns, a ``-min`` output delay of that figure negated.
- ``event_in`` slot s 0.50 - 0.20s ns and ``request_in`` slot s
  0.95 - 0.20s ns. Slot s leaves the west edge as slot s + 1, and owes the
  next copy that slot's budget. Slot 0 of the west edge is the partition's
  own register and slot 3 reaches only the top from P0, and both keep 0 ns.

A feedthrough then needs only 0.05 ns of uncertainty and the difference in
OCV between the two ends of its reference clock, less 0.15 or 0.20 ns, which
its own buffers give. P0's inputs come from the top's registers, and the
top's hold repair gives each of them the delay that it lacks against the
partition's timing view, as in release 2.0.

Release 3.0's partition has an outline of its own (Timing Unit
Specification, section 16.4), so its pins lie at other y-coordinates. Its
bus plan rows, outline, channel pin rule and control pin table are written
by the same script into release 3.0's copy of this document
(``make v3-bus-plan``), against which its budget check runs.

3 Bus Plan
==========

3.1 Pin order
-------------

Along both edges the buses follow from south to north in the order return,
base, request, event. Within a bus the pins go by bit, and the slots of one
bit sit next to each other in slot order, 2.72 um apart (four met3 tracks).
Bit b of slot s of a bus with S west slots is therefore pin b * S + s of that
bus, and a feedthrough moves only one pin pitch on its way across. The block
of 516 west pins is centred on the edge, on a met3 track. Pin shapes are
1.2 um deep and 0.3 um wide.

3.2 Pins and stations
---------------------

The bus plan is listed below with one row per bus and slot, for the present
outline (276.46 x 1496.00 um). The y-coordinate of bit b is ``first_y +
b * step`` on both edges, measured from the partition's lower edge to the pin
centre. West pins lie at x = 0 and east pins at the die width. The outline,
the y-coordinates, the channel pin rule and the control pin table are
written into this document by ``make bus-plan`` from the partition's
floorplan, with scripts/update_bus_plan.py.

.. csv-table::
   :header: "bus", "slot", "west_port", "east_port", "layer", "first_y_um", "step_um", "last_y_um", "station", "cycle"
   :widths: 8, 5, 18, 18, 6, 10, 8, 10, 34, 8

   "return", 0, "return_in[71:0]", "return_out[71:0]", "met3", 47.94, 10.88, 820.42, "u_return_decoder.return_valid, return_kind, return_cell, return_payload", 6
   "return", 1, "return_in[143:72]", "return_out[143:72]", "met3", 50.66, 10.88, 823.14, "none", ""
   "return", 2, "return_in[215:144]", "return_out[215:144]", "met3", 53.38, 10.88, 825.86, "none", ""
   "return", 3, "return_in[287:216]", "none", "met3", 56.10, 10.88, 828.58, "none", ""
   "base", 0, "base_in[99:0]", "base_out[99:0]", "met3", 831.30, 2.72, 1100.58, "u_base_pipeline.station", "1 + p"
   "request", 0, "request_out[7:0]", "request_in[7:0]", "met3", 1103.30, 10.88, 1179.46, "u_request_arbiter.request_valid, request_cell", 1
   "request", 1, "request_out[15:8]", "request_in[15:8]", "met3", 1106.02, 10.88, 1182.18, "none", ""
   "request", 2, "request_out[23:16]", "request_in[23:16]", "met3", 1108.74, 10.88, 1184.90, "none", ""
   "request", 3, "request_out[31:24]", "none", "met3", 1111.46, 10.88, 1187.62, "none", ""
   "event", 0, "event_out[23:0]", "event_in[23:0]", "met3", 1190.34, 10.88, 1440.58, "u_event_arbiter.event_word", 1
   "event", 1, "event_out[47:24]", "event_in[47:24]", "met3", 1193.06, 10.88, 1443.30, "none", ""
   "event", 2, "event_out[71:48]", "event_in[71:48]", "met3", 1195.78, 10.88, 1446.02, "none", ""
   "event", 3, "event_out[95:72]", "none", "met3", 1198.50, 10.88, 1448.74, "none", ""

The cycle column counts as sections 3.1 and 3.2 of the Timing Unit
Specification do. The base station of partition p loads in cycle 1 + p after
the generator's register. The return input register of P3 loads in cycle 6 of
a refill, the request register in cycle 1 after the refill flag, and the
event register one cycle after its event. Rows with no station are buffered
wire.

3.3 Channel and control pins
----------------------------

``channel_out[b]`` is on met2 on the north edge, at x = 5.52 + (b + 0.5) *
16.589 um, snapped to the nearest met2 track. The top's ``channel_out[16p + b]``
sits on its own north edge at the same x within partition p, so each channel
leaves straight up through the north strip.

The control pins are on met2 on the south edge, as listed below. ``clk`` is in
the middle, and the others follow it westward 9.2 um apart, towards the top's
reset synchronizer and scan ports.

.. csv-table::
   :header: "Pin", "x (um)"
   :widths: 20, 10

   "clk", 138.23
   "rst_n", 129.03
   "scan_en", 119.83
   "scan_in[0]", 110.63
   "scan_in[1]", 101.43
   "scan_out[0]", 92.23
   "scan_out[1]", 83.03
   "partition_index[0]", 73.83
   "partition_index[1]", 64.63
