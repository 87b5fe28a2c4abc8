route-4: make signoff from an empty build
=========================================

We ran ``make signoff MSU_RUN_NAME=route-4`` in a fresh clone with an empty
``build/`` (RTL 22a2cc2, flow of commit c6f5a18). Against route-3 it carries
two changes:

- The double-spacing rule that the tree builder gives each subtree root is
  cleared on leaf clock nets (commit d9e95f8). 757 clock gate outputs that
  drive their registers directly carried it in route-3, whose detailed route
  took 5 h 44 min.
- Repair aims 20% under the slew limit (commit c6f5a18), after route-3's
  extracted layout put one register output net at 344 ps against 320 ps.

Synthesis to global route
-------------------------

The stages ran from 20:58 to 21:57::

    FLW-0970 Clock leaves: double-spacing rule cleared on 758 nets
    FLW-0967 Scan links between leaf nets: 4512 before, 1229 after restitching (each with a delay cell)
    4_cts:   slow setup wns  50.8  hold wns 28.4 | fast hold wns 10.9 (ps), 55,138 cells
    5_1_grt: slow setup wns  50.5  hold wns 32.7 | fast hold wns 14.5 (ps), 57,264 cells

.. list-table::
   :header-rows: 1

   * - at global route
     - route-3
     - route-4
   * - cells
     - 56,210
     - 57,264
   * - hold buffers inserted
     - 263
     - 122
   * - M2 / M3 usage
     - 49.6% / 55.0%
     - 49.0% / 54.4%
   * - setup (SS), hold (SS / FF)
     - +50.6, +39.7 / +7.2 ps
     - +50.5, +32.7 / +14.5 ps

At placement the slew margin found three slew violations (route-3: one) and
inserted four buffers. The run has 365 cells more than route-3 after the
tree and 1,054 more after global route.

Route stage: first attempt stopped
----------------------------------

The leaf pass of the global route, which holds clock nets to M2 to M5, left 6
guides on M6 and M7 on two leaf nets, and the stage stopped::

    [ERROR FLW-0987] Clock leaves: 6 guides on M6 or M7

The nets are ``clknet_4_6__leaf_core_clk`` (one M6 guide of 2.3 um) and
``clknet_leaf_83_core_clk_regs`` (five guides near (110.6, 175) um, at the
north edge). route-3 had none. The guard was written to catch a leaf pass on
the wrong layers, but a probe with M4 to M7 had given only two such guides,
so the count does not tell a wrong setting from a few stray guides. The
guard now lists the nets as a warning (commit fff4e5f), and the clock-layer
check judges the routed layout. The stage keys reran only the route stage.

Detailed route
--------------

The second attempt started at 22:07::

    [WARNING FLW-0987] Clock leaves: 6 guides on M6 or M7, on 2 nets: clknet_4_6__leaf_core_clk clknet_leaf_83_core_clk_regs
    [INFO FLW-0985] Clock leaves: 1660 nets, 6 guides on M6 or M7
    [INFO FLW-0986] Clock trunk: 1634 nets, 25784 guides, 15027 on M2 to M5 (via stacks to the buffer pins)

.. list-table::
   :header-rows: 1

   * - pass
     - route-3 violations, time
     - route-4 violations, time
   * - 0
     - 24,367, 58 min
     - 16,928, 15 min
   * - 1
     - 4,673, 79 min
     - 2,696, 21 min
   * - 2
     - 3,912, 70 min
     - 1,949, 13 min
   * - 3
     - 277, 48 min
     - 34, 7 min
   * - 4 to 7
     - 33, 15, 14, 14, then 0 in pass 8
     - 9, 8, 8, then 0 in pass 7

The detailed router ended with no violation after 8 passes in 1 h 8 min
(route-3: 5 h 44 min, route-2: 3 h 10 min), at a peak of 24.8 GB (route-3:
33.2 GB). The route stage, both global-route passes included, took 1 h 16 min.
Clearing the rule on the leaf nets is the only change to the routing between
route-3 and route-4, apart from the slew repair and the small differences in
the netlist that follow from it.
