.. ============================================================================
.. integration.rst
.. Notes for integrating the timing unit into a chip
.. ============================================================================

==============================
Timing Unit Integration Notes
==============================

1 Hand-off Views
================

The timing unit is delivered as one hardened block, ``timing_unit``, which
contains four instances of the hardened partition ``compare_partition``.
``make handoff`` builds the views of both levels from the final routed
databases into build/handoff/LEVEL/. The views, with their corner or mode and
the check that covers each, are listed below.

==========================  =====================  ===========================================
File                        Corner or mode         Covered by
==========================  =====================  ===========================================
``LEVEL.gds``               all                    Sign-off DRC and LVS at each level; the
                                                   top's GDS holds the partition's
``LEVEL.lef``               all                    Partition: sign-off's macro check at the
                                                   top, which reads it. Top: written by the
                                                   same abstract writer, not checked
``LEVEL_ss_100C_1v60.lib``  slow, ``func``         Partition: sign-off's timing of the top,
                                                   which reads it. Top: not checked
``LEVEL_tt_025C_1v80.lib``  typical, ``func``      As above
``LEVEL_ff_n40C_1v95.lib``  fast, ``func``         As above
``LEVEL.v``                 all                    Sign-off's netlist simulation and
                                                   equivalence, and ``make equiv``
``LEVEL_CORNER.spef``       each corner            Extracted as sign-off extracts; flat
                                                   timing reads them
``LEVEL_func.sdc``          ``func``               Written from the level's constraints on
                                                   the final layout, which sign-off reads
``LEVEL_shift.sdc``         ``shift``              As above
==========================  =====================  ===========================================

Each Liberty view is written in a session with its corner alone, from the
level's constraints without their ``set_driving_cell`` lines, so the
clock port's driver is not counted into the arcs. No committed view is
compared with a rebuilt one. The chip instantiates ``timing_unit``. The
partition's views are needed only where the partition is reused on its own.

The written SDC files hold the port delays as plain values, from the mean
clock arrival at the level's registers on the final layout, so they need
no helper script.

2 Outline, Pins and Power
=========================

The block is 4,032.36 x 1,599.36 um (run 14). Its pins lie on the edges that
the Timing Unit Specification, section 5.3, gives: host streams, ``rst_n``
and scan on the west edge, ``crank_in`` and ``cam_in`` at the west end of
the north edge, ``channel_out`` bits 16p to 16p+15 on the north edge above
partition p, and ``clk`` on the south edge at the east corner, beside the
clock controller. Signal pins are on met2 and met3, and each has a buffer
at its pin inside the block.

The block routes signals on met1 to met4. Its supplies ``VPWR`` and ``VGND``
are met5 straps across the whole block, 4.0 um wide at a pitch of 40.8 um,
with pins at both ends on the west and east edges. The chip's grid feeds
them there. Nothing of the chip may route over the block on met5. The
static drop at the typical corner, with each SRAM taken as 6 mW, is given
in the table below.

=====================  ===================  ===========
Level                  Drop (run 14)        Budget
=====================  ===================  ===========
``timing_unit``        0.58% (``VPWR``)     2%
``compare_partition``  0.06% (``VPWR``)     1%
=====================  ===================  ===========

3 Clock
=======

``clk`` runs at 100 MHz in ``func`` and 25 MHz in ``shift``. It enters at
the south-east corner, and a hand-built trunk takes it west along the south
strip to the root, which feeds the top's own tree and a matched branch to
the four partitions' clock pins. The insertion delay from ``clk`` and the
skew across both levels, SRAM clock pins included, are listed below (run
14, flat timing with extracted parasitics). The SRAM's figures rest on its
typical-only view and are estimates.

============================  ============  ============  ===========
Figure                        Slow corner   Fast corner   Limit
============================  ============  ============  ===========
Insertion delay, latest sink  6.732 ns      2.457 ns      7.5 ns
Skew                          0.543 ns      0.194 ns      0.7 ns
============================  ============  ============  ===========

The block's timing views carry its clock tree path, so the chip's clock
tree balances against it.

4 Reset and Scan
================

``rst_n`` is asserted asynchronously and is released through a two-stage
synchronizer inside the block. It must be held low for at least 2 rising
edges of ``clk`` (Timing Unit Interface Specification, section 3).

``scan_en`` selects scan shift. While it is 1, the internal resets are held
inactive and every clock gate is open. The ten chains run from
``scan_in[k]`` to ``scan_out[k]``, as listed below. The SRAMs, the reset
synchronizer, the partitions' reset registers and the crank and cam
synchronizers are not scanned.

=======  ==============================  ===========
Chain    Registers                       Length
=======  ==============================  ===========
0, 1     top level                       1,687 each
2, 3     partition 0                     1,879 and 1,880
4, 5     partition 1                     1,879 and 1,880
6, 7     partition 2                     1,879 and 1,880
8, 9     partition 3                     1,879 and 1,880
=======  ==============================  ===========

5 Budgets at the Block's Ports
==============================

The block's ports are timed against the mean clock arrival at its
registers, with the budgets listed below.

=============================  =========================================
Ports                          Budget in ``func``
=============================  =========================================
``host_*`` inputs and outputs  4.5 ns input and output delay
``channel_out``                3.5 ns output delay
``crank_in``, ``cam_in``       asynchronous, synchronized inside
``rst_n``                      asynchronous assert, synchronized release
Scan ports                     40% of the shift period
=============================  =========================================

Inputs are taken as driven by ``sky130_fd_sc_hd__buf_4`` and the clock by
``sky130_fd_sc_hd__clkbuf_8``. Outputs drive 20 fF on the host streams and
10 fF elsewhere. The partition's own port budgets are given in the Partition
Budgets and Bus Plan.

6 Open Items
============

Nothing of the block is open: run 14 passed the sign-off command at both
levels and every measurement of the project's own. The SRAM has a typical
timing view only, so every figure on a path through
an SRAM is an estimate, with a 10% derate on the macro.
