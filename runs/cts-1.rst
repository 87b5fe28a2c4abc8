cts-1 and grt-1: clock tree and global route
============================================

The clock tree was built on the place-2 database. The SRAM and register-file
clock pins were taken off ``core_clk`` before the tree and each was hung after
it on a buffer of its own, fed from the register tree one level above the
leaves, so that the macros are clocked with the registers. The stock tree left
the ``core_clk`` registers 76 ps apart, because it balances the gated
branches poorly, so ``flow/clock_balance.tcl`` adds 114 buffers at the top of
the early subtrees, which brought the spread to 39 ps. The SDC is then read
again with the tree marked built, so that the port budgets count from the
mean clock arrival, and timing is repaired at both corners with a 20 ps hold
margin.

.. image:: cts-1.png
   :width: 300

The flow's summary lines (ps)::

    4_cts_before_repair: slow   setup wns    -55.4 tns     -222.8  hold wns    -62.5 tns   -25564.7
    4_cts_before_repair: fast   setup wns    310.3 tns        0.0  hold wns    -41.1 tns   -29272.1
    4_cts: slow   setup wns      6.9 tns        0.0  hold wns     38.1 tns        0.0
    4_cts: fast   setup wns    316.1 tns        0.0  hold wns     18.7 tns        0.0
    5_1_grt: slow   setup wns      0.5 tns        0.0  hold wns     47.2 tns        0.0
    5_1_grt: fast   setup wns    310.7 tns        0.0  hold wns     19.9 tns        0.0

Hold repair needed 6,713 buffers after the tree and 493 more at global route,
almost all on scan links and on the macros' inputs, which need about 50 ps
of hold at every corner. Repair with buffers alone stalled after thousands of
insertions, so the kit's HB delay cells are freed for the post-tree repair.
In the flow's own constraint mode, setup from ``scan_en`` is not timed: those
paths exist in neither sign-off mode and pulled the repair toward the clock
gates.

Global route ended with no overflow on any layer (M2 39%, M3 48%, M4 23%, M5
22%, M6 14%, M7 2% used). Holding the clock trunk to M6 and M7 from the start
of global route stalled it, because the tree's double-spacing rule leaves
too few M6 and M7 tracks once every fifth one is reserved. The trunk is
therefore moved to M6 and M7 by the detailed-route hook
(``flow/detail_route.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - cts-1
     - grt-1
   * - setup WNS at SS / FF
     - +6.9 / +316.1 ps
     - +0.5 / +310.7 ps
   * - hold WNS at SS / FF
     - +38.1 / +18.7 ps
     - +47.2 / +19.9 ps
   * - cells / cell area
     - 56,645 / 7,626 um2
     - 57,137 / 7,662 um2
   * - SLVT
     - 10.0%
     - 10.0%
   * - ``core_clk`` register latency (SS, estimated wires)
     - 356 to 395 ps, 38.9 ps spread
     -

The setup margin of +0.5 ps at global route is thin, and the worst path is
still the cycle-3 loop. Timing after detailed routing, with the trunk on M6
and M7 and extracted parasitics, has not been measured yet. The own layout
check (``checks/check_layout.py``) passed skew (38.9 ps), SLVT share and
padding on the cts-1 database; its reserved-track and clock-layer checks need
a routed database.

Logic checks on the global-routed netlist
-----------------------------------------

Before detailed routing we ran ``signoff`` on the grt-1 database with a
configuration of our own that names it in place of the final database
(``--only size,structure,crossings,gatesim`` and then ``--only equiv`` and ``--only rtl``). This is not a sign-off run,
because the final netlist will differ by the detailed router's repairs, but the
logic does not change after this stage::

    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  crossings    5 of 5 items passed, 93 s
    PASS  gatesim      20 of 20 items passed, 210 s
    figures: synth_cells=48707
    PASS  equiv        6 of 6 items passed, 55 s
            note: compared only with scan_en = 0
    PASS  rtl          6 of 6 items passed, 175 s

Every bench run passes on the synthesized netlist and on the grt-1 netlist,
from three random starts and from all ones.

Detailed routing
----------------

Detailed routing of this database was started twice. The first attempt was
stopped in its first pass (90% done, 12,860 open violations after 33 minutes)
to change the route hook. The second ran its first pass in about 35 minutes
and its second pass had 16,452 violations left at 30% after 16 minutes, so it
could not finish within this work session. No routed database, DRC count or
GDS exists yet.

The first pass left 21,382 violations, nearly all on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   1474      0    276      0     71      0      6      0      5      0      0
    Metal Spacing       85    562      0   1167      0    104      0     37      0     87      0     72
    Recheck             24   2687      0   1604      0    397      0     69      0      3      0      1
    Short                0   1863     68    508     10     70      1      9      0     26      0     11
    eolKeepOut           0   8604      0    923      0    296      0     27      0     16      0      0

Global route had M2 at 39% and M3 at 48% of their capacity, and M4 to M7 at
2 to 23%, so the low layers carry most of the wire while the global router
sees room. The 7,200 hold buffers sit among the flops they serve, which
raises the local pin density. For the next run we will raise the global
router's capacity adjustment on M2 and M3 so that more wiring goes to M4 and
M5, and judge the change at global route before starting detailed routing
again.
