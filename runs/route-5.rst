route-5: clock gates in groups of 16 (in progress)
=================================================

We started ``make signoff MSU_RUN_NAME=route-5`` in a fresh clone with an
empty ``build/`` at commit 78dbd11. Its only change against route-4 is in the
tree stage: a net that feeds more than 16 clock gates drives one buffer for
each group of up to 16 gates within 20 um, ahead of the latency balance. In
route-4 one balance buffer fed 52 gates and missed the skew target
(runs/route-4.rst).

At the tree::

    FLW-0972 Clock gates: 142 buffers ahead of groups of at most 16 gates
    FLW-0991 Clock balance pass 1: core_clk sinks 257.8 to 369.8 ps
    FLW-0991 Clock balance pass 3: core_clk sinks 331.8 to 369.8 ps
    4_cts: slow setup wns 50.2  hold wns 33.4 | fast hold wns 13.0 (ps), 52,466 cells

.. list-table::
   :header-rows: 1

   * - at the tree
     - route-4
     - route-5
   * - balance, pass 1, sink arrivals
     - 267.8 to 406.6 ps
     - 257.8 to 369.8 ps
   * - balance, pass 3, sink arrivals
     - 349.1 to 406.2 ps
     - 331.8 to 369.8 ps
   * - endpoints under the hold margin, hold buffers
     - 2,231, 2,562
     - 1,535, 127
   * - cells
     - 55,138
     - 52,466

The arrivals are the tree stage's placement estimate, with clock wires taken
as M5, so they do not show the routed skew.

At global route::

    5_1_grt: slow setup wns 50.6  hold wns 35.4 | fast hold wns 14.7 (ps), 52,694 cells
    [INFO RSZ-0032] Inserted 174 hold buffers.
    M2 48.6%, M3 54.2% of capacity used, no overflow
    [WARNING FLW-0987] Clock leaves: 2 guides on M6 or M7, on 2 nets: {u_training.u_update_queue.g_entry\[7\].u_clock_gate.gated_clk_clone_636} clknet_leaf_83_core_clk_regs

The run has 4,570 cells fewer than route-4 at global route. Detailed routing
started at 01:23 and was cut by the end of that session. build/ kept the
stages through global route, so ``make signoff`` in a clean clone of commit
8f3a051 (the same flow files) reran from the route stage.

Skew on the global routes
-------------------------

Until now the skew check estimated a database without detailed routes on the
placement, with clock wires taken as M5, so it could not show route-4's miss
before routing. It now estimates on the global routes where the database has
them (``make grt-skew``). On the two global-route databases::

    route-4 5_1_grt.odb  parasitics: estimated on the global routes
          register clock pins 7030: 363.6 to 503.1 ps
          latest 503.1 ps (u_stage4.data_out[507]$_DFF_P_/CLK)
    FAIL  core_clk skew 139.6 ps, under 80 ps
    route-5 5_1_grt.odb  parasitics: estimated on the global routes
          register clock pins 7030: 344.7 to 396.5 ps
          latest 396.5 ps (u_store_set_table.g_copy[2].u_sram.u_macro/clk)
    ok    core_clk skew 51.8 ps, under 80 ps

The estimate fails route-4 on the same register that was latest after
routing (90.6 ps there), so it reads high, by 49 ps on route-4; route-5 is
well under the target with that pessimism.
