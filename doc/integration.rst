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
``make handoff`` builds the views of both levels from the routed databases
into build/handoff/LEVEL/, as listed below.

==========================================  =====================================
File                                        Content
==========================================  =====================================
``LEVEL.gds``                               Layout, with the kit's cells, the
                                            SRAMs and (at the top) the
                                            partition merged in
``LEVEL.lef``                               Abstract: outline, pins and
                                            obstructions on met1 to met4, and
                                            the met5 supply straps at the top
``LEVEL_ss_100C_1v60.lib`` and the tt and   Timing model for each corner, each
ff views                                    written in a session of its own
``LEVEL.v``                                 Routed netlist
``LEVEL_CORNER.spef``                       Parasitics extracted with the kit's
                                            rules for each corner
``LEVEL.sdc``                               Constraints of the func mode
==========================================  =====================================

The partition's views are needed only where the partition is reused on its
own. The chip instantiates ``timing_unit``.

2 Outline, Pins and Power
=========================

The block is 4,022.70 x 1,596.64 um (run 9). Its pins lie on the edges that
the Timing Unit Specification, section 5, gives: host streams, ``rst_n`` and
scan on the west edge, ``crank_in`` and ``cam_in`` at the west end of the
north edge, ``channel_out`` bits 16p to 16p+15 on the north edge above
partition p, and ``clk`` on the south edge at the east corner, beside the
clock controller. Signal pins are on met2 and met3.

The block routes signals on met1 to met4. Its supplies ``VPWR`` and ``VGND``
are met5 straps across the whole block, 4.0 um wide at a pitch of 40.8 um,
with pins at both ends on the west and east edges. The chip's grid feeds
them there. The block's static drop at the typical corner was 0.58% of the
supply in the top level and 0.04% inside a partition (run 9), against a
budget of 2% and 1%, with each SRAM taken as 6 mW. Nothing of the chip may
route over the block on met5.

3 Clock, Reset and Modes
========================

``clk`` runs at 100 MHz in functional mode and 25 MHz in scan shift. The
block's insertion delay from ``clk`` is 6.5 ns at the slow corner and 2.4 ns
at the fast one (run 9, flat across both levels), and its timing views carry
it. ``rst_n`` is asserted asynchronously and is released through a
two-stage synchronizer inside the block. It must be held low for at least 2
rising edges of ``clk``.

``scan_en`` selects scan shift. While it is 1, the internal resets are held
inactive and every clock gate is open. The ten chains run from
``scan_in[k]`` to ``scan_out[k]``: chains 0 and 1 are the top's own, and
chains 2p+2 and 2p+3 are those of partition p. They hold at most 1,880
flip-flops each. The SRAMs, the reset synchronizer, the partitions' reset
registers and the crank and cam synchronizers are not scanned.

4 Budgets at the Block's Ports
==============================

The block's ports are timed against the mean clock arrival at its
registers, as listed below.

=============================  =========================================
Ports                          Budget in func mode
=============================  =========================================
``host_*`` inputs and outputs  4.5 ns input and output delay
``channel_out``                3.5 ns output delay
``crank_in``, ``cam_in``       asynchronous, synchronized inside
``rst_n``                      asynchronous assert, synchronized release
Scan ports                     40% of the shift period
=============================  =========================================

Inputs are taken as driven by ``sky130_fd_sc_hd__buf_4`` and the clock by
``sky130_fd_sc_hd__clkbuf_8``. Outputs drive 20 fF on the host streams and
10 fF elsewhere.

5 Open Items
============

The block is not signed off yet. The open items are listed in
signoff/pending. The partition's hold buffers take 2.07% of its cell area,
over the 2% target. The SRAM has a typical timing view only, so every figure
on a path through an SRAM is an estimate with a 10% derate on the macro.
