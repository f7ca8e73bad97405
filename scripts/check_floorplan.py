#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan and scan targets.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--core-size", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--utilization", type=float, default=0.54,
                    help="the grade's utilization target, as a share of the core (the specification's 0.54 by default)")
parser.add_argument("--srams", type=int, default=7, help="the level's SRAM count: 7 in the block, 6 in the derivative K3")
parser.add_argument("--spares", action="store_true", help="check the spare cells of a level that has them")
parser.add_argument("--routed", action="store_true",
                    help="a routed DEF: leave its fill and decap cells out of the utilization")
parser.add_argument("--spares-used", help="file of the spares that an ECO connects, which join the chains and leave their ties")
parser.add_argument("--port-table", help="write every port register with its edge and distances to this table")
parser.add_argument("--port-band", type=float, default=None,
                    help="hold every port register within this many um of its own core edge (the derivative's band)")
args = parser.parse_args()

UTILIZATION = args.utilization
UTILIZATION_TOLERANCE = 0.02
ASPECT = 1.6
ASPECT_TOLERANCE = 0.03
HALO_UM = 2.0
CHANNEL_UM = 14.0
CHAINS = 8
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
ORIENTATION = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}: {name}: {detail}", flush=True)


def unescape(name):
    return name.replace("\\", "")


# Read the kit's LEF views
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
sizes = {}
outputs = {}
for lef in glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) + [os.path.join(platform, "fakeram_256x64.lef")]:
    macro = pin = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            outputs[macro] = set()
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
            outputs[macro].add(pin)

# Read the flow settings
settings = {}
for path in (args.core_size, args.config):
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
core = [float(value) for value in settings["CORE_AREA"].split()]

# Read the DEF
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]


def section(name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


components = {}
for statement in section("COMPONENTS"):
    match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
    if match:
        name, master, status, x, y, orient = match.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        components[unescape(name)] = dict(master=master, status=status, box=(x0, y0, x0 + width, y0 + height), orient=orient)
    else:
        name, master = statement.split()[1:3]
        components[unescape(name)] = dict(master=master, status="UNPLACED", box=None, orient=None)

pins = {}
for statement in section("PINS"):
    name = unescape(statement.split()[1])
    layer = re.search(r"\+ LAYER (\S+)", statement)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
    pins[name] = dict(layer=layer.group(1) if layer else None,
                      place=(int(place.group(1)) / units, int(place.group(2)) / units) if place else None)

blockages = []
for statement in section("BLOCKAGES"):
    if "PLACEMENT" not in statement:
        continue
    corners = [float(value) / units for value in re.findall(r"-?\d+", statement.split("RECT", 1)[1])]
    blockages.append(dict(soft="SOFT" in statement, box=tuple(corners[:4])))

nets = {}
pin_net = {}
for statement in section("NETS"):
    name = unescape(statement.split()[1])
    connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])]
    nets[name] = connections
    for connection in connections:
        pin_net[connection] = name
special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", "\n".join(section("SPECIALNETS"))))
signal_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", "\n".join(section("NETS"))))

# Check utilization and aspect
core_width, core_height = core[2] - core[0], core[3] - core[1]
FILL = re.compile(r"^(FILLER|DECAP)")
used = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in components.values()
           if c["box"] and not (args.routed and FILL.match(c["master"])))
utilization = used / (core_width * core_height)
check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"{100 * utilization:.2f}% of the {core_width:.2f} x {core_height:.2f} um core"
      + (", fill and decap cells left out" if args.routed else "")
      + f", target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f} points")
check("aspect ratio", abs(core_width / core_height - ASPECT) <= ASPECT_TOLERANCE, f"{core_width / core_height:.3f}, target {ASPECT}")
unplaced = [name for name, c in components.items() if not c["box"]]
check("placed", not unplaced, f"{len(unplaced)} unplaced instances" + (f", such as {unplaced[0]}" if unplaced else ""))

# Check the macros
macros = {name: c for name, c in components.items() if c["master"] == "fakeram_256x64"}


def role(name):
    for pattern, label in ((r"u_align\.u_xbuffer\.u_ram$", "xbuffer"), (r"u_align\.g_term\[(\d+)\]\.u_buffer\.u_ram$", "term"),
                           (r"u_capture\.u_xmem\.u_ram$", "xmem"), (r"u_capture\.u_obsmem\.u_ram$", "obsmem")):
        if re.search(pattern, name):
            return label
    return None


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3 and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3


roles = {name: role(name) for name in macros}
check("SRAM count", len(macros) == args.srams, f"{len(macros)} SRAMs, {args.srams} expected")
check("SRAM roles", None not in roles.values() and list(roles.values()).count("xbuffer") == 1 and "xmem" in roles.values() and "obsmem" in roles.values(),
      ", ".join(f"{name} as {label}" for name, label in sorted(roles.items())))
for name, macro in sorted(macros.items()):
    box = macro["box"]
    wanted = (max(core[0], box[0] - HALO_UM), max(core[1], box[1] - HALO_UM), min(core[2], box[2] + HALO_UM), min(core[3], box[3] + HALO_UM))
    kept = any(not blockage["soft"] and covers(blockage["box"], wanted) for blockage in blockages)
    intruders = [other for other, c in components.items() if c["box"] and c["master"] != "fakeram_256x64" and overlaps(c["box"], (wanted[0] + 0.01, wanted[1] + 0.01, wanted[2] - 0.01, wanted[3] - 0.01))]
    check(f"keep-out of {name}", kept and not intruders, f"hard blockage {HALO_UM} um round it {'present' if kept else 'missing'}, {len(intruders)} cells inside")

# Allow an SRAM less than one M4 track off the core edge, so that its pins lie on the tracks
EDGE_UM = 0.048
south = sorted((name for name in macros if roles[name] in ("xbuffer", "term")), key=lambda name: macros[name]["box"][0])
north = sorted((name for name in macros if roles[name] in ("xmem", "obsmem")), key=lambda name: macros[name]["box"][0])
check("south row on the south edge", all(0 <= macros[name]["box"][1] - core[1] < EDGE_UM for name in south), ", ".join(f"{macros[name]['box'][1]:.3f}" for name in south))
check("x buffer eastmost in the south row", south and roles[south[-1]] == "xbuffer", south[-1] if south else "no row")
check("capture pair on the north edge", all(0 <= core[3] - macros[name]["box"][3] < EDGE_UM for name in north), ", ".join(f"{macros[name]['box'][3]:.3f}" for name in north))
check("capture pair east of the middle", north and macros[north[0]]["box"][0] > (core[0] + core[2]) / 2, f"west edge {macros[north[0]]['box'][0]:.3f} um" if north else "no pair")
check("capture pair order", [roles[name] for name in north] == ["xmem", "obsmem"], " then ".join(north))


def facing(row, label):
    # Expect R0 then MY from the east, each pair facing across a channel
    problems = []
    channels = []
    ordered = list(reversed(row))
    for index, name in enumerate(ordered):
        wanted = "R0" if index % 2 == 0 else "MY"
        actual = ORIENTATION.get(macros[name]["orient"], macros[name]["orient"])
        if actual != wanted:
            problems.append(f"{name} is {actual}, not {wanted}")
        if index % 2 == 1:
            channel = macros[ordered[index - 1]]["box"][0] - macros[name]["box"][2]
            channels.append(channel)
            if channel < CHANNEL_UM:
                problems.append(f"channel west of {ordered[index - 1]} is {channel:.3f} um")
            soft = any(blockage["soft"] and blockage["box"][0] <= macros[name]["box"][2] + 1e-3 and blockage["box"][2] >= macros[ordered[index - 1]]["box"][0] - 1e-3 for blockage in blockages)
            if not soft:
                problems.append(f"no soft blockage in the channel west of {ordered[index - 1]}")
    check(f"facing pairs, {label}", not problems, "; ".join(problems) if problems else "channels " + ", ".join(f"{channel:.3f}" for channel in channels) + " um")


facing(south, "south row")
facing(north, "north pair")

# Check the pin edges
tolerance = 0.01


def edge(name):
    place = pins.get(name, {}).get("place")
    if not place:
        return None
    x, y = place
    if abs(x - die[0]) < tolerance + 0.1:
        return "west"
    if abs(x - die[2]) < tolerance + 0.1:
        return "east"
    if abs(y - die[1]) < tolerance + 0.1:
        return "south"
    if abs(y - die[3]) < tolerance + 0.1:
        return "north"
    return "inside"


def group(pattern):
    return sorted(name for name in pins if re.fullmatch(pattern, name))


middle_x, middle_y = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2
for pattern, side in ((r"x_in_.*|clk|rst_n", "west"), (r"y_out_.*", "east"), (r"obs_in_.*", "south"),
                      (r"ring_in_.*|ring_clk|ring_rst_n|scan_in.*|ring_out_.*|scan_en|scan_out.*", "north")):
    names = group(pattern)
    wrong = [name for name in names if edge(name) != side]
    check(f"{side} pins", names and not wrong, f"{len(names)} pins" + (f", {len(wrong)} elsewhere such as {wrong[0]}" if wrong else ""))


def centre(names, axis):
    values = [pins[name]["place"][axis] for name in names]
    return (min(values) + max(values)) / 2


x_in = group(r"x_in_.*")
y_out = group(r"y_out_.*")
check("live input centred", abs(centre(x_in, 1) - middle_y) < 0.05 * core_height, f"centre {centre(x_in, 1):.2f} um, core middle {middle_y:.2f} um")
check("output centred", abs(centre(y_out, 1) - middle_y) < 0.05 * core_height, f"centre {centre(y_out, 1):.2f} um, core middle {middle_y:.2f} um")
span = (min(pins[name]["place"][1] for name in x_in), max(pins[name]["place"][1] for name in x_in))
beside = all(min(abs(pins[name]["place"][1] - span[0]), abs(pins[name]["place"][1] - span[1])) < 2.0 for name in ("clk", "rst_n"))
check("clock and reset beside the live input", beside, f"clk at {pins['clk']['place'][1]:.2f}, rst_n at {pins['rst_n']['place'][1]:.2f}, input from {span[0]:.2f} to {span[1]:.2f} um")
obs = group(r"obs_in_.*")
check("observation in the eastern third", all(pins[name]["place"][0] >= core[0] + 2 * core_width / 3 for name in obs),
      f"from {min(pins[name]['place'][0] for name in obs):.2f} um, third at {core[0] + 2 * core_width / 3:.2f} um")
west_half = group(r"ring_in_.*|ring_clk|ring_rst_n|scan_in.*")
east_half = group(r"ring_out_.*|scan_en|scan_out.*")
check("north west half", all(pins[name]["place"][0] < middle_x for name in west_half), f"{len(west_half)} pins west of {middle_x:.2f} um")
check("north east half", all(pins[name]["place"][0] > middle_x for name in east_half), f"{len(east_half)} pins east of {middle_x:.2f} um")

# Trace the scan chains
drivers = {}
for net, connections in nets.items():
    for inst, pin in connections:
        if inst == "PIN":
            if pins.get(pin) is not None and not pin.startswith(("y_out", "ring_out", "scan_out")):
                drivers[net] = ("PIN", pin)
        elif inst in components and pin in outputs.get(components[inst]["master"], ()):
            drivers[net] = (inst, pin)


def trace(inst, pin):
    # Walk back to the source
    latches = 0
    net = pin_net.get((inst, pin))
    for _ in range(200):
        if net is None or net not in drivers:
            return None, latches
        source, source_pin = drivers[net]
        if source == "PIN":
            return ("PIN", source_pin), latches
        master = components[source]["master"]
        if master.startswith("SDF"):
            return (source, source_pin), latches
        if BUFFERS.match(master):
            net = pin_net.get((source, "A"))
        elif master.startswith("DLL"):
            latches += 1
            net = pin_net.get((source, "D"))
        else:
            return (source, master), latches
    return None, latches


# Count spare flip-flops apart, since they stay out of the chains, unless an ECO has put them to use
spares_used = []
if args.spares_used:
    import check_spares
    spares_used = check_spares.read_used(args.spares_used)
registers = sorted(name for name, c in components.items()
                   if c["master"].startswith("SDF") and (not name.startswith("spare_") or name in spares_used))
spare_flops = sum(1 for name, c in components.items()
                  if c["master"].startswith("SDF") and name.startswith("spare_") and name not in spares_used)
successor = {}
starts = {}
lockups = {}
problems = []
for register in registers:
    source, latches = trace(register, "SI")
    if source is None:
        problems.append(f"{register} has no scan input")
    elif source[0] == "PIN":
        starts[source[1]] = register
        lockups[register] = latches
    elif source[1] == "QN":
        if source[0] in successor:
            problems.append(f"{source[0]} feeds two scan inputs")
        successor[source[0]] = register
        lockups[register] = latches
    else:
        problems.append(f"{register} takes its scan input from {source}")
chains = []
for index in range(CHAINS):
    register = starts.get(f"scan_in[{index}]")
    chain = []
    latch_count = 0
    while register and len(chain) <= len(registers):
        chain.append(register)
        latch_count += lockups.get(register, 0)
        register = successor.get(register)
    chains.append(chain)
    out_net = pin_net.get(("PIN", f"scan_out[{index}]"))
    gate = None
    net = out_net
    while net in drivers and drivers[net][0] != "PIN":
        inst = drivers[net][0]
        if BUFFERS.match(components[inst]["master"]):
            net = pin_net.get((inst, "A"))
            continue
        gate = inst
        break
    ends = [trace(gate, pin)[0] for pin in ("A", "B")] if gate and components[gate]["master"].startswith("AND2") else []
    ended = chain and (chain[-1], "QN") in ends and ("PIN", "scan_en") in ends
    if not ended:
        problems.append(f"scan_out[{index}] is not the AND of scan_en and the last register of chain {index}")
    if latch_count > 1:
        problems.append(f"chain {index} has {latch_count} lockup latches")
    if chain and re.search(r"(^|\.)stage1(\[\d+\])?\$", chain[-1]):
        problems.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
lengths = [len(chain) for chain in chains]
stitched = sum(lengths)
check("scan chains", not problems and stitched == len(registers) and max(lengths) - min(lengths) <= 1,
      f"{CHAINS} chains of {min(lengths)} to {max(lengths)} registers, {stitched} of {len(registers)} stitched"
      + (f", {spare_flops} spare flip-flops apart" if spare_flops else "")
      + ("; " + "; ".join(problems[:5]) if problems else ""))

# Find the port registers
# A port register's D pin is reached from an input port, or its output reaches an output port, through buffers and
# inverters only. Clock, reset and scan ports have none.
def port_registers():
    found = {}
    for port, port_pin in pins.items():
        if re.fullmatch(r"clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_in.*|scan_out.*", port) or not port_pin["place"]:
            continue
        start = pin_net.get(("PIN", port))
        queue = [start] if start else []
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if port.startswith(("y_out", "ring_out")):
                source = drivers.get(net)
                if not source or source[0] == "PIN":
                    continue
                master = components[source[0]]["master"]
                if master.startswith("SDF"):
                    found[source[0]] = port
                elif BUFFERS.match(master):
                    queue.append(pin_net.get((source[0], "A")))
            else:
                for inst, pin in nets.get(net, []):
                    if inst == "PIN" or inst not in components:
                        continue
                    master = components[inst]["master"]
                    if master.startswith("SDF") and pin == "D":
                        found[inst] = port
                    elif BUFFERS.match(master) and pin == "A":
                        queue.append(pin_net.get((inst, "Y")))
    return found


def edge_distance(box, side):
    return {"west": box[0] - core[0], "east": core[2] - box[2], "south": box[1] - core[1], "north": core[3] - box[3]}[side]


# Measure the port registers by edge
registers_at_ports = port_registers()
by_edge = {}
for register, port in registers_at_ports.items():
    box = components[register]["box"]
    side = edge(port)
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    pin_x, pin_y = pins[port]["place"]
    by_edge.setdefault(side, []).append(dict(register=register, port=port, edge=edge_distance(box, side),
                                             pin=abs(centre_x - pin_x) + abs(centre_y - pin_y)))
for side in ("west", "east", "south", "north", "inside"):
    entries = by_edge.get(side, [])
    if not entries:
        continue
    farthest = max(entries, key=lambda entry: entry["edge"])
    print(f"port registers, {side}: {len(entries)} registers, from the core edge {min(e['edge'] for e in entries):.2f} to "
          f"{farthest['edge']:.2f} um ({farthest['register']}), from the pin {min(e['pin'] for e in entries):.2f} to "
          f"{max(e['pin'] for e in entries):.2f} um", flush=True)
if args.port_table:
    with open(args.port_table, "w") as table:
        table.write(f"# generated by scripts/check_floorplan.py from {args.def_file}\n")
        table.write("register\tport\tedge\tfrom_core_edge_um\tfrom_pin_um\n")
        for side in ("west", "east", "south", "north", "inside"):
            for entry in sorted(by_edge.get(side, []), key=lambda entry: entry["port"]):
                table.write(f"{entry['register']}\t{entry['port']}\t{side}\t{entry['edge']:.3f}\t{entry['pin']:.3f}\n")
check("port registers found", bool(registers_at_ports) and "inside" not in by_edge,
      f"{len(registers_at_ports)} registers at {len(set(registers_at_ports.values()))} ports")
if args.port_band is not None:
    outside = sorted((entry for entries in by_edge.values() for entry in entries if entry["edge"] > args.port_band),
                     key=lambda entry: -entry["edge"])
    check("port registers in their edge bands", not outside,
          f"{len(registers_at_ports) - len(outside)} of {len(registers_at_ports)} within {args.port_band:.2f} um of their own core edge"
          + (f"; {outside[0]['register']} is {outside[0]['edge']:.2f} um from the core edge of {outside[0]['port']}" if outside else ""))

# Check the routing layers
low, high = settings.get("MIN_ROUTING_LAYER", "M1"), settings.get("MAX_ROUTING_LAYER", "M7")
check("signal routing layers", low in LAYERS and high in LAYERS, f"{low} to {high} in the flow settings")
used_layers = signal_layers | {pin["layer"] for pin in pins.values() if pin["layer"]}
check("no signal above M7", used_layers <= set(LAYERS), "pins and wires on " + ", ".join(sorted(used_layers)))
check("nothing on M8 or M9", not (special_layers & {"M8", "M9"}), "supply on " + ", ".join(sorted(special_layers)))

# Check the spare cells
spares = sum(1 for name in components if name.startswith("spare_"))
if args.spares:
    import check_spares
    check_spares.check_placed(args.def_file, check, spares_used if args.spares_used else None)
elif spares:
    check("spare cells", False, f"{spares} spare cells, but the spare check was not asked for (--spares)")

print(f"{results.count(True)} passed, {results.count(False)} failed")
sys.exit(0 if all(results) else 1)
