.. ============================================================================
.. hold_share.rst
.. Run 10: clock clusters against the partition's hold buffers, set aside
.. ============================================================================

==========================================================
Run 10: Clock Clusters and the Hold Share (Set Aside)
==========================================================

1 Cause
=======

Run 9 passed the sign-off command at both levels, but the project's hold
buffer measurement failed in the partition.

::

   FAIL  compare_partition   hold buffers 2.07% of cell area (under 2.0%), 784 cells

The 50 um bound on the clock tree's sink clusters, which had cured the
routed clock slew, made many small leaves whose arrivals spread. The
partition's register skew rose from about 0.14 ns to 0.36 ns, and hold
repair paid for it. A partition run with a hold repair margin of 0.10 ns
instead of 0.15 ns left setup at -0.028 ns and was not taken.

2 Run 10
========

Run 10 set the cluster bound to 80 um, between the unbounded tree of run 8,
whose leaves spanned 350 um, and the 50 um of run 9. It was built from an
empty build folder at commit d806452. The figures are listed below.

===================================  ============  ============  ============
Figure                               Run 8         Run 9         Run 10
===================================  ============  ============  ============
Cluster bound                        none          50 um         80 um
Clock slew at registers, tt          196.95 ps     111.5 ps      110.6 ps
Partition clock skew (sign-off)      about 0.14    0.360 ns      0.251 ns
Partition hold buffers               1.46%         2.07%         1.57%
Flat setup WNS, ss, func             +0.061 ns     +0.004 ns     +0.057 ns
Flat skew, ss                        0.342 ns      0.554 ns      0.311 ns
Partition sign-off                   FAIL          PASS          PASS
Top sign-off                         not run       PASS          FAIL
===================================  ============  ============  ============

Every project measurement passed on run 10, and the partition's whole
sign-off run gave SIGNOFF PASS. The top's whole run then failed two checks.

::

   FAIL  electrical  port_buffers: 1 ports meet logic with no buffer or pad between: host_rsp_ready
   FAIL  slack       setup/func/ss_100C_1v60: -0.052665 ns,
                     u_descriptor_store.g_bank[1].u_low_word.u_macro/dout1[2] to
                     u_return_crossbar.g_partition[0].slot_payload[2]

The top's own layout differs from run 9's only through the repair that the
new partition views led to. The SRAM read path to the crossbar register had
+0.060 ns in the flow's own extraction and -0.053 ns in sign-off's, and the
top's flow buffers an input port only where placement left one, so a repair
that removed it went unnoticed. The run was stopped before its DRC and LVS,
and run 9 stays the released layout, with the hold share open.

3 Next
======

- Give the top's repair a setup margin on the SRAM read paths that covers
  the 0.11 ns between the flow's extraction and sign-off's, and buffer every
  top port explicitly, as the partition does.
- Then take the 80 um cluster bound again.
