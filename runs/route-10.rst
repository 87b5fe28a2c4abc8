route-10: the 900 MHz build, routed and signed off at both grades
================================================================

The build of grade-1 (build g3, RTL of commit f7f2597, ``MSU_GRADE=900``)
was routed with the clock-first route of release 1.1 and carried through
the final stage and the ECO.

Leaf step
---------

The first route stopped in its second step, as the step is meant to::

    [WARNING FLW-0964] Clock leaves: clknet_leaf_61_core_clk_regs has wire on M6
    [ERROR FLW-0965] Clock leaves: 0 trunk nets changed, 0 leaf nets open, 1 leaf nets above M5

The global router had given that leaf of the register tree guides on M6,
since the clock layers at global route reach M7 for the trunk, and the
detailed router followed them. Limiting the step to M2 to M5 alone
(``set_routing_layers -signal M2-M5 -clock M2-M5``) stops the router at
those guides::

    [ERROR DRT-0155] Guide in net clknet_leaf_61_core_clk_regs uses layer M6 (12) that is outside the allowed routing range [M2 (4), M5 (10)]

Limited to M2 to M5 with those guides moved down (below), the leaf step did
not converge: 220 violations after 50 of its 64 iterations, against 0 in
the first route; it was stopped. A first try with
``detailed_route -top_routing_layer`` stopped at once (DRT-0509, the option
is deprecated in this OpenROAD).

The leaf step now moves a leaf's guides on M6 and M7 to M4 and M5, the
layers of the same direction, and routes with the full layer range (one
net in this build); the step's own stop (FLW 965) and the repair step's
stop still judge the layers. The trunk step was not run again: its database
(``5_2_trunk.odb``, 8.4 min, 16.1 GB) was reused, and the route stage of
this build ran its last three steps on the command line (``MSU_RUN_route``
given to make), so its key differs from the default's.
