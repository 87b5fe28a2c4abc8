#!/usr/bin/env python3
"""Tables of the failing setup endpoints and the make-up of the worst paths,
from the endpoints.tsv and worst.rpt that checks/grade_paths.tcl writes."""
import argparse
import collections
import csv
import re
import sys
from pathlib import Path

# Pairs of start and end unit, named by the pipeline step they time.
GROUPS = [
    ("cycle-3 loop", r"u_store_set_table|u_last_store_table|rob_head_q|u_stage2", r"u_last_store_table|u_steering"),
    ("SRAM read into cycle 2", r"u_store_set_table\.g_copy|u_slice_predictor\.g_copy|u_dispatch", r"u_store_set_table|u_slice_predictor"),
    ("training read-modify-write", r"u_training|u_in_flight_table|u_store_set_table\.g_copy", r"u_training|u_store_set_table|u_slice_predictor"),
    ("result and in-flight write", r"u_stage3|u_steering|u_result", r"u_in_flight_table|u_result|u_dispatch"),
    ("crossings", r"u_ring", r"u_ring"),
]


def unit(pin):
    name = pin.split("/")[0]
    found = re.match(r"([a-z_0-9]+)\.", name)
    if found:
        return found.group(1)
    return re.sub(r"\[.*", "", name)


def register(pin):
    return re.sub(r"\[\d+\]", "[*]", pin.split("$")[0].split("/")[0])


def group_of(start, end):
    if "/" not in start:
        return "input ports"
    if "/" not in end:
        return "output ports"
    for name, start_pattern, end_pattern in GROUPS:
        if re.match(start_pattern, start) and re.match(end_pattern, end):
            return name
    return "other"


def read_paths(report):
    """Splits worst.rpt into paths and sums each one's delays by kind."""
    paths = []
    for block in report.read_text().split("Startpoint: ")[1:]:
        lines = block.splitlines()
        path = {"start": lines[0].split()[0], "end": "", "launch": 0.0, "capture": 0.0,
                "clock_to_q": 0.0, "buffers": 0.0, "buffer_count": 0, "cells": 0.0,
                "wires": 0.0, "vt": collections.Counter(), "slack": None, "margin": 0.0, "period": 0.0}
        section = "launch"
        previous = None
        for line in lines:
            if line.startswith("Endpoint: "):
                path["end"] = line.split()[1]
            found = re.match(r"\s+(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)", line)
            if "data arrival time" in line:
                section = "capture"
                continue
            if re.search(r"slack \((MET|VIOLATED)\)", line):
                path["slack"] = float(line.split()[0])
            edge = re.search(r"([\d.]+)\s+clock \S+ \((rise|fall) edge\)", line)
            if section == "capture" and edge:
                path["period"] = float(edge.group(1))
            if section == "capture" and re.search(r"uncertainty|pessimism|setup time|max_delay", line):
                path["margin"] += float(line.split()[0])
            if not found:
                continue
            delay, time, _, pin, cell = found.groups()
            delay = float(delay)
            output = previous is not None and pin.split("/")[0] == previous
            previous = pin.split("/")[0]
            if section == "capture":
                path["capture"] = float(time)
                continue
            is_clock = "core_clk" in pin or "clkbuf" in pin or "delaybuf" in pin or "clkload" in pin \
                or "/CLK" in pin or "/GCLK" in pin or cell.startswith("ICG")
            if path["clock_to_q"] == 0.0 and re.search(r"/(Q|QN|rd_out|rdata_out)", pin) or \
                    (path["clock_to_q"] == 0.0 and "/" not in pin and cell == "in" and pin != "core_clk"):
                path["clock_to_q"] = delay
                path["launch"] = float(time) - delay
                continue
            if path["clock_to_q"] == 0.0 or is_clock:
                continue
            if not output:
                path["wires"] += delay
                continue
            vt = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
            if vt:
                path["vt"][vt.group(1)] += 1
            if re.match(r"(BUF|HB)", cell):
                path["buffers"] += delay
                path["buffer_count"] += 1
            else:
                path["cells"] += delay
        paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="output folder of checks/grade_paths.tcl")
    parser.add_argument("--paths", type=int, default=3, help="worst paths to break down")
    options = parser.parse_args()

    endpoints = options.folder / "endpoints.tsv"
    report = options.folder / "worst.rpt"
    for needed in (endpoints, report, options.folder / "summary.rpt"):
        if not needed.is_file() or needed.stat().st_size == 0:
            sys.exit(f"grade_paths.py: {needed} is missing or empty")

    rows = list(csv.DictReader(endpoints.open(), delimiter="\t"))
    if not rows:
        sys.exit("grade_paths.py: no endpoints listed")
    failing = [row for row in rows if float(row["slack_ps"]) < 0]
    summary = (options.folder / "summary.rpt").read_text()
    tns = re.search(r"tns max (-?[\d.]+)", summary)
    wns = re.search(r"wns max (-?[\d.]+)", summary)
    if not tns or not wns:
        sys.exit("grade_paths.py: summary.rpt has no tns or wns line")

    print(f"Failing setup endpoints: {len(failing)}, WNS {float(wns.group(1)):.1f} ps, "
          f"TNS {float(tns.group(1)) / 1000:.1f} ns")
    print()

    # ENDPOINTS BY GROUP
    pairs = collections.defaultdict(list)
    for row in failing:
        key = (group_of(row["start"], row["end"]), unit(row["start"]), unit(row["end"]))
        pairs[key].append(row)
    print(f"{'group':28s} {'start':22s} {'end':22s} {'count':>5s} {'WNS ps':>8s} {'TNS ns':>8s}  main start -> end")
    for key, members in sorted(pairs.items(), key=lambda item: min(float(r["slack_ps"]) for r in item[1])):
        slacks = [float(r["slack_ps"]) for r in members]
        starts = collections.Counter(register(r["start"]) for r in members).most_common(1)[0][0]
        ends = collections.Counter(register(r["end"]) for r in members).most_common(1)[0][0]
        print(f"{key[0]:28s} {key[1]:22s} {key[2]:22s} {len(members):5d} {min(slacks):8.1f} "
              f"{sum(slacks) / 1000:8.2f}  {starts} -> {ends}")
    print()

    # THRESHOLD VOLTAGE ON FAILING PATHS
    mix = collections.Counter()
    for row in failing:
        for column, name in (("rvt", "RVT"), ("lvt", "LVT"), ("slvt", "SLVT")):
            mix[name] += int(row[column])
    total = sum(mix.values())
    if total:
        print("Cells on the failing paths: " + ", ".join(
            f"{name} {mix[name]} ({100.0 * mix[name] / total:.0f}%)" for name in ("RVT", "LVT", "SLVT")))
        print()

    # MAKE-UP OF THE WORST PATHS
    paths = read_paths(report)
    if not paths:
        sys.exit("grade_paths.py: worst.rpt holds no path")
    print(f"{'start':48s} {'end':52s} {'slack':>7s} {'skew':>6s} {'clk-q':>6s} "
          f"{'buffers':>9s} {'cells':>6s} {'wires':>6s} {'margin':>7s}  RVT/LVT/SLVT")
    for path in paths[:options.paths]:
        if path["slack"] is None:
            sys.exit(f"grade_paths.py: no slack line for the path from {path['start']}")
        skew = "-"
        if "$" in path["start"] or "u_macro" in path["start"]:
            skew = f"{path['capture'] - path['period'] - path['launch']:.1f}"
        print(f"{path['start']:48s} {path['end']:52s} {path['slack']:7.1f} "
              f"{skew:>6s} {path['clock_to_q']:6.1f} "
              f"{path['buffers']:6.1f}/{path['buffer_count']:<2d} {path['cells']:6.1f} {path['wires']:6.1f} "
              f"{path['margin']:7.1f}  {path['vt']['R']}/{path['vt']['L']}/{path['vt']['SL']}")


if __name__ == "__main__":
    main()
