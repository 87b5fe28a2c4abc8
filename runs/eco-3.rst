eco-3: the far-load pass of the ECO removed
===========================================

Commit 7305792 removes from the ECO stage (``flow/eco.tcl``) the pass that
gave a net's far loads a buffer of their own, with its switch
``MSU_ECO_FAR_LOADS`` and the routing of the changed nets with every other
net held (``msu_route_changed_nets`` of ``flow/eco_route.tcl``, whose
remaining procedures, a net's wire shapes and its open pins, are now
``flow/net_wires.tcl``; the make target ``eco-route-cases`` is now
``open-pin-cases``). No run was made for this record alone; the reasons
below come from earlier runs, and the figures after the removal from the
builds of route-9.

Why
---

- The pass never closed its routing. It was made after route-5 failed
  sign-off on one net's slew (runs/route-5.rst). In the first release-1.0
  build its detailed route swept the whole block and opened ``core_clk`` at
  its port; with every other net held, the routing of the two buffered nets
  stopped at 38 violations (runs/release-1.0.rst). It has been off since
  release 1.0.
- Its hold made every other net special and kept its shapes as special
  wires after a pin access run. The router loads the design at its first
  command and does not see such wires: route-7's first build, which held the
  clock nets the same way in the route stage, had 53 shorts at sign-off's
  LVS that the router had not reported (runs/route-7.rst). The route stage
  now holds nets as obstructions (``flow/clock_hold.tcl``).
- The slew limit holds without it. Since route-6 the placement repair has a
  fanout limit of 64 and the global-route repair aims 35% under the limits;
  release 1.0 had 282 ps at SS and 275 ps at FF against 320 ps, and the
  ECO's threshold swap on slew found no pin over 300 ps there.

After
-----

In the route-9 build of commit 7305792's route on route-8's trunk
(section "ECO and sign-off of the first route" of runs/route-9.rst) the ECO
stage reported::

    FLW-0991 ECO: 0 cells moved to SLVT
    FLW-0994 ECO: 0 cells moved to a slower flavour for hold
    FLW-0999 ECO: 0 pins over 300 ps, 0 drivers moved to a faster flavour for slew

and ``signoff``'s ``electrical`` check passed (13 of 13).
