# Brayer-MSU

Brayer-MSU is the dependence-predicted memory steering unit of a clustered
out-of-order core. Every 1.25 ns cycle it takes a group of eight micro-ops from
rename, predicts for each load the store it depends on with a store-set
predictor, and sends the group to the eight execution clusters with a cluster,
a predicted store tag and a forward hint for every micro-op. Violation and
misforward reports from the eight load-store slices train its tables. The block
is one flat level, `brayer_msu`, in the ASAP7 kit at 800 MHz, with twelve
macros: eight `fakeram7_256x32` (store-set ID table and slice predictor, four
copies each) and four `fakeregfile_32x46` (in-flight load table).

<img src="runs/release-1.0.png" width="240" alt="brayer_msu routed, release 1.0">

*The routed block of release 1.0, drawn for reading: macros in grey, M6 and
M7 wiring in blue, the clock trunk in red. SRAM pairs stand along the north
and south edges, the in-flight load table in the north-east.*

## Status

**Release 1.0.** The figures below come from the release build, release-1.0:
`make signoff` from an empty `build/` in a clean checkout of commit 453b340,
then `signoff run --release` on that build
([runs/release-1.0.rst](runs/release-1.0.rst)).

- `signoff` gives **SIGNOFF PASS** at `brayer_msu` (lock included), with
  setup +24.5 ps at SS and hold +8.9 ps at FF on the extracted layout.
- **The block is not signed off**, because one of the project's own checks
  still fails and is listed in [signoff/pending](signoff/pending) after three
  attempts: the clock layers. 6 leaf clock shapes lie on M6 (the fewest of
  any run) and 64 trunk pieces below M6 are longer than 1.0 um, on 37 of the
  301 trunk nets (best: 42 pieces in route-2). Every other own check passes: floorplan and scan targets, scan
  shift through all nine chains, the four-state reset check, the layout
  checks but the clock layers, the check cases and the hand-off read-back.
- The slew miss of route-5 (26 pins of one 85-load net at 335 ps at FF,
  limit 320) is closed before routing in route-6: a fanout limit of 64 at
  placement repair and slew repair 35% under the limits at global route
  ([runs/route-6.rst](runs/route-6.rst)). The worst slew is now 275 ps at FF.
- Fourth attempt at the clock layers (run route-7,
  [runs/route-7.rst](runs/route-7.rst), with the cause table of release
  1.0): the route stage can route the clock nets first (`make ...
  MSU_CLOCK_FIRST=1`, on by default in commits 882a4ac and d6c02d8, off
  since), each kind alone: the trunk with M2 to M5 closed outside windows at its
  pins, then the leaves, then the signals with every clock net held. The
  build of 882a4ac from empty passed the project's layout checks, clock
  layers included (0 leaf shapes above M5, 0 trunk pieces over 1.0 um), but
  `signoff` failed it (lvs, routing, drc): the router had not seen the held
  clock wiring and routed 53 signal nets into it. Commit d6c02d8 holds the
  clock nets as routing obstructions instead (route-8); its signal route
  then ends with 30 violations on M2, each between a signal and a held
  clock shape, because fixed clock wiring on M2 blocks some pin access. The
  attempt has missed; release 1.0 stands, with the flow of 453b340, which
  is also the default flow at the head (comments aside; not rebuilt there),
  and the
  clock layers stay listed in [signoff/pending](signoff/pending) with the
  best figure (0 and 0, route-7) and this limiting cause.
- The hand-off views (`make handoff MSU_RUN_NAME=release-1.0`) and the
  integration notes ([doc/integration.rst](doc/integration.rst)) come from
  the release build.
- Not run or not judged: the sign-off DRC deck ran on 44 of the die's 216
  windows; the channels that the abstract leaves open over the reserved M6
  and M7 tracks have not been tried by a router at the level of the core;
  timing through the macros, power and IR drop rest on typical-only macro
  views and are estimates.

RTL freeze is on the RTL of commit 22a2cc2, and the outline is fixed (core
116.802 x 175.230 um, die 118.962 x 177.390 um).

| target (from the specification) | route-5 | release-1.0 |
|---|---|---|
| commit of the figures | 8f3a051 | 453b340 |
| `signoff run` verdict | SIGNOFF FAIL: `electrical`, 26 pins of one net at 335 ps at FF (at most 320) | SIGNOFF PASS |
| setup at SS, 0.63 V, 100 C, 5% OCV, extracted | +22.1 ps | +24.5 ps |
| hold at SS and at FF | +34.9 ps, +10.0 ps | +28.7 ps, +8.9 ps |
| worst signal slew, at most 320 ps | 335 ps at FF | 282 ps at SS, 275 ps at FF |
| latency west input register to east output register, at most 6 cycles | 5 cycles, asserted on every group (bench) | same RTL |
| one group a cycle, less two input cycles per training update | 2,400 cycles, 2,042 groups, 179 updates: input slack 0 (bench workload) | same RTL |
| about 48,000 cells, 64 to 128 last-store entries | 48,707 synthesized at `LFST_ENTRIES` 112; 52,694 placed | 48,707 synthesized; 52,867 placed |
| outline 1.5 times as tall as wide at 48% | core 116.802 x 175.230 um at 48.0%; die 21,103 um2 | same |
| skew within core_clk under 80 ps (own check) | 45.0 ps | 42.9 ps (sign-off's clock skew 52.1 ps) |
| clock slew at the registers, at most 60 ps | 37.0 ps at TT | 36.1 ps at TT |
| SLVT at most 25% of cells | 10.3% | 10.4% |
| static IR drop under 3% per rail, estimate | 0.94% VDD, 0.83% VSS | 0.94% VDD, 1.01% VSS |
| no block wire on reserved tracks | none | none |
| clock trunk on M6 and M7, leaves on M2 to M5 (own check) | 9 leaf shapes above M5, 50 trunk pieces over 1.0 um below M6, listed | 6 leaf shapes, 64 trunk pieces on 37 nets, listed |
| placement padding through routing | held | held |
| a buffer at every switching port | every port | every port |
| DRC and LVS | router 0; drc (44 of 216 windows, stock rules aside) and lvs pass | same |
| testbench coverage and mutants | 100% lines and branches; mutants 96.7%, one survivor (clear timer, `remaining != 0` stuck at 1), which the timer's unit bench catches | same |
| bench on gates, equivalence, crossings, netlist structure | pass | pass |
| scan shift through every chain, four-state reset check | 9 of 9 chains; pass | 9 of 9 chains; pass |
| hand-off views read back | 12 of 12 items | 12 of 12 items |
| power on the workload at TT, estimate | 68.5 mW | 68.7 mW |
| `make signoff` time from an empty build | through global route 43 min, route 1 h 7 min | 1 h 24 min (55 min to the GDS of the ECO) |

Figures that rest on the typical-only SRAM and register-file views, timing
through the macros, power and IR drop among them, are estimates. Every run is
recorded in [runs/runs.rst](runs/runs.rst), and `runs/signoff.csv` holds the
figures of the release-1.0 sign-off. A rehearsal of `.ci/run` at commit
5bb844d in a fresh clone with an empty HOME passed in 12 minutes.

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
reset check), `make scan-shift`, `make layout-checks`, `make clock-layer-causes` (a report of what keeps clock wire off its layers), `make grt-skew` (the skew estimated on the global routes, before detailed routing), `make handoff` (GDS,
LEF, Liberty, netlist, SPEF, SDC and pin order in `build/handoff`),
`make handoff-check` (the views read back and held to one another), and the
flow stages in `flow/flow.mk` (`synth`, `floorplan`, `place`, `cts`, `grt`,
`route`, `final`, `eco`). A stage reruns only when the content of its inputs
changes (Brayer-MSU design plan, Flow stages). `make signoff` rebuilds
everything from a clean checkout to GDS, the timing ECO included, and runs
`signoff` (with `--record`, into `runs/signoff.csv`) and the project's own
checks. From an empty `build/` it took 1 h 24 min in release-1.0, and it
runs outside CI.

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
