#!/usr/bin/env python3
"""Signal pins whose access points lie against held clock wiring on M2.

A quick measure of a clock-first route, read before the signal route: a
report, not a check. The detailed router's pin access chooses each pin's
access points from the placement alone; it does not look at routed wiring
or at routing obstructions (checks/pin_access_points.tcl, run route-9). A
signal pin whose preferred access point lies under held clock wiring must
then be reached some other way, and where the router finds none it leaves a
violation that it cannot clear, since the clock wiring is held.

Two steps:

  points   read the preferred access points from a database written by
           checks/pin_access_points.tcl and list them, one signal pin a line
  count    read that list and a database with the clock nets routed, and
           count the signal pins whose preferred access point on M1 has the
           M2 pad of its first via closer to clock M2 than the spacing
           (0.018 um across the track, 0.036 um along it, for the end of
           line): an estimate of the rules, not the rules

Usage: openroad -python -exit checks/held_pin_access.py points AP.odb OUT.txt
       openroad -python -exit checks/held_pin_access.py count  IN.txt CLOCK.odb [TRUNK.odb]
(or the environment HPA_ARGS, the same words with spaces, when openroad
does not pass the arguments on). With TRUNK.odb the count is split by the
route step that drew the clock shape: the trunk step if the net had its wire
in TRUNK.odb, else the leaf step.
"""
import collections
import os
import sys

import odb

SPACE = 0.018
END = 0.036
BIN_UM = 2.0


def read_block(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL  missing input {path}")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        raise SystemExit(f"FAIL  cannot read {path}")
    return db


def signal_net(iterm):
    net = iterm.getNet()
    if net is None or net.isSpecial() or net.getSigType() in ("CLOCK", "POWER", "GROUND"):
        return None
    return net


def points(db_path, out_path):
    block = read_block(db_path).getChip().getBlock()
    pins = without = 0
    with open(out_path, "w") as out:
        out.write(f"# preferred access points of the signal pins of {db_path} (checks/held_pin_access.py points)\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.isFiller():
                continue
            transform = inst.getTransform()
            for iterm in inst.getITerms():
                net = signal_net(iterm)
                if net is None:
                    continue
                pins += 1
                found = []
                for ap in iterm.getPrefAccessPoints():
                    if ap.getLayer().getName() != "M1":
                        continue
                    x, y = ap.getPoint()
                    point = odb.Point(x, y)
                    transform.apply(point)
                    found.append(f"{point.x()},{point.y()}")
                if not found:
                    without += 1
                out.write(f"{inst.getName()}/{iterm.getMTerm().getName()} {net.getName()} {' '.join(found) or '-'}\n")
    if pins == 0:
        raise SystemExit(f"FAIL  no signal pin in {db_path}")
    print(f"{pins} signal pins, {without} without a preferred access point on M1, listed in {out_path}")


def m2_shapes(net):
    out = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == "M2":
                        out.append((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            elif shape.getTechLayer().getName() == "M2":
                out.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return out


def count(list_path, clock_path, trunk_path=None):
    db = read_block(clock_path)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    trunk = None
    if trunk_path:
        trunk_block = read_block(trunk_path).getChip().getBlock()
        trunk = {n.getName() for n in trunk_block.getNets()
                 if n.getSigType() == "CLOCK" and n.getWire() is not None}
    pad = None
    for via in db.getTech().getVias():
        if via.getBottomLayer().getName() == "M1" and via.getTopLayer().getName() == "M2":
            for box in via.getBoxes():
                if box.getTechLayer().getName() == "M2":
                    pad = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            break
    if pad is None:
        raise SystemExit("FAIL  no M1-M2 via in the technology")
    step = round(BIN_UM * unit)
    grid = collections.defaultdict(list)
    clock_nets = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() != "CLOCK":
            continue
        if net.getWire() is None:
            raise SystemExit(f"FAIL  clock net {net.getName()} has no wire in {clock_path}")
        clock_nets += 1
        for box in m2_shapes(net):
            for bx in range(box[0] // step, box[2] // step + 1):
                for by in range(box[1] // step, box[3] // step + 1):
                    grid[(bx, by)].append((box, net.getName()))
    if clock_nets == 0:
        raise SystemExit(f"FAIL  no clock net in {clock_path}")
    space, end = round(SPACE * unit), round(END * unit)
    pins = 0
    against = []
    with open(list_path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) < 3:
                raise SystemExit(f"FAIL  unparsed line {number} of {list_path}: {line.strip()}")
            pins += 1
            name, net_name = words[0], words[1]
            if words[2] == "-":
                continue
            for word in words[2:]:
                try:
                    x, y = (int(v) for v in word.split(","))
                except ValueError:
                    raise SystemExit(f"FAIL  unparsed line {number} of {list_path}: {line.strip()}")
                box = (x + pad[0] - end, y + pad[1] - space, x + pad[2] + end, y + pad[3] + space)
                hit = None
                for other, clock in grid.get((x // step, y // step), []):
                    if other[0] < box[2] and box[0] < other[2] and other[1] < box[3] and box[1] < other[3]:
                        hit = clock
                        break
                if hit:
                    against.append((name, net_name, hit))
                    break
    if pins == 0:
        raise SystemExit(f"FAIL  no pin listed in {list_path}")
    print(f"{clock_path}: {clock_nets} clock nets; {pins} signal pins; {len(against)} with the preferred"
          f" access point's M2 pad against clock M2")
    if trunk is not None:
        steps = collections.Counter("trunk" if clock in trunk else "leaf" for _, _, clock in against)
        print(f"  by the step that drew the clock shape: trunk {steps['trunk']}, leaf {steps['leaf']}")
    for name, net_name, clock in against[:20]:
        print(f"  {name} ({net_name}) against {clock}")


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("-")]
    if not args:
        args = os.environ.get("HPA_ARGS", "").split()
    if len(args) == 3 and args[0] == "points":
        points(args[1], args[2])
    elif len(args) in (3, 4) and args[0] == "count":
        count(*args[1:])
    else:
        raise SystemExit("FAIL  usage: held_pin_access.py points AP.odb OUT.txt | count IN.txt CLOCK.odb [TRUNK.odb]")


main()
