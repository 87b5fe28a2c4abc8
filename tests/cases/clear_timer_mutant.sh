#!/bin/bash
# The clear-timer bench must fail on the timer whose count never stops at 0
# (the surviving mutant of the sign-off run: remaining != '0 stuck at 1).
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

sed "s/end else if (remaining != '0) begin/end else if (1'b1) begin/" "$root/rtl/msu_clear_timer.sv" > "$work/msu_clear_timer.sv"
if cmp -s "$root/rtl/msu_clear_timer.sv" "$work/msu_clear_timer.sv"; then
  echo "clear_timer_mutant: mutation not applied"
  exit 1
fi

verilator --binary --timing -O1 -Wno-fatal --top-module msu_clear_timer_tb -Mdir "$work/obj" \
  "$work/msu_clear_timer.sv" "$root/tb/msu_clear_timer_tb.sv" > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  exit 1
}
"$work/obj/Vmsu_clear_timer_tb" +test=off > "$work/run.log" 2>&1 || true
if grep -q "BENCH FAIL off" "$work/run.log"; then
  grep "BENCH FAIL" "$work/run.log"
  echo "clear_timer_mutant: caught"
else
  tail -5 "$work/run.log"
  echo "clear_timer_mutant: the mutant passed the bench"
  exit 1
fi
