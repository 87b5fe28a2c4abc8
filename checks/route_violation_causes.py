#!/usr/bin/env python3
"""Causes of the detailed router's violations beside held clock wiring.

A report, not a check: the router's own report and signoff judge the route.
For each violation of a detailed-route report (5_route_drc.rpt) this script
names the signal net, the clock shape it meets (net, layer, segment or via
pad, and the route step that drew it: the trunk step if the net already had
its wire in the trunk database, else the leaf step), the signal pin beside
it, and what the signal has there: an access via (a V1 or V2 pad on the
layer), a stub (a segment that ends within 0.1 um of the pin) or a track (a
longer segment).

Usage: openroad -python -exit checks/route_violation_causes.py \
         ROUTE.odb TRUNK.odb DRC.rpt [OUT.csv]
(or the environment CAUSES_ROUTE_ODB, CAUSES_TRUNK_ODB, CAUSES_DRC and
CAUSES_OUT). ROUTE.odb must hold the clock nets' wires, as 5_2_route.odb does
once they are released.
"""
import collections
import csv
import os
import re
import sys

import odb

NEAR_UM = 0.05
PIN_UM = 0.3


def read_block(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        raise SystemExit(f"FAIL  cannot read {path}")
    return db.getChip().getBlock()


def shapes(net):
    """(layer, x1, y1, x2, y2, kind) of every segment and via pad of a net."""
    out = []
    wire = net.getWire()
    if wire is None:
        return out
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                cut = [b.getTechLayer().getName() for b in via.getBoxes()
                       if b.getTechLayer() is not None and b.getTechLayer().getType() == "CUT"]
                name = cut[0] if cut else "via"
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is None or layer.getType() == "CUT":
                        continue
                    out.append((layer.getName(), x + box.xMin(), y + box.yMin(),
                                x + box.xMax(), y + box.yMax(), f"{name} pad"))
            else:
                out.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                            shape.xMax(), shape.yMax(), "segment"))
    return out


def gap(a, b):
    """Distance between two boxes (x1, y1, x2, y2), 0 where they touch."""
    dx = max(0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0, max(a[1], b[1]) - min(a[3], b[3]))
    return max(dx, dy)


def parse_report(path):
    violations = []
    current = None
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("violation type:"):
                current = {"type": line.split(":", 1)[1].strip(), "nets": [], "obstruction": False}
                violations.append(current)
            elif line.startswith("srcs:"):
                current["nets"] = re.findall(r"net:(\S+)", line)
                current["obstruction"] = "obstruction:" in line
            elif line.startswith("bbox"):
                match = pattern.match(line)
                if not match:
                    raise SystemExit(f"FAIL  unparsed line in {path}: {line}")
                current["box"] = tuple(float(v) for v in match.groups()[:4])
                current["layer"] = match.group(5)
            elif line:
                raise SystemExit(f"FAIL  unparsed line in {path}: {line}")
    for violation in violations:
        if "box" not in violation:
            raise SystemExit(f"FAIL  violation without bbox in {path}")
    return violations


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("-")]
    route_path = args[0] if args else os.environ.get("CAUSES_ROUTE_ODB", "")
    trunk_path = args[1] if len(args) > 1 else os.environ.get("CAUSES_TRUNK_ODB", "")
    drc_path = args[2] if len(args) > 2 else os.environ.get("CAUSES_DRC", "")
    out_path = args[3] if len(args) > 3 else os.environ.get("CAUSES_OUT", "")
    for path in (route_path, trunk_path, drc_path):
        if not path or not os.path.isfile(path):
            raise SystemExit(f"FAIL  missing input: {path!r}")
    block = read_block(route_path)
    unit = block.getDbUnitsPerMicron()
    trunk_block = read_block(trunk_path)
    trunk_nets = {n.getName() for n in trunk_block.getNets()
                  if n.getSigType() == "CLOCK" and n.getWire() is not None}

    clock = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.isSpecial():
            continue
        if net.getWire() is None:
            raise SystemExit(f"FAIL  clock net {net.getName()} has no wire in {route_path}")
        for shape in shapes(net):
            clock[shape[0]].append((shape[1:5], shape[5], net.getName()))

    rows = []
    for index, violation in enumerate(parse_report(drc_path), 1):
        box = tuple(round(v * unit) for v in violation["box"])
        layer = violation["layer"]
        signals = [n for n in violation["nets"] if block.findNet(n.replace("\\", "")) is not None
                   or block.findNet(n) is not None]
        signal_name = signals[0] if signals else ""
        signal = block.findNet(signal_name) or block.findNet(signal_name.replace("\\", ""))
        if signal is None:
            raise SystemExit(f"FAIL  violation {index}: no signal net named in the report")
        best = None
        for shape_box, kind, name in clock.get(layer, []):
            distance = gap(box, shape_box)
            if distance <= NEAR_UM * unit and (best is None or distance < best[0]):
                best = (distance, kind, name)
        if best is None:
            clock_net, clock_kind, step = "none within 0.05 um", "", ""
        else:
            clock_net, clock_kind = best[2], best[1]
            step = "trunk" if clock_net in trunk_nets else "leaf"
        pin, pin_distance = "", None
        for iterm in signal.getITerms():
            pin_box = iterm.getBBox()
            distance = gap(box, (pin_box.xMin(), pin_box.yMin(), pin_box.xMax(), pin_box.yMax()))
            if distance <= PIN_UM * unit and (pin_distance is None or distance < pin_distance):
                pin = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} ({iterm.getInst().getMaster().getName()})"
                pin_distance = distance
        need = "none on the layer"
        need_distance = None
        for shape in shapes(signal):
            if shape[0] != layer:
                continue
            distance = gap(box, shape[1:5])
            if need_distance is None or distance < need_distance:
                need_distance = distance
                if shape[5] != "segment":
                    need = f"access via ({shape[5]})"
                else:
                    length = max(shape[3] - shape[1], shape[4] - shape[2]) / unit
                    need = f"stub {length:.3f} um" if length <= 0.3 else f"track {length:.3f} um"
        rows.append({
            "index": index, "type": violation["type"], "layer": layer,
            "x": f"{violation['box'][0]:.3f}", "y": f"{violation['box'][1]:.3f}",
            "signal": signal_name, "signal_pin": pin or "none within 0.3 um",
            "signal_has": need, "clock_net": clock_net, "clock_shape": clock_kind,
            "clock_step": step,
        })
    fields = list(rows[0].keys()) if rows else ["index"]
    if out_path:
        with open(out_path, "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=fields)
            writer.writeheader()
            writer.writerows(rows)
    for row in rows:
        print("  ".join(str(row[f]) for f in fields))
    summary = collections.Counter((r["type"], r["clock_step"], r["clock_shape"], r["signal_has"].split(" ")[0])
                                  for r in rows)
    print("summary (type, clock step, clock shape, signal has): count")
    for key, count in sorted(summary.items()):
        print(f"  {', '.join(key)}: {count}")
    print(f"{len(rows)} violations read from {drc_path}")


main()
