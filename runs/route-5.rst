route-5: clock gates in groups of 16
====================================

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

Detailed route, final report and ECO
------------------------------------

``make signoff`` ran from the route stage at 01:54 in a clean clone of
commit 8f3a051::

    DRT violations by pass: 16,540, 2,559, 2,008, 46, 13, 13, 0
    detailed route: 1 h 6 min 49 s, peak 23.4 GB
    6_final: slow setup wns 22.1  hold wns 34.9 | fast hold wns 10.0 (ps), 52,694 cells
    FLW-0998 ECO slew: place7642 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL
    FLW-0999 ECO: 75 pins over 300 ps, 1 drivers moved to a faster flavour for slew

Setup fell from +50.6 ps at global route to +22.1 ps on the extracted
database (route-4: +28.2 ps).

Sign-off: SIGNOFF FAIL on ``electrical``
----------------------------------------

``signoff run --record``: 27 checks pass, ``electrical`` fails::

    slew/func/FF   26 pins over; worst place6163/A 0.335 ns (at most 0.32)
    slew/func/SS   0 pins over; worst place6163/A 0.3127 ns (at most 0.32)

Every pin over the limit is a load of one net, ``net6163``: a BUFx10 in
SLVT (``place6164``, placed by repair at the placement stage) drives 85
loads spread over 12 x 27 um. At FF its output switches in 16 ps, and the
far pins see 333 ps after 110 ps of wire delay (8.5 kOhm summed over the
net's 256 resistors, 20 fF of wire). The driver is already the fastest
flavour, so the ECO's slew pass, which only swaps flavours, left it. The
input pins of the loads are larger at FF, which is why FF reads worse than
SS here.

Everything else passes: setup +22.1 ps, hold +34.9 ps at SS and +10.0 ps
at FF, signoff's clock skew 52.3 ps, clock slew 37.0 ps at TT, IR drop
0.94% VDD and 0.83% VSS, power 68.5 mW at TT (IR and power are estimates).

Own checks on route-5::

    ok    SLVT cells 5437 of 52694 (10.3%), at most 25%
    ok    no signal or clock wire on a reserved M6/M7 track
    FAIL  leaf clock wire only on M1 to M5 (9 shapes above)
    FAIL  trunk clock wire on M6 and M7, lower layers only in jogs up to 1.0 um (50 longer)
    ok    one site of padding held on both sides
    ok    core_clk skew 45.0 ps, under 80 ps

The skew target is met (route-4: 90.6 ps), and the leaf shapes on M6/M7
(9) and the trunk nets with long jogs (50) are the best or near the best of
all runs.

Fix: a buffer ahead of the far loads
------------------------------------

The ECO stage gets a pass that splits such nets (``flow/eco.tcl``, BUFFERS
AHEAD OF FAR LOADS): a net whose worst load slew is over 300 ps at either
corner and more than 150 ps above its driver's own gives its loads over
200 ps to a new BUFx6f in SLVT at their centre. Every other cell stays
LOCKED while the new buffers are legalised, and only the changed nets lose
their wires and are routed again (incremental global route, then
detailed_route). On route-5's ECO start database it found two nets::

    FLW-0980 ECO far loads: net7641 (80 loads, driver 156 ps, worst 307 ps) gives 72 loads to eco_slew_buf_010472 at (77.7 28.0)
    FLW-0980 ECO far loads: net6163 (85 loads, driver 59 ps, worst 335 ps) gives 56 loads to eco_slew_buf_110473 at (17.3 66.0)

The trial on route-5's ECO start database (four threads) placed both
buffers and routed the changed nets globally; the detailed router then
passed over the whole block (pin access 14 minutes, the first pass at 80%
with 79 violations after 35 minutes) and was stopped there, because it and
the release run's detailed route together left 3 GB of memory free. So the
pass has not yet been seen to finish on this trial; the release-1.0 run,
which carries it, is the first whole run of it (runs/release-1.0.rst: the
slew is mended, but the router's sweep opened ``core_clk`` at its port).

Other own checks of route-5: scan shift passes all nine chains, the
four-state reset check passes, and the hand-off views pass all 12 read-back
items (setup +22.1 ps and hold +34.9 ps at SS, +10.0 ps at FF, as sign-off).

.. image:: route-5.png
   :width: 300

*route-5 routed, drawn for reading: macros grey, M6 and M7 blue, the clock
trunk red.*
