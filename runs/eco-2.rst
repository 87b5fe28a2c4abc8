eco-2: ECO and whole sign-off runs on route-2
==============================================

The ECO stage (``flow/eco.tcl``) ran on the route-2 database with a 10 ps
setup margin and a 10 ps hold margin. Setup needed nothing (+14.3 ps). The
new hold pass moved one logic cell to a slower flavour, which left the worst
hold endpoint at -1.3 ps, because that endpoint is a scan link with no logic
cell between QN and SI.

Two whole ``signoff run`` passes followed. The first (eco-2a, on the ECO
without the supply-via guard) ended SIGNOFF FAIL::

    fail shorts: 1 shorts: VDD to VSS on M5 at 47.744 134.408 um      (routing and lvs)
    fail hold/func/FF: -0.001328 ns, u_dispatch.group[340]$_DFF_P_/QN to u_stage2.data_out[209]$_DFF_P_/SI
    fail hold/shift/FF: -0.001328 ns, same path
    fail slew/func/TT: 121.37 ps (at most 60), u_last_store_table.g_entry[2].entry_tag[1]$_DFF_P_/CLK; 2154 of 7225 pins over
    fail slew/shift/TT: 121.37 ps (at most 60), same pins
    fail pending/port_buffers: nothing fails under the pending row brayer_msu:electrical:port_buffers: remove the row
    fail pending/*: nothing fails under the pending row brayer_msu:ir: remove the row

The port buffers and the IR drop are closed: every port has its buffer, and
the drop is 1.18% on VDD (8.23 mV) and 0.86% on VSS (6.04 mV), against 16.7%
and 11.4% in eco-1. Their pending rows were removed.

The short comes from the floorplan's copied supply stacks. Near the foot of
the SRAM grids a copy went up the M8 strap past the end of its own M5 strap
and landed on a VSS core strap. A grid built without the copies has no
supply via off its own M5 strap, and route-2 had 74 (52 on VDD, 22 on VSS),
four of them on the other rail. ``flow/post_pdn.tcl`` now copies a stack only
onto its own M5 strap (for the next floorplan), and the ECO stage removes any
supply via whose M5 landing overlaps the other rail's M5 (4 vias here). The
second sign-off pass (eco-2) ran on that database.

The clock slew misses are new in this run. The 133 clock gates that now drive
their registers directly (ICGx1 up to 16 registers, then ICGx2 to ICGx5) give
121 ps at the typical corner where the limit is 60 ps. The sizes were set by
register count alone and were not checked against the clock slew limit before
routing.

Two attempts to let the hold pass swap the launching register of a failing
path stopped the timer on an assertion in its graph (TableBlock index), once
when the register was swapped during the pass and once when the slack at its
output was read. The hold pass therefore leaves registers alone.

Own checks on the eco-2a database (the same cells and signal wiring as
eco-2): scan shift 9 of 9 chains, four-state reset pass, floorplan check
70 of 70, core_clk skew 52.6 ps, SLVT 10.5%, reserved tracks clean, padding
held, and every bad-input case failing as it should. The clock-layer items
fail (see signoff/pending).

Second sign-off pass (eco-2), with the supply-via guard: routing and lvs
pass, and the items that stay open are exactly those in signoff/pending::

    PASS  electrical   13 of 13 items passed
    OPEN  slack        34 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    OPEN  clocks       14 of 16 items passed
    PASS  power, drc, mutants, gatesim, coverage, equiv, rtl, bench and the rest

The corrected ``flow/post_pdn.tcl`` was run on the route-1 placement: it
copies 7,318 stacks (54 fewer than route-2's floorplan), and no supply via of
either rail stands off its own M5 strap.
