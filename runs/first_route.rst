.. ============================================================================
.. first_route.rst
.. First routed runs of both levels
.. ============================================================================

=========================
Runs 5 and 6: First Route
=========================

1 Run 5
=======

Run 5 was the first to route both levels and stream GDS, after scan and the
matched clock trees had been merged. Both levels routed with no global
overflow, no router DRC violation and no antenna violation, but three
targets were missed.

- The partition's utilization was 63.9% against the 60% target. Its outline
  had been sized for 6% growth of the cell area from synthesis, while repair
  on the extracted routes, the cells at the partition's pins, hold buffers
  and antenna diodes added 13%.
- The top's own timing showed -0.625 ns, on the paths from ``scan_en`` into
  the partitions' ``scan_en`` pins. The flow leaves ``scan_en`` free so that
  repair sees its tree, and so held these paths to the 10 ns core period,
  which the partition's scan enable budget cannot meet.
- Flat timing of both levels with extracted parasitics missed setup by
  0.428 ns at the slow corner in func mode, inside the top.

::

   FAIL  setup  wns -0.428 ns, tns -0.719 ns, 3 endpoints below 0
         -0.428  u_host_interface.header[21] -> u_queue_table.host_read_data[15]
         -0.199  u_host_interface.header[21] -> u_queue_table.host_read_data[14]
         -0.092  u_refill_arbiter.pick_cell[44] -> u_refill_arbiter.cell_priority[13]

The worst path ran from the host interface's header register through the
56-entry queue table mux and the index subtraction to the read word, 9.6 ns
of logic with 0.58 ns of clock skew against it.

2 Fixes
=======

- The queue read now registers the selected entry before the subtraction.
  The host interface's command sequence already waited long enough for the
  second stage, and the testbench passed unchanged.
- The partition's outline is sized for 13% growth (``partition_cell_growth``
  in the outline settings), and the top keeps 6%.
- In the flow only, the paths from ``scan_en`` get the four cycles of the
  shift clock. Sign-off holds ``scan_en`` by case analysis and never reads
  this exception.

3 Run 6
=======

The figures before and after are listed below.

==================================  ============  ============
Figure                              Run 5         Run 6
==================================  ============  ============
Partition utilization               63.9%         60.2%
Partition setup WNS, ss             +0.019 ns     +0.139 ns
Top setup WNS, ss (own timing)      -0.625 ns     +0.078 ns
Flat setup WNS, ss, func            -0.428 ns     +0.078 ns
Flat hold WNS, ff, func             +0.141 ns     +0.141 ns
Flat skew, ss                       0.459 ns      0.342 ns
Flat insertion delay, ss            6.087 ns      5.682 ns
Die                                 3965.66 x     4025.92 x
                                    1574.88 um    1596.64 um
==================================  ============  ============

The scan shift simulation, the chain check, equivalence of both final
netlists, the budget and bus plan check, the gate-level latency run and the
floorplan check all passed on run 6.

4 Not checked
=============

These runs did not run the sign-off command whole. DRC and LVS of the GDS,
static IR drop, power and the sign-off timing checks were first run in
run 7.
