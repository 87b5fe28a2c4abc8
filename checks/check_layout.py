#!/usr/bin/env python3
import argparse
import glob
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")

SKEW_LIMIT_PS = 80.0
SLVT_LIMIT_PCT = 25.0
TRUNK_LAYERS = {"M6", "M7"}
LEAF_LAYERS = {"M2", "M3", "M4", "M5"}
# A trunk net reaches the pins of its buffers through via stacks, which may
# need a short jog on a lower layer to land on an access point.
ACCESS_JOG_UM = 1.0

# Facts from the routed database, one line each.
LAYOUT_TCL = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "dbu $dbu"

# Every fifth track of M6 and M7, counted from the track grid (indices 4, 9,
# 14 and so on), independent of the obstructions that the flow puts there.
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set reserved {}
  for {set index 4} {$index < [llength $tracks]} {incr index 5} { lappend reserved [lindex $tracks $index] }
  puts "reserved $layer_name [$layer getDirection] [$layer getWidth] $reserved"
}

# Cells: master, placement, and the number of signal pins of the master.
set site_width 0
foreach row [$block getRows] { set site_width [[$row getSite] getWidth]; break }
puts "site $site_width"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  set box [$inst getBBox]
  puts "cell [$master getName] [$master getType] $signals [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Clock nets: a leaf net is driven by the last buffer level (a leaf buffer or
# a clock gate) and reaches register or macro clock pins. Every clock net
# above it is trunk, a net that feeds a clock gate's clock pin included.
proc is_leaf {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} { return 0 }
    if {[$master isSequential] || [$master isBlock]} { incr sinks }
  }
  return [expr {$sinks > 0}]
}

# Wires: each segment and via metal shape of every signal and clock net.
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set kind signal
  if {$type eq "CLOCK"} { set kind [expr {[is_leaf $net] ? "leaf" : "trunk"}] }
  set name [$net getName]
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend pins $x $y }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} { lappend pins $x $y }
  }
  puts "net $kind [list $name] $pins"
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  while {[$paths getNextPath $path]} {
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          if {[$layer getType] ne "ROUTING"} continue
          puts "via [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      } else {
        puts "wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
}
"""

# Clock arrival at every core_clk register and macro clock pin, at the slow
# corner, with propagated clocks and extracted parasitics.
SKEW_TCL = r"""
foreach path $::env(CHECK_LIBS) { read_liberty $path }
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(CHECK_PLATFORM)/setRC.tcl
  if {[grt::have_detailed_routes]} {
    puts "estimate extracted"
    extract_parasitics -ext_model_file $::env(CHECK_PLATFORM)/rcx_patterns.rules
  } elseif {[grt::have_routes]} {
    puts "estimate global_routing"
    estimate_parasitics -global_routing
  } else {
    puts "estimate placement"
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set pins {}
foreach pin [get_pins -quiet [all_registers -clock core_clk -clock_pins]] { lappend pins [list register $pin] }
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend pins [list macro [get_pins [string map {\\ {}} [$iterm getName]]]]
    }
  }
}
foreach entry $pins {
  lassign $entry kind pin
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} { puts "unclocked [get_full_name $pin]"; continue }
  puts "arrival [sta::time_sta_ui [$path arrival]] $kind [get_full_name $pin]"
}
"""


def run_openroad(script_text, environment, label):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(script_text)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, env=dict(os.environ, **environment),
                                timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"FAIL: {label} could not run: {error}")
    finally:
        os.unlink(script.name)
    if result.returncode != 0 or "[ERROR" in result.stdout:
        sys.exit(f"FAIL: {label} stopped:\n{result.stdout[-3000:]}{result.stderr[-3000:]}")
    return result.stdout.splitlines()


def cell_libraries(corner="SS"):
    paths = []
    for vt in ("L", "R", "SL"):
        for pattern in (f"asap7sc7p5t_AO_{vt}VT_{corner}_nldm_211120.lib.gz",
                        f"asap7sc7p5t_INVBUF_{vt}VT_{corner}_nldm_220122.lib.gz",
                        f"asap7sc7p5t_OA_{vt}VT_{corner}_nldm_211120.lib.gz",
                        f"asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib",
                        f"asap7sc7p5t_SIMPLE_{vt}VT_{corner}_nldm_211120.lib.gz"):
            paths.append(os.path.join(PLATFORM, "lib/NLDM", pattern))
    paths += [os.path.join(PLATFORM, "lib/NLDM", name) for name in ("fakeram7_256x32.lib", "fakeregfile_32x46.lib")]
    missing = [path for path in paths if not glob.glob(path)]
    if missing:
        sys.exit(f"FAIL: missing Liberty files {missing}")
    return paths


def overlaps_line(low, high, center, half_width):
    return low < center + half_width and high > center - half_width


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(ROOT, "build/flow/results/6_final.odb"))
    parser.add_argument("--spef", help="parasitics for the skew (default: next to the database, else extracted)")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/brayer_msu.sdc"))
    parser.add_argument("--only", help="comma-separated subset of: skew,slvt,reserved,clock_layers,padding")
    parser.add_argument("--offenders", action="store_true", help="print every offender of a failing item")
    args = parser.parse_args()
    if not os.path.exists(args.odb):
        sys.exit(f"FAIL: missing {args.odb}")
    selected = set(args.only.split(",")) if args.only else {"skew", "slvt", "reserved", "clock_layers", "padding"}

    failures = []
    passes = []

    def check(condition, message, offenders=()):
        print(("ok    " if condition else "FAIL  ") + message)
        (passes if condition else failures).append(message)
        if not condition and args.offenders:
            for offender in offenders:
                print("      offender " + offender)

    if selected - {"skew"}:
        lines = run_openroad(LAYOUT_TCL, {"CHECK_ODB": args.odb}, "layout facts")
        dbu = 1000
        reserved = {}
        site = 0
        cells = []
        nets = []
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "dbu":
                dbu = int(words[1])
            elif words[0] == "reserved":
                reserved[words[1]] = (words[2], int(words[3]) / 2, [int(v) for v in words[4:]])
            elif words[0] == "site":
                site = int(words[1])
            elif words[0] == "cell":
                cells.append((words[1], words[2], int(words[3]), words[4], *[int(v) for v in words[5:9]]))
            elif words[0] == "net":
                name_end = line.index("}") if "{" in line else None
                kind = words[1]
                if name_end is not None:
                    name = line[line.index("{") + 1:name_end]
                    rest = line[name_end + 1:].split()
                else:
                    name, rest = words[2], words[3:]
                pins = [(int(rest[i]), int(rest[i + 1])) for i in range(0, len(rest) - 1, 2)]
                nets.append({"kind": kind, "name": name, "pins": pins, "wires": [], "vias": []})
            elif words[0] in ("wire", "via") and nets:
                nets[-1][words[0] + "s"].append((words[1], *[int(v) for v in words[2:6]]))

        logic = [cell for cell in cells if cell[1] == "CORE" and not cell[0].startswith(("FILLER", "DECAP"))]

        if "slvt" in selected:
            slvt = sum(1 for cell in logic if cell[0].endswith("_SL"))
            share = 100.0 * slvt / max(len(logic), 1)
            check(logic and share <= SLVT_LIMIT_PCT,
                  f"SLVT cells {slvt} of {len(logic)} ({share:.1f}%), at most {SLVT_LIMIT_PCT:.0f}%")

        if "reserved" in selected:
            on_track = []
            for net in nets:
                if net["kind"] not in ("signal", "leaf", "trunk"):
                    continue
                for layer, x1, y1, x2, y2 in net["wires"] + net["vias"]:
                    if layer not in reserved:
                        continue
                    direction, half_width, centers = reserved[layer]
                    low, high = (y1, y2) if direction == "HORIZONTAL" else (x1, x2)
                    if any(overlaps_line(low, high, center, half_width) for center in centers):
                        on_track.append(f"{net['name']} {layer} ({x1 / dbu:.3f} {y1 / dbu:.3f})")
            check(reserved.get("M6") and reserved.get("M7") and not on_track,
                  f"no signal or clock wire on a reserved M6/M7 track ({len(on_track)} shapes: {on_track[:4]})", on_track)

        if "clock_layers" in selected:
            leaf_high, trunk_low, trunk_length, trunk_other = [], [], 0.0, 0.0
            leaves = [net for net in nets if net["kind"] == "leaf"]
            trunks = [net for net in nets if net["kind"] == "trunk"]
            for net in leaves:
                for layer, x1, y1, x2, y2 in net["wires"] + net["vias"]:
                    if layer not in LEAF_LAYERS | {"M1"}:
                        leaf_high.append(f"{net['name']} {layer}")
            for net in trunks:
                for layer, x1, y1, x2, y2 in net["wires"]:
                    length = max(x2 - x1, y2 - y1) / dbu
                    if layer in TRUNK_LAYERS:
                        trunk_length += length
                    else:
                        trunk_other += length
                        if length > ACCESS_JOG_UM:
                            trunk_low.append(f"{net['name']} {layer} {length:.2f} um")
            check(bool(leaves), f"{len(leaves)} leaf clock nets found")
            check(bool(trunks) and trunk_length > 0, f"{len(trunks)} trunk clock nets, {trunk_length:.1f} um on M6/M7")
            check(not leaf_high, f"leaf clock wire only on M1 to M5 ({len(leaf_high)} shapes above: {leaf_high[:4]})", leaf_high)
            check(not trunk_low, f"trunk clock wire on M6 and M7, lower layers only in jogs up to {ACCESS_JOG_UM} um "
                  f"({trunk_other:.1f} um in jogs; {len(trunk_low)} longer: {trunk_low[:4]})", trunk_low)

        if "padding" in selected:
            rows = {}
            for cell in cells:
                if cell[1].startswith("CORE") or cell[1] in ("CORE_WELLTAP", "CORE_SPACER"):
                    rows.setdefault(cell[5], []).append(cell)
            padded = 0
            abutting = []
            for row_cells in rows.values():
                neighbours = sorted((c for c in row_cells if not c[0].startswith(("FILLER", "DECAP"))),
                                    key=lambda c: c[4])
                for index, cell in enumerate(neighbours):
                    if cell[2] < 6 or cell[1] != "CORE":
                        continue
                    padded += 1
                    left = neighbours[index - 1] if index > 0 else None
                    right = neighbours[index + 1] if index + 1 < len(neighbours) else None
                    if (left and cell[4] - left[6] < site) or (right and right[4] - cell[6] < site):
                        abutting.append(f"{cell[0]} at ({cell[4] / dbu:.3f} {cell[5] / dbu:.3f})")
            check(padded > 0 and site > 0, f"{padded} cells with six or more signal pins")
            check(not abutting, f"one site of padding held on both sides ({len(abutting)} without: {abutting[:4]})", abutting)

    if "skew" in selected:
        spef = args.spef
        if spef is None:
            candidate = os.path.splitext(args.odb)[0] + ".spef"
            spef = candidate if os.path.exists(candidate) else ""
        lines = run_openroad(SKEW_TCL, {"CHECK_ODB": args.odb, "CHECK_SPEF": spef, "CHECK_SDC": args.sdc,
                                         "CHECK_PLATFORM": PLATFORM, "CHECK_LIBS": " ".join(cell_libraries())},
                             "slow-corner timing")
        source = "SPEF " + spef if spef else "none"
        for line in lines:
            if line.startswith("estimate "):
                source = {"extracted": "extracted from the detailed routes",
                          "global_routing": "estimated on the global routes",
                          "placement": "estimated on the placement, clock wires as M5"}[line.split()[1]]
        print(f"      parasitics: {source}")
        arrivals = []
        for line in lines:
            words = line.split()
            if words and words[0] == "arrival":
                arrivals.append((float(words[1]), words[3], words[2]))
        unclocked = [line for line in lines if line.startswith("unclocked")]
        check(len(arrivals) > 1000 and not unclocked,
              f"{len(arrivals)} core_clk clock pins timed ({len(unclocked)} without a clock arrival)")
        if arrivals:
            early = min(arrivals)
            late = max(arrivals)
            mean = sum(a[0] for a in arrivals) / len(arrivals)
            skew = late[0] - early[0]
            for kind in ("register", "macro"):
                group = [a[0] for a in arrivals if a[2] == kind]
                if group:
                    print(f"      {kind} clock pins {len(group)}: {min(group):.1f} to {max(group):.1f} ps")
            print(f"      latency mean {mean:.1f} ps, earliest {early[0]:.1f} ps ({early[1]}), latest {late[0]:.1f} ps ({late[1]})")
            check(skew < SKEW_LIMIT_PS, f"core_clk skew {skew:.1f} ps, under {SKEW_LIMIT_PS:.0f} ps")

    print(f"check_layout: {len(passes)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
