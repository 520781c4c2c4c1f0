.. ============================================================================
.. extraction.rst
.. Runs 11 to 13: sign-off's extraction in the flow
.. ============================================================================

=========================================================
Runs 11 to 13: Sign-Off's Extraction in the Flow
=========================================================

1 Cause
=======

Run 10 failed the top's sign-off on an SRAM read path that the flow had
passed. The same path was read on run 10's routed top with the flow's own
parasitics and with sign-off's, in one timing session each.

::

   path   g_bank[1].u_low_word dout1[2] -> u_return_crossbar.g_partition[0].slot_payload[2]
   flow's parasitics       clk1 at 10.43 ns   slack +0.07 ns
   sign-off's parasitics   clk1 at 10.56 ns   slack -0.05 ns

The data path agreed to 20 ps. The difference lay in the clock tree, whose
nets read more delay in sign-off's extraction. Two causes were found.

- The platform's technology LEF gives the cut layers no resistance, and
  ``set_layer_rc -via`` without ``-corner`` wrote its figures, meant as
  kilohms, into the database as ohms. The flow's extraction therefore saw
  vias of about 0.01 ohm, against the kit's 0.38 to 9.3 ohms, which sign-off
  sets. With the kit's figures the clock arrival at the SRAM agreed, and the
  gap on the path fell from 0.12 ns to 0.09 ns.
- The router's own extraction is not OpenROAD's, which sign-off runs. Over
  the top's 753 setup endpoints within 1 ns of failing, sign-off's slack
  differed from the router's by -0.24 to +0.32 ns, most of it in clock
  arrival. OpenROAD's extraction of the same DEF gave the same -0.05 ns as
  sign-off.

The read data nets were also weakly driven. Repair had left slews of 1.2 to
1.4 ns on them under the library's 1.5 ns limit, which cost 0.8 ns in the
next gate and 0.25 ns of setup time at the register.

2 Fixes
=======

- The cut layers take the kit's resistance in the database and, per corner,
  for estimates.
- Every routed DEF is extracted by OpenROAD at the three corners, as
  sign-off does. The router's repair on extracted wires stays, and a new
  eco stage then repairs setup and hold on OpenROAD's parasitics with a
  margin of 0.02 ns, reroutes the changed nets, and extracts again. The
  final SPEF files, the partition's timing views and flat timing all come
  from this extraction.
- Every top port gets a buffer at its pin that repair may not remove, as
  the partition's ports already did (``host_rsp_ready`` had lost its buffer
  in run 10).
- The top repairs slew to half the library limit, which buffers the read
  data nets across the middle channel.
- Hold is repaired before routing to a margin of 0.07 ns instead of 0.15 ns.
  On run 9, routed hold slack at sign-off fell below the placed estimate by
  at most 0.07 ns at 99% of the partition's 6,693 endpoints within 0.4 ns of
  failing (worst 0.14 ns), and the eco stage mends the rest on the final
  parasitics.

3 Hold Buffers
==============

Each of the partition's hold buffers was traced forward, through any
buffers, to the registers or ports that it feeds, and counted once under
the first class below that it reaches.

======================================================  ======  ======
Hold buffers feeding                                    Run 9   Run 11
======================================================  ======  ======
Scan links inside the compare cells (SCD)               235     6
Scan links of the base pipeline (SCD)                   54      1
Prefetch to active register (D)                         66      0
Base bus west station, from ``base_in``                 200     210
Return input register, from ``return_in``               143     151
Output ports (feedthroughs and own slots)               80      312
Resets and others                                       6       3
Total                                                   784     683
======================================================  ======  ======

The skew between registers did not drive the share. At the fast corner,
where hold binds, run 9's compare cell registers behind the descriptor clock
gates were clocked 0.03 to 0.04 ns after the others (sign-off's arrivals),
within a spread of 0.11 ns over the whole partition. Most buffers brought
links that already held by a few tens of picoseconds up to the 0.15 ns
margin. Keeping each compare cell's registers in a placement region was
tried on run 9's floorplan and rejected: the placer treats a region that
holds cells as closed to every other cell, so bands for the 14 cells would
leave the shared logic, port buffers and clock buffers no rows.

The buffers that remain sit on the partition's ports, whose minimum input
and output delays are budgeted at 0 ns from the mean clock arrival, so a
feedthrough must take at least the hold uncertainty and margin by itself.
Flat timing shows the bus inputs holding by 0.36 ns or more at the fast
corner. The output ports' count rose because run 11 also kept the cell at
every output pin from repair, which then had to add a buffer where it had
resized that cell before. A minimum delay taken from the upstream
register's clock-to-output would remove most of the input buffers.

4 Flat Paths
============

The ten worst flat paths in each mode stand in the flat timing summaries
(``make flat-timing``). At the slow corner in ``func`` the ten worst are the
same two compare cell paths in each of the four partitions, inside one
partition, with no boundary crossed.

::

   0.033  u_partition_3/g_cell[5].u_cell.target[3]/Q -> .../g_cell[5].u_cell.event_data[9]/D  (P3)
   0.036  u_partition_2/g_cell[3].u_cell.target[1]/Q -> .../u_prefetch_gate.u_cell/GATE       (P2)

The worst path across a partition edge in ``func`` has 1.239 ns (reset
release into P3), and the worst hold across an edge 0.361 ns at the fast
corner (base bus into P0's station). In ``shift`` the worst setup paths are
the crank and cam inputs (1.647 ns) and the worst across an edge a scan
input (19.360 ns). Run 9's gap between flat timing (+0.004 ns) and the
partition's own sign-off (+0.040 ns) came with the flow's extraction. In run
11 both read OpenROAD's extraction, and flat timing's worst path, +0.033 ns,
is the partition's own worst path, which its sign-off reads as +0.029 ns.

5 Run 11 at the Top
===================

The partition's whole sign-off run gave SIGNOFF PASS (28 checks). The top's
failed one check.

::

   FAIL  clocks  slew/func/tt_025C_1v80: 154.05 ps (at most 150),
                 u_descriptor_store.u_queue_table.g_partition[0].g_cell[9].address_field[7]/CLK;
                 8 of 3382 pins over

Seven queue table registers behind one clock leaf, and none elsewhere, were
over the limit. The tree's own repair had judged the routed clock slew on
the router's extraction. On OpenROAD's, the leaf's pins read 0.253 ns at
the slow corner and 0.154 ns at the typical one, about 0.61 of it, and a
second leaf read 0.243 ns. The eco stage now gives every clock buffer whose
register pins exceed 0.23 ns at the slow corner on sign-off's parasitics the
next larger size. On run 11's routed top that mended both leaves in one
round, with setup and hold unchanged.

The partition's output cells, kept from repair in run 11 as the top's are,
had each of the 312 feedthrough bits take a hold buffer (section 3). The
partition leaves them free again, and the output ports' hold buffers fell
to one.

6 Run 12
========

Run 12 was ``make signoff`` from a clean checkout at commit 6b5a203, with the
build folder linked to an empty one. It stopped in the top's route stage.

::

   global route overflow: 1 gcell edges
   global route leaves 1 congested gcell edges, see .../timing_unit/route/congestion.rpt

The edge lay just above bank 3's low-word SRAM, where the read data of the
west banks runs east to the crossbar, one track over its adjusted capacity
with free tracks left. It was in the first global route of the stage, which
only gives repair its wire estimates, and the stage now stops only on the
route that detailed routing follows. The partition had routed, but at
61.04% utilization against the floorplan check's bound of 61%. Its cell
area had grown 15.2% from synthesis once the eco stage repaired on
sign-off's parasitics, against the 13% that its outline allowed for, so the
growth factor is now 1.14.

7 Run 13
========

Run 13 was ``make signoff`` from a clean checkout at commit a86bd73. Both
levels gave SIGNOFF PASS, with the lock check not applicable because the
clone stood where no locked limits lie beside it. Two project measurements
failed.

::

   FAIL  skew      1.429 ns (at most 0.7) over 18422 registers and 16 SRAM clock pins
   FAIL  outline   276.46 x 1496.00 um, plan 274.62 x 1493.28 um

The budget check failed only because the budget document still gave the
narrower partition, and ``make bus-plan`` renewed its figures. The skew had
two causes, both in the top's tree. The tree builder had given it 9 levels
where run 11's had 7, so the top's sinks came 0.63 ns after the partitions'
registers on sign-off's parasitics, while the match buffers, sized on the
placed estimate, had judged the branches equal. Three west SRAM clk0 pins
came 0.5 ns after the other SRAM pins, through three clkbuf_4 stages that
ran from the south row up into the north row's column and back.

The top's eco stage now measures the spread of clock arrival across both
levels on sign-off's parasitics, the partitions' registers taken from their
pin arrival and their views. It sizes the match buffers, upsizes the clock
buffers behind the latest top sinks one at a time until the spread is
0.55 ns, and sizes the match buffers again. On run 13's routed top that
took 8 buffers, and the flat measurement then read 0.543 ns of skew and
6.732 ns of insertion delay.

8 Figures
=========

Run 11 was built from an empty build folder, the synthesized netlists
aside, at commit 435c9ef. Runs 13 and 14 were ``make signoff`` from clean
checkouts at commits a86bd73 and a35926b; run 14 is release 1.0
(``release.rst``). Their figures are listed below with run 9's.

===================================  ==========  ==========  ==========  ==========
Figure                               Run 9       Run 11      Run 13      Run 14
===================================  ==========  ==========  ==========  ==========
Partition hold buffers               2.07%       1.78%       1.34%       1.34%
Top hold buffers                     0.65%       0.58%       0.93%       0.94%
Flat setup WNS, ss, func             +0.004 ns   +0.033 ns   +0.215 ns   +0.215 ns
Flat hold WNS, ff, func              +0.131 ns   +0.099 ns   +0.100 ns   +0.100 ns
Flat skew, ss                        0.554 ns    0.530 ns    1.429 ns    0.543 ns
Insertion delay, ss                  6.543 ns    6.298 ns    7.244 ns    6.732 ns
Partition utilization                60.9%       60.8%       60.8%       60.8%
Top utilization                      54.2%       54.3%       54.4%       54.4%
Partition sign-off                   PASS        PASS        PASS        PASS
Top sign-off                         PASS        FAIL        PASS        PASS
===================================  ==========  ==========  ==========  ==========

In run 11 the partition's eco stage found setup at -0.006 ns on sign-off's
parasitics and closed it in one round. The flow's final report then read
+0.015 ns of setup at the slow corner and +0.073 ns of hold at the fast one,
and the partition's sign-off +0.029 ns and +0.088 ns. In run 14 the flow read
+0.078 ns and +0.049 ns, and sign-off +0.207 ns and +0.084 ns. The flow's
figure is the lower. The flow times both corners in one session, where
sign-off loads one corner at a time; the difference was not traced further,
and it errs on the safe side.
