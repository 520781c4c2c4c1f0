# Crank-Angle Timing Unit

The timing unit is the crank-angle injection and ignition timer of a
powertrain microcontroller. It turns a 60-2 crank wheel and two cam inputs
into engine angle, and drives 64 injector and ignition channels from queues
of pulse descriptors that a host loads over a 32-bit command stream. It is
built in sky130hd at 100 MHz and hardened as two levels: the top level
`timing_unit`, with the angle generator, the descriptor store in eight SRAMs,
the bank crossbar and the host interface, and four copies of the partition
`compare_partition`, each with 14 compare cells and 16 channels.

![Top level after clock tree synthesis](doc/images/timing_unit.png)

The picture shows the top level after its clock tree stage: the SRAM block at
the west end and the four partitions in a row to the east (drawn by
`make doc-picture` from run 2).

## Status

The design is not signed off. The RTL, testbench and flow exist at full size,
and both levels are placed and have clock trees. Routing, GDS and a whole
sign-off run are open. The figures below come from commit d1e8042 (run 2 in
[runs/](runs/README.rst)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 100 MHz | setup WNS +0.156 ns (partition), +0.803 ns (top), ss, clock tree stage, estimated parasitics | 2 |
| Hold | met at ff | hold WNS +0.150 ns (partition), +0.157 ns (top), ff, clock tree stage | 2 |
| Partition size | about 19,000 cells | 19,033 cells at `COMPARE_CELLS` = 14 | 2 |
| Top size | about 19,000 cells | 14,294 cells | 2 |
| Utilization | 60% partition, 54% top | 59.8% partition, 54.0% top, clock tree stage | 2 |
| Outline | 2.5:1, under 7 mm2 | 3833.64 x 1531.36 um, 5.87 mm2 | 2 |
| Clock insertion delay | at most 7.5 ns across both levels | not measured flat yet | |
| Clock skew | at most 0.7 ns across both levels | not measured flat yet | |
| Hold buffers | under 2% of cell area | not measured yet | |
| Static IR drop | 3% per rail | not measured yet | |
| Refill rate | one refill per partition per cycle | testbench workload run not passing yet | |
| Base-bus latency, refill bound | equal at every compare register, at most 14 cycles | gate-level run not written yet | |
| Sign-off | SIGNOFF PASS at both levels | not run whole | |

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design
and bench checks at both levels, the flow at full size through its last
stage, the stage slack and floorplan checks, the sign-off command's early
constraint checks on the placed layouts, and equivalence checking of the last
netlist against the RTL. `.ci/run` installs what it needs and calls it.

| Target | What it builds |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts` | one stage at both levels, in build/LEVEL/STAGE |
| `make abstract` | the partition's LEF and one Liberty per corner for the top |
| `make equiv` | equivalence of the last stage's netlist with the RTL |
| `make check-floorplan` | floorplan targets on the placed layouts |
| `make model` | the refill protocol models, outside CI |

Stages rerun when the content of their inputs changes. `build/` is a link to
a folder outside the checkout, made by hand; without it make builds in place.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and OpenROAD, Yosys, Verilator and KLayout for the open
steps. The synthesis, layout, simulation and equivalence tools, their
versions and which tool runs each step are listed in [tools/](tools/README.rst).

## Documents

- [Timing Unit Specification](doc/specification.rst): design, pipeline,
  floorplan, clocking, power and targets.
- [Timing Unit Interface Specification](doc/interface.rst): ports, packets,
  registers, timing and collision outcomes.
- [Partition Budgets and Bus Plan](doc/budgets.rst): port budgets, pins and
  stations.
- [Timing Unit Design Review](doc/design_review.rst): faults found in the plan
  and how each is covered.
