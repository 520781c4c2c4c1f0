.. ============================================================================
.. v3.rst
.. Runs 27 onwards: release 3.0, the 120 MHz grade
.. ============================================================================

=================================================
Runs 27 Onwards: Release 3.0, the 120 MHz Grade
=================================================

1 Release 2.0 at 8.333 ns
=========================

Run 27 timed release 2.0's routed layout (run 25's build) flat at ss in func
with release 3.0's constraints, whose only change is the period of 8.333 ns
(``make v3-paths-baseline``, ``scripts/endpoint_report.tcl`` and
``scripts/path_groups.py``). 4,296 endpoints fail, worst -1.577 ns in the
partitions and -1.468 ns at the top, total -2,830.95 ns. Each endpoint is
counted in the first group whose rule it matches, as listed below.

=====================================================  =========  ==========  =========
Group                                                  Endpoints  Worst, ns   Total, ns
=====================================================  =========  ==========  =========
Compare cells' target and event data                   2,080      -1.577      -1,412.90
Event arbiter word and drop count                      164        -1.548      -145.72
Clock gate enables (GATE pins)                         354        -1.538      -317.73
Compare cells' phase, request, valid and chain         600        -1.503      -387.58
Queue table fields, pending bits and selection         594        -1.468      -293.10
Base pipeline window compares                          104        -1.427      -110.58
Host response word and ``host_rsp_data``               57         -1.413      -27.38
Partition channel output registers                     36         -1.260      -23.90
SRAM refill pins from the refill pick                  69         -1.181      -44.72
Crossbar slots from the select register                116        -0.880      -33.54
Other                                                  22         -0.866      -6.77
Host inputs                                            23         -0.801      -8.76
Request arbiter                                        56         -0.795      -15.70
P3 feedthrough to the top                              6          -0.325      -1.02
Host port read data into ``descriptor_read_data``      15         -0.280      -1.56
Total                                                  4,296      -1.577      -2,830.95
=====================================================  =========  ==========  =========

The worst path runs from the distribution register ``aligned_time_0[0]`` of
P1 to ``g_cell[9].u_cell.target[20]``: 0.738 ns from the clock to Q, 7.807 ns
of logic in 25 cells (1.265 ns of them buffers, the first three a fanout tree
of 28 loads), 0.060 ns of wire, with the target register's gated clock
0.934 ns ahead of the launch, 0.375 ns of it given back by the common path.
The cells are small (``fa_1``, ``o21ai_0``, ``nand2_1``), since release 2.0's
repair stopped at 10 ns. Every clock gate's clock pin arrives about 1.1 ns
before its registers' (4.504 against about 5.6 ns at a cell's event gate).

2 First Build at 8.333 ns
=========================

Run 28 built both levels from synthesis at 8.333 ns with release 2.0's RTL,
budgets, outline, tree options and flow (commit 1048c4e), to see what the
new period alone gives before any fix is chosen. Synthesis targets the
period from the constraints, and repair at every stage works to it.

==========================================  ===========  ===========
Figure                                      Release 2.0  Run 28
==========================================  ===========  ===========
Partition synthesis, cells                  18,943       19,920
Partition synthesis, area (um2)             174,800      177,202
Partition final cell area (um2)             239,937.6    241,387.8
Partition utilization                       60.9%        61.2%
Partition hold buffers                      445          760
Partition setup, own level (ns)             +0.090       -0.033
Top setup, own level (ns)                   +0.199       -0.306
Flat setup, ss func (ns), period            +0.090, 10   -0.260, 8.333
Flat setup endpoints below 0                0            76
Skew at ss (ns)                             0.610        0.630
Insertion delay at ss (ns)                  6.693        6.557
Partition power, sign-off workload (mW)     11.80        13.675
==========================================  ===========  ===========

The groups of section 1 are closed by synthesis and repair at the new period
alone, and 76 endpoints fail flat, in three groups:

- ``host_rsp_ready`` into the host interface's output gate enable
  (-0.260 ns) and into the event queues' counts (-0.175 ns). The input
  arrives 4.5 ns after the mean clock arrival, and the gate's own clock pin
  1 ns ahead of its registers.
- Reset recovery into the partitions (-0.188 ns): the partitions' ``rst_n``
  pins hung on the top's reset tree, whose fanout buffers took 2.6 ns to
  reach P3, and the partition's own distribution took 4.1 ns from its pin.
- The event feedthrough of the partition failed its own budget by 0.03 ns,
  through two hold buffers.

Below 0.6 ns of slack the closest groups were the SRAM refill address pins
(+0.022 ns), the event arbiter word (+0.022 ns), the host decode into the
queue table (+0.075 ns), the crossbar hold counter into the SRAM address
(+0.150 ns), the compare cells' target sums (+0.199 ns) and their control
registers (+0.253 ns).

Two checks failed besides timing. The partition's utilization, 61.2%, is
over the floorplan check's 61%, and its hold buffers, 760 of them and 1.93%
of its cell area, were next to the 2% limit. 598 of them were on
feedthroughs (417 on the return bus, 136 on the event bus and 45 on the
request bus), which release 2.0 had none of: release 2.0's feedthroughs had
0 ns of minimum delay at both ends, and at 8.333 ns repair sized them up for
setup until they were too fast for hold. Partition power on sign-off's
workload at 8.333 ns is 13.675 mW (``--only power``), 1.3 mW under the
goal, less than release 2.0's 11.80 mW scaled by the clock (14.16 mW)
because leakage does not scale.

3 Budgets, Reset and Clock Gates
================================

Run 29 changed the flow and constraints only, on release 2.0's RTL.

- Minimum delays of every bus input and feedthrough derived again from run
  28's tree (Partition Budgets and Bus Plan, section 2.7). The partition's
  hold buffers fell from 760 to 141, and none is on a feedthrough.
- The partitions' four ``rst_n`` pins get a driver of their own beside the
  top's reset logic, ahead of repair, which then buffers their net for
  distance. Reset recovery no longer fails flat.
- Each top clock gate moves to the centre of the clock pins that it drives
  after global placement. The top's own setup went from -0.422 to
  -0.148 ns with the same partition.

Flat setup came to -0.226 ns, all of it ``host_rsp_ready`` into the event
queue counts. The partition's utilization stayed over the band, at 61.4% and
61.9% in two builds whose synthesis differed only by the constraints.

The route stage showed why the area moved so much. At its start, on the
first global routes, the partition had 3,952 failing endpoints and -1.95 ns,
where the tree stage had ended at +0.378 ns, and repair there added 5.6% of
area. Placement's wire estimate (met2 and met3 at 0.082 fF/um) gave 1.5
times less capacitance than global routing on the same placement (median
over 7,355 nets), and 1.54 (median) to 1.85 (in total) times less than the
extracted routes. A build with the estimate scaled by 1.7 moved the repair
into placement (222,388 against 214,874 um2 placed) and ended at the same
area, 242,705 um2, and -0.023 ns, so it was set aside.

4 Outline
=========

Three builds at release 2.0's outline gave the partition 61.2%, 61.4% and
61.6% (241,388 to 242,705 um2 in a core of 394,181 um2). The outline was
therefore derived again by the specification's rules (Timing Unit
Specification, section 16), with the partition's growth from synthesis to
the routed database taken from release 3.0's own build, 17.5% without taps
(``partition_cell_growth`` 1.18 against release 1.0's 1.14). Run 30 (commit
78c62c2, release 2.0's RTL) built it.

======================  ========================  ========================
Figure                  Release 2.0               Run 30
======================  ========================  ========================
Partition die (um)      276.46 x 1496.00          283.36 x 1504.16
Partition area (um2)    413,584                   426,217
Die (um)                4032.36 x 1599.36         4053.98 x 1607.52
Die area, aspect        6.449 mm2, 2.52           6.517 mm2, 2.52
Partition utilization   60.9% (61.2% at 8.333)    60.1%
Top utilization         54.4%                     54.7%
Partition hold buffers  0.76%                     0.56%
Top hold buffers        1.13%                     0.44%
Flat setup, ss func     +0.090 ns at 10 ns        +0.029 ns
Flat hold, ff func      +0.101 ns                 +0.091 ns
Skew at ss              0.610 ns                  0.537 ns
Insertion delay at ss   6.693 ns                  5.842 ns
======================  ========================  ========================

Every pin keeps its edge and its order, and the floorplan check passed at
both levels (pin sides, keep-outs, macros, outline 2.522 within 2.45 to
2.55). The worst flat paths are now the SRAM read ports into the crossbar
slots (+0.029 ns) and into ``descriptor_read_data`` (+0.052 ns), and
``host_rsp_ready`` into the event queue counts (+0.071 ns).

5 RTL Changes
=============

Run 31 built release 3.0's RTL changes (``v3/*.patch`` after release 2.0's)
on run 30's flow. Every register that a port can observe takes the same
value in the same cycle as in release 2.0, no register is added, removed or
moved, and no stage is added on any path. Each change was measured by
synthesis at 8.333 ns and by placement, and the partition's over eight
placement seeds, because single placements of one netlist moved by about
0.1 ns in the partition and 0.3 to 0.5 ns on the top's long paths. The
changes are listed below with their effect where it was measured.

==============================  ==========================================  ==========================================
Change                          Cause                                       Measured
==============================  ==========================================  ==========================================
Compare cell: time compare on   Synthesis at ideal clocks built ripple      Gate enables at placement, mean of 8
the sign alone (31-bit          subtractors, and the half-turn tests        seeds: target +0.15 ns, event +0.08,
magnitude compare); half-turn   merged into full-adder rows of 0.9 ns       active +0.15, prefetch +0.01; event
tests on bits 14 to 8 for both                                              data +0.23
borrows of the low byte
Partition registers: read       An 8-way case and 14 status overrides       Payload to ``event_word`` at synthesis
data ORed in parallel           became a priority chain behind the decode   2.126 to 2.524 ns
Event arbiter: event word ORs   Read data and granted fields were chained   Drop count at placement +0.21 ns
read data and granted fields;   behind the read valid
clear chosen behind the adder
Round-robin arbiters: lowest    The mask test ran ahead of the priority     Slots to ``event_word`` at synthesis
masked and unmasked request     search                                      2.227 to 2.145 ns
side by side
Host interface output gate:     ``host_rsp_ready`` reached the gate's       Gate +1.62 ns flat; the ready select is
superset enable (a word to      enable, whose clock arrives 0.9 ns early    the last cell before D
send or to clear), exact load
at D
Event queue count: both counts  The pop from ``host_rsp_ready`` fed an      Count -0.175 to +0.244 ns flat
formed ahead, the pop selects   adder chain of five gates
Bank host port gates: enable    The held-write collision came 25 gates      Gates +1.89 ns flat
on any request to the bank,     deep from the bank grant into an early
exact chip select               gate
==============================  ==========================================  ==========================================

The four cell gates keep their exact enables. A superset with a hold
multiplexer would cost, at 120 MHz on the workload (71 fJ a flop clock
edge), 0.22 mW and 5,045 um2 at the target, 0.03 mW and 2,838 um2 at the
event slot, 0.22 mW and 10,247 um2 at the prefetched descriptor, and 5,360
um2 at the active descriptor, and up to 3.8 and 2.1 mW at the target and the
event slot with a turning crank, against about 0.8 mW to spare. The top's
output gate and bank host gates add clock edges only in stall cycles and in
writes held behind a refill read, neither of which the workload has. The
queue table's index gates and the refill pick gates stay exact: a superset
at the index gates needs 504 hold multiplexers (about 5,700 um2), and one at
the pick gates cost the pick register 0.8 ns at the tree stage.

Tried and set aside: one shared target adder in the compare cell (14,000
um2 less at synthesis, 0.07 ns, but global routing failed at every seed
tried, with up to 165 overflowed edges), the zero-duration increment folded
into the adder's low bit (failed routing at one seed of two), explicit
prefix adders (synthesis rebuilt them as ripple chains), the refill address
formed for all 16 request patterns (+0.24 ns at synthesis, -0.38 ns at one
placement), the queue table read cell first and the crossbar's run bit read
by index (no gain). Synthesis area grew by 0.6% in the partition (177,202 to
178,221 um2) and 1.0% at the top (139,970 to 141,342 um2).

6 Host Pins
===========

With the top's RTL changes, the host outputs failed flat in three of four
layouts (down to -0.215 ns): the response registers lay 1.8 mm from their
west-edge pins, behind 2.3 ns of buffers, where release 2.0's layout had one
``clkbuf_8``. The flow now moves each host output register beside its pin
after global placement, with the gate at its D that takes
``host_rsp_ready``'s select, and the cells within three stages of
``host_rsp_ready`` and ``host_cmd_valid`` with the registers that they
reach. Run 31 then gave the results below, with the partition's own final
setup at +0.077 ns and the top's at +0.038 ns.

=====================  ============  ============
Figure                 Run 30        Run 31
=====================  ============  ============
Flat setup, ss func    +0.029 ns     +0.038 ns
Flat hold, ff func     +0.091 ns     +0.092 ns
Skew at ss             0.537 ns      0.661 ns
Insertion delay, ss    5.842 ns      6.272 ns
Partition utilization  60.1%         58.2%
Top utilization        54.7%         54.8%
Partition hold share   0.56%         0.11%
Top hold share         0.44%         0.36%
=====================  ============  ============

The partition's outline follows its synthesized area, so run 31's is
derived from the changed RTL: the partition's die is 285.20 x 1506.88 um
(429,762 um2) and the top's 4065.48 x 1610.24 um (6.546 mm2, aspect 2.52). The worst flat paths of run 31 run from the
event queue's count into the response word (+0.038 ns), from the SRAM read
port into the crossbar slots (+0.101 ns) and from the header into
``host_cmd_ready`` (+0.101 ns).
