#!/usr/bin/env python3
"""Clock nets that feed a clock gate's clock pin, read from a database.

A report, not a check: checks/check_layout.py judges the clock layers. Such a
net belongs to the trunk, since a clock gate takes the place of a leaf
buffer. The report counts these nets and gives their wire by layer.

Usage: openroad -python -exit checks/gate_feed_nets.py ODB [OUT.csv]
"""
import collections
import csv
import os
import sys

import odb

LOW = ["M1", "M2", "M3", "M4", "M5"]


def wire_by_layer(net, dbu):
    lengths = collections.Counter()
    wire = net.getWire()
    if wire is None:
        return lengths
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                continue
            run = max(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin())
            lengths[shape.getTechLayer().getName()] += run / dbu
    return lengths


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("-")]
    if not args or not os.path.exists(args[0]):
        print(f"FAIL: missing database {args[0] if args else ''!r}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, args[0])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    rows = []
    totals = collections.Counter()
    clock_nets = routed = with_registers = 0
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        clock_nets += 1
        gates = registers = buffers = 0
        driver = ""
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster()
            if iterm.isOutputSignal():
                driver = master.getName()
                continue
            if master.getName().startswith("ICG"):
                gates += 1
            elif master.isSequential() or master.isBlock():
                registers += 1
            else:
                buffers += 1
        if not gates:
            continue
        lengths = wire_by_layer(net, dbu)
        routed += net.getWire() is not None
        with_registers += registers > 0
        totals.update(lengths)
        low = sum(lengths[layer] for layer in LOW)
        rows.append([net.getName(), driver, gates, buffers, registers, f"{low:.2f}",
                     f"{lengths['M6'] + lengths['M7']:.2f}"] + [f"{lengths[layer]:.2f}" for layer in LOW])

    low_total = sum(totals[layer] for layer in LOW)
    print(f"clock nets {clock_nets}, of which {len(rows)} feed a clock gate ({routed} routed, "
          f"{with_registers} also reach register or macro clock pins)")
    print(f"their wire: {low_total:.1f} um below M6 (" +
          ", ".join(f"{layer} {totals[layer]:.1f}" for layer in LOW) +
          f"), {totals['M6'] + totals['M7']:.1f} um on M6 and M7")
    if len(args) > 1:
        with open(args[1], "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["net", "driver", "gates", "buffers", "registers", "below_m6_um", "m6_m7_um"] + LOW)
            writer.writerows(sorted(rows, key=lambda row: -float(row[5])))
    if not rows:
        print("FAIL: no clock net feeds a clock gate")
        sys.exit(1)


main()
