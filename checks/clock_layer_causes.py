#!/usr/bin/env python3
"""Causes of clock wire off its layers, read from a routed database.

A report, not a check: checks/check_layout.py judges the clock layers. This
script explains each trunk piece that it would list (a wire below M6 longer
than 1.0 um) and each leaf shape above M5, so that a fix can aim at a cause.

For each connected group of lower-layer shapes that holds a long piece, it
names what the group joins: ports, cell pins and via stacks up to M6. The
group then falls in one class:

  port       the group touches a port of the block
  pin-pin    it joins two or more cell pins and never rises to M6 or M7
  dip        it joins no pin: an M6/M7 route drops below M6 and rises again
  pin-jog    it joins a pin to a stack that stands more than 1.0 um away

and each pin of a group is described by what lies over it: an M5 supply
strap, a supply via stack, a reserved-track obstruction on M6 or M7.

Usage: openroad -python -exit checks/clock_layer_causes.py ODB [OUT.csv]
(the arguments are read from the environment CAUSES_ODB and CAUSES_OUT when
openroad does not pass them on).
"""
import collections
import os
import sys

import odb

LOW = ["M1", "M2", "M3", "M4", "M5"]
TRUNK = {"M6", "M7"}
JOG_UM = 1.0


def is_leaf(net):
    sinks = 0
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        master = iterm.getInst().getMaster()
        if master.getName().startswith("ICG"):
            return False
        if master.isSequential() or master.isBlock():
            sinks += 1
    return sinks > 0


def wire_shapes(net):
    """(kind, bottom, top, x1, y1, x2, y2) for every segment and via."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via.getBottomLayer().getName(), via.getTopLayer().getName(),
                               shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            else:
                layer = shape.getTechLayer().getName()
                shapes.append(("wire", layer, layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def touch(a, b):
    return a[3] <= b[5] and b[3] <= a[5] and a[4] <= b[6] and b[4] <= a[6]


def layers(shape):
    return {shape[1], shape[2]}


def length(shape):
    return max(shape[5] - shape[3], shape[6] - shape[4])


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("-")]
    odb_path = args[0] if args else os.environ.get("CAUSES_ODB", "")
    out_path = args[1] if len(args) > 1 else os.environ.get("CAUSES_OUT", "")
    if not odb_path or not os.path.exists(odb_path):
        print(f"FAIL: missing database {odb_path!r}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    supply = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    name = "stack" if via is not None and via.getBottomLayer().getName() in ("M5", "M6", "M7") else "via"
                    supply[name].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                else:
                    supply[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    reserved = collections.defaultdict(list)
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in TRUNK:
            reserved[layer.getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    def over(boxes, x, y, reach):
        return any(b[0] - reach <= x <= b[2] + reach and b[1] - reach <= y <= b[3] + reach for b in boxes)

    rows = []
    counts = collections.Counter()
    trunk_nets = leaf_nets = 0
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.getWire() is None:
            continue
        shapes = wire_shapes(net)
        if is_leaf(net):
            leaf_nets += 1
            for shape in shapes:
                if layers(shape) & (TRUNK | {"M8", "M9"}) and shape[0] == "wire":
                    rows.append(["leaf-high", net.getName(), shape[1], f"{length(shape) / dbu:.2f}",
                                 f"{shape[3] / dbu:.3f}", f"{shape[4] / dbu:.3f}", "", "", ""])
                    counts["leaf-high"] += 1
            continue
        trunk_nets += 1
        long_pieces = [i for i, s in enumerate(shapes)
                       if s[0] == "wire" and s[1] in LOW and length(s) / dbu > JOG_UM]
        low = [i for i, s in enumerate(shapes) if layers(s) <= set(LOW)]
        seen = set()
        for first in long_pieces:
            if first in seen:
                continue
            group = {first}
            todo = [first]
            while todo:
                j = todo.pop()
                for k in low:
                    if k not in group and layers(shapes[j]) & layers(shapes[k]) and touch(shapes[j], shapes[k]):
                        group.add(k)
                        todo.append(k)
            seen |= group
            stacks = [s for s in shapes if s[0] == "via" and s[1] == "M5"
                      and any("M5" in layers(shapes[k]) and touch(s, shapes[k]) for k in group)]
            pins = []
            for iterm in net.getITerms():
                box = iterm.getBBox()
                pin = ("pin", "M1", "M1", box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if any(layers(shapes[k]) & {"M1", "M2"} and touch(pin, shapes[k]) for k in group):
                    pins.append((iterm, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
            ports = []
            for bterm in net.getBTerms():
                for bpin in bterm.getBPins():
                    for box in bpin.getBoxes():
                        name = box.getTechLayer().getName()
                        port = ("port", name, name, box.xMin(), box.yMin(), box.xMax(), box.yMax())
                        if any(touch(port, shapes[k]) for k in group):
                            ports.append(bterm.getName())
            if ports:
                cause = "port"
            elif not stacks:
                cause = "pin-pin"
            elif not pins:
                cause = "dip"
            else:
                cause = "pin-jog"
            counts[cause] += 1
            pieces = " ".join(f"{shapes[k][1]}:{length(shapes[k]) / dbu:.2f}" for k in sorted(group) if k in long_pieces)
            notes = []
            for iterm, x, y in pins:
                near = []
                if over(supply.get("M5", []), x, y, 0.10 * dbu):
                    near.append("M5-strap")
                if over(supply.get("stack", []), x, y, 0.30 * dbu):
                    near.append("supply-stack")
                for layer in sorted(TRUNK):
                    if over(reserved[layer], x, y, 0.05 * dbu):
                        near.append(f"reserved-{layer}")
                distance = min((abs((s[3] + s[5]) // 2 - x) + abs((s[4] + s[6]) // 2 - y) for s in stacks), default=0)
                notes.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                             f"({iterm.getInst().getMaster().getName()};stack {distance / dbu:.2f} um;"
                             f"{'+'.join(near) or 'clear'})")
            x1 = min(shapes[k][3] for k in group) / dbu
            y1 = min(shapes[k][4] for k in group) / dbu
            rows.append([cause, net.getName(), pieces, "", f"{x1:.3f}", f"{y1:.3f}",
                         "NDR" if net.getNonDefaultRule() is not None else "", str(len(stacks)), " ".join(notes)])

    header = "cause,net,pieces,length_um,x_um,y_um,rule,stacks,pins"
    lines = [header] + [",".join(f'"{v}"' if "," in v else v for v in row) for row in rows]
    if out_path:
        with open(out_path, "w") as stream:
            stream.write(f"# Generated by checks/clock_layer_causes.py from {os.path.basename(odb_path)}\n")
            stream.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    print(f"summary: {trunk_nets} trunk nets, {leaf_nets} leaf nets; "
          + ", ".join(f"{cause} {counts[cause]}" for cause in ("port", "pin-pin", "dip", "pin-jog", "leaf-high")))


main()
