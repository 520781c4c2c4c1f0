.. ============================================================================
.. integration.rst
.. Notes for integrating the timing unit into a chip
.. ============================================================================

==============================
Timing Unit Integration Notes
==============================

1 Hand-off Views
================

The timing unit is delivered as one hardened block, ``timing_unit``, which
contains four instances of the hardened partition ``compare_partition``.
``make handoff`` builds the views of both levels from the final routed
databases into build/handoff/LEVEL/. The views, with their corner or mode and
the check that covers each, are listed below.

==========================  =====================  ===========================================
File                        Corner or mode         Covered by
==========================  =====================  ===========================================
``LEVEL.gds``               all                    Sign-off DRC and LVS at each level; the
                                                   top's GDS holds the partition's
``LEVEL.lef``               all                    Partition: sign-off's macro check at the
                                                   top, which reads it. Top: written by the
                                                   same abstract writer, pin names read by
                                                   the Liberty check (section 1.1)
``LEVEL_ss_100C_1v60.lib``  slow, ``func``         Partition: sign-off's timing of the top,
                                                   which reads it. Top: the Liberty check
                                                   against flat timing (section 1.1)
``LEVEL_tt_025C_1v80.lib``  typical, ``func``      Partition as above. Top: not checked
``LEVEL_ff_n40C_1v95.lib``  fast, ``func``         As the slow corner
``LEVEL.v``                 all                    Sign-off's netlist simulation and
                                                   equivalence, and ``make equiv``
``LEVEL_CORNER.spef``       each corner            Extracted as sign-off extracts; flat
                                                   timing reads them
``LEVEL_func.sdc``          ``func``               Written from the level's constraints on
                                                   the final layout, which sign-off reads
``LEVEL_shift.sdc``         ``shift``              As above
==========================  =====================  ===========================================

Each Liberty view is written in a session with its corner alone, from the
level's constraints without their ``set_driving_cell`` lines, so the
clock port's driver is not counted into the arcs. No committed view is
compared with a rebuilt one. The chip instantiates ``timing_unit``. The
partition's views are needed only where the partition is reused on its own.

The written SDC files hold the port delays as plain values, from the mean
clock arrival at the level's registers on the final layout, so they need
no helper script. ``LEVEL_func.sdc`` holds ``scan_en`` at 0 by case
analysis. ``LEVEL_shift.sdc`` of releases 2.0 and 3.0 times it as an input
at its budget, and that of releases 1.0 to 1.3 holds it at 1. Neither file
carries the layout flow's multicycle paths from ``scan_en``.

1.1 Liberty View Against Flat Timing
------------------------------------

A chip times the block with its Liberty view. ``make liberty-check`` times
the top's view as a chip does and compares the slack at each port with flat
timing of the same layout, in ``func`` and ``shift`` at each corner of the
views. The view session reads the corner's cell library, the view, the
block's LEF and a wrapper netlist that instantiates ``timing_unit`` with
every pin on a port of the same name. The LEF is needed because the view
lists bus bits as separate pins, and only the LEF groups them into the buses
that the wrapper connects. The flat session reads both levels' netlists and
extracted SPEF, as flat timing does. Those netlists keep the antenna diodes,
because each diode's pin loads its net in the view and in sign-off. Left
out, they made release 2.0's view read 0.052 ns late at ``channel_out[12]``
of each partition, whose last long net carries three of them (run 24).

Both sessions read the block's own constraints in the mode before any clock
tree is known to them, so every port budget counts from the clock edge at
``clk``. A view cannot see the registers behind its pins, and it holds the
clock latency in its arcs, so both sides then time the same paths against
the same budgets. Their slacks differ from sign-off's, which counts the
budgets from the mean clock arrival (6.066 ns at the slow corner and
2.270 ns at the fast one), but the difference between the two sides does
not depend on it. A chip that times the view against budgets at ``clk``
must allow for that latency itself, for example by balancing its clock tree
against the view's clock tree path (section 3).

The constraints' 5% cell delay derate is applied to the block's instance as
to any cell. The view's clock-to-output arcs carry no derate, whereas its
setup and hold arcs already include the block's, and the derate acts only on
the former. Without it the outputs read up to 0.50 ns optimistic at the slow
corner. ``clk`` is not compared, nor in ``func`` is ``scan_en``, which is
held at 0 by case analysis there. In ``shift``, releases 2.0 and 3.0 time
``scan_en`` as an input at its budget and compare it too, and releases 1.0
to 1.3 hold it at 1. ``rst_n``, ``crank_in`` and ``cam_in`` are bounded by
a maximum delay that ignores the clock latency, which the view folds into
their setup arcs, so the view cannot show that bound. The other 44 inputs and
108 outputs are compared for setup and hold.

The tolerance at a corner is the sum of what the view can lose at one port.
The figures below were measured on the release 1.0 build, at the slow corner
and, in parentheses, at the fast one:

#. Table interpolation. The view tabulates each arc at a few clock slews
   and loads or data slews. Flat timing at each port's neighbouring table
   points, interpolated as the timer interpolates the view, differed from
   flat timing at the actual slews and loads by at most 6.8 ps (2.5 ps).
#. Output loads. The timer adds the view's output pin capacitance (about
   1 fF) to the chip's load, although the view's tables already include
   that wire. This costs at most 14.0 ps (5.6 ps), at ``host_rsp_valid``.
#. Input drivers. The view's input pin capacitance equals that of the
   port's net, so ``sky130_fd_sc_hd__buf_4`` drives the same load on both
   sides, within 0.1 ps.
#. Clock latency. The view holds it from the same ``clk`` pin, so it adds
   nothing beyond the interpolation of the clock slew.
#. Derates. They act alike on both sides, as described above.
#. Partition views. The top's view was written from the partitions' Liberty
   views, not from their netlists. Timed on those views, the top's ports
   differed from flat timing by up to 15.7 ps (5.6 ps).

The sum is 36.6 ps (13.8 ps), and the tolerance is 40 ps at the slow corner
and 15 ps at the fast one. Each part grows with the cells' delay, so the
typical corner, whose delays lie between the two, takes the slow corner's
40 ps. The check fails on any port beyond it, on a port
with a figure on one side only, and on an input that is missing or a figure
that cannot be read. The results of the release 1.0 build, run 15 layout,
are listed below. A negative difference means that the view shows less slack
than flat timing.

======  ================  =====  ==========================================  =========  =======
Mode    Corner            Ports  Worst difference                            Tolerance  Verdict
======  ================  =====  ==========================================  =========  =======
func    ``ss_100C_1v60``  152    setup -23 ps (``channel_out[49]``),         40 ps      Pass
                                 hold -9 ps (``scan_in[9]``)
shift   ``ss_100C_1v60``  152    setup -23 ps (``channel_out[49]``),         40 ps      Pass
                                 hold -9 ps (``scan_in[9]``)
func    ``ff_n40C_1v95``  152    setup -8 ps (``scan_out[2]``),              15 ps      Pass
                                 hold -3 ps (``scan_in[8]``)
shift   ``ff_n40C_1v95``  152    setup -8 ps (``scan_out[2]``),              15 ps      Pass
                                 hold -3 ps (``scan_in[8]``)
======  ================  =====  ==========================================  =========  =======

Release 2.0's views gave the results below in run 25, the same in both
modes.

================  =====  ==========================================  =========  =======
Corner            Ports  Worst difference                            Tolerance  Verdict
================  =====  ==========================================  =========  =======
``ss_100C_1v60``  152    setup -29 ps (``channel_out[0]``),          40 ps      Pass
                         hold -18 ps (``scan_in[8]``)
``tt_025C_1v80``  152    setup -16 ps (``channel_out[52]``),         40 ps      Pass
                         hold -9 ps (``scan_in[8]``)
``ff_n40C_1v95``  152    setup -8 ps (``channel_out[47]``),          15 ps      Pass
                         hold +5 ps (``host_cmd_data[18]``)
================  =====  ==========================================  =========  =======

One view serves both modes. It was written with ``scan_en`` free, and the
differences in ``shift`` equal those in ``func``. Run at the slow corner with
the fast corner's view, the check was seen to fail on all 304 figures, by up
to 6.84 ns.

2 Outline, Pins and Power
=========================

The block is 4,032.36 x 1,599.36 um (run 14). Its pins lie on the edges that
the Timing Unit Specification, section 5.3, gives: host streams, ``rst_n``
and scan on the west edge, ``crank_in`` and ``cam_in`` at the west end of
the north edge, ``channel_out`` bits 16p to 16p+15 on the north edge above
partition p, and ``clk`` on the south edge at the east corner, beside the
clock controller. Signal pins are on met2 and met3, and each has a buffer
at its pin inside the block.

The block routes signals on met1 to met4. Its supplies ``VPWR`` and ``VGND``
are met5 straps across the whole block, 4.0 um wide at a pitch of 40.8 um,
with pins at both ends on the west and east edges. The chip's grid feeds
them there. Nothing of the chip may route over the block on met5. The
static drop at the typical corner, with each SRAM taken as 6 mW, is given
in the table below.

=====================  ===================  ===========
Level                  Drop (run 14)        Budget
=====================  ===================  ===========
``timing_unit``        0.58% (``VPWR``)     2%
``compare_partition``  0.06% (``VPWR``)     1%
=====================  ===================  ===========

3 Clock
=======

``clk`` runs at 100 MHz in ``func`` and 25 MHz in ``shift``. It enters at
the south-east corner, and a hand-built trunk takes it west along the south
strip to the root, which feeds the top's own tree and a matched branch to
the four partitions' clock pins. The insertion delay from ``clk`` and the
skew across both levels, SRAM clock pins included, are listed below (run
14, flat timing with extracted parasitics). The SRAM's figures rest on its
typical-only view and are estimates.

============================  ============  ============  ===========
Figure                        Slow corner   Fast corner   Limit
============================  ============  ============  ===========
Insertion delay, latest sink  6.732 ns      2.457 ns      7.5 ns
Skew                          0.543 ns      0.194 ns      0.7 ns
============================  ============  ============  ===========

The block's timing views carry its clock tree path, so the chip's clock
tree balances against it.

4 Reset and Scan
================

``rst_n`` is asserted asynchronously and is released through a two-stage
synchronizer inside the block. It must be held low for at least 2 rising
edges of ``clk`` (Timing Unit Interface Specification, section 3).
Channels that drive active-low loads must be held inactive outside the
block, for example in the pin multiplexer, while ``rst_n`` is low and until
the firmware has written ``CHANNEL_POLARITY``.

``scan_en`` selects scan shift. While it is 1, the internal resets are held
inactive and every clock gate is open. The ten chains run from
``scan_in[k]`` to ``scan_out[k]``, as listed below. The SRAMs, the reset
synchronizer, the partitions' reset registers and the crank and cam
synchronizers are not scanned.

=======  ==============================  ===========
Chain    Registers                       Length
=======  ==============================  ===========
0, 1     top level                       1,687 each
2, 3     partition 0                     1,879 and 1,880
4, 5     partition 1                     1,879 and 1,880
6, 7     partition 2                     1,879 and 1,880
8, 9     partition 3                     1,879 and 1,880
=======  ==============================  ===========

5 Budgets at the Block's Ports
==============================

The block's ports are timed against the mean clock arrival at its
registers, with the budgets listed below.

=============================  =========================================
Ports                          Budget in ``func``
=============================  =========================================
``host_*`` inputs and outputs  4.5 ns input and output delay
``channel_out``                3.5 ns output delay
``crank_in``, ``cam_in``       asynchronous, synchronized inside
``rst_n``                      asynchronous assert, synchronized release
Scan ports                     40% of the shift period
=============================  =========================================

Inputs are taken as driven by ``sky130_fd_sc_hd__buf_4`` and the clock by
``sky130_fd_sc_hd__clkbuf_8``. Outputs drive 20 fF on the host streams and
10 fF elsewhere. The partition's own port budgets are given in the Partition
Budgets and Bus Plan.

6 Release 1.1
=============

Release 1.1 is release 1.0 with ECO 1 alone: setting the run bit of a
stopped queue returns its read index to the queue's first entry and clears
its wrapped bit (Timing Unit Interface Specification, section 5.2). Firmware
that writes each queue entry before a restart, as release 1.0 required,
behaves the same on both releases. Nothing changes at the block's pins, its
outline, its supply pins, its clock pin or its port budgets, and the
partition's views are release 1.0's.

``make handoff`` writes the views of release 1.1's top into
build/handoff_eco1/timing_unit/, under the same file names as in section 1,
from the ECO's final layout in build/timing_unit_eco1/. Those of the
partition stay in build/handoff/compare_partition/. The figures that moved
are listed below (release 1.0 from run 14, release 1.1 from run 16, both
repeated by run 17, flat timing with extracted parasitics unless marked).

==================================  ==================  ==================
Figure                              Release 1.0         Release 1.1
==================================  ==================  ==================
Setup, flat, slow corner, ``func``  +0.215 ns           +0.092 ns
Setup, top's own sign-off           +0.219 ns           +0.092 ns
Hold, top's own sign-off            +0.129 ns           +0.132 ns
Insertion delay, slow corner        6.732 ns            6.749 ns
Skew, slow and fast corner          0.543, 0.194 ns     0.516, 0.187 ns
Top's cell area, sign-off           212,653 um2         219,637 um2
Top's utilization                   54.4%               54.5%
Power, workload run (run 17)        195.12 mW           195.25 mW
==================================  ==================  ==================

The setup slack at the slow corner is the top's own, on the path from the
refill pick register through the index increment to the read index, which
now ends in the ECO's multiplexer. Setup in ``shift`` (+1.613 ns) and hold
across both levels (+0.100 ns) did not move. The Liberty check of section
1.1 on release 1.1's views gave the same worst differences as on release
1.0's, within the same tolerance, in both modes at both corners.

7 Release 1.2
=============

Release 1.2 is release 1.1 with ECO 2, which adds groups of spare cells at
both levels for later metal-only fixes (Timing Unit Specification, section
13). No function changes, and neither do the block's pins, outline, supply
pins, clock pin or port budgets. Inside the block, the partition's
registered bus inputs (``base_in`` and slot 0 of ``return_in``) now require
a minimum input delay of 0.25 ns, and the top gives P0 the delay that it
needs (Partition Budgets and Bus Plan, section 2.5). A chip that
instantiates ``timing_unit`` does not see this figure. An integrator who
re-times the partition by its own views sees it there.

``make handoff`` writes release 1.2's views of both levels into
build/handoff_eco2/compare_partition/ and build/handoff_eco2/timing_unit/,
under the file names of section 1. Each level also gets
``LEVEL_spares.csv``, the list of its spares, with the columns below.

==========  ==================================================================
Column      Content
==========  ==================================================================
instance    instance name (Timing Unit Specification, section 13.5)
master      cell, for example ``sky130_fd_sc_hd__nand2_1``
x_um, y_um  location of the cell in the level, in um
group       the group, as ``rR_cC``
used        1 where a fix has connected a pin of the spare to a signal net,
            else 0
==========  ==================================================================

The figures that moved are listed below (release 1.1 from run 16, release
1.2 from run 18, both repeated by run 19, flat timing with extracted
parasitics unless marked).

=================================  ===========  ===========
Figure                             Release 1.1  Release 1.2
=================================  ===========  ===========
Partition hold buffers             401          220
Partition utilization              60.8%        60.7%
Top utilization                    54.5%        54.7%
Spare groups in each partition     none         18
Spare groups at the top            none         192
Hold, fast corner, both modes      +0.100 ns    +0.052 ns
Hold, top's own sign-off           +0.132 ns    +0.049 ns
Top's cell area, sign-off          219,637 um2  233,348 um2
Power, workload run                195.25 mW    195.18 mW
=================================  ===========  ===========

Setup did not move (+0.091 ns at the slow corner in ``func``), nor did the
insertion delay, skew or IR drop beyond a few picoseconds or hundredths of
a percent. The Liberty check of section 1.1 on release 1.2's views gave the
same worst differences as on the earlier releases.

7.1 How a Metal-Only Fix Is Made
--------------------------------

A fix takes its gates from the spares, which are found by query on the
routed database. The name pattern selects a kind or a group, for example
``spare_*_nand_*`` for every NAND2 of a level or ``spare_r4_c1_*`` for the
group in row 4, column 1. The group nearest a register is found from the
register's location and the locations in the spare list.

A spare input is disconnected from its group's tie net
(``spare_rR_cC_tie_low``) and connected to the logic. The pins that the
spare must drive are taken off their old driver and connected to its output.
Inputs that the fix does not use stay on the tie net. The base layers
(every cell and its place) stay as released. The router must route only
the nets whose pins the fix changes and hold every other net's wiring, and
the layers above those that the fix needs then stay as released. The
layers that a fix may use at each level are listed below.

=====================  ===================  ===========================
Level                  May change           Must not change
=====================  ===================  ===========================
``compare_partition``  met1 to met4         base layers
``timing_unit``        met1 to met4         base layers, via4 and met5
                                            (power only)
=====================  ===================  ===========================

The sign-off settings of a metal-only fix keep ``base_layers`` in the
``[frozen]`` table, which holds the same cells in the same places, fill
included, besides the ports, pins, pin order and outline. The table starts
from the level's routed database of the release that the fix changes.
``layers`` names the layers that must stay unchanged, wires, vias and fill
on them, as the sign-off command's help defines it. A fix at the top that
routes on met1 to met4 names ``via4`` and ``met5``, and one that routes
below met4 names ``met4`` as well, as in the example below.

.. code-block:: toml

   [frozen]
   keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
   layers = ["met4", "via4", "met5"]
   reason = "metal-only fix on the spares of release 1.2, routed on met1 to met3"

Release 1.2's notes read ``layers`` the other way round, as the layers that
may change, and gave an example that listed met1 to met4. That example
would have held the fix's own layers and let met5 change.

A spare flip-flop connected to the clock adds a sink to the frozen clock
tree, so it must be listed under ``except`` with a reason. Its clock pin
(about 2 fF) loads the nearest leaf net of the tree and delays that leaf's
other sinks by a few picoseconds, so skew and hold near it must be timed
again. Its reset must be released through the design's reset net, since the
tie net holds it in reset.

8 Release 1.3
=============

Release 1.3 is release 1.2 with ECO 3, which adds ``STATUS`` bit 3,
``sync_lost`` (Timing Unit Interface Specification, section 8.1). The bit
holds a loss of synchronization until the host reads ``STATUS``, and any
``CONTROL_READ`` of ``STATUS`` returns it and clears it in the same cycle,
one that a debugger makes too. Firmware that polls ``STATUS`` for bit 0
alone runs unchanged, and bit 3 read 0 in releases 1.0 to 1.2. No pin,
port budget, outline, supply pin or clock pin changes, and the partition is
release 1.2's.

The fix is made in metal on 13 of release 1.2's spares at the top
(Timing Unit Specification, section 14), and no cell was added, removed,
moved or resized. ``make handoff`` writes release 1.3's top views into
build/handoff_eco3/timing_unit/ under the file names of section 1, with
``timing_unit_spares.csv``, whose ``used`` column marks the 13 spares. The
partition's views are release 1.2's, in build/handoff_eco2/compare_partition/.
A later fix must take its spares from groups whose cells are all unused, or
from the unused cells of the five groups that ECO 3 took (r6_c12, r6_c14,
r7_c12, r7_c13 and r7_c14). After ECO 3, 350 of the top's 3,382 registers
lie beyond 150 um of a complete group (worst 230.4 um).

The frozen check of the sign-off command, against release 1.2's routed top,
held via4 and met5, and with them the base layers, ports, pins, pin order,
outline, placement and clock tree, besides the flag flip-flop's new clock
connection. The layers that changed are met1 to met4, on the 28 nets that
the fix touched and no other (the project's wiring comparison). The figures
that moved are listed below (release 1.2 from run 18, release 1.3 from run
20, both repeated by run 21).

=================================  ===========  ===========
Figure                             Release 1.2  Release 1.3
=================================  ===========  ===========
Setup, slow corner, ``func``       +0.091 ns    +0.089 ns
Setup, slow corner, ``shift``      +1.613 ns    +1.612 ns
Hold, fast corner, both modes      +0.052 ns    +0.052 ns
Top's own setup, sign-off          +0.092 ns    +0.090 ns
Insertion delay, slow corner       6.751 ns     6.751 ns
Skew, slow and fast corners        0.518 ns,    0.518 ns,
                                   0.188 ns     0.188 ns
Power, workload run                195.18 mW    195.19 mW
Static IR drop, top                0.58%        0.58%
Spares used at the top             0            13 in 5 groups
Scan chain 1                       1,687        1,688
=================================  ===========  ===========

9 Release 2.0
=============

Release 2.0 is a drop-in for release 1.3. It is a new implementation of both
levels from release 1.3's function at the same clock, and nothing at the
ports changes (Timing Unit Interface Specification, section 1). The outline,
every pin's place, layer and shape, the pin order, the SRAM and partition
places and the power grid are release 1.3's, which the floorplan check
compares in the DEF and the LEF of both levels (``make v2-check-release``).
``make handoff-v2`` writes both levels' views into
build/handoff_v2/LEVEL/ under the file names of section 1, with
``LEVEL_spares.csv``.

What changes in the views is the timing and the power. The Liberty views
carry new arcs, the SPEF and netlists are new, the scan chains are stitched
anew (so their lengths and order differ), and the spare groups of ECO 2's
grid are placed again, at new places, by the flow. The partition's
registered bus inputs have a minimum delay of 0.20 ns where release 1.3 had
0.25 ns (Partition Budgets and Bus Plan, section 2.6), and the top gives its
P0 inputs whatever delay they need. Both are inside the block.

Clock gates (``sky130_fd_sc_hd__sdlclkp``) are placed at both levels, each
transparent while ``scan_en`` is 1 (Timing Unit Specification, section 15).
A chip's scan flow sees the same ten chains at the same pins. The SRAM
clock pins are gated by their chip selects, so an SRAM is clocked only in a
cycle in which it is read or written. A chip's power analysis should read
release 2.0's views with the workload's activity, since a vectorless
estimate cannot see the gates.

The figures that a chip sees change as listed below (release 1.3 from run
21, release 2.0 from run 25).

=================================  ===========  ===========
Figure                             Release 1.3  Release 2.0
=================================  ===========  ===========
Power, workload run, typical       195.19 mW    120.65 mW
Power of one partition             20.34 mW     11.80 mW
Setup, slow corner, ``func``       +0.089 ns    +0.090 ns
Hold, fast corner                  +0.052 ns    +0.101 ns
Insertion delay, slow corner       6.751 ns     6.693 ns
Skew, slow corner                  0.518 ns     0.610 ns
Static IR drop, top                0.58%        0.37%
Partition input minimum delay      0.25 ns      0.20 ns
=================================  ===========  ===========

10 Release 3.0
==============

Release 3.0 is the 120 MHz grade of release 2.0. Its function is release
2.0's cycle for cycle at every port, and only the cycle is shorter: 8.333 ns
in func, with shift at 40 ns as before (Timing Unit Interface Specification,
section 13, gives every figure counted in cycles for both grades). Release
2.0 stays the 100 MHz part. ``make handoff-v3`` writes both levels' views
into build/handoff_v3/LEVEL/ under the file names of section 1, with
``LEVEL_spares.csv``.

The host streams keep their input and output delays of 4.5 ns and the
channels their output delay of 3.5 ns, so a chip times the block's ports
as before, against a shorter period. Each host output leaves a register
placed beside its pin. The partition's budgets at 8.333 ns are in the
Partition Budgets and Bus Plan, section 2.7, and concern only the block's
own levels.

The outline is new, because release 3.0's partition outgrew release 2.0's
at 8.333 ns (Timing Unit Specification, section 16.4). The die is
4065.48 x 1610.24 um (6.546 mm2, aspect 2.52) against release 2.0's
4032.36 x 1599.36 um, and the partition's 285.20 x 1506.88 um against
276.46 x 1496.00 um. Every pin keeps its edge, its layer and its order, but
its place along the edge moves with the outline, the SRAMs keep their
columns and rows, and the power grid is laid out again by the same rules.
A chip's floorplan must take the new outline and pin places from release
3.0's LEF.

The figures that a chip sees change as listed below (release 2.0 from run
25, release 3.0 from run 33, its sign-off at the release commit 4373bbe).

=================================  ===========  ===========
Figure                             Release 2.0  Release 3.0
=================================  ===========  ===========
Clock, ``func``                    10 ns        8.333 ns
Power, workload run, typical       120.65 mW    143.55 mW
Power of one partition             11.80 mW     13.34 mW
Setup, slow corner, ``func``       +0.090 ns    +0.038 ns
Hold, fast corner                  +0.101 ns    +0.092 ns
Insertion delay, slow corner       6.693 ns     6.272 ns
Skew, slow corner                  0.610 ns     0.661 ns
Static IR drop, top                0.37%        0.45%
Die                                6.449 mm2    6.546 mm2
=================================  ===========  ===========

Release 3.0's top Liberty views agree with flat timing within the
tolerances of section 1.1 at all three corners (run 33: setup -0.027,
-0.017 and -0.008 ns, hold -0.017, -0.009 and -0.005 ns at ss, tt and ff).

11 Open Items
=============

Nothing of releases 1.0, 1.1 and 1.2 is open. Run 14 passed the sign-off
command at both levels of release 1.0 and every measurement of the
project's own, and run 17 passed it on the partition, release 1.0's top and
release 1.1's top, with every measurement on both releases. Run 19, a whole
sign-off from a clean checkout of release 1.2, passed it on both
partitions and all three tops, with every measurement on the three
releases, and run 21, from a clean checkout of release 1.3, on both
partitions and all four tops, with every measurement on the four releases.
Run 26 repeated that from a clean checkout of release 2.0's commit
(``make signoff-releases``), with the antenna diodes counted in the
measurements.
In release 1.3, 350 of the top's 3,382 registers lie beyond
150 um of a complete spare group after ECO 3 (section 8), which a later
base-layer release can mend by adding groups. Release 2.0 places the groups
again in its flow, and every register of both its levels lies within 150 um
of one (worst 147.1 um at the top, run 25). Release 2.0's top Liberty views
agree with flat timing within the tolerances of section 1.1 at all three
corners (run 25). The SRAM has a typical timing view only, so every figure
on a path through an SRAM is an estimate, with a 10% derate on the macro.
Release 3.0 passed the sign-off command at both levels in run 33, from a
clean checkout of its release commit, with every measurement of the
project's own, and the sign-off command's release runs passed on both
levels (run 36). Run 40 passed it again at both levels, from a clean
checkout of 61d631b, with ``scan_en`` timed in ``shift`` and every
measurement of the project's own, on the same layouts. Run 42 did the same for
release 2.0, from a clean checkout of c5349d9.
