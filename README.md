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

<img src="runs/route-5.png" width="240" alt="brayer_msu routed">

*The routed block (run route-5), drawn
for reading: macros in grey, M6 and M7 wiring in blue, the clock trunk in red.
SRAM pairs stand along the north and south edges, the in-flight load table in
the north-east.*

## Status

Not signed off. `signoff` has given SIGNOFF PASS at `brayer_msu` (lock
included) on route-3 and route-4, but no run has yet passed both `signoff`
and every own check but the listed clock layers.

- **route-5** (clock gates in groups of 16 behind their own buffers) meets
  the skew target: 45.0 ps (route-4: 90.6 ps), with 9 leaf clock shapes on
  M6 and M7, the fewest of any run. Its sign-off failed on `electrical`
  only: 26 load pins of one net reach 335 ps of slew at FF against 320 ps,
  because the wire of that 85-load net, not its SLVT driver, sets the slew
  ([runs/route-5.rst](runs/route-5.rst)).
- **release-1.0**, the candidate for release, is `make signoff` from an
  empty `build/` in a clean checkout. Through the final report it repeats
  route-5 key for key. Its first ECO gave the far loads of two nets a buffer
  of their own and mended the slew, but its whole-block detailed route
  opened `core_clk` at its port. Routing the two nets with every other net
  held (flow/eco_route.tcl) first stopped on the held nets' route guides
  (DRT-0218), then stayed at 38 router violations through 16 passes of
  12 to 18 minutes each ([runs/release-1.0.rst](runs/release-1.0.rst)).
  After these three attempts the far-load buffers are off by default and
  the FF slew of net6163 (26 pins at 335 ps, limit 320, route-5) is listed
  in [signoff/pending](signoff/pending). `make signoff` at commit 4008250
  then gave SIGNOFF FAIL on `electrical` only (that slew), with setup
  +22.1 ps, hold +10.0 ps at FF and skew 52.3 ps; the pending rows do not
  change the verdict.
- **route-4** passed `signoff` from an empty build in about four hours,
  but missed the skew (90.6 ps). **route-3** passes `signoff` and every own
  check but the clock layers; the hand-off views now in the integration
  notes come from it.
- Open items in [signoff/pending](signoff/pending), each listed after
  three attempts: the clock layers (best: 9 leaf shapes on M6 and M7 in
  route-5, 42 trunk nets with long jogs in route-2) and the FF slew of
  net6163 (best: route-5, 335 ps against 320 ps).
- No release yet: release 1.0 is not declared, since the block is not
  signed off (FF slew of net6163, clock layers).

RTL freeze is on the RTL of commit 22a2cc2, and the outline is fixed (core
116.802 x 175.230 um, die 118.962 x 177.390 um).

| target (from the specification) | route-3 | route-4 | route-5 |
|---|---|---|---|
| commit of the figures | daaa689 | d152725 | 8f3a051 |
| `signoff run` verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL: `electrical`, 26 pins of one net at 335 ps at FF (at most 320) |
| setup at SS, 0.63 V, 100 C, 5% OCV, extracted | +40.3 ps | +28.2 ps | +22.1 ps |
| hold at SS and at FF, after the ECO | +32.4 ps, +1.8 ps | +29.0 ps, +6.2 ps | +34.9 ps, +10.0 ps |
| latency west input register to east output register, at most 6 cycles | 5 cycles, asserted on every group (bench) | same RTL | same RTL |
| one group a cycle, less two input cycles per training update | 2,400 cycles, 2,042 groups, 179 updates: input slack 0 (bench workload) | same RTL | same RTL |
| about 48,000 cells, 64 to 128 last-store entries | 48,707 synthesized at `LFST_ENTRIES` 112; 56,398 placed | 57,452 placed | 52,694 placed |
| outline 1.5 times as tall as wide at 48% | core 116.802 x 175.230 um at 48.0%; die 21,103 um2 | same | same |
| skew within core_clk under 80 ps (own check) | 55.5 ps | 90.6 ps, open | 45.0 ps |
| clock slew at the registers, at most 60 ps | 30.2 ps at TT | 36.8 ps at TT | 37.0 ps at TT |
| SLVT at most 25% of cells | 9.7% | 9.5% | 10.3% |
| static IR drop under 3% per rail, estimate | 0.89% VDD, 0.94% VSS | 1.04% VDD, 1.02% VSS | 0.94% VDD, 0.83% VSS |
| no block wire on reserved tracks | none | none | none |
| clock trunk on M6 and M7, leaves on M2 to M5 (own check) | 225 leaf shapes above M5, 169 trunk nets with long jogs | 18 and 226, open after three attempts | 9 and 50, listed |
| placement padding through routing | held | held | held |
| a buffer at every switching port | every port | every port | every port |
| DRC and LVS | router 0; drc (44 of 216 windows, stock rules aside) and lvs pass | same | same |
| testbench coverage and mutants | 100% lines and branches; mutants 96.7%, one survivor (clear timer, `remaining != 0` stuck at 1), which the timer's unit bench catches | same | same |
| bench on gates, equivalence, crossings, netlist structure | pass | pass | pass |
| scan shift through every chain, four-state reset check | 9 of 9 chains; no unknown control output | same | 9 of 9 chains; pass |
| hand-off views read back | 12 of 12 items | 12 of 12 items | 12 of 12 items |
| power on the workload at TT, estimate | 75.2 mW | 75.9 mW | 68.5 mW |
| `make signoff` time from an empty build | about 7.5 h (route 5 h 44 min) | about 4 h (route 1 h 8 min) | through global route 43 min, route 1 h 7 min |

Figures that rest on the typical-only SRAM and register-file views, timing
through the macros, power and IR drop among them, are estimates. Every run is
recorded in [runs/runs.rst](runs/runs.rst), and `runs/signoff.csv` holds the
figures of the route-4 sign-off. A CI rehearsal of `.ci/run` at commit 835b498
in a fresh clone with an empty HOME passed in 25 minutes.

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
reset check), `make scan-shift`, `make layout-checks`, `make grt-skew` (the skew estimated on the global routes, before detailed routing), `make handoff` (GDS,
LEF, Liberty, netlist, SPEF, SDC and pin order in `build/handoff`),
`make handoff-check` (the views read back and held to one another), and the
flow stages in `flow/flow.mk` (`synth`, `floorplan`, `place`, `cts`, `grt`,
`route`, `final`, `eco`). A stage reruns only when the content of its inputs
changes (Brayer-MSU design plan, Flow stages). `make signoff` rebuilds
everything from a clean checkout to GDS, the timing ECO included, and runs
`signoff` (with `--record`, into `runs/signoff.csv`) and the project's own
checks. From an empty `build/` it took about four hours in route-4 (route-3:
7.5 hours, most of it in detailed routing), and it runs outside CI.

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
