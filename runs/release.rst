.. ============================================================================
.. release.rst
.. Run 14: release 1.0 from a clean checkout
.. ============================================================================

=====================================
Run 14: Release 1.0
=====================================

1 Runs
======

Run 14 was ``make signoff`` from a clean checkout of commit a35926b, with
``build/`` linked to an empty folder. It rebuilt both levels from synthesis
to GDS, the eco stages included, built the hand-off views and the partition's
supply feeds, ran the sign-off command at both levels with ``--record``, and
then the project's own measurements, the scan shift simulation, equivalence
checking and the floorplan check. It ended with exit code 0 after about 40
minutes. The sign-off command's release runs (``--release``) then judged the
same database at both levels. The verdicts are listed below.

======================  ==============================  ==============================
Level                   ``make signoff`` (run 14)       ``signoff run --release``
======================  ==============================  ==============================
``compare_partition``   SIGNOFF PASS, 28 checks         SIGNOFF PASS, 29 checks
``timing_unit``         SIGNOFF PASS, 30 checks         SIGNOFF PASS, 31 checks
======================  ==============================  ==============================

The release runs count the main testbench alone for coverage and mutants,
so the corner testbench, and with it the stall timeout, is left out there.
The test command of continuous integration (``bash .ci/run``, which calls
``make ci``) passed on a clean clone of the same commit with an empty home
folder, in 30 minutes.

2 Project Measurements
======================

Every measurement of the project's own passed in run 14, as listed below.

=================================  ==============================================
Measurement                        Result
=================================  ==============================================
Flat setup, ss, ``func``           +0.215 ns, no endpoint below 0
Flat setup, ss, ``shift``          +1.613 ns
Flat hold, ff, ``func`` and        +0.100 ns
``shift``
Flat hold, ss                      +0.485 ns
Clock insertion delay              6.732 ns at ss, 2.457 ns at ff (limit 7.5)
Clock skew, SRAM pins included     0.543 ns at ss, 0.194 ns at ff (limit 0.7)
Hold buffers                       1.34% partition, 0.94% top (under 2%)
Utilization                        60.8% partition, 54.4% top
Floorplan check                    7 of 7 partition, 8 of 8 top
Budgets and bus plan               928 bus pins, 952 port bits in both modes,
                                   stations, no mismatch
Base-bus latency, netlist          6 cycles at all 56 compare registers
Refill latency, netlist            7 cycles in every partition (limit 14)
Four-state reset check             no unknown control output in 400 samples
Scan shift                         10 chains, 9,400 cycles, pass
Equivalence with the RTL           both levels equivalent (exit 0)
=================================  ==============================================

3 Worst Paths
=============

The flat timing summaries list the ten worst paths in each mode. The worst
three, with the levels that each crosses, are below.

::

   setup, ss, func
     0.215  u_partition_0/g_cell[8].u_cell.event_valid/Q -> u_partition_0/u_event_arbiter.event_word[8]/D  (P0)
     0.215  (the same path in P1, P2 and P3)
     0.829  u_partition_3/u_event_arbiter.event_word[3]/Q -> u_host_interface.listened_event[3]/D  (P3 > P2 > P1 > P0 > top)
   setup, ss, shift
     1.613  crank_in -> u_angle_generator.g_pin[0].u_synchronizer.first_stage/D  (top)
     1.924  cam_in[1] -> u_angle_generator.g_pin[2].u_synchronizer.first_stage/D  (top)
     1.934  cam_in[0] -> u_angle_generator.g_pin[1].u_synchronizer.first_stage/D  (top)
   hold, ff, func and shift
     0.100  u_partition_1/g_cell[4].u_cell.compare_value[13]/Q -> u_partition_1/g_cell[9].u_cell.prefetch[48]/SCD  (P1)
     0.100  (the same link in P0 and P2)
     0.172  u_angle_generator.base_bus[95]/Q -> u_partition_0/u_base_pipeline.station[95]/D  (top > P0)

The 0.829 ns path is the worst across a partition edge in ``func``: the event
bus of P3 through the feedthroughs of P2, P1 and P0 to the top.

A last ``make signoff`` from a clean checkout of the release commit,
7304f22, which adds only documents and run records to a35926b, was run 15.
It gave SIGNOFF PASS at both levels with the same figures as run 14, and
every project measurement passed again.

4 Layout
========

The routed top and partition are drawn in the doc/images folder
(``timing_unit.png`` and ``compare_partition.png``, by ``make doc-picture``
from run 14's database).

5 Not Run or Not Checked
========================

- The top level's own LEF and Liberty views are written but not read by any
  check. No committed view is compared with a rebuilt one.
- The sign-off command's DRC left out the density rules, and its router
  check skips some enclosure rules of the LEF, as its notes say.
- SRAM paths, power and IR drop rest on the SRAM's typical-only view and are
  estimates.
- The protocol models (``make model``) were not run for this release.
- The partition is timed at the top through its Liberty views; flat timing
  of both levels is the project's own measurement above.
