==================
Integration notes
==================

These notes are for the core team that places ``brayer_msu`` in the core.
The behaviour at the ports, and what the core must guarantee in return, is in
the interface specification (doc/interface.rst, sections Ports, Resets and
Obligations of the environment). Here we cover the physical side.

Views
=====

The block is handed over as GDS, an abstract (LEF), Liberty timing views for
the slow and fast corners, the final netlist, extracted parasitics (SPEF) per
corner and the constraints (SDC). They are built from the routed database by
the flow. The SDC is ``constraints/brayer_msu.sdc``; it selects its mode from
``SIGNOFF_MODE`` (``func`` or ``shift``).

Status: the routed database and the views are not produced yet, so this list is
what will be handed over, not what exists.

Outline and pins
================

The outline is a rectangle about 1.5 times as tall as it is wide (place-1: die
121.014 by 180.360 um, core inset 1.08 um). The outline is fixed at RTL
freeze, which is not declared yet.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
   * - west
     - ``disp_uop`` in eight bands, micro-op 0 at the north end; in the middle
       band ``disp_valid``, ``disp_ready``, ``core_rst_n``, ``rob_head``,
       ``core_clk``, ``squash_valid``, ``squash_tag``
     - M4 and M6, ``core_clk`` on M6
   * - east
     - ``steer_uop`` in the same eight bands, bit i of micro-op k at the height
       of ``disp_uop`` bit i of micro-op k; ``steer_valid`` in the middle band
     - M4 and M6
   * - north
     - ``rpt_valid``, ``rpt_data`` and ``credit_return`` grouped by slice, over
       the eastern half
     - M5 and M7
   * - south
     - ``scan_in[7:0]``, ``scan_out[7:0]`` and ``scan_en`` spread along the edge;
       ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
       ``scan_in[8]``, ``scan_out[8]`` in the south-east
     - M5 and M7

No pin sits on a reserved track. Every fifth track of M6 and M7, evenly spaced,
is kept free of block wiring across the whole outline for the core's own
routes over the block.

Power
=====

``VDD`` and ``VSS`` are pins on M9. The block's grid is M1 and M2 rails,
M5 straps, and an M8 and M9 mesh, with no M6 or M7 straps. The static drop
limit of 3% per rail is shared between the block and the core's grid, because
the two drops add; the block's own drop is measured by sign-off with the
supply fed at its M9 pins, and the core must keep its own part within what is
left.

Clocks, reset and scan
======================

``core_clk`` enters in the middle of the west edge and ``ring_clk`` in the
south-east. The two clocks are asynchronous. Both resets are synchronous to
their own clock and active low, so the core must deliver them already
synchronized. In scan shift mode ``scan_en`` is 1 and both clocks run at
100 MHz. Chains 0 to 7 are clocked by ``core_clk`` and chain 8 by ``ring_clk``;
each chain passes its input to its output without inversion after exactly its
length in shift cycles.
