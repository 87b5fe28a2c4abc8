release-1.3: the new layout from an empty build, at both grades
===============================================================

``make signoff`` ran in a clean clone under ``/work`` with ``build/`` a new,
empty folder. The clone was made at commit 6c16fd5 and ran synthesis to
global route there (``make synth floorplan place cts grt``); the fix of the
held clock wiring (438c8b0, ``flow/clock_hold.tcl``, which only the route
stage sources) was pulled before ``make signoff`` started the route stage,
so every stage up to the final stage ran once, from empty, on the inputs of
438c8b0. The ECO stage ran again at 0ee140f and 6c2e8c7 (below). RTL of
commit af04bff (the training sequencer keeps the RD cycle's indexes), clock
classes of ea4b980 (a clock net that feeds a clock gate's clock pin is
trunk), layout at 900 MHz (``MSU_GRADE=900``), signed off at both grades.

Stages up to global route repeat route-11 (50,216 cells, -4.3 ps at global
route in the flow's 900 MHz report, 15.7% SLVT).

Route steps
-----------

At twelve threads (FLW-0930):

.. list-table::
   :header-rows: 1

   * - step
     - release-1.3
     - route-11
   * - trunk
     - 27.4 min, 17.4 GB; 704 nets, 2,373 pin windows; 252, 25, 11, 0
       violations
     - 31.8 min, 16.9 GB; same nets and windows
   * - trunk mend
     - 6.2 min, 5.8 GB; 10 nets rerouted with 0 violations, no piece below
       M6 over 1.0 um
     - 6.0 min, 5.7 GB; 10 nets
   * - leaves
     - 19.4 min, 16.7 GB; 955 nets; 3,225, 20, 0 violations
     - 15.8 min, 16.9 GB; 3,204, 19, 0
   * - signals
     - 50.8 min, 26.3 GB; 16,999, 3,166, 2,411, 82, 2, 2, 0 violations
     - 48.6 min, 23.2 GB; 17,028 ... 0
   * - repair
     - 22.7 min, 21.9 GB; 3, 3, 3, 0 violations; 37 trunk nets changed and
       142 leaf nets rerouted, every clock net joined and on its layers
     - stopped in its third pass on DRT-1231, after 214 and 210

The route stage took 2 h 6 min of router steps. The signal and leaf steps
held the clock wiring as obstructions that reach beyond each shape's line
ends on M3 to M7 (route-12 gives the cause).

Flow figures
------------

The flow's report (slow corner, 5% derates, 38 ps setup uncertainty,
900 MHz)::

    [INFO FLW-0971] 5_1_grt: slow   setup wns     -4.3 tns      -21.9  hold wns     35.0 tns        0.0 (ps)
    [INFO FLW-0971] 6_final: slow   setup wns      1.0 tns        0.0  hold wns     20.6 tns        0.0 (ps)
    [INFO FLW-0971] 6_final: fast   setup wns    216.3 tns        0.0  hold wns      6.4 tns        0.0 (ps)
    [INFO FLW-0990] ECO pass 1: 12 cells to SLVT, worst setup slack 8.6 ps
    [INFO FLW-0993] ECO hold pass 1: 4 cells to a slower flavour, worst hold slack 9.8 ps
    [INFO FLW-0999] ECO: 9 pins over 300 ps, 1 drivers moved to a faster flavour for slew
    [INFO FLW-0971] 6_final: slow   setup wns      8.6 tns        0.0  hold wns     33.9 tns        0.0 (ps)
    [INFO FLW-0971] 6_final: fast   setup wns    216.3 tns        0.0  hold wns      9.8 tns        0.0 (ps)
    [INFO FLW-0971] 6_final: cells 50216  cell area 7328.0 um2  slvt 7870 (15.7%)

First sign-off at 800 MHz
-------------------------

``signoff run`` at 800 MHz on this database (``make signoff`` at 438c8b0)::

    SIGNOFF FAIL brayer_msu (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  electrical   11 of 13 items passed, 249 s
            fail slew/func/FF: 3 pins over; worst u_stage3.u_gate.u_cell_clone_438/SE 0.323 ns (at most 0.32), u_stage3.u_gate.u_cell_clone_443/SE 0.323 ns (at most 0.32)
            fail slew/shift/FF: 3 pins over; ...

Every other check passed there (slack, routing, lvs, drc on 44 of 216
windows, ir, power, bench, coverage, mutants 93.3% with the clear-timer
survivor). The run at 900 MHz and the own checks were stopped, since the
ECO below changes the database.

The three pins are the farthest loads of ``net11275``, the test-enable net
of the u_stage2 and u_stage3 clock gates: 58 loads over 74 um, driven by one
BUFx16f, with all of its 219 um of wire on M2 to M5 (M3 96 um). The ECO's
threshold swap moved the driver from RVT to LVT, which its own reading
(324.5 ps before the swap) and sign-off's (323 ps after it) show does not
help: the wire sets the slew.

ECO on the routed database
--------------------------

The ECO stage (``flow/eco.tcl``) now gives such a net one buffer of its
driver's cell at the middle of its far loads::

    [INFO FLW-0980] ECO: 1 nets with pins over 300 ps after the swap: net11275
    [INFO FLW-0982] ECO: net11275, 16 of 58 loads over 40.5 um from its driver, to eco_slew_buffer_112030 at (90.24 128.15) um
    [INFO FLW-0983] ECO: eco_slew_buffer_112030 placed at 89856 126900

In the first try (0ee140f) the fill was laid again before the detailed
route, and the router's first pass over the routed database left 61
violations spread over the die, and 46 at 70% of its second; it was
stopped. The second try (6c2e8c7) takes the fill out for the route and lays
it again after it, in the main flow's order.

The second try's router left 61 violations after its first pass and 0
after its second (24.5 min of routing at eight threads, 22.2 GB), so the
fill was not their cause; which wires the first pass flagged is not known,
since the step writes findings from the second pass on::

    [INFO DRT-0199]   Number of violations = 61.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0979] ECO: 1 slew buffers routed with 0 violations; nets routed again: net11275 eco_slew_net_112029
    [INFO FLW-0971] 6_final: slow   setup wns      8.6 tns        0.0  hold wns     33.9 tns        0.0 (ps)
    [INFO FLW-0971] 6_final: fast   setup wns    216.3 tns        0.0  hold wns      9.8 tns        0.0 (ps)
    [INFO FLW-0971] 6_final: cells 50217  cell area 7328.3 um2  slvt 7870 (15.7%)

Own layout checks on the ECO's database
---------------------------------------

``make layout-checks`` (run beside ``make signoff``, which runs it again)::

    ok    SLVT cells 7870 of 50217 (15.7%), at most 25%
    ok    no signal or clock wire on a reserved M6/M7 track (0 shapes: [])
    ok    955 leaf clock nets found
    ok    704 trunk clock nets, 6105.1 um on M6/M7
    ok    leaf clock wire only on M1 to M5 (0 shapes above: [])
    ok    trunk clock wire on M6 and M7, lower layers only in jogs up to 1.0 um (620.9 um in jogs; 0 longer: [])
    ok    one site of padding held on both sides (0 without: [])
    ok    core_clk skew 52.2 ps, under 80 ps
    check_layout: 10 passed, 0 failed

``make layout-check-cases``: each spoiled copy fails its item, the new
case among them (a clock net that feeds a clock gate, given one 10 um M4
segment)::

    ok    trunk_on_m4:       offender clknet_0_core_clk M4 10.02 um
    ok    gate_feed_on_m4:       offender clknet_0_ring_clk M4 10.02 um

Sign-off
--------

``make signoff`` at 6c2e8c7 reran only the ECO stage (every other stage key
up to date) and then ran ``signoff run --record`` at both grades with
``SIGNOFF_CORES=5``. Once the ECO stage had written its database,
``signoff run --release`` ran beside it at each grade, each with its own
``--out`` (``build/signoff/release-800`` and ``release-900``, ``-j 5``)::

    SIGNOFF PASS brayer_msu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS brayer_msu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS brayer_msu-900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first line is ``make signoff``'s run at 800 MHz, the other two the
``--release`` runs. Figures of the ``--release`` runs (``report.json``):

.. list-table::
   :header-rows: 1

   * - figure
     - 800 MHz (``brayer_msu``)
     - 900 MHz (``brayer_msu-900``)
   * - setup at SS, extracted
     - +155.9 ps
     - +16.9 ps
   * - hold at SS, at FF
     - +33.8 ps, +9.3 ps
     - +33.8 ps, +9.3 ps
   * - worst signal slew (func)
     - 267 ps at SS, 266 ps at FF (limit 320), at a clock gate's SE pin
     - same
   * - clock skew, clock slew
     - 54.9 ps, 31.2 ps
     - same
   * - static IR drop, VDD and VSS, estimate
     - 6.79 mV (0.97%), 6.78 mV
     - 7.64 mV (1.09%), 7.62 mV
   * - power on the workload at TT, estimate
     - 68.2 mW (47.7 mW macros, 7.6 mW clock)
     - 74.5 mW (51.9 mW macros, 8.4 mW clock)
   * - cells, area
     - 44,720 synthesized, 50,405 placed; cell area 7,336.5 um2
     - same
   * - coverage, mutants
     - 100% lines and branches; mutants 93.3% by the design's own bench,
       survivors the clear timer's count stop and the store-word compare
       (as in release 1.2)
     - same RTL and benches

The 900 MHz margin moved from +6.6 ps (release 1.2) to +16.9 ps, and the
block grid's VDD drop at 900 MHz from 8.51 mV to 7.64 mV, within the 8 mV
share of the design plan.

Own checks
----------

``make signoff`` runs the own checks after both of its sign-off runs. To
fit the session, the same targets ran beside its 900 MHz run, on the same
database, as separate ``make`` calls (the hand-off views with
``MSU_RUN_NAME=release-1.3`` into ``build/handoff-1.3``); each exited 0:

- ``checks/check_floorplan.py``: 70 of 70; ``make floorplan-check-cases``:
  a turned macro and a moved outline fail as they must.
- ``make layout-checks``: 10 of 10 (above); ``make layout-check-cases``:
  every spoiled copy fails its item.
- ``make open-pin-cases`` 2 of 2; ``make repair-guard-cases`` 4 of 4 on this
  build's ``5_2_route.odb`` (704 trunk and 955 leaf nets; a 1.2 um piece on
  M4 and a leaf wire on M6 stop the repair step with FLW-0929).
- ``make scan-shift``: 9 of 9 chains (892, 892, 892, 892, 893, 893, 892, 887
  and 207 flops). ``make xprop``: 9 of 9.
- ``make handoff`` and ``make handoff-check``: 12 of 12; the read-back gives
  setup +16.9 ps and hold +33.8 ps at SS and hold +9.8 ps at FF at 900 MHz.
  ``make handoff-check-cases``: the three spoiled views fail.
- ``make port-slacks`` on those views::

    port_slack 800 slow input 156.0 rob_head[4] u_last_store_table.live[51]$_SDFF_PP0_/D
    port_slack 800 slow output 346.3 u_result.steer_uop[229]$_DFF_P_/QN steer_uop[229]
    port_slack 900 slow input 17.0 rob_head[4] u_last_store_table.live[51]$_SDFF_PP0_/D
    port_slack 900 slow output 207.3 u_result.steer_uop[229]$_DFF_P_/QN steer_uop[229]
    port_slack 900 fast input 9.3 rpt_valid[7] u_training.u_report_capture.violation[7]$_SDFF_PN0_/D
    port_slack 900 fast output 42.3 u_result.steer_uop[498]$_DFF_P_/QN steer_uop[498]

``make signoff``'s run at 900 MHz, after the ones above::

    SIGNOFF PASS brayer_msu-900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its ``--record`` wrote ``runs/signoff.csv`` at both grades. ``make signoff``
then runs the own checks again; that phase had not ended when this record
was written.
