cts-3: clock gate cloning and sizing, judged at the tree
========================================================

Run eco-2 missed the sign-off's clock slew limit (121 ps at the typical
corner against 60 ps) at the registers of the clock gates that drive their
registers directly, and one scan link between two gated trees missed hold
by 1.3 ps. Three trials of the tree stage started from the route-2
placement (``build/flow/results/3_place.odb``) in a separate work folder.
Each was judged by the worst clock slew at the slow corner, with placement
parasitics, over every register clock pin below a clock gate (5,813 pins).
The slow corner is used because the flow loads no typical libraries, and
its slews are the larger.

Common to the three: gates with more than 16 registers are cloned by
location before the tree (27 gates, 409 clones), every gate then drives its
registers directly, and each scan link between two leaf nets gets a
``HB4xp67`` delay cell (977 links).

.. list-table::
   :header-rows: 1

   * - trial
     - gate sizes
     - gates by worst slew at SS
     - setup / hold after repair (ps)
   * - a
     - by register count: ICGx1 to 4, ICGx3 to 8, ICGx4 to 12, ICGx5 to 16
     - 537 under 60 ps, 11 at 60 to 100 ps (worst 99.7)
     - +50.4 / +20.8 (SS), +12.1 (FF)
   * - b
     - by estimated load, 5 fF a drive step
     - most ICGx2 and ICGx3, 113 gates at 60 ps or more (worst 89.8)
     - +56.3 / +31.7 (SS), +14.6 (FF)
   * - c
     - by register count a step larger (ICGx2 to 4, ICGx4 to 8, ICGx5 to 16),
       groups also split above 20 um of half perimeter (92 gates, 648 clones)
     - all 787 gates under 60 ps (worst 50.7)
     - +53.0 / +32.8 (SS), +8.5 (FF)

The load estimate of trial b undersized the gates, so it was dropped. The
flow now uses the sizing and grouping of trial c. Trial c has 54,773 cells
after repair (52,696 at the same stage of route-2) and 1,222 scan links
between leaf nets, each with its delay cell.

Not yet known: the slew at the typical corner with extracted parasitics,
which the sign-off judges, hold at the fast corner after global route (the
tree's repair left +8.5 ps against the 15 ps margin), the clock-layer check
on the routed nets, and the route time. These need the next run from the
tree on.

Global route of trial c, in the same work folder::

    5_1_grt: slow   setup wns     51.2 tns        0.0  hold wns     39.7 tns        0.0 (ps)
    5_1_grt: fast   setup wns    362.5 tns        0.0  hold wns     13.5 tns        0.0 (ps)
    5_1_grt: cells 56022  cell area 7734.9 um2  slvt 5460 (9.7%)
    M2 49.36%  M3 54.81%  M4 32.64%  M5 31.31%  M6 22.18%  M7 5.92%, no overflow

Global route added 220 hold buffers. The design has 3,000 more cells than
grt-3 (53,025), from the clones, the link delay cells and the hold buffers.
