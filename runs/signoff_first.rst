.. ============================================================================
.. signoff_first.rst
.. First whole sign-off runs of both levels
.. ============================================================================

==========================================
Run 7: First Whole Sign-Off of Both Levels
==========================================

1 Partition
===========

The first whole sign-off run of ``compare_partition`` on the layout of run 6
passed 23 checks, among them slack in both modes at every corner (setup
+0.246 ns, hold +0.125 ns), DRC, LVS, static IR drop (0.07% against 1%),
gate simulation, coverage and mutants. Four checks failed.

::

   FAIL  structure    constant_output: request_out[0], request_out[1]
   FAIL  crossings    rst_n (asynchronous) to reset_register (core_clk)
   FAIL  electrical   capacitance: rebuffer396/X 81.52 fF (at most 81.49)
                      port_buffers: 56 ports meet logic with no buffer or pad between
   FAIL  clocks       slew/func/tt_025C_1v80: 230.65 ps (at most 150); 2334 of 3760 pins over

The causes and fixes were these.

- The two outputs are the kind field of the partition's own request slot,
  constant because refill is the only kind. They are listed as constant
  outputs with that reason.
- The partition's ``rst_n`` was timed as an asynchronous input. The top's
  synchronizer releases it on the core clock, so it is now a clocked input
  with recovery and removal checks, and no crossing remains.
- Repair on global routes met the capacitance limit that extraction of the
  detailed routes then exceeded by 0.03 fF. Repair now keeps a 10% margin.
- The flow had left outputs that come straight from a register without a
  buffer, because one missed its budget. Every output now gets a buffer, and
  the base bus budget was split evenly over the crossing (``base_out`` due at
  4.0 ns instead of 2.0 ns) to pay for it.
- The tree builder ends at the clock gates, so each gate drove its 32
  descriptor flops alone. A clock buffer at the centre of each gate's flops
  now drives them. The register latency spread at the slow corner stayed at
  0.14 ns after the change (clock tree stage).

2 Top
=====

A trial run of ``timing_unit`` on the same layouts passed 25 checks, DRC
(17 minutes), LVS, static IR drop (0.57% against 2%) and slack in both modes
(setup +0.225 ns, hold +0.149 ns) among them. It failed these.

::

   FAIL  gatesim      fails from seed3: compare_cell.sv:454: Assertion failed
   FAIL  crossings    112 crossings with no [[crossing]] entry: u_partition_0.request_out[1] (asynchronous) to ... pending_bit
   FAIL  clocks       slew/func/tt_025C_1v80: 150.98 ps (at most 150); 8 of 3382 pins over
   ERROR electrical   [[timing.macro_pin]] */u_macro/addr0* matches no macro or pad pin
   FAIL  levels       the partition's run failed

- From one random start the top's reset synchronizer powered up low, so the
  partition's reset input never fell in simulation, its reset register
  powered up high, and the cells' checks saw a random state at the first
  clock edge. The partition's internal reset now follows the input's level
  as well as the register. In silicon this changes nothing, because the
  register's clear already follows the input.
- The partition's timing view gives the constant request kind bits no clock.
  They are listed as a static crossing with that reason.
- Eight clock pins were 1 ps over at the typical corner. The tree builder now
  bounds sink slew at 0.20 ns at the slow corner.
- The macro pin names take the flat instance name, so the pattern starts
  with ``*u_macro``.

3 Not checked
=============

The trial run of the top was not recorded, because it ran on a layout that
the fixes above replace.
