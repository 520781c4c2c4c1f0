.. ============================================================================
.. flat_annotation.rst
.. Flat timing's drivers without parasitics, by kind
.. ============================================================================

=================================================
Flat Timing: Drivers Without Parasitics, by Kind
=================================================

1 Cause
=======

Flat timing across both levels printed "2936 drivers without parasitics" on
release 2.0 and passed whatever they were. A net that the SPEF leaves out is
timed with no wire load and no wire delay, so a missing net on a timed path
makes slack look better than it is, and nothing flagged it.

The check now lists the drivers from the annotation report, counts them by
kind, and fails where a driver with loads lies on a timed path. A driver is
timed where its setup or hold slack is finite in the mode being measured.
Clock tree pins carry the slack of the registers below them, so they count
too. A tie cell's constant has no arrival and is never timed. The summary
names the first five failing drivers, each with the endpoint of its worst
path or, for a clock tree pin, the first clock pin that the tree reaches. A
line of the annotation report that is not read, a list that differs from its
count, or kinds that do not add up to the total fail the check as "could
not run". Each session also writes its drivers to
``unannotated_MEASURE_CORNER_MODE.csv`` beside the report.

2 Inputs
========

Every run below used release 2.0's clean sign-off build of run 25, kept
read-only at /var/cache/timing_unit/build_rel25. The netlists were
``v2/measure/final/{timing_unit,compare_partition}/netlist.v``, the SPEFs
``v2/{timing_unit,compare_partition}/final/final_CORNER.spef``, the SDC
``v2/source/constraints/timing_unit.sdc`` and the SRAM view
``v2/timing_unit/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib``. The runs
went through ``make flat-timing clock-skew`` in a copy of that build's
``v2/source`` with the script of commit 713025c, with the level netlists and
SPEFs given on the command line. The clock net copy and the timed sessions
ran the make rule's command by hand with the same settings. Copies were
kept in this checkout's own build folder.

3 Release 2.0
=============

Every one of the 2936 drivers is an open output, so none has a load and
none is timed. Kinds are taken in the order of the table, first match
first. The counts are the same at both corners, in both modes and in both
the slack and the clock sessions, and are listed below.

=============================================  =====  =============  =====
Kind                                           Top    Each of four   Total
                                                      partitions
=============================================  =====  =============  =====
Spare cells (instances named ``spare_*``)      1,728  162            2,376
Tie cells (``conb_1``), the unused output      72     30             192
Antenna load buffers (``*antload*``)           68     37             216
Other outputs with no load                     0      38             152
Other drivers                                  0      0              0
Total                                          1,868  267            2,936
=============================================  =====  =============  =====

The spare cells' open outputs are 264 flip-flop outputs, 1,848 gate
outputs and the unused output of each of the 264 tie cells in the spare
groups. The antenna load buffers have their input alone connected. The
other open outputs are, in each partition, the carry outputs of 37 full
adders and the sum output of one more, which synthesis left unused. No driver had parasitics in part.

All eight sessions passed, and their summaries match run 25's line for line
apart from the new lines, the report path and the former count line. The
setup and hold figures, the clock arrivals and the reports are unchanged.
The slack session at ``ss_100C_1v60`` in ``func`` now reads::

    PASS  parasitics        2936 drivers without parasitics, 0 with parasitics in part, none on a timed path
                              2376  spare cells (spare_*)
                               192  tie cells (conb_1)
                               216  antenna load buffers (*antload*)
                               152  other outputs with no load
                                 0  other drivers
                                 0  with loads, of all kinds
    PASS  setup             wns 0.090 ns, tns 0.000 ns, 0 endpoints below 0

A session took 4 to 5 s with four threads before and after the change, so
the check adds less than the spread between runs.

4 Failing Demonstration
=======================

The partition SPEF of each corner was copied with the ``*D_NET`` section of
one net removed, ``u_base_pipeline.aligned_time_0[0]`` (``*23986`` in both
files), which the worst setup path of release 2.0 passes. The top's SPEF
was left as built. Each of the eight sessions failed on the four copies of
that driver. The slack session at ``ss_100C_1v60`` in ``func`` read::

    FAIL  parasitics        2940 drivers without parasitics, 0 with parasitics in part, 4 of them on timed paths
                            first drivers on timed paths, each with an endpoint or clock pin that it reaches:
                              u_partition_0/u_base_pipeline.aligned_time_0[0]$_DFF_P_/Q -> u_partition_0/g_cell[9].u_cell.target[20]$_DFF_P_/D
                              ...
                                 4  other drivers
                                 4  with loads, of all kinds
    PASS  setup             wns 0.110 ns, tns 0.000 ns, 0 endpoints below 0

Make then stopped with exit 2::

    make: *** [Makefile:684: flat-timing] Error 1

The figures of both runs are listed below.

====================================  ===============  ====================
Figure                                Run 25's SPEFs   One net removed
====================================  ===============  ====================
Drivers without parasitics            2,936            2,940
Of them on timed paths                0                4
Flat setup WNS, ss, func              +0.090 ns        +0.110 ns
Parasitics check, eight sessions      PASS             FAIL
``make flat-timing clock-skew``       exit 0           exit 2
====================================  ===============  ====================

The missing net moved the worst setup slack up by 20 ps, which is the
optimism that the check is there to catch. A second copy with the clock
net ``clknet_0__00001_`` removed (``ss_100C_1v60``) failed both sessions
as well and named ``u_partition_0/clkbuf_0__00001_/X`` with the clock pin
``u_partition_0/u_registers.channel_polarity[0]$_DFF_PP0_/CLK``.

5 Not Checked
=============

- The "could not run" cases were tried on made-up report text in a Tcl
  shell (an extra line, a count of three over a list of two, a missing
  count, a name with a space), not in a timing session.
- Release 2.0 has no drivers with parasitics in part, no input port without
  parasitics and no driver of kind "other", so those branches ran only in
  the demonstrations or not at all.
- Release 3.0 has no routed layout yet, and was not measured.
