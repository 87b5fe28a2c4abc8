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

<img src="runs/route-2.png" width="240" alt="brayer_msu routed">

*The routed block (run route-2), drawn for reading: macros in grey, M6 and M7
wiring in blue, the clock trunk in red. SRAM pairs stand along the north and
south edges, the in-flight load table in the north-east.*

## Status

Not signed off. The last whole `signoff` run is eco-2 (route-2 database):
SIGNOFF OPEN with 26 checks passing, and slack and clocks open. Open items,
each in [signoff/pending](signoff/pending): hold misses by 1.3 ps on one scan
link at FF, the clock slew at the registers of the 133 clock gates that drive
them directly is 121 ps against 60 ps, and the project's clock-layer check
fails. RTL freeze is on the RTL of commit 22a2cc2, and the outline is fixed
(core 116.802 x 175.230 um, die 118.962 x 177.390 um). The table below gives
the figures of that RTL with the flow of commit 51822d1 and the ECO stage of
commit 33df7d9 unless it says otherwise.

`make signoff` from a clean checkout ran as route-3, with the clock gates
cloned by location and sized by count and a delay cell on every scan link
between leaf nets. Its first attempt stopped at the route stage on four
global-route overflows. The fix (commit aafa177) routes the clock trunk and
the clock leaves in separate global-route passes. At global route the run has
setup +50.6 ps and hold +39.7 ps at SS and +7.2 ps at FF, without overflow,
and 56,210 cells. The detailed route ended with no violation after 5 h 44 min
(route-2: 3 h 10 min). The clock-layer check on that database still fails,
with 225 leaf shapes on M6 and M7 and 169 trunk nets with long lower-layer
jogs, after three attempts. The final report gives setup +40.3 ps and hold
+32.4 ps at SS and -3.6 ps at FF on two register-file inputs; no scan link
misses hold now. The ECO stage then crashed in the timer during its hold
pass, so the `signoff` run, the own checks and the hand-off views of route-3
were not reached, and its clock slew and verdict are not known
([runs/route-3.rst](runs/route-3.rst)).

| target (from the specification) | measured | run |
|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, extracted | +14.3 ps in every mode, before any ECO | route-2, eco-2 (signoff) |
| hold at SS and at FF | -1.3 ps at FF on one scan link (1 of 15,153 endpoints); +9.8 ps at SS | eco-2 (signoff), open |
| latency west input register to east output register, at most 6 cycles | 5 cycles, asserted on every group | bench |
| one group a cycle, less two input cycles per training update | 2,400 cycles, 2,042 groups, 179 updates: input slack 0 (goal at least 0) | bench workload |
| about 48,000 cells, 64 to 128 last-store entries | 48,707 synthesized cells at `LFST_ENTRIES` 112; 53,025 after the tree and repair | route-2 |
| outline 1.5 times as tall as wide at 48% | core 116.802 x 175.230 um at 48.0%, fixed at freeze; die area 21,103 um2 | route-2 (signoff goals) |
| skew within core_clk under 80 ps | 52.6 ps spread of register and macro clock arrivals | eco-2 (own check) |
| clock slew at the registers, at most 60 ps (sign-off) | 121.4 ps on 2,154 register clock pins below directly driving clock gates | eco-2 (signoff), open |
| SLVT at most 25% of cells | 10.5% | eco-2 |
| static IR drop under 3% per rail | 1.18% (VDD, 8.2 mV) and 0.86% (VSS, 6.0 mV), estimate | eco-2 (signoff) |
| no block wire on reserved tracks | no signal or clock shape on a reserved M6 or M7 track | eco-2 (own check) |
| clock trunk on M6 and M7, leaves on M2 to M5 | 242 leaf shapes on M6 and M7, and 42 trunk nets with lower-layer jogs over 1 um (eco-2); 225 and 169 on the route-3 detailed route | eco-2, route-3 (own check), open after three attempts |
| placement padding through routing | one site on both sides of every cell with six or more signal pins | eco-2 (own check) |
| a buffer at every switching port | every port, `scan_in` and `scan_out` included | eco-2 (signoff) |
| DRC and LVS | router: 0 violations; drc (44 of 216 windows, stock rules aside) and lvs pass | eco-2 (signoff) |
| testbench coverage and mutants | coverage 100% lines and branches; mutants 96.7%, one survivor (clear timer, `remaining != 0` stuck at 1), which the timer's unit bench catches (`make timer-mutant-case`) | eco-2 (signoff) |
| bench on gates, equivalence, crossings, netlist structure | pass on the synthesized and final netlists | eco-2 (signoff) |
| scan shift through every chain, four-state reset check | 9 of 9 chains; no unknown control output after reset | eco-2 (own checks) |
| power | 67.9 mW on the workload, estimate | eco-2 (signoff) |

Figures that rest on the typical-only SRAM and register-file views, power and
IR drop among them, are estimates. Every run is recorded in
[runs/runs.rst](runs/runs.rst). A CI rehearsal of `.ci/run` at commit df52444
in a fresh clone with an empty HOME passed in about 34 minutes (an earlier
one at 872a318 passed beside the route-2 run). `make signoff` from a clean checkout (route-3)
ran through the final report and stopped in the ECO stage.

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
changes ([doc/plan.rst](doc/plan.rst), Flow stages). `make signoff` rebuilds
everything from a clean checkout to GDS, the timing ECO included, and runs
`signoff` and the project's own checks; it takes about five hours and runs
outside CI.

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
