#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
elaborate=0
out=
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$(realpath "$2"); shift 2 ;;
    --elaborate) elaborate=1; shift ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl DIR] [--elaborate] [--out DIR]"; exit 2 ;;
  esac
done

if [ -z "$out" ]; then
  out=$root/build/checks/xprop_reset
  [ $elaborate -eq 0 ] || out=${out}_elaborated
fi

fail() {
  echo "xprop_reset: FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
rm -rf "$out"
mkdir -p "$out"

files=$(python3 -c "
import json, sys
for name in json.load(open('$root/design.json'))['files']:
    print('$rtl/' + name.split('/', 1)[1])
" | tr "\n" " ")
for file in $files; do
  [ -f "$file" ] || fail "missing $file"
done
models="$root/checks/icg_model.v $(echo "$root"/tb/macros/*.sv)"

# ELABORATION
# Icarus does not take every construct of the RTL. With --elaborate, Yosys
# elaborates it first and Icarus runs the result, in which every if and case
# has become a multiplexer, so X propagates more pessimistically than in the RTL.
sources=$files
if [ $elaborate -eq 1 ]; then
  command -v yosys > /dev/null || fail "yosys not found"
  blackboxes="--blackboxed-module ICGx1_ASAP7_75t_R --blackboxed-module fakeram7_256x32 --blackboxed-module fakeregfile_32x46"
  yosys -q -l "$out/elaborate.log" -p "read_slang --top brayer_msu $blackboxes $files $models; \
    hierarchy -top brayer_msu; opt_clean; write_verilog -noattr $out/brayer_msu_elaborated.v" > /dev/null 2>&1 \
    || fail "yosys could not elaborate the RTL, see $out/elaborate.log"
  sources=$out/brayer_msu_elaborated.v
fi

# SIMULATION
if ! iverilog -g2012 -gsupported-assertions -o "$out/xprop_reset.vvp" -s xprop_reset_tb \
     "$root/checks/xprop_reset_tb.sv" $sources $models > "$out/compile.log" 2>&1; then
  echo "xprop_reset: Icarus rejected the sources, errors by kind:"
  grep -E ': (error|sorry|assert)' "$out/compile.log" | sed -E 's/^([^:]*):[0-9]+: /\1: /' \
    | sed -E "s|^$rtl/||" | sort | uniq -c | sort -rn | head -30
  fail "iverilog could not compile, see $out/compile.log"
fi
timeout 600 vvp -n "$out/xprop_reset.vvp" > "$out/simulation.log" 2>&1 \
  || { tail -20 "$out/simulation.log"; fail "simulation stopped"; }
grep -E ' (PASS|FAIL)' "$out/simulation.log" | tee "$out/result.txt"
grep '^traffic:' "$out/simulation.log"

passed=$(grep -c ' PASS$' "$out/result.txt" || true)
failed=$(grep -c ' FAIL' "$out/result.txt" || true)
echo "$passed passed, $failed failed"
[ "$passed" -eq 9 ] && [ "$failed" -eq 0 ] || fail "unknown values after reset"
