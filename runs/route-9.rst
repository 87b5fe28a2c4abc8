route-9: the clock-first route, with the leaves kept off the signal pins
========================================================================

The fifth attempt at the clock layers. The fourth (route-7, route-8) routes
the clock nets first, each kind alone, and then the signals with every clock
net held as obstructions; the clock layers then pass the project's check, but
the signal router of route-8 ended with 30 violations against the held
clock wiring. route-9 keeps that route and changes what blocks the signal
pins.

Cause, per violation
--------------------

``checks/route_violation_causes.py`` (a report) reads a detailed-route
report and names, for each violation, the signal pin beside it, what the
signal has there, and the clock shape that it meets with the route step that
drew it. On route-8's routed database (``5_2_route.odb`` with the clock
wiring released, ``5_2_trunk.odb`` to tell the steps apart)::

    summary (type, clock step, clock shape, signal has): count
      Lef58EolKeepOut, leaf, V2 pad, access: 3
      Lef58EolKeepOut, leaf, segment, access: 9
      Metal Spacing, leaf, V2 pad, access: 1
      Metal Spacing, leaf, segment, access: 3
      Short, leaf, segment, access: 10
      Short, leaf, segment, stub: 4
    30 violations read from .../reports/5_route_drc.rpt

The 30 violations lie at 14 signal pins of 9 cells, against 9 leaf nets, all
on M2; none is against the trunk.

.. list-table::
   :header-rows: 1

   * - signal pin
     - held clock shape (all leaf step, M2)
     - signal has
     - violations
   * - D and SI of six flops (``u_stage4.data_out[61]``,
       ``u_store_set_table.ssid_q[19]``, ``u_training.u_update_queue.read_pointer[0]``,
       ``u_training.u_train_sequencer.state[5]``,
       ``u_ring.u_config_crossing.core_config[16]`` and ``[25]``)
     - the flop's own clock leaf, an M2 segment run across D and SI (0.28 to
       0.45 um from CLK) to the clock pin
     - an access via on the pin (V1 pad) or a stub of 0.036 to 0.054 um
     - 18 (11 short, 2 spacing, 5 end-of-line)
   * - outputs of two OA211x2 gates and one BUFx2 (``_44238_/Y``,
       ``_54388_/Y``, ``place7217/Y``)
     - a passing leaf of a clock gate (``...g_entry[14]...gated_clk_clone_583``,
       ``u_last_store_table.g_entry[45].entry_clk_gate_206``,
       ``clknet_4_2__leaf_core_clk_gates_15``): M2 segment or V2 pad
     - an access via or a stub of 0.09 um
     - 12 (3 short, 2 spacing, 7 end-of-line)

What the signals needed there was always the first via onto the pin or the
M2 stub from it: no violation is along a track away from a pin.

Quick measure: pin access
-------------------------

``checks/pin_access_points.tcl`` runs the router's pin access on route-8's
clock database (``5_2_clock.odb``: clock nets routed, signals not), once with
the clock wiring held as obstructions and once with it set aside (4 threads,
4 min 33 s and 4 min 23 s, 0.7 GB each). Both found a preferred access point
for every one of the 185,242 signal pins, and the two lists are identical:
the pin access chooses its points from the placement alone, without regard
to routed wiring or routing obstructions. A pin under held wiring is then
left to the router's search, and where that finds no way the violation
stays, since the clock wire may not move.

``checks/held_pin_access.py`` therefore counts, against a clock database,
the signal pins whose preferred access point (on M1) has the M2 pad of its
first via within 0.018 um beside or 0.036 um along the track of clock M2 (an
estimate of the spacing and end-of-line rules, not the rules)::

    route-8 clock database: 1614 clock nets; 185242 signal pins; 2362 with the preferred access point's M2 pad against clock M2
      by the step that drew the clock shape: trunk 6, leaf 2356

With nothing held the count is 0 by construction, and the router's own pin
access gave no pin without an access point in either case.

Fix
---

Chosen from the table: every violation is a leaf's M2 wire over a signal
pin, six of the nine at the flop that the leaf clocks. The leaf step
(``flow/leaf_route.tcl``) now closes M2 to the leaves outside a window around
each of their own pins, 0.1 um beyond the pin's shapes, as the trunk step
does on M2: a leaf lands on its pin from M3 and runs on M3 to M5.

The leaf step with the windows, on route-8's trunk (``5_2_trunk.odb`` of
that build, the route step scripts of commit 7305792, 6 threads): 9,601 M2
windows, 66,765 M2 obstructions; 0 violations after four passes
(3,006, 10, 7, 0), every leaf joined on M1 to M5, 14 min 19 s, peak 16.3 GB.
The quick measure on its clock database::

    leaf-step database: 1614 clock nets; 185242 signal pins; 94 with the preferred access point's M2 pad against clock M2
      by the step that drew the clock shape: trunk 6, leaf 88

that is 94 against route-8's 2,362, most of the rest the SE pins of clock
gates, which lie within the window of the gate's own clock pin. The signal
step on that clock database (``flow/route.tcl``, 12 threads)::

    violations by pass: 16,650, 2,774, 1,971, 25, 10, 10, 0
    FLW-0954 Route: 1614 clock nets released unchanged and joined
    FLW-0955 Route: 0 violations after the detailed route
    20 min 24 s, peak 22.8 GB (route-8: 64 passes, 30 violations, 1 h 21 min, 30.9 GB)

The own layout items that need no parasitics, on that routed database
(``checks/check_layout.py --only reserved,clock_layers,padding,slvt``)::

    ok    leaf clock wire only on M1 to M5 (0 shapes above: [])
    ok    trunk clock wire on M6 and M7, lower layers only in jogs up to 1.0 um (197.0 um in jogs; 0 longer: [])
    ok    no signal or clock wire on a reserved M6/M7 track (0 shapes: [])
    ok    one site of padding held on both sides (0 without: [])
    check_layout: 8 passed, 0 failed

Nothing further was changed for the 94 pins: the signal router reached
each of them.

ECO and sign-off of the first route
-----------------------------------

The final and ECO stages of commit 7305792 ran on that routed database
(``make run-final run-eco`` in a scratch clone whose ``build/`` held
route-8's results through global route and the three route steps above;
8 min together), then ``signoff run`` (4 threads, 19 min) and
``make layout-checks``::

    6_final: slow setup wns 33.0  hold wns 26.8 | fast hold wns 8.2 (ps), 52,867 cells
    FLW-0999 ECO: 0 pins over 300 ps, 0 drivers moved to a faster flavour for slew
    check_layout: 10 passed, 0 failed     (core_clk skew 46.3 ps; clock layers 0 and 0)
    PASS  lvs          7 of 7 items passed
    FAIL  routing      5 of 15 items passed
    FAIL  drc          3 of 5 items passed
    SIGNOFF FAIL brayer_msu (not signed off): 27 passed; failed: routing, drc

LVS passed: no signal touches a clock net. But sign-off's routing check
found 132 findings, each between a signal and a clock net, most of the
clock nets trunk nets at their via stacks on M4 and M5::

    Lef58EolKeepOut  M2 6, M4 51, M5 21
    Corner Spacing   M4 28, M5 3, M6 1
    Lef58SpacingEndOfLine  M4 13, M5 7
    Metal Spacing    M4 1, M5 1
    DRC deck: M4.S.2 12, M5.S.2 4 (44 of 216 windows)

Cause: the router keeps a signal at the plain spacing from a routing
obstruction, but the end-of-line and corner rules, which it applies between
wires, are not applied to an obstruction. Holding the clock wiring as
obstructions therefore leaves such findings wherever a signal ends or turns
next to it, and the router counts none.

Repair step
-----------

Fix: a fourth session of the route stage (``flow/route_repair.tcl``, commit
7da6cb3) runs the router once more on the routed database, where every net
has its wire, so that it checks the whole design with every rule and
reroutes the nets at each finding. Tried on the signal step's database at
12 threads:

.. list-table::
   :header-rows: 1

   * - repair
     - router violations
     - clock nets changed
     - clock layers (own check)
     - time, peak memory
   * - every net with its guides
     - 0 after 4 passes
     - 4, one of them the trunk net ``clknet_4_8__leaf_core_clk``
     - FAIL: ``clknet_4_8__leaf_core_clk M4 6.76 um``
     - 9.1 min, 22.5 GB
   * - the 301 trunk nets without guides (committed)
     - 0 after 4 passes
     - 3: two leaf nets and the trunk net ``clknet_leaf_32_core_clk``,
       mended in place
     - pass (0 leaf shapes above M5, 0 trunk pieces over 1.0 um)
     - 9.5 min, 22.0 GB

The committed form then took the final and ECO stages and sign-off's
``routing``, ``lvs`` and ``drc`` (``signoff run --only routing,lvs,drc``,
6 threads) and the own layout checks::

    6_final: slow setup wns 33.8  hold wns 26.8 | fast hold wns 8.2 (ps), 52,867 cells
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    check_layout: 10 passed, 0 failed     (core_clk skew 46.3 ps)

A trunk net without guides is still seen by the router, and may still be
mended where a finding lies; the step names each clock net that changed,
and the own check judges the layers.

Release build: release 1.1
--------------------------

``make signoff MSU_RUN_NAME=release-1.1`` in a clean clone of commit 7da6cb3
with an empty ``build/`` (under the project's folder, so that sign-off's
lock check applies), started at 09:15 and done at 10:54 (1 h 39 min).
Synthesis to the tree repeat release 1.0 (``4_cts.odb`` byte for byte;
global route: slow setup +50.7 ps, hold +37.5 ps, fast hold +15.0 ps). The
route stage, at 12 threads (``FLW-0930``, each step's wall time and peak
memory)::

    Clock trunk step: 7.6 min, peak memory 15.9 GB   (0 violations; 997 pin windows)
    Clock leaf step:  7.7 min, peak memory 16.4 GB   (0 violations; 9601 M2 windows)
    Signal step:     19.6 min, peak memory 22.6 GB   (violations by pass 16,650, 2,774, 1,971, 25, 10, 10, 0)
    Repair step:      9.7 min, peak memory 22.1 GB   (0 violations; trunk net clknet_leaf_32_core_clk mended, 2 leaf nets rerouted)

44.6 min in all, against 27.8 min for release 1.0's one-session route. Then::

    6_final: slow setup wns 33.8  hold wns 26.8 | fast hold wns 8.2 (ps), 52,867 cells
    FLW-0999 ECO: 0 pins over 300 ps, 0 drivers moved to a faster flavour for slew
    SIGNOFF PASS brayer_msu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check_floorplan: 70 passed, 0 failed
    check_layout: 10 passed, 0 failed     (clock layers: 0 leaf shapes above M5, 0 trunk pieces over 1.0 um; skew 46.3 ps)
    scan_shift: 9 passed, 0 failed
    xprop_reset: 9 passed, 0 failed
    check_handoff: 12 passed, 0 failed    (views of run release-1.1, commit 7da6cb3)
    check cases (floorplan, layout, open pin, hand-off): every spoiled copy fails as it must

Then, on the same build::

    signoff run signoff/brayer_msu.toml -j 12 --release --out build/signoff/release
    SIGNOFF PASS brayer_msu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - release-1.0 (453b340)
     - release-1.1 (7da6cb3)
   * - setup (SS)
     - +24.5 ps
     - +33.8 ps (``u_store_set_table.ssid_q[7]`` to a last-store entry)
   * - hold (SS, TT, FF)
     - +28.7, +18.9, +8.9 ps
     - +26.6, +17.1, +8.2 ps
   * - worst signal slew (SS, FF; limit 320)
     - 282 ps, 275 ps
     - 264 ps, 256 ps
   * - clock skew, port skew, clock slew (TT)
     - 52.1 ps, 27.1 ps, 36.1 ps
     - 53.1 ps, 27.6 ps, 34.4 ps
   * - skew by the own check (SS)
     - 42.9 ps
     - 46.3 ps
   * - clock layers (own check)
     - 6 leaf shapes above M5; 64 trunk pieces over 1.0 um on 37 nets
     - 0 and 0
   * - IR drop VDD, VSS (estimate)
     - 0.94%, 1.01%
     - 0.94%, 1.01%
   * - power at TT (estimate)
     - 68.7 mW
     - 68.7 mW, 47.7 mW of it in the macros
   * - router violations, drc, lvs
     - 0, pass, pass
     - 0, pass (44 of 216 windows), pass

.. image:: release-1.1.png
   :width: 320
   :alt: release-1.1 routed

Release 1.1 is declared on these figures: ``signoff`` passes, with
``--release`` too, and every own check passes, the clock layers included.
The clock-first route is the default (``MSU_CLOCK_FIRST=1``);
``signoff/pending`` lists nothing.

Not done: the signal pins under held wiring were counted by an estimate of
the rules (``checks/held_pin_access.py``), not by the rule deck. The repair
step's hold of the trunk rests on the router leaving guide-less nets alone
where no finding lies; it mended one trunk net in place here, and a future
netlist could see a trunk net rerouted off its layers, which the own check
would then fail. The leaf step's time grew from 4 to 8 minutes with the
windows.

Final head
----------

The commits after 7da6cb3 change records and documents only. In a clean
clone of a705c10 with ``build/`` linked to the release-1.1 build, ``make -n
layout`` reports every stage up to date with the release build's keys
(synth 4de49878d3e3, floorplan c7e7a75943ee, place 0b1eb5e62fb5, cts
a7748cc093bf, grt a173966927ab, route 1c597f781c97, final 6763bcaab4ff, eco
75a3235efa25), so the release build is the build of the final head. A
second ``make signoff`` from an empty build of the final head was not run.
