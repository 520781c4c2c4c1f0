.. ============================================================================
.. v2.rst
.. Runs 22 to 26: release 2.0, power recovery
.. ============================================================================

==============================================
Runs 22 to 26: Release 2.0, Power Recovery
==============================================

1 Power of Release 1.3
======================

Release 1.3 took 195.19 mW on sign-off's workload run at the typical corner
(run 21), of which 81.35 mW were the four partitions at their own run's
20.34 mW, 78.84 mW the SRAMs (30.84 mW from their view and the 48 mW
estimate), and 35.0 mW the top's own cells. ``scripts/power_table.py`` splits
sign-off's per-instance power by unit and kind, with each clock cell counted
in the unit of the registers below it, and its totals agree with sign-off's
to the microwatt. The top's own units are listed below, in mW.

=========================  =========  =====  =====  =====  =====  ===========
Unit                       Registers  Clock  Logic  Total  Flops  Clock cells
=========================  =========  =====  =====  =====  =====  ===========
Queue table                7.95       3.60   0.64   12.18  1,684  235
Return crossbar            1.63       0.65   6.03   8.30   371    54
Host interface             3.88       1.26   1.14   6.27   751    86
Clock trunk                           2.81          2.81          76
Angle generator            1.42       0.61   0.03   2.06   296    46
Descriptor store           0.73       0.24   0.05   1.02   146    23
Refill arbiter             0.62       0.23   0.11   0.95   132    20
SRAMs (view)                          0.45   0.47   0.92
Total of the top's own     16.23      10.03  8.74   35.00  3,574  566
=========================  =========  =====  =====  =====  =====  ===========

The partition's units are listed below, in mW.

=====================  =========  =====  =====  =====  =====  ===========
Unit                   Registers  Clock  Logic  Total  Flops  Clock cells
=====================  =========  =====  =====  =====  =====  ===========
Compare cells (14)     7.13       3.50   1.47   12.10  2,899  753
Base pipeline          2.62       1.56   0.08   4.27   614    132
Clock trunk                       1.87          1.87          56
Partition registers    0.38       0.18   0.00   0.56   80     14
Event arbiter          0.30       0.14   0.10   0.55   59     13
Return decoder         0.34       0.07   0.01   0.43   72     7
Other                  0.19       0.03   0.35   0.56   54     3
Total                  10.96      7.36   2.02   20.34  3,778  978
=====================  =========  =====  =====  =====  =====  ===========

``scripts/register_activity.py`` simulated the workload run on release 1.3's
RTL with a dump of the design and counted, for every register group of eight
bits or more, the edges at which it is clocked and those at which any of its
bits changes. The groups that waste most are listed below, summed over their
copies, with their power now (their flops and their share of the leaf
buffers) and an estimate clocked at their changes alone.

==========================================  =====  ========  =======  ===========
Group                                       Flops  Changing  Now, mW  On change, mW
==========================================  =====  ========  =======  ===========
Compare cells' target                       1,792  5.8%      12.72    0.75
Compare cells' event data                   896    3.0%      6.26     0.21
Compare cells' angle less window            728    0.0%      4.23     0.00
Queue table base, last address, read index  1,344  1.0%      8.97     0.10
Event queue entries                         368    11.1%     2.43     0.27
Crossbar slots                              256    41.7%     1.46     0.62
Partition registers (5 groups)              308    0.0%      2.17     0.00
Host response word, payload, port data      224    9.0%      1.50     0.14
Base pipeline angle registers               416    0.0%      2.42     0.00
Compare cells' compare value                1,792  99.7%     10.99    10.96
==========================================  =====  ========  =======  ===========

The compare value changes at nearly every edge, because its low byte holds
``time_base_0`` most of the time, so only its upper bytes can be saved, by
lanes. The crank does not turn in the workload run, so the angle registers
look idle only there, and their 6 mW of saving belongs to this run alone.
The SRAM view charges 9.59 pJ at every edge of a port's clock pin, with or
without chip select, and the host port (port 0) is idle in nearly every
cycle of the run, so its clock pins cost about 15 mW for nothing.

2 Changes and Estimates
=======================

The changes were chosen by those shares, each with its estimate before the
first placed build and its result after it (run 22, the first placed and
routed build with the first set of gates).

=====================================  ===================  ==================
Change                                 Estimate             Run 22
=====================================  ===================  ==================
Partition: target and event gated      -4.6 mW a partition  partition
                                                            20.45 -> 11.48 mW
                                                            with all partition
                                                            gates and the tree
Partition: window, compare lanes,      -1.7 mW a partition
distribution and aligned lanes,
registers
Partition tree: clusters of 40 within  -1.5 mW a partition  -1.18 mW on release
150 um                                                      1.3's RTL
Top: queue table, event queue,         -12 mW               top's own
crossbar, host words gated                                  35.0 -> 20.4 mW
SRAM port clocks gated by access       -15 mW               SRAM view
                                                            30.8 -> 6.6 mW
=====================================  ===================  ==================

The partition's tree alone, with release 1.3's RTL and the same flow, went
from 959 to 360 clock buffers and from 20.45 to 19.27 mW. The gates then
took the partition to 11.48 mW, against the 15.0 mW goal. At the top the SRAM
clocks gave more than estimated, because the refill ports, too, are clocked
in only about one cycle in five of the run, whose steady refill traffic
lasts 1,000 of its 4,296 cycles.

3 Development and Checks
========================

Run 23 is release 2.0's development build, made many times over as the
flow was mended. The faults that it found, and their fixes, are listed
below in the order in which they were met.

- The top's tree builder takes only the nets that it is given, so every gate
  drove its registers alone (2.23 ns of slew at 64 flip-flops). Each gate's
  output now gets its own tree first, and the head's tree is built next and
  balances the time behind the gates.
- The partition's ungated port registers reached 0.36 ns ahead of the gated
  ones, against sign-off's 0.3 ns. A skew bound of 0.10 ns in place of 0.15 ns
  closed it.
- Registers with a reset behind a shut gate were never reset in the sign-off
  command's two-state simulation, which starts with the reset already low,
  and the main testbench failed three runs. Every such gate now opens in
  reset.
- Registers gated by a change of their input stayed unknown in the
  gate-level latency run, which starts from unknown values, so the base
  latency and refill checks failed. The distribution lanes now load in reset
  and one edge after it. The partition's station went back to the free
  clock, because its change detector put logic between the bus pins and the
  station, which the bus plan check refused.
- The flat skew was 0.758 ns, because the branch match put the partitions'
  middle on the top's mean arrival, which the gated registers pull late. It
  now matches the middles of the two ranges (0.500 ns on that build).
- The trial routes of both levels left one gcell edge full, at the
  partition's centre and under bank 3's north SRAM. The partition places at
  0.63, and the top has soft blockages along the SRAMs' read ports and a met1
  reserve of 0.05.
- DRC found 18 cuts of 0.295 um (rule ct.1_b) in the top's set flip-flops:
  the kit's LEF leaves out one of SET_B's two cuts, and the router placed its
  own beside it. A run-time copy of the LEF adds the cut.
- The flow's free ``scan_en`` reached the partition registers' gates through
  the reset tree (-0.18 ns), and those gates now take the reset before
  ``scan_en`` masks it. The derived input budget of 0.20 ns moved the
  partition's event outputs to -0.07 ns, because the repair rounds counted
  the port budgets from a stale mean clock arrival and some event registers
  lay 450 um from their pins. The rounds now read the constraints again, and
  the partition's own output registers are placed beside their pins.

The sign-off command then passed the partition's whole run (28 checks) on
the recorded build, with 11.80 mW, +0.091 ns of setup and +0.101 ns of
hold.

4 Before and After
==================

Run 24, ``make signoff`` from a clean checkout at fdfbc26 with build/
linked to an empty folder, built release 1.3's layouts beside release 2.0
for the comparison and gave SIGNOFF PASS for ``compare_partition_v2`` (29
checks) and ``timing_unit_v2`` (31), each with its record compared with run
23. Every measurement of the project's own passed but the top's Liberty
view check at the slow corner (section 6), so the run exited 2, after 100
minutes. Run 25, the same from a clean checkout at 8037402 after the fix of
section 6, gave SIGNOFF PASS for both configurations (29 and 31 checks,
records compared) with every measurement passed, the Liberty check at all
three corners included, and exited 0 after 99 minutes. The release runs of
the sign-off command gave SIGNOFF PASS for ``compare_partition_v2`` (29
checks) and ``timing_unit_v2`` (31) on run 23's build, and again on run
25's. Runs 24
and 25 repeat run 23's layout (the stage reports agree to the picosecond),
and the table below sets run 25's figures against release 1.3's (run 21:
release 1.2's partition and release 1.3's top). Power is sign-off's, split
by ``scripts/power_table.py``.

The sign-off command's last lines in run 25 read::

    SIGNOFF PASS compare_partition_v2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS timing_unit_v2: 31 passed; not applicable: frozen, rebuilt, faults

==========================================  ================  ================
Figure                                      Release 1.3       Release 2.0
==========================================  ================  ================
Top, in all                                 195.19 mW         120.65 mW
Partitions, four copies                     81.35 mW          47.20 mW
SRAMs, view and 48 mW estimate              78.84 mW          54.57 mW
Top's own registers                         16.23 mW          4.23 mW
Top's own clock                             10.03 mW          6.09 mW
Top's own logic                             8.74 mW           8.57 mW
Partition, in all                           20.34 mW          11.80 mW
Partition registers                         10.96 mW          4.46 mW
Partition clock                             7.36 mW           5.17 mW
Partition logic                             2.02 mW           2.17 mW
Compare cells (14)                          12.10 mW          4.87 mW
Base pipeline                               4.27 mW           3.50 mW
Clock cells, partition and top              978, 566          738, 877
Clock gates, partition and top              31, 0             155, 183
Registers, partition and top                3,778, 3,574      3,790, 3,589
Setup, flat, ``func`` at ss                 +0.089 ns         +0.090 ns
Setup, flat, ``shift`` at ss                +1.612 ns         +1.553 ns
Hold, flat, at ff                           +0.052 ns         +0.101 ns
Hold, flat, at ss                           +0.485 ns         +0.477 ns
Setup and hold, partition's sign-off        +0.209, +0.100    +0.091, +0.101
Setup and hold, top's sign-off              +0.090, +0.049    +0.198, +0.129
Insertion delay, ss and ff                  6.751, 2.462 ns   6.693, 2.460 ns
Skew across both levels, ss and ff          0.518, 0.188 ns   0.610, 0.210 ns
Hold buffers, partition and top             0.66%, 0.86%      0.76%, 1.13%
Utilization, partition and top              60.7%, 54.7%      60.9%, 54.4%
Cell area, partition and top                232,870, 233,348  233,420, 215,000
                                            um2               um2
Wire length, partition and top              1,237,510,        1,475,600,
                                            2,319,020 um      2,256,700 um
Static IR drop, partition and top           0.06%, 0.58%      0.05%, 0.37%
==========================================  ================  ================

The partition's registers fell most, from 10.96 to 4.46 mW, because its
target, event, window and compare bytes, which sat in load-enable
flip-flops or were clocked at every edge, now take a clock edge only when
they load. Its clock fell less, from 7.36 to 5.17 mW, because the leaves
under the gates still carry the clock to each gate. At the top the SRAM
clocks gave 24.3 mW, the gated registers 12.0 mW and the tree 3.9 mW. The
top has more clock cells than before, one small tree under each of its 183
gates, but each carries the clock only in its gate's open cycles.

5 Not Run
=========

- The stall run (2^24 - 1 cycles) of the corner testbench runs on release
  2.0's RTL in the sign-off command's bench check, and not on the netlists.
- Equivalence of release 2.0's RTL with release 1.3's was run by the
  checker with the gates taken as load enables. It proved the partition's
  first set of gates register by register, and both levels with the groups
  gated by a change of value left clocked as in release 1.3, from a reset of
  two cycles. The whole partition, and the top with its SRAM clocks as in
  release 1.3, gave no answer within 17 to 20 minutes, and the whole top
  differs at the 16 SRAM clock pins by design. Each final netlist is proved
  equal to release 2.0's RTL.
- The power figures are the workload run's, in which the crank does not
  turn. No run with a turning crank was measured for power.

6 Liberty View and Antenna Diodes
=================================

In run 24 the top's Liberty check failed at the slow corner. The view read
setup 0.052 ns worse than flat timing at ``channel_out[12]``, ``[28]``,
``[44]`` and ``[60]``, over the 0.040 ns tolerance, and about 0.030 ns worse
at the other channel outputs. The fast corner passed, at -0.014 ns against
its 0.015 ns.

The top timed with the partition's view in place of its netlist already read
``channel_out[12]`` 0.045 ns late, so the fault lay in the partition's view.
At the view's own table points (clock slew 0 and 0.224 ns, loads 0.9 to
326 fF), the view's arc to ``channel_out[12]`` was 15 to 22 ps slower than
the partition's netlist timed alone at the same slew and load, while
``channel_out[13]`` agreed within 6 ps. The path differs at one net.
``rebuffer4062`` drives a long net with 0.830 ns of slew, which the view's
session, reading the routed database, loads with 112.2 fF, and the
netlist's session with 109.2 fF. The difference is three antenna diodes of 0.98 fF.
The views are written from the database, which holds the diodes, as does
the DEF that the sign-off command reads, but the project's flat timing,
Liberty check and input hold read a netlist written for equivalence,
without them, though the SPEF keeps their nodes. The timer warned of each missing pin.

The measured netlists now keep the antenna diodes
(``NETLIST_KEEP_ANTENNAS`` in ``scripts/write_netlist.tcl``), and the
equivalence and scan netlists leave them out as before. The gate-level
latency run reads the same netlists, and the kit's model of the diode has
no function. With the diodes, the check also compares the typical corner's
view, at the slow corner's tolerance, since every part of the tolerance
grows with the cells' delay (Timing Unit Integration Notes, section 1.1).
The figures below are release 2.0's before the change (run 24) and after
it (run 25, the same layout).

=====================================  =======================  ========================
Figure                                 Diodes left out, run 24  Diodes kept, run 25
=====================================  =======================  ========================
Liberty view, ss, worst setup          -0.052 ns                -0.029 ns
                                       (``channel_out[60]``)    (``channel_out[0]``)
Liberty view, ss, worst hold           +0.027 ns                -0.018 ns
Liberty view, tt, worst setup, hold    not compared             -0.016, -0.009 ns
Liberty view, ff, worst setup, hold    -0.014, +0.007 ns        -0.008, +0.005 ns
Flat setup, ``func`` and ``shift``     +0.090, +1.553 ns        +0.090, +1.553 ns
Flat hold at ff and ss                 +0.101, +0.478 ns        +0.101, +0.477 ns
Insertion delay, ss and ff             6.691, 2.459 ns          6.693, 2.460 ns
Skew, ss and ff                        0.609, 0.209 ns          0.610, 0.210 ns
Partition input hold, worst            +0.182 ns                +0.182 ns
=====================================  =======================  ========================

The critical paths of flat timing carry no diode, so release 2.0's setup
did not move, and the clock nets' diodes moved insertion and skew by 1 to
2 ps. On release 1.0's layout the diodes cost 9 ps of flat
setup (+0.215 to +0.206 ns in ``func``), and release 1.0's Liberty view at
the slow corner now reads -0.019 ns where it read -0.023 ns.

7 Releases 1.0 to 1.3 Again
===========================

Run 26, ``make signoff-releases`` from a clean checkout at 8037402 with
build/ linked to an empty folder, rebuilt releases 1.0 to 1.3 and gave
SIGNOFF PASS for ``compare_partition`` (29 checks),
``compare_partition_eco2`` (30), ``timing_unit`` (31), ``timing_unit_eco1``
(32), ``timing_unit_eco2`` (32) and ``timing_unit_eco3`` (32), each now with
its record compared, and exited 0 after 72 minutes. Every measurement of
the project's own passed on the four releases' layouts, the Liberty check at
all three corners included, but the listed spare distance of release 1.3's
top; ECO 1's 14 and ECO 3's 15 mutants were caught, and the wiring
comparison found the 21,791 nets outside ECO 3's list unchanged. The sign-off
command's lines read::

    SIGNOFF PASS compare_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS compare_partition_eco2: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS timing_unit: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS timing_unit_eco1: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS timing_unit_eco2: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS timing_unit_eco3: 32 passed; not applicable: rebuilt, faults

The layouts repeat those of runs 19 and 21. The flat figures moved only
where a critical net carries antenna diodes, as listed below in ns
(before: runs 14 to 21, without the diodes; after: run 26). The Liberty
differences of releases 1.1 to 1.3 in run 26 equal release 1.0's.

=======================================  ================  ================
Figure                                   Before            Run 26
=======================================  ================  ================
Release 1.0, flat setup, func and shift  +0.215, +1.613    +0.206, +1.598
Release 1.1, flat setup, func and shift  +0.092, +1.613    +0.092, +1.598
Release 1.2, flat setup, func and shift  +0.091, +1.613    +0.091, +1.598
Release 1.3, flat setup, func and shift  +0.089, +1.612    +0.089, +1.597
Releases 1.2 and 1.3, flat hold at ff    +0.052            +0.051
Release 1.3, flat hold at ss             +0.485            +0.483
Release 1.0, Liberty view at ss          -0.023, -0.009    -0.019, -0.007
(worst setup and hold difference)
Release 1.0, Liberty view at tt          not compared      -0.012, -0.004
Release 1.0, Liberty view at ff          -0.008, -0.003    -0.007, -0.003
=======================================  ================  ================
