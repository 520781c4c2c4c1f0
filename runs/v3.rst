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

Paths at the First Placement, Run 34
------------------------------------

Run 34 made the path table at the first build's placement, which run 28 had
read only from the stage reports: ``make v3-paths STAGE=place
V3_PATCHES=v3/clock.patch NEAR_SLACK=1.5`` on a checkout of commit e73bb03,
which builds release 2.0's RTL and flow at 8.333 ns to placement at both
levels (the top's placement needs the partition's views, so the partition
was routed too) and times them flat at ss in func with ideal clocks and
the placer's wire estimate. No endpoint fails there: the worst passes by
+0.661 ns. The 2,325 endpoints within 1.5 ns of failing fall into the
groups below.

=======================================================  =========  ==========
Group, within 1.5 ns of failing                          Endpoints  Worst, ns
=======================================================  =========  ==========
Compare cells' target and event data                     1,088      +0.661
Event arbiter word and drop count                        116        +0.728
Compare cells' phase, request, valid and chain           524        +0.756
Other (SRAM refill port into the crossbar slots)         267        +0.822
Host inputs (``host_rsp_ready`` into the queue counts)   30         +0.833
Host port read data into ``descriptor_read_data``        61         +0.872
Base pipeline window compares                            104        +0.875
Queue table fields, pending bits and selection           32         +0.948
Host response word and ``host_rsp_data``                 10         +1.106
SRAM refill pins from the refill pick                    25         +1.140
Clock gate enables (GATE pins)                           64         +1.291
Crossbar slots from the select register                  2          +1.356
P3 feedthrough to the top                                2          +1.480
All                                                      2,325      +0.661
=======================================================  =========  ==========

The order of the groups is section 1's, but every group passes at
placement by at least 0.66 ns. The tree and the routes took that margin
and more: the clock gate enables, which pass by 1.29 ns here with ideal
clocks, failed by 1.54 ns on release 2.0's routed layout, where each gate's
clock pin arrives about 1.1 ns ahead of its registers, and the wire
estimate gives about 1.5 times less capacitance than the global routes
(section 3). The fixes of sections 3 and 5 were therefore chosen from the
routed figures of runs 27 and 28 and the synthesis table, with this table
showing which logic depths stand closest once the clock is ideal: the
compare cells' sums (23 cells, 6.13 ns of logic), the event arbiter's drop
count and the compare cells' phase, which section 5 shortened.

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

7 Sign-Off, Runs 32, 33 and 36 to 38
====================================

Run 32 is ``make signoff V3_SIGNOFF_FLAGS=--record`` from a clean checkout
of commit 729356e with build/ on an empty folder: both levels of release 3.0
and of release 2.0 from clean to GDS, release 3.0's hand-off views, the
sign-off command on release 3.0's partition and then on its top beside the
project's measurements, the mutants and the base change runs. It is release
3.0's first sign-off run, so it recorded the figures in runs/signoff.csv
(``--record``), and later runs compare with them. The layouts are run 31's,
stage for stage: the flow repeats exactly at the same thread counts.

The sign-off command gave SIGNOFF PASS for ``compare_partition_v3`` (28
checks) and for every check of ``timing_unit_v3`` that had finished (27,
among them slack, electrical, clocks, power, IR drop, routing, DRC, LVS,
equivalence, the bench and coverage); its mutant check, the last, was still
running when this record was written, so the top's verdict and the records
that it writes are open. The partition's figures are setup +0.236 ns and
hold +0.102 ns across corners and modes, 13.343 mW on the workload run, IR
drop 0.065%, 232,156 um2 of cells and 1,328,246 um of wire. The top's IR drop is 0.45% on VPWR and 0.43% on VGND
(sign-off's IR logs); its power figure is written only at the run's end, and
the project's own computation of sign-off's workload on run 32's netlists
(``make engine-power``, the engine power record) gives 143.79 mW against
the 165 mW goal.

The project's measurements passed but two, which both compared release 3.0
with release 2.0's plan rather than its own:

- The budget check's bus plan held release 2.0's outline and pin places
  (``FAIL outline 285.20 x 1506.88 um, plan 276.46 x 1496.00 um``, 928 bus
  pins off). The bus plan script now writes release 3.0's figures into its
  copy of the budget document (``v3/bus_plan.patch``), and the check passed
  on run 32's layout: outline, 928 bus pins, 16 channel pins, 9 control
  pins, stations and the budgets of both modes.
- The release comparison failed on every place that the new outline moves.
  With ``--new-outline`` it reports the outline, places, supply wiring and
  abstract shapes and checks the rest, and on run 32's layouts it passed at
  both levels: 955 and 160 pins with their layers and shape sizes, the
  signal pins' order on every edge, and the 12 macros' masters and
  orientations. Compared with the top's DEF, the partition fails it.

The measurements that passed in the run are listed below.

=============================  ==========================================
Measurement                    Run 32
=============================  ==========================================
Flat setup, ss, func / shift   +0.038 / +1.091 ns, 0 endpoints below 0
Flat setup, ff, func / shift   +2.375 / +3.033 ns
Flat hold, ff / ss             +0.092 / +0.483 ns
Drivers without parasitics     2,856, none on a timed path
Insertion delay, ss / ff       6.272 / 2.311 ns
Skew, ss / ff                  0.661 / 0.207 ns
Hold buffers                   0.11% partition, 0.36% top
Utilization                    58.2% partition, 54.8% top
Floorplan checks               7 and 8 passed at the two levels
Gate-level latency             6 cycles at all 56 compare registers,
                               refill 7 cycles in every partition
Four-state reset               0 of 400 samples with an unknown control
                               output
Liberty view against flat      ss -0.027 / -0.017 ns, tt -0.017 /
                               -0.009 ns, ff -0.008 / -0.005 ns (setup /
                               hold)
Input hold                     every partition input, flat at each copy
                               and alone
Spare distance                 worst 141.2 um partition, 148.9 um top
Scan shift                     2 and 10 chains, 9,430 cycles
Equivalence                    both final netlists EQUIVALENT to release
                               3.0's RTL
Mutants                        116: 102 caught, 14 equivalent
Base change runs               RTL and routed netlists
=============================  ==========================================

Release 3.0's RTL was proved equal to release 2.0's (``make v3-rtl-equiv``,
Yosys, register by register with every clock gate taken as the load enable
of its registers and scan_en at 0): 4,234 points in the partition and 5,192
at the top, none open. The two mutants of the partition's drop count clear
were added after run 32, and ``make v3-mutants`` on commit 0947819 gave
118 mutants, 104 caught and 14 equivalent, none surviving, in 507 s with 2 jobs.

The partition's feed points for the IR check, written again from run 32's
routed top and partition (``scripts/partition_feeds.py``), are release
2.0's, point for point, since the met5 straps cross the partition at the
same offsets.

7.1 Sign-Off, Run 33
--------------------

Run 33 is ``make signoff V3_SIGNOFF_TOP_FLAGS=--record`` from a clean
checkout of commit 4373bbe with build/ on an empty folder, which is release
3.0's release commit. The partition's run compared its figures with run
32's record, and the top's, whose run 32 had not ended, recorded its
figures in runs/signoff.csv. It exited 0 after 2 h 16 min.

- ``compare_partition_v3``: SIGNOFF PASS, 29 checks passed (frozen,
  macros, rebuilt, levels and faults not applicable), the record's 16
  figures within 2% of run 32's: setup +0.236 ns, hold +0.102 ns, 13.343 mW,
  232,160 um2 of cells, 1,328,200 um of wire.
- ``timing_unit_v3``: SIGNOFF PASS, 30 checks passed (frozen, rebuilt,
  faults and record not applicable; record wrote 15 figures): setup
  +0.038 ns, hold +0.092 ns, 143.55 mW on the workload run with each
  partition at its own run's figure and each SRAM at the grade's 7.2 mW,
  12,485 synthesized cells besides the 12 macros, 228,500 um2 of cells,
  2,391,600 um of wire, die 6.546 mm2. Coverage reached 99.3% of lines and
  98.7% of branches by the main bench alone. The mutant check took
  6,831 s: the corner bench's stall run, which waits out the 2^24 - 1
  cycle timeout, takes 31 minutes on release 3.0's RTL, and it ran twice
  unmutated and then once under each of the ten mutants that no shorter
  run caught. Four of those are caught by it and six survive, three of the
  30 drawn over all modules and three of the 20 in control logic (listed
  in the sign-off log). 26 of the 30 are caught by the main bench alone
  (86.7%), which is the release bar.
- The project's measurements all passed in the run, with the figures of
  run 32 (section 7) to the last digit: the flow repeats exactly at the
  same thread counts. The budget check with release 3.0's bus plan and the
  comparison with release 2.0 with ``--new-outline`` passed in the run this
  time. ``make v3-mutants``: 118 mutants, 104 caught, 14 equivalent. The
  base change runs passed on the RTL and on the routed netlists
  (``time_carry`` 16,973,580 cycles).

Release 3.0's RTL simulates the stall run at about 8,900 cycles a second
in the sign-off command's bench, against about 50,000 for release 1.0's;
release 2.0's main bench runs at about 10,000. The cause is most likely
release 2.0's 803 clock gates (155 in each partition and 183 at the top),
each of which gives the simulator a clock of its own; it was not
profiled. The stall run's 16.8 million cycles therefore set the top's
sign-off time.

The sign-off command's last lines in run 33 read::

    figures: bench_cycles=4296 bench_refill_rate=1 synth_cells=20017 ... power_mw=13.343 period_ns=8.333 setup_slack_ns=0.23571 hold_slack_ns=0.10205 ...
    SIGNOFF PASS compare_partition_v3: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles=4296 bench_refill_rate=1 synth_cells=12485 ... power_mw=143.55 period_ns=8.333 setup_slack_ns=0.037785 hold_slack_ns=0.092335 ...
    SIGNOFF PASS timing_unit_v3: 30 passed; not applicable: frozen, rebuilt, faults, record

Release 2.0's layouts, which run 33 built beside release 3.0's for the
comparison, have final DEFs byte for byte equal to run 25's at both levels.

7.2 Release Runs, Run 36
------------------------

Run 36 ran ``signoff run --release`` on run 33's build, the partition and
then the top, each with its own ``--out`` (build/signoff/release_NAME), so
that run 33's reports stay; the top's levels check reads the partition's
report of run 33. The release bars leave the corner bench out, so the
mutant check counts the main bench alone.

- ``compare_partition_v3 --release``: SIGNOFF PASS, 29 checks passed, the
  record's 16 figures within 2% of run 33's; mutants: 3 survivors, the
  same as in run 33.
- ``timing_unit_v3 --release``: SIGNOFF PASS, 31 checks passed, the
  record's 17 figures within 2% of run 33's; mutants: 4 of the 30 drawn
  over all modules and 4 of the 20 in control logic survive the main
  bench (26 and 16 caught, against bars of 26 and 14), among them the
  carry into the time base's top byte and the compare cells' sign compare,
  which only the corner bench or a long count reaches. DRC took 1,374 s.

The last lines read::

    SIGNOFF PASS compare_partition_v3: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS timing_unit_v3: 31 passed; not applicable: frozen, rebuilt, faults

7.3 Runs for the Sign-Off Survivors
-----------------------------------

Eight of the mutants that the sign-off command drew for the top survived
the benches it counts: six in run 33 and two more in the release run,
which leaves the corner bench out. Each now has a mutant of its own in
``v3/mutants`` and a run that catches it, or a reason why no port can tell
it from the design (``equivalent.txt``). A patch faults every instance of
its module, unless the module knows its instance (``partition_index``), in
which case it faults the instance that the sign-off command drew.

===========================================  ================================  ==============================
Sign-off survivor                            Mutant in ``v3/mutants``          Run, verdict
===========================================  ================================  ==============================
``compare_value[31] ^ target[31]`` stuck at  ``time_reached_sign_low``, every  ``wrap:half_range`` (new time
0 in ``time_reached`` (two draws)            cell                              wrap testbench), caught
Partition 1's time 0 lane 3 loads only on    ``distribution_time_0_lane_3_``   ``change:time_carry``, caught
refresh                                      ``refresh_only``, partition 1     at the carry into byte 3
``time_0_carry[3]`` stuck at 0               ``time_0_byte_3_carry_low``       ``change:time_carry``, caught
``event_kind[1]`` stuck at 0                 ``event_kind_1_low``, every cell  ``kind:missed_start`` (new
                                                                               event kind testbench), caught
Partition 0's reset register never reset     ``partition_reset_dropped``,      equivalent, with its reason
                                             partition 0
Queue 77's ``run_bit`` stuck at 0 (release   ``restart_run_low``, queue 77     ``corner:run_set``, caught
run only)
``period_count[1]`` inverted while held      ``period_hold_inverted``          ``long:stall``, caught
(release run only)
===========================================  ================================  ==============================

The time wrap testbench places start times half the time range away from
the time bases, which the sign rule of the Timing Unit Interface
Specification, section 6.2, decides: starts 2^31 ticks ahead must never
rise, and starts 2^31 + 1000 and chained offsets 2^31 + 100 behind must
rise on time, in all 56 cells on both time bases. The time bases count
from reset and cannot be written, so no short run brings them near 2^31
itself. The event kind testbench makes every cell of every partition report
one missed start (kind 2, the only kind with bit 1 set), which the host
reads and checks. ``long:stall`` is the corner testbench's stall run with
the behavioural clock gate cell of the base change runs, which takes it
from over ten minutes to half a minute. The reset register's reason rests
on the reset sequence and a comparison of every signal of partition 0 from
unknown and three random start states, not on a proof.

``make v3-mutants`` at commit c2a99f8 gives 125 mutants, 110 caught and 15
equivalent, none surviving, in 483 s with 4 jobs.

7.4 Earlier Releases, Runs 37 and 38
------------------------------------

Run 37 is ``make signoff-releases`` from a clean checkout of commit
49a7fd3 with build/ on an empty folder: releases 1.0 to 1.3 at both levels
from clean to GDS and their sign-off, 1 h 47 min. Both partitions and three
of the four tops gave SIGNOFF PASS (``compare_partition`` 29 checks,
``compare_partition_eco2`` 30, ``timing_unit`` 31, ``timing_unit_eco2`` 32,
``timing_unit_eco3`` 32), and every measurement of releases 1.2 and 1.3,
ECO 3's mutants and the earlier releases' checks passed. ``timing_unit_eco1``
failed its routing check alone, because the check's router was killed for
memory (``openroad exited with -9``; the kernel's log shows the out-of-memory
kill of a 9.7 GB router at that time): the four top sign-offs ran at once,
each process holding about 6 GB beside its routing check's router. The
target now signs off the tops two at a time (``SIGNOFF_TOP_JOBS``), which
was not run in full this session.

Run 38 ran ``signoff run signoff/timing_unit_eco1.toml`` again on run 37's
build, alone apart from a run of the test command: SIGNOFF PASS, 32 checks
passed (rebuilt and faults not applicable), the routing check among them,
and the record's 17 figures within 2% of release 1.1's. With run 37, every
configuration of releases 1.0 to 1.3 passed on that build.

8 Paths After
=============

Run 32's layouts, timed flat as in section 1 (``scripts/endpoint_report.tcl``
with ``NEAR_SLACK`` at 0.6 ns), have no failing endpoint. The closest
endpoint of each group is listed below, beside section 1's worst.

=====================================================  ===========  ===========
Group                                                  Run 27, ns   Run 32, ns
=====================================================  ===========  ===========
Host response word and ``host_rsp_data``               -1.413       +0.038
SRAM read ports into the crossbar (in Other)           +0.09        +0.101
Queue table fields, pending bits and selection         -1.468       +0.150
Clock gate enables                                     -1.538       +0.175
Host inputs                                            -0.801       +0.176
SRAM refill pins from the refill pick                  -1.181       +0.227
Event arbiter word and drop count                      -1.548       +0.236
Compare cells' target and event data                   -1.577       +0.287
Compare cells' phase, request, valid and chain         -1.503       +0.294
Base pipeline window compares                          -1.427       +0.311
Host port read data into ``descriptor_read_data``      -0.280       +0.423
Partition channel output registers                     -1.260       +0.444
Crossbar slots from the select register                -0.880       +0.444
P3 feedthrough to the top                              -0.325       +0.508
Reset recovery                                                      +0.530
Request arbiter                                        -0.795       +0.543
=====================================================  ===========  ===========

The worst path, +0.038 ns, runs from an event queue's count through the
event select into a response word register beside its west pin: 1.8 mm of
wire back from the host interface. From the registers beside their pins
the host outputs pass by 0.317 ns and more (``host_rsp_data[13]``), where
release 2.0's layout at 8.333 ns failed 15 of them by up to 0.762 ns, and
the channel outputs by 1.147 ns and more.

8.1 SRAM Port Gates Merged, Run 35
----------------------------------

Each bank's two words share their port enables, so release 3.0's top still
has two gates for each port of each bank: eight pairs of gates with one
enable. Run 35 merged them in a development build:
``v3/proposed/sram_gates.patch`` moves the host and refill gates from
``descriptor_ram`` into ``descriptor_store``, one for each port of each
bank, clocking both words, with the same enables. It is built by ``make v3
measure-v3 V3_PATCHES="$(ls v3/*.patch) v3/proposed/sram_gates.patch"``
(the partition is unchanged), and its top power was read by the sign-off
command's power check alone (``--only power``).

=========================================  ===========  ===========
Figure (top, flat at ss unless stated)     Run 33       Run 35
=========================================  ===========  ===========
Clock gates at the top                     183          175
Clock buffers and inverters at the top     930          778
Skew, ss / ff (ns)                         0.661/0.207  0.497/0.159
Insertion delay, ss / ff (ns)              6.272/2.311  6.396/2.348
Flat setup, func / shift (ns)              +0.038       +0.019 /
                                           / +1.091     +1.483
Flat hold, ff / ss (ns)                    +0.092       +0.090 /
                                           / +0.483     +0.483
Top cell area (um2)                        278,052.9    275,665.6
Top die (um)                               4065.48 x    4064.56 x
                                           1610.24      1610.24
Top cells' power, sign-off workload (mW)   32.571       31.988
of it clock tree and gates (mW)            7.695        7.131
Liberty view against flat, ff              passed       failed: hold
                                                        +0.015 ns at
                                                        one host input
=========================================  ===========  ===========

The merge takes 152 clock cells and 0.56 mW out of the top and brings the
skew from 0.661 to 0.497 ns, but it loses 0.019 ns of flat setup, moves
the outline by 0.92 um (the outline follows the synthesized area), and the
Liberty check at ff fails at one host input, ``host_cmd_data[24]``, whose
hold the view reads 0.015 ns better than flat timing (-1.831 against
-1.846 ns), over the check's tolerance of 0.015 ns.
It is not in release 3.0: it needs its own enable mutants (three of
``v3/mutants`` patch the gates in ``descriptor_ram``), the equivalence of
its RTL with release 2.0's, the Liberty check closed and a whole sign-off,
which this session's runs could not hold beside run 33's.

9 Release 2.0 and Release 3.0
=============================

The figures of the two releases are listed below (release 2.0 from run 25,
release 3.0 from run 32). Per-level slacks are sign-off's for the
partition and the flow's final report for the top.

======================================  ===================  ===================
Figure                                  Release 2.0          Release 3.0
======================================  ===================  ===================
Clock, func                             10 ns                8.333 ns
Flat setup, ss, func / shift            +0.090 / +1.553 ns   +0.038 / +1.091 ns
Flat setup, ff, func / shift            not recorded         +2.375 / +3.033 ns
Flat hold, ff / ss                      +0.101 / +0.477 ns   +0.092 / +0.483 ns
Partition setup, ss / tt / ff, func     +0.091 / +0.941 /    +0.236 / +0.751 /
                                        +1.140 ns            +0.907 ns
Partition hold, ff / tt / ss            +0.101 / +0.148 /    +0.102 / +0.198 /
                                        +0.208 ns            +0.223 ns
Top setup / hold, flow                  +0.199 / +0.129 ns   +0.038 / +0.092 ns
Insertion delay, ss / ff                6.693 / 2.460 ns     6.272 / 2.311 ns
Skew, ss / ff                           0.610 / 0.210 ns     0.661 / 0.207 ns
Partition clock skew, sign-off          0.562 ns             0.406 ns
Partition clock cells                   738                  695
Clock gates, partition / top            155 / 183            155 / 183
Partition flops                         3,790                3,792
Partition cell area                     239,938 um2          238,718 um2
 of which registers and gates           105,256 um2          105,279 um2
 logic from synthesis                   101,321 um2          103,209 um2
 repair buffers                         17,043 um2           16,535 um2
 clock tree                             6,559 um2            5,857 um2
 hold buffers                           1,764 um2            249 um2
Top cell area                           264,081 um2          278,053 um2
Hold share, partition / top             0.76% / 1.13%        0.11% / 0.36%
Utilization, partition / top            60.9% / 54.4%        58.2% / 54.8%
Partition wire length                   1,475,556 um         1,328,246 um
IR drop, partition / top                0.05% / 0.37%        0.07% / 0.45%
Partition power, workload               11.80 mW             13.34 mW
 registers / clock / logic              4.46 / 5.17 / 2.17   5.35 / 5.50 / 2.49
Top power, workload                     120.65 mW            143.79 mW (own
                                                             computation)
Power with the crank turning,           9.45 / 94.68 mW      10.69 / 112.38 mW
partition / top
======================================  ===================  ===================

The partition's power by unit (``scripts/power_table.py`` on sign-off's
table) is listed below, in mW.

=====================  ===========  ===========
Unit                   Release 2.0  Release 3.0
=====================  ===========  ===========
Compare cells (14)     4.871        6.003
Base pipeline          3.503        3.834
Clock trunk            1.635        1.552
Event arbiter          0.572        0.618
Return decoder         0.484        0.564
Port buffers           0.156        0.349
Request arbiter        0.185        0.195
Channel output         0.155        0.145
Registers              0.033        0.045
Fill, taps and diodes  0.205        0.040
Total                  11.799       13.343
=====================  ===========  ===========

10 Not Run
==========

- Run 32's top sign-off had not ended when the session stopped; run 33
  signed off both levels again from a clean checkout (section 7.1).
- ``make signoff-v2`` was not run from a clean checkout after release
  3.0's changes. Release 2.0's RTL, constraints, flow and patches are
  unchanged since run 25, and run 33 rebuilt its layouts with final DEFs
  byte for byte equal to run 25's.
- ``make signoff-releases`` with the tops two at a time was not run in full;
  run 37 ran it with the four at once (section 7.4).
- The path table at the first build's placement (section 2, run 34) was made
  after the fixes had been chosen, from a rebuild of that first build; the
  fixes were chosen from the synthesis and routed tables.
- The clock gates that share an enable (the low and high word's SRAM port
  gates of each bank, eight pairs) are not merged in release 3.0. Run 35
  merged them in a development build (section 8.1); its mutants,
  equivalence and sign-off were not run.
- The feedthroughs were recovered without wider met3 wires, whose RC delay
  over a partition is about 1 ps.
- Power with a turning crank was measured on a 12-tooth window, not a whole
  engine cycle.
