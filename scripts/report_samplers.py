#!/usr/bin/env python3
# Samplers of start nets in an ECO

import argparse
import hashlib
import os
import re
import sys

parser = argparse.ArgumentParser(description="Place of each new register that samples start nets, of the start cells "
                                 "that drive those nets and of the output registers, and the wire that each sampled net "
                                 "gained, from the start and the ECO's DEF.")
parser.add_argument("--start", required=True, help="start DEF")
parser.add_argument("--eco", required=True, help="ECO DEF")
parser.add_argument("--output-registers", default=r"^u_filter\.y_out_(data\[\d+\]|valid)\$",
                    help="pattern of the output register cells")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def stop(text):
    print(f"FAIL: {text}", flush=True)
    sys.exit(1)


# Read the kit's cell views: size, output pins and registers
if not os.environ.get("FLOW_HOME"):
    stop("FLOW_HOME is not set")
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
sizes = {}
outputs = {}
registers = set()
for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef"):
    path = os.path.join(lef_dir, name)
    if not os.path.isfile(path):
        stop(f"cell view {path} is missing")
    with open(path) as handle:
        text = handle.read()
    for master, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"^\s*SIZE (\S+) BY (\S+)", body, re.M)
        sizes[master] = (float(size.group(1)), float(size.group(2)))
        outputs[master] = set(re.findall(r"^\s*PIN (\S+)\n\s*DIRECTION OUTPUT", body, re.M))
        if re.search(r"^\s*PIN D$", body, re.M) and re.search(r"^\s*PIN CLK$", body, re.M):
            registers.add(master)
print(f"samplers: {len(sizes)} masters read from {lef_dir}", flush=True)


# Length of one net's routed wire in database units, from the tokens after its pins
def wire_length(tokens):
    length = 0
    index = 0
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            last = None
            index += 2
        elif token == "RECT":
            index += 6
        elif token == "VIRTUAL":
            last = None
            index += 1
        elif token == "MASK":
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            x, y = tokens[index + 1], tokens[index + 2]
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                length += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = end + 1
        else:
            index += 1
    return length


# Read the placement, the pins of every net and its routed length
def read_def(path):
    if not os.path.isfile(path):
        stop(f"layout {path} is missing")
    print(f"samplers: reading {path}", flush=True)
    digest = hashlib.sha256()
    cells = {}
    nets = {}
    per_micron = None
    section = None
    statement = []
    with open(path, "rb") as handle:
        for raw in handle:
            digest.update(raw)
            line = raw.decode()
            if line.startswith("UNITS DISTANCE MICRONS"):
                per_micron = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section:
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                words = " ".join(statement).replace("(", " ( ").replace(")", " ) ").split()
                statement = []
                name = words[1].replace("\\", "")
                if section == "components":
                    if "PLACED" in words or "FIXED" in words:
                        at = words.index("(")
                        cells[name] = (words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4])
                else:
                    plus = words.index("+") if "+" in words else len(words)
                    pins = []
                    index = 2
                    while index < plus:
                        if words[index] == "(":
                            pins.append((words[index + 1].replace("\\", ""), words[index + 2]))
                            index += 4
                        else:
                            index += 1
                    nets[name] = (pins, wire_length(words[plus:]), hash(" ".join(words[plus:])))
    if per_micron is None or not cells or not nets:
        stop(f"layout {path} has no units, components or nets")
    return {"path": path, "sha": digest.hexdigest()[:16], "per_micron": per_micron, "cells": cells, "nets": nets,
            "pins": cell_pins(nets)}


# Net on each pin of each cell
def cell_pins(nets):
    found = {}
    for name, (pins, *_) in nets.items():
        for inst, pin in pins:
            found.setdefault(inst, {})[pin] = name
    return found


start = read_def(args.start)
eco = read_def(args.eco)
per_micron = eco["per_micron"]


# Centre of a placed cell in um
def centre(layout, name):
    master, x, y, _ = layout["cells"][name]
    width, height = sizes[master]
    return (x / per_micron + width / 2, y / per_micron + height / 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def driver(layout, net):
    for inst, pin in layout["nets"][net][0]:
        if inst in layout["cells"] and pin in outputs.get(layout["cells"][inst][0], ()):
            return inst
    return None


def microns(layout, net):
    return layout["nets"][net][1] / per_micron if net in layout["nets"] else 0.0


def where(point):
    return f"({point[0]:.3f}, {point[1]:.3f})"


lines = ["# Generated by scripts/report_samplers.py. Do not edit.",
         f"Start: {start['path']} sha256 {start['sha']}", f"ECO: {eco['path']} sha256 {eco['sha']}", ""]

# Output registers
pattern = re.compile(args.output_registers)
ports = sorted(name for name in eco["cells"] if pattern.search(name))
if not ports:
    stop(f"no output register matches {args.output_registers}")
for name in ports:
    if name not in start["cells"] or start["cells"][name][1:3] != eco["cells"][name][1:3]:
        stop(f"output register {name} is not where the start placed it")
places = {name: centre(eco, name) for name in ports}
low = (min(x for x, _ in places.values()), min(y for _, y in places.values()))
high = (max(x for x, _ in places.values()), max(y for _, y in places.values()))
middle = (sum(x for x, _ in places.values()) / len(places), sum(y for _, y in places.values()) / len(places))
lines.append(f"Output registers: {len(ports)}, centres from {where(low)} to {where(high)}, mean {where(middle)}")
for name in ports:
    lines.append(f"  output register {name} {eco['cells'][name][0]} at {where(places[name])}")
lines.append("")


# New cells in front of a new register's data pin and the start nets that they read, or None where the cone
# reaches another new register
def trace(register):
    cone = []
    sampled = []
    pending = [eco["pins"].get(register, {}).get("D")]
    while pending:
        net = pending.pop()
        if net is None:
            stop(f"register {register} has an open input in its cone")
        source = driver(eco, net)
        if source is None:
            stop(f"net {net} in the cone of {register} has no driver")
        if source in start["cells"]:
            if net not in sampled:
                sampled.append(net)
        elif eco["cells"][source][0] in registers:
            return None
        elif source not in [cell for cell, _ in cone]:
            cone.append((source, net))
            pending += [net for pin, net in eco["pins"][source].items() if pin not in outputs[eco["cells"][source][0]]]
    return cone, sampled


# Find the samplers among the new registers
added = sorted(name for name in eco["cells"] if name not in start["cells"] and eco["cells"][name][0] in registers)
samplers = {name: found for name in added if (found := trace(name)) is not None}
print(f"samplers: {len(samplers)} of {len(added)} new registers sample start nets", flush=True)
if not samplers:
    stop("no new register samples a start net")

# Each sampler, the new cells of its cone and the start nets that it samples
summary = []
total_gained = 0.0
total_new = 0.0
for sampler, (cone, sampled) in samplers.items():
    place = centre(eco, sampler)
    nearest = min(ports, key=lambda name: distance(places[name], place))
    lines.append(f"Sampler {sampler} {eco['cells'][sampler][0]} at {where(place)}, "
                 f"{distance(place, places[nearest]):.1f} um from output register {nearest}")
    leaf = eco["pins"].get(sampler, {}).get("CLK")
    if leaf is None:
        stop(f"sampler {sampler} has no clock")
    sinks = [inst for inst, pin in eco["nets"][leaf][0] if pin == "CLK"]
    sharing = [name for name in ports if name in sinks]
    start_sinks = [inst for inst, pin in start["nets"].get(leaf, ([],))[0] if pin == "CLK"]
    lines.append(f"  clock leaf {leaf} with {len(sinks)} sinks ({len(start_sinks)} in the start), "
                 + (f"shared with output register {', '.join(sharing)}" if sharing else "no output register on it"))
    cone_wire = 0.0
    for cell, net in cone:
        length = microns(eco, net)
        cone_wire += length
        lines.append(f"  new cell {cell} {eco['cells'][cell][0]} at {where(centre(eco, cell))}, "
                     f"{distance(place, centre(eco, cell)):.1f} um from the sampler, drives new net {net} of {length:.1f} um")
    far = 0.0
    gained = 0.0
    for net in sampled:
        source = driver(eco, net)
        if net not in start["nets"] or driver(start, net) != source:
            stop(f"sampled net {net} is not driven by {source} in {start['path']}")
        before = microns(start, net)
        after = microns(eco, net)
        far = max(far, distance(place, centre(eco, source)))
        gained += after - before
        lines.append(f"  sampled net {net} driven by {source} {eco['cells'][source][0]} at {where(centre(eco, source))}, "
                     f"{distance(place, centre(eco, source)):.1f} um from the sampler")
        lines.append(f"  sampled net {net} wire {before:.1f} um before, {after:.1f} um after, {after - before:+.1f} um")
    lines.append("")
    total_gained += gained
    total_new += cone_wire
    summary.append(f"{sampler:<58} {far:8.1f} {distance(place, places[nearest]):8.1f} {len(sampled):4d} {gained:+9.1f} {cone_wire:9.1f}")

# Summary table
lines.append(f"{'Sampler':<58} {'driver':>8} {'output':>8} {'nets':>4} {'gained':>9} {'cone':>9}")
lines += summary
lines.append(f"Wire gained by the sampled nets: {total_gained:+.1f} um, new nets of the cones: {total_new:.1f} um")
start_wire = sum(net[1] for net in start["nets"].values()) / per_micron
eco_wire = sum(net[1] for net in eco["nets"].values()) / per_micron
lines.append(f"Wire of every net: {start_wire:.1f} um in the start, {eco_wire:.1f} um in the ECO, {eco_wire - start_wire:+.1f} um")

# Nets that the ECO routed again, by what changed on them
kinds = {}
for name, (pins, _, route) in eco["nets"].items():
    if name not in start["nets"]:
        kind = "new"
    elif set(pins) != set(start["nets"][name][0]):
        changed = set(pins) ^ set(start["nets"][name][0])
        kind = "+".join(sorted({"scan" if pin == "SI" else "scan_en" if pin == "SE" else "clock" if pin == "CLK"
                                else "hold" if inst.startswith("hold") else "load" for inst, pin in changed}))
    elif route != start["nets"][name][2]:
        kind = "wire only"
    else:
        continue
    kinds[kind] = kinds.get(kind, 0) + 1
lines.append(f"Nets new or routed again: {sum(kinds.values())}, " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
lines.append("Distances are between cell centres in um, driver the farthest driver of a sampled net, output the nearest "
             "output register. Wire is routed length in um.")
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"samplers: report written to {args.out}", flush=True)
