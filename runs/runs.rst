Runs
====

One row per run that decided something. ``runs/signoff.csv`` holds the main
figures of the last whole sign-off run and is written by
``signoff run --record``. Slack figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 38 ps setup uncertainty. Figures that
rest on the typical-only SRAM and register-file views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1
     - a1118f0, LFST_ENTRIES 128
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,495 (51,636 cells)
     - `synth-1 <synth-1.rst>`_
   * - place-1
     - before a1118f0, LFST_ENTRIES 128
     - detailed placement
     - +38.4
     - 0
     - -8.4 (ideal clocks, no hold repair)
     - 0.195 at the end of global placement
     - n/a
     - 10,302 design area, 49%
     - `place-1 <place-1.rst>`_
   * - place-2
     - 22a2cc2, LFST_ENTRIES 112
     - detailed placement
     - +17.3
     - 0
     - -9.8 (ideal clocks, no hold repair)
     - 0.195 at the end of global placement
     - n/a
     - 48,719 cells after synthesis
     - `place-2 <place-2.rst>`_
   * - cts-1
     - 22a2cc2
     - clock tree and repair
     - +6.9
     - 0
     - +38.1 (SS), +18.7 (FF)
     - n/a
     - n/a
     - 7,626 cell area, 54%
     - `cts-1 <cts-1.rst>`_
   * - grt-1
     - 22a2cc2
     - global route
     - +0.5
     - 0
     - +47.2 (SS), +19.9 (FF)
     - 0
     - n/a
     - 7,662 cell area
     - `cts-1 <cts-1.rst>`_
   * - grt-2
     - 6a8e580
     - global route
     - +5.5
     - 0
     - +38.7 (SS), +19.2 (FF)
     - 0
     - n/a
     - 7,630 cell area, 56,730 cells
     - `grt-2 <grt-2.rst>`_
   * - route-1
     - 22a2cc2 (flow 1730967)
     - detailed route, final report, GDS
     - -36.2
     - -334.3
     - +35.4 (SS), +10.4 (FF)
     - 0
     - 0 router violations
     - 7,630 cell area, 56,730 cells
     - `route-1 <route-1.rst>`_
   * - eco-1
     - 22a2cc2
     - threshold-swap ECO, final report, GDS, whole sign-off run
     - +16.2
     - 0
     - +35.4 (SS), +10.4 (FF)
     - n/a
     - 0 router violations, drc pass
     - 7,630 cell area, 5,695 SLVT (10.0%)
     - `eco-1 <eco-1.rst>`_
   * - pdn-1
     - 22a2cc2
     - new power grid on the eco-1 routing, drop analysis only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - IR 1.07% VDD, 0.83% VSS (estimate)
     - `pdn-1 <pdn-1.rst>`_
   * - grt-3
     - 22a2cc2 (flow 51822d1)
     - global route
     - +50.8
     - 0
     - +21.6 (SS), +13.5 (FF)
     - 0
     - n/a
     - 7,218 cell area, 53,025 cells
     - `grt-3 <grt-3.rst>`_
   * - route-2
     - 22a2cc2 (flow 51822d1)
     - detailed route, final report, GDS
     - +14.3
     - 0
     - +9.8 (SS), -1.3 (FF)
     - 0
     - 0 router violations
     - 7,218 cell area, 53,025 cells
     - `route-2 <route-2.rst>`_
   * - eco-2
     - 22a2cc2 (flow 51822d1 and the ECO of this record)
     - ECO, final report, GDS, two whole sign-off runs
     - +14.3
     - 0
     - +9.8 (SS), -1.3 (FF)
     - n/a
     - 0 router violations, drc pass
     - 7,226 cell area, 10.5% SLVT
     - `eco-2 <eco-2.rst>`_
   * - cts-3
     - 22a2cc2 (flow 9088508)
     - clock tree and repair, three trials from the route-2 placement
     - +53.0 (trial c)
     - 0
     - +32.8 (SS), +8.5 (FF)
     - n/a
     - n/a
     - 7,634 cell area, 54,773 cells; gated clock slew at SS 50.7 ps
     - `cts-3 <cts-3.rst>`_
   * - route-3
     - 22a2cc2 (flow 225ec6e, then aafa177 from the route stage, then
       daaa689 from the ECO stage)
     - ``make signoff`` from a clean checkout: detailed route (5 h 44 min),
       final report; the ECO stage crashed in its hold pass (fixed
       0b2d205); sign-off failed on slew at one net (ECO pass daaa689);
       then SIGNOFF PASS, own checks pass but the clock layers (listed)
     - +40.3
     - 0
     - +32.4 (SS), +1.8 (FF) after the ECO; -3.6 (FF) before it
     - 0 at global route; the first route stage stopped on 4 in its clock
       trunk pass
     - 0 router violations after 9 passes; drc and lvs pass
     - 7,749 cell area, 56,210 cells
     - `route-3 <route-3.rst>`_
   * - route-4
     - 22a2cc2 (flow c6f5a18, then d152725 from the route stage)
     - ``make signoff`` from an empty build: the route stage first stopped on
       6 leaf guides on M6/M7 (now a warning); detailed route 1 h 8 min;
       SIGNOFF PASS; own checks fail on clock layers (listed) and skew
       (90.6 ps)
     - +28.2
     - 0
     - +29.0 (SS), +6.2 (FF) after the ECO
     - 0 at global route
     - 0 router violations after 8 passes; drc and lvs pass
     - 7,853 cell area, 57,452 placed cells
     - `route-4 <route-4.rst>`_
   * - route-5
     - 22a2cc2 (flow 78dbd11 from empty through global route, then 8f3a051
       from the route stage)
     - ``make signoff``: clock gates in groups of 16 behind their own
       buffers; detailed route 1 h 7 min; SIGNOFF FAIL on ``electrical``
       (26 pins of one net at 335 ps at FF, fix 89f26a8); own checks pass
       but the clock layers (listed); skew 45.0 ps
     - +22.1
     - 0
     - +34.9 (SS), +10.0 (FF)
     - 0 at global route
     - 0 router violations after 7 passes; drc and lvs pass
     - 7,322 cell area, 52,694 cells
     - `route-5 <route-5.rst>`_
   * - release-1.0
     - 22a2cc2 (flow a0d8ac8 from empty through the final stage, then
       4dc8402 from the ECO stage)
     - ``make signoff`` from an empty build, candidate for release 1.0:
       stages through detailed route equal route-5's, key for key; the ECO
       buffers two far-load nets and mends the slew, but its detailed route
       opens ``core_clk`` at its port; SIGNOFF FAIL on routing, lvs,
       parasitics
     - +31.7 (core_clk open)
     - 0
     - +35.8 (SS), +9.8 (FF) (core_clk open)
     - 0 at global route
     - 0 router violations; signoff finds 1 open (core_clk)
     - 7,322 cell area, 52,696 cells
     - `release-1.0 <release-1.0.rst>`_
   * - release-1.0 (second)
     - 22a2cc2 (flow d963f59 from empty through the final stage, then
       8ef7d95 and 4008250 from the ECO stage)
     - ``make signoff`` from an empty build: stages through the final
       report equal route-5's, key for key; the ECO routing with every
       other net held stopped on DRT-0218, then stayed at 38 router
       violations through 16 passes (stopped); far-load buffers turned
       off, FF slew listed; sign-off at 4008250: SIGNOFF FAIL on
       ``electrical`` (slew of net6163 at FF, as route-5), 27 checks pass
     - +22.1
     - 0
     - +34.9 (SS), +10.0 (FF)
     - 0 at global route
     - 0 router violations at route; drc and lvs pass
     - 52,694 cells
     - `release-1.0 <release-1.0.rst>`_
   * - release-1.0 (third)
     - 22a2cc2 (flow d77daac from empty)
     - ``make signoff`` from an empty build: every stage key equal to
       route-5's through the ECO, the same figures; the FF slew rows now
       keyed ``brayer_msu:electrical:ITEM``; SIGNOFF OPEN on ``electrical``
       (slew of net6163 at FF, listed); own checks pass but the listed clock
       layers; synthesis to GDS 51 min
     - +22.1
     - 0
     - +34.9 (SS), +10.0 (FF)
     - 0 at global route
     - 0 router violations; drc and lvs pass
     - 7,322 cell area, 52,694 cells
     - `release-1.0 <release-1.0.rst>`_
   * - route-6
     - 22a2cc2 (branch of d77daac: synthesis and floorplan taken from
       release-1.0 (third), then the flow of 453b340 from placement)
     - ``make signoff``: fanout limit 64 at placement repair, slew repair
       35% under the limits at global route; detailed route 30 min;
       worst slew 275 ps at FF (route-5: 335 ps); 27 checks pass, and
       ``electrical`` failed only on the two FF slew rows left with
       nothing under them (removed); own checks pass but the listed clock
       layers (6 leaf shapes, 64 trunk pieces); skew 42.9 ps
     - +24.5
     - 0
     - +28.7 (SS), +8.9 (FF)
     - 0 at global route
     - 0 router violations after 8 passes; drc and lvs pass
     - 7,372 cell area, 52,867 cells
     - `route-6 <route-6.rst>`_
   * - release-1.0 (release build)
     - 22a2cc2 (flow 453b340 from empty)
     - ``make signoff`` from an empty build in a clean clone, 1 h 24 min;
       every figure equal to route-6; SIGNOFF PASS, then ``signoff run
       --release`` SIGNOFF PASS (29 checks); own checks pass but the listed
       clock layers (6 leaf shapes; 64 trunk pieces below M6 over 1.0 um on
       37 nets); hand-off views 12 of 12
     - +24.5
     - 0
     - +28.7 (SS), +8.9 (FF)
     - 0 at global route
     - 0 router violations after 8 passes; drc and lvs pass
     - 7,372 cell area, 52,867 cells
     - `release-1.0 <release-1.0.rst>`_
   * - route-7 (experiments)
     - 22a2cc2 (release-1.0's global route, trunk and leaf steps alone)
     - cause table of release-1.0 (pin-pin 15, pin-jog 24, dip 13, port 0;
       2 leaf nets); the trunk routed alone on the same guides still left
       39 groups; with M2 to M5 closed outside pin windows and default
       spacing, 0 pieces over 1.0 um (0.25 um windows, 0.1 um on M2); leaves
       routed alone on M1 to M5; the signal route with every clock net held
       ended with 0 violations
     - n/a
     - n/a
     - n/a
     - 0 at global route
     - 0 in each step
     - n/a
     - `route-7 <route-7.rst>`_
   * - route-7 (first build with the fix)
     - 22a2cc2 (flow 882a4ac from empty)
     - ``make signoff`` from an empty build in a clean clone; route stage
       54 min; own layout checks pass, the clock layers included (0 leaf
       shapes, 0 trunk pieces over 1.0 um; skew 43.7 ps); SIGNOFF FAIL:
       lvs (53 shorts), routing and drc, each between a held clock net and
       a signal the router had not seen
     - +29.1
     - 0
     - +26.9 (SS), +7.7 (FF), flow's report
     - 0 at global route
     - 0 router violations after 51 passes; 105 overlaps not seen by the
       router
     - 7,364 cell area, 52,867 cells
     - `route-7 <route-7.rst>`_
   * - route-8
     - 22a2cc2 (flow d6c02d8 from the route stage, on route-7's build)
     - ``make signoff`` with synthesis to global route kept (equal keys);
       clock nets held as obstructions; route stage 1 h 38 min, signal
       router 1 h 21 min; 30 violations left on M2, each between a signal
       and a held clock shape; the clock-first route was then put behind
       ``MSU_CLOCK_FIRST=1``, off
     - +33.2, flow's report
     - 0
     - +25.5 (SS), +9.1 (FF), flow's report
     - 0 at global route
     - 30 router violations after 64 passes; SIGNOFF FAIL: lvs (8 shorts),
       routing, drc
     - 52,867 cells
     - `route-7 <route-7.rst>`_
   * - route-9 (first route)
     - 22a2cc2 (flow 7305792: leaf step with M2 windows, then the signal
       step, on route-8's trunk; final and ECO in a scratch clone)
     - class table of route-8's 30 violations (all leaf M2 over signal
       pins); signal pins with the preferred access point against clock M2
       2,362 to 94; signal router 0 violations after 7 passes in 20 min;
       own checks pass (skew 46.3 ps); SIGNOFF FAIL: routing (132 end-of-line
       and corner findings between signals and held clock wiring), drc
     - +33.0, flow's report
     - 0
     - +26.8 (SS), +8.2 (FF), flow's report
     - 0 at global route
     - 0 router violations; 132 findings at sign-off
     - 52,867 cells
     - `route-9 <route-9.rst>`_
   * - route-9 (repair step)
     - 22a2cc2 (flow 7da6cb3's repair step on the first route)
     - router once more with every wire real: with the trunk's guides one
       trunk net got a 6.76 um run on M4; without them 0 violations in
       9.5 min, routing, lvs and drc pass, own checks pass (skew 46.3 ps)
     - +33.8, flow's report
     - 0
     - +26.8 (SS), +8.2 (FF), flow's report
     - 0 at global route
     - 0 router violations; routing, lvs, drc pass
     - 52,867 cells
     - `route-9 <route-9.rst>`_
   * - release-1.1 (release build)
     - 22a2cc2 (flow 7da6cb3 from empty)
     - ``make signoff`` from an empty build in a clean clone, 1 h 39 min
       (route stage 44.6 min in four steps); SIGNOFF PASS, then ``signoff
       run --release`` SIGNOFF PASS (29 checks); every own check passes,
       the clock layers included (0 leaf shapes above M5, 0 trunk pieces
       over 1.0 um; skew 46.3 ps); hand-off views 12 of 12
     - +33.8
     - 0
     - +26.6 (SS), +8.2 (FF)
     - 0 at global route
     - 0 router violations; routing, drc and lvs pass
     - 7,364 cell area, 52,867 cells
     - `route-9 <route-9.rst>`_
   * - grade-0 (release 1.1 at 900 MHz)
     - 22a2cc2 (build of 7da6cb3)
     - release-1.1's routed database read with core_clk at 1111 ps:
       724 failing endpoints, 407 in the cycle-3 loop
     - -105.2
     - -36,800
     - +8.2 (FF)
     - n/a
     - n/a
     - 52,867 cells
     - `grade-0 <grade-0.rst>`_
   * - grade-1 (build g3, global route)
     - f7f2597
     - RTL and repair at 1111 ps: predecoded set IDs, flopped live bits,
       report kind and word-valid paths; placed -67.8, after the tree -14.6
     - -1.6 (own script), +2.0 (flow's report)
     - -1.6
     - +33.1 (SS), +15.0 (FF), flow's report
     - 0
     - n/a
     - 7,338 cell area, 50,031 cells, 16.8% SLVT
     - `grade-1 <grade-1.rst>`_
   * - route-10 (build g3, routed)
     - f7f2597 (flow 8c64803)
     - route in four steps, the last three run by hand after the leaf
       step's fix; 800 MHz SIGNOFF PASS; 900 MHz all but power and ir,
       which passed alone after the workload took the grade's period;
       3 trunk pieces over 1.0 um (own check)
     - +7.7 (900 MHz), +146.8 (800 MHz)
     - 0
     - +8.5 (FF)
     - 0 at global route
     - 0 router violations
     - 7,338 cell area, 50,031 cells, 16.8% SLVT
     - `route-10 <route-10.rst>`_
   * - release-1.2 (release build)
     - f7f2597 (flow acc607f from empty)
     - ``make signoff`` from an empty build in a clean clone, route stage
       56.8 min in five steps (trunk mend: 3 nets rerouted); SIGNOFF PASS
       at 800 and 900 MHz; every own check passes (0 trunk pieces over
       1.0 um, skew 55.7 ps)
     - +6.6 (900 MHz), +145.7 (800 MHz)
     - 0
     - +8.2 (FF)
     - 0 at global route
     - 0 router violations; routing, drc and lvs pass
     - 7,346 cell area (sign-off), 50,031 cells, 16.8% SLVT
     - `release-1.2 <release-1.2.rst>`_
   * - route-11 (release 1.3 RTL and clock classes)
     - af04bff (flow ea4b980 from empty)
     - ``make signoff`` from an empty build; 704 trunk nets routed on M6
       and M7 with 0 violations, mend 10 nets; stopped in the repair step
       (210 findings after two passes, then DRT-1231)
     - -4.3 at global route (900 MHz, flow's report)
     - -21.9 at global route
     - +35.0 (SS), +14.9 (FF), global route
     - 0 at global route
     - not routed to the end
     - 7,328 cell area, 50,216 cells, 15.7% SLVT (global route)
     - `route-11 <route-11.rst>`_
   * - route-12 (trial of the signal and repair steps)
     - af04bff (flow 438c8b0 on route-11's leaf-step database)
     - signal and repair steps by hand at seven threads, held clock wiring
       with end-of-line room; repair 8, 7, 7, 0 violations; 0 trunk pieces
       below M6 over 1.0 um
     - n/a (not extracted)
     - n/a
     - n/a
     - 0 at global route (route-11)
     - 0 router violations
     - as route-11
     - `route-12 <route-12.rst>`_
   * - release-1.3 (release build)
     - af04bff (flow 438c8b0 from empty; ECO 6c2e8c7)
     - ``make signoff`` from an empty build; route stage 0 violations
       (repair 3, 3, 3, 0); the ECO's slew buffer routed clean; SIGNOFF
       PASS at 800 MHz, ``--release`` PASS at 800 and 900 MHz; own checks
       pass (0 trunk pieces over 1.0 um, skew 52.2 ps)
     - +16.9 (900 MHz), +155.9 (800 MHz)
     - 0
     - +9.3 (FF)
     - 0 at global route
     - 0 router violations; routing, drc and lvs pass
     - 7,336.5 cell area (sign-off), 50,405 cells, 15.7% SLVT
     - `release-1.3 <release-1.3.rst>`_
