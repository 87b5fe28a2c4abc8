place-1: first placement at the real clock
==========================================

The first run through detailed placement used the full RTL with
``LFST_ENTRIES`` at 128, the designed floorplan and both modes' constraints
(``constraints/brayer_msu.sdc`` in its ``flow`` mode). The outline came from
48% starting utilization of the scan netlist (6,955 um2 of cells at scan flop
size and 3,217.5 um2 of macros) and a 1.5 aspect ratio: a core of 118.854 by
178.200 um in a die of 121.014 by 180.360 um.

.. image:: place-1.png
   :width: 300

The worst setup paths at the slow corner all end in the last-store table
(``u_last_store_table.g_entry[110].entry_cluster[2]`` and its neighbours) and
start at the store-set ID registers of cycle 2, which is the cycle-3 loop the
specification names as the main risk. They close with 38 ps to spare::

    u_last_store_table.g_entry[110].entry_cluster[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1187.88 1149.43   38.44 (MET)
    u_last_store_table.g_entry[108].entry_cluster[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1187.79 1149.06   38.73 (MET)

The crossing bound (1,250 ps) is met with 922 ps to spare, and every ring_clk
path has over 5 ns of slack.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS / TNS (func, SS)
     - +38.4 ps / 0
   * - worst hold, ideal clocks, before hold repair
     - -8.4 ps
   * - utilization at floorplan / after placement
     - 48.1% / 48.6%
   * - cells (standard / taps and endcaps)
     - 50,771 / 5,176
   * - Vt mix (LVT / RVT / SLVT)
     - 13,261 / 30,498 / 7,012 (13.8% SLVT)
   * - scan chains
     - 8 core_clk chains of 903 or 904 flops, 1 ring_clk chain of 207
   * - global placement overflow at the last iteration
     - 0.195

The floorplan check (``checks/check_floorplan.py``) passed all 69 items on this
database. Clocks are ideal at this stage and no hold repair has run, so the hold
figure is only a sign of the work left for the clock tree stage. This run used
an RTL snapshot taken shortly before commit a1118f0; the later changes to the
ring node and the output holds do not touch the cycle-3 loop.
