.. ============================================================================
.. eco3.rst
.. Runs 20 and 21: ECO 3 and release 1.3
.. ============================================================================

================================================================
Runs 20 and 21: ECO 3, Synchronization-Loss Flag, Release 1.3
================================================================

1 Cause
=======

``STATUS`` showed the synchronized flag only as it was at the read, so a loss
of synchronization that rules 4 and 1 regained between two reads of the host
was never seen, and at 6,000 rpm that takes two revolutions, 20 ms. ECO 3
adds ``STATUS`` bit 3, ``sync_lost``, which holds a loss until a read of
``STATUS`` returns and clears it (Timing Unit Interface Specification,
sections 8.1 and 10). It is the first fix made on release 1.2's spares, in
metal alone (Timing Unit Specification, section 14).

2 Build
=======

Run 20 is ECO 3's development build, on a copy of run 18's build folder
(releases 1.0 to 1.2, whose stage stamps matched). ``make eco3`` copied the
sources with eco/eco1's and eco/eco3's patches to build/eco3/source,
synthesized the copy, ran the ECO script on release 1.2's routed top, the
top's final stage and its GDS. The sign-off command ran on
``timing_unit_eco3``, and ``make measure-eco3`` ran every measurement of the
project on release 1.3.

2.1 Logic and spares
--------------------

The script found the registers by their RTL names and the two decodes by
their functions, and took 13 spares of five groups. Its report
(build/eco3/timing_unit/eco/eco3.txt) begins:

.. code-block:: text

   STATUS address decodes      _04037_
   CONTROL_READ decodes        _03633_ net4819
   select group                r6_c14, 69.0 um from the generator registers and address decode
   flag group                  r7_c12, 58.8 um from the response word and its load enable
   read bit group              r6_c12, 142.0 um from the response word
   fall relay group            r7_c14
   select relay group          r7_c13
   load enable launched by     12 registers, mean arrival 2.311 ns at ff
   clock leaf                  clknet_leaf_309_clock_top_head3259, 15 buffers and inverters to clk
   nets held                   21378
   router calls                1
   nets touched                28, routed again in full 7
   router drc violations       0

The spares and their functions are listed below.

========================  =========  ==================================================
Spare                     Cell       Function
========================  =========  ==================================================
``spare_r6_c14_inv_0``    inv_1      not base bus bit 96 (``STATUS`` bit 0)
``spare_r6_c14_nor_0``    nor2_1     fall = base bus bit 96 and not ``synchronized``
``spare_r6_c14_nand_0``   nand2_1    not select, select = ``CONTROL_READ`` and address 0x03
``spare_r6_c14_inv_1``    inv_1      select
``spare_r7_c14_inv_0``    inv_1      fall, first inverter of the pair on the way
``spare_r7_c14_inv_1``    inv_1      fall, second inverter of the pair
``spare_r7_c13_inv_0``    inv_1      select, first inverter of the pair on the way
``spare_r7_c13_inv_1``    inv_1      select, second inverter of the pair
``spare_r7_c12_nand_0``   nand2_1    not clear, clear = select and response load
``spare_r7_c12_ao_0``     a21o_1     ``sync_lost`` next = fall or (``sync_lost`` and not clear)
``spare_r7_c12_mux_0``    mux2_1     scan data in front of the flag
``spare_r7_c12_dff_0``    dfrtp_1    ``sync_lost``
``spare_r6_c12_ao_0``     a21o_1     bit 3 = (``sync_lost`` and select) or the old bit 3
========================  =========  ==================================================

A first placement of the logic put the read select's gates next to the
response word and the flag next to the generator, so the load enable, the
latest signal of the cycle, crossed the block twice. Setup at the response
word's bit 3 was -0.638 ns at the slow corner. The flag now sits next to the
response word and its enable, and the select, which settles early from the
command header, crosses instead (+1.142 ns).

The sign-off command's whole run on that layout then failed its electrical
limits on the two nets that cross, which drive-1 gates carried alone:

.. code-block:: text

   slew/func/ss_100C_1v60 fail 5 pins over; worst spare_r6_c14_nor_0/Y 3.066 ns (at most 1.479), spare_r7_c12_ao_0/B1 3.066 ns (at most 1.5)
   capacitance/func/ss_100C_1v60 fail 2 pins over; worst spare_r6_c14_nor_0/Y 107.9 fF (at most 50.36), spare_r6_c14_inv_1/Y 127.5 fF (at most 115.4)

Each now passes an inverter pair of a free group on the way. The first
choice for the fall, r6_c13, left three shorts between its inverters' pins
and its tie net after three router calls with three seeds, and so did the
select through it, so the script leaves that group out. Through r7_c14 and
r7_c13 the route closed in one call and the electrical check passed.

2.2 Clock leaf, reset and scan
------------------------------

The leaf is ungated, 15 buffers and inverters from ``clk``. The check that
stops on a gated leaf was seen to stop once, on a scratch copy of release
1.2's top in which a clock gate (``sky130_fd_sc_hd__dlclkp_1``, enable tied
high) stood in place of that leaf's buffer, with the leaf named to the
script:

.. code-block:: text

   clock leaf is gated: clknet_leaf_309_clock_top_head3259 is driven through gated_demo_gate (sky130_fd_sc_hd__dlclkp_1)

The script stopped before any connection and wrote no database. Left to
choose on the same copy, it listed that leaf under the gated ones left out
and took another. The figures of the leaf, the reset and the scan link are
in the Timing Unit Specification, sections 14.4 to 14.6: insertion delay
6.388 ns at the slow corner and 2.332 ns at the fast one, within 0.11 ns of
the registers that it meets; the leaf's eight other registers 0.054 ns
later at most; hold at the flag's D pin +0.262 ns at the fast corner, so no
inverter pair was needed for hold; removal +0.627 ns; chain 1 from 1,687 to
1,688 registers.

2.3 Routing
-----------

The first routed build let the router work on the whole database, and it
moved the wires of 231 nets that the fix did not touch. The script now holds
every other net's wiring while the router runs, and the project's wiring
comparison (scripts/wiring_diff.py) against release 1.2 reads:

.. code-block:: text

   PASS  untouched nets      21791 nets outside the touched list unchanged
         touched nets        15 changed, 13 appeared, 0 vanished, 0 unchanged, 0 in neither file

The comparison was seen to fail on release 1.1's top against release 1.2's
with the same list (554 other nets differ). Routing below met4 and routing
only a branch to each tapped net were tried (Timing Unit Specification,
section 14.7), and neither keeps met4, so the fix changes met1 to met4 on
its own nets and the frozen check holds via4 and met5.

2.4 Checks added
----------------

Three of the project's checks met the spare flip-flop on the clock and on a
chain for the first time. The floorplan check's chain trace stopped at the
flag's multiplexer (``chain 1 stops at 0 successors after
u_host_interface.response_word[25]``) and now follows a chain through a
multiplexer whose select is on the scan enable tree into a plain spare
flip-flop; with that select taken off, it fails again as it should. Flat
clock timing left the flag out with the tied spares and now counts a spare
flip-flop with a clock as a sink (18,423 registers). The spare report now
marks the used spares and measures every register to the nearest complete
group.

Equivalence first gave no answer, because no name paired the spare
flip-flop with ``sync_lost``:

.. code-block:: text

   INCONCLUSIVE (exit 2): unmatched-registers ... with registers that no name pairs

The flag's output net now carries the RTL register's name, as synthesis
names every register's output, and the check passed.

3 Results
=========

The figures of release 1.3 (run 20) against release 1.2 (run 18) are listed
below. Flat figures are across both levels with extracted parasitics, and
sign-off figures are the top's own run. The partition is release 1.2's.

=========================================  =========================  =========================
Figure                                     Release 1.2                Release 1.3
=========================================  =========================  =========================
Setup, flat, ss, ``func`` and ``shift``    +0.091, +1.613 ns          +0.089, +1.612 ns
Setup, flat, ff, ``func`` and ``shift``    +3.124, +3.189 ns          +3.124, +3.189 ns
Hold, flat, ff, both modes                 +0.052 ns                  +0.052 ns
Hold, flat, ss, both modes                 +0.485 ns                  +0.485 ns
TNS, setup and hold, both modes            0                          0
Top sign-off, setup and hold               +0.092, +0.049 ns          +0.090, +0.049 ns
Insertion delay, flat, ss and ff           6.751, 2.462 ns            6.751, 2.462 ns
Skew, flat, ss and ff                      0.518, 0.188 ns            0.518, 0.188 ns
Registers in the skew                      18,422                     18,423
Hold cells, top (P0 delay cells counted)   292, 2,006.9 um2, 0.86%    292, 2,006.9 um2, 0.86%
Wire length, top                           2,316,880 um               2,319,022 um
Power, workload run, top                   195.18 mW                  195.19 mW
Static IR drop, top                        0.58%                      0.58%
Spares used                                0                          13, in 5 groups
Worst register to a complete group         149.0 um                   230.4 um (350 beyond 150 um)
Scan chain 1                               1,687 registers            1,688 registers
=========================================  =========================  =========================

The flat setup slack at the slow corner fell by 2 ps on the same worst
path, the refill advance from the pick register to the queue table, whose
nets and clock leaves the fix does not touch; the cause was not traced.
Hold, insertion delay and skew did not move by a picosecond. Wire length,
power and IR drop are run 21's, the whole sign-off from a clean checkout.

3.1 Frozen check
----------------

The sign-off command's frozen check against release 1.2's routed top kept
ports, pins, pin order, outline, placement, clock tree (the flag excepted)
and base layers, and via4 and met5, with 0 cells added, removed, moved or
resized and 28 nets rerouted:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed

4 Not Run
=========

The stall run is not run on the ECO 3 netlist; at gate level its 2^24 - 1
cycles would take hours, and the flag's other runs pass on the routed
netlist. The release runs of the sign-off command leave the corner
testbench out, as for the earlier releases, so the flag's own runs count
there only through the main testbench's reads of ``STATUS``. The typical
corner of the top's Liberty check is not compared, as for the earlier
releases.

5 Release
=========

Run 21 is ``make signoff`` from a clean checkout of commit f535456, with
``build/`` linked to an empty folder. It rebuilt releases 1.0 to 1.2 and
then ECO 3 in 12 minutes, ran the sign-off command on both partitions side
by side (6 minutes), then on the four tops beside the measurements of
releases 1.2 and 1.3, ECO 3's mutants and the earlier releases' checks (55
minutes), and ended with exit 0 after 72.8 minutes. Its verdicts are listed
below.

==========================  ============  ======  ==================================
Configuration               Verdict       Checks  Frozen figures
==========================  ============  ======  ==================================
``compare_partition``       SIGNOFF PASS  29
``compare_partition_eco2``  SIGNOFF PASS  29      162 added, 0 moved, 181 removed
``timing_unit``             SIGNOFF PASS  31
``timing_unit_eco1``        SIGNOFF PASS  32      652 added, 0 moved, 0 removed
``timing_unit_eco2``        SIGNOFF PASS  32      1,730 added, 0 moved, 0 removed
``timing_unit_eco3``        SIGNOFF PASS  31      0 added, moved, removed or resized;
                                                  28 nets rerouted
==========================  ============  ======  ==================================

Every measurement of the project passed on release 1.3's layout and on the
three earlier releases, with the spare distance of release 1.3's top listed
as open. The 15 mutants of the flag's logic and the 14 of ECO 1's restart
logic were caught. Release 1.3's measurement summaries were the same as
run 20's, and those of releases 1.0 to 1.2 the same as run 19's, except
that the hold share now counts ECO 2's two P0 delay cells, which takes
release 1.2's top from 0.85% (290 cells) to 0.86% (292 cells). The two
recording runs rewrote runs/signoff.csv with release 1.3's figures.

The sign-off command's release run on run 21's build gave:

.. code-block:: text

   SIGNOFF PASS timing_unit_eco3: 32 passed; not applicable: rebuilt, faults

As for the earlier releases, the release run counts the main testbench
alone. It caught 28 of 30 drawn mutants and 19 of 20 control mutants, and
the survivors are those of releases 1.1 and 1.2: one cell's restart
condition and stall counter mutants, which the corner testbench catches in
the whole sign-off. The partition is release 1.2's, whose release run is
recorded in runs/eco2.rst.

A clean clone of the same commit ran the test command, ``make ci`` through
``.ci/run`` with an empty ``HOME``, and passed in 31 minutes.
