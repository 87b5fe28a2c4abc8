route-12: the signal and repair steps again, with end-of-line room at the held clock wiring
==========================================================================================

The last two steps of the route stage, ``flow/route.tcl`` (signals with every
clock net held) and ``flow/route_repair.tcl``, ran by hand on route-11's
``5_2_clock.odb`` (its trunk, mend and leaf steps, commit ea4b980) with
``flow/clock_hold.tcl`` of commit 438c8b0, through the flow's ``run`` target
with the route stage's settings but at seven threads, since the release-1.3
build ran beside it. It is a trial of the fix, not a build: the leaf step
here is route-11's, made with the old obstructions.

Cause and fix
-------------

route-11's repair step found 202 end-of-line findings (159
``Lef58EolKeepOut``, 43 ``Lef58SpacingEndOfLine``) and 8 spacing findings,
and could not clear them in 64 passes. Read on its ``5_2_route.odb`` (a probe
that lists both nets' shapes around each finding), nearly every one is a
signal line end on the same M4 or M5 track as the pad of a held via stack of
the trunk, 0.035 um from it, for example::

    Lef58SpacingEndOfLine M4 bbox (7.9480 73.9680)-(7.9810 73.9920)
      trunk  clknet_4_2__leaf_core_clk_gates_8   via VIA45  7.8610 73.9680 7.9070 73.9920
      trunk  clknet_4_2__leaf_core_clk_gates_8   via VIA34  7.8730 73.9680 7.9130 73.9920

The signal step holds the clock nets as obstructions, and the router keeps
only plain spacing to an obstruction (0.024 um on M4 and M5), where the
kit's end-of-line rules want 0.04 um end to end and keep the next 0.048 um
ahead of a line end free (LEF58 EOLKEEPOUT). Each obstruction on M3 to M7
now reaches beyond its shape at both ends of its long side by the
difference, rounded up: 0.014 um on M3, 0.028 um on M4 and M5, 0.020 um on
M6 and M7. M2 keeps the bare shape, since its pads sit at cell pins.

Result
------

.. list-table::
   :header-rows: 1

   * - step
     - route-12 (7 threads)
     - route-11 (12 threads)
   * - signals
     - 86.2 min, 26.8 GB; 16,954, 3,204, 2,405, 68, 3, 3, 0 violations
     - 48.6 min, 23.2 GB; 17,028, 3,111, 2,409, 66, 3, 3, 0
   * - repair
     - 44.5 min, 20.2 GB; 8, 7, 7, 0 violations; 35 trunk nets changed,
       150 leaf nets rerouted, every clock net joined and on its layers
       (the step's own guard)
     - 214, 210, then DRT-1231; by hand with the retry, 64 passes at 210

``checks/check_layout.py --only clock_layers,reserved`` on this
``5_2_route.odb``::

    ok    no signal or clock wire on a reserved M6/M7 track (0 shapes: [])
    ok    955 leaf clock nets found
    ok    704 trunk clock nets, 6105.0 um on M6/M7
    ok    leaf clock wire only on M1 to M5 (0 shapes above: [])
    ok    trunk clock wire on M6 and M7, lower layers only in jogs up to 1.0 um (620.9 um in jogs; 0 longer: [])
    check_layout: 5 passed, 0 failed

What was not run
----------------

Fill, the final report, sign-off and the other own checks of this database:
the release-1.3 build from an empty ``build/`` at 438c8b0 makes them.
