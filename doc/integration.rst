=================
Integration notes
=================

``brayer_msu`` is the dependence-predicted memory steering unit of the core.
In each ``core_clk`` cycle (800 MHz, or 900 MHz in the faster speed grade) it can take a group of eight micro-ops
from rename on its west edge, and it sends the steered group out of its east
edge five cycles later. Slice reports and credit returns enter on the north
edge. The register ring (``ring_clk``, 100 MHz) and the scan ports use the
south edge. The block is one flat level in the ASAP7 kit with twelve macros,
eight ``fakeram7_256x32`` and four ``fakeregfile_32x46``.

These notes are for the core team that places the block, routes over it,
times it and feeds its supply. The behaviour at the ports is in the interface
specification (Brayer-MSU interface), and the floorplan, grid and budgets
are in the Brayer-MSU design plan.

Views
=====

``make handoff`` writes the views into ``build/handoff`` from the final
database and GDS of the ECO stage (``build/flow/eco/results/6_final.odb`` and
``6_final.gds``). All views come from the same database, and the netlist,
parasitics, constraints and timing models therefore agree instance for
instance.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - file
     - contents
     - made by
   * - ``brayer_msu.gds``
     - layout of the block
     - the final stage of the flow, copied unchanged
   * - ``brayer_msu.lef``
     - abstract with the outline, the signal pins, ``VDD`` and ``VSS`` on M9,
       and obstructions (see `Abstract`_)
     - ``write_abstract_lef -bloat_occupied_layers`` in OpenROAD, then
       ``flow/handoff.tcl`` opens the reserved M6 and M7 tracks and removes
       the M9 obstruction
   * - ``brayer_msu.v``
     - final netlist without the physical-only cells (fill, decap and tap)
     - ``write_verilog -remove_cells``
   * - ``brayer_msu_pins.csv``
     - pin order, one line for each signal pin with its name, direction,
       edge, layer and pin centre in um
     - ``flow/handoff.tcl`` from the pins in the database
   * - ``brayer_msu_slow.spef``, ``brayer_msu_fast.spef``
     - extracted parasitics of the routed block
     - ``extract_parasitics`` with the extraction rules of the kit
       (``rcx_patterns.rules``)
   * - ``brayer_msu_func.sdc``, ``brayer_msu_shift.sdc``
     - constraints of the modes ``func`` and ``shift``, written out whole
     - ``write_sdc`` after ``constraints/brayer_msu.sdc`` is read in that
       mode at the build's grade (``MSU_GRADE``, 900); reading
       ``constraints/brayer_msu.sdc`` with ``MSU_GRADE=800`` gives the
       800 MHz grade
   * - ``brayer_msu_slow.lib``, ``brayer_msu_fast.lib``
     - timing models of mode ``func`` at SS and FF (libraries
       ``brayer_msu_slow`` and ``brayer_msu_fast``)
     - ``write_timing_model``, one corner in each session

The target runs four OpenROAD sessions one after another on four threads. The
first writes the abstract, netlist, pin order, SPEF and func SDC. The other
three write the shift SDC and the timing model of each corner. Points to note
when the views are used:

- Because the extraction rules of the kit hold one model, the two SPEF
  files are the same and the corners differ only in their cell libraries.
  The target refuses a database without detailed routes.
- Each SDC is read at the slow corner after the extracted parasitics, with
  propagated clocks. Each port delay then refers to the register clock pin
  nearest the mean clock arrival of this layout (``-reference_pin``). The
  written files therefore need nothing else, and they hold only for this
  netlist. The source SDC, by contrast, selects its mode from
  ``SIGNOFF_MODE`` and takes the mean arrival from ``sdc.tcl`` of the
  sign-off tool.
- Each corner is modelled in a session that loads only the cell libraries of
  that corner. With both corners loaded, the fast model took the slow
  clock-to-output delays (529 ps in place of 301 ps on ``disp_ready`` on the
  grt-2 database) and would hide hold violations at the level of the core.
- The timing models are written with ``MSU_SDC_VIEW=abstract``, which leaves
  out ``set_driving_cell``, because ``write_timing_model`` adds the delay of
  the driver to each arc, the clock insertion included. The drivers of the
  core take its place. The models have propagated clocks and the derates of
  the SDC, and list ``VDD`` and ``VSS`` as pins without arcs.
- The SRAM and register-file macros have a single typical Liberty view, which
  serves both corners with a 10% derate in place of 5%. The figures that
  rest on it, timing through the macros, power and IR drop among them, are
  estimates.

The target fails if a view is missing or empty, if the pin order and the
abstract disagree on the number of signal pins, or if a timing model has a
pin count other than that of the abstract. The abstract and both timing
models list 1,553 pins, which are the 1,551 signal pins and ``VDD`` and
``VSS``.
``MSU_HANDOFF_ODB``, ``MSU_HANDOFF_GDS`` and ``MSU_HANDOFF_DIR`` select other
inputs and another output folder. ``MSU_HANDOFF_PARASITICS=estimate`` writes
the SPEF from global-route estimates for a look at the views before detailed
routing, and such views are not for hand-off.

Each text view starts with a comment line that names the run
(``MSU_RUN_NAME``) and the commit that made it. ``make handoff`` also writes
``brayer_msu_manifest.txt`` with the run, the commit, the source database and
the SHA-256 sum of each view, the GDS included.

``make handoff-check`` (``checks/check_handoff.py``) reads the views back as
the core team's tools will. It holds the abstract to the pin order (layer,
side, direction and place of every signal pin) and to the GDS (every pin
drawn on its layer's pin purpose and labelled, supply pins on M9), reads each
timing model with the abstract in OpenROAD, and reads the netlist with each
SPEF and SDC in OpenSTA. A read-back passes with no warning, and in func mode
with no unconstrained endpoint. In shift mode OpenSTA leaves the registers
behind the clock gates untimed, because an ICG with its test enable held at 1
passes no rising edge, so the check only prints their count there. Sign-off
times them. ``make handoff-check-cases`` spoils a copy of the views with a
moved pin, a lost GDS label or a constraint on a missing port, each of which
must fail the check. The moved pin and the stray constraint were seen to
fail it on views written from the global-route database of route-3, and the
lost label on views written from its final database before the ECO. On those
views (``make handoff MSU_RUN_NAME=route-3-before-eco``) all 12 items pass,
and the read-back gives setup +40.3 ps and hold +32.4 ps at SS and -3.6 ps at
FF, as sign-off's slack check does on that database. The check prints the
count of drivers without parasitics in the SPEF and does not judge it. On
the release-1.3 views each read-back reports 240, and none of them has a
wire (``report_parasitic_annotation -report_unannotated`` in OpenROAD on the
database that the views were written from, with the slow SPEF handed over,
which is byte for byte the fast one; each driver's net then looked up in
that database):

- 148 are the outputs of the dummy loads that the tree builder adds
  (``clkload*``: 137 inverters, 10 ``CKINVDC`` clock inverters and one
  ``BUFx12``), which connect to no net.
- 92 are read-data outputs of the register files, bits 23 to 45 of each of
  the four banks, whose nets have no load and no wire. The training
  sequencer (``rtl/msu_train_sequencer.sv``) reads only the load tag and the
  PC field of an in-flight entry, so the prediction fields that result
  assembly writes there are never read.

The views handed over now come from the release build, release-1.3: the
database of ``make signoff`` from an empty build in a clean clone (ECO of
commit 6c2e8c7), which signed off at both grades (``SIGNOFF PASS``, with
``--release`` too). ``make handoff MSU_RUN_NAME=release-1.3`` wrote them,
with the func SDC of the 900 MHz grade. ``make handoff-check`` passes all 12
items on them, and the read-back gives setup +16.9 ps and hold +33.8 ps at
SS and hold +9.8 ps at FF at 900 MHz (sign-off: +16.9, +33.8 and +9.3 ps). The manifest leaves ``runs/signoff.csv`` out of its test
for uncommitted changes, because the sign-off run of ``make signoff`` writes
that file before the views are made.

Outline, pins and abstract
==========================

Outline
-------

The outline is fixed since RTL freeze. The die is 118.962 by 177.390 um, and
the core is 116.802 by 175.230 um with an inset of 1.08 um on each side.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 30 8 10 42

   * - side
     - ports
     - pins
     - layers
     - placement
   * - west
     - ``core_clk``, ``core_rst_n``, ``disp_valid``, ``disp_ready``,
       ``disp_uop``, ``rob_head``, ``squash_valid``, ``squash_tag``
     - 535
     - M4, M6
     - ``disp_uop`` in eight bands of about 20.7 um, micro-op 0 at the north
       end. A control band of 8 um between micro-ops 3 and 4 holds the other
       ports, ``core_clk`` on M6.
   * - east
     - ``steer_valid``, ``steer_uop``
     - 641
     - M4, M6
     - ``steer_uop`` in the same bands, bit i of micro-op k at the height of
       ``disp_uop`` bit i of micro-op k. ``steer_valid`` on M4 in the control
       band.
   * - north
     - ``rpt_valid``, ``rpt_data``, ``credit_return``
     - 288
     - M5, M7
     - grouped by slice from 45% to 95% of the die width
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``ring_clk``, ``ring_rst_n``,
       ``ring_in_*``, ``ring_out_*``
     - 87
     - M5, M7
     - ``scan_in[k]`` (M5) and ``scan_out[k]`` (M7) for k = 0 to 7 at a
       quarter and three quarters of the k-th eighth of the width,
       ``scan_en`` (M5) near the middle. ``ring_clk`` (M7), ``ring_rst_n``,
       ``scan_in[8]``, ``ring_in_*``, ``ring_out_*`` and ``scan_out[8]`` in
       that order from 68% to 95% of the width.

Within a micro-op band the bits alternate between M4 (even bits) and M6 (odd
bits). On the north and south edges the pins alternate between M5 and M7.
Each pin is 0.2 um deep and one wire wide. It stands on a free track, with
at least one track to its neighbour on the same layer, and no pin stands on
a reserved track.

The pin order (``brayer_msu_pins.csv``) is sorted by edge (west, east, north,
south), then from south to north on the west and east edges and from west to
east on the north and south edges. The edge of a pin is the die edge nearest
its centre.

Abstract
--------

- The signal pins stand on their side and layer as above, and ``VDD`` and
  ``VSS`` on M9.
- All layers that the block uses, M1 to M8, are obstructed over the whole
  outline, not only over the wiring of the block.
- On M6 and M7 a channel 0.096 um wide (one wire and its spacing to either
  side) stays open along each reserved track.
- M9 holds only the supply pins and has no obstruction.

Tracks over the block
---------------------

Every fifth track of M6 and M7 on the kit's 0.064 um grid (track indices 4,
9, 14 and so on) is reserved across the whole die for the routes of the core
over the block. The block keeps its signal and clock wiring, its pins and its
supply via stacks off these tracks.

.. list-table::
   :header-rows: 1
   :widths: 10 24 18 14 12 22

   * - layer
     - direction
     - reserved tracks
     - of tracks
     - pitch (um)
     - first track (um)
   * - M6
     - horizontal, west to east
     - 554
     - 2,772
     - 0.32
     - 0.272 above the south die edge
   * - M7
     - vertical, south to north
     - 371
     - 1,859
     - 0.32
     - 0.272 east of the west die edge

The floorplan log prints the counts (``Reserved 554 of 2772 M6 tracks``) and
the hand-off prints them again (``Abstract: M6 open over 554 reserved
tracks``).

Clocks and port budgets
=======================

.. list-table::
   :header-rows: 1
   :widths: 12 24 12 12 40

   * - clock
     - pin
     - func (ps)
     - shift (ps)
     - tree
   * - ``core_clk``
     - middle of the west edge, M6
     - 1,250 at 800 MHz, 1,111 at 900 MHz
     - 10,000
     - root buffer in the centre of the core, trunk on M6 and M7 off the
       reserved tracks, leaves on M2 to M5. The macros are leaves of the
       register tree. Skew must stay under 80 ps.
   * - ``ring_clk``
     - south edge, in the south-east, M7
     - 10,000
     - 10,000
     - local to the south-east, driving the ring node, the ring registers
       and the ring side of the crossings

The two clocks are asynchronous. The SDC sets an uncertainty of 38 ps for
setup and 8 ps for hold, and derates cells and nets by 5% early and late
(10% on the macros). In the modes func and shift its only exceptions are
the crossings between the clocks. They are bounded by ``set_max_delay
-ignore_clock_latency`` at one core period of the grade (1250 or 1111 ps)
and have ``set_false_path -hold``, both in both directions. The
configuration bundle and the counter snapshot are held stable under a
request and acknowledge handshake while the other side captures them.

The insertion delay of ``core_clk`` from its pin to the port registers is
312.9 ps on average at the slow corner, 228.4 ps at the typical and
180.8 ps at the fast one. Every one of the 2,504 port registers is clocked
within 20.7 ps of that mean at the slow corner, and the farthest
(``u_dispatch.group[430]``) 20.7 ps before it; at the typical and fast
corners the spread is 13.8 and 10.2 ps (sign-off's clock check of
release-1.3, ``make signoff``, at both grades). The timing models carry
the clock tree as the ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs of the ``core_clk`` pin: 253.5 and 311.1 ps (rise) in the slow model of
release-1.3 and 151.7 and 187.6 ps in the fast one. The models are written
without a driving cell on the clock port, which sign-off's figures above
include. The layout check (``checks/check_layout.py``, skew)
prints the mean, earliest and latest register arrival at the slow corner.

The external delays below count from the mean clock arrival at the port
registers of the block, not from the clock pin. They are the budgets of the
Brayer-MSU block implementation specification (Floorplan and interfaces),
as set in ``constraints/brayer_msu.sdc``. The minimum delay is 0 on all
ports. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 10 fF,
except in the timing models, which have no driving cell.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 8 14 14

   * - side
     - ports
     - clock
     - dir
     - func (ps)
     - shift (ps)
   * - west
     - ``disp_valid``, ``disp_uop``, ``rob_head``, ``core_rst_n``
     - core_clk
     - in
     - 500
     - 4,000
   * - west
     - ``disp_ready``, ``squash_valid``, ``squash_tag``
     - core_clk
     - out
     - 560
     - 4,000
   * - east
     - ``steer_valid``, ``steer_uop``
     - core_clk
     - out
     - 680
     - 4,000
   * - north
     - ``rpt_valid``, ``rpt_data``, ``credit_return``
     - core_clk
     - in
     - 625
     - 4,000
   * - south
     - ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``
     - ring_clk
     - in
     - 4,000
     - 4,000
   * - south
     - ``ring_out_valid``, ``ring_out_data``
     - ring_clk
     - out
     - 4,000
     - 4,000
   * - south
     - ``scan_in[7:0]``
     - core_clk
     - in
     - 625
     - 4,000
   * - south
     - ``scan_out[7:0]``
     - core_clk
     - out
     - 680
     - 4,000
   * - south
     - ``scan_in[8]``
     - ring_clk
     - in
     - 625
     - 4,000
   * - south
     - ``scan_out[8]``
     - ring_clk
     - out
     - 680
     - 4,000
   * - south
     - ``scan_en``
     - both
     - in
     - 625, held at 0
     - 4,000, held at 1

The output registers sit within a few micrometres of the east edge, because
the east output has the tightest budget. Every port meets its budget in mode
func at both grades. ``make port-slacks`` reads the worst input and output
paths in OpenSTA on the hand-off netlist, SPEF and func SDC, with the
constraints read at each grade (release-1.3 views):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - path
     - 800 MHz (ps)
     - 900 MHz (ps)
     - worst port and register
   * - input, setup at SS
     - +156.0
     - +17.0
     - ``rob_head[4]`` to ``u_last_store_table.live[51]``
   * - output, setup at SS
     - +346.3
     - +207.3
     - ``u_result.steer_uop[229]`` to ``steer_uop[229]``
   * - input, hold at FF
     - +9.3
     - +9.3
     - ``rpt_valid[7]`` to ``u_training.u_report_capture.violation[7]``
   * - output, hold at FF
     - +42.3
     - +42.3
     - ``u_result.steer_uop[498]`` to ``steer_uop[498]``

The worst setup path of the block at 900 MHz is the ``rob_head`` input into
the last-store table's live bits, which compare each entry's tag with the
next ROB head. Its margin of 17.0 ps rests on the 500 ps input budget of the
west edge, so ``rob_head`` must arrive within that budget at 900 MHz too.

Resets and obligations of the environment
=========================================

Both resets are active low and synchronous to their own clock, and act at
each edge at which they are sampled low, so one such edge is enough. Because
they are timed as inputs of their clock domain (see the table above), the
core must deliver each one synchronized to its clock. Either domain can be
reset while the other runs, and the interface specification requires no order
between the two. ``core_rst_n`` must be asserted together with the reset of
the clusters, so that no cluster holds micro-ops or owes credits across a
core reset. The details are in the interface specification
(Brayer-MSU interface, Resets).

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - what the block does
     - ports
   * - ``core_rst_n``
     - Empties the pipeline (groups in it never leave), sets the credit
       counts to ``CLUSTER_CREDITS`` (64), empties the update queue,
       clears the valid state of the tables, sets the four counters to 0
       and the core copy of the configuration to the register defaults.
       The ring values then arrive within 16 ``ring_clk`` cycles.
     - Core inputs are ignored, and ``disp_ready``, ``squash_valid`` and
       ``steer_valid`` are 0 from the first reset edge on. Reports and
       credits presented at the first edge at which the reset is sampled
       high are taken, and ``disp_ready`` is 1 in the cycle after it. The
       ring ports are unaffected.
   * - ``ring_rst_n``
     - Sets the ring registers to their defaults, clears
       ``ring_out_valid``, sets the counter snapshot to 0 and returns the
       ring side of both handshakes to idle. Frames in the ring register
       are lost. The core side keeps its configuration until the defaults
       arrive within 16 ``ring_clk`` cycles.
     - Ring inputs are ignored and ``ring_out_valid`` is 0 from the first
       reset edge on. A frame presented at the first edge at which the
       reset is sampled high is taken. The core ports are unaffected.

The environment must also meet the following (Brayer-MSU interface,
Obligations of the environment).

- Each cluster returns one credit for every micro-op that the block sent to
  it, discarded and flushed ones included. ``credit_return[3k+2:3k]``
  carries 0 to 7 credits of cluster k a cycle, and any excess over seven is
  carried into later cycles (Brayer-MSU interface, Formats, Credit return).
- The block has no flush input, so groups in its pipeline at a squash still
  leave east. The receivers discard the micro-ops of groups dispatched before
  the squash.
- The ROB ignores a ``squash_tag`` outside its current head-to-tail range,
  because a later request may name a micro-op that an earlier one has
  already squashed (Brayer-MSU interface, Training, Squash merge).
- The request for a report taken at edge r is on ``squash_valid`` in the
  cycle after edge r+1. The ROB does not retire a reported load until the
  request that covers it has been taken.
- Rename puts at most four loads or stores in one group and allocates
  load-queue slots in order, modulo 128.
- A slice reports only loads that this block sent, with their ``lsq_slot``
  and ``rob_tag`` as dispatched.
- The predicted store tag is a hint. The receivers use it only to schedule
  and forward speculatively, and verify the forwarded values
  (Brayer-MSU interface, Result stage, Forward hint).
- Each unit on the ring decrements ``hop`` once, modulo 128, whether it
  answered the frame or not, and an answered frame leaves with ``hop`` 127.
  A chain holds at most 96 units. The ring controller addresses unit k,
  counted from 0 at its output, with ``hop`` k, and from a chain of N units
  the frame comes back with ``hop`` (k - N) mod 128 (Brayer-MSU interface,
  Register ring, Frame handling).
- ``scan_en`` is 0 in functional operation.
- ``core_clk`` and ``ring_clk`` run continuously in functional operation.

Scan
====

Scan is full. Every flop is the scan flop ``SDFH`` (x1 to x4), whose only
output is QN, so every stage inverts. A chain of odd length has an inverter
ahead of ``scan_out``, so each chain passes its input unchanged after its
length in shift cycles. The macros are not in the chains. The lengths below
are those of release-1.3, where ``make scan-shift`` passed all nine chains.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 16 32

   * - chain
     - clock
     - flops
     - inverter
     - ports
   * - 0 to 3, and 6
     - core_clk
     - 892 each
     - no
     - ``scan_in[k]``, ``scan_out[k]``
   * - 4 and 5
     - core_clk
     - 893 each
     - yes
     - ``scan_in[k]``, ``scan_out[k]``
   * - 7
     - core_clk
     - 887
     - yes
     - ``scan_in[k]``, ``scan_out[k]``
   * - 8
     - ring_clk
     - 207
     - yes
     - ``scan_in[8]``, ``scan_out[8]``

- No chain crosses a clock domain.
- Each ``scan_in`` and ``scan_out`` port has its own buffer at its pin.
- The clock gates take ``scan_en`` on their test enable, and all gated
  clocks therefore run during shift.
- In shift mode ``scan_en`` is held at 1 and both clocks run at 100 MHz,
  with 4 ns of external delay on all ports. One load of the longest chain
  takes 893 cycles, or 8.93 us.
- In func mode ``scan_en`` is held at 0, and the scan ports have the
  tightest side budgets (625 ps in, 680 ps out).
- The chains are stitched after global placement and stitched again by
  leaf net once the clock tree is built. The chain report in
  ``build/flow/objects/scan_chains.txt`` gives the order, and the scan shift
  check (``make scan-shift``) shifts through all nine chains on the netlist.

Power
=====

``VDD`` and ``VSS`` are pins on M9, vertical straps 1.6 um wide with a
VDD and VSS pair at a pitch of 10.88 um. Below them the grid has an M8
mesh, M5 straps and M1 and M2 rails. M6 and M7 carry no straps, only
single-cut via stacks between M5 and M8, which stand off the reserved
tracks.

Static IR drop must stay under 3% per rail at the typical corner, which is
21 mV of the 0.7 V supply. Because the drops of the block grid and the
chip grid add, the block takes 8 mV of the budget and leaves 13 mV to the
grid of the chip from its bumps to the M9 pins of the block (Brayer-MSU design plan, Power
grid). Sign-off measures the drop of the block with the supply fed at its M9
pins.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - segment
     - budget (mV)
     - grade
     - VDD
     - VSS
   * - chip grid, bumps to the M9 pins of the block
     - 13
     - both
     - not in this block
     - not in this block
   * - block grid, M9 pins to the worst cell or macro pin
     - 8
     - 800 MHz
     - 6.79 (0.97%)
     - 6.78 (0.97%)
   * - block grid, M9 pins to the worst cell or macro pin
     - 8
     - 900 MHz
     - 7.64 (1.09%)
     - 7.62 (1.09%)
   * - total per rail
     - 21
     -
     -
     -

The drops are those of release-1.3's ``signoff run --release`` at each
grade; both are within the block's 8 mV share. The power of the block at
the typical corner is 68.2 mW at 800 MHz (47.7 mW in the macros, 7.6 mW in
the clock network) and 74.5 mW at 900 MHz (51.9 mW and 8.4 mW), from the
same runs.
Sign-off takes its activity from the ``workload`` run of the testbench at
the grade's period (``power.workload`` in ``signoff/grade_800.toml`` and
``signoff/grade_900.toml``). In that run rename offers a group
in each cycle with 95% of the micro-ops valid, 30% of them loads and 20%
stores. The slices report about 60 times in a thousand cycles, 10% of them
misforwards, the clusters return credits after 3 to 5 cycles, and the
periodic clear runs once in 256 cycles. Like the drop, the power figure is
an estimate.

Known limits and open items
===========================

``signoff`` passes on the release database at both grades (``SIGNOFF
PASS``, ``--release`` at both grades, release-1.3), so the block is signed
off at 800 MHz and at 900 MHz; the own checks of that build and what ran of
them are in the run record (``runs/release-1.3.rst``). ``signoff/pending``
lists nothing. The items below remain as limits.

- The clock trunk runs on M6 and M7 and the leaves on M2 to M5 (0 leaf
  shapes above M5, 0 trunk pieces below M6 over 1 um, release-1.3), the
  nets that feed clock gates counted as trunk. No wire of the block lies on
  a reserved track, and the skew target holds (52.2 ps by the project's
  check, 54.9 ps by sign-off).
- Setup at 900 MHz has +16.9 ps at SS and hold +9.3 ps at FF (release-1.3).
  Flat timing at the level of the core may read a few picoseconds less.
- Timing through the macros, power and IR drop rest on typical-only macro
  views and are estimates.
- The sign-off DRC deck ran on 44 of the die's 216 windows, and the open
  channels of the abstract over the reserved tracks have not been tried by a
  router at the level of the core.
- Each SPEF read-back reports drivers without parasitics; none has a wire
  (tree dummy loads and unread register-file outputs, counted in Views).
  Bits 23 to 45 of each in-flight entry (predicted store tag and valid,
  store-set ID and valid, cluster, forward hint) are written and never read.
  The RTL is left as the plan laid it out.
