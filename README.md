# Crank-Angle Timing Unit

The timing unit is the crank-angle injection and ignition timer of a
powertrain microcontroller. It turns a 60-2 crank wheel and two cam inputs
into engine angle, and drives 64 injector and ignition channels from queues
of pulse descriptors that a host loads over a 32-bit command stream. It is
built in sky130hd at 100 MHz and hardened as two levels: the top level
`timing_unit`, with the angle generator, the descriptor store in eight SRAMs,
the bank crossbar and the host interface, and four copies of the partition
`compare_partition`, each with 14 compare cells and 16 channels.

![Top level, routed](doc/images/timing_unit_v2.png)

The picture shows the routed top level of release 2.0: the SRAM block at the
west end and the four partitions in a row to the east (drawn by
`make doc-picture-v2` from run 23).

## Releases

Five releases stand. Release 1.1 differs from release 1.0 by ECO 1 alone,
release 1.2 from release 1.1 by ECO 2 alone, and release 1.3 from release
1.2 by ECO 3 alone. Release 2.0 is a new implementation of both levels from
release 1.3's function, a drop-in for it.

| Release | Change | Commit | Figures from |
|---|---|---|---|
| 1.0 | first release | 7304f22 | run 14, repeated by run 15 |
| 1.1 | ECO 1: a restarted queue begins at its first entry | 21dce02 | run 16, repeated by run 17 |
| 1.2 | ECO 2: spare cells at both levels | 049f7b4 | run 18, repeated by run 19 |
| 1.3 | ECO 3: `STATUS` bit 3 holds a loss of synchronization, made in metal on the spares | f535456 | run 20, repeated by run 21 |
| 2.0 | power recovery: clock gates and trees built for power, same function, outline and pins | 8037402 | run 23, repeated by runs 24 and 25 |

Release 2.0 takes 120.65 mW on sign-off's workload run at the typical
corner, against release 1.3's 195.19 mW, and each partition 11.80 mW
against 20.34 mW (goals 165 and 15.0 mW). The changes are patches in
[v2/](v2), applied after eco/eco1's and eco/eco3's to a copy of the sources
in build/v2/source, whose own make builds both levels in build/v2
(`make v2`). Clock gates through the `clock_gate` wrapper, each transparent
while `scan_en` is 1, hold 183 register groups at the top and 155 in each
partition, and every enable covers every write condition of its group. The
generator's time bases are gated by byte lanes on their carries, and every
other register that holds a base loads where it changes. Each SRAM port's
clock is gated by its chip select, because the SRAM view charges every edge
whether the port is selected or not. The partition's tree clusters up to
40 sinks within 150 um, and the top builds a tree under each gate before
its own, which balances the time behind the gates. The outline, pins, pin
order, macro places and power grid are release 1.3's, which
`make v2-check-release` compares in the DEF and LEF of both levels. The
partition's bus input budget was derived again from release 2.0's tree
(0.20 ns). The locked testbench passes unchanged; new runs of the base
change testbench (offset write, resynchronization, every carry of both
time bases, window write, generator disable) cover the faults that gating
can add, and 104 mutants of every gate and lane enable are run, 94 caught
and 10 listed as equivalent with their reasons. The record is [runs/v2.rst](runs/v2.rst) (Timing
Unit Specification, section 15).

Release 2.0 is signed off. It is commit 8037402, whose design sources and
layout scripts and settings are those of fdfbc26. The two commits after
fdfbc26 make the measured netlists keep the antenna diodes and compare the
top's Liberty view at the typical corner too, and the later commits add
only documents and run records. Run 25, `make signoff` from a clean
checkout of 8037402 with `build/` linked to an empty folder, built release
2.0 and release 1.3's layouts and gave SIGNOFF PASS for
`compare_partition_v2` (29 checks) and for `timing_unit_v2` (31 checks),
each comparing its figures with those recorded from run 23, with every
measurement of the project's own passed: flat timing in both modes at both
corners, insertion delay and skew, hold share, utilization, budgets and bus
plan, gate-level latency, the four-state reset check, the top's Liberty
view against flat timing at all three corners, hold at every partition
input, spare distance, scan shift through all ten chains, equivalence of
both final netlists with release 2.0's RTL, the comparison with release
1.3, the mutants (94 caught, 10 equivalent) and the base change runs on the
RTL and the routed netlists; exit 0 in 99 minutes. Run 24, the same
at fdfbc26, had failed only the Liberty check at the slow corner, whose
view read 0.052 ns late at bit 12 of each partition's channels, because the
project's flat timing left out the three antenna diodes on that bit's last
net, which the view and sign-off count ([runs/v2.rst](runs/v2.rst), section
6). The release runs of the sign-off command gave SIGNOFF PASS for
`compare_partition_v2` (29 checks) and `timing_unit_v2` (31 checks, the
main testbench alone meeting the mutant bars) on run 23's build, and again
on run 25's, in 25 minutes for both. A clean-clone run of the test command with an
empty HOME at 90b5b1e, which adds only documents to 8037402, passed in 27.7
minutes.

Releases 1.0 to 1.3 are signed off again by `make signoff-releases`. Run
26, from a clean checkout of 8037402 with `build/` linked to an empty
folder, rebuilt the four releases and gave SIGNOFF PASS for
`compare_partition` (29 checks), `compare_partition_eco2` (30),
`timing_unit` (31), `timing_unit_eco1` (32), `timing_unit_eco2` (32) and
`timing_unit_eco3` (32), each with its record compared, with every
measurement of the project's own passed on the four releases but the listed
spare distance of release 1.3's top, ECO 1's 14 and ECO 3's 15 mutants
caught, exit 0 in 72 minutes. Its layouts repeat runs 19 and 21. With the
antenna diodes counted, release 1.0's flat setup reads +0.206 ns in `func`
and +1.598 ns in `shift` (run 14: +0.215 and +1.613 ns), releases 1.1 to
1.3 keep their `func` setup, and hold at the fast corner of releases 1.2
and 1.3 reads +0.051 ns ([runs/v2.rst](runs/v2.rst), section 7).

Release 1.3 adds `STATUS` bit 3, `sync_lost`, which holds a loss of
synchronization until the host reads `STATUS`, so that a loss that the
generator regains between two reads is still seen; a read of `STATUS`
returns and clears it in one cycle (Timing Unit Interface Specification,
sections 8.1 and 10). The fix is made in metal alone on 13 of release
1.2's spares in five groups at the top, by
[flow/timing_unit/eco3.tcl](flow/timing_unit/eco3.tcl) on release 1.2's
routed top: no cell is added, removed, moved or resized, fill included, and
only the 28 nets whose pins change are routed while every other net's
wiring is held (Timing Unit Specification, section 14). Two spare inverter
pairs carry the fall and the select across the 400 um between the
generator's side and the response word's. The spare
flip-flop takes an ungated clock leaf chosen by arrival, the control
registers' reset, and a place on scan chain 1 through the group's
multiplexer. The RTL, reference model, testbench and mutant patches are in
[eco/eco3/](eco/eco3), applied after ECO 1's to a copy, and the patched RTL
is synthesized anew as the reference of equivalence. The sign-off
configuration [signoff/timing_unit_eco3.toml](signoff/timing_unit_eco3.toml)
includes the top's locked limits, keeps ports, pins, pin order, outline,
placement, clock tree (the flag flip-flop excepted) and base layers of
release 1.2, holds via4 and met5, and bounds cells added, removed, moved
and resized at 0 and nets rerouted at 28. The partition is release 1.2's.
The record is [runs/eco3.rst](runs/eco3.rst), and the picture of the
spares used is [doc/images/timing_unit_eco3.png](doc/images/timing_unit_eco3.png).

Release 1.3 is signed off. It is commit f535456. Run 21, `make signoff`
from a clean checkout of that commit with `build/` linked to an empty
folder, rebuilt releases 1.0 to 1.2 and then ECO 3, and gave SIGNOFF PASS
for `compare_partition` (29 checks), `compare_partition_eco2` (29),
`timing_unit` (31), `timing_unit_eco1` (32), `timing_unit_eco2` (32) and
`timing_unit_eco3` (31, the partition's run included), with every
measurement of the project's own passed on all four releases' layouts but
the spare distance of release 1.3's top, which is listed as open, the 15
mutants of the flag's logic and the 14 of ECO 1's restart logic caught,
exit 0 in 72.8 minutes (build 12, partitions 6, tops beside the
measurements 55). It repeated run 20's figures, ECO 3's development build,
and releases 1.0 to 1.2 repeated run 19's, besides the hold share that now
counts ECO 2's two P0 delay cells (0.86% at the top of release 1.2). The
frozen check kept ports, pins, pin order, outline, placement, clock tree
(the flag excepted), base layers, via4 and met5, with no cell added,
removed, moved or resized and 28 nets rerouted. The sign-off command's
release run on run 21's build gave SIGNOFF PASS for `timing_unit_eco3` (32
checks, the main testbench alone catching 28 of 30 drawn mutants and 19 of
20 control mutants, the same survivors as releases 1.1 and 1.2). One item is
listed as open, the project's own: after the fix, 350 of the top's 3,382
registers lie beyond 150 um of a spare group whose cells are all unused
(worst 230.4 um), in [signoff/pending](signoff/pending) as
`spare_distance_timing_unit`. A clean-clone run of the test command at the
same commit passed in 31 minutes.

Release 1.2 adds groups of spare cells at both levels, so that a later fix
can be made in the metal layers alone, and changes no function (Timing
Unit Specification, section 13). Each group holds a tie cell, a flip-flop
with reset, a multiplexer, two inverters, NAND2, NOR2, an AND-OR and an
XOR (71.3 um2), every input tied low and every output open. The groups sit
on a grid that puts every register within 150 um of one: 18 in the
partition (worst register 145.9 um from its group) and 192 at the top
(149.0 um). The partition's room came from 181 of its hold buffers behind
the registered bus inputs, whose minimum input delay rises from 0 to
0.25 ns (Partition Budgets and Bus Plan, section 2.5); the top gives two
P0 inputs a delay cell. The ECO is two scripts on the released databases,
[flow/compare_partition/eco2.tcl](flow/compare_partition/eco2.tcl) and
[flow/timing_unit/eco2.tcl](flow/timing_unit/eco2.tcl), with the
constraint patch in [eco/eco2/](eco/eco2), and is built by `make eco2` in
build/eco2. Its sign-off configurations
[signoff/compare_partition_eco2.toml](signoff/compare_partition_eco2.toml)
and [signoff/timing_unit_eco2.toml](signoff/timing_unit_eco2.toml) include
the locked limits and keep ports, pins, pin order, outline, clock tree and
placement of the released databases. The record is
[runs/eco2.rst](runs/eco2.rst), and the pictures of the groups are
[doc/images/timing_unit_eco2.png](doc/images/timing_unit_eco2.png) and
[doc/images/compare_partition_eco2.png](doc/images/compare_partition_eco2.png).

Release 1.2 is signed off. It is commit 049f7b4. Run 19, `make signoff`
from a clean checkout of that commit with `build/` linked to an empty
folder, rebuilt releases 1.0 and 1.1 and then ECO 2 at both levels, and gave
SIGNOFF PASS for `compare_partition` (29 checks), `compare_partition_eco2`
(29), `timing_unit` (31), `timing_unit_eco1` (32) and `timing_unit_eco2`
(31, the ECO partition's run included), with every measurement of the
project's own passed on all three releases' layouts, exit 0 in 69.3
minutes. Releases 1.0 and 1.1 repeated run 17's figures, and release 1.2
repeated run 18's, ECO 2's development build. The frozen checks kept ports,
pins, pin order, outline, clock tree and placement at both levels: 162
cells added and 181 hold buffers removed in the partition, 1,730 cells
added at the top, none moved or resized. The sign-off command's release
runs on run 19's build gave SIGNOFF PASS for `compare_partition_eco2` (30
checks) and `timing_unit_eco2` (32 checks, the main testbench alone catching 28 of 30 drawn mutants and 19 of 20 control mutants, the same survivors as release 1.1), with nothing open. The commits up to e9c6c76 add
only documents and run records, and run 21 rebuilt release 1.2 from release
1.3's commit with the same figures.

Release 1.1 changes the queue table of the top: setting the run bit of a
stopped queue returns its read index to the queue's first entry and clears
its wrapped bit (Timing Unit Interface Specification, section 5.2). Release
1.0's RTL, constraints and scripts are unchanged, and make still rebuilds
release 1.0 with its figures. The change is kept as patches in
[eco/eco1/](eco/eco1) of the RTL, the reference model and both testbenches,
which make applies to a copy under build/timing_unit_eco1/. The ECO itself is
a script, [flow/timing_unit/eco1.tcl](flow/timing_unit/eco1.tcl), on release
1.0's routed top: it finds the 56 queue entries' registers, adds ten gates to
each beside them (Timing Unit Specification, section 12), locks every placed
cell while they are legalized, reroutes the touched nets and repairs timing
on sign-off's parasitics. The partition's database and views are release
1.0's. Its sign-off configuration is
[signoff/timing_unit_eco1.toml](signoff/timing_unit_eco1.toml), with the
top's limits, a frozen table on release 1.0's routed top, and goals on the
cells added, moved and removed.

Release 1.1 is signed off. It is commit 21dce02. Run 17, `make signoff`
from a clean checkout of that commit with `build/` linked to an empty
folder, rebuilt release 1.0 and then the ECO, and gave SIGNOFF PASS for
`compare_partition` (28 checks), `timing_unit` (30 checks) and
`timing_unit_eco1` (31 checks), with every measurement of the project's own
passed on both releases' layouts; release 1.0's figures repeated run 14's.
The ECO's frozen check kept ports, pins, pin order, outline, clock tree and
placement, with 652 cells added and none moved, resized or removed.
The sign-off command's release run on the same database
(`signoff run signoff/timing_unit_eco1.toml --release`) gave SIGNOFF PASS,
32 checks, with nothing open. Its figures come from run 16, the ECO's development
build, which run 17 repeated. The record is [runs/eco1.rst](runs/eco1.rst),
with a picture of the new gates
([doc/images/timing_unit_eco1.png](doc/images/timing_unit_eco1.png)).

## Release 1.0

Release 1.0 is signed off. Its figures come from run 14, a `make signoff`
from a clean checkout at commit a35926b, with `build/` linked to an empty
folder: the sign-off command gave SIGNOFF PASS for `compare_partition` (28
checks) and for `timing_unit` (30 checks, the partition's run included), and
every measurement of the project's own passed. The sign-off command's release
runs on the same database are recorded in
[runs/release.rst](runs/release.rst): SIGNOFF PASS at both levels, with
nothing open (29 and 31 checks). Release 1.0 is commit 7304f22, which adds
only documents and run records to a35926b. Run 15, `make signoff` from a
clean checkout of 7304f22, gave the same verdicts and the same figures as
run 14. [signoff/pending](signoff/pending) is empty.

The RTL is frozen at commit 84a20fe and unchanged since. The run table and
the records of each run that decided something are in
[runs/](runs/README.rst), and the sign-off command's own figures in
[runs/signoff.csv](runs/signoff.csv).

## Targets

The targets of the specification against what was measured are listed
below, for release 1.0 in run 14, for release 1.1 in run 16 (both repeated
by runs 17 and 19), for release 1.2 in run 18 (repeated by run 19), for
release 1.3 in run 20 (repeated by run 21) and for release 2.0 in run 25, a
`make signoff` from a clean checkout.
Where release 1.1 has no figure of its own, the partition's is release
1.0's.

| Target | Specification | Release 1.0 (run 14) | Release 1.1 (run 16) | Release 1.2 (run 18) | Release 1.3 (run 20) | Release 2.0 (run 25) | By |
|---|---|---|---|---|---|---|---|
| Setup, flat across both levels | met at ss, func and shift | +0.215 ns at ss in func, +1.613 ns in shift | +0.092 ns in func, +1.613 ns in shift | +0.091 ns in func, +1.613 ns in shift | +0.089 ns in func, +1.612 ns in shift | +0.090 ns in func, +1.553 ns in shift | `make flat-timing`, extracted |
| Hold, flat across both levels | met at ss and ff | +0.100 ns at ff in func and in shift | +0.100 ns | +0.052 ns | +0.052 ns | +0.101 ns at ff, +0.477 ns at ss | `make flat-timing`, extracted |
| Setup and hold at each level | met at every corner and mode | partition setup +0.207 ns, hold +0.084 ns; top setup +0.219 ns, hold +0.129 ns | top setup +0.092 ns, hold +0.132 ns | partition setup +0.209 ns, hold +0.100 ns; top setup +0.092 ns, hold +0.049 ns | top setup +0.090 ns, hold +0.049 ns; partition release 1.2 | partition setup +0.091 ns, hold +0.101 ns; top setup +0.198 ns, hold +0.129 ns | sign-off `slack` |
| Clock insertion delay | at most 7.5 ns | 6.732 ns at ss, 2.457 ns at ff | 6.749 ns at ss, 2.462 ns at ff | 6.751 ns at ss, 2.462 ns at ff | 6.751 ns at ss, 2.462 ns at ff, flag 6.388 ns at ss | 6.693 ns at ss, 2.460 ns at ff | `make clock-skew`, flat |
| Clock skew, SRAM pins included | at most 0.7 ns | 0.543 ns at ss, 0.194 ns at ff | 0.516 ns at ss, 0.187 ns at ff | 0.518 ns at ss, 0.188 ns at ff | 0.518 ns at ss, 0.188 ns at ff, flag included | 0.610 ns at ss, 0.210 ns at ff | `make clock-skew`, flat |
| Utilization | 60% partition, 54% top | 60.8% partition, 54.4% top | 54.5% top | 60.7% partition, 54.7% top | 54.7% top | 60.9% partition, 54.4% top | `make utilization` |
| Outline | 2.5:1, under 7 mm2 | 4032.36 x 1599.36 um, 2.52:1, 6.45 mm2 | unchanged | unchanged | unchanged | release 1.3's, compared in DEF and LEF | floorplan check |
| Hold buffers | under 2% of cell area | 1.34% partition, 0.94% top | 0.91% top | 0.66% partition, 0.85% top | 0.86% top, P0 delay cells counted (also 0.86% in release 1.2 so counted) | 0.76% partition, 1.13% top | `make hold-share` |
| Static IR drop | 1% partition, 2% top | 0.06% partition, 0.58% top | 0.58% top (run 17) | 0.06% partition, 0.58% top | 0.58% top (run 21) | 0.05% partition, 0.37% top | sign-off `ir` |
| Base-bus latency | equal at every compare register, at most 7 | 6 cycles at all 56 compare registers | 6 cycles | 6 cycles | 6 cycles | 6 cycles at all 56 compare registers | `make gate-latency` |
| Refill latency | at most 14 cycles | 7 cycles in every partition | 7 cycles | 7 cycles | 7 cycles | 7 cycles in every partition | `make gate-latency` |
| Refill rate | one a cycle per partition | 1.000 (FIGURE refill_rate) | 1.000 | 1.000 | 1.000 | 1.000 | testbench workload run |
| Partition size | about 19,000 cells | 19,033 at `COMPARE_CELLS` = 14 | unchanged | unchanged, and 162 spare cells | unchanged | 18,943 synthesized, with 155 clock gates, and 162 spare cells placed by the flow | synthesis, ECO |
| Top size | about 19,000 cells | 13,386 | 13,386 and 652 ECO cells | 13,386, 652 ECO 1 cells, 1,728 spare cells and 2 delay cells | as release 1.2, 13 spares used, no cell added | 12,123 synthesized, with 183 clock gates, and 1,728 spare cells | synthesis, ECO |
| Power, workload run, typical corner | partition 15.0 mW, top 165 mW (release 2.0 goals) | no goal | no goal | 195.18 mW top | 20.34 mW partition, 195.19 mW top | 11.80 mW partition, 120.65 mW top | sign-off `power` |
| Sign-off | SIGNOFF PASS at every level | partition SIGNOFF PASS; top SIGNOFF PASS | `timing_unit_eco1` SIGNOFF PASS (run 17) | `compare_partition_eco2` and `timing_unit_eco2` SIGNOFF PASS | `timing_unit_eco3` SIGNOFF PASS (run 21) | `compare_partition_v2` and `timing_unit_v2` SIGNOFF PASS (runs 24 and 25) | `signoff run` |

The partition is 276.46 x 1496.00 um and the die 4032.36 x 1599.36 um. The
partition's core is its synthesized cell area with scan, grown by 1.14 for
what the clock tree, repair and routing add, over 0.60, and the top's core
holds its own cells, the SRAMs and the partitions at 0.54.

## Status

What is closed: the specification, interface, budgets, design review and
verification documents; the RTL at full size; the reference model and the
main testbench (twelve runs); the corner testbench, which waits out the stall
timeout and forces every collision case of the interface to its exact cycle;
coverage at 99.5% of lines and 99.2% of branches at the top, with 30 of 30
and 20 of 20 mutants caught at both levels; the refill protocol models; scan
with ten chains and their shift simulation; the matched clock trunk, with
the branches matched again on the routed parasitics; routing with no router
DRC; the eco stage, which repairs on the parasitics that sign-off extracts;
GDS and the hand-off views; the project's own measurements above; release
1.0. For release 1.1: ECO 1's patches, script, sign-off configuration, its
three restart runs and their collision counts, 14 of 14 mutants of the
restart logic caught, the hand-off views of its top, and the check of the
top's Liberty view against flat timing on both releases. For release 1.2:
the spare plan in the specification, the partition's new input budget and
its derivation, ECO 2's scripts, constraint patch and sign-off
configurations, the spare report and spare lists, hold at every partition
input before and after, both levels' hand-off views, and the sign-off
command and every measurement on release 1.2 (runs 18 and 19), with its
release runs. For release 1.3: the flag's exact cycles and collision rows in
the interface specification, ECO 3's patches of the RTL, reference model,
both testbenches and the collision checker, its two new corner runs and the
stall run's check of bit 3 on the RTL and the new runs on the routed
netlist, 15 of 15 mutants of the flag's logic caught, the metal-only script
with its leaf check (seen to stop on a gated leaf), the sign-off
configuration, equivalence with the patched RTL, the wiring comparison with
release 1.2, the spare report with the used spares marked, the hold share
with ECO 2's P0 delay cells counted at every release, the hand-off views of
release 1.3's top, and the sign-off command and every measurement on
release 1.3 (runs 20 and 21), with its release run. For release 2.0: the
power table by unit and kind and the register activity of release 1.3
(`scripts/power_table.py`, `scripts/register_activity.py`), the RTL patches
with their gates, lanes and SRAM clock gates, the specification's section
15, the interface specification's statement that nothing at the ports
changes, the design review rows U1 to U8, the base change testbench and its
runs on the RTL and the routed netlists, the mutants of every gate and lane
enable, the budgets derived again, the flow patch with the trees built for
power, the spare groups placed in the flow, the comparison with release
1.3's outline, pins, macros and grid, the sign-off configurations with their
power goals, and the sign-off command and every measurement on release 2.0
(runs 23 to 25), with its release runs. For every release, the measured
netlists keep their antenna diodes and the top's Liberty check compares the
typical corner's view too.

One item is open in [signoff/pending](signoff/pending): after ECO 3, 350 of
the top's 3,382 registers lie beyond 150 um of a complete spare group
(worst 230.4 um), because the fix took cells of five groups and a
metal-only change cannot add spares. Known weaknesses:

- Release 2.0's power comes from the workload run, in which the crank does
  not turn, so the angle registers, which are gated by change, look idle
  there. Each partition's power is its own run's, with copy 0's activity,
  which clocks all three equalizing stages.
- Ten of release 2.0's 104 mutants are listed as equivalent in
  [v2/mutants/equivalent.txt](v2/mutants/equivalent.txt), each with its
  reason. One of them, the window registers' refresh after reset, shows only
  from a power-up state that no run from the ports can make.
- The mutant script's base change runs use a behavioural stand-in of the
  kit's clock gate cell (tests/clock_gate_cell.v), because the kit's model
  made the carry runs take 38 minutes; `make v2-base-change` uses the kit's
  model on the RTL and the routed netlists.
- The top has more clock cells than release 1.3 (877 against 566), one tree
  under each of its 183 gates, though its clock power fell from 10.03 to
  6.09 mW. The main testbench takes about twice as long in Verilator on
  release 2.0's RTL, with its many gated clocks.
- Equivalence of release 2.0's RTL with release 1.3's proves only for the
  groups whose gate is their old load enable; the groups gated by a change
  of value gave no answer within 20 minutes, as expected, and the SRAM
  clocks differ by design (runs/v2.rst).
- The stall run waits the full 2^24 - 1 cycles, because a testbench may not
  load the period counter. It takes 6 to 12 minutes in Verilator, and the
  top's sign-off coverage and mutant checks take about 22 minutes where they
  took 4, now four times in `make signoff` (release 1.0's top and the three
  ECOs), which runs them side by side in 73 minutes in all. The
  release runs of the sign-off command leave the corner testbench out, so
  two stall counter mutants survive there.
- The ECO's index multiplexer lengthens the top's longest path, the refill
  advance from the pick register to the read index, so the flat setup slack
  at the slow corner fell from +0.215 ns to +0.092 ns, after repair added 92
  buffers.
- The collision counts are judged in the coverage check's runs. The mutant
  netlists are flat, so the cover points are not attached there. The
  restart rows 11 to 14 of the collision table cannot occur at one edge;
  the runs count their nearest reachable spacing instead.
- The release runs of the sign-off command count the main testbench alone,
  which caught 28 of 30 drawn mutants and 19 of 20 control mutants of the
  ECO there. Besides the two stall counter mutants, one cell's restart
  condition with the run bit stuck at 0 (a restart of that running queue)
  survives there; the corner testbench's `run_set` run catches it in the
  whole sign-off. The mutants of the restart logic were run in the project's
  simulator only, and rows 11, 12 and 14 of the collision table are reached
  twice each, at the phase of the streams that the `restart` run sets up.
- The patched RTL, synthesized on its own as the reference of equivalence,
  has 14,716 cells against release 1.0's 13,386, because synthesis does not
  repeat its earlier structure. The layout keeps release 1.0's cells.
- In releases 1.0 and 1.1 most of the partition's hold buffers sit on its
  bus inputs, whose minimum input delay is budgeted at 0 ns. Release 1.2
  removes 181 of them under a 0.25 ns budget and keeps the first buffer
  behind each registered input, which is also that port's buffer. Flat hold
  at the fast corner fell from +0.100 to +0.052 ns, at P0's `return_in`
  inputs, and the top's own hold from +0.132 to +0.049 ns.
- The sign-off command's clock-tree comparison counts each spare flip-flop
  as an added clock-tree cell, though its clock pin is tied low, so both
  ECO 2 configurations list `spare_*_dff_*` under the frozen table's
  `except` with that reason.
- ECO 3 leaves group r6_c13 out of its inverter pairs, because the router
  could not reach those inverters' pins beside the group's tie net; the
  script names it.
- ECO 3 changes met4 on its own nets. Four of the nets that it taps
  already ran on met4, the router routes a net whose pins change in full,
  and keeping an old wire while adding a branch made the router lose the
  access to 97 of those nets' pins, so the sign-off configuration holds
  via4 and met5 and not met4. The wiring comparison shows that no other
  net changed.
- ECO 3's flag is read and cleared by any `STATUS` read, a debugger's too,
  and it does not count losses; the firmware note in the interface
  specification says so.
- The stall run is not run on the ECO 3 netlist, which would take hours
  there; the flag's other runs are, and the stall's loss takes the same
  gates as every other loss.
- The protocol models leave out parts of the environment, as the model
  record says (one partition in the messages model, no descriptor values).
- Up to run 24 the project's flat timing, Liberty check and partition input
  hold read netlists without the antenna diodes, so the figures of those
  runs in this README leave the diodes' pin loads out. Runs 25 and 26
  measured every release again with them.
- The Liberty check's tolerance at the typical corner is the slow corner's,
  taken as a bound because every part of it grows with the cells' delay;
  its parts were not measured at that corner.
- Figures that rest on the SRAM's typical-only timing view are estimates.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutant checks at both levels, beside the flow at full
size through routing, the eco stage and fill, the stage slack and floorplan
checks, the sign-off command's early constraint checks on the placed
layouts, equivalence checking of the final netlists against the RTL, and the
project's own measurements. For ECO 1 it runs the sign-off command's lock,
design and bench checks on the patched sources, the mutants of the restart
logic, the ECO script on the routed top, its slack and its equivalence with
the patched RTL. For ECO 2 it runs the sign-off command's lock, design and
bench checks of both ECO configurations, both ECO levels through routing
and fill, their slack, the sign-off command's early checks on the ECO
databases, and the equivalence of both ECO netlists with their RTL. For
ECO 3 it runs the sign-off command's lock, design and bench checks on the
patched sources, the mutants of the flag's logic, the metal-only script on
release 1.2's routed top through fill, its slack, the early checks on its
database, its equivalence with the patched RTL, the wiring comparison with
release 1.2 and the flag's runs on the routed netlist. For release 2.0 it
runs the sign-off command's lock, design and bench checks of both
configurations, the mutants of the gate and lane enables, both levels
through routing and fill, their slack, the early checks on their placed
databases and the equivalence of both final netlists with release 2.0's
RTL. `.ci/run` installs what it needs and calls it.

| Target | What it builds or runs |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `final` | one stage at both levels, in build/LEVEL/STAGE; `eco` repairs timing, clock slew and, at the top, the clock branches on the parasitics that sign-off extracts |
| `make abstract`, `handoff` | the partition's LEF and Liberty for the top; GDS, LEF, Liberty and SPEF per corner, netlist, and SDC per mode of both levels in build/handoff, of release 1.1's top in build/handoff_eco1, of both levels of release 1.2 in build/handoff_eco2, and of release 1.3's top in build/handoff_eco3 |
| `make equiv` | equivalence of the last stage's netlist with the RTL |
| `make check-floorplan` | floorplan, pin, macro, layer and scan chain targets |
| `make measure` | flat timing, clock insertion and skew, hold buffers, utilization, budgets and bus plan, gate-level latency, four-state reset check, the top's Liberty view against flat timing (`make liberty-check`), hold at every partition input (`make input-hold`) |
| `make scan-sim` | a shift through every scan chain of the final netlists |
| `make eco1`, `eco1-views`, `measure-eco1`, `eco1-mutants` | ECO 1's layout in build/timing_unit_eco1, its top's views, the project's measurements, equivalence and scan simulation on it, and the mutants of its restart logic |
| `make eco2`, `handoff-eco2`, `measure-eco2`, `doc-picture-eco2` | ECO 2's layout at both levels in build/eco2 with their views, release 1.2's hand-off views and spare lists in build/handoff_eco2, the project's measurements, spare report, equivalence and scan simulation on it, and the pictures of its groups |
| `make eco3`, `eco3-views`, `handoff-eco3`, `measure-eco3`, `eco3-mutants`, `eco3-gatesim`, `wiring-diff-eco3`, `doc-picture-eco3` | ECO 3's patched sources and synthesis in build/eco3, its metal-only layout of the top and its views, release 1.3's hand-off views and spare list in build/handoff_eco3, the project's measurements, spare report, scan simulation, equivalence and wiring comparison on it, the mutants of the flag's logic, the flag's runs on a gate netlist, and the picture of the spares used |
| `make input-hold`, `spare-report` | hold at every partition input, flat at each copy and for the partition alone; the distance from every register to its nearest complete spare group, with the used spares marked |
| `make v2`, `v2-check-release`, `measure-v2`, `handoff-v2`, `v2-mutants`, `v2-base-change`, `doc-picture-v2` | release 2.0's patched sources in build/v2/source and both levels in build/v2, the comparison with release 1.3's outline, pins, macros and grid, the project's measurements, equivalence, spare report and scan simulation on it, its hand-off views and spare lists in build/handoff_v2, the mutants of its gate and lane enables, the base change runs on its RTL and routed netlists, and the README picture |
| `make signoff` | release 2.0 from clean to GDS, with release 1.3's layouts beside it for the comparison, the sign-off command on its partition and then on its top beside its measurements, mutants and base change runs; the runs compare their figures with runs/signoff.csv |
| `make signoff-releases` | every level of releases 1.0 to 1.3 from clean to GDS, the sign-off command on both partitions side by side and then on the four tops beside the measurements of releases 1.2 and 1.3, ECO 3's mutants and the earlier releases' checks |
| `make signoff-record` | the sign-off command on release 2.0's configurations, one after the other, renewing their figures in runs/signoff.csv |
| `make model` | the refill protocol models, outside CI |
| `make bus-plan`, `feeds`, `doc-picture` | the generated figures of the budget document, the partition's supply feeds, the README picture |

Stages rerun when the content of their inputs changes. `build/` is a link to
a folder outside the checkout, made by hand; without it make builds in place.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and OpenROAD, Yosys, Verilator, KLayout and Rumur (for
`make model`) for the open steps. The synthesis, layout, simulation and
equivalence tools, their versions and which tool runs each step are listed in
[tools/](tools/README.rst).

## Documents

- [Timing Unit Specification](doc/specification.rst): design, pipeline,
  floorplan, clocking, power and targets.
- [Timing Unit Interface Specification](doc/interface.rst): ports, packets,
  registers, timing and collision outcomes.
- [Partition Budgets and Bus Plan](doc/budgets.rst): port budgets, pins and
  stations.
- [Timing Unit Design Review](doc/design_review.rst): faults found in the plan
  and how each is covered.
- [Timing Unit Verification Plan](doc/verification.rst): testbench runs, the
  stall timeout and the collision cases.
- [Refill Protocol Models](doc/protocol_model.rst): the two models, their
  findings and cuts.
- [Timing Unit Integration Notes](doc/integration.rst): hand-off views,
  pins, power, clock, reset, scan and port budgets for the chip.
