.. ============================================================================
.. README.rst
.. Table of flow runs
.. ============================================================================

====
Runs
====

1 Run Table
===========

Each row is one stage of one flow run, read from that stage's report
(build/LEVEL/STAGE/STAGE.rpt). Slack is at ss_100C_1v60 for setup and at
ff_n40C_1v95 for hold, with placement-estimated parasitics before routing.
Overflow is the number of congested gcell edges of a trial global route.
Area is the standard-cell area, macros excluded.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

2 Records
=========

The runs that decided something have a record each.

- ``trial_placement.rst`` (runs 1 to 3): first full-size placement of both
  levels, the choice of ``COMPARE_CELLS``, and the matched top clock tree.
- ``first_route.rst`` (runs 5 and 6): the first routed runs, the partition's
  utilization, the flow's scan enable paths and the queue read path.
- ``signoff_first.rst`` (run 7): the first whole sign-off runs of both
  levels, what failed and the fixes.
- ``signoff_pass_partition.rst`` (runs 8 and 9): the partition's sign-off,
  its clock slew and hold buffer share.
- ``hold_share.rst`` (run 10): the clock cluster bound against the
  partition's hold buffers, tried and set aside.
- ``extraction.rst`` (runs 11 to 13): sign-off's extraction in the flow, the
  eco stage, the hold buffer share closed, and the clock branch match on the
  routed parasitics.
- ``release.rst`` (runs 14 and 15): release 1.0, from ``make signoff`` on a
  clean checkout, with the release runs of the sign-off command.
- ``eco1.rst`` (run 16): ECO 1 on release 1.0's routed top, the restart
  tests that fail on release 1.0, and the figures before and after.
- ``eco2.rst`` (runs 18 and 19): ECO 2's spare groups at both levels, the
  partition's hold buffers and input budget, what the first builds and
  sign-off runs found, and release 1.2's figures against release 1.1.
- ``eco3.rst`` (runs 20 and 21): ECO 3's synchronization-loss flag made in metal on
  release 1.2's spares, its held routing, inverter pairs, clock leaf and
  scan link, and the checks added for a spare flip-flop on the clock.
- ``v2.rst`` (runs 22 to 26): release 2.0's power recovery, release 1.3's
  power by unit and kind and its register activity, the clock gates, lanes
  and trees built for power, the faults that the development build met, the
  before-and-after table, and the antenna diodes that the measured netlists
  left out, which failed the top's Liberty check, with the clean runs of
  both ``make signoff`` and ``make signoff-releases``.
- ``flat_annotation.rst``: flat timing's drivers without parasitics on
  release 2.0, counted by kind, and the check that fails where one reaches a
  timed endpoint, seen to fail on a SPEF without one timed net.
- ``engine_power.rst``: the project's own power figure on a workload with
  the crank turning at 6,000 rpm, beside sign-off's, for releases 2.0 and
  3.0.
- ``v3.rst`` (runs 27 to 36): release 3.0, the 120 MHz grade: release
  2.0's paths at 8.333 ns by group, the first build and its placement's
  path table (run 34), the feedthrough budgets, the outline derived again,
  the RTL changes, the host pins, the clean sign-off runs (runs 32 and 33)
  and the release runs (run 36), the merge of the SRAM port gates in a
  development build (run 35), and release 2.0 against release 3.0.
- ``scan_shift.rst`` (runs 39 to 43): sign-off's shift mode timing
  ``scan_en`` as an input in releases 2.0 and 3.0, the hand-off SDC files
  written as sign-off reads each mode, release 3.0's floorplan check in CI,
  the checks seen to fail on bad inputs, and the clean sign-off runs.
