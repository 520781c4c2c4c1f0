.. ============================================================================
.. signoff_pass_partition.rst
.. Runs 8 and 9: the partition's sign-off, clock slew against hold buffers
.. ============================================================================

==================================================
Runs 8 and 9: Partition Sign-Off and Clock Slew
==================================================

1 Run 8
=======

Run 8 carried the fixes of run 7 and one more: with a buffer at every output,
the event register's path to its pin missed the 1.5 ns budget of a
partition's own slot by 0.08 ns, so the own slots got 2.0 ns. The partition's
second whole sign-off run then passed 25 checks and failed two.

::

   FAIL  electrical  capacitance/func/ss_100C_1v60: rebuffer691/Y 115.6 fF (at most 115.4)
   FAIL  clocks      slew/func/tt_025C_1v80: 196.95 ps (at most 150),
                     g_cell[11].u_cell.prefetch[31]$_DFF_P_/CLK; 31 of 3760 pins over

The router's log named the cause of the slew.

::

   [WARNING CTS-0972] On the wires the slew at registers reaches 304.2 ps,
   over -max_sink_slew (200.0 ps).

The descriptor flops of one cell lie far apart, because placement follows
their data, and the tree behind that cell's prefetch clock gate had leaves
from y = 103 um to y = 454 um. A clock tree repair round on the routed wires
was tried and undid itself twice, once judged by slack and once by skew.

2 Run 9
=======

The tree builder now bounds its sink clusters to 50 um, so a leaf never
spans far-flung flops. Routed repair also keeps a margin on capacitance and
slew. The partition's whole sign-off run on run 9 gave SIGNOFF PASS, with 27
checks passed.

The figures before and after are listed below.

===================================  ==============  ==============
Figure                               Run 8           Run 9
===================================  ==============  ==============
Register clock slew, tt (sign-off)   196.95 ps       111.5 ps
Partition clock skew (sign-off)      about 0.14 ns   0.360 ns
Partition setup slack (sign-off)     +0.246 ns       +0.040 ns
Partition hold slack (sign-off)      +0.125 ns       +0.130 ns
Partition hold buffers               1.46%           2.07%
Flat setup WNS, ss, func             +0.061 ns       +0.004 ns
Flat skew, ss                        0.342 ns        0.554 ns
Flat insertion delay, ss             5.905 ns        6.543 ns
Partition sign-off                   FAIL            PASS
===================================  ==============  ==============

The larger skew inside the partition cost hold buffers, and the share went
over the 2% target by 0.07 points. It stands in the pending list with its
figure. A run with a hold repair margin of 0.10 ns instead of 0.15 ns was
tried on the partition alone and left setup at -0.028 ns, so it was not
taken.

The whole sign-off runs of run 9 ended as below, the partition's first
because the top's levels check reads it.

::

   SIGNOFF PASS compare_partition: 27 passed; not applicable: frozen, macros,
                rebuilt, levels, goals, faults, record
   PASS  drc          3 of 3 items passed, 956 s    (timing_unit)
   PASS  levels       1 of 1 items passed            (timing_unit)
   SIGNOFF PASS timing_unit: 30 passed; not applicable: frozen, rebuilt,
                faults, record

At the top, setup slack was +0.080 ns and hold +0.160 ns over both modes and
all three corners, static IR drop 0.58% against 2%, and the power of the
workload 192 mW with each SRAM taken as 6 mW (an estimate).

The routed partition of run 9 is drawn below (``make doc-picture``).

.. image:: ../doc/images/compare_partition.png
   :width: 200

3 Not checked
=============

The clock cluster bound is a tool option of the tree builder, so its effect
on hold buffers was measured only on these two runs. Placement that keeps
each cell's descriptor flops together would remove the cause, and was not
tried.
