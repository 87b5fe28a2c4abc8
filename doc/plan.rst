======================
Brayer-MSU design plan
======================

Brayer-MSU is the dependence-predicted memory steering unit of a clustered
out-of-order core. We build it as one flat block, ``brayer_msu``, in the ASAP7
kit with OpenROAD-flow-scripts. ``core_clk`` runs at 800 MHz, one eighth of
the 6,400 MT/s memory data rate, and ``ring_clk`` at 100 MHz. Each cycle the
unit takes a group of eight micro-ops from rename on the west edge, predicts
the producing store of each load with a store-set predictor, chooses a
cluster for every micro-op under a credit guard and sends the group out of
the east edge five cycles later. Reports from the eight load-store slices
arrive on the north edge and train the tables. The register ring enters and
leaves on the south edge. The behaviour at the ports and ring registers is
specified in the Brayer-MSU interface and is not repeated here.

The block holds about 48,000 standard cells and twelve macros, eight
``fakeram7_256x32`` and four ``fakeregfile_32x46``. It is configured for
sign-off as ``signoff/brayer_msu.toml``, which includes the locked limits in
``signoff/brayer_msu.limits.toml``.

Status
======

* RTL freeze is declared on the RTL of commit 22a2cc2 (``LFST_ENTRIES``
  112). A later RTL change needs a reason from a report, a review or a failing
  test, and is listed here with that reason.
* The outline was fixed at freeze (see `Outline`_).
* Every figure below that rests on the abstract SRAM and register-file
  models is an estimate, because their Liberty is typical only and their LEF
  is an abstract.

Units
=====

Each unit is one or more modules in ``rtl/``, one module a file, with the
prefix ``msu_``.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - unit
     - files
     - contents
   * - package and top
     - ``msu_pkg.sv``, ``brayer_msu.sv``
     - parameters, field positions, hash functions, ports, shared input
       registers
   * - dispatch stage
     - ``msu_dispatch.sv``, ``msu_delay_line.sv``
     - dispatch register, memory slot select, hashes, table addresses,
       ``disp_ready`` register, payload delay line
   * - store-set ID table
     - ``msu_store_set_table.sv``
     - four SRAM copies, 256 word-valid flops, lookup and training access
   * - slice predictor
     - ``msu_slice_predictor.sv``
     - four SRAM copies, 256 word-valid flops, lookup and training access
   * - last-store table and steering
     - ``msu_last_store_table.sv``, ``msu_steering.sv``
     - the cycle-3 loop: table flops with four read and four write ports,
       aging, clears, set match, cluster choice, guard answer
   * - credit guard
     - ``msu_credit_guard.sv``
     - counts, registered takes, open flags, fallback cluster, input gate
   * - in-flight load table
     - ``msu_in_flight_table.sv``
     - four register-file banks, 128 entry-valid flops
   * - result stage
     - ``msu_result.sv``
     - cycle-4 assembly, age check, in-flight writes, east output register
   * - training
     - ``msu_report_capture.sv``, ``msu_squash_merge.sv``,
       ``msu_update_queue.sv``, ``msu_train_sequencer.sv``,
       ``msu_clear_timer.sv``, ``msu_counters.sv``
     - report registers, squash merge, update queue, sequencer and set
       counter, clear timer, event counters
   * - register ring
     - ``msu_ring_node.sv``, ``msu_ring_registers.sv``,
       ``msu_config_crossing.sv``, ``msu_counter_crossing.sv``
     - ring node, configuration registers, both crossings
   * - wrappers
     - ``msu_sram_256x32.sv``, ``msu_regfile_32x46.sv``,
       ``msu_clock_gate.sv``, ``msu_sync.sv``
     - SRAM, register file, clock gate (``ICGx1_ASAP7_75t_R``) and two-flop
       synchronizer

The macros sit at ``u_store_set_table.g_copy[k].u_sram.u_macro``,
``u_slice_predictor.g_copy[k].u_sram.u_macro`` and
``u_in_flight_table.g_bank[k].u_regfile.u_macro`` for k = 0 to 3. We
simulate them with our own models in ``tb/macros/`` and do not compile the
Verilog of the kit, because it ORs new data into old and ignores the write
mask.

Pipeline
========

The latency from the dispatch register to the east output register is fixed
at five cycles. The Brayer-MSU block implementation specification (section
Targets) allows six. The sixth is kept in reserve for a stage that placed
timing shows to be needed, and is decided before RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0
     - dispatch register takes the group at the west edge
   * - 1
     - memory slot select, hashes and table addresses, which the SRAMs take
       at the end of the cycle
   * - 2
     - store-set ID table and slice predictor read, entry select, word-valid
       mask
   * - 3
     - last-store read, set match, cluster choice under the guard,
       last-store write, takes registered
   * - 4
     - result assembly and age check, in-flight load table write
   * - 5
     - east output register

Cycle 3 is the loop that the Brayer-MSU block implementation specification
(section Known risks) warns about. The last-store write of a group must reach
the read of the next group one cycle later, which puts read, match, choice
and write in one cycle. We keep the loop short as follows.

* Only the cluster and valid bits go round the loop. Write enables and store
  tags are decoded from the cycle-2 register in parallel with the read.
* Each read port has its own copy of the set-ID register.
* The guard's answer for each of the eight possible choices is computed from
  registered counts in parallel with the read, so the loop sees one 8:1 mux.
* The takes are registered and subtracted a cycle later to keep the popcount
  out of the loop.
* Only the valid bits of the table are reset.
* The cone uses LVT cells.

The payload delay line has one clock-gated stage per cycle, enabled by the
group valid of that stage. Its stages can be placed wherever the floorplan
needs them.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 26 10 16 26

   * - table
     - storage
     - count
     - size (um)
     - organization
   * - store-set ID table
     - ``fakeram7_256x32``, one copy per memory slot
     - 4
     - 8.36 x 42.0
     - 1,024 entries of 8 bits, four to a word
   * - slice predictor
     - ``fakeram7_256x32``, one copy per memory slot
     - 4
     - 8.36 x 42.0
     - 2,048 entries of 4 bits, eight to a word
   * - in-flight load table
     - ``fakeregfile_32x46``, bank = ``lsq_slot[1:0]``
     - 4
     - 6.08 x 16.8
     - 128 entries of 45 bits
   * - last-store table
     - flops
     -
     -
     - ``LFST_ENTRIES`` entries of 13 bits

The four copies of each SRAM table hold equal contents at every cycle
boundary. Lookups only read and training only writes, and the single port of
a copy serves one or the other in a cycle. The two input cycles of a training
update pay for this. Clearing needs no sweep, because each SRAM table has one
valid flop per word, shared by its copies. Gate-level runs start the SRAMs
with random contents. No word is read before it is written or masked, and
the read data of a cycle with the chip enable low is not used.

``LFST_ENTRIES`` moves the size most, at 13 flops an entry. We planned 128
and set it after the first synthesis to the value nearest 48,000 cells,
within the 64 to 128 that the Brayer-MSU block implementation specification
(section Function) accepts. The first synthesis gave 51,636 cells at 128 and
48,671 at 112, and ``LFST_ENTRIES`` is therefore 112 (run record synth-1).

Floorplan
=========

Outline
-------

Utilization is standard-cell area plus macro area over core area, on the scan
netlist at floorplan. The outline is a rectangle 1.5 times as tall as it is
wide, sized for 48% starting utilization.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - first estimate
     - first synthesis
   * - scan flops, about 6,000 at 0.36 um2
     - 2,190 um2
     - 7,225 flops
   * - other cells, about 40,000 at 0.09 um2
     - 3,600 um2
     - 41,482 cells
   * - standard-cell area, flops at scan size
     - about 6,000 um2
     - 6,603 um2
   * - macros, 8 x 351.1 um2 + 4 x 102.1 um2
     - 3,218 um2
     - 3,218 um2
   * - core area, (cells + macros) / 0.48
     - 19,204 um2
     - 20,467 um2
   * - core width, (area / 1.5) ^ 0.5
     - 113 um
     - 116.802 um
   * - core height, 1.5 x width
     - 170 um
     - 175.230 um

The first-synthesis column is the flow computation at ``LFST_ENTRIES`` 112
(48,719 cells in all, run record place-2). The outline was fixed to these
figures at RTL freeze and is set in ``flow/config.mk`` (``MSU_CORE_WIDTH``,
``MSU_CORE_HEIGHT``):

* core 116.802 x 175.230 um (2,163 sites by 649 rows), 20,467 um2
* die 118.962 x 177.390 um, with a core inset of 1.08 um on every side
* starting utilization 48.0% (6,603 um2 of cells with the flops at scan
  size and 3,218 um2 of macros), measured in runs place-2 and place-3

``flow/floorplan.tcl`` still reports the starting utilization, and the
floorplan check fails when it leaves 46% to 50% or when the core differs from
the frozen outline.

Placement
---------

Data flows from west to east. The pins of micro-op k are at one height on
both long edges, micro-op 0 at the north end, and its payload crosses
straight in a band of 170 / 8 = 21 um.

* The eight SRAMs stand in two rows, flush with the north and south core
  edges, in the western two thirds. Slots 0 and 1 are in the north row and
  slots 2 and 3 in the south row. The store-set ID copy of a slot (mirrored,
  pins east) faces its slice predictor copy (pins west) across a pin channel
  of about 8 um, which opens into the middle band. A pair is
  8.36 + 8 + 8.36 = 24.7 um wide, and two pairs with a gap between them take
  about 57 um of the 75 um.
* The middle band, 170 - 2 x 42 = 86 um tall, holds the dispatch register and
  slot select at the west, the last-store table, set match and credit guard
  in the centre, and result assembly and output registers towards the east.
* The four register-file banks sit in the north-east beside the report inputs
  and the training sequencer, pins facing the logic.
* The ring node, ring registers and crossings sit in the south-east beside
  the south pins.

Because the macros block M1 to M4, the payload of micro-ops 0, 1, 6 and 7
crosses the macro rows on M6. Over one row that is 2 x 80 = 160 wires against
about 525 free M6 tracks in 42 um.

Pins
----

Pins use M4 and M6 on the west and east edges, and M5 and M7 on the north and
south edges. No pin is placed on a reserved track.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 14 26

   * - side
     - ports
     - pins
     - edge used
     - free tracks on the pin layers
   * - west
     - ``core_clk``, ``core_rst_n``, ``disp_*``, ``rob_head``,
       ``squash_*``
     - 535
     - 170 um
     - 3,541 on M4, 2,125 on M6
   * - east
     - ``steer_valid``, ``steer_uop``
     - 641
     - 170 um
     - 3,541 on M4, 2,125 on M6
   * - north
     - ``rpt_*``, ``credit_return``
     - 288
     - about 38 um, north-east
     - 791 on M5, 475 on M7
   * - south
     - ``ring_*``, ``scan_*``
     - 87
     - about 38 um, south-east
     - 791 on M5, 475 on M7

The north side is the tightest, at 288 pins on 1,266 tracks. ``core_clk``
enters at the middle of the west edge and ``ring_clk`` on the south edge.

Clocking
========

The ``core_clk`` tree starts at a root buffer in the centre of the core, fed
from the west pin. Its trunk, from the root down to the last buffer level
above the leaves, is routed on M6 and M7 off the reserved tracks, and the
leaf nets on M2 to M5. The SRAM and register-file clock pins are leaves of the
same register tree, so that the macros see the same skew as the flops they
exchange data with. Skew within ``core_clk`` must stay under 80 ps.

Clock gates use ``ICGx1_ASAP7_75t_R`` behind ``msu_clock_gate``. One gate
serves each payload stage of the delay line, and one serves each group of
last-store entries. Each gate drives its registers directly, so that its
output is a leaf net and no short trunk net hangs below it.

* Before the tree is built, a gate with more than 16 registers, or with
  registers spread over more than 20 um of half perimeter, is cloned. Its
  registers are split by bisection of their locations, and each group beyond
  the first gets a clone of the gate at its centre, on the same clock, enable
  and test enable.
* After the tree is built, the buffers below each gate are removed, and the
  gate moves to the net above its leaf buffer, where it takes the place of a
  leaf buffer. Any latency balance for the branch is placed ahead of the
  clock pin of the gate.
* Each gate is sized by its register count (``ICGx2`` up to 4, ``ICGx4`` up
  to 8, ``ICGx5`` up to 16) to keep the clock slew at its registers under the
  sign-off limit of 60 ps at the typical corner. ``ICGx1`` gave 121 ps on 12
  registers in run eco-2.

Port registers are placed beside their pins to keep their clock arrival close
to the mean of the tree, as the sign-off requires of port paths.

The clock nets are detail-routed before the signals, each kind in a session
of its own (``MSU_CLOCK_FIRST=1``, the default; runs route-7 to route-9).
``MSU_CLOCK_FIRST=0`` gives the route of release 1.0, in one session.

* The trunk is routed alone, with M2 to M5 closed outside a window around
  each trunk pin (0.25 um beyond the pin and at most 0.45 um from its centre,
  0.1 um on M2), so that each connection rises to M6 at its pin. Routed
  alone without the windows, the router still joined nearby buffer pins on
  M2 to M4 and landed stacks away from their pins.
* The trunk takes the default spacing. The tree builder's double-spacing
  rule finds no legal M6 or M7 track beside a reserved track, nor in the
  bands under the M8 straps, where the supply stacks' pads lie one track from
  the free ones, so its root nets dropped below M6 there.
* The leaf nets are routed alone next, on their M2 to M5 guides, with the
  trunk held and M2 closed outside a window around each leaf pin (0.1 um
  beyond the pin), so that the leaves run on M3 to M5. Held fixed on M2
  without the windows, leaf wiring ran over the D and SI pins of the flops it
  clocks and over gate outputs, and left 30 signal violations that the
  router could not clear (route-8).
* The signals are routed next, with every clock net held as routed
  (as routing obstructions).
* Last, the router passes once more over the whole route with every wire
  real, the trunk nets without guides, since it keeps only plain spacing to
  an obstruction: route-9's first route had 132 end-of-line and corner
  findings between signals and clock nets at sign-off, and none after this
  step.

The ``ring_clk`` tree is local to the south-east and drives only the ring
node, the ring registers and the ring side of the crossings.

Power grid
==========

The standard-cell rails on M1 and M2 are strapped on M5, and a mesh on M8 and
M9 carries power to the block's supply pins on M9. M6 and M7 carry no straps,
only the via stacks between M5 and M8, which are placed off the reserved
tracks. The macros' M4 supply pins are joined by M5 straps over each macro.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch of a VDD and VSS pair (um)
   * - M5, core
     - 0.12
     - 5.44
   * - M5, over an SRAM
     - 0.12
     - 2.56
   * - M5, over a register file
     - 0.12
     - 0.64
   * - M8
     - 1.6
     - 5.12
   * - M9
     - 1.6
     - 10.88

Every pitch is a whole number of reserved-track steps (0.32 um), which puts
each stack on the same track between two reserved tracks. A stack is a
single cut on each of V5, V6 and V7 (about 28 ohm), because a wider array
would reach a reserved M6 track inside the 1.6 um M8 strap. pdngen places one
stack in every gap between reserved tracks along a core-grid strap, five to a
crossing, but only one per crossing in a macro grid. ``flow/post_pdn.tcl``
copies the rest. The register files need the dense straps because each draws
about 7 mA on 6.08 um in the workload, more than an SRAM (5 mA on 8.36 um).
M8 carries no signals, and its straps cost no routing.

Static IR drop must stay under 3% per rail at the typical corner, which is
21 mV of the 0.7 V supply. Drops add across levels, and the grid of the
block, from its M9 pins to the cells, must leave most of that budget to the
chip grid above it. We give the block 8 mV, and the chip grid from its bumps
to the block pins the other 13 mV.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - segment
     - budget (mV)
     - measured (mV)
   * - chip grid, bumps to the block's M9 pins
     - 13
     - not in this block
   * - block grid, M9 pins to the worst cell or macro pin
     - 8
     - 6.26 VDD, 6.55 VSS
   * - total per rail
     - 21
     -

The measured drop is an estimate, because it comes from the sign-off of run
route-3 on the routed block with the typical-only views of the macros. The
worst nodes are the clock buffers of two macros at the north edge, and both
rails stay inside the share of the block (0.89% and 0.94% of the supply). Run
eco-2 had read 8.2 mV on VDD at the same place, 0.2 mV over the share, and
run pdn-1 had estimated 7.5 mV on the eco-1 routing. The macros draw
8 x 3.49 + 4 x 4.94 = 47.7 mW of the 75.2 mW that run route-3 reported for
the workload.

Manufacturability rules
=======================

A flow script applies these rules at run time to a copy of the kit views
under ``build/``. The rules only tighten the kit.

* Every fifth track of M6 and M7, evenly spaced, is blocked for the wires and
  pins of the block and left to the core routes over the block.
* Clock trunks route on M6 and M7 and clock leaves on M2 to M5.
* Cells with six or more signal pins get one site of padding on each side,
  held through routing.
* Signals route no higher than M7, and M8 and M9 carry only power.

Timing budgets
==============

Cycle 3
-------

The loop is budgeted at the SS corner (0.63 V, 100 C) with the LVT scan flop
``SDFHx1_ASAP7_75t_L``. The setup and clock-to-Q figures are mid-table values
from the Liberty of the kit. The uncommon clock path is an estimate until the
tree is built.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - period
     - 1,250
   * - setup uncertainty
     - -38
   * - 5% OCV on about 150 ps of uncommon clock path, launch and capture
     - -15
   * - flop setup
     - -25
   * - left for the data path with 5% derate
     - 1,172
   * - data path before derate, 1,172 / 1.05
     - 1,116
   * - flop clock-to-Q
     - -65
   * - logic and wire of the loop
     - 1,051

A first estimate of the plain RVT chain (set-ID fanout, 128-way select, read
tree, set match, source choice, guard lookup, broadcast, write mux and reset
gate) came to 1,280 ps of data path, which misses by 164 ps. The loop as
planned removes the guard compare and the count update from the chain, and
uses LVT.

SRAM stages
-----------

The SRAM model gives 218 ps from clock to read data and 50 ps of setup and
hold on its inputs, typical only. Because the sign-off derates a
typical-only instance by 10%, we plan 240 ps of read delay into cycle 2 and
55 ps of setup out of cycle 1. Both leave more than 800 ps for logic. The
55 ps hold at every SRAM and register-file input needs hold buffers at the
fast corner, and we expect them on every address, data and enable pin. These
figures are estimates.

Port budgets
------------

The external delays are taken from the Brayer-MSU block implementation
specification (section Floorplan and interfaces) and count from the mean
clock arrival at the port registers. The internal budget is the period less
the setup uncertainty and the external delay.

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 16 18

   * - side
     - path
     - external (ps)
     - clock (ps)
     - internal (ps)
   * - west
     - input pin to dispatch and head registers
     - 500
     - 1,250
     - 712
   * - west
     - squash and ready registers to pins
     - 560
     - 1,250
     - 652
   * - east
     - output register to pins
     - 680
     - 1,250
     - 532
   * - north
     - input pin to report and credit registers
     - 625
     - 1,250
     - 587
   * - south
     - ring ports, both ways
     - 4,000
     - 10,000
     - 5,962

In functional mode the scan ports are held to the tightest side budgets
(625 ps in, 680 ps out). In shift mode every port has 4 ns on a 10 ns clock.
The east output is the tightest. After 5% derate and 65 ps of clock-to-Q it
leaves about 440 ps for the output buffer and the wire, and the output
registers are therefore placed within a few micrometres of the east edge.

Crossings
---------

The configuration bundle and the counter snapshot are held stable from the
request until the receiving side has captured them, and the request and
acknowledge pass two-flop synchronizers. Their data paths are therefore
constrained by ``set_max_delay`` of one core period (1.25 ns) with
``set_false_path -hold``, and the constraints give the reason for each.

Vt plan
=======

* RVT for most logic, and for hold buffers.
* LVT for the cycle-3 cone and for the flops.
* SLVT only where placed timing needs it, at most 25% of the cells.

After the detailed route, the extracted cycle-3 loop missed setup by 36.2 ps
(run record route-1), about 42 ps more than the global-route estimate. The
ECO stage (``flow/eco.tcl``) repairs this on the routed database. Each logic
cell on a path under a 10 ps margin is swapped to its SLVT flavour. The SLVT
cell has the same footprint and pins, and no wire or cell moves. Registers
and clock drivers keep their flavour. In run eco-1 this swapped 54 cells and
gave +16.2 ps, with 10.0% SLVT in all.

Repair margins
==============

The repair steps of the flow aim under the limits by margins taken from
routed runs, because their parasitics are estimates.

* Setup repair keeps 50 ps of margin and hold repair 15 ps. In run record
  route-1 the high-fanout nets of the cycle-3 loop came out 30 to 37% more
  resistive after detailed routing than on the global routes, and setup fell
  by up to 45.5 ps, while hold moved by at most 14 ps.
* Slew repair aims 20% under the limits at placement and 35% at global
  route. In route-5 the far pins of one 85-load net reached 335 ps at FF
  once routed, 1.46 times their slew on the global routes (229 ps). A 20%
  margin allows a ratio of 1.25 and 35% allows 1.54.
* Repair at placement splits every net of more than 64 loads, which takes
  in the two nets that missed in route-5 (80 and 85 loads) and leaves the
  53-load nets of the cycle-3 loop whole.

With these margins the worst signal slew of the release build is 282 ps at
SS and 275 ps at FF, against 320 ps (run record release-1.0).

Scan
====

The design uses full scan. Every flop is the scan flop ``SDFH`` (x1 to x4).
Its only output is QN, and the shift data of a chain therefore alternates in
polarity from stage to stage. The platform marks ``SDF*`` and ``ICG*`` as
don't-use, and the flow lifts that for ``SDFH`` and ``ICGx1`` only.

* There are eight chains on ``core_clk`` (``scan_in[7:0]`` to
  ``scan_out[7:0]``) and one on ``ring_clk`` (``scan_in[8]`` to
  ``scan_out[8]``), and no chain crosses a clock domain.
* The chains are stitched after global placement, in placement order, and
  balanced to about 880 flops each on ``core_clk``. Once the clock tree is
  built, each chain is stitched again so that the flops of one leaf net
  follow one another, because a link between two leaf nets sees their skew.
  Each link that still joins two leaf nets gets a delay cell (``HB4xp67``)
  at once. The only hold miss of run eco-2 was such a link, which lost
  14.8 ps from global route to the extracted layout. The chain report that
  the scan shift check reads is written again with the new order.
* Each ``scan_in`` and ``scan_out`` port has a buffer at its pin. The port
  buffering of the flow adds none, because the RTL ties ``scan_out`` low and
  reads no ``scan_in``.
* Every clock gate takes ``scan_en`` on its test enable, so that all gated
  clocks run during shift.
* In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. One load of
  the longest chain takes 878 x 10 ns = 8.8 us.
* The macros are not in the chains.

Flow stages
===========

``make layout`` runs the stages synth, floorplan, place, cts, grt, route,
final and eco in order, each from the database saved by the stage before. A
stage is keyed on the content of its inputs, not on file dates. A fresh
checkout with a kept ``build/`` therefore reruns only the stages whose inputs
changed and the stages after them. ``flow/stage_key.py`` computes a SHA-256
key for each stage from the following.

* The content of its input files. These include the hook scripts named by
  the variables of the stage in ``flow/config.mk`` and every file that they
  source.
* Its command line, with the paths of the checkout, the work folder and ORFS
  written as variable names, so a checkout in another folder keeps its keys.
* The key of the stage before.
* For synth, at the head of the chain, also the RTL, the constraints and the
  file they source, ``flow/config.mk``, the ORFS makefile and scripts, the
  platform configuration, the macro views and the OpenROAD and Yosys
  versions. The final stage adds the KLayout version.

A stage runs when its key differs from the one stored in ``build/flow/keys``
or when one of its results is missing. Otherwise it prints one line saying
that it is up to date. The key is stored only after the stage succeeds. A
stage that runs first removes the keys of all later stages, because a rerun
can give another database from the same inputs. A missing input stops the
stage with an error.

Any change to ``flow/config.mk`` reruns the whole flow. Edits to
``flow/flow.mk`` outside the stage commands, such as a new check target,
rerun nothing. ``make -n layout`` lists the stages that would run and their
commands. To rerun a stage whatever its key, we delete its key file.
``make stage-key-cases`` checks the keys with a stand-in for ORFS, and CI runs
it first.

Verification
============

The specification (Brayer-MSU interface) and the reference model come
before the RTL. The reference model (``model/msu_model.sv``) is a
cycle-based SystemVerilog model of the specification. The testbench runs it
beside the design, and it gives the expected outputs and the workload
figures. The self-checking testbench is written from the specification,
independently of the RTL. Its runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - content
   * - ``credit_exhaustion``
     - all clusters at 7 credits with every micro-op hinted to one cluster,
       and credits withheld until the input stops
   * - ``core_reset``
     - ``core_rst_n`` alone in mid-traffic, with a group offered and a report
       presented in the first cycle after reset
   * - ``ring_reset``
     - ``ring_rst_n`` alone in mid-traffic, and a seed written in mid-traffic
   * - ``squash_refetch``
     - squash and refetch through a set whose store was squashed, and reports
       one cycle apart with the younger second. The testbench's clusters
       discard the flushed groups and return their credits at up to seven a
       cycle.
   * - ``training``
     - slot reuse with a delayed report, set merge with a store in flight,
       more new sets than ``LFST_ENTRIES``, and a store held at the ROB head
   * - ``workload``
     - sustained workload with a periodic clear. It prints
       ``FIGURE workload_cycles``, ``FIGURE workload_groups`` and
       ``FIGURE workload_updates`` for the throughput goal, and gives the
       activity for power.
   * - ``ring``
     - the testbench's ring model loops the unit's ring output back to its
       input as the next unit's, so one frame passes the unit as two
       neighbours in a chain

The testbench holds one instance of the design and does not simulate a chain
of two real units. The ``ring`` run stands in for it.

Two Murphi models, run by ``make model`` with rumur outside CI, come before
the RTL of training and steering. Each runs at the smallest sizes at which
requests collide, and checks ownership, data, order and deadlock.

* ``messages`` covers the reports from the slices, the update queue, the
  squash merge, ownership of in-flight entries, and both crossings across
  either reset.
* ``pipeline`` runs the lookup stages cycle by cycle with all tables, the
  training bubbles, last-store writes and invalidations, the age check, and
  the credit counts with the guard and input gate.

Their findings, and the decisions that they force, go into the Brayer-MSU
interface, and each counterexample becomes a testbench case. A model that
runs past five minutes is cut down, and its notes (Protocol models) say what
it leaves out.

The sign-off command runs the following checks of function.

* Every testbench run on the RTL, and on the synthesized and final netlists
  from three random starts and from all ones.
* Mutants, from the first landing whose testbench passes.
* Line and branch coverage, from RTL freeze on.
* Equivalence and the crossing check.

Our scripts add the following.

* A scan shift simulation through every chain.
* A short four-state simulation in which no control output is unknown after
  reset.
* The elaboration check on ``CLUSTER_CREDITS``, seen to fail once with 32.
* A check of each target that the sign-off command does not measure.

Hierarchy
=========

The design is one flat level. There is no hardened sub-block, so there is no
flat-timing script across a hierarchy, and the IR-drop limit is not shared
between levels.
