route-11: release 1.3's first build, stopped in the route stage's repair step
=============================================================================

``make signoff`` ran in a clean clone of commit ea4b980 with an empty
``build/``: the RTL of af04bff (the training sequencer keeps the RD cycle's
indexes) and the clock classes of ea4b980 (a clock net that feeds a clock
gate's clock pin is trunk). It stopped in the fifth step of the route stage,
so there is no routed database, no sign-off and no own check of this build.

Nets that change class on release 1.2
-------------------------------------

The release-1.2 build was made again from an empty ``build/`` at a9b4e23
(the flow inputs of acc607f) to count them. Its global route repeats
release-1.2 (50,031 cells, +2.0 ps at 900 MHz in the flow's report), and its
layout check with the old rule gives release-1.2's figures (434 trunk nets,
296.2 um of trunk wire in jogs, 0 pieces over 1.0 um). The run was stopped
after the leaf step, to free the machine for route-11, so the figures below
come from its ``5_2_clock.odb``, where these nets get their wire; the last two
steps reroute signals and at most a few leaves (five in release-1.2).

``checks/gate_feed_nets.py`` on that database::

    clock nets 1781, of which 364 feed a clock gate (364 routed, 0 also reach register or macro clock pins)
    their wire: 2213.0 um below M6 (M1 0.0, M2 266.8, M3 1139.8, M4 730.0, M5 76.4), 0.0 um on M6 and M7

``checks/check_layout.py --only clock_layers`` with the rule of ea4b980 fails
on the same database, where the rule of a9b4e23 passed::

    ok    983 leaf clock nets found
    ok    798 trunk clock nets, 4234.5 um on M6/M7
    FAIL  trunk clock wire on M6 and M7, lower layers only in jogs up to 1.0 um (2509.1 um in jogs; 645 longer: ...)

The 645 pieces over 1.0 um lie on 161 of the 364 nets. The 364 nets on
4_cts.odb of that build are the same count, so every net that feeds a clock
gate is driven by a buffer and reaches no register.

Route steps
-----------

At twelve threads (FLW-0930). The release-1.2 rebuild ran beside this build
up to its leaf step, so the first three steps shared the machine.

.. list-table::
   :header-rows: 1

   * - step
     - route-11
     - release-1.2
   * - trunk
     - 31.8 min, 16.9 GB; 704 nets, 2,373 pin windows, 0 violations
     - 9.2 min, 16.0 GB; 434 nets
   * - trunk mend
     - 6.0 min, 5.7 GB; 10 nets rerouted with 0 violations, no piece
       below M6 over 1.0 um
     - 2.5 min, 5.2 GB; 3 nets
   * - leaves
     - 15.8 min, 16.9 GB; 955 nets, 0 violations
     - 8.8 min, 16.7 GB; 1,347 nets
   * - signals
     - 48.6 min, 23.2 GB; 17,028, 3,111, 2,409, 66 ... 0 violations
     - 24.7 min, 22.9 GB
   * - repair
     - stopped in its third pass on DRT-1231, after 214 and 210
       violations in its first two (10 min each)
     - 11.6 min, 21.2 GB; 0 violations

The router's stop::

    [INFO DRT-0199]   Number of violations = 214.
    [INFO DRT-0199]   Number of violations = 210.
    [ERROR DRT-1231] Pin u_stage4.data_out\[228\]$_DFF_P_/D does not have access point
    Error: route_repair.tcl, 54 DRT-1231

After its second pass, 210 findings: 159 end-of-line keep-outs and 43
end-of-line findings, nearly all on M4 and M5, and 8 spacing findings::

    Viol/Layer          M2     M3     M4     M5     M6
    EOL                  0      1     27     13      2
    Metal Spacing        0      0      4      4      0
    eolKeepOut           3      3     84     63      6

Pin access at the start of the step found an access point on every pin
(``#stdCellPinNoAp = 0``). The flop's D pin has no trunk wire near it; the
nearest clock wire is its own leaf (``stage4_clk_clone_492``, M2 to M4).

Flow figures
------------

The flow's report (slow corner, 5% derates, 38 ps setup uncertainty,
900 MHz)::

    [INFO FLW-0971] 4_cts: slow   setup wns    -23.1 tns     -270.0  hold wns     35.0 tns        0.0 (ps)
    [INFO FLW-0971] 5_1_grt: slow   setup wns     -4.3 tns      -21.9  hold wns     35.0 tns        0.0 (ps)
    [INFO FLW-0971] 5_1_grt: cells 50216  cell area 7328.0 um2  slvt 7860 (15.7%)

``make grade-paths`` on 5_1_grt.odb with global-route parasitics finds no
failing endpoint at 900 MHz; the worst path is again ``rob_head[0]`` into a
last-store live bit (+0.9 ps, against -1.6 ps on the release-1.2 rebuild's
global route, whose sign-off gave +6.6 ps).

What was not run
----------------

Final stage, ECO, both sign-off runs, the own checks and the hand-off views
of this build. The cause of the repair step's findings and of DRT-1231 is
not settled here.

Repair step tried again by hand
-------------------------------

Both tries below ran ``flow/route_repair.tcl`` of the working tree on this
build's ``5_2_signal.odb``, through the flow's ``run`` target with the route
stage's settings, outside ``make layout``.

A probe of two passes (``-droute_end_iter 1``) wrote the 210 findings, and
its 202 end-of-line findings were sorted by what they join: 182 lie between
a signal and trunk wire, 121 of them with a net that feeds a clock gate, 16
between a signal and a leaf and 4 between a leaf and trunk wire (the 8
spacing findings were not sorted)::

    48 Lef58EolKeepOut M4 signal + trunk (feeds a clock gate)
    45 Lef58EolKeepOut M5 signal + trunk (feeds a clock gate)
    24 Lef58EolKeepOut M4 signal + trunk
    18 Lef58EolKeepOut M5 signal + trunk
    15 Lef58SpacingEndOfLine M4 signal + trunk (feeds a clock gate)

The signal step keeps only plain spacing to the held trunk, and in the
repair step the trunk has no guides, so the router has to move the signal;
two passes cleared 4. The repair step now first takes the wire off every
signal net with a shape on M2 to M5 within 0.1 um of trunk wire on the same
layer, so that these nets are routed again with the trunk as real wire::

    [INFO FLW-0926] Route repair: 5251 signal nets within 0.1 um of trunk wire on M2 to M5 routed again
    [INFO DRT-0199]   Number of violations = 21868.
    [INFO DRT-0199]   Number of violations = 1933.
    [ERROR DRT-1231] Pin u_stage4.data_out\[228\]$_DFF_P_/D does not have access point

The router stopped again in its third pass, on the same pin. The step then
also caught DRT-1231, took the wire off the named pin's net and started the
router again (FLW-0919). That worked, but the second start routed the
cleared nets anew and stalled::

    [WARNING FLW-0919] Route repair: stage3_group\[228\] of u_stage4.data_out\[228\]$_DFF_P_/D routed again after DRT-1231
    [INFO DRT-0199]   Number of violations = 23500.
    [INFO DRT-0199]   Number of violations = 3562.
    [INFO DRT-0199]   Number of violations = 2399.
    [INFO DRT-0199]   Number of violations = 1643.
    [INFO DRT-0199]   Number of violations = 1621.      (and so through the 64th pass)

Of the 1,621 findings, 840 are end-of-line keep-outs on M2 and 98 shorts on
M2, where the cleared signals reach their pins beside the trunk's via
stacks. Rerouting the signals beside the trunk is therefore worse than the
plain repair (210), and it is taken out of the step again. The DRT-1231
retry stays. The plain repair with the retry ran next on the same database
(51.7 min, 21.8 GB): the router stopped on the same pin in its third pass,
started again with that net unrouted, and then ran all 64 passes at 210
findings, the same mix as above, so the plain repair cannot clear them::

    [WARNING FLW-0922] Route repair: 5 trunk nets changed: clknet_4_2__leaf_core_clk_gates_12 ...
    [INFO FLW-0925] Route repair: 10 leaf nets rerouted: ...
    [INFO FLW-0927] Route repair: 210 violations after the repair

The findings come from the trunk's stacks down to the clock gates' and
leaf buffers' pins among the flops, which the signal step meets only at
plain spacing. A cure upstream, such as fences that keep the end-of-line
distance to the trunk in the leaf and signal steps, has not been tried.
