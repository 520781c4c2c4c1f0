# Crank-Angle Timing Unit

The timing unit is the crank-angle injection and ignition timer of a
powertrain microcontroller. It turns a 60-2 crank wheel and two cam inputs
into engine angle, and drives 64 injector and ignition channels from queues
of pulse descriptors that a host loads over a 32-bit command stream. It is
built in sky130hd as two hardened levels: the top level `timing_unit`, with
the angle generator, the descriptor store in eight SRAMs, the bank crossbar
and the host interface, and four copies of `compare_partition`, each with 14
compare cells and 16 channels. Releases 1.0 to 2.0 run at 100 MHz, and
release 3.0 is a 120 MHz grade of release 2.0's function.

<img src="doc/images/timing_unit_v3.png" width="520" alt="Top level of release 3.0, routed">

Release 3.0's routed top, with the SRAM block at the west end and the four
partitions in a row to the east (`make doc-picture-v3`, run 32, whose
layouts run 33 repeated exactly).

## Targets

Release 2.0's figures come from run 42, a `make signoff-v2` from a clean
checkout of commit c5349d9, and release 3.0's from run 40, a `make signoff`
from a clean checkout of commit 61d631b. Both commits keep the releases'
designs and layouts (the final DEFs rebuilt byte for byte as before) and
time `scan_en` in `shift` at its budget (runs/scan_shift.rst), and the
figures equal those of runs 25 and 33, the releases' first sign-off runs,
but for the count of timed endpoints.

| Target | Specification | Release 2.0 (run 42) | Release 3.0 (run 40) | Measured by |
|---|---|---|---|---|
| Clock | 100 MHz in `func` (120 MHz, 8.333 ns, for release 3.0), 25 MHz in `shift` | 100 MHz and 25 MHz | 120 MHz and 25 MHz | sign-off timing, flat timing |
| Setup, flat across both levels | met at ss in `func` and `shift` | +0.090 ns in `func`, +1.553 ns in `shift` | +0.038 ns in `func`, +1.091 ns in `shift` | `make flat-timing`, extracted |
| Hold, flat across both levels | met at ss and ff | +0.101 ns at ff, +0.477 ns at ss | +0.092 ns at ff, +0.483 ns at ss | `make flat-timing`, extracted |
| Setup and hold at each level | met at every corner and mode | partition setup +0.091 ns, hold +0.101 ns; top setup +0.198 ns, hold +0.129 ns | partition setup +0.236 ns, hold +0.102 ns; top setup +0.038 ns, hold +0.092 ns | sign-off `slack` |
| Clock insertion delay | at most 7.5 ns | 6.693 ns at ss, 2.460 ns at ff | 6.272 ns at ss, 2.311 ns at ff | `make clock-skew`, flat |
| Clock skew, SRAM pins included | at most 0.7 ns | 0.610 ns at ss, 0.210 ns at ff | 0.661 ns at ss, 0.207 ns at ff | `make clock-skew`, flat |
| Hold buffers | under 2% of cell area | 0.76% partition, 1.13% top | 0.11% partition, 0.36% top | `make hold-share` |
| Utilization | 60% partition, 54% top | 60.9% partition, 54.4% top | 58.2% partition, 54.8% top | `make utilization` |
| Outline | 2.5:1, under 7 mm2 | release 1.3's (4032.36 x 1599.36 um, 2.52:1, 6.45 mm2), compared in DEF and LEF | derived again (4065.48 x 1610.24 um, 2.52:1, 6.55 mm2; partition 285.20 x 1506.88 um), pins on their edges in their order | floorplan check |
| Static IR drop | 1% partition, 2% top | 0.05% partition, 0.37% top | 0.07% partition, 0.45% top | sign-off `ir` |
| Base-bus latency | equal at every compare register, at most 7 cycles | 6 cycles at all 56 compare registers | 6 cycles at all 56 compare registers | `make gate-latency` |
| Refill latency | at most 14 cycles | 7 cycles in every partition | 7 cycles in every partition | `make gate-latency` |
| Refill rate | one a cycle per partition | 1.000 | 1.000 | testbench workload run |
| Budgets and bus plan | match the routed design | passed | passed | `make check-budgets` |
| Scan | ten chains | shift through all ten chains passed | shift through all ten chains passed | `make scan-sim` |
| Spare distance | every register within 150 um of a spare group | worst 147.1 um at the top | worst 148.9 um at the top, 141.2 um in the partition | `make spare-report` |
| Partition size | about 19,000 cells | 18,943 synthesized, with 155 clock gates, and 162 spare cells placed by the flow | 20,017 synthesized, with 155 clock gates, and 180 spare cells placed by the flow | synthesis |
| Top size | about 19,000 cells | 12,123 synthesized, with 183 clock gates, and 1,728 spare cells | 12,497 synthesized, with 183 clock gates, and 1,728 spare cells | synthesis |
| Power, workload run, typical corner | partition 15.0 mW, top 165 mW | 11.80 mW partition, 120.65 mW top | 13.34 mW partition, 143.55 mW top, at 8.333 ns | sign-off `power` |
| Sign-off | SIGNOFF PASS at every level | `compare_partition_v2` (28 checks) and `timing_unit_v2` (30 checks) SIGNOFF PASS in run 42, figures recorded; before the change of `shift`, runs 24 and 25 | `compare_partition_v3` (28 checks) and `timing_unit_v3` (30 checks) SIGNOFF PASS in run 40, figures recorded; with `--release`, 29 and 31 checks, SIGNOFF PASS in run 43 | `signoff run` |

## Releases

The releases are listed below, and the Release Notes give each one's change,
sign-off runs, figures and weaknesses in full.

| Release | Change | Commit | Sign-off run |
|---|---|---|---|
| 1.0 | first release | 7304f22 | run 14, repeated by runs 15, 26 and 37 |
| 1.1 | ECO 1: a restarted queue begins at its first entry | 21dce02 | run 17, repeated by runs 26, 37 and 38 (figures of run 16) |
| 1.2 | ECO 2: spare cells at both levels | 049f7b4 | run 19, repeated by runs 26 and 37 (figures of run 18) |
| 1.3 | ECO 3: `STATUS` bit 3 holds a loss of synchronization, made in metal on the spares | f535456 | run 21, repeated by runs 26 and 37 (figures of run 20) |
| 2.0 | power recovery: clock gates and trees built for power, same function, outline and pins | 8037402; `shift` timing of `scan_en` and hand-off SDC at c5349d9 | run 25 (figures of run 23); at c5349d9, run 42 |
| 3.0 | 120 MHz grade of release 2.0's function | 4373bbe; `shift` timing of `scan_en` and hand-off SDC at 61d631b | run 33 (release runs: run 36); at 61d631b, run 40 (release runs: run 43) |

## Open items

One item of release 1.3 is listed in [signoff/pending](signoff/pending) as
`spare_distance_timing_unit`. After ECO 3, 350 of the top's 3,382 registers
lie beyond 150 um of a complete spare group (worst 230.4 um), because the fix
took cells of five groups and a metal-only change cannot add spares.

Release 3.0 is signed off at its release commit 4373bbe (runs 33 and 36),
and again at 61d631b (run 40, and run 43 with `--release`), where sign-off's `shift` mode times
`scan_en` as an input and the hand-off SDC files hold each mode as
sign-off reads it (runs/scan_shift.rst). What is open around it:

- Release 2.0 is signed off with the same change at c5349d9 (run 42, `make
  signoff-v2` from a clean checkout, which also covers release 3.0's
  earlier changes), but `signoff run --release` has not run on its
  configurations since the change.
- The eight pairs of SRAM port gates with one enable are not merged in
  release 3.0 (a development build of the merge is run 35).
- `make signoff-releases` (run 37, from a clean checkout of 49a7fd3) gave
  SIGNOFF PASS on both partitions and on the tops of releases 1.0, 1.2
  and 1.3, with every measurement, but release 1.1's routing check was
  killed for memory while the four tops signed off at once. Run 38 signed
  off release 1.1's top again alone on that build: SIGNOFF PASS (32 checks).
  The target now signs off two tops at a time, which has not been run in
  full. Since run 37, releases 1.0 to 1.3 changed only by a comment of the
  root constraints and the hand-off SDC script.

## Known weaknesses

- Releases 1.0 to 1.3 sign off `shift` with `scan_en` held at 1 by case analysis, so no sign-off of theirs times a change of `scan_en`; their layout flow alone times those paths.
- Sign-off's power comes from a workload run in which the crank does not turn; the project's own run with a turning crank (runs/engine_power.rst) gives 94.68 mW for release 2.0 and 112.38 mW for release 3.0.
- Release 3.0 has +0.038 ns of flat setup and 0.661 ns of skew against 0.7 ns, and its partition routes globally at only some placement seeds.
- Release 3.0 leaves the eight pairs of SRAM port gates with one enable unmerged; a development build that merged them (run 35) lowered skew to 0.497 ns and the top's power by 0.56 mW, but lost 0.019 ns of flat setup and failed the Liberty check at ff by 0.015 ns at one host input, and was not signed off.
- The top's sign-off of release 3.0 takes over two hours: the corner bench's stall run (16.8 million cycles) takes 31 minutes on release 3.0's RTL, about six times release 1.0's, and runs again under each mutant that shorter runs leave.
- Ten of release 2.0's 104 mutants are listed as equivalent, with reasons.
- Eight mutants that the sign-off command drew for release 3.0's top survived its benches (six in run 33, two more in the release run); each now has a mutant in `make v3-mutants` (125: 110 caught, 15 equivalent), seven caught by a run, two of them in new testbenches, and one, partition 0's reset register left unreset, listed as equivalent on reasoning and simulation, not on a proof.
- The base change runs of the mutant script use a stand-in of the clock gate cell.
- Release 2.0's top has 877 clock cells against release 1.3's 566.
- Release 2.0's RTL is proved equal to release 1.3's only for groups gated by their old load enable.
- The stall run waits 2^24 - 1 cycles, and the release runs leave it out.
- ECO 1 lowered the flat setup slack at ss from +0.215 ns to +0.092 ns.
- Restart rows 11 to 14 of the collision table are counted at their nearest spacing.
- The release runs count the main testbench alone, so a few mutants survive.
- ECO 1's patched RTL synthesizes to 14,716 cells against release 1.0's 13,386.
- Release 1.2 lowered flat hold at ff from +0.100 ns to +0.052 ns.
- Sign-off counts each spare flip-flop as an added clock-tree cell.
- ECO 3 leaves spare group r6_c13 out of its inverter pairs.
- ECO 3 changes met4 on its own nets, so only via4 and met5 are held.
- ECO 3's flag is cleared by any `STATUS` read and does not count losses.
- The stall run is not run on the ECO 3 netlist.
- The protocol models leave out parts of the environment.
- Up to run 24 the measured netlists left out the antenna diodes (runs 25 and 26 keep them).
- The Liberty check's tolerance at the typical corner is the slow corner's.
- Figures that rest on the SRAM's typical-only timing view are estimates.

## Building and testing

The test command, which `.ci/run` calls after installing what it needs, is:

```
make ci THREADS=8
```

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow at full size through fill with its slack, floorplan and
early constraint checks, equivalence with the RTL and the project's own
measurements. Each ECO and releases 2.0 and 3.0 get the checks that the
Release Notes list for them, and release 2.0's layouts are built only by its
own sign-off target. The main targets are listed below.

| Target | What it builds or runs |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `final` | one stage at both levels, in build/LEVEL/STAGE; `eco` repairs timing, clock slew and, at the top, the clock branches on the parasitics that sign-off extracts |
| `make abstract`, `handoff` | the partition's LEF and Liberty for the top; GDS, LEF, Liberty and SPEF per corner, netlist, and SDC per mode of both levels in build/handoff, of release 1.1's top in build/handoff_eco1, of both levels of release 1.2 in build/handoff_eco2, and of release 1.3's top in build/handoff_eco3 |
| `make equiv`, `check-floorplan`, `scan-sim` | equivalence of the last stage's netlist with the RTL; floorplan, pin, macro, layer and scan chain targets; a shift through every scan chain of the final netlists |
| `make measure`, `spare-report` | flat timing, clock insertion and skew, hold buffers, utilization, budgets and bus plan, gate-level latency, four-state reset check, the top's Liberty view against flat timing (`make liberty-check`), hold at every partition input, flat at each copy and for the partition alone (`make input-hold`); the distance from every register to its nearest complete spare group, with the used spares marked |
| `make v2`, `v2-check-release`, `measure-v2`, `v2-mutants`, `v2-base-change`, `doc-picture-v2` | release 2.0's patched sources in build/v2/source and both levels in build/v2, the comparison with release 1.3's outline, pins, macros and grid, the project's measurements, equivalence, spare report and scan simulation on it, the mutants of its gate and lane enables, the base change runs on its RTL and routed netlists, and the README picture |
| `make handoff-v2` | release 2.0's hand-off views and spare lists of both levels in build/handoff_v2 |
| `make v3`, `v3-check-release`, `measure-v3`, `v3-mutants`, `v3-rtl-equiv`, `v3-base-change`, `v3-paths`, `doc-picture-v3` | release 3.0's patched sources in build/v3/source and both levels in build/v3, the comparison with release 2.0's outline, pins, macros and grid, the project's measurements on it, the mutants of its gate and lane enables, the equivalence of its RTL with release 2.0's, the base change runs, the path table by group (`STAGE=synth`, `place` or `final`; `NEAR_SLACK=X` adds the endpoints that pass by less than X ns), and the README picture |
| `make handoff-v3` | release 3.0's hand-off views and spare lists of both levels in build/handoff_v3 |
| `make engine-power ENGINE_RELEASE=build/v3` | the project's own power figure of a release on a workload with the crank turning at 6,000 rpm |
| `make signoff` | release 3.0 from clean to GDS, with release 2.0's layouts beside it for the comparison, the sign-off command on its partition and then on its top beside its measurements, mutants and base change runs; the runs compare their figures with runs/signoff.csv, and a release's first run records them (`V3_SIGNOFF_FLAGS=--record`, or `V3_SIGNOFF_TOP_FLAGS=--record` for the top alone); about 2 h 20 min |
| `make signoff-v2` | release 2.0 from clean to GDS, with release 1.3's layouts beside it, signed off as `make signoff` signs off release 3.0 |
| `make signoff-releases` | every level of releases 1.0 to 1.3 from clean to GDS, the sign-off command on both partitions side by side and then on the four tops, two at a time, beside the measurements of releases 1.2 and 1.3, ECO 3's mutants and the earlier releases' checks |
| `make signoff-record` | the sign-off command on release 3.0's configurations, one after the other, renewing their figures in runs/signoff.csv |
| `make v3-TARGET` | any target of release 3.0's copy's own make, on build/v3 |
| `make model` | the refill protocol models, outside CI |
| `make bus-plan`, `feeds`, `doc-picture` | the generated figures of the budget document, the partition's supply feeds, the README picture |

Stages rerun when the content of their inputs changes. `build/` is a link to
a folder outside the checkout, made by hand, and without it make builds in
place.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and OpenROAD, Yosys, Verilator, KLayout and Rumur (for
`make model`) for the open steps. The synthesis, layout, simulation and
equivalence tools, their versions and the step that each runs are listed in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): Timing Unit Specification, design, floorplan, clocking, power and targets
- [doc/interface.rst](doc/interface.rst): Timing Unit Interface Specification, ports, packets, registers and timing
- [doc/budgets.rst](doc/budgets.rst): Partition Budgets and Bus Plan, port budgets, pins and stations
- [doc/design_review.rst](doc/design_review.rst): Timing Unit Design Review, faults found in the plan and their cover
- [doc/verification.rst](doc/verification.rst): Timing Unit Verification Plan, testbench runs and collision cases
- [doc/protocol_model.rst](doc/protocol_model.rst): Refill Protocol Models, the two models, findings and cuts
- [doc/integration.rst](doc/integration.rst): Timing Unit Integration Notes, hand-off views and chip integration
- [doc/release_notes.rst](doc/release_notes.rst): Release Notes, each release's change, sign-off and figures
- [runs/README.rst](runs/README.rst): Runs, the run table and the record of each run that decided something
- [runs/signoff.csv](runs/signoff.csv): the sign-off command's recorded figures
