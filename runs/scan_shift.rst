.. ============================================================================
.. scan_shift.rst
.. Scan enable in shift, hand-off SDC and CI floorplan check
.. ============================================================================

=========================================================
Scan Enable in Shift, Hand-Off SDC and CI Floorplan Check
=========================================================

Three checks or views of releases 2.0 and 3.0 were weaker than the Timing
Unit Specification (section 2) and the Timing Unit Integration Notes
(section 1) state. None of the fixes touches the RTL or the layout flow, so
the layouts are those of the releases, rebuilt from a clean checkout.

1 Causes
========

Hand-off SDC. ``flow/common/mode_sdc.tcl`` sources the level's setup, whose
settings set ``scan_enable_free`` for the layout flow's repair. Under that
setting the level's constraints skip the case analysis on ``scan_en`` and
add the flow's multicycle paths from it. The written files therefore held
neither mode as sign-off reads it. On release 3.0's final top:

==========================  ===================================  ===================================
File                        Before                               After
==========================  ===================================  ===================================
``timing_unit_func.sdc``    period 8.333, no case analysis,      period 8.333,
                            ``set_multicycle_path`` 4 -setup     ``set_case_analysis 0`` on
                            and 3 -hold from ``scan_en``         ``scan_en``, no multicycle path
``timing_unit_shift.sdc``   period 40, the same two multicycle   period 40, no case analysis and no
                            paths                                multicycle path
==========================  ===================================  ===================================

Shift mode. Sign-off read ``shift`` with ``set_case_analysis 1`` on
``scan_en``, so ``scan_en`` was a constant in both signed-off modes, and
sign-off timed no path from it: the scan enables of the scan flip-flops,
the test enables of the clock gates (155 in each partition, 183 at the
top) and, through the internal resets that ``scan_en`` holds inactive, the
recovery and removal of every register behind them. Only the layout flow
timed those paths, at four core periods on its own parasitics.

CI. Only release 1.0's frozen layout ran the floorplan and scan chain check
in CI. Release 3.0's outline, pins, utilization and chains were checked by
``make signoff`` alone.

2 Fixes
=======

- ``mode_sdc.tcl`` clears ``scan_enable_free`` before it reads the
  constraints, for every release's hand-off.
- ``v2/scan_shift.patch``, applied after release 2.0's other patches and so
  taken by release 3.0 too, keeps the case analysis 0 in ``func`` and drops
  the one in ``shift`` at both levels. ``scan_en`` is then timed in
  ``shift`` as an ordinary input at its budget (16 ns at the top, 50% of the
  period in the partition, minimum 0), in sign-off, in flat timing, in the
  partition input hold and in the Liberty check, which now compares
  ``scan_en`` in ``shift``. The flow keeps ``scan_en`` free and its
  multicycle paths, so the layouts do not change.
- The top's sign-off configurations of both releases list the reset
  synchronizer's crossing for ``shift`` as well. With ``scan_en`` live the
  internal resets are no longer constant there, and the crossings check
  failed ``unlisted/shift`` on ``rst_n`` into the synchronizer without it.
- ``ci-v3`` runs the copy's ``check-floorplan`` on release 3.0's routed
  layout.

Releases 1.0 to 1.3 keep their constraints, in which sign-off holds
``scan_en`` by case analysis in both modes.

3 Development Checks, Run 39
============================

Run 39 checked the fixes on a development build of main at 690f5d0 (both
releases' layouts, which the fixes leave as they are), with the patched
constraints and scripts and sign-off's timing and crossings groups only.

=============================================  ==============================  ==============================
Check                                          Before (release 3.0, run 33)    Run 39
=============================================  ==============================  ==============================
Sign-off timing, top (both modes, 3 corners)   pass, +0.038 / +0.092 ns,       pass, +0.038 / +0.092 ns,
                                               18,574 timed endpoints          24,402 timed endpoints
Sign-off timing, partition                     pass, +0.236 / +0.102 ns,       pass, +0.236 / +0.102 ns,
                                               16,650 timed endpoints          20,918 timed endpoints
Flat setup in ``shift`` at ss                  +1.091 ns, no path from         +1.091 ns; worst from
                                               ``scan_en``                     ``scan_en`` +13.528 ns (P3's
                                                                               prefetch gate test enable)
Flat hold in ``shift``                         +0.483 ns ss, +0.092 ns ff      +0.483 ns ss, +0.092 ns ff
Partition ``scan_en`` input hold, flat         not timed                       +1.935 ns ff (P0), +5.395 ns ss
Liberty check in ``shift``, ``scan_en``        left out                        compared, -0.0005 to +0.0145 ns
                                                                               at three corners
Crossings, top, ``shift``                      pass                            fail ``unlisted/shift`` until
                                                                               the entry was added, then pass
=============================================  ==============================  ==============================

Release 2.0's sign-off timing with the patched constraints passed as well
(top +0.198 / +0.129 ns, partition +0.091 / +0.101 ns).

Each changed check was seen to fail on a bad input:

- Flat timing in ``shift`` with ``scan_en``'s maximum input delay raised to
  36 ns failed 23,052 endpoints (worst -6.472 ns, ``scan_en`` to P3's gate
  test enables) under the new constraints, and passed under the old ones,
  which never timed ``scan_en``.
- The Liberty check in ``shift`` at ss, given a view whose ``scan_en``
  setup arcs were raised by 0.1 ns, failed on ``scan_en`` (difference
  -0.085 ns against a tolerance of 0.040 ns).
- The floorplan check on release 3.0's top, given a copy of its DEF with
  ``host_cmd_valid`` moved to the east edge, failed pin sides and exited 1.
  On the unchanged layout it passed 7 checks in the partition and 8 at the
  top.

The sign-off records of both releases had to be renewed, since the timed
endpoints rose by more than the record check's 2%.

4 Release 3.0 Sign-Off, Runs 40, 41 and 43
==========================================

Run 40 was ``make signoff V3_SIGNOFF_FLAGS=--record`` from a clean checkout
of 61d631b with build/ on an empty folder. It rebuilt both releases' layouts
with final DEFs byte for byte equal to run 39's development build, wrote
the hand-off views, signed off release 3.0's partition and then its top
beside the project's measurements, mutants and base change runs, and
exited 0 after 2 h 4 min (the top's mutant check took 5,945 s). The last
lines read::

    SIGNOFF PASS compare_partition_v3: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS timing_unit_v3: 30 passed; not applicable: frozen, rebuilt, faults, record

Every measurement passed, among them flat timing in ``shift`` (setup
+1.091 ns at ss, hold +0.483 ns at ss and +0.092 ns at ff), the Liberty
check in ``shift`` at three corners with ``scan_en`` compared (153 ports),
input hold at every partition's ``scan_en`` in ``shift``, the floorplan
check, scan shift through all ten chains, equivalence of both final
netlists and the mutants (125: 110 caught, 15 equivalent). The hand-off
SDC files read as below.

=================================  =================  ===============  ======
File                               Case analysis      Multicycle       Period
=================================  =================  ===============  ======
``compare_partition_func.sdc``     ``scan_en`` 0      none             8.333
``compare_partition_shift.sdc``    none               none             40
``timing_unit_func.sdc``           ``scan_en`` 0      none             8.333
``timing_unit_shift.sdc``          none               none             40
=================================  =================  ===============  ======

Run 41 ran ``.ci/run`` on a clean clone of 61d631b with an empty ``HOME``.
It passed in 32 min 45 s, with release 3.0's floorplan check passing 7
checks in the partition and 8 at the top.

Run 43 ran ``signoff run --release`` on run 40's build, the partition and
then the top, each with its own ``--out``, so that run 40's reports stay.
Both records were compared with run 40's (16 and 17 figures within 2%)::

    SIGNOFF PASS compare_partition_v3: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS timing_unit_v3: 31 passed; not applicable: frozen, rebuilt, faults

5 Release 2.0 Sign-Off, Run 42
==============================

Run 42 was ``make signoff-v2 SIGNOFF_FLAGS=--record`` from a clean checkout
of c5349d9 (61d631b and a fix of document markup) with build/ on an empty
folder. It rebuilt release 2.0 and release 1.3's layouts, release 2.0's
final DEFs byte for byte equal to run 39's development build, wrote the
hand-off views, signed off release 2.0's partition and then its top beside
the project's measurements, mutants and base change runs, and exited 0
after 2 h 0 min. The last lines read::

    SIGNOFF PASS compare_partition_v2: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS timing_unit_v2: 30 passed; not applicable: frozen, rebuilt, faults, record

Every measurement passed with run 25's figures, and in ``shift`` with
``scan_en`` timed: flat setup +1.553 ns at ss (worst from ``scan_en``
+12.259 ns, into the angle generator's gate enable through the internal
reset), hold +0.477 ns at ss and +0.101 ns at ff, input hold at every
partition's ``scan_en`` at least +1.052 ns at ff, and the Liberty check with
``scan_en`` compared at three corners (153 ports). The mutants gave 104,
94 caught and 10 equivalent, and the base change runs passed on the RTL and
the routed netlists. The records were renewed for the timed endpoints
alone (partition 16,650 to 20,918, top 18,574 to 24,402). Both hand-off SDC
files of each level read as release 3.0's do, with period 10 ns in
``func``.

6 Not Run
=========

- ``signoff run --release`` on release 2.0's configurations after the
  change.
- ``make signoff-releases``: releases 1.0 to 1.3 keep their constraints and
  layouts, and only a comment of the root constraints and the hand-off
  script changed for them.
