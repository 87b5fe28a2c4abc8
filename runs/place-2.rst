place-2: placement at 112 last-store entries
============================================

The RTL at ``LFST_ENTRIES`` 112 (commit 22a2cc2, training write word as a loop)
was synthesized again and placed with the same hooks. Synthesis gave 48,719
cells, of them 7,225 flops and 12 macros. The outline follows from the scan
netlist: 6,603.3 um2 of cells at scan flop size and 3,217.5 um2 of macros give
a core of 116.802 by 175.230 um at 48.0%::

    [INFO FLW-0902] Outline: 7225 flops at scan size, cells 6603.3 um2, macros 3217.5 um2, core 116.802 x 175.230 um (48.0%)

.. image:: place-2.png
   :width: 300

The picture colours cells by threshold voltage. The worst setup path is still
the cycle-3 loop into the last-store table, now with +17.3 ps at the slow
corner (ideal clocks), against +38.4 ps in place-1. The smaller table did not
shorten the loop, because its depth is set by the read-port mux and the guard,
and the placement of the loop's cone moved.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1 (128 entries)
     - place-2 (112 entries)
   * - cells after synthesis
     - 51,636
     - 48,719
   * - core (um)
     - 118.854 x 178.200
     - 116.802 x 175.230
   * - WNS / TNS at SS, ideal clocks
     - +38.4 / 0 ps
     - +17.3 / 0 ps
   * - worst hold before the tree
     - -8.4 ps
     - -9.8 ps
   * - scan chains
     - 8 x 903 or 904, 1 x 207
     - 8 x 877 or 878, 1 x 207

``signoff run --early`` on this database passed lock, placement (taps),
sdc, constrained and exceptions in both modes (31,694 timed endpoints, 6
exceptions). The scan shift simulation (``checks/scan_shift.sh``) passed all
nine chains on it.

A miss found here: with the smaller outline the four north SRAMs stand
0.042 um above the core edge, because ``place_macro`` rounds a macro up to a
multiple of the M4 pitch. The floorplan check fails those four items.
``flow/macros.tcl`` now places a macro on the north edge on the multiple just
below it; the databases of this run and of cts-1 and grt-1 still carry the
old placement.
