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

The ECO crash (commit 0b2d205)
------------------------------

Three scratch sessions on the pre-ECO database (``6_eco_start.odb``, its SPEF
read at both corners) narrowed the crash down:

- A session that only walked the pins of every hold path under 10 ps
  (``find_timing_paths -path_delay min``, 16 path ends) ended cleanly.
- ``flow/eco.tcl`` as it stood crashed in the same place with and without its
  ``set_propagated_clock [all_clocks]`` line, so the clock setting is not
  the cause.
- The difference between the first session and the ECO script is that the
  ECO's hold pass read ``slack_max`` at the pins of each cell between one
  path end and the next. Such a read runs the timer again, and the path ends
  still to be walked then point at path data that the timer has freed.

The hold pass now collects the instances of all failing paths first and
reads the setup slack at their pins only afterwards. On the same database::

    [INFO FLW-0991] ECO: 0 cells moved to SLVT
    [INFO FLW-0993] ECO hold pass 1: 20 cells to a slower flavour, worst hold slack 0.5 ps
    [INFO FLW-0993] ECO hold pass 2: 3 cells to a slower flavour, worst hold slack 1.8 ps
    [INFO FLW-0994] ECO: 23 cells moved to a slower flavour for hold
    worst slack max 40.31
    worst slack min 1.76

The worst setup slack stayed at +40.3 ps. The 23 cells lie on the paths into
the register-file data inputs, such as ``place6216`` (``BUFx2`` LVT to RVT)
and ``_48242_`` (``AOI21x1`` SLVT to LVT) on the path to ``wdata_in[38]``.
The register exclusion in the hold pass stays, although the assertion that
led to it in eco-2 was probably the same fault.

A ``signoff run --only clocks,slack`` on this ECO database (a copy of the
configuration with its own ``--out``) passed all 36 slack items, so the two
hold rows left ``signoff/pending``. Its clocks check was stopped before it
ended, once the typical-corner timing tables were written: the worst register
clock pin slew in them is 36 ps at TT and 51 ps at SS (limit 60 ps), at the
clock pin of a register file, so the two slew rows left the list as well.

First whole sign-off (commit 3ccbad5): slew at SS
------------------------------------------------

``make signoff MSU_RUN_NAME=route-3`` in a fresh clone with the kept
``build/`` reran only the ECO stage (the stage keys found synthesis to the
final report unchanged) and then the ``signoff`` run::

    SIGNOFF FAIL brayer_msu (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    FAIL  electrical   11 of 13 items passed, 384 s
            fail slew/func/SS: 5 pins over; worst place8085/A 0.344 ns (at most 0.32), place8086/A 0.3438 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 387 s
    PASS  ir           2 of 2 items passed, 1322 s

The five pins are on one net, the output of the ring configuration register
``u_ring.u_config_crossing.core_config[7]`` (``SDFHx1``, LVT), which drives
two placement buffers, a scan delay cell and one gate; the register's own
``QN`` reads 331 ps. Repair at global route meets the 320 ps limit by its
estimate, and the extracted wiring put this net 7.5% over it. That clone sat
outside the project's parent folder, so the lock check had nothing to
compare; ``signoff run --only lock`` in the working checkout passes. The
layout checks on the ECO database gave SLVT 9.7%, ``core_clk`` skew 55.5 ps,
no wire on a reserved track, padding held, and the clock-layer items as
before (225 leaf shapes, 169 trunk nets). The run was stopped there, during
the own checks, to start again with the change below.

Two changes follow:

- The ECO stage (commit 7bf3b0b) ends with a pass that moves the driver of
  each net with a pin over 300 ps to its next faster flavour, registers
  included. On the route-3 database it moves ``core_config[7]`` to
  ``SDFHx1_ASAP7_75t_SL``, after which the flow's timer reads 300.5 ps at
  ``place8085/A``. In the same session the timer then read -1,195 ps of setup
  slack; a session of its own on the written database reads +40.3 ps and
  hold +1.8 ps, so the pass comes last and the final report, which reads the
  database afresh, gives the ECO's figures.
- Repair aims 20% under the slew limit (``SLEW_MARGIN``, commit c6f5a18),
  for the next run from the floorplan.

The route-3 stages were made by the flow files of commit 3ccbad5, and the
main line has since changed the tree stage and the repair settings for
route-4. The sign-off of route-3 with the new ECO therefore runs from branch
``route-3-signoff`` (commit daaa689: 3ccbad5 with the ECO change on top), in
a clone under the project's parent folder, so that the lock is compared too.

Sign-off (branch commit daaa689): SIGNOFF PASS
----------------------------------------------

``make signoff MSU_RUN_NAME=route-3`` in a fresh clone of commit daaa689
beside the working checkout, with the kept ``build/``. The stage keys found
synthesis to the final report unchanged, so only the ECO stage ran before
the ``signoff`` run. The ECO log::

    [INFO FLW-0991] ECO: 0 cells moved to SLVT
    [INFO FLW-0994] ECO: 23 cells moved to a slower flavour for hold
    [INFO FLW-0998] ECO slew: u_ring.u_config_crossing.core_config\[7\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
    [INFO FLW-0999] ECO: 29 pins over 300 ps, 1 drivers moved to a faster flavour for slew

    6_final (ECO): slow  setup wns 40.3  hold wns 32.4 | fast hold wns 1.8 (ps)
                   cells 56210  cell area 7748.6 um2  slvt 5436 (9.7%)

The ``signoff`` run (``-j 6``, 28 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 406 s
    PASS  slack        36 of 36 items passed, 407 s
    PASS  clocks       16 of 16 items passed, 1521 s
    PASS  drc          3 of 3 items passed, 1668 s
    PASS  mutants      2 of 2 items passed, 1708 s
    SIGNOFF PASS brayer_msu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures (``runs/signoff.csv`` and the run's report):

- Setup +40.3 ps at SS (func); hold +32.4 ps at SS and +1.8 ps at FF. Timing
  through the macros rests on their typical-only views and is an estimate.
- ``core_clk`` insertion 322 ps at SS, 236 ps at TT, 188 ps at FF (mean at
  the registers); skew 55.1 ps; port-register skew 30.5 ps (limit 62.5 ps);
  clock slew 30.2 ps at TT (limit 60 ps).
- IR drop 6.26 mV (0.89%) on VDD and 6.55 mV (0.94%) on VSS, static, fed at
  the M9 pins, an estimate (macro power from typical views).
- Power 75.2 mW on the workload at TT (macros 47.7 mW, clock 13.5 mW), an
  estimate.
- 56,398 placed cells, 442,445 um of wire, 0 router violations, 0 DRC
  violations in the deck's 44 of 216 windows, LVS clean.

Own checks of the same ``make signoff``:

- ``checks/check_floorplan.py``: every item passes; its two cases (turned
  macro, moved outline) fail it as they should.
- ``make layout-checks``: SLVT 9.7%, ``core_clk`` skew 55.5 ps, no wire on
  a reserved track, padding held on every cell with six or more signal
  pins; the two clock-layer items fail (225 leaf shapes on M6 and M7, 169
  trunk nets with long jogs), as listed.
- ``make layout-check-cases``: each of the six spoiled copies fails its
  check. On this database the two clock-layer cases prove little, because
  the items fail already; the trunk case even lowered the count of long jogs
  from 169 to 168, since it rewrote the wiring of the root net. The case
  runner now wants the spoiled net among the check's offenders
  (``check_layout.py --offenders``). Run again on this database after that
  change, all six cases pass, the trunk case with
  ``offender clknet_0_core_clk M4 10.02 um``; the same test asked for
  ``clknet_0_core_clk M3`` fails, as it should.
- ``make scan-shift``: 9 of 9 chains shift (877, 878 and 207 flops).
- ``make xprop``: 9 passed, 0 failed.
- ``make handoff`` and ``make handoff-check``: 12 of 12 items, read-back
  slack +40.3 / +32.4 ps at SS and +1.8 ps at FF, equal to sign-off's; the
  moved-pin, lost-label and stray-constraint cases each fail it.

The target ended with ``make: *** [Makefile:75: signoff] Error 1`` because
the layout checks fail on the clock layers.

Release bars, tried on this build
---------------------------------

To learn what the release bars add before the release run, we ran
``signoff run --release`` on the route-3 build (clone of daaa689, ``--out``
of its own, three cores, 53 minutes)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS brayer_msu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares the figures with ``runs/signoff.csv`` as the
sign-off of route-3 wrote it. This trial is not the release: the release
comes from a ``make signoff`` that starts from an empty ``build/``.
