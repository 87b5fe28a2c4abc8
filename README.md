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

<img src="runs/place-1.png" width="240" alt="placed brayer_msu">

*Placement of run place-1 (macros along the north and south edges, in-flight
load table in the north-east).*

## Status

Not signed off. The RTL, testbench, constraints and flow through placement are
in place; the clock tree, routing and the whole sign-off run are open.
RTL freeze is not declared.

| target (from the specification) | measured | run | commit |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, placed | WNS +38.4 ps, TNS 0 (ideal clocks) | place-1 | before a1118f0 |
| hold at SS and FF | not measured after a clock tree | open | |
| latency west input register to east output register, at most 6 cycles | 5 cycles, asserted on every group by the bench | bench | a1118f0 |
| throughput, one group a cycle less two input cycles per update | 2400 cycles, 2042 groups, 179 updates: slack 0 (goal at least 0) | bench workload | a1118f0 |
| about 48,000 cells (ceiling 96,000) | 48,671 at `LFST_ENTRIES` 112 | synth-1 | a1118f0 |
| starting utilization 48%, aspect 1.5 | 48.1%, core 118.854 x 178.200 um | place-1 | before a1118f0 |
| skew within core_clk under 80 ps | open | | |
| SLVT at most 25% of cells | 13.8% after placement | place-1 | before a1118f0 |
| static IR drop under 3% per rail | open | | |
| reserved M6/M7 tracks, clock trunk layers, padding through routing | applied at placement; routing open | place-1 | |

Figures that rest on the typical-only SRAM and register-file views are
estimates. Every run is recorded in [runs/runs.rst](runs/runs.rst).

## Tools

The build needs the tools of the `chip` machine image: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, the ASAP7 kit in `$PDK_ROOT`, and `signoff`, the
sign-off command that judges the design (`signoff help`). Only a `SIGNOFF PASS`
from `make signoff` counts as signed off. `make model` also needs rumur
(`apt-get install rumur`).

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench and the mutants on the RTL under `signoff`, the flow through
global placement, `signoff run --early` on the placed database and the
floorplan and scan check. Other targets: `make bench`, `make mutants`,
`make synth`, `make floorplan`, `make place`, `make model`.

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
