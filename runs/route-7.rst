route-7: the clock nets routed first, alone, and held
======================================================

Release 1.0 passes ``signoff`` but not the project's clock-layer check
(``checks/check_layout.py``, item ``clock_layers``): 6 leaf shapes on M6 on
two nets, and 64 lower-layer pieces over 1.0 um on 37 of the 301 trunk nets.
Three earlier attempts changed the route guides. route-7 looks for what makes
the detailed router leave them, and removes it.

Cause
-----

``make clock-layer-causes`` (``checks/clock_layer_causes.py``, a report)
groups each trunk net's connected wire below M6 that holds a piece over
1.0 um, and names what the group joins: a port, cell pins, via stacks up to
M6. On the release-1.0 database (``build/flow/eco/results/6_final.odb`` of
the release build)::

    summary: 301 trunk nets, 1313 leaf nets; port 0, pin-pin 15, dip 13, pin-jog 24, leaf-high 2

.. list-table::
   :header-rows: 1

   * - class
     - release-1.0
     - of which on nets with the tree's double-spacing rule
     - trunk routed alone, same guides (experiment)
   * - pin-pin: two or more nearby buffer pins joined on M2 to M4, never
       rising (delay chains, balance buffers; 1.0 to 2.3 um)
     - 15
     - 1
     - 14
   * - pin-jog: a pin joined to a stack that stands over 1.0 um away
     - 24
     - 8
     - 23
   * - dip: an M6 route that drops below M6 between two stacks and rises
       again (``core_clk``'s 9.36 um piece on M4, ``clknet_1_1_0_core_clk_regs``'
       7.83 um on M2)
     - 13
     - 11
     - 0
   * - port: the group touches the clock port (``core_clk`` on M6,
       ``ring_clk`` on M7)
     - 0
     - 0
     - 2
   * - leaf nets with shapes on M6 or M7
     - 2 (6 shapes)
     - 0
     - not routed

The experiment routed the 301 trunk nets alone on release-1.0's guides, every
other net without guides and unrouted (8 min at 8 threads, 0 violations).
With no signal wire in the way, 39 groups remained: the router chooses a
short run on M2 to M4, over the two via stacks to M6 and back, whether the
guide is there or not (the guides of ``delaynet_36_core_clk`` lie on M6 and
M7 with stacks at the two pins, and its 2.27 um run on M3 lies off them).
Crowding by signals is therefore not the main cause. The pins of the
release's 23 pin jogs with the stack over 1.0 um away were read for what lies
over them: 8 have nothing within reach, 10 sit beside a reserved-track
obstruction on M6 or M7, 4 under an M5 supply strap, 1 beside a supply stack.

The dips are on the nets with the double-spacing rule that the tree builder
gives its root nets (16 trunk nets). On M6 and M7 that rule has no legal track
in two places: beside a reserved track, and in the bands under the M8 straps,
where the supply stacks' M6 pads lie one track from the free ones
(``core_clk`` in the close-up below). ``core_clk``'s port sits on the track
next to a reserved one, so its net leaves the port below M6. With M2 to M5
closed (below), the rule left 36 M6 spacing violations after five passes, and
that run was stopped.

The leaf shapes arise only with the signals: routed together, the leaf nets
of crowded spots hop onto M6 off their guides (release-1.0: the update
queue's cloned gate and a gate tree net; route-7's first route, with only
the trunk held: 15 shapes on two entry clocks of the last-store table's
flop array and one register-tree leaf).

Close-ups of release-1.0 (``flow/layout_picture.py --closeup``; the net in
red below M6 and in violet on M6 and M7, pins yellow, M5 straps light green,
supply stacks dark green, reserved tracks dark grey, other wires blue):

.. image:: route-7-pin-jog.png
   :width: 480
   :alt: clknet_1_0_0_core_clk: stack moved off the pins by the M5 strap

``clknet_1_0_0_core_clk`` (38.5 to 43.5 um, 55.5 to 58.5 um): both pins lie
under an M5 strap, and the stack rises 2.7 um away. The check's line::

    offender clknet_1_0_0_core_clk M4 2.73 um

.. image:: route-7-pin-pin.png
   :width: 240
   :alt: delaynet_36_core_clk: two delay buffers joined on M3

``delaynet_36_core_clk``: two delay buffers 2.4 um apart joined on M3::

    offender delaynet_36_core_clk M3 2.27 um

.. image:: route-7-dip.png
   :width: 640
   :alt: core_clk: the root net drops below M6 under the supply stacks

``core_clk`` (35 to 44 um, 86.9 to 89.3 um), double spacing: the M6 route
drops to M4 under the supply stacks::

    offender core_clk M4 5.54 um

Fix
---

The route stage now runs three sessions (``flow/flow.mk``, ``MSU_RUN_route``):

1. ``flow/trunk_route.tcl`` sets the guides as before (``detail_route.tcl``)
   and routes the trunk alone, with M2 to M5 closed by obstructions outside
   a window around each trunk pin (0.25 um beyond the pin, at most 0.45 um
   from its centre; on M2 0.1 um beyond the pin). The trunk nets take the
   default spacing. The obstructions are removed after the route.
2. ``flow/leaf_route.tcl`` routes the leaf nets alone on their guides, with
   the trunk held and the signals not yet routed, and stops if a leaf wire
   lies above M5.
3. ``flow/route.tcl`` routes the signals with every clock net held as
   special wiring (``eco_route.tcl``), then gives the clock nets back and
   stops if any changed or is open.

The router reads obstructions once a session, at its first command; hence
the sessions.

Window size, judged on the trunk step alone from the same global route
(5 to 7 min at 12 threads each; the last at 4 threads):

.. list-table::
   :header-rows: 1

   * - pin windows
     - violations
     - trunk pieces over 1.0 um
   * - 0.3 um beyond the pin, double spacing kept
     - 36 after 5 passes (stopped)
     - n/a
   * - 0.3 um beyond the pin
     - 0
     - 6 (1.02 to 1.24 um): windows of nearby pins joined, and the 0.65 um
       BUFx12 output pin
   * - 0.2 um, at most 0.4 um from the centre
     - 4 (M4, M5 spacing) after 51 passes (stopped)
     - n/a
   * - 0.25 um, at most 0.45 um
     - 0
     - 1 (M2, 1.24 um, along a row of joined windows)
   * - 0.25 um, at most 0.45 um; M2 0.1 um (committed)
     - 0
     - 0 (197.0 um below M6 in jogs of 1.0 um or less)

The signal session, tried on the first trunk step (0.3 um windows) and the
leaf step, routed with all 1,614 clock nets held: 0 violations after 41
passes in 28 min at 12 threads (peak 29.9 GB), every clock net back
unchanged and joined; no leaf shape above M5, no wire on a reserved track,
padding held; core_clk skew by the own check 52.6 ps on extracted
parasitics of that database (before the final stage). That database, like
the first build below, had signal wires through the held clock wiring, which
the router had not seen (108 overlapping pairs of shapes of different nets
on M2 to M4, found afterwards by a one-off scan of the database, not kept).

First build with the fix (commit 882a4ac), failed
-------------------------------------------------

``make signoff`` from an empty build in a clean clone of 882a4ac (synthesis
to global route equal to release-1.0's: same cells, the tree's database
byte for byte). The route stage took 54 min (trunk step 6 min, leaf router
5 min, signal router 38 min with 0 violations after 51 passes). Every clock net came back
unchanged and joined, and the project's layout checks passed for the first
time, the clock layers included::

    check_layout: 10 passed, 0 failed     (skew 43.7 ps; 0 leaf shapes above M5, 0 trunk pieces over 1.0 um)
    6_final: slow setup wns 29.1  hold wns 26.9 | fast hold wns 7.7 (ps), 52,867 cells

``signoff`` failed three checks, every finding between a clock net and a
signal net::

    FAIL  lvs      fail shorts: 53 shorts: _02075_ to ...gated_clk_clone_584, ... delaynet_20_core_clk to net8064 ...
    FAIL  routing  4 of 23 items passed (corner spacing, cut shorts, cut spacing, end-of-line keep-out on M2 to V4)
    FAIL  drc      M2.S.6, M5.S.2, V4.S.1-2-3 (44 of 216 windows)
    SIGNOFF FAIL brayer_msu (not signed off): 24 passed; failed: routing, drc, lvs

Cause: the signal step held the clock nets as special wires after a pin
access run, as the ECO's held-net routing does (``eco_route.tcl``). The
router loads the design at its first command of a session, the pin access,
and so never saw the special wires: it routed signals through the clock
wiring and counted no violation. A one-off scan of the routed database for
overlapping shapes of different nets found 105 such pairs on M2 to M4; the
clock database before the signal step had none. The fix (commit d6c02d8,
``flow/clock_hold.tcl``) holds the clock nets as routing obstructions made
before the router's first command, which then does its own pin access; the
leaf step so run, on this build's trunk, routed with 0 violations and no
overlap between clock nets. The same weakness stays in the ECO's held-net
routing, which only the far-load pass (off) uses; its header says so.

route-8: the clock nets held as obstructions (commit d6c02d8)
--------------------------------------------------------------

``make signoff`` in the same clone, updated to d6c02d8, with the build of
882a4ac kept: synthesis to global route were up to date (equal keys), and
the route stage and the stages after it ran again. The route stage took
1 h 38 min: the trunk and the leaves as before (0 violations each, no leaf
shape above M5, the leaf router 4 min), then the signal router 1 h 21 min
at 12 threads (peak 30.9 GB), which ended at its 64th pass with 30
violations, all on M2 and all between a signal net and a held clock shape::

    violations by pass: 16,539, 2,827, 2,191, 106, 36, then between 30 and 38 to the last
    FLW-0954 Route: 1614 clock nets released unchanged and joined
    FLW-0955 Route: 30 violations after the detailed route
    14 Short, 12 Lef58EolKeepOut, 4 Metal Spacing, each "net:<signal> obstruction"
    6_final: slow setup wns 33.2  hold wns 25.5 | fast hold wns 9.1 (ps), 52,867 cells
    signoff: FAIL lvs (8 shorts, each a signal and a clock net), FAIL routing (4 of 20 items), FAIL drc (3 of 5)
    SIGNOFF FAIL brayer_msu (not signed off): 24 passed; failed: routing, drc, lvs

(``lock`` was not applicable in that clone, which lies outside the project's
folder; the project's own checks of route-8 were not waited for.)

The held leaf wiring on M2 leaves some signal pins of the flops and gates
beside it with no clean access, and the router may not move the clock wire.
This is the limiting cause of the fourth attempt: the clock nets route on
their layers when routed first and alone, but a fixed clock wiring on M2
then blocks pins that the router could otherwise serve by moving it.

The clock-first route is therefore off by default (``MSU_CLOCK_FIRST=1``
turns it on); the default route stage is release 1.0's again. Next step,
not tried: let the router move the clock wiring where it blocks a pin, for
example by releasing, after the signal route, the clock nets next to each
remaining violation and routing them again with those signals, the leaves
kept off M6 and M7 by obstructions over them (obstructions over held
wiring are no violation, since held wiring is now an obstruction too).
