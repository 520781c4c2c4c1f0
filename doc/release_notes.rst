.. ============================================================================
.. release_notes.rst
.. Changes, sign-off runs and figures of each release
.. ============================================================================

=============
Release Notes
=============

The timing unit is built in sky130hd and hardened as two levels, the top
level ``timing_unit`` and four copies of the partition ``compare_partition``.
Release 1.1 differs from release 1.0 by ECO 1 alone, release 1.2 from
release 1.1 by ECO 2 alone, and release 1.3 from release 1.2 by ECO 3 alone.
Release 2.0 is a new implementation of both levels from release 1.3's
function, a drop-in for it. Release 3.0 is a 120 MHz grade of release 2.0's
function. Section 7 gives a later change of both releases' ``shift``
timing and hand-off SDC.

The releases are listed below with the commit of each, the run whose figures
it carries and the runs that signed it off. Run numbers are those of the run
table (Runs, section 1). A sign-off run in these notes is a ``make signoff``
from a clean checkout of the named commit with ``build/`` linked to an empty
folder, unless another target is named.

=======  ===================================  ========  ==============  ===================
Release  Change                               Commit    Figures from    Signed off by
=======  ===================================  ========  ==============  ===================
1.0      First release                        7304f22   run 14          runs 14 and 15,
                                                                        again run 26
1.1      ECO 1: a restarted queue begins at   21dce02   run 16          run 17, again
         its first entry                                                run 26
1.2      ECO 2: spare cells at both levels    049f7b4   run 18          run 19, again
                                                                        run 26
1.3      ECO 3: ``STATUS`` bit 3 holds a      f535456   run 20          run 21, again
         loss of synchronization, made in                               run 26
         metal on the spares
2.0      Power recovery: clock gates and      8037402   run 23          run 25; at
         trees built for power, same                                    c5349d9, run 42
         function, outline and pins
3.0      120 MHz grade of release 2.0's       4373bbe   run 33          run 33; release
         function                                                       runs: run 36;
                                                                        at 61d631b, runs
                                                                        40 and 43
=======  ===================================  ========  ==============  ===================

The targets themselves and the method of each measurement are given in the
Timing Unit Specification, section 10.

1 Release 1.0
=============

1.1 Design
----------

Release 1.0 is the first release. The RTL is frozen at commit 84a20fe and
unchanged since. The partition is 276.46 x 1496.00 um and the die
4032.36 x 1599.36 um. The partition's core is its synthesized cell area with
scan, grown by 1.14 for what the clock tree, repair and routing add, over
0.60, and the top's core holds its own cells, the SRAMs and the partitions
at 0.54.

The work closed for release 1.0 is listed below.

- The specification, interface, budgets, design review and verification
  documents.
- The RTL at full size, the reference model and the main testbench (twelve
  runs).
- The corner testbench, which waits out the stall timeout and forces every
  collision case of the interface to its exact cycle.
- Coverage at 99.5% of lines and 99.2% of branches at the top, with 30 of 30
  and 20 of 20 mutants caught at both levels.
- The refill protocol models.
- Scan with ten chains and their shift simulation.
- The matched clock trunk, with the branches matched again on the routed
  parasitics.
- Routing with no router DRC, and the eco stage, which repairs on the
  parasitics that sign-off extracts.
- GDS and the hand-off views, and the project's own measurements of
  section 1.3.

For release 1.0 the test command (``make ci``) runs the sign-off command's
lock, design, bench, coverage and mutant checks at both levels, beside the
flow at full size through routing, the eco stage and fill, the stage slack
and floorplan checks, the sign-off command's early constraint checks on the
placed layouts, equivalence checking of the final netlists against the RTL,
and the project's own measurements.

1.2 Sign-Off
------------

Release 1.0 is signed off. Its figures come from run 14, a ``make signoff``
at commit a35926b. The sign-off command gave SIGNOFF PASS for
``compare_partition`` (28 checks) and for ``timing_unit`` (30 checks, the
partition's run included), and every measurement of the project's own
passed. The sign-off command's release runs on the same database gave
SIGNOFF PASS at both levels, with nothing open (29 and 31 checks), as
recorded in Run 14: Release 1.0. Release 1.0 is commit 7304f22, which adds
only documents and run records to a35926b. Run 15, the sign-off run of
7304f22, gave the same verdicts and the same figures as run 14, and
``signoff/pending`` was empty.

1.3 Figures
-----------

Release 1.0's figures from run 14 are listed below. Runs 17 and 19
repeated them.

===================================  =============================================
Figure                               Release 1.0 (run 14)
===================================  =============================================
Setup, flat across both levels       +0.215 ns at ss in ``func``, +1.613 ns in
                                     ``shift``
Hold, flat across both levels        +0.100 ns at ff in ``func`` and in ``shift``
Setup and hold at each level         partition setup +0.207 ns, hold +0.084 ns;
                                     top setup +0.219 ns, hold +0.129 ns
Clock insertion delay                6.732 ns at ss, 2.457 ns at ff
Clock skew, SRAM pins included       0.543 ns at ss, 0.194 ns at ff
Utilization                          60.8% partition, 54.4% top
Outline                              4032.36 x 1599.36 um, 2.52:1, 6.45 mm2
Hold buffers                         1.34% partition, 0.94% top
Static IR drop                       0.06% partition, 0.58% top
Base-bus latency                     6 cycles at all 56 compare registers
Refill latency                       7 cycles in every partition
Refill rate                          1.000 (figure ``refill_rate``)
Partition size                       19,033 cells at ``COMPARE_CELLS`` = 14
Top size                             13,386 cells
Power, workload run, typical corner  no goal
Sign-off                             partition SIGNOFF PASS, top SIGNOFF PASS
===================================  =============================================

1.4 Known Weaknesses
--------------------

- The stall run waits the full 2^24 - 1 cycles, because a testbench may not
  load the period counter. It takes 6 to 12 minutes in Verilator, and the
  top's sign-off coverage and mutant checks take about 22 minutes where they
  took 4, now four times in the sign-off of releases 1.0 to 1.3 (release
  1.0's top and the three ECOs), which runs them side by side in 73 minutes
  in all. The release runs of the sign-off command leave the corner
  testbench out, so two stall counter mutants survive there.
- The protocol models leave out parts of the environment, as the model
  record says (one partition in the messages model, no descriptor values).
- Figures that rest on the SRAM's typical-only timing view are estimates.

2 Release 1.1: ECO 1
====================

2.1 Change
----------

Release 1.1 changes the queue table of the top. Setting the run bit of a
stopped queue returns its read index to the queue's first entry and clears
its wrapped bit (Timing Unit Interface Specification, section 5.2). Release
1.0's RTL, constraints and scripts are unchanged, and make still rebuilds
release 1.0 with its figures. The change is kept as patches in eco/eco1/ of
the RTL, the reference model and both testbenches, which make applies to a
copy under build/timing_unit_eco1/.

The ECO itself is a script, ``flow/timing_unit/eco1.tcl``, on release 1.0's
routed top. It finds the 56 queue entries' registers, adds ten gates to each
beside them (Timing Unit Specification, section 12), locks every placed cell
while they are legalized, reroutes the touched nets and repairs timing on
sign-off's parasitics. The partition's database and views are release
1.0's. The sign-off configuration ``signoff/timing_unit_eco1.toml`` holds
the top's limits, a frozen table on release 1.0's routed top, and goals on
the cells added, moved and removed.

The targets of ECO 1 are listed below.

=========================  ===============================================
Target                     What it builds or runs
=========================  ===============================================
``make eco1``              ECO 1's layout in build/timing_unit_eco1
``make eco1-views``        its top's views
``make measure-eco1``      the project's measurements, equivalence and
                           scan simulation on it
``make eco1-mutants``      the mutants of its restart logic
=========================  ===============================================

For ECO 1 the test command runs the sign-off command's lock, design and
bench checks on the patched sources, the mutants of the restart logic, the
ECO script on the routed top, its slack and its equivalence with the
patched RTL. The work closed for release 1.1 is ECO 1's patches, script and
sign-off configuration, its three restart runs and their collision counts,
14 of 14 mutants of the restart logic caught, the hand-off views of its top,
and the check of the top's Liberty view against flat timing on both
releases.

2.2 Sign-Off
------------

Release 1.1 is signed off. It is commit 21dce02. Run 17, its sign-off run,
rebuilt release 1.0 and then the ECO, and gave SIGNOFF PASS for
``compare_partition`` (28 checks), ``timing_unit`` (30 checks) and
``timing_unit_eco1`` (31 checks), with every measurement of the project's
own passed on both releases' layouts. Release 1.0's figures repeated run
14's. The ECO's frozen check kept ports, pins, pin order, outline, clock
tree and placement, with 652 cells added and none moved, resized or
removed. The sign-off command's release run on the same database
(``signoff run signoff/timing_unit_eco1.toml --release``) gave SIGNOFF
PASS, 32 checks, with nothing open. The figures come from run 16, the ECO's
development build, which run 17 repeated. The record is Runs 16 and 17:
ECO 1, Restart at the First Entry, with a picture of the new gates in
doc/images/timing_unit_eco1.png.

2.3 Figures
-----------

Release 1.1's figures from run 16 are listed below. Where release 1.1 has
no figure of its own, the partition's is release 1.0's.

===================================  =============================================
Figure                               Release 1.1 (run 16)
===================================  =============================================
Setup, flat across both levels       +0.092 ns in ``func``, +1.613 ns in
                                     ``shift``
Hold, flat across both levels        +0.100 ns
Setup and hold at each level         top setup +0.092 ns, hold +0.132 ns
Clock insertion delay                6.749 ns at ss, 2.462 ns at ff
Clock skew, SRAM pins included       0.516 ns at ss, 0.187 ns at ff
Utilization                          54.5% top
Outline                              unchanged
Hold buffers                         0.91% top
Static IR drop                       0.58% top (run 17)
Base-bus latency                     6 cycles
Refill latency                       7 cycles
Refill rate                          1.000
Partition size                       unchanged
Top size                             13,386 and 652 ECO cells
Power, workload run, typical corner  no goal
Sign-off                             ``timing_unit_eco1`` SIGNOFF PASS (run 17)
===================================  =============================================

2.4 Known Weaknesses
--------------------

- The ECO's index multiplexer lengthens the top's longest path, the refill
  advance from the pick register to the read index, so the flat setup slack
  at the slow corner fell from +0.215 ns to +0.092 ns, after repair added 92
  buffers.
- The collision counts are judged in the coverage check's runs. The mutant
  netlists are flat, so the cover points are not attached there. The
  restart rows 11 to 14 of the collision table cannot occur at one edge, so
  the runs count their nearest reachable spacing instead.
- The release runs of the sign-off command count the main testbench alone,
  which caught 28 of 30 drawn mutants and 19 of 20 control mutants of the
  ECO there. Besides the two stall counter mutants, one cell's restart
  condition with the run bit stuck at 0 (a restart of that running queue)
  survives there, and the corner testbench's ``run_set`` run catches it in
  the whole sign-off. The mutants of the restart logic were run in the
  project's simulator only, and rows 11, 12 and 14 of the collision table
  are reached twice each, at the phase of the streams that the ``restart``
  run sets up.
- The patched RTL, synthesized on its own as the reference of equivalence,
  has 14,716 cells against release 1.0's 13,386, because synthesis does not
  repeat its earlier structure. The layout keeps release 1.0's cells.

3 Release 1.2: ECO 2
====================

3.1 Change
----------

Release 1.2 adds groups of spare cells at both levels, so that a later fix
can be made in the metal layers alone, and changes no function (Timing Unit
Specification, section 13). Each group holds a tie cell, a flip-flop with
reset, a multiplexer, two inverters, NAND2, NOR2, an AND-OR and an XOR
(71.3 um2), with every input tied low and every output open. The groups sit
on a grid that puts every register within 150 um of one, 18 in the
partition (worst register 145.9 um from its group) and 192 at the top
(149.0 um).

The partition's room came from 181 of its hold buffers behind the registered
bus inputs, whose minimum input delay rises from 0 to 0.25 ns (Partition
Budgets and Bus Plan, section 2.5). The top gives two P0 inputs a delay
cell. The ECO is two scripts on the released databases,
``flow/compare_partition/eco2.tcl`` and ``flow/timing_unit/eco2.tcl``, with
the constraint patch in eco/eco2/, and is built by ``make eco2`` in
build/eco2. Its sign-off configurations ``signoff/compare_partition_eco2.toml``
and ``signoff/timing_unit_eco2.toml`` include the locked limits and keep
ports, pins, pin order, outline, clock tree and placement of the released
databases. The pictures of the groups are doc/images/timing_unit_eco2.png
and doc/images/compare_partition_eco2.png.

The targets of ECO 2 are listed below.

=========================  ===============================================
Target                     What it builds or runs
=========================  ===============================================
``make eco2``              ECO 2's layout at both levels in build/eco2
                           with their views
``make handoff-eco2``      release 1.2's hand-off views and spare lists
                           in build/handoff_eco2
``make measure-eco2``      the project's measurements, spare report,
                           equivalence and scan simulation on it
``make doc-picture-eco2``  the pictures of its groups
=========================  ===============================================

For ECO 2 the test command runs the sign-off command's lock, design and
bench checks of both ECO configurations, both ECO levels through routing
and fill, their slack, the sign-off command's early checks on the ECO
databases, and the equivalence of both ECO netlists with their RTL. The
work closed for release 1.2 is the spare plan in the specification, the
partition's new input budget and its derivation, ECO 2's scripts,
constraint patch and sign-off configurations, the spare report and spare
lists, hold at every partition input before and after, both levels'
hand-off views, and the sign-off command and every measurement on release
1.2 (runs 18 and 19), with its release runs.

3.2 Sign-Off
------------

Release 1.2 is signed off. It is commit 049f7b4. Run 19, its sign-off run,
rebuilt releases 1.0 and 1.1 and then ECO 2 at both levels, and gave
SIGNOFF PASS for ``compare_partition`` (29 checks), ``compare_partition_eco2``
(29), ``timing_unit`` (31), ``timing_unit_eco1`` (32) and
``timing_unit_eco2`` (31, the ECO partition's run included), with every
measurement of the project's own passed on all three releases' layouts,
exit 0 in 69.3 minutes. Releases 1.0 and 1.1 repeated run 17's figures, and
release 1.2 repeated run 18's, ECO 2's development build.

The frozen checks kept ports, pins, pin order, outline, clock tree and
placement at both levels, with 162 cells added and 181 hold buffers removed
in the partition, 1,730 cells added at the top, and none moved or resized.
The sign-off command's release runs on run 19's build gave SIGNOFF PASS for
``compare_partition_eco2`` (30 checks) and ``timing_unit_eco2`` (32 checks,
the main testbench alone catching 28 of 30 drawn mutants and 19 of 20
control mutants, the same survivors as release 1.1), with nothing open.
The commits up to e9c6c76 add only documents and run records, and run 21
rebuilt release 1.2 from release 1.3's commit with the same figures. The
record is Runs 18 and 19: ECO 2, Spare Cells, Release 1.2.

3.3 Figures
-----------

Release 1.2's figures from run 18 are listed below. Run 19 repeated them.

===================================  =============================================
Figure                               Release 1.2 (run 18)
===================================  =============================================
Setup, flat across both levels       +0.091 ns in ``func``, +1.613 ns in
                                     ``shift``
Hold, flat across both levels        +0.052 ns
Setup and hold at each level         partition setup +0.209 ns, hold +0.100 ns;
                                     top setup +0.092 ns, hold +0.049 ns
Clock insertion delay                6.751 ns at ss, 2.462 ns at ff
Clock skew, SRAM pins included       0.518 ns at ss, 0.188 ns at ff
Utilization                          60.7% partition, 54.7% top
Outline                              unchanged
Hold buffers                         0.66% partition, 0.85% top
Static IR drop                       0.06% partition, 0.58% top
Base-bus latency                     6 cycles
Refill latency                       7 cycles
Refill rate                          1.000
Partition size                       unchanged, and 162 spare cells
Top size                             13,386, 652 ECO 1 cells, 1,728 spare cells
                                     and 2 delay cells
Power, workload run, typical corner  195.18 mW top
Sign-off                             ``compare_partition_eco2`` and
                                     ``timing_unit_eco2`` SIGNOFF PASS
===================================  =============================================

3.4 Known Weaknesses
--------------------

- In releases 1.0 and 1.1 most of the partition's hold buffers sit on its
  bus inputs, whose minimum input delay is budgeted at 0 ns. Release 1.2
  removes 181 of them under a 0.25 ns budget and keeps the first buffer
  behind each registered input, which is also that port's buffer. Flat hold
  at the fast corner fell from +0.100 to +0.052 ns, at P0's ``return_in``
  inputs, and the top's own hold from +0.132 to +0.049 ns.
- The sign-off command's clock-tree comparison counts each spare flip-flop
  as an added clock-tree cell, though its clock pin is tied low, so both
  ECO 2 configurations list ``spare_*_dff_*`` under the frozen table's
  ``except`` with that reason.

4 Release 1.3: ECO 3
====================

4.1 Change
----------

Release 1.3 adds ``STATUS`` bit 3, ``sync_lost``, which holds a loss of
synchronization until the host reads ``STATUS``, so that a loss that the
generator regains between two reads is still seen. A read of ``STATUS``
returns and clears it in one cycle (Timing Unit Interface Specification,
sections 8.1 and 10).

The fix is made in metal alone on 13 of release 1.2's spares in five groups
at the top, by ``flow/timing_unit/eco3.tcl`` on release 1.2's routed top.
No cell is added, removed, moved or resized, fill included, and only the 28
nets whose pins change are routed while every other net's wiring is held
(Timing Unit Specification, section 14). Two spare inverter pairs carry the
fall and the select across the 400 um between the generator's side and the
response word's. The spare flip-flop takes an ungated clock leaf chosen by
arrival, the control registers' reset, and a place on scan chain 1 through
the group's multiplexer.

The RTL, reference model, testbench and mutant patches are in eco/eco3/,
applied after ECO 1's to a copy, and the patched RTL is synthesized anew as
the reference of equivalence. The sign-off configuration
``signoff/timing_unit_eco3.toml`` includes the top's locked limits, keeps
ports, pins, pin order, outline, placement, clock tree (the flag flip-flop
excepted) and base layers of release 1.2, holds via4 and met5, and bounds
cells added, removed, moved and resized at 0 and nets rerouted at 28. The
partition is release 1.2's. The picture of the spares used is
doc/images/timing_unit_eco3.png.

The targets of ECO 3 are listed below.

=========================  ===============================================
Target                     What it builds or runs
=========================  ===============================================
``make eco3``              ECO 3's patched sources and synthesis in
                           build/eco3, and its metal-only layout of the
                           top
``make eco3-views``        its views
``make handoff-eco3``      release 1.3's hand-off views and spare list in
                           build/handoff_eco3
``make measure-eco3``      the project's measurements, spare report, scan
                           simulation, equivalence and wiring comparison
                           on it, with the flag's runs on its routed
                           netlist
``make eco3-mutants``      the mutants of the flag's logic
``make eco3-gatesim``      the flag's runs on a gate netlist
``make wiring-diff-eco3``  the wiring comparison with release 1.2
``make doc-picture-eco3``  the picture of the spares used
=========================  ===============================================

For ECO 3 the test command runs the sign-off command's lock, design and
bench checks on the patched sources, the mutants of the flag's logic, the
metal-only script on release 1.2's routed top through fill, its slack, the
early checks on its database, its equivalence with the patched RTL, the
wiring comparison with release 1.2 and the flag's runs on the routed
netlist.

The work closed for release 1.3 is the flag's exact cycles and collision
rows in the interface specification, ECO 3's patches of the RTL, reference
model, both testbenches and the collision checker, its two new corner runs
and the stall run's check of bit 3 on the RTL and the new runs on the
routed netlist, 15 of 15 mutants of the flag's logic caught, the metal-only
script with its leaf check (seen to stop on a gated leaf), the sign-off
configuration, equivalence with the patched RTL, the wiring comparison with
release 1.2, the spare report with the used spares marked, the hold share
with ECO 2's P0 delay cells counted at every release, the hand-off views of
release 1.3's top, and the sign-off command and every measurement on
release 1.3 (runs 20 and 21), with its release run.

4.2 Sign-Off
------------

Release 1.3 is signed off. It is commit f535456. Run 21, its sign-off run,
rebuilt releases 1.0 to 1.2 and then ECO 3, and gave SIGNOFF PASS for
``compare_partition`` (29 checks), ``compare_partition_eco2`` (29),
``timing_unit`` (31), ``timing_unit_eco1`` (32), ``timing_unit_eco2`` (32)
and ``timing_unit_eco3`` (31, the partition's run included), with every
measurement of the project's own passed on all four releases' layouts but
the spare distance of release 1.3's top, which is listed as open. The 15
mutants of the flag's logic and the 14 of ECO 1's restart logic were
caught, and the run ended with exit 0 in 72.8 minutes (build 12,
partitions 6, tops beside the measurements 55).

Run 21 repeated run 20's figures, ECO 3's development build, and releases
1.0 to 1.2 repeated run 19's, besides the hold share that now counts ECO 2's
two P0 delay cells (0.86% at the top of release 1.2). The frozen check kept
ports, pins, pin order, outline, placement, clock tree (the flag excepted),
base layers, via4 and met5, with no cell added, removed, moved or resized
and 28 nets rerouted. The sign-off command's release run on run 21's build
gave SIGNOFF PASS for ``timing_unit_eco3`` (32 checks, the main testbench
alone catching 28 of 30 drawn mutants and 19 of 20 control mutants, the
same survivors as releases 1.1 and 1.2). A clean-clone run of the test
command at the same commit passed in 31 minutes. The record is Runs 20 and
21: ECO 3, Synchronization-Loss Flag, Release 1.3.

One item is listed as open, the project's own. After the fix, 350 of the
top's 3,382 registers lie beyond 150 um of a spare group whose cells are
all unused (worst 230.4 um), because the fix took cells of five groups and
a metal-only change cannot add spares. It is listed in ``signoff/pending``
as ``spare_distance_timing_unit``.

4.3 Figures
-----------

Release 1.3's figures from run 20 are listed below. Run 21 repeated them.
The partition is release 1.2's.

===================================  =============================================
Figure                               Release 1.3 (run 20)
===================================  =============================================
Setup, flat across both levels       +0.089 ns in ``func``, +1.612 ns in
                                     ``shift``
Hold, flat across both levels        +0.052 ns
Setup and hold at each level         top setup +0.090 ns, hold +0.049 ns
Clock insertion delay                6.751 ns at ss, 2.462 ns at ff, flag
                                     6.388 ns at ss
Clock skew, SRAM pins included       0.518 ns at ss, 0.188 ns at ff, flag
                                     included
Utilization                          54.7% top
Outline                              unchanged
Hold buffers                         0.86% top, P0 delay cells counted (also
                                     0.86% in release 1.2 so counted)
Static IR drop                       0.58% top (run 21)
Base-bus latency                     6 cycles
Refill latency                       7 cycles
Refill rate                          1.000
Partition size                       unchanged
Top size                             as release 1.2, 13 spares used, no cell
                                     added
Power, workload run, typical corner  20.34 mW partition, 195.19 mW top
Sign-off                             ``timing_unit_eco3`` SIGNOFF PASS (run 21)
===================================  =============================================

4.4 Known Weaknesses
--------------------

- ECO 3 leaves group r6_c13 out of its inverter pairs, because the router
  could not reach those inverters' pins beside the group's tie net. The
  script names it.
- ECO 3 changes met4 on its own nets. Four of the nets that it taps already
  ran on met4, the router routes a net whose pins change in full, and
  keeping an old wire while adding a branch made the router lose the access
  to 97 of those nets' pins, so the sign-off configuration holds via4 and
  met5 and not met4. The wiring comparison shows that no other net changed.
- ECO 3's flag is read and cleared by any ``STATUS`` read, a debugger's too,
  and it does not count losses. The firmware note in the interface
  specification says so.
- The stall run is not run on the ECO 3 netlist, which would take hours
  there. The flag's other runs are, and the stall's loss takes the same
  gates as every other loss.

5 Release 2.0: Power Recovery
=============================

5.1 Change
----------

Release 2.0 is a new implementation of both levels from release 1.3's
function, with the same function, outline and pins. The changes are
patches in v2/, applied after eco/eco1's and eco/eco3's to a copy of the
sources in build/v2/source, whose own make builds both levels in build/v2
(``make v2``). Clock gates through the ``clock_gate`` wrapper, each
transparent while ``scan_en`` is 1, hold 183 register groups at the top and
155 in each partition, and every enable covers every write condition of its
group. The generator's time bases are gated by byte lanes on their carries,
and every other register that holds a base loads where it changes. Each SRAM
port's clock is gated by its chip select, because the SRAM view charges
every edge whether the port is selected or not.

The partition's tree clusters up to 40 sinks within 150 um, and the top
builds a tree under each gate before its own, which balances the time
behind the gates. The outline, pins, pin order, macro places and power grid
are release 1.3's, which ``make v2-check-release`` compares in the DEF and
LEF of both levels. The partition's bus input budget was derived again from
release 2.0's tree (0.20 ns). The design is described in the Timing Unit
Specification, section 15.

The locked testbench passes unchanged. New runs of the base change testbench
(offset write, resynchronization, every carry of both time bases, window
write, generator disable) cover the faults that gating can add, and 104
mutants of every gate and lane enable are run, 94 caught and 10 listed as
equivalent with their reasons.

For release 2.0 the test command runs the sign-off command's lock, design
and bench checks of both configurations, the mutants of the gate and lane
enables, both levels through routing and fill, their slack, the early
checks on their placed databases and the equivalence of both final
netlists with release 2.0's RTL.

The work closed for release 2.0 is listed below.

- The power table by unit and kind and the register activity of release 1.3
  (``scripts/power_table.py``, ``scripts/register_activity.py``).
- The RTL patches with their gates, lanes and SRAM clock gates.
- The specification's section 15, the interface specification's statement
  that nothing at the ports changes, and the design review rows U1 to U8.
- The base change testbench and its runs on the RTL and the routed
  netlists, and the mutants of every gate and lane enable.
- The budgets derived again, the flow patch with the trees built for power,
  and the spare groups placed in the flow.
- The comparison with release 1.3's outline, pins, macros and grid.
- The sign-off configurations with their power goals, and the sign-off
  command and every measurement on release 2.0 (runs 23 to 25), with its
  release runs.

5.2 Sign-Off
------------

Release 2.0 is signed off. It is commit 8037402, whose design sources and
layout scripts and settings are those of fdfbc26. The two commits after
fdfbc26 make the measured netlists keep the antenna diodes and compare the
top's Liberty view at the typical corner too, and the later commits add
only documents and run records.

Run 25, the sign-off run of 8037402, built release 2.0 and release 1.3's
layouts and gave SIGNOFF PASS for ``compare_partition_v2`` (29 checks) and
for ``timing_unit_v2`` (31 checks), each comparing its figures with those
recorded from run 23. Every measurement of the project's own passed: flat
timing in both modes at both corners, insertion delay and skew, hold share,
utilization, budgets and bus plan, gate-level latency, the four-state reset
check, the top's Liberty view against flat timing at all three corners,
hold at every partition input, spare distance, scan shift through all ten
chains, equivalence of both final netlists with release 2.0's RTL, the
comparison with release 1.3, the mutants (94 caught, 10 equivalent) and the
base change runs on the RTL and the routed netlists. The run ended with
exit 0 in 99 minutes.

The release runs of the sign-off command gave SIGNOFF PASS for
``compare_partition_v2`` (29 checks) and ``timing_unit_v2`` (31 checks, the
main testbench alone meeting the mutant bars) on run 23's build, and again
on run 25's, in 25 minutes for both. A clean-clone run of the test command
with an empty ``HOME`` at 90b5b1e, which adds only documents to 8037402,
passed in 27.7 minutes. The record is Runs 22 to 26: Release 2.0, Power
Recovery.

5.3 Antenna Diodes and the Earlier Releases
-------------------------------------------

Run 24, the same sign-off run at fdfbc26, had failed only the Liberty check
at the slow corner, whose view read 0.052 ns late at bit 12 of each
partition's channels. The project's flat timing left out the three antenna
diodes on that bit's last net, which the view and sign-off count (Runs 22 to
26: Release 2.0, Power Recovery, section 6). From commit 8037402 on, for
every release, the measured netlists keep their antenna diodes and the top's
Liberty check compares the typical corner's view too.

Run 26, ``make signoff-releases`` from a clean checkout of 8037402 with
``build/`` linked to an empty folder, rebuilt the four earlier releases and
gave SIGNOFF PASS for ``compare_partition`` (29 checks),
``compare_partition_eco2`` (30), ``timing_unit`` (31), ``timing_unit_eco1``
(32), ``timing_unit_eco2`` (32) and ``timing_unit_eco3`` (32), each with its
record compared. Every measurement of the project's own passed on the four
releases but the listed spare distance of release 1.3's top, and ECO 1's 14
and ECO 3's 15 mutants were caught. The run ended with exit 0 in 72
minutes, and its layouts repeat runs 19 and 21. With the antenna diodes
counted, release 1.0's flat setup reads +0.206 ns in ``func`` and +1.598 ns
in ``shift`` (run 14: +0.215 and +1.613 ns), releases 1.1 to 1.3 keep their
``func`` setup, and hold at the fast corner of releases 1.2 and 1.3 reads
+0.051 ns (Runs 22 to 26: Release 2.0, Power Recovery, section 7).

5.4 Figures
-----------

Release 2.0's figures from run 25 are listed below. Runs 24 and 25 repeat
run 23's layout.

===================================  =============================================
Figure                               Release 2.0 (run 25)
===================================  =============================================
Setup, flat across both levels       +0.090 ns in ``func``, +1.553 ns in
                                     ``shift``
Hold, flat across both levels        +0.101 ns at ff, +0.477 ns at ss
Setup and hold at each level         partition setup +0.091 ns, hold +0.101 ns;
                                     top setup +0.198 ns, hold +0.129 ns
Clock insertion delay                6.693 ns at ss, 2.460 ns at ff
Clock skew, SRAM pins included       0.610 ns at ss, 0.210 ns at ff
Utilization                          60.9% partition, 54.4% top
Outline                              release 1.3's, compared in DEF and LEF
Hold buffers                         0.76% partition, 1.13% top
Static IR drop                       0.05% partition, 0.37% top
Base-bus latency                     6 cycles at all 56 compare registers
Refill latency                       7 cycles in every partition
Refill rate                          1.000
Partition size                       18,943 synthesized, with 155 clock gates,
                                     and 162 spare cells placed by the flow
Top size                             12,123 synthesized, with 183 clock gates,
                                     and 1,728 spare cells
Power, workload run, typical corner  11.80 mW partition, 120.65 mW top (goals
                                     15.0 and 165 mW), against release 1.3's
                                     20.34 and 195.19 mW
Sign-off                             ``compare_partition_v2`` and
                                     ``timing_unit_v2`` SIGNOFF PASS (runs 24
                                     and 25)
===================================  =============================================

5.5 Known Weaknesses
--------------------

- Release 2.0's power comes from the workload run, in which the crank does
  not turn, so the angle registers, which are gated by change, look idle
  there. Each partition's power is its own run's, with copy 0's activity,
  which clocks all three equalizing stages.
- Ten of release 2.0's 104 mutants are listed as equivalent in
  ``v2/mutants/equivalent.txt``, each with its reason. One of them, the
  window registers' refresh after reset, shows only from a power-up state
  that no run from the ports can make.
- The mutant script's base change runs use a behavioural stand-in of the
  kit's clock gate cell (``tests/clock_gate_cell.v``), because the kit's
  model made the carry runs take 38 minutes. ``make v2-base-change`` uses
  the kit's model on the RTL and the routed netlists.
- The top has more clock cells than release 1.3 (877 against 566), one tree
  under each of its 183 gates, though its clock power fell from 10.03 to
  6.09 mW. The main testbench takes about twice as long in Verilator on
  release 2.0's RTL, with its many gated clocks.
- Equivalence of release 2.0's RTL with release 1.3's proves only for the
  groups whose gate is their old load enable. The groups gated by a change
  of value gave no answer within 20 minutes, as expected, and the SRAM
  clocks differ by design (Runs 22 to 26: Release 2.0, Power Recovery,
  section 5).
- Up to run 24 the project's flat timing, Liberty check and partition input
  hold read netlists without the antenna diodes, so the figures of those
  runs in these notes leave the diodes' pin loads out. Runs 25 and 26
  measured every release again with them.
- The Liberty check's tolerance at the typical corner is the slow corner's,
  taken as a bound because every part of it grows with the cells' delay. Its
  parts were not measured at that corner.

6 Release 3.0: 120 MHz Grade
============================

6.1 Change
----------

Release 3.0 is the 120 MHz grade of release 2.0: the same function cycle
for cycle at every port, with the ``func`` clock at 8.333 ns and the
``shift`` clock at 40 ns as before. Release 2.0 stays the 100 MHz part. Its
sources are release 2.0's with the patches in v3/ applied after those of v2/
to a copy in build/v3/source (``make v3-source``), whose own make builds
both levels in build/v3 (``make v3``). The sign-off configurations
``compare_partition_v3`` and ``timing_unit_v3`` read the grade's limits and
keep release 2.0's power goals.

The grade's limits that differ from release 2.0's, and the shift clock that
stays, are listed below.

=================================  ==============  ==============
Limit                              Release 2.0     Release 3.0
=================================  ==============  ==============
Clock period, ``func``             10.0 ns         8.333 ns
Clock period, ``shift``            40 ns           40 ns
Partition outline                  417,000 um2     480,000 um2
Die                                6,480,000 um2   6,990,000 um2
Power of each SRAM, estimate       6.0 mW          7.2 mW
=================================  ==============  ==============

The host and channel delays stay at 4.5 and 3.5 ns in ``func``, because the
bus bridge and the pin mux set them in ns whatever the clock. What changed:

- Synthesis and every repair work at 8.333 ns.
- RTL: the compare cells' time compare on the sign alone and their
  half-turn tests on the high bits, the partition registers' read data and
  the event word ORed in parallel, the round-robin arbiters' two searches
  side by side, the host interface's output gate and the bank host gates
  on superset enables with exact loads, and the event queues' counts
  formed ahead of the pop. No register is added, removed or moved (Timing
  Unit Specification, section 16.3).
- Budgets: minimum delays of every bus input and feedthrough derived again,
  which took the feedthroughs' hold buffers away (Partition Budgets and Bus
  Plan, section 2.7).
- Layout: the outline derived again (die 4065.48 x 1610.24 um, partition
  285.20 x 1506.88 um), the partitions' ``rst_n`` on a driver of its own,
  clock gates at the centre of their loads, the host output registers and
  the cells behind ``host_rsp_ready`` and ``host_cmd_valid`` beside their
  pins, and the eco stage repairing capacitance and slew on the extracted
  wires.

6.2 Sign-Off
------------

Release 3.0's release commit is 4373bbe. Run 33, ``make signoff
V3_SIGNOFF_TOP_FLAGS=--record`` from a clean checkout of it with build/ on
an empty folder, built release 3.0 and release 2.0's layouts and gave
SIGNOFF PASS for ``compare_partition_v3`` (29 checks, its figures within
2% of run 32's record) and for ``timing_unit_v3`` (30 checks, recording its
figures in runs/signoff.csv), with every measurement of the project's own
passed, and exited 0 after 2 h 16 min. Run 36, ``signoff run --release`` on
run 33's build, gave SIGNOFF PASS for ``compare_partition_v3`` (29 checks)
and ``timing_unit_v3`` (31 checks), both records within 2% of run 33's.

Every measurement of the project's own passed in run 33: flat timing in
both modes at both corners (+0.038 ns of setup at ss in ``func``),
insertion delay and skew, hold share, utilization, the budgets with release
3.0's own bus plan, the comparison with release 2.0 for a new outline
(pins, their order along each edge and the macros), gate-level latency,
the four-state reset check, the top's Liberty view at all three corners,
hold at every partition input, spare distance, scan shift through all ten
chains, equivalence of both final netlists with release 3.0's RTL, the
mutants (118: 104 caught and 14 equivalent) and the base change runs.
The eight mutants that the sign-off command drew and its benches left
(six in run 33, two more in the release run) each got a mutant of the
project's own and a run that catches it, two of them in new testbenches
(time wrap and event kind), or a reason why no port can tell it (one, the
partition 0 reset register), so ``make v3-mutants`` gives 125 mutants, 110
caught and 15 equivalent.
Release 3.0's RTL is proved equal to release 2.0's (``make
v3-rtl-equiv``). Run 32, the first such run at 729356e, had passed the
partition and 27 checks of the top before the session ended; its layouts
and figures are those of run 33. A clean-clone run of the test command
with an empty ``HOME`` at 3859a3f passed in 32 minutes. The record is Runs
27 Onwards: Release 3.0, the 120 MHz Grade.

6.3 Figures
-----------

The figures of release 3.0 (run 33) are listed below against release
2.0's (run 25).

=================================  ================  ================
Figure                             Release 2.0       Release 3.0
=================================  ================  ================
Clock, ``func``                    10 ns             8.333 ns
Flat setup, ss, func / shift       +0.090 / +1.553   +0.038 / +1.091
                                   ns                ns
Flat hold, ff / ss                 +0.101 / +0.477   +0.092 / +0.483
                                   ns                ns
Partition setup / hold             +0.091 / +0.101   +0.236 / +0.102
                                   ns                ns
Top setup / hold                   +0.198 / +0.129   +0.038 / +0.092
                                   ns                ns
Insertion delay, ss / ff           6.693 / 2.460 ns  6.272 / 2.311 ns
Skew, ss / ff                      0.610 / 0.210 ns  0.661 / 0.207 ns
Hold buffers, partition / top      0.76% / 1.13%     0.11% / 0.36%
Utilization, partition / top       60.9% / 54.4%     58.2% / 54.8%
Die                                6.449 mm2         6.546 mm2
Partition outline                  413,584 um2       429,762 um2
Partition cells, synthesized       18,943            20,017
Top cells, synthesized             12,123            12,497 (12,485
                                                     besides the 12
                                                     macros)
Partition cell area                233,424 um2       232,156 um2
Partition wire length              1,475,556 um      1,328,246 um
IR drop, partition / top           0.05% / 0.37%     0.07% / 0.45%
Power, partition / top, workload   11.80 / 120.65    13.34 / 143.55
                                   mW                mW
Power with the crank turning,      9.45 / 94.68 mW   10.69 / 112.38 mW
partition / top (own figure)
=================================  ================  ================

6.4 Known Weaknesses
--------------------

- Flat setup has +0.038 ns at ss, and the flat skew 0.661 ns against the
  0.7 ns limit, so a change of a cell at the top moves the margin.
- The partition's global routing is marginal: release 2.0's RTL routed at
  five of eight placement seeds, and one shared target adder failed at
  every seed tried.
- The only clock gates that share an enable, the two SRAM port gates of a
  bank's low and high word, are not merged. A development build that
  merged them (run 35, ``v3/proposed/sram_gates.patch``) took 152 clock
  cells and 0.56 mW out of the top and the skew from 0.661 to 0.497 ns,
  lost 0.019 ns of flat setup and failed the Liberty check at ff by
  0.015 ns of hold at one host input; it was not signed off.
- The top's sign-off takes over two hours: the corner bench's stall run,
  16.8 million cycles, takes 31 minutes on release 3.0's RTL and runs
  again under each mutant that no shorter run catches.
- The top's superset gates add clock edges only in stall cycles and in
  writes held behind a refill read, which neither workload run has.
- Release 3.0's RTL is proved equal to release 2.0's with every clock gate
  taken as the load enable of its registers and scan_en at 0; the gated
  SRAM clocks are compared through their chip selects.
- A 31-bit magnitude compare and the high-bit half-turn tests gained 0.1
  to 0.2 ns at placement against a placement noise of about 0.1 ns.

7 Releases 2.0 and 3.0: Shift Timing and Hand-Off SDC
=====================================================

7.1 Change
----------

Three checks or views of releases 2.0 and 3.0 were weaker than the Timing
Unit Specification (section 2) and the Integration Notes (section 1)
state, and were restored. Nothing in the RTL or the layout flow changed,
and the final DEFs of both levels of both releases rebuilt byte for byte as
before.

- Sign-off's ``shift`` mode now times ``scan_en`` as an ordinary input at
  its budget at both levels (``v2/scan_shift.patch``, which release 3.0
  takes after release 2.0's patches), in place of holding it at 1. The
  scan enables of the scan flip-flops, the test enables of the clock gates
  and the internal resets that ``scan_en`` holds inactive are therefore
  timed at the shift clock, at ss and ff on extracted parasitics, and with
  them the changes between shift and capture. ``func`` keeps the case
  analysis 0. The flat timing, partition input hold and Liberty check of
  the project read the same constraints, and the Liberty check compares
  ``scan_en`` in ``shift``. The top's configurations list the reset
  synchronizer's crossing for ``shift`` too.
- The hand-off files ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc`` hold each
  mode as sign-off reads it, with no trace of the layout flow's multicycle
  paths from ``scan_en`` (``flow/common/mode_sdc.tcl``, for every
  release's hand-off).
- CI holds release 3.0's routed layout to the floorplan and scan chain
  targets (``ci-v3``).

Releases 1.0 to 1.3 keep their constraints, in which sign-off holds
``scan_en`` by case analysis in both modes.

7.2 Sign-Off
------------

Run 40, ``make signoff V3_SIGNOFF_FLAGS=--record`` from a clean checkout of
61d631b with build/ on an empty folder, gave SIGNOFF PASS for
``compare_partition_v3`` (28 checks) and ``timing_unit_v3`` (30 checks),
with every measurement of the project's own passed, and exited 0 after
2 h 4 min. The records were renewed, because the timed endpoints rose by
more than the record check's 2% (partition 16,650 to 20,918, top 18,574 to
24,402). Every other recorded figure is unchanged. Run 43, ``signoff run
--release`` on run 40's build, gave SIGNOFF PASS for ``compare_partition_v3``
(29 checks) and ``timing_unit_v3`` (31 checks), both records within 2% of
run 40's. A clean-clone run of the
test command with an empty ``HOME`` at 61d631b passed in 32 min 45 s (run
41).

Run 42, ``make signoff-v2 SIGNOFF_FLAGS=--record`` from a clean checkout of
c5349d9 (61d631b and a fix of document markup), gave SIGNOFF PASS for
``compare_partition_v2`` (28 checks) and ``timing_unit_v2`` (30 checks),
with every measurement of the project's own passed with run 25's figures,
and exited 0 after 2 h 0 min. Its records were renewed for the timed
endpoints alone, as release 3.0's. The record is Runs: Scan Enable in
Shift, Hand-Off SDC and CI Floorplan Check.
