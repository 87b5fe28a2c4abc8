#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=$root/build/flow/results/3_place.odb
chains=$root/build/flow/objects/scan_chains.txt
netlist=
out=$root/build/checks/scan_shift
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$(realpath "$2"); shift 2 ;;
    --chains) chains=$(realpath "$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    -*) echo "usage: $0 [DATABASE.odb] [--netlist NETLIST.v] [--chains scan_chains.txt] [--out DIR]"; exit 2 ;;
    *) database=$(realpath "$1"); shift ;;
  esac
done
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "scan_shift: FAIL: $*"
  exit 1
}

for tool in openroad iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$chains" ] || fail "no chain report $chains"
rm -rf "$out"
mkdir -p "$out/cells"

# NETLIST
if [ -z "$netlist" ]; then
  [ -f "$database" ] || fail "no database $database"
  netlist=$out/brayer_msu.v
  cat > "$out/write_netlist.tcl" <<TCL
read_db $database
write_verilog $netlist
TCL
  openroad -no_init -no_splash -threads 4 -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || fail "openroad could not write the netlist, see $out/write_netlist.log"
fi
[ -s "$netlist" ] || fail "empty netlist $netlist"
echo "scan_shift: netlist $netlist"

# CELL MODELS
# The kit ships RVT models only, so the LVT and SLVT names are made by renaming.
# The flop outputs get a 10 ps gate delay, because with zero delay a flop
# behind a clock gate samples its neighbour's new value. Specify paths would do
# the same but make the simulation three times slower.
for threshold in R L SL; do
  for model in asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
               asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty; do
    [ -f "$kit_models/$model.v" ] || fail "missing cell models $kit_models/$model.v"
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' \
        "$kit_models/$model.v" > "$out/cells/${model}_$threshold.v"
  done
done

# CHAIN TABLE
python3 "$root/checks/scan_chain_bench.py" "$chains" "$netlist" "$out/scan_chains.svh" \
  || fail "chain report does not match the netlist"

# SIMULATION
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" \
  "$root/checks/scan_shift_tb.sv" "$netlist" "$root"/tb/macros/*.sv "$out"/cells/*.v \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "iverilog could not compile, see $out/compile.log"; }
vvp -n "$out/scan_shift.vvp" > "$out/simulation.log" 2>&1 || { tail -20 "$out/simulation.log"; fail "simulation stopped"; }
grep '^chain ' "$out/simulation.log" | tee "$out/result.txt"

passed=$(grep -c ' PASS$' "$out/result.txt" || true)
failed=$(grep -c ' FAIL ' "$out/result.txt" || true)
echo "$passed passed, $failed failed"
[ "$passed" -eq 9 ] && [ "$failed" -eq 0 ] || fail "scan shift"
