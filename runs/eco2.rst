.. ============================================================================
.. eco2.rst
.. Runs 18 and 19: ECO 2 and release 1.2
.. ============================================================================

===============================================
Runs 18 and 19: ECO 2, Spare Cells, Release 1.2
===============================================

1 Cause
=======

Release 1.1 has no spare cells, so any later functional fix would again be a
base-layer change, as ECO 1 was. ECO 2 adds spare groups to both levels of
the released databases, on a grid that puts every register within 150 um of
a group (Timing Unit Specification, section 13). The partition stood at
60.8% against the 61.0% that the floorplan check allows, about 790 um2 short
of room for its 18 groups, so the room came from its hold buffers behind the
registered bus inputs, whose minimum input delay was budgeted at 0 ns.

2 Build
=======

Run 18 is ECO 2's development build, on a copy of run 17's build folder
(releases 1.0 and 1.1, whose stage stamps matched). ``make eco2`` copied
the constraints and scripts with eco/eco2's patch to build/eco2/source, ran
the partition's ECO script on release 1.0's routed partition, the copy's
final stage and the partition's views, then the top's ECO script on release
1.1's routed top with those views. The sign-off command ran on both ECO 2
configurations, and ``make measure-eco2`` ran every measurement of the
project on release 1.2.

2.1 Budget and buffers
----------------------

The new minimum input delay of ``base_in`` and slot 0 of ``return_in``,
0.25 ns in both modes, is derived in Partition Budgets and Bus Plan,
section 2.5, from flat hold at the inputs of P1 to P3 (lowest 0.264 ns at
the fast corner, at P2's ``base_in[98]``). Of the partition's 401 hold
buffers, 353 lie where every path starts at a registered bus input and ends
at a register. The first script removed 228 of them. The sign-off command
then failed ``electrical``:

.. code-block:: text

   fail port_buffers: 45 ports meet logic with no buffer or pad between:
   base_in[12], base_in[13], base_in[15], base_in[1], base_in[6] and 40 more

At those ports the first hold buffer had also been the port's buffer. The
script now keeps every hold buffer that a port drives (one for each of the
172 registered inputs) and removes the other 181, all of which meet the
removal rule: every register fed keeps at least 0.05 ns of hold at both
corners once the buffer's later edge is taken off. Its summary
(build/eco2/compare_partition/eco/eco2.txt) reads:

.. code-block:: text

   release with ECO 2 budgets   setup 0.078 ns  hold 0.049 ns
   hold buffers on bus inputs  181
   hold buffers removed        181, 1591.5 um2
   spare grid                  2 columns, 9 rows, goal 150.0 um
   room after removal          2353.0 um2
   full group                  71.3 um2, flip-flop in every group
   spare groups                18, 162 cells, 1283.7 um2
   router drc violations       0
   after routing               setup 0.077 ns  hold 0.049 ns
   utilization                 60.73 %
   release cells moved         0

At the top, with the partition's new views, two P0 inputs missed the
margin (hold -0.051 ns before the ECO, worst at ``base_in[94]``), and each
took a ``dlygate4sd1_1`` west of its pin, ``eco2_p0_delay_base_in_79`` and
``eco2_p0_delay_base_in_94``. Nothing else at the top missed hold.

2.2 Spare groups
----------------

The project's spare report (scripts/spare_report.tcl) found two faults in
the first build. Every spare flip-flop's clock pin was open, because the
kit types it as a clock pin and the group script tied only signal pins:

.. code-block:: text

   FAIL  spare inputs        18 of 306 inputs not on their group's tie net, first: spare_r0_c0_dff_0/CLK

The clock pins are now tied with the other inputs. And at the top, where
grid points on an SRAM or a partition held no group, 30 registers lay beyond
the goal, 29 of them read data registers in the strip under the low-word
SRAMs:

.. code-block:: text

   FAIL  spare distance      3382 registers, worst 518.3 um at u_descriptor_store.descriptor_read_data[26]$_DFFE_PP_, 30 beyond the goal of 150 um

Such a point now moves to the nearest place beside the macro that lies in
its own grid cell. Of the top's 286 grid points, 128 are free, 64 move and
94 hold no group, which gives 192 groups. The report was seen to fail on a
bad input twice: on release 1.0's partition, which has no group (``FAIL
spare groups  no spare group found``), and on a scratch copy of the ECO
partition with group r0_c0 deleted (``FAIL spare distance ... worst 213.0
um ..., 62 beyond the goal``), which a pending row
``spare_distance_compare_partition`` turned into a listed item.

2.3 Sign-off
------------

The first sign-off run of the partition also failed ``frozen``, whose clock
tree comparison counts each spare flip-flop as an added clock-tree cell
though its clock pin is on the tie net:

.. code-block:: text

   fail clock_tree: 18 changes: spare_r0_c0_dff_0 (added), spare_r0_c1_dff_0 (added), ...

Both configurations now list ``spare_*_dff_*`` under ``except`` beside the
removed ``hold*`` buffers, with the reason. The project's floorplan check
and flat clock measurement likewise count the spare flip-flops apart from
the chains and from the clock's sinks.

3 Results
=========

The figures of release 1.2 (run 18) against release 1.1 (runs 16 and 17)
are listed below. Flat figures are across both levels with extracted
parasitics. Sign-off figures are each level's own run.

=========================================  =========================  =========================
Figure                                     Release 1.1                Release 1.2
=========================================  =========================  =========================
Partition cell area, sign-off              233,175 um2                232,870 um2
Top cell area, sign-off                    219,637 um2                233,348 um2
Utilization, partition and top             60.8%, 54.5%               60.7%, 54.7%
Partition hold buffers                     401, 3,124.2 um2, 1.34%    220, 1,532.7 um2, 0.66%
Top hold buffers                           290, 1,989.4 um2, 0.91%    290, 1,989.4 um2, 0.85%
P0 delay cells at the top                  none                       2, 17.5 um2
Setup, flat, ss, ``func`` and ``shift``    +0.092, +1.613 ns          +0.091, +1.613 ns
Setup, flat, ff, ``func`` and ``shift``    +3.125, +3.189 ns          +3.124, +3.189 ns
Hold, flat, ff, both modes                 +0.100 ns                  +0.052 ns
Hold, flat, ss, both modes                 +0.485 ns                  +0.485 ns
TNS, setup and hold, both modes            0                          0
Partition sign-off, setup and hold         +0.207, +0.084 ns          +0.209, +0.100 ns
Top sign-off, setup and hold               +0.092, +0.132 ns          +0.092, +0.049 ns
Insertion delay, flat, ss and ff           6.749, 2.462 ns            6.751, 2.462 ns
Skew, flat, ss and ff                      0.516, 0.187 ns            0.518, 0.188 ns
Wire length, partition and top             1,237,900, 2,310,989 um    1,237,510, 2,316,880 um
Power, workload run, top                   195.25 mW                  195.18 mW
Static IR drop, partition and top          0.06%, 0.58%               0.06%, 0.58%
=========================================  =========================  =========================

Flat setup did not move. Flat hold at the fast corner fell from +0.100 to
+0.052 ns, now at P0's ``return_in`` inputs, where the partition's own
buffers came out and the top's registers sit beside P0. Setup and hold in
``shift`` are unchanged at the slow corner and equal to ``func`` at the
fast one.

3.1 Hold at the partition inputs
--------------------------------

The worst flat hold at the registered bus inputs of each copy is listed
below, before (release 1.1) and after (release 1.2). ``shift`` gave the
same figures as ``func`` at these inputs, which check the same D pins on the
same clock.

===========  ==============  ===============  ===============  ===============  ===============
Copy         Input           ff before (ns)   ff after (ns)    ss before (ns)   ss after (ns)
===========  ==============  ===============  ===============  ===============  ===============
P0           ``base_in``     0.182            0.066            1.062            0.698
P0           ``return_in``   0.201            0.052            1.064            0.626
P1           ``base_in``     0.397            0.283            1.455            1.089
P1           ``return_in``   0.409            0.279            1.734            1.341
P2           ``base_in``     0.388            0.275            1.430            1.065
P2           ``return_in``   0.693            0.564            2.618            2.227
P3           ``base_in``     0.398            0.284            1.458            1.091
P3           ``return_in``   0.972            0.843            3.489            3.098
===========  ==============  ===============  ===============  ===============  ===============

Slots 1 to 3 of P0 to P2's ``return_in`` pass through to slot 0 of the
copies to the east, so their figures moved with those copies' slot 0. The
request, event, reset and scan inputs moved by 4 ps at most at the fast
corner and 17 ps at the slow one (at P0's ``request_in[14]``), from the
rerouted nets around them. ``shift`` differs from ``func`` only at the
partitions' ``rst_n``, which no hold path reaches in ``shift``. The partition alone,
against its new budgets, holds its registered bus inputs by 0.179 ns
(``base_in``) and 0.075 ns (``return_in``) at the fast corner.

3.2 Frozen check and spares
---------------------------

The sign-off command's frozen figures and the spare report are listed
below.

=====================  ===========  ===========  =========  =============  ==============  ====================
Level                  Cells added  Cells moved  Removed    Nets rerouted  Worst distance  Beyond 150 um
=====================  ===========  ===========  =========  =============  ==============  ====================
``compare_partition``  162          0            181        485            145.9 um        0 of 3,760 registers
``timing_unit``        1,730        0            0          557            149.0 um        0 of 3,382 registers
=====================  ===========  ===========  =========  =============  ==============  ====================

4 Not Run
=========

Not run: the
typical corner of the top's Liberty check, as for the earlier releases; a
metal-only fix on the spares, which the integration notes describe but no
run has tried; a timing check of a spare flip-flop once clocked. The P0
delay cells are named ``eco2_p0_delay_*``, not ``hold<N>``, so the hold
share leaves them out; with them the top's share is 0.86%. The spare
outputs have no nets, which flat timing counts among its drivers without
parasitics (2,724, against 348 before ECO 2).

5 Release
=========

Run 19 is ``make signoff`` from a clean checkout of commit 049f7b4, with
``build/`` linked to an empty folder. It rebuilt releases 1.0 and 1.1 and
then ECO 2 in 11 minutes, ran the sign-off command on both partitions side
by side (7 minutes), then on the three tops beside release 1.2's
measurements and the earlier releases' checks (52 minutes), and ended with
exit 0 after 69.3 minutes. Its verdicts are listed below.

==========================  ============  ======  ==================================
Configuration               Verdict       Checks  Frozen figures
==========================  ============  ======  ==================================
``compare_partition``       SIGNOFF PASS  29
``compare_partition_eco2``  SIGNOFF PASS  29      162 added, 0 moved, 181 removed
``timing_unit``             SIGNOFF PASS  31
``timing_unit_eco1``        SIGNOFF PASS  32      652 added, 0 moved, 0 removed
``timing_unit_eco2``        SIGNOFF PASS  31      1,730 added, 0 moved, 0 removed
==========================  ============  ======  ==================================

Every measurement of the project passed on release 1.2's layout and on both
earlier releases, and the 14 restart mutants of ECO 1 were caught. Release
1.2's measurement summaries were the same as run 18's, those of releases
1.0 and 1.1 the same as run 17's, and the ECO runs rewrote
runs/signoff.csv with the figures that run 18 had recorded. The earlier
releases' runs passed their record check against the recorded figures.

The sign-off command's release runs on run 19's build gave:

.. code-block:: text

   SIGNOFF PASS compare_partition_eco2: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS timing_unit_eco2: 32 passed; not applicable: rebuilt, faults

As for release 1.1, the release runs count the main testbench alone. At the
top it caught 28 of 30 drawn mutants and 19 of 20 control mutants, and the
survivors are release 1.1's: a stall counter mutant and one cell's restart
condition, both caught by the corner testbench in the whole sign-off.
