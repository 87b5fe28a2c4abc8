route-3: make signoff from a clean checkout
===========================================

We ran ``make signoff MSU_RUN_NAME=route-3`` in a fresh clone with an empty
``build/`` (RTL 22a2cc2). This is the first closure run with the clock gates
cloned by location and sized by count, and with a delay cell on every scan
link between leaf nets (judged at the tree in cts-3).

First attempt: the route stage stopped (commit 225ec6e)
-------------------------------------------------------

Synthesis to global route ran in 51 minutes and repeated trial cts-3c at the
tree::

    FLW-0960 Clock gates: 92 gates cloned, 648 clones
    FLW-0965 Clock gates: 756 gated branches flattened, 787 gates moved above their leaf buffer
    FLW-0967 Scan links between leaf nets: 4477 before, 1222 after restitching (each with a delay cell)
    4_cts:   slow setup wns  53.0  hold wns 32.8 | fast hold wns 8.5 (ps), 54,773 cells
    5_1_grt: slow setup wns  50.6  hold wns 39.7 | fast hold wns 7.2 (ps), 56,210 cells

The global route stage ended without overflow and added 263 hold buffers.
The route stage then stopped after 65 seconds, in its own pass that holds the
clock trunk to M6 and M7::

    M6   325864   75235   23.09%   1 / 0 / 3
    M7   331202   24304    7.34%   0 / 1 / 1
    [ERROR FLW-0984] Overflow after the clock trunk was moved to M6 and M7

The report names one cell at (93.48, 162.45) um with capacity 4 and usage 5,
shared by five signal nets. That pass held every clock net to M6 and M7,
leaves included, and the cloned gates had raised the leaf nets to 1,693.

The fix (commit aafa177) routes the trunk and the leaves in two passes. The
first holds every clock net to M6 and M7, allows congestion, and keeps only
the trunk's guides. The second holds every clock net to M2 to M5 and stops on
overflow. Leaves and signals take their guides from it, so the leaves now
have their share of M2 to M5 in the router's capacity. In route-2 the leaf
guides were moved down from M6 and M7 after the fact, and the detailed router
left 242 leaf shapes on M6 and M7. Tried on the grt database before the
restart::

    pass 1 (clock M6-M7):  Total overflow 4
    pass 2 (clock M2-M5):  Total overflow 0
    FLW-0985 Clock leaves: 1693 nets, no guide on M6 or M7
    FLW-0986 Clock trunk: 1360 nets, 22595 guides, 12825 on M2 to M5 (via stacks to the buffer pins)

With the second pass given M4 to M7 in place of M2 to M5 (a probe that
renames the layers), the stage stops as it should::

    [ERROR FLW-0987] Clock leaves: 2 guides on M6 or M7

The clone was brought to aafa177 and ``make signoff`` started again. The
stage keys found synthesis to global route unchanged and reran from the
route stage.

Detailed route (commit aafa177)
-------------------------------

The detailed router started at 13:39 on twelve threads. Its passes were
slower than in route-2 and left somewhat more violations::

    pass    route-3            route-2
    0       24,367   0:58      21,077   0:31
    1        4,673   1:19       4,136   0:45
    2        3,912   1:10       3,373   0:39
    3          277   0:48         268   0:26
    4           33   0:18          60   0:08
    5, 6, 7     15, 14, 14         16, 10, 10
    8            0   0:44           0   0:23

The router ended with no violation after nine passes, in 5 hours 44 minutes
(route-2: 3 hours 10 minutes) with a peak of 33.2 GB.

After pass 0, 8,307 of the 24,367 are M2 end-of-line keep-outs (route-2:
7,749). M2 carries 63,064 um against 60,841. The leaf pass of the global
route puts the leaves mostly on M2 and M3 (13,570 and 7,220 leaf guides,
against 914 on M4 and 76 on M5), where route-2 had moved them to M4 and M5.
757 of the 1,693 leaf nets are clock gate outputs that carry the tree's
double-spacing rule, since the tree builder gives it to the root net of each
gate's subtree. Such a net needs no double spacing once the gate drives its
registers directly, and the rule on M2 and M3 is the likely cause of the
slower passes. Clearing it on leaf nets after the tree is the next change to
judge at global route; it was not made in this run.

Clock layers on the routed database
-----------------------------------

``checks/check_layout.py --only clock_layers,reserved`` on ``5_2_route.odb``::

    ok    no signal or clock wire on a reserved M6/M7 track (0 shapes: [])
    ok    1693 leaf clock nets found
    ok    1360 trunk clock nets, 4362.3 um on M6/M7
    FAIL  leaf clock wire only on M1 to M5 (225 shapes above: ['u_training.u_update_queue.g_entry\\[9\\].u_clock_gate.gated_clk_clone_646 M6', ...])
    FAIL  trunk clock wire on M6 and M7, lower layers only in jogs up to 1.0 um (1342.6 um in jogs; 169 longer: ['clknet_leaf_12_core_clk M2 1.06 um', 'core_clk_regs M3 1.30 um', 'core_clk M4 8.04 um', ...])

The leaf pass gave every leaf net guides on M2 to M5 alone, with its share of
the capacity, and the detailed router still left them for M6 and M7 in 225
places (route-2: 242), first at the clones of the update queue's clock gates.
The cause is therefore not the global router's capacity but local crowding
at the update queue, where the router takes paths outside the guides. The
trunk now has 169 nets with lower-layer jogs over 1 um (route-2: 42). This
was the third attempt on the clock-layer target (eco-1 with all clock nets
on M2 to M7, route-2 with leaf guides moved down, route-3 with a leaf pass
of their own). The item stays listed with its best figures, 225 leaf shapes
(route-3) and 42 trunk nets (route-2).

Final report and the ECO stage
------------------------------

The final stage read the extracted SPEF at each corner::

    6_final: slow   setup wns     40.3 tns        0.0  hold wns     32.4 tns        0.0 (ps)
    6_final: fast   setup wns    365.0 tns        0.0  hold wns     -3.6 tns       -3.7 (ps)
    6_final: cells 56210  cell area 7748.6 um2  slvt 5445 (9.7%)

Setup lost 10.3 ps from global route (route-2: 36.5 ps) and is met with
40 ps to spare before any ECO. Hold at FF fell from +7.2 to -3.6 ps. A
``signoff run --only slack`` on this database (a copy of the configuration
pointed at ``6_final.odb`` before the ECO, ``--out`` of its own) agrees::

    fail hold/func/FF: -0.003573 ns (at least 0), u_steering.slot_ssid_q[4]$_DFF_P_/QN to
         u_in_flight_table.g_bank[1].u_regfile.u_macro/wdata_in[38]; 2 of 15801 endpoints miss

The worst hold path now ends at a register-file data input, not on a scan
link. The scan links between leaf nets, each with its delay cell, all meet
hold. The register-file timing view is typical only, so this figure is an
estimate.

The ECO stage then stopped on a crash in its hold pass, after its setup pass
had found nothing to change::

    worst slack max 40.31
    worst slack min -3.57
    [INFO FLW-0991] ECO: 0 cells moved to SLVT
    Signal 11 received
     2# sta::Path::vertex(sta::StaState const*) const in /usr/local/bin/openroad.bin

The crash is in the timer, while the hold pass walks the pins of the paths
that ``find_timing_paths -path_delay min`` returns. The eco-2 ECO ran the same
script without a crash on a database whose worst hold path was a scan link.
A second try in a scratch folder walked each path end's points with
``get_property`` in place of ``[$path_end path] pins``, and the timer then
stopped on an assertion at the same place::

    stl_vector.h:1149: ... operator[] ... [with _Tp = sta::TableBlock<sta::Edge>*; ...]
    Signal 6 received
     6# sta::Path::prevArc(sta::StaState const*) const

No cell had been swapped at that point, so the timer's path data is already
bad when the hold pass walks its first path. This is the same TableBlock
assertion that stopped register swaps in eco-2. It was not diagnosed further
in this session, and the ECO script is unchanged.

.. image:: route-3.png
   :width: 300

The final database of route-3 before the ECO, drawn for reading by
``flow/layout_picture.py --reading``: macros in grey, M6 and M7 wiring in
blue, the clock trunk in red.

Hand-off views before the ECO
-----------------------------

To try the new read-back check on a routed GDS, we wrote the views from the
final database before the ECO (``make handoff
MSU_RUN_NAME=route-3-before-eco``, into a folder of their own). They are not
for hand-off. ``make handoff-check`` passes all 12 items::

    ok    every signal pin of the abstract drawn and labelled in the GDS on its layer (0 not: [])
    ok    22 of 22 supply pin shapes of the abstract drawn in the GDS on M9
    ok    netlist with slow SPEF and func SDC read back: 2 clocks, setup 40.3 ps, hold 32.4 ps
    ok    netlist with fast SPEF and func SDC read back: 2 clocks, setup 370.6 ps, hold -3.6 ps
    check_handoff: 12 passed, 0 failed

The lost-label case fails it as it should::

    ok    handoff_label_lost: FAIL  every signal pin of the abstract drawn and labelled in the GDS on its layer (1 not: ['steer_uop[0] M4'])

Not run in this session
-----------------------

With the ECO stopped, ``make signoff`` ended at the layout target. The whole
``signoff`` run, the own checks and the hand-off views of route-3 were not
reached, and the clock slew at the typical corner was not measured.
