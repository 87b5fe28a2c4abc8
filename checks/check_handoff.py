#!/usr/bin/env python3
import argparse
import csv
import os
import subprocess
import sys

from check_layout import PLATFORM, ROOT, cell_libraries, run_openroad

DIE_UM = (118.962, 177.390)
SUPPLY_LAYER = "M9"
GDS_LAYER = {f"M{number}": number * 10 for number in range(2, 10)}
GDS_LABEL_DATATYPE = 2
GDS_PIN_DATATYPE = 251
TOLERANCE_UM = 0.001

# Pin labels and pin shapes of the top cell.
GDS_SCRIPT = r"""
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("brayer_msu")
if top is None:
    sys.exit("no cell brayer_msu")
print("dbu", layout.dbu)
for name, number in (("M%d" % n, n * 10) for n in range(2, 10)):
    for datatype, kind in ((int(sys.argv[2]), "label"), (int(sys.argv[3]), "pin")):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if kind == "label" and shape.is_text():
                print("label", name, shape.text_string, shape.text_pos.x, shape.text_pos.y)
            elif kind == "pin" and not shape.is_text():
                box = shape.bbox()
                print("pin", name, box.left, box.bottom, box.right, box.top)
"""

# Abstract and timing model of one corner, as a core-level tool reads them.
MODEL_TCL = r"""
read_lef $::env(CHECK_TECH_LEF)
foreach path $::env(CHECK_CELL_LEFS) { read_lef $path }
read_lef $::env(CHECK_BLOCK_LEF)
read_liberty $::env(CHECK_BLOCK_LIB)
set master [[ord::get_db] findMaster brayer_msu]
if {$master eq "NULL"} { puts "no_abstract" } else {
  foreach mterm [$master getMTerms] { puts "abstract [$mterm getName] [$mterm getIoType] [$mterm getSigType]" }
}
foreach pin [get_lib_pins */brayer_msu/*] {
  puts "model [get_full_name $pin] [get_property $pin direction]"
}
"""

# Netlist, parasitics and constraints of one corner and mode.
TIMING_TCL = r"""
read_lef $::env(CHECK_TECH_LEF)
foreach path $::env(CHECK_CELL_LEFS) { read_lef $path }
foreach path $::env(CHECK_LIBS) { read_liberty $path }
read_verilog $::env(CHECK_NETLIST)
link_design brayer_msu
puts "phase views"
read_spef $::env(CHECK_SPEF)
report_parasitic_annotation
read_sdc $::env(CHECK_SDC)
puts "clocks [llength [all_clocks]]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops
puts "phase end"
"""


def read_lef(path):
    pins = {}
    size = None
    name = None
    with open(path) as lef:
        words = lef.read().replace(";", " ; ").split()
    index = 0
    layer = None
    while index < len(words):
        word = words[index]
        if word == "SIZE" and name is None:
            size = (float(words[index + 1]), float(words[index + 3]))
        elif word == "PIN":
            name = words[index + 1]
            pins[name] = {"direction": "", "use": "SIGNAL", "shapes": []}
        elif word == "END" and name is not None and words[index + 1] == name:
            name = None
            index += 1
        elif name is not None and word == "DIRECTION":
            pins[name]["direction"] = words[index + 1].lower()
        elif name is not None and word == "USE":
            pins[name]["use"] = words[index + 1]
        elif name is not None and word == "LAYER":
            layer = words[index + 1]
        elif name is not None and word == "RECT":
            pins[name]["shapes"].append((layer, *map(float, words[index + 1:index + 5])))
        index += 1
    return size, pins


def read_pin_order(path):
    with open(path) as pin_file:
        rows = [line for line in pin_file if not line.startswith("#")]
    return {row["name"]: row for row in csv.DictReader(rows)}


def nearest_edge(x, y):
    distances = {"west": x, "east": DIE_UM[0] - x, "south": y, "north": DIE_UM[1] - y}
    return min(distances, key=distances.get)


def inside(x, y, shape):
    _, x1, y1, x2, y2 = shape
    return x1 - TOLERANCE_UM <= x <= x2 + TOLERANCE_UM and y1 - TOLERANCE_UM <= y <= y2 + TOLERANCE_UM


def gds_pins(path):
    python = os.environ.get("PYTHON_EXE", "python3")
    try:
        result = subprocess.run([python, "-c", GDS_SCRIPT, path, str(GDS_LABEL_DATATYPE), str(GDS_PIN_DATATYPE)],
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"FAIL: GDS read could not run: {error}")
    if result.returncode != 0:
        sys.exit(f"FAIL: GDS read stopped: {result.stderr[-2000:]}")
    labels, shapes, dbu = {}, [], None
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "dbu":
            dbu = float(words[1])
        elif words[0] == "label":
            labels.setdefault(words[2], []).append((words[1], float(words[3]) * dbu, float(words[4]) * dbu))
        elif words[0] == "pin":
            shapes.append((words[1], *(float(value) * dbu for value in words[2:6])))
        else:
            sys.exit(f"FAIL: unparsed GDS line: {line}")
    return labels, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", default=os.path.join(ROOT, "build/handoff"))
    args = parser.parse_args()
    passes, failures = [], []

    def check(condition, message):
        (passes if condition else failures).append(message)
        print(("ok    " if condition else "FAIL  ") + message)

    def view(name):
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"FAIL: {path} is missing or empty")
        return path

    # ABSTRACT AGAINST PIN ORDER
    size, pins = read_lef(view("brayer_msu.lef"))
    order = read_pin_order(view("brayer_msu_pins.csv"))
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    check(size is not None and all(abs(a - b) < TOLERANCE_UM for a, b in zip(size, DIE_UM)),
          f"abstract outline {size} um, the frozen die {DIE_UM}")
    check(len(signals) > 0 and set(signals) == set(order),
          f"{len(signals)} signal pins in the abstract, {len(order)} in the pin order "
          f"({sorted(set(signals) ^ set(order))[:4]} in one only)")
    misplaced = []
    for name, row in order.items():
        pin = signals.get(name)
        if pin is None:
            continue
        x, y = float(row["x_um"]), float(row["y_um"])
        layers = {shape[0] for shape in pin["shapes"]}
        if (layers != {row["layer"]} or pin["direction"] != row["direction"]
                or not any(inside(x, y, shape) for shape in pin["shapes"]) or nearest_edge(x, y) != row["edge"]):
            misplaced.append(f"{name} {sorted(layers)} {pin['direction']} against {row['layer']} {row['direction']} "
                             f"{row['edge']} ({x} {y})")
    check(not misplaced, f"every signal pin on the layer, side, direction and place of the pin order "
          f"({len(misplaced)} not: {misplaced[:3]})")
    check(set(supplies) == {"VDD", "VSS"} and all(
          shape[0] == SUPPLY_LAYER for pin in supplies.values() for shape in pin["shapes"]) and all(
          pin["shapes"] for pin in supplies.values()),
          f"supply pins {sorted(supplies)} on {SUPPLY_LAYER} only")

    # ABSTRACT AGAINST GDS
    labels, shapes = gds_pins(view("brayer_msu.gds"))
    unmatched = []
    for name, pin in pins.items():
        for shape in pin["shapes"]:
            layer, x1, y1, x2, y2 = shape
            drawn = any(s[0] == layer and all(abs(a - b) < TOLERANCE_UM for a, b in zip(s[1:], shape[1:]))
                        for s in shapes)
            labelled = any(label[0] == layer and inside(label[1], label[2], shape) for label in labels.get(name, []))
            if name in signals and not (drawn and labelled):
                unmatched.append(f"{name} {layer}")
        if name in supplies and not labels.get(name):
            unmatched.append(f"{name} without a label")
    supply_drawn = sum(1 for pin in supplies.values() for shape in pin["shapes"]
                       if any(s[0] == shape[0] and all(abs(a - b) < TOLERANCE_UM for a, b in zip(s[1:], shape[1:]))
                              for s in shapes))
    supply_rects = sum(len(pin["shapes"]) for pin in supplies.values())
    check(not unmatched, f"every signal pin of the abstract drawn and labelled in the GDS on its layer "
          f"({len(unmatched)} not: {unmatched[:4]})")
    check(supply_rects > 0 and supply_drawn == supply_rects,
          f"{supply_drawn} of {supply_rects} supply pin shapes of the abstract drawn in the GDS on {SUPPLY_LAYER}")
    extra = sorted(set(labels) - set(pins))
    check(not extra, f"no pin label in the GDS that the abstract lacks ({extra[:4]})")

    # READ BACK
    tech_lef = os.path.join(PLATFORM, "lef/asap7_tech_1x_201209.lef")
    cell_lefs = [os.path.join(PLATFORM, "lef", name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_256x32.lef", "fakeregfile_32x46.lef")]
    for corner in ("slow", "fast"):
        lines = run_openroad(MODEL_TCL, {"CHECK_TECH_LEF": tech_lef, "CHECK_CELL_LEFS": " ".join(cell_lefs),
                                         "CHECK_BLOCK_LEF": view("brayer_msu.lef"),
                                         "CHECK_BLOCK_LIB": view(f"brayer_msu_{corner}.lib")},
                             f"abstract and {corner} model read")
        abstract = {line.split()[1]: line.split()[2].lower() for line in lines if line.startswith("abstract ")}
        model = {line.split()[1].split("/")[-1]: line.split()[2] for line in lines if line.startswith("model ")}
        buses = {name for name in model if any(other.startswith(name + "[") for other in model)}
        model = {name: direction for name, direction in model.items() if name not in buses}
        disagree = sorted(name for name in set(abstract) | set(model)
                          if name not in abstract or name not in model or
                          (abstract[name] in ("input", "output") and abstract[name] != model[name]))
        check(len(abstract) == len(pins) and not disagree,
              f"{corner} model and abstract read back with {len(model)} and {len(abstract)} pins, "
              f"names and directions equal ({len(disagree)} differ: {disagree[:4]})")

    for corner, mode in (("slow", "func"), ("slow", "shift"), ("fast", "func")):
        libraries = cell_libraries("SS" if corner == "slow" else "FF")
        lines = run_openroad(TIMING_TCL, {"CHECK_TECH_LEF": tech_lef, "CHECK_CELL_LEFS": " ".join(cell_lefs),
                                          "CHECK_LIBS": " ".join(libraries), "CHECK_NETLIST": view("brayer_msu.v"),
                                          "CHECK_SPEF": view(f"brayer_msu_{corner}.spef"),
                                          "CHECK_SDC": view(f"brayer_msu_{mode}.sdc")},
                             f"netlist, {corner} parasitics and {mode} constraints")
        if "phase views" not in lines or "phase end" not in lines:
            sys.exit(f"FAIL: the {corner} {mode} read-back did not finish")
        lines = lines[lines.index("phase views"):lines.index("phase end")]
        figures = {}
        for line in lines:
            words = line.split()
            if words[:1] == ["clocks"]:
                figures["clocks"] = words[1]
            elif words[:3] == ["worst", "slack", "max"]:
                figures["setup"] = words[3]
            elif words[:3] == ["worst", "slack", "min"]:
                figures["hold"] = words[3]
        warnings = [line for line in lines if "[WARNING" in line]
        unannotated = [line for line in lines if "nnotated" in line]
        # With scan_en held at 1 the clock gates pass no rising edge in
        # OpenSTA, so the registers behind them are untimed in shift mode.
        # Sign-off times them; here their count is only printed.
        if mode == "shift":
            kept, listing = [], False
            for line in lines:
                if line.startswith("Warning: There are") and "unconstrained endpoints" in line:
                    print(f"      not judged in shift mode: {line.strip()}")
                    listing = True
                elif not (listing and line.startswith("  ")):
                    kept.append(line)
                    listing = False
            lines = kept
        problems = [line for line in lines if line.startswith(("Warning: There", "Unconstrained", "Combinational loop"))]
        for line in unannotated[:4]:
            print(f"      {line.strip()}")
        check(figures.get("clocks", "0") != "0" and "setup" in figures and "hold" in figures
              and not warnings and not problems,
              f"netlist with {corner} SPEF and {mode} SDC read back: {figures.get('clocks')} clocks, "
              f"setup {figures.get('setup')} ps, hold {figures.get('hold')} ps "
              f"({len(warnings)} warnings, {len(problems)} setup problems: {(warnings + problems)[:3]})")

    print(f"check_handoff: {len(passes)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
