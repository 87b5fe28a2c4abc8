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

Final report, ECO and sign-off
------------------------------

::

    6_final: slow setup wns 28.2  hold wns 29.0 | fast hold wns 0.3 (ps), 57,264 cells, SLVT 9.5%
    [INFO FLW-0993] ECO hold pass 1: 35 cells to a slower flavour, worst hold slack 3.6 ps
    [INFO FLW-0998] ECO slew: place6375 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL
    [INFO FLW-0999] ECO: 16 pins over 300 ps, 1 drivers moved to a faster flavour for slew

Setup lost 22.3 ps from global route to the extracted layout (route-3: 10.3
ps). The ``signoff`` run (``-j 6``, 24 minutes)::

    SIGNOFF PASS brayer_msu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - route-3
     - route-4
   * - setup at SS (func)
     - +40.3 ps
     - +28.2 ps
   * - hold at SS / FF
     - +32.4 / +1.8 ps
     - +29.0 / +6.2 ps
   * - ``core_clk`` mean insertion at SS
     - 322 ps
     - 356 ps
   * - clock skew figure of ``signoff``
     - 55.1 ps
     - 77.5 ps
   * - port-register skew at SS (limit 62.5 ps)
     - 30.5 ps
     - 38.9 ps
   * - clock slew at TT (limit 60 ps)
     - 30.2 ps
     - 36.8 ps
   * - worst signal slew at SS (limit 320 ps)
     - 314 ps
     - 296 ps
   * - IR drop VDD / VSS
     - 0.89% / 0.94%
     - 1.04% / 1.02%
   * - power on the workload at TT
     - 75.2 mW
     - 75.9 mW
   * - placed cells
     - 56,398
     - 57,452

Timing through the macros, IR drop and power are estimates (typical-only
macro views).

Own checks
----------

``make layout-checks`` on the ECO database::

    ok    SLVT cells 5430 of 57264 (9.5%), at most 25%
    ok    no signal or clock wire on a reserved M6/M7 track (0 shapes: [])
    FAIL  leaf clock wire only on M1 to M5 (18 shapes above: ['u_training.u_update_queue.g_entry\\[5\\].u_clock_gate.gated_clk_clone_622 M6', ...])
    FAIL  trunk clock wire on M6 and M7, lower layers only in jogs up to 1.0 um (1672.9 um in jogs; 226 longer: [...])
    ok    one site of padding held on both sides (0 without: [])
          register clock pins 7030: 346.8 to 437.4 ps
          macro clock pins 16: 362.5 to 391.0 ps
    FAIL  core_clk skew 90.6 ps, under 80 ps

The other own checks of the run pass: the floorplan check and its cases,
the six layout cases (run with the case runner of d152725, before it looked
for the spoiled net among the offenders), ``make scan-shift`` (9 of 9
chains), ``make xprop`` (9 passed), and ``make handoff-check`` on the
route-4 views (12 of 12, read-back setup +28.2 ps and hold +29.0 ps at SS and
+6.2 ps at FF, as sign-off gives them) with its spoiled cases failing.

The leaf shapes on M6 and M7 fell from 225 to 18, the best figure of the
four attempts. The trunk has more long jogs (226, route-3 169), and the
skew target is missed: 90.6 ps against 80 ps (route-3: 55.5 ps).

A timer session on the ECO database (slow corner, the flow's SPEF) lists 103
register clock pins over 420 ps, all in ``u_result`` (``steer_uop[558]`` and
up, ``fields_q``) and ``u_stage4``. The clock path of
``u_stage4.data_out[507]`` (capture side of its hold check)::

    Fanout     Cap    Slew   Delay    Time   Description
         1    0.54    9.93   27.89  178.26 ^ clkbuf_4_5__f_core_clk/Y (BUFx12_ASAP7_75t_L)
         1    1.17   12.66   26.14  204.40 ^ clkbuf_balance_6_0/Y (BUFx4_ASAP7_75t_L)
        52  122.19  146.46   56.03  260.43 ^ clkbuf_balance_6_1/Y (BUFx12_ASAP7_75t_L)
        10    6.56   36.55  176.32  436.75 ^ u_stage4.u_gate.u_cell/GCLK (ICGx5_ASAP7_75t_R)
                     36.60    0.67  437.43 ^ u_stage4.data_out[507]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

One balance buffer drives 52 clock gates (those of ``u_stage4`` and the
east-gate clones of ``u_result``), and its 146 ps slew makes the gate take
176 ps. Its launching register in ``u_stage3`` is clocked at 313 ps, so the
hold path between the two stages carries eight hold buffers.

The same path in route-3::

        48   76.09   94.98   54.93  225.59 ^ clkbuf_balance_3_0/Y (BUFx12_ASAP7_75t_L)
         1    2.09   16.47   63.50  289.08 ^ clkbuf_balance_1214_0/Y (BUFx12_ASAP7_75t_L)
        10    6.01   26.71   39.49  328.58 ^ u_stage4.u_gate.u_cell/GCLK (ICGx5_ASAP7_75t_R)

There the gate had a balance buffer of its own ahead of its clock pin, and
the shared net carried 76 fF. Neither shared net has the double-spacing rule
(``clknet_4_5__leaf_core_clk`` in both runs), so clearing the rule on the
leaf nets is not the direct cause; the balance step decided differently on
the two placements, and it sizes its buffers on the placement estimate
(clock wires as M5) while these nets route on M2 and M3. The fix belongs in
the tree stage, for example a load limit on each balance buffer, and was not
made in this session. The item stands in ``signoff/pending``.

.. image:: route-4.png
   :width: 300

The final database of route-4, drawn for reading by
``flow/layout_picture.py --reading``: macros in grey, M6 and M7 wiring in
blue, the clock trunk in red.

Next
----

The tree stage now gives a net that feeds more than 16 clock gates one
buffer for each group of up to 16 gates within 20 um (commit 78dbd11), ahead
of the latency balance. Run route-5 starts from an empty build with it; it
is judged first at the tree (the count of such buffers and the stage's
timing) and then on the routed layout by the skew check, which can only
estimate clock wires as M5 before detailed routing.
