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

<img src="runs/route-3.png" width="240" alt="brayer_msu routed">

*The routed block (run route-3, before its ECO, which changed no wire), drawn
for reading: macros in grey, M6 and M7 wiring in blue, the clock trunk in red.
SRAM pairs stand along the north and south edges, the in-flight load table in
the north-east.*

## Status

Not signed off: `signoff` gives SIGNOFF PASS at `brayer_msu` on run route-3
(28 checks pass, lock included), but one of the project's own checks, the
clock layers, fails and stays listed after three attempts. This came from `make signoff` in a clean checkout of commit
daaa689, with the route-3 `build/` kept: the stage keys found synthesis to the
final report unchanged and reran only the ECO stage. The route-3 build had
run from empty through those stages in the same folder (commits 225ec6e and
aafa177), and the ECO at daaa689 now repairs hold and slew on the routed
database ([runs/route-3.rst](runs/route-3.rst)). RTL freeze is on the RTL of
commit 22a2cc2, and the outline is fixed (core 116.802 x 175.230 um, die
118.962 x 177.390 um).

Open:

- The project's clock-layer check fails: 225 leaf clock shapes on M6 and M7
  and 169 trunk nets with lower-layer jogs over 1 um (route-3). It is listed in
  [signoff/pending](signoff/pending) after three attempts.
- Route time: the detailed route of route-3 took 5 h 44 min, so the closure
  run with its sign-off takes about 7.5 hours, not five. Run route-4, from an
  empty build with the leaf clock nets freed of the tree's double-spacing rule
  and a 20% slew margin in repair, was in detailed routing when these figures
  were written (commit d152725).
- No release yet: the hand-off views of route-3 are built and read back
  (`make handoff`, `make handoff-check`), and release 1.0 waits for a sign-off
  from an empty build.

| target (from the specification) | measured | run |
|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, extracted | +40.3 ps in func, before and after the ECO | route-3 (signoff) |
| hold at SS and at FF | +32.4 ps at SS, +1.8 ps at FF after the ECO (-3.6 ps before it) | route-3 (signoff) |
| latency west input register to east output register, at most 6 cycles | 5 cycles, asserted on every group | bench |
| one group a cycle, less two input cycles per training update | 2,400 cycles, 2,042 groups, 179 updates: input slack 0 (goal at least 0) | bench workload |
| about 48,000 cells, 64 to 128 last-store entries | 48,707 synthesized cells at `LFST_ENTRIES` 112; 56,398 placed after the tree, repair and ECO | route-3 (signoff) |
| outline 1.5 times as tall as wide at 48% | core 116.802 x 175.230 um at 48.0%, fixed at freeze; die area 21,103 um2 | route-3 (signoff goals) |
| skew within core_clk under 80 ps | 55.1 ps (signoff), 55.5 ps (own check) | route-3 |
| clock slew at the registers, at most 60 ps (sign-off) | 30.2 ps at TT | route-3 (signoff) |
| SLVT at most 25% of cells | 9.7% | route-3 (own check) |
| static IR drop under 3% per rail | 0.89% (VDD, 6.26 mV) and 0.94% (VSS, 6.55 mV), estimate | route-3 (signoff) |
| no block wire on reserved tracks | no signal or clock shape on a reserved M6 or M7 track | route-3 (own check) |
| clock trunk on M6 and M7, leaves on M2 to M5 | 225 leaf shapes on M6 and M7 and 169 trunk nets with lower-layer jogs over 1 um (route-3); best trunk figure 42 (route-2) | route-3 (own check), open after three attempts |
| placement padding through routing | one site on both sides of every cell with six or more signal pins | route-3 (own check) |
| a buffer at every switching port | every port, `scan_in` and `scan_out` included | route-3 (signoff) |
| DRC and LVS | router: 0 violations; drc (44 of 216 windows, stock rules aside) and lvs pass | route-3 (signoff) |
| testbench coverage and mutants | coverage 100% lines and branches; mutants 96.7%, one survivor (clear timer, `remaining != 0` stuck at 1), which the timer's unit bench catches (`make timer-mutant-case`) | route-3 (signoff) |
| bench on gates, equivalence, crossings, netlist structure | pass on the synthesized and final netlists | route-3 (signoff) |
| scan shift through every chain, four-state reset check | 9 of 9 chains; no unknown control output after reset | route-3 (own checks) |
| hand-off views read back | 12 of 12 items; read-back slack equals sign-off's | route-3 (`make handoff-check`) |
| power | 75.2 mW on the workload at TT, estimate | route-3 (signoff) |

Figures that rest on the typical-only SRAM and register-file views, timing
through the macros, power and IR drop among them, are estimates. Every run is
recorded in [runs/runs.rst](runs/runs.rst), and `runs/signoff.csv` holds the
figures of the route-3 sign-off. A CI rehearsal of `.ci/run` at commit df52444
in a fresh clone with an empty HOME passed in about 34 minutes.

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
reset check), `make scan-shift`, `make layout-checks`, `make handoff` (GDS,
LEF, Liberty, netlist, SPEF, SDC and pin order in `build/handoff`),
`make handoff-check` (the views read back and held to one another), and the
flow stages in `flow/flow.mk` (`synth`, `floorplan`, `place`, `cts`, `grt`,
`route`, `final`, `eco`). A stage reruns only when the content of its inputs
changes (Brayer-MSU design plan, Flow stages). `make signoff` rebuilds
everything from a clean checkout to GDS, the timing ECO included, and runs
`signoff` (with `--record`, into `runs/signoff.csv`) and the project's own
checks. From an empty `build/` it took about 7.5 hours in route-3, most of
it in detailed routing, and it runs outside CI.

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
