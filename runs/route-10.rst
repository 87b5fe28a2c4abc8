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

Route steps
-----------

At twelve threads, from the flow's own step lines (FLW-0930):

.. list-table::
   :header-rows: 1

   * - step
     - route-10
     - release-1.1
   * - trunk
     - 8.4 min, 16.1 GB
     - 7.6 min, 15.9 GB
   * - leaves
     - 9.3 min, 16.8 GB
     - 7.7 min, 16.4 GB
   * - signals
     - 26.6 min, 22.8 GB (violations 17,356, 3,284, 2,534 ... 0)
     - 19.6 min, 22.6 GB
   * - repair
     - 12.5 min, 21.0 GB; 0 trunk nets changed, 5 leaf nets rerouted,
       0 violations; the layer stop did not fire
     - 9.7 min, 22.1 GB

The route stage took 56.8 min in its four steps (release 1.1: 44.6 min).

Final stage
-----------

With ``MSU_RUN_route`` given on make's command line, the final stage's
``do-finish`` started a nested make of the flow that no longer had this
build's folders, and it began the flow again from synthesis in the flow's
default results folder, stopping in its tree step
(``FLW-0968 Scan chain 0 breaks after 0 flops``). The final stage's
``5_3_fillcell`` and ``5_route`` had been written by then. ``do-finish`` and
``do-gds`` were then run alone with the stage's own command line from the
log, and the ECO by ``make run-eco``, which skips the stage keys. A build
from an empty folder runs every stage through make and does not meet this.

The flow's report of the final stage (extracted parasitics, 900 MHz)::

    [INFO FLW-0971] 6_final: slow   setup wns      3.9 tns        0.0  hold wns     31.8 tns        0.0 (ps)
    [INFO FLW-0971] 6_final: fast   setup wns    237.5 tns        0.0  hold wns      6.9 tns        0.0 (ps)
    [INFO FLW-0971] 6_final: cells 50031  cell area 7338.1 um2  slvt 8390 (16.8%)

Sign-off at both grades
-----------------------

``signoff run signoff/brayer_msu.toml --record`` and the same with
``-D grade=900``, on the ECO's database (setup +3.9 ps at SS, hold +8.5 ps
at FF by the flow's report; 11 cells to a slower flavour for hold):

.. list-table::
   :header-rows: 1

   * - figure
     - 800 MHz (``brayer_msu``)
     - 900 MHz (``brayer_msu-900``)
   * - verdict
     - SIGNOFF PASS, 28 checks
     - FAIL on power and ir only: the workload ran at 1.25 ns
   * - setup at SS, extracted
     - +146.8 ps
     - +7.7 ps
   * - hold (worst corner)
     - +8.5 ps
     - +8.5 ps
   * - power on the workload at TT, estimate
     - 68.5 mW
     - 74.8 mW (rerun of power and ir alone)

The power and ir checks of the 900 MHz variant need the workload at the
grade's period: the workload's plusargs moved into the grade files
(``+period_ns=1.111`` at 900 MHz), and ``--only power,ir -D grade=900`` then
passed both (4 of 4 and 2 of 2). The whole 900 MHz run was not repeated
with that change, and ``signoff run --release`` was run at neither grade.

Own checks on this build: layout checks 9 of 10 (the trunk jogs in
signoff/pending; skew 55.8 ps, SLVT 16.8%), scan shift 9 of 9 chains, four-state
reset check 9 of 9 after the assertion form was mended. Hand-off views,
``make port-slacks`` on them, the repair-guard cases on this database and a
``make signoff`` from an empty build were not run.
