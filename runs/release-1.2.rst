release-1.2: the 900 MHz build from an empty build, signed off at both grades
==============================================================================

``make signoff`` ran in a clean clone under ``/work`` with ``build/`` a new,
empty folder, on a machine that held no earlier build. It builds the layout
at 900 MHz (``MSU_GRADE=900``, RTL of commit f7f2597 and the assertion form
of 766d689) and signs it off at both grades.

The run was started at commit a309ea0 and stopped during global route, once
the trunk mend step below had landed (55fee35). ``make signoff`` was then
started again at 55fee35: the stage keys of synthesis to the tree were kept
(the same inputs and command lines), and global route onward ran at 55fee35.
Two later commits were pulled into the clone before sign-off read them: the
store-word sweeps of the store-join bench (6674fa7) and the closed
``signoff/pending`` row (acc607f). Neither changes a stage input: at acc607f,
``make -n layout`` lists every stage up to date (synth key 82aed097ed8f,
eco key 2ad2474b43f4).

Trunk mend step
---------------

The trunk step (``flow/trunk_route.tcl``) left the same three pieces below
M6 over the 1.0 um jog as route-10, each a run between two buffer pins of one
net in neighbouring rows, where the pins' windows on M2 to M5 joined. A new
step, ``flow/trunk_mend.tcl``, runs in its own session after the trunk step:
it detaches the wire of each such net, holds every other trunk net as
obstructions, closes M2 to M5 outside windows around the net's own pins with
each window stopping 0.05 um short of the middle between two pins, and
routes the net again. A net whose new route has a violation, an open pin or a
long piece again gets its old wire back::

    [INFO FLW-0946] Trunk mend: clknet_leaf_131_core_clk has 1.06 um on M2
    [INFO FLW-0946] Trunk mend: clknet_4_2__leaf_core_clk has 1.13 um on M3
    [INFO FLW-0946] Trunk mend: clknet_leaf_10_core_clk_balance_148 has 1.33 um on M3
    [INFO FLW-0948] Trunk mend: 3 nets rerouted (...), 431 trunk nets held, 25 pin windows, 326 obstructions on M2 to M5
    [INFO FLW-0939] Trunk mend: 3 nets rerouted with 0 violations, no piece below M6 over 1.0 um

The router's first pass left 4 violations and its second 0. The three nets
now have 92 um of wire, 32 um on M6 and 56 um on M7, and none on M2 or M3.

Route steps
-----------

At twelve threads (FLW-0930):

.. list-table::
   :header-rows: 1

   * - step
     - release-1.2
     - route-10
   * - trunk
     - 9.2 min, 16.0 GB
     - 8.4 min, 16.1 GB
   * - trunk mend
     - 2.5 min, 5.2 GB
     - (none)
   * - leaves
     - 8.8 min, 16.7 GB
     - 9.3 min, 16.8 GB
   * - signals
     - 24.7 min, 22.9 GB (violations 17,317, 3,241, 2,538, 61, 3 ... 0)
     - 26.6 min, 22.8 GB
   * - repair
     - 11.6 min, 21.2 GB; 0 trunk nets changed, 5 leaf nets rerouted,
       0 violations
     - 12.5 min, 21.0 GB

The route stage took 56.8 min in five steps. Synthesis to the tree took
22 min, global route 8 min, and the final stage and the ECO 8 min: the
layout took about 1 h 35 min from an empty build.

Flow figures
------------

The flow's own report (``flow/report.tcl``, slow corner with 5% derates and
38 ps setup uncertainty, 900 MHz)::

    [INFO FLW-0971] 5_1_grt: slow   setup wns      2.0 tns        0.0  hold wns     33.1 tns        0.0 (ps)
    [INFO FLW-0971] 6_final: slow   setup wns      3.7 tns        0.0  hold wns     31.8 tns        0.0 (ps)
    [INFO FLW-0971] 6_final: fast   setup wns    234.9 tns        0.0  hold wns      7.0 tns        0.0 (ps)
    [INFO FLW-0993] ECO hold pass 1: 11 cells to a slower flavour, worst hold slack 8.2 ps
    [INFO FLW-0971] 6_final: cells 50031  cell area 7338.1 um2  slvt 8382 (16.8%)

Global route and the final stage repeat route-10's figures (50,031 cells,
+2.0 ps at global route); the final setup is +3.7 ps against +3.9 ps.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - 800 MHz (``brayer_msu``)
     - 900 MHz (``brayer_msu-900``)
   * - ``make signoff`` verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - setup at SS, extracted
     - +145.7 ps
     - +6.6 ps
   * - hold (worst corner, FF)
     - +8.2 ps
     - +8.2 ps
   * - power on the workload at TT, estimate
     - 68.5 mW
     - 74.8 mW
   * - mutants
     - 93.3%, one survivor (clear timer)
     - same RTL and benches

Own checks
----------

All from ``make signoff`` on this build, except the port slacks:

- ``checks/check_floorplan.py``: 70 of 70; its cases (a turned macro, a
  moved outline) fail as they must.
- ``make layout-checks``: 10 of 10. SLVT 8,382 of 50,031 cells (16.8%),
  0 wire on reserved tracks, 0 leaf shapes above M5, 0 trunk pieces below M6
  over 1.0 um (296.2 um in shorter jogs), padding held, skew 55.7 ps (latency
  312.5 to 368.2 ps at SS). Its six spoiled cases fail.
- ``make open-pin-cases`` 2 of 2, ``make repair-guard-cases`` 4 of 4 on this
  build's ``5_2_route.odb`` (a 1.2 um piece on M4 and a leaf wire on M6
  stop the repair step with FLW-0929).
- ``make scan-shift``: 9 of 9 chains (888, 888, 888, 888, 889, 889, 888,
  884 and 207 flops). ``make xprop``: 9 of 9.
- ``make handoff MSU_RUN_NAME=release-1.2`` and ``make handoff-check``:
  12 of 12; the read-back gives setup +6.6 ps and hold +31.8 ps at SS and
  hold +8.2 ps at FF at 900 MHz, and 227 drivers without parasitics (135
  tree dummy loads, 92 unread register-file outputs). The three spoiled view
  cases fail.
- ``make port-slacks`` on those views::

    port_slack 800 slow input 145.6 rob_head[0] u_last_store_table.live[9]$_SDFF_PP0_/D
    port_slack 800 slow output 349.6 u_store_set_table.ssid_low_q[63]$_SDFF_PN0_/QN scan_out[2]
    port_slack 900 slow input 6.6 rob_head[0] u_last_store_table.live[9]$_SDFF_PP0_/D
    port_slack 900 slow output 210.6 u_store_set_table.ssid_low_q[63]$_SDFF_PN0_/QN scan_out[2]
    port_slack 900 fast input 10.9 rpt_valid[0] u_training.u_report_capture.violation[0]$_SDFF_PN0_/D
    port_slack 900 fast output 38.8 u_result.steer_uop[602]$_DFF_P_/QN steer_uop[602]

``signoff run --release`` ran on the same build at each grade, each with its
own ``--out``, and gave SIGNOFF PASS (29 checks) at both. ``make signoff``
took 2 h 32 min: 22 min up to the tree before the restart, then 2 h 10 min.

At 900 MHz the block grid's VDD drop is 8.51 mV (1.22%), over the 8 mV share
that the design plan gives the block, though within the 3% target; at
800 MHz it is 7.57 mV.

Not run
-------

The sign-off DRC deck ran on 44 of the die's 216 windows. Timing through the
macros, power and IR drop rest on typical-only macro views and are
estimates.
