# Brayer-MSU

Brayer-MSU is the dependence-predicted memory steering unit of a clustered
out-of-order core. Every cycle (1.25 ns, or 1.111 ns in the 900 MHz grade) it takes a group of eight micro-ops from
rename, predicts for each load the store it depends on with a store-set
predictor, and sends the group to the eight execution clusters with a cluster,
a predicted store tag and a forward hint for every micro-op. Violation and
misforward reports from the eight load-store slices train its tables. The block
is one flat level, `brayer_msu`, in the ASAP7 kit at 800 MHz with a 900 MHz speed grade, with twelve
macros: eight `fakeram7_256x32` (store-set ID table and slice predictor, four
copies each) and four `fakeregfile_32x46` (in-flight load table).

<img src="runs/release-1.3.png" width="240" alt="brayer_msu routed, release 1.3">

*The routed block of release 1.3 (its database before the ECO's one slew
buffer), drawn for reading: macros in grey, M6 and M7 wiring in blue, the
clock trunk in red. SRAM pairs stand along the north and south edges, the
in-flight load table in the north-east.*

## Status

**Release 1.3: signed off at 800 MHz and at 900 MHz on one layout**
(sign-off runs; the own checks are listed below with what ran). It mends
two faults of release 1.2 and has a new layout, built from an empty
`build/` ([runs/release-1.3.rst](runs/release-1.3.rst)).

- RTL (af04bff): a seed change at the RD edge of a training update made
  WR pick entries with the new seed in words read with the old one, so a
  trained pair could look new, take a set ID and run a second pass. The
  sequencer keeps the RD cycle's indexes for WR. `tb/msu_seed_rd_tb.sv`
  (an extra bench of `signoff`) fails on the old sequencer and passes.
- Clock classes (ea4b980): a clock net that feeds a clock gate's clock pin
  is trunk, routed on M6 and M7, and the layout check holds it there.
  Release 1.2 routed and checked these nets as leaves; on its build 364
  nets change class, with 2,213 um of wire below M6
  ([runs/route-11.rst](runs/route-11.rst)).
- Route (438c8b0): the signal and leaf steps hold the clock wiring as
  obstructions that reach beyond each shape's line ends on M3 to M7, so
  that signals keep the end-of-line distance to the trunk's via stacks
  (route-11 stopped with 210 such findings; [runs/route-12.rst](runs/route-12.rst)).
- ECO (0ee140f, 6c2e8c7): a net whose loads stay over 300 ps of slew after
  its driver's flavour swap gets a buffer at its far loads, routed on the
  routed database. The first sign-off of this layout had failed on 0.323 ns
  at three clock gates' test-enable pins.
- The release build: `make signoff` in a clean clone with an empty
  `build/`, made at 6c16fd5; 438c8b0 was pulled before the route stage
  (stages before it do not read the changed file) and the ECO stage ran
  again at 6c2e8c7. `signoff` gives **SIGNOFF PASS** at both grades in
  `make signoff` (28 checks each), and `signoff run --release` gives
  SIGNOFF PASS at both too (29 checks each). Setup at SS is +155.9 ps at 800 MHz and +16.9 ps at
  900 MHz, hold +9.3 ps at FF.
- Own checks on this build: layout 10 of 10 (704 trunk nets, 0 trunk
  pieces below M6 over 1.0 um, 0 leaf shapes above M5, skew 52.2 ps) and
  its spoiled cases, gate_feed_on_m4 included; floorplan 70 of 70; scan
  shift 9 of 9 chains; four-state reset 9 of 9; hand-off views 12 of 12;
  the open-pin and repair-guard cases; and each check's spoiled cases fail
  as they must. These ran as separate `make` targets on the same database
  beside `make signoff`'s 900 MHz sign-off run, to fit the session;
  `make signoff` then runs them again after its two sign-off runs.
  [signoff/pending](signoff/pending) lists nothing.
- The hand-off views (`make handoff MSU_RUN_NAME=release-1.3`) come from
  this build; the integration notes ([doc/integration.rst](doc/integration.rst))
  give its sign-off figures, drops, power, port slacks (`make
  port-slacks` on those views: +17.0 ps on `rob_head[4]` at 900 MHz, +9.3 ps
  of input hold at FF), clock insertion delays and port-register spread,
  scan chain lengths, and the sorted drivers without parasitics in its SPEF.
- Known limits: setup at 900 MHz has 16.9 ps of margin; the clear timer's
  count-stop mutant survives sign-off's draw and is caught by the timer's
  unit bench (`make timer-mutant-case`); the route stage takes about 2 h 10
  min of router steps here (27 min trunk, 51 min signals), against 57 min
  in release 1.2; the ECO's router pass over the whole routed database
  takes about 25 min, and its first pass flagged 61 findings whose wires
  are not known.
- Not run or not judged: the sign-off DRC deck ran on 44 of the die's 216
  windows; timing through the macros, power and IR drop rest on
  typical-only macro views and are estimates.

**Release 1.2: signed off at 800 MHz and at 900 MHz on one layout.** The
900 MHz speed grade has the same function, cycle behaviour, macros, outline
and pins as release 1.1. The layout is built against the 900 MHz constraints
(`MSU_GRADE=900`), and `signoff` judges it at both grades:
`signoff/brayer_msu.toml` (`brayer_msu`, 800 MHz) and the same file with
`-D grade=900` (`brayer_msu-900`, with a goal of `period_ns` at most
1.1112). The grade's targets are in the interface notes (Brayer-MSU
interface, Speed grades).

- The release build, release-1.2 ([runs/release-1.2.rst](runs/release-1.2.rst)):
  `make signoff` in a clean clone with an empty `build/`, started at
  a309ea0 and started again at 55fee35 once the trunk mend step had landed
  (stage keys of synthesis to the tree kept); the bench sweeps (6674fa7) and
  the empty pending list (acc607f) were pulled before sign-off read them, and
  at acc607f every stage key is up to date. RTL of commit f7f2597.
- `signoff` gives **SIGNOFF PASS** at both grades, and `signoff run
  --release` gives SIGNOFF PASS at both too (29 checks each). Setup at SS
  is +145.7 ps at 800 MHz and +6.6 ps at 900 MHz, hold +8.2 ps at FF.
- Every own check passes: floorplan 70 of 70, layout 10 of 10 (0 trunk
  pieces below M6 over 1.0 um, skew 55.7 ps), scan shift 9 of 9 chains,
  four-state reset 9 of 9, hand-off views 12 of 12, and each check's
  spoiled cases fail as they must. [signoff/pending](signoff/pending) lists
  nothing.
- How 900 MHz was reached: release 1.1 read at 1111 ps missed by 105.2 ps
  at 724 endpoints, 407 of them in the cycle-3 loop
  ([runs/grade-0.rst](runs/grade-0.rst)); RTL changes without a change of
  cycle behaviour (predecoded set IDs for the last-store table, live bits
  flopped against the next ROB head, the report kind decoded ahead of its
  register, the store-set table's word-valid flops read through both
  training words) and repair at 1111 ps ([runs/grade-1.rst](runs/grade-1.rst));
  the route of route-10 ([runs/route-10.rst](runs/route-10.rst)), whose
  three trunk jogs over 1.0 um the new trunk mend step of the route stage
  reroutes.
- The route stage's repair step stops when it moves a trunk or leaf net off
  its layers (`make repair-guard-cases`), and each route step prints its
  time and peak memory (route stage 56.8 min in release-1.2).
- The hand-off views and the integration notes
  ([doc/integration.rst](doc/integration.rst)) come from the release-1.2
  build, with the 900 MHz func SDC; `make port-slacks` reads the port paths
  on them at both grades.
- Known limits: at 900 MHz the block grid's VDD drop (8.51 mV, 1.22%) is
  over the 8 mV share that the design plan gives the block (Brayer-MSU
  design plan, Power grid), though within the 3% target; setup at 900 MHz
  has 6.6 ps of margin, on the `rob_head` input; in grade-1's build the
  dispatch-to-word-valid paths lost 66 to 70 ps to skew between the gated
  and register trees (not read again on this build); the clear timer's
  count-stop mutant survives sign-off's draw and is caught by the timer's
  unit bench (`make timer-mutant-case`).
- Not run or not judged: the sign-off DRC deck ran on 44 of the die's 216
  windows; the channels that the abstract leaves open over the reserved M6
  and M7 tracks have not been tried by a router at the level of the core;
  timing through the macros, power and IR drop rest on typical-only macro
  views and are estimates.

| target (from the specification) | release-1.2 (800 / 900 MHz) | release-1.3 at 800 MHz | release-1.3 at 900 MHz |
| --- | --- | --- | --- |
| commit and run of the figures | acc607f (RTL f7f2597), release-1.2 | 6c2e8c7 (RTL af04bff), release-1.3 | same build, release-1.3 |
| `signoff run` verdict | SIGNOFF PASS, --release PASS at both | SIGNOFF PASS, --release PASS | SIGNOFF PASS, --release PASS |
| core_clk period | 1.25 / 1.111 ns | 1.25 ns | 1.111 ns |
| setup at SS, 0.63 V, 100 C, 5% OCV, extracted | +145.7 / +6.6 ps | +155.9 ps | +16.9 ps |
| hold at SS and at FF | +31.8 ps, +8.2 ps | +33.8 ps, +9.3 ps | +33.8 ps, +9.3 ps |
| worst signal slew, at most 320 ps | 261 ps at SS, 262 ps at FF | 267 ps at SS, 266 ps at FF | same |
| latency west input register to east output register, at most 6 cycles | 5 cycles, asserted on every group (bench) | 5 cycles, asserted on every group (bench) | same RTL and cycles |
| one group a cycle, less two input cycles per training update | input slack 0 on the bench workload | input slack 0 on the bench workload | same |
| about 48,000 cells, 64 to 128 last-store entries | 44,643 synthesized at 112; 50,219 placed | 44,720 synthesized at 112; 50,405 placed | same |
| outline 1.5 times as tall as wide at 48% | core 116.802 x 175.230 um at 48.0% | same | same |
| skew within core_clk under 80 ps (own check) | 55.7 ps (sign-off 54.8 ps) | 52.2 ps (sign-off 54.9 ps) | same |
| clock slew at the registers, at most 60 ps | 34.1 ps at TT | 31.2 ps at TT | same |
| SLVT at most 25% of cells | 16.8% | 15.7% | same |
| static IR drop under 3% per rail, estimate | 1.08% / 1.22% VDD | 0.97% VDD, 0.97% VSS | 1.09% VDD, 1.09% VSS |
| no block wire on reserved tracks | none | none | same |
| clock trunk on M6 and M7, leaves on M2 to M5 (own check) | pass by the old class rule, which took 364 nets above the clock gates for leaves | 0 leaf shapes, 0 trunk pieces over 1.0 um, with nets above clock gates as trunk: pass | same |
| placement padding through routing | held | held | same |
| DRC and LVS | router 0; drc (44 of 216 windows, stock rules aside) and lvs pass | same | same |
| testbench coverage and mutants | 100%; mutants 93.3% by the released bench, survivors clear timer and a store-word compare | 100%; mutants 93.3%, the same two survivors; the seed-change bench fails on the old sequencer | same |
| bench on gates, equivalence, crossings, netlist structure | pass | pass | pass |
| scan shift through every chain, four-state reset check | 9 of 9 chains; pass | 9 of 9 chains; pass | same |
| hand-off views read back | 12 of 12 items (900 MHz SDC) | 12 of 12 items (900 MHz SDC) | same views |
| power on the workload at TT, estimate | 68.5 / 74.8 mW | 68.2 mW | 74.5 mW |
| `make signoff` time from an empty build | 2 h 32 min | synthesis to global route 1 h 16 min (beside route-12), route stage 2 h 7 min, final stage and ECO 17 min; the ECO stage and sign-off ran again after the slew fix | same run |

Figures that rest on the typical-only SRAM and register-file views, timing
through the macros, power and IR drop among them, are estimates. Every run is
recorded in [runs/runs.rst](runs/runs.rst), and `runs/signoff.csv` holds the
figures of the release-1.3 sign-off at both grades (`make signoff`'s
`--record`). A rehearsal of
`.ci/run` at commit aaf6dab in a fresh clone with an empty HOME passed in
15 minutes.

### Release 1.1 (800 MHz, before the speed grade)

**Release 1.1: signed off at 800 MHz.** The figures below come from the release build,
release-1.1: `make signoff` from an empty `build/` in a clean clone of commit
7da6cb3, then `signoff run --release` on that build
([runs/route-9.rst](runs/route-9.rst), section Release build).

- `signoff` gives **SIGNOFF PASS** at `brayer_msu` (lock included), and so
  does `signoff run --release`, with setup +33.8 ps at SS and hold +8.2 ps
  at FF on the extracted layout.
- Every own check passes, the clock layers included: 0 leaf clock shapes
  above M5 and 0 trunk pieces below M6 over 1.0 um (release 1.0: 6 and 64).
  [signoff/pending](signoff/pending) lists nothing.
- The route stage routes the clock nets first (`MSU_CLOCK_FIRST=1`, the
  default): the trunk alone with M2 to M5 closed outside windows at its
  pins, the leaves alone with M2 closed outside windows at theirs, the
  signals with every clock net held as obstructions, then one more pass of
  the router over the whole route with every wire real and the trunk
  without guides. The fifth attempt at the clock layers (run route-9) found
  that held leaf wire on M2 blocked signal pins (route-8's 30 violations)
  and that the router keeps only plain spacing to an obstruction (132
  end-of-line and corner findings at sign-off); the windows and the repair
  step remove both. `MSU_CLOCK_FIRST=0` gives release 1.0's route.
- The ECO's far-load pass and its switch are removed
  ([runs/eco-3.rst](runs/eco-3.rst)).
- The hand-off views (`make handoff MSU_RUN_NAME=release-1.1`) and the
  integration notes ([doc/integration.rst](doc/integration.rst)) come from
  the release-1.1 build.
- Open, known weaknesses: the repair step holds the trunk only by leaving
  its nets without guides; the router still mended one trunk net in place,
  and the own check, not the step, judges the layers. The count of signal
  pins under held wiring (`checks/held_pin_access.py`) uses an estimate of
  the spacing rules.
- Not run or not judged: the sign-off DRC deck ran on 44 of the die's 216
  windows; the channels that the abstract leaves open over the reserved M6
  and M7 tracks have not been tried by a router at the level of the core;
  timing through the macros, power and IR drop rest on typical-only macro
  views and are estimates.

RTL freeze is on the RTL of commit 22a2cc2, and the outline is fixed (core
116.802 x 175.230 um, die 118.962 x 177.390 um).

## Tools

The build needs these installed tools: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, the ASAP7 kit in `$PDK_ROOT`, and `signoff`, the
sign-off command that judges the design (`signoff help`). Only a `SIGNOFF PASS`
from `make signoff` counts as signed off. `make model` also needs rumur
(`apt-get install rumur`).

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the stage key cases, the bench, coverage and mutants on the RTL under
`signoff`, the flow through global placement, `signoff run --early` on the
placed database and the floorplan and scan check. Other targets: `make bench`,
`make mutants`, `make model` (Murphi, outside CI), `make xprop` (four-state
reset check), `make scan-shift`, `make layout-checks`, `make clock-layer-causes` (a report of what keeps clock wire off its layers), `checks/route_violation_causes.py` and `checks/held_pin_access.py` with `checks/pin_access_points.tcl` (reports of route violations beside held clock wiring and of signal pins under it, run route-9), `make grt-skew` (the skew estimated on the global routes, before detailed routing), `make handoff` (GDS,
LEF, Liberty, netlist, SPEF, SDC and pin order in `build/handoff`),
`make handoff-check` (the views read back and held to one another), and the
flow stages in `flow/flow.mk` (`synth`, `floorplan`, `place`, `cts`, `grt`,
`route`, `final`, `eco`). A stage reruns only when the content of its inputs
changes (Brayer-MSU design plan, Flow stages). `make signoff` rebuilds
everything from a clean checkout to GDS, the timing ECO included, and runs
`signoff` (with `--record`, into `runs/signoff.csv`) and the project's own
checks at both speed grades. From an empty `build/` it took 2 h 32 min in
release-1.2, and it runs outside CI.

`build/` holds every result and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking testbench and the macros' simulation models |
| model/ | reference model (SystemVerilog) and the Murphi protocol models |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | ORFS configuration and hook scripts |
| checks/ | the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | plan, interface specification, design review, integration notes |
| runs/ | run table and run records |
| tests/ | inputs written for the checks (cases/) and taken from elsewhere (fixtures/) |
