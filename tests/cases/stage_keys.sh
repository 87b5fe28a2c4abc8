#!/usr/bin/env bash
set -euo pipefail

# A spoiled copy of stage_key.py given as the argument runs in place of ours,
# and the cases must then fail.
root=$(cd "$(dirname "$0")/../.." && pwd)
script=$(realpath "${1:-$root/flow/stage_key.py}")
scratch=$(mktemp -d "${TMPDIR:-/tmp}/stage_keys.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

# The scratch runs take no flags or variables from a calling make.
unset MAKEFLAGS MFLAGS MAKELEVEL

fail() {
  echo "FAIL  $*"
  [ ! -s "$scratch/out" ] || sed 's/^/      /' "$scratch/out" | tail -n 20
  exit 1
}

for tool in make python3 openroad yosys klayout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# A version-manager shim in front of python3 and the loading of site
# packages can take half a second a call, and the cases make about 80 calls.
# They call the interpreter directly, without site packages, which
# stage_key.py does not use.
mkdir -p "$scratch/bin"
printf '#!/bin/sh\nexec %s -S "$@"\n' "$(python3 -c 'import sys; print(sys.executable)')" > "$scratch/bin/python3"
chmod +x "$scratch/bin/python3"
PATH=$scratch/bin:$PATH

# The runs share one make session, so each tool's version is asked once.
export MSU_SESSION=stage-keys-$$

# SCRATCH CHECKOUT
checkout() {
  rm -rf "$scratch/tree"
  mkdir -p "$scratch/tree"
  cp -r "$root/flow" "$root/rtl" "$root/constraints" "$scratch/tree/"
  cp "$script" "$scratch/tree/flow/stage_key.py"
}
checkout
tree=$scratch/tree
work=$scratch/work

# ORFS STAND-IN
# Logs the stage of each call and writes the results that the do- targets of
# that stage leave.
cat > "$scratch/orfs" << 'EOF'
#!/usr/bin/env bash
results=
stem=
for arg in "$@"; do
  case $arg in
    RESULTS_DIR=*) results=${arg#RESULTS_DIR=} ;;
    RUN_LOG_NAME_STEM=*) stem=${arg#RUN_LOG_NAME_STEM=} ;;
  esac
done
mkdir -p "$results"
for arg in "$@"; do
  case $arg in
    do-yosys-canonicalize) stage=synth; files="1_2_yosys.v 1_synth.odb 1_synth.sdc" ;;
    do-floorplan) stage=floorplan; files="2_floorplan.odb 2_floorplan.sdc" ;;
    do-place) stage=place; files="3_place.odb 3_place.sdc" ;;
    do-cts) stage=cts; files="4_cts.odb 4_cts.sdc" ;;
    do-5_1_grt) stage=grt; files="5_1_grt.odb 5_1_grt.sdc" ;;
    do-5_2_route) stage=route; files=5_2_route.odb ;;
    do-5_3_fillcell) stage=final; files="6_final.odb 6_final.sdc 6_final.spef 6_final.gds" ;;
    run)
      # The route stage's five sessions (MSU_CLOCK_FIRST=1) and the ECO.
      case $stem in
        5_2_trunk) stage=route; files=5_2_trunk.odb ;;
        5_2_mend) stage=; files=5_2_mend.odb ;;
        5_2_leaf) stage=; files=5_2_clock.odb ;;
        5_2_route) stage=; files=5_2_signal.odb ;;
        5_2_repair) stage=; files=5_2_route.odb ;;
        *) stage=eco; files=6_1_fill.odb ;;
      esac ;;
    do-6_report) stage=; files="6_final.odb 6_final.gds" ;;
    *) continue ;;
  esac
  if [ -n "$stage" ]; then
    [ "$stage" != "${STAGE_CASE_FAIL:-}" ] || exit 1
    echo "$stage" >> "$STAGE_CASE_LOG"
  fi
  for file in $files; do
    echo "$stage $RANDOM" > "$results/$file"
  done
  exit 0
done
echo "orfs stand-in: no stage in $*" >&2
exit 1
EOF
chmod +x "$scratch/orfs"
export STAGE_CASE_LOG=$scratch/log

# Runs make and leaves the stages that ran, in order, in $ran.
flow() {
  : > "$STAGE_CASE_LOG"
  status=0
  make --no-print-directory -f "$tree/flow/flow.mk" MSU_WORK="$work" \
    MSU_ORFS="$scratch/orfs RESULTS_DIR=$work/results" "$@" > "$scratch/out" 2>&1 || status=$?
  ran=$(echo $(cat "$STAGE_CASE_LOG"))
}

keys() {
  for stage in synth floorplan place cts grt route final eco; do
    if [ -f "$work/keys/$stage.key" ]; then
      echo "$stage $(head -n 1 "$work/keys/$stage.key")"
    else
      echo "$stage none"
    fi
  done
}

# Overwrites the first byte of a file with another character.
change_byte() {
  local first
  first=$(head -c 1 "$1")
  if [ "$first" = "#" ]; then printf ';' ; else printf '#'; fi | dd of="$1" bs=1 count=1 conv=notrunc status=none
}

all="synth floorplan place cts grt route final eco"

# EMPTY BUILD
flow eco
[ $status = 0 ] || fail "empty build: make eco exited with $status"
[ "$ran" = "$all" ] || fail "empty build: ran '$ran', expected every stage"
[ "$(keys | grep -c ' none$')" = 0 ] || fail "empty build: a stage has no key"
! ls "$work"/keys/*.next > /dev/null 2>&1 || fail "empty build: a .next key was left"
first=$(keys)
echo "ok    empty build: $ran"

# NEW DATES, SAME CONTENT
checkout
[ "$tree/flow/cts.tcl" -nt "$work/keys/eco.key" ] || fail "new dates: the copied sources are not newer than the keys"
flow eco
[ $status = 0 ] || fail "new dates: make eco exited with $status"
[ -z "$ran" ] || fail "new dates: ran '$ran', expected no stage"
[ "$(keys)" = "$first" ] || fail "new dates: a key changed"
[ "$(grep -c ': up to date, key ' "$scratch/out")" = 8 ] || fail "new dates: not every stage reported up to date"
echo "ok    new dates: no stage ran, 8 keys kept"

# ONE BYTE CHANGED, DRY RUN
# flow/clock_balance.tcl is named nowhere in flow.mk or the config. It enters
# the cts key only because flow/post_cts.tcl sources it.
change_byte "$tree/flow/clock_balance.tcl"
flow -n eco
[ $status = 0 ] || fail "dry run: make -n eco exited with $status"
[ -z "$ran" ] || fail "dry run: ran '$ran'"
[ "$(keys)" = "$first" ] || fail "dry run: a key changed"
grep -q '^place: up to date' "$scratch/out" || fail "dry run: place not up to date"
grep -q '^cts: out of date, flow/clock_balance.tcl changed' "$scratch/out" || fail "dry run: cts not out of date"
grep -q '^eco: out of date, cts runs first' "$scratch/out" || fail "dry run: eco not out of date"
grep -q 'SKIP_REPORT_METRICS=1 do-cts$' "$scratch/out" || fail "dry run: the cts command is not listed"
echo "ok    dry run: $(grep -c ': out of date' "$scratch/out") stages listed to run, none ran"

# ONE BYTE CHANGED
flow eco
[ $status = 0 ] || fail "changed byte: make eco exited with $status"
[ "$ran" = "cts grt route final eco" ] || fail "changed byte: ran '$ran', expected cts to eco"
second=$(keys)
for stage in $all; do
  before=$(echo "$first" | grep "^$stage ")
  after=$(echo "$second" | grep "^$stage ")
  case $stage in
    synth|floorplan|place) [ "$before" = "$after" ] || fail "changed byte: the $stage key changed" ;;
    *) [ "$before" != "$after" ] || fail "changed byte: the $stage key did not change" ;;
  esac
done
echo "ok    changed byte: ran $ran, keys of synth to place kept"

# RESULT MISSING
rm "$work/results/5_1_grt.odb"
flow eco
[ $status = 0 ] || fail "result missing: make eco exited with $status"
[ "$ran" = "grt route final eco" ] || fail "result missing: ran '$ran', expected grt to eco"
echo "ok    result missing: ran $ran"

# FAILED STAGE
rm "$work/keys/route.key"
STAGE_CASE_FAIL=route flow eco
[ $status != 0 ] || fail "failed stage: make eco passed"
[ -z "$ran" ] || fail "failed stage: ran '$ran'"
keys | grep '^route none$' > /dev/null || fail "failed stage: route has a key"
keys | grep '^eco none$' > /dev/null || fail "failed stage: eco has a key"
flow eco
[ "$ran" = "route final eco" ] || fail "failed stage: the next run ran '$ran', expected route to eco"
echo "ok    failed stage: no key left, the next run ran $ran"

# MISSING INPUTS
mv "$tree/flow/detail_route.tcl" "$scratch/detail_route.tcl"
flow eco
[ $status != 0 ] || fail "missing input: make eco passed without flow/detail_route.tcl"
[ -z "$ran" ] || fail "missing input: ran '$ran'"
grep -q 'route: input flow/detail_route.tcl is missing' "$scratch/out" || fail "missing input: no message"
mv "$scratch/detail_route.tcl" "$tree/flow/detail_route.tcl"
echo "ok    missing input: $(grep -m1 'is missing' "$scratch/out")"

mv "$tree/flow/report.tcl" "$scratch/report.tcl"
flow eco
[ $status != 0 ] || fail "missing source: make eco passed without flow/report.tcl"
grep -q 'sources flow/report.tcl, which is missing' "$scratch/out" || fail "missing source: no message"
mv "$scratch/report.tcl" "$tree/flow/report.tcl"
echo "ok    missing source: $(grep -m1 'which is missing' "$scratch/out")"

flow eco
[ $status = 0 ] && [ -z "$ran" ] || fail "restored inputs: ran '$ran', status $status"
echo "ok    restored inputs: no stage ran"

# MISSING TOOL
status=0
python3 "$tree/flow/stage_key.py" key synth --keys "$scratch/tool_keys" --root "$tree" --work "$work" \
  --orfs "$tree" --stage synth --tool 'no_such_tool -v' --input "$tree/flow/config.mk" > "$scratch/out" 2>&1 || status=$?
[ $status = 2 ] || fail "missing tool: stage_key.py exited with $status"
echo "ok    missing tool: $(head -n 1 "$scratch/out")"
