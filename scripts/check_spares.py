#!/usr/bin/env python3
# Spare cell check

import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

REACH_UM = 20.0
RING_FLOPS = 5
RING_GATES = 21
GROUP_KINDS = ("NAND2", "NOR2", "INV", "BUF", "XOR2", "AOI22", "OAI22")
VT = {"clk": "L", "ring": "R"}
CLOCK = {"clk": "clk", "ring": "ring_clk"}
FLOP = "SDFHx1_ASAP7_75t_{}"
TIE = re.compile(r"^TIELO")
CLOCK_BUFFERS = re.compile(r"^(BUF|CKBUF|HB|INV|CKINV)")
NAME = re.compile(r"^spare_(clk|ring)_(\d+)_(tie_\d+|\d+)$")
ORIENTATION = {"N": "N", "R0": "N", "FS": "FS", "MX": "FS", "S": "S", "FN": "FN"}


def unescape(name):
    return name.replace("\\", "")


def read_lef():
    # Sizes and pin directions of the kit's cells and the SRAM
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes, directions = {}, {}
    for lef in glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) + [os.path.join(platform, "fakeram_256x64.lef")]:
        macro = pin = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                directions[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    return sizes, directions


class Layout:
    def __init__(self, path, sizes, directions):
        text = open(path).read()
        self.sizes = sizes
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.directions = directions
        self.rows = []
        for x, y, orient, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
            self.rows.append(dict(x=int(x), y=int(y), orient=orient, end=int(x) + int(count) * int(step), step=int(step)))
        levels = sorted({row["y"] for row in self.rows})
        self.row_base = levels[0] if levels else 0
        self.row_height = min((high - low for low, high in zip(levels, levels[1:])), default=1)

        def section(name):
            match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
            if not match:
                return []
            return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]

        self.components = {}
        for statement in section("COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                width, height = (round(value * self.units) for value in sizes[master])
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(x), int(y)
                self.components[unescape(name)] = dict(master=master, status=status, box=(x, y, x + width, y + height), orient=orient)
            else:
                name, master = statement.split()[1:3]
                self.components[unescape(name)] = dict(master=master, status="UNPLACED", box=None, orient=None)

        self.blockages = []
        for statement in section("BLOCKAGES"):
            if "PLACEMENT" in statement:
                corners = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[1])]
                self.blockages.append(dict(soft="SOFT" in statement, box=tuple(corners[:4])))

        self.nets = {}
        self.pin_net = {}
        for statement in section("NETS"):
            name = unescape(statement.split()[1])
            connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])]
            self.nets[name] = connections
            for connection in connections:
                self.pin_net[connection] = name
        inputs = {unescape(statement.split()[1]) for statement in section("PINS") if "DIRECTION INPUT" in statement}
        self.drivers = {}
        self.loads = defaultdict(list)
        for net, connections in self.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    if pin in inputs:
                        self.drivers[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                elif inst in self.components:
                    direction = directions.get(self.components[inst]["master"], {}).get(pin)
                    if direction == "OUTPUT":
                        self.drivers[net] = (inst, pin)
                    elif direction == "INPUT":
                        self.loads[net].append((inst, pin))

    def um(self, value):
        return value / self.units

    def signal_pins(self, inst, direction):
        return sorted(pin for pin, kind in self.directions[self.components[inst]["master"]].items()
                      if kind == direction and pin not in ("VDD", "VSS"))

    def levels(self, box):
        return range((box[1] - self.row_base) // self.row_height, (box[3] - 1 - self.row_base) // self.row_height + 1)

    def clock_source(self, inst, pin="CLK"):
        # Walk back through buffers and inverters to a port, as (port, cell met on the way that is neither)
        net = self.pin_net.get((inst, pin))
        for _ in range(64):
            if net is None or net not in self.drivers:
                return None, None
            source, source_pin = self.drivers[net]
            if source == "PIN":
                return source_pin, None
            master = self.components[source]["master"]
            if not CLOCK_BUFFERS.match(master):
                return None, f"{source} ({master})"
            net = self.pin_net.get((source, "A"))
        return None, None


def listed_problems(problems):
    return f"{len(problems)} problem{'s' if len(problems) != 1 else ''}; " + "; ".join(problems[:5])


def apart(listed):
    return f", apart from {len(listed)} listed as used" if listed else ""


def unlisted(problems, listed, used):
    # Problems of spares that are not listed, each naming its spare when a list was given
    return [text + (f", and {owner} is not listed as used" if used is not None else "")
            for owner, text in problems if owner not in listed]


def read_used(path):
    # Instance names, any number to a line, with # comments
    names = []
    for line in open(path):
        names += [unescape(word) for word in line.split("#", 1)[0].split()]
    return names


def used_check(spares, used, connected, unused, check):
    problems = []
    known = set(spares)
    for index, name in enumerate(used):
        if name in used[:index]:
            problems.append(f"{name} is listed twice")
        elif name not in known:
            problems.append(f"{name} is listed as used but is not a spare cell")
        elif name not in connected:
            problems.append(f"{name} is listed as used but is {unused}")
    if problems:
        detail = listed_problems(problems)
    elif used:
        detail = f"{len(used)} listed, each a spare cell connected anew: " + ", ".join(used[:8]) + (", ..." if len(used) > 8 else "")
    else:
        detail = "none listed"
    check("used spares", not problems, detail)


def spare_groups(layout):
    groups = defaultdict(list)
    strays = []
    for name in sorted(layout.components):
        if not name.startswith("spare_"):
            continue
        match = NAME.match(name)
        if match:
            groups[(match.group(1), int(match.group(2)))].append(name)
        else:
            strays.append(name)
    return groups, strays


def is_flop(master):
    return master.startswith("SDF")


def group_box(layout, names):
    boxes = [layout.components[name]["box"] for name in names if layout.components[name]["box"]]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlap(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def area_spans(layout):
    # Standard-cell area: rows less placement blockages, by row level
    levels = defaultdict(list)
    for row in layout.rows:
        levels[row["y"]].append([row["x"], row["end"]])
    for y, spans in levels.items():
        for blockage in layout.blockages:
            low_x, low_y, high_x, high_y = blockage["box"]
            if low_y >= y + layout.row_height or high_y <= y:
                continue
            kept = []
            for low, high in spans:
                if high_x <= low or low_x >= high:
                    kept.append([low, high])
                    continue
                if low_x > low:
                    kept.append([low, low_x])
                if high_x < high:
                    kept.append([high_x, high])
            spans = kept
        levels[y] = spans
    return levels


def placed_checks(layout, check, used=None):
    groups, strays = spare_groups(layout)
    spares = [name for names in groups.values() for name in names]
    components = layout.components

    # Count by domain and master
    counts = defaultdict(lambda: defaultdict(int))
    areas = defaultdict(float)
    problems = [f"{name} is not named spare_<clk|ring>_<group>_<cell>" for name in strays]
    for (domain, number), names in sorted(groups.items()):
        masters = [components[name]["master"] for name in names]
        for master in masters:
            counts[domain][master] += 1
        wrong_vt = [master for master in masters if not master.endswith(f"_ASAP7_75t_{VT[domain]}")]
        if wrong_vt:
            problems.append(f"group {domain}_{number} holds {wrong_vt[0]}, not the {VT[domain]}VT of its domain")
        flops = masters.count(FLOP.format(VT[domain]))
        if flops < 2 or flops != sum(is_flop(master) for master in masters):
            problems.append(f"group {domain}_{number} holds {flops} {FLOP.format(VT[domain])} and {sum(is_flop(master) for master in masters) - flops} other flip-flops")
        missing = [kind for kind in GROUP_KINDS if not any(re.match(rf"^{kind}x", master) for master in masters)]
        if missing:
            problems.append(f"group {domain}_{number} has no {', '.join(missing)}")
        if not any(TIE.match(master) for master in masters):
            problems.append(f"group {domain}_{number} has no tie cell")
    for domain in VT:
        for master, count in counts[domain].items():
            areas[domain] += count * layout.sizes[master][0] * layout.sizes[master][1]
    clk_groups = sum(1 for key in groups if key[0] == "clk")
    ring_groups = sum(1 for key in groups if key[0] == "ring")
    for domain in VT:
        print(f"spare cells of {domain}: " + ", ".join(f"{count} {master}" for master, count in sorted(counts[domain].items()))
              + f"; {sum(counts[domain].values())} cells, {areas[domain]:.3f} um2", flush=True)
    check("spare count", clk_groups > 0 and ring_groups > 0 and not problems,
          f"{clk_groups} clk groups and {ring_groups} ring groups, {len(spares)} cells, {sum(areas.values()):.3f} um2"
          + ("; " + "; ".join(problems[:5]) if problems else ""))

    # Check the placement: fixed, on a row of the right orientation, on its sites, apart from every other cell
    problems = []
    by_level = defaultdict(list)
    for name, component in components.items():
        if component["box"]:
            for level in layout.levels(component["box"]):
                by_level[level].append(name)
    rows = defaultdict(list)
    for row in layout.rows:
        rows[row["y"]].append(row)
    for name in spares:
        component = components[name]
        box = component["box"]
        if component["status"] != "FIXED" or not box:
            problems.append(f"{name} is {component['status']}, not FIXED")
            continue
        row = [row for row in rows.get(box[1], []) if row["x"] <= box[0] and box[2] <= row["end"]]
        if not row:
            problems.append(f"{name} at ({layout.um(box[0]):.3f}, {layout.um(box[1]):.3f}) lies on no row")
        elif ORIENTATION.get(component["orient"]) != row[0]["orient"] or (box[0] - row[0]["x"]) % row[0]["step"]:
            problems.append(f"{name} is off its row's sites or orientation ({component['orient']} on {row[0]['orient']})")
        overlaps = [other for level in layout.levels(box) for other in by_level[level] if other != name and overlap(box, components[other]["box"])]
        if overlaps:
            problems.append(f"{name} overlaps {overlaps[0]}")
        blocked = [blockage for blockage in layout.blockages if overlap(box, blockage["box"])]
        if blocked:
            problems.append(f"{name} lies in a {'soft' if blocked[0]['soft'] else 'hard'} placement blockage")
    check("spare placement", spares and not problems,
          f"{len(spares)} spare cells fixed on their rows' sites, apart from other cells and outside the SRAM halos and channels"
          if not problems else listed_problems(problems))

    # Check the reach of the clk groups over the standard-cell area, sampled every half um
    centres = [centre(group_box(layout, names)) for (domain, number), names in groups.items() if domain == "clk"]
    worst, where = 0.0, None
    step = layout.units // 2
    for y, spans in area_spans(layout).items():
        for sample_y in (y, y + layout.row_height):
            for low, high in spans:
                for x in list(range(low, high, step)) + [high]:
                    nearest = min((math.hypot(x - cx, sample_y - cy) for cx, cy in centres), default=math.inf)
                    if nearest > worst:
                        worst, where = nearest, (x, sample_y)
    worst_um = layout.um(worst) if centres else math.inf
    check("spare reach", worst_um <= REACH_UM,
          f"every point of the standard-cell area within {worst_um:.2f} um of a clk group, limit {REACH_UM:.0f} um"
          + (f", farthest at ({layout.um(where[0]):.2f}, {layout.um(where[1]):.2f})" if where else ""))

    # Check the ties and open outputs
    listed = set(used or ()) & set(spares)
    problems = []
    tie_nets = {}
    for name in spares:
        master = components[name]["master"]
        if TIE.match(master):
            net = layout.pin_net.get((name, "L"))
            if net:
                tie_nets[net] = name
    for name in spares:
        master = components[name]["master"]
        for pin in layout.signal_pins(name, "INPUT"):
            if is_flop(master) and pin == "CLK":
                continue
            net = layout.pin_net.get((name, pin))
            if net not in tie_nets:
                problems.append((name, f"{name}/{pin} is on {net or 'no net'}, not a spare tie net"))
        if not TIE.match(master):
            for pin in layout.signal_pins(name, "OUTPUT"):
                net = layout.pin_net.get((name, pin))
                if net and layout.loads.get(net):
                    problems.append((name, f"{name}/{pin} feeds {layout.loads[net][0][0]}/{layout.loads[net][0][1]}"))
    for net, tie in sorted(tie_nets.items()):
        outsiders = [load for load in layout.loads.get(net, []) if not load[0].startswith("spare_")]
        if outsiders:
            problems.append((tie, f"tie net {net} feeds {outsiders[0][0]}/{outsiders[0][1]}"))
    used_seen = {owner for owner, _ in problems if owner in listed}
    problems = unlisted(problems, listed, used)
    inputs = sum(len(layout.signal_pins(name, "INPUT")) - (1 if is_flop(components[name]["master"]) else 0)
                 for name in spares if name not in listed)
    check("spare ties", spares and not problems,
          f"{inputs} inputs on {len(tie_nets)} tie nets, every output open" + apart(listed) if not problems else listed_problems(problems))

    # Check that no spare flip-flop is in a scan chain
    problems = []
    flops = [name for name in spares if is_flop(components[name]["master"])]
    for name in flops:
        for pin in ("SI", "SE"):
            driver = layout.drivers.get(layout.pin_net.get((name, pin)))
            if not driver or driver[0] == "PIN" or not TIE.match(components[driver[0]]["master"]):
                problems.append((name, f"{name}/{pin} is driven by {'/'.join(driver) if driver else 'nothing'}, not a tie cell"))
        net = layout.pin_net.get((name, "QN"))
        if net and layout.loads.get(net):
            problems.append((name, f"{name}/QN feeds {'/'.join(layout.loads[net][0])}"))
    used_seen |= {owner for owner, _ in problems if owner in listed}
    problems = unlisted(problems, listed, used)
    listed_flops = listed & set(flops)
    check("spares outside the chains", flops and not problems,
          f"{len(flops) - len(listed_flops)} spare flip-flops with scan input and enable tied low and nothing on their outputs"
          + apart(listed_flops)
          if not problems else listed_problems(problems))
    if used is not None:
        used_check(spares, used, used_seen, "tied and open like an unused spare", check)

    # Check the clocks
    problems = []
    for name in flops:
        domain = NAME.match(name).group(1)
        port, gate = layout.clock_source(name)
        if port != CLOCK[domain]:
            problems.append(f"{name}/CLK comes from {port or gate or 'nothing'}, not {CLOCK[domain]}")
    check("spare clocks", flops and not problems,
          f"{len(flops)} spare flip-flops on their own clock, ungated" if not problems else listed_problems(problems))

    # Check the ring group by the ring node
    ring_cells = [box for name, c in components.items() if name.startswith("u_ring.") and (box := c["box"])]
    ring_centre = (sum((box[0] + box[2]) / 2 for box in ring_cells) / len(ring_cells),
                   sum((box[1] + box[3]) / 2 for box in ring_cells) / len(ring_cells)) if ring_cells else None
    details = []
    found = False
    for (domain, number), names in sorted(groups.items()):
        if domain != "ring":
            continue
        masters = [components[name]["master"] for name in names]
        flop_count = sum(is_flop(master) for master in masters)
        gate_count = sum(not is_flop(master) and not TIE.match(master) for master in masters)
        group_centre = centre(group_box(layout, names))
        distance = layout.um(math.hypot(group_centre[0] - ring_centre[0], group_centre[1] - ring_centre[1])) if ring_centre else math.inf
        details.append(f"ring_{number} has {flop_count} flip-flops and {gate_count} gates, {distance:.1f} um from the middle of u_ring")
        found |= flop_count >= RING_FLOPS and gate_count >= RING_GATES and distance <= REACH_UM
    check("ring group", found,
          ("; ".join(details) if details else "no ring group") + f", needs one with {RING_FLOPS} flip-flops and {RING_GATES} gates within {REACH_UM:.0f} um")


def place(layout, component):
    if not component["box"]:
        return "no place"
    return f"({layout.um(component['box'][0]):.3f}, {layout.um(component['box'][1]):.3f}) {component['orient']}"


def stage_checks(layout, placed, check, used=None):
    groups, strays = spare_groups(placed)
    spares = [name for names in groups.values() for name in names]

    # Check every spare's master and place against the placed design
    problems = []
    for name in spares:
        now = layout.components.get(name)
        before = placed.components[name]
        if not now:
            problems.append(f"{name} is gone")
        elif (now["master"], now["box"], now["orient"], now["status"]) != (before["master"], before["box"], before["orient"], before["status"]):
            problems.append(f"{name} was {before['master']} {before['status']} at {place(placed, before)}, "
                            f"now {now['master']} {now['status']} at {place(layout, now)}")
    added = sorted(name for name in layout.components if name.startswith("spare_") and name not in placed.components)
    problems += [f"{name} is new" for name in added]
    check("spares kept", spares and not problems,
          f"{len(spares)} spare cells with their masters and places, fixed" if not problems else listed_problems(problems))

    # Check that the gates, ties and the flip-flops' data pins are connected as placed
    # Pins of listed spares are left out of every net compared. On a net that a listed spare drives, such as a
    # listed tie cell that now also ties a functional input, only the spare pins are compared.
    listed = set(used or ()) & set(spares)

    def pins(design, net, driven=True):
        connections = design.nets.get(net, []) if net else []
        driver = design.drivers.get(net)
        spare_only = driven and driver is not None and driver[0] in listed
        return sorted(pin for pin in connections if pin[0] not in listed and not (spare_only and not pin[0].startswith("spare_")))

    problems = []
    connected = set()
    reported = set()
    for name in spares:
        if name not in layout.components:
            continue
        master = placed.components[name]["master"]
        for pin in placed.signal_pins(name, "INPUT") + placed.signal_pins(name, "OUTPUT"):
            if is_flop(master) and pin == "CLK":
                continue
            net = placed.pin_net.get((name, pin))
            net_now = layout.pin_net.get((name, pin))
            if name in listed:
                if net != net_now or pins(placed, net, False) != pins(layout, net_now, False):
                    connected.add(name)
            elif net != net_now:
                problems.append(f"{name}/{pin} was on {net or 'no net'}, now on {net_now or 'no net'}"
                                + (f", and {name} is not listed as used" if used is not None else ""))
            elif net and net not in reported and pins(placed, net) != pins(layout, net):
                reported.add(net)
                before, after = set(pins(placed, net)), set(pins(layout, net))
                changes = [f"{word} " + ", ".join("/".join(pin) for pin in sorted(group))
                           for word, group in (("gained", after - before), ("lost", before - after)) if group]
                problems.append(f"{net} " + " and ".join(changes))
    check("spare connections", spares and not problems,
          "every tie net and open output as placed" + apart(listed) if not problems else listed_problems(problems))
    if used is not None:
        used_check(spares, used, connected, "connected as placed", check)

    # Check each flip-flop's clock leaf
    problems = []
    flops = [name for name in spares if is_flop(placed.components[name]["master"]) and name in layout.components]
    leaves = set()
    for name in flops:
        domain = NAME.match(name).group(1)
        driver = layout.drivers.get(layout.pin_net.get((name, "CLK")))
        port, gate = layout.clock_source(name)
        if not driver or driver[0] == "PIN" or not CLOCK_BUFFERS.match(layout.components[driver[0]]["master"]):
            problems.append(f"{name}/CLK is driven by {'/'.join(driver) if driver else 'nothing'}, not a clock tree buffer")
        elif port != CLOCK[domain]:
            problems.append(f"{name}/CLK comes from {port or gate or 'nothing'}, not an ungated leaf of {CLOCK[domain]}")
        else:
            leaves.add(driver[0])
    check("spare clock leaves", flops and not problems,
          f"{len(flops)} spare flip-flops on {len(leaves)} ungated leaf buffers of their own clocks"
          if not problems else listed_problems(problems))


def check_placed(def_file, check, used=None):
    sizes, directions = read_lef()
    placed_checks(Layout(def_file, sizes, directions), check, used)


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a placed DEF, or of a later stage's DEF against the placed one.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--placed", help="the placed DEF, for a DEF after the clock tree, repair or the ECO stage")
    parser.add_argument("--used", help="file of the spares that an ECO uses, instance names")
    args = parser.parse_args()
    results = []

    def check(name, passed, detail):
        results.append(bool(passed))
        print(f"{'PASS' if passed else 'FAIL'}: {name}: {detail}", flush=True)

    # Read the list first, so that a missing list stops before the DEFs are read
    used = None
    if args.used is not None:
        try:
            used = read_used(args.used)
        except OSError as error:
            print(f"FAIL: used spares: cannot read {args.used} ({error.strerror})")
            sys.exit(1)
        print(f"check_spares: {len(used)} names in the list of used spares {args.used}", flush=True)

    sizes, directions = read_lef()
    print(f"check_spares: reading {args.def_file}", flush=True)
    layout = Layout(args.def_file, sizes, directions)
    if args.placed:
        print(f"check_spares: reading {args.placed}", flush=True)
        stage_checks(layout, Layout(args.placed, sizes, directions), check, used)
    else:
        placed_checks(layout, check, used)
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
