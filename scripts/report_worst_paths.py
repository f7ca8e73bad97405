#!/usr/bin/env python3
# Worst register paths from the sign-off's reports

import argparse
import collections
import pathlib
import re
import sys

PIN_LINE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
PERIOD_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \(rise edge\)")


# Split a report into its paths
def read_paths(report):
    paths = []
    current = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "lines": [], "slack": None}
            paths.append(current)
        elif current is None:
            continue
        elif line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            current["group"] = line.split()[2]
        else:
            current["lines"].append(line)
            match = SLACK_LINE.match(line)
            if match:
                current["slack"] = float(match.group(1))
    for path in paths:
        if path["slack"] is None or "end" not in path or "group" not in path:
            sys.exit(f"worst paths: {report} holds a path from {path['start']} with no endpoint, group or slack")
    return paths


# Name the stages of one path
def describe(path):
    pins = []
    edges = []
    for line in path["lines"]:
        match = PERIOD_LINE.match(line)
        if match:
            edges.append(float(match.group(2)))
            continue
        match = PIN_LINE.match(line)
        if match:
            pins.append((len(edges), float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)))
    launch = [pin for pin in pins if pin[0] == 1]
    capture = [pin for pin in pins if pin[0] == 2]
    start_clock = next((index for index, pin in enumerate(launch) if pin[3].endswith("/CLK")), None)
    end_data = next((index for index, pin in enumerate(launch) if pin[3].startswith(path["end"] + "/")), None)
    end_clock = next((pin for pin in capture if pin[3].startswith(path["end"] + "/")), None)
    if start_clock is None or end_data is None or end_clock is None or len(edges) != 2:
        sys.exit(f"worst paths: cannot read the stages of the path from {path['start']} to {path['end']}")
    stages = launch[start_clock + 1:end_data]
    cells = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", pin[4]) for pin in stages)
    data = launch[end_data][2] - launch[start_clock][2]
    return {
        "launch_ps": (launch[start_clock][2] - edges[0]) * 1000,
        "capture_ps": (end_clock[2] - edges[1]) * 1000,
        "data_ps": data * 1000,
        "stages": len(stages),
        "pin": launch[end_data][3].rsplit("/", 1)[1],
        "cells": ", ".join(f"{count} {name}" for name, count in cells.most_common()),
    }


# Keep the register-to-register paths of one clock
def worst(report, clock, count):
    found = []
    for path in read_paths(report):
        if path["group"] != clock or "/" in path["start"] or path["start"] in PORTS:
            continue
        found.append(path)
    found.sort(key=lambda path: path["slack"])
    return found[:count]


PORTS = set()

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="folder of a sign-off run")
parser.add_argument("--ports", required=True, help="Verilog netlist whose top ports are left out")
parser.add_argument("--clock", default="clk")
parser.add_argument("--count", type=int, default=5)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Read the port names
netlist = pathlib.Path(arguments.ports).read_text()
for kind in ("input", "output"):
    for match in re.finditer(rf"^\s*{kind}\s+(?:\[[^\]]+\]\s*)?([^;]+);", netlist, re.M):
        PORTS.update(name.strip() for name in match.group(1).split(","))
if not PORTS:
    sys.exit(f"worst paths: no port found in {arguments.ports}")

lines = [f"# Written by scripts/report_worst_paths.py from {arguments.signoff}/timing/func/{{SS/setup,FF/hold}}.rpt"]
status = 0
for check, corner in (("setup", "SS"), ("hold", "FF")):
    report = pathlib.Path(arguments.signoff) / "timing" / "func" / corner / f"{check}.rpt"
    if not report.exists():
        sys.exit(f"worst paths: {report} is missing")
    paths = worst(report, arguments.clock, arguments.count)
    print(f"worst paths: {len(paths)} {check} paths of {arguments.clock} at {corner} between registers in {report}")
    lines.append("")
    lines.append(f"{check} at {corner}, {arguments.clock}, register to register, {len(paths)} worst in the sign-off's report")
    lines.append("slack_ps  launch_ps  capture_ps  data_ps  stages  start -> end")
    for path in paths:
        stages = describe(path)
        lines.append(f"{path['slack'] * 1000:8.1f}  {stages['launch_ps']:9.1f}  {stages['capture_ps']:10.1f}  "
                     f"{stages['data_ps']:7.1f}  {stages['stages']:6d}  {path['start']} -> {path['end']}/{stages['pin']}")
        lines.append(f"{'':10}cells: {stages['cells']}")
    if len(paths) < arguments.count:
        lines.append(f"only {len(paths)} register paths of {arguments.clock} in this report")
        status = 1

pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
print("PASS" if status == 0 else "FAIL: fewer register paths than asked for")
sys.exit(status)
