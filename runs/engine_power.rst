.. ============================================================================
.. engine_power.rst
.. Release 2.0's power with the crank turning
.. ============================================================================

===================================================
Engine Power: Release 2.0 with the Crank Turning
===================================================

Sign-off's power figures of release 2.0 (11.80 mW a partition, 120.65 mW
for the top, run 25) come from the locked testbench's workload run, in
which the time bases run but the crank never turns, so the angle generator
never synchronizes and no angle-timed pulse fires. The project's own figure
below comes from ``tests/engine_power_tb.sv``, which turns a 60-2 wheel at
6,000 rpm and fires pulses in every partition, simulated on release 2.0's
routed netlists of both levels. Its power is computed with sign-off's
corner, constraints, parasitics and SRAM estimate. ``make engine-power``
runs it for the release whose build folder ``ENGINE_RELEASE`` names. Here it
ran on run 25's build of release 2.0 with ``THREADS=4``, in 12 minutes.

1 Workload
==========

The wheel turns at 6,000 rpm, a tooth pitch of 166.667 us, which is 16,667
cycles at 10 ns and 20,000 at 8.333 ns. It starts at position 55, 100 us
after reset, and the cam input ``cam_in[0]`` is high once an engine cycle,
for the pitch of tooth 56 in the revolution ahead of the gap that starts
revolution 0. Every wheel edge is driven at a falling clock edge, so the
rising edge that samples it is known. The host sets ``PRESCALE`` for
1 us ticks of ``time_base_1``, ``ANGLE_OFFSET`` to 1,920 steps and the
filter length to 4, and loads every queue before the wheel starts (6.2 us
after reset). The generator synchronizes at tooth 0 after the gap, five
pitches after the first edge, and the testbench polls ``STATUS`` every 20 us
until it is.

The window runs from the edge of tooth 1 to that of tooth 13 of revolution
0, which is 12 teeth, 72 degrees of crank and 2.000 ms (1.100 to 3.100 ms
after the start, 200,001 cycles at 10 ns). The crank drives it alone, and
the host only reads ``STATUS`` and the drop counters in its last 20 us.
Each partition p runs the four queues below, in bank p, with cell c on
channel 4c + p of the partition. Every pulse starts and ends inside the
window, 28 pulses in all.

====  ===================  ==================================  ==========================================
Cell  Start base           Start                               Pulses
====  ===================  ==================================  ==========================================
0     ``angle_base_0``     tooth 2 + p, step 16                pilot 60 us, main 300 us and post 60 us,
                                                               chained 40 us apart
1     ``angle_base_1``     tooth 7 + p, step 32, plus offset   ignition dwell of 128 steps, ended by angle
2     ``time_base_0``      1.25 + 2p pitches into the window   120 us, and 80 us chained 50 us after it
3     ``time_base_1``      2 + 2p pitches into the window      150 ticks, ended in ``time_base_1``
====  ===================  ==================================  ==========================================

2 Testbench Checks
==================

The testbench plans each edge from the Timing Unit Interface Specification
(sections 4.2 to 4.4, 6.2 to 6.5 and 7.3) and the tooth edges that it drove,
and checks the items below. It passes with 286 checks on release 2.0's RTL
and on its routed netlists, with the same edges.

- Every rise and fall of an angle-timed pulse at its planned edge exactly,
  from the sampling edge of its tooth, the filter delay and the
  interpolation step of the last period (a third of the gap's for tooth 0).
- Every pulse's length, and each chained pulse's gap after the one before
  it, exactly. A ``time_base_1`` start is checked within a tick, because
  the prescaler's phase after the ``PRESCALE`` write is not known.
- No edge on any other channel, at any time of the run.
- One start and one end event for each pulse, with the data of the channel's
  edge less 10, and no missed start.
- Both drop counters at 0, 12 tooth edges inside the window, and ``STATUS``
  synchronized at tooth 0 of revolution 0 and, near the window's end,
  synchronized at tooth 12 with ``sync_lost`` clear, so synchronization
  held throughout.
- The clock period measured between two rising edges, which the script
  compares with the release's design description (10 ns here).

A wheel without its gap (``+missing_teeth=0``, a 60-0 wheel) never
synchronizes, and the testbench fails at the window's start.
``make engine-power`` runs that case too and requires the failure::

    ERROR edge 108774: not synchronized at the window's start, STATUS 00000000 after 6 tooth edges
    85 checks, 1 errors
    BENCH FAIL

3 Method
========

The window ran on both final netlists at gate level, in 549 s for its
308,000 cycles, so no mapping of RTL activity onto the netlists by name was
needed. The simulator wrote every net's toggle count and time high from the
window's start to its end, with the design under test in two states from
zeros and no cell delays, as in sign-off's activity run. Glitches are
therefore left out, as there.

``scripts/engine_power.tcl`` then computes each level in the layout tool's
timer with the settings of sign-off's power check: the typical corner
(``tt_025C_1v80``), the release's own constraints in ``func`` mode with
propagated clocks, and the typical parasitics of the flow's final
extraction. Each net's count goes to every pin on it. That covers 99.1% of
the partition's pins and 98.6% of the top's, and the rest are pins of the
free clock tree, which keep the clock's own activity. Each partition copy
gets its own activity from its instance. The top reads the partition and
the SRAMs as Liberty views, and counts each SRAM at its view's power plus
the limits' estimate (6 mW at 100 MHz, scaled with the clock and rounded to
0.1 mW) and each copy at its own figure. Sign-off counts all four copies at
copy 0's figure, and the table gives the top both ways.

The same steps were run on sign-off's workload run (the locked testbench,
``+test=workload``, 43,005 ns) on the same netlists, to check them against
sign-off's figures of run 25. The results, in mW, are listed below.

===================================  ============  =====================
Figure                               Sign-off      Same steps, workload
===================================  ============  =====================
Partition, copy 0                    11.80         11.80
Partition internal, switching        6.80, 5.00    6.80, 5.00
Partition clock                      5.17          5.17
Top's cells with the SRAM views      25.45         25.73
SRAM views                           6.57          6.59
Top, each copy at copy 0's figure    120.65        120.93
Top, each copy at its own figure                   116.72
===================================  ============  =====================

The partition agrees to 0.01 mW and the top within 0.3%. In four states the
top's own cells read 12.9 mW on the workload, because the kit's SRAM model
sets its read data unknown for part of every read, and a change through an
unknown value is not counted as a toggle. Two states were therefore kept.

4 Results
=========

The figures of release 2.0 at 10 ns are set against sign-off's below, in
mW. The top's kinds include the SRAM views, as sign-off's do.

===================================  ==================  ==================
Figure                               Sign-off, workload  Engine, 6,000 rpm
===================================  ==================  ==================
Partition, copy 0                    11.80               9.45
Partition copies 1, 2 and 3                              8.76, 7.99, 7.30
Partition internal                   6.80                5.88
Partition switching                  5.00                3.57
Partition leakage                    0.0001              0.0001
Partition clock                      5.17                4.87
Partition registers                  4.46                3.85
Partition logic                      2.17                0.73
Top's own cells                      18.88               8.83
Top's internal, with SRAM views      14.30               5.54
Top's switching, with SRAM views     11.08               3.29
Top's leakage, with SRAM views       0.08                0.08
Top's clock                          6.09                5.53
SRAM views                           6.57                0.08
SRAM estimate, 8 x 6 mW              48.00               48.00
Partitions, four copies              47.19               33.50
Top, each copy at its own figure                         90.40
Top, each copy at copy 0's figure    120.65              94.68
===================================  ==================  ==================

With the crank turning, release 2.0 takes 90.40 mW, or 94.68 mW counted
as sign-off counts, against 120.65 mW on sign-off's workload. Refills are
rare on the engine workload, so the SRAM clocks, which run only in a cycle
with an access, leave the views at their leakage, and the top's own cells
fall from 18.88 to 8.83 mW. The partition falls less, from 11.80 to
9.45 mW, because most of its power is the clock tree (4.87 mW) and the
registers that hold the time bases, whose low bytes change at every edge,
refills or not. The copies differ because the base bus passes 3 - p stages
in partition p (Timing Unit Interface Specification, section 12), about
0.7 mW a stage on both workloads. The fixed SRAM estimate is now 48 of the
90.40 mW.

The top's summary reads::

    PASS  clock                 10.000 ns in the run, 10.000 ns in the SDC, window 2000.000 us
    PASS  annotated             73719 of 74755 pins from the run (98.6%), 1036 from the clock, 20165 nets matched, 0 unknown throughout
          power_mw              90.399
          power_copy_0_mw       94.684
                                8 SRAMs at their view and 6.0 mW each; partitions 9.445, 8.763, 7.985, 7.302 mW

5 Release 3.0
=============

The target serves release 3.0 unchanged, as ``make engine-power
ENGINE_RELEASE=build/v3`` once ``make v3`` has built its layouts. The clock
comes from build/v3/timing_unit.json (8.333 ns), the power step compares the
run's clock with the release's constraints, and each SRAM counts 7.2 mW.
The testbench ran on release 3.0's RTL at 8.333 ns and passed its 286
checks in 119 s, with 240,009 cycles in the same window. The power step
fails a run whose clock is not the constraints' own. Release 2.0's activity
read against release 3.0's partition constraints gave::

    FAIL  clock                 10.000 ns in the run, 8.333 ns in the SDC, window 2000.000 us

Run 32's routed netlists of release 3.0 (``make engine-power
ENGINE_RELEASE=`` run 32's build/v3, commit 729356e's layouts) gave the
figures below, beside the same method on sign-off's workload run at
8.333 ns. The routed run passed its 286 checks in 692 s, and the wrong wheel
failed as it must.

==========================================  ==========  ==============
Figure, mW                                  Workload    Engine, 6,000
                                                        rpm
==========================================  ==========  ==============
Partition, copy 0                           13.346      10.691
Partition copies 1 to 3                     12.605,     9.944, 9.154,
                                            11.812,     8.398
                                            11.045
Top's own cells                             24.915      11.937
SRAM views                                  7.886       0.077
SRAM estimate (8 x 7.2 mW)                  57.600      57.600
Top, each copy at its own figure            139.210     107.801
Top, every copy at copy 0's figure          143.786     112.378
==========================================  ==========  ==============

With the crank turning, release 3.0's partition takes 10.69 mW against
release 2.0's 9.45 mW, 1.13 times as much for 1.2 times the clock, and the
top 112.38 mW against 94.68 mW (every copy at copy 0's figure).

6 Not Run
=========

- A whole engine cycle (2.1 million cycles at 10 ns) would take about an
  hour on both netlists with the activity written, so the window is
  12 teeth. Its figure is the average over that window, not over an engine
  cycle.
- Glitch power, the slow and fast corners and IR drop were not computed
  for this run. The SRAM estimate is a fixed figure, whatever the accesses.
- The figure is not entered in runs/signoff.csv, and sign-off's
  configuration is unchanged.
