#!/usr/bin/env python3
"""ECO cone comparison"""

import argparse
import gzip
import os
import re
import subprocess
import sys
import threading

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram)")
BUFFERS = re.compile(r"^(BUF|HB\d|CKBUF)")
SKIPPED_PINS = {"CLK", "SE", "SI", "clk"}


def read_liberty(paths):
    """Output pins of every cell, each with its function as a sum of products, or None for a state output."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*output", line):
                    cells[cell].setdefault(pin, None)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if cell and pin and match:
                    cells[cell][pin] = match.group(1)
    return cells


def read_lef_outputs(paths):
    """Output pins of macros that have no function."""
    cells = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    cells.setdefault(macro, {})
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and macro and pin and words[1].startswith("OUTPUT"):
                    cells[macro][pin] = None
    return cells


def odb_name(token):
    """Name as the layout database keeps it: an escaped identifier keeps its brackets behind a backslash."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    """A flat structural Verilog netlist: ports, instances and the nets on their pins."""

    def __init__(self, path, library):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for statement in self.statements(text):
            self.read_statement(statement.strip(), library)

    @staticmethod
    def statements(text):
        start = index = 0
        while index < len(text):
            if text[index] == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            if text[index] == ";":
                yield text[start:index]
                start = index + 1
            index += 1

    def read_statement(self, statement, library):
        if not statement:
            return
        head = statement.split(None, 1)[0]
        if head in ("module", "endmodule", "wire", "reg"):
            return
        if head in ("input", "output"):
            width = re.search(r"\[(\d+):(\d+)\]", statement)
            names = re.findall(r"(\\\S+|[A-Za-z_][\w$]*)", re.sub(r"^\s*(input|output)\s*(\[\d+:\d+\])?", "", statement))
            bits = []
            for name in names:
                name = odb_name(name)
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    bits += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits.append(name)
            if head == "input":
                self.inputs += bits
                for bit in bits:
                    self.driver[bit] = ("port", bit)
            else:
                self.outputs += bits
            return
        if head == "assign":
            target, source = (odb_name(word.strip()) for word in statement[len("assign"):].split("="))
            name = f"assign:{target}"
            self.cells[name] = ("BUFx2_ASAP7_75t_L", {"A": source, "Y": target})
            self.driver[target] = (name, "Y")
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\(", statement)
        master, name = match.group(1), odb_name(match.group(2))
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)", statement):
            bits = [odb_name(net.strip()) for net in nets.split(",")]
            for index, net in enumerate(reversed(bits)):
                pins[f"{pin}[{index}]"] = net
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^(){}\s]*)\s*\)", statement):
            if net:
                pins[pin] = odb_name(net)
        self.cells[name] = (master, pins)
        functions = library.get(master)
        if functions is None:
            sys.exit(f"cones: {self.path}: no library view of {master}")
        for pin, net in pins.items():
            if pin in functions:
                self.driver[net] = (name, pin)

    def endpoints(self, library):
        """Data pins of registers, macros and clock gates, and the output ports, with their nets."""
        found = {}
        for name, (master, pins) in self.cells.items():
            if not SEQUENTIAL.match(master) or master.startswith("DLL"):
                continue
            for pin, net in pins.items():
                if pin not in library[master] and pin not in SKIPPED_PINS:
                    found[(name, pin)] = net
        for port in self.outputs:
            if not port.startswith("scan_out"):
                found[("port", port)] = port
        return found


class Aig:
    """And-inverter graph with structural hashing. A literal is twice its variable plus the complement bit, and variable 0 is false."""

    def __init__(self, input_names):
        self.input_index = {name: index + 1 for index, name in enumerate(input_names)}
        self.inputs = len(input_names)
        self.ands = []
        self.table = {}

    def input(self, name):
        return 2 * self.input_index[name]

    def conjoin(self, first, second):
        if first > second:
            first, second = second, first
        if first == 0 or first == second ^ 1:
            return 0
        if first == 1 or first == second:
            return second
        literal = self.table.get((first, second))
        if literal is None:
            literal = 2 * (self.inputs + len(self.ands) + 1)
            self.ands.append((literal, second, first))
            self.table[(first, second)] = literal
        return literal

    def disjoin(self, first, second):
        return self.conjoin(first ^ 1, second ^ 1) ^ 1

    def write(self, path, outputs):
        def number(value):
            data = bytearray()
            while value >= 0x80:
                data.append((value & 0x7F) | 0x80)
                value >>= 7
            data.append(value)
            return data

        with open(path, "wb") as handle:
            handle.write(f"aig {self.inputs + len(self.ands)} {self.inputs} 0 {len(outputs)} {len(self.ands)}\n".encode())
            handle.write("".join(f"{literal}\n" for literal in outputs).encode())
            body = bytearray()
            for literal, high, low in self.ands:
                body += number(literal - high)
                body += number(high - low)
            handle.write(bytes(body))


def read_aiger_outputs(path):
    with open(path, "rb") as handle:
        header = handle.readline().split()
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            handle.readline()
        return [int(handle.readline()) for _ in range(outputs)]


def parse_function(text):
    """Sum of products as a list of terms, each a list of (pin, inverted)."""
    text = text.replace(" ", "")
    if text in ("0", "1"):
        return text
    terms = []
    for term in text.split("+"):
        literals = []
        for factor in term.strip("()").split("*"):
            factor = factor.strip("()")
            literals.append((factor.lstrip("!"), factor.startswith("!")))
        terms.append(literals)
    return terms


def netlist_literals(netlist, aig, library, functions, label):
    """Literal of every net of a netlist."""
    literals = {}

    def literal_of(net):
        if net in literals:
            return literals[net]
        if net.startswith("1'b"):
            literals[net] = int(net[-1])
            return literals[net]
        driver = netlist.driver.get(net)
        if driver is None:
            literals[net] = aig.input(("undriven", label, net))
        elif driver[0] == "port":
            literals[net] = aig.input(("port", net))
        else:
            name, pin = driver
            master, pins = netlist.cells[name]
            function = functions.get((master, pin))
            if function is None:
                literals[net] = aig.input(("state", name, pin))
            elif function in ("0", "1"):
                literals[net] = int(function)
            else:
                value = 0
                for term in function:
                    product = 1
                    for input_pin, inverted in term:
                        product = aig.conjoin(product, literal_of(pins[input_pin]) ^ int(inverted))
                    value = aig.disjoin(value, product)
                literals[net] = value
        return literals[net]

    for net in list(netlist.driver) + [net for master, pins in netlist.cells.values() for net in pins.values()]:
        literal_of(net)
    return literals


def boundary(netlist, library, label):
    names = []
    for net, driver in netlist.driver.items():
        if driver[0] == "port":
            names.append(("port", net))
        elif library[netlist.cells[driver[0]][0]].get(driver[1]) is None:
            names.append(("state", driver[0], driver[1]))
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if net not in netlist.driver and not net.startswith("1'b"):
                names.append(("undriven", label, net))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="views of macros without a function")
    parser.add_argument("--work", required=True, help="folder for the graph files")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--patch", help="cells, nets and connections to make")
    parser.add_argument("--by-hand", nargs="*", default=[], help="registers, by the start of their unescaped names, whose cones a script patches by hand")
    parser.add_argument("--check", action="store_true", help="fail unless every endpoint of the patched netlist is equal in the start")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--conflicts", type=int, default=20000, help="conflicts allowed to each SAT call of the sweep")
    parser.add_argument("--rename", help="start registers to compare under the name of a patched one: instance and RTL name to a line")
    parser.add_argument("--unloaded-apart", action="store_true",
                        help="with --check, leave out start registers that the patched netlist lacks and whose outputs feed nothing")
    args = parser.parse_args()

    library = read_lef_outputs(args.lef)
    library.update(read_liberty(args.liberty))
    functions = {}
    for cell, pins in library.items():
        for pin, text in pins.items():
            if text is not None and not SEQUENTIAL.match(cell):
                functions[(cell, pin)] = parse_function(text)
            elif text is not None:
                pins[pin] = None
    netlists = {}
    for label in ("start", "patched"):
        print(f"cones: reading the {label} netlist {getattr(args, label)}", flush=True)
        netlists[label] = Netlist(getattr(args, label), library)
    start, patched = netlists["start"], netlists["patched"]

    # Give renamed start registers the names of their patched twins, found by the RTL name before the cell suffix
    if args.rename:
        for line in open(args.rename):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            instance, rtl_name = words
            twins = [name for name in patched.cells if name.replace("\\", "").split("$", 1)[0] == rtl_name]
            if instance not in start.cells or len(twins) != 1:
                sys.exit(f"cones: {instance} of {args.start} and {len(twins)} registers {rtl_name} of {args.patched} cannot be paired")
            start.cells[twins[0]] = start.cells.pop(instance)
            for net, (name, pin) in list(start.driver.items()):
                if name == instance:
                    start.driver[net] = (twins[0], pin)
            print(f"cones: {instance} is compared as {twins[0]}", flush=True)

    # Build one graph of both netlists, cut at registers, macros and ports, which keep their names
    names = []
    seen = set()
    for label, netlist in netlists.items():
        for name in boundary(netlist, library, label):
            if name not in seen:
                seen.add(name)
                names.append(name)
    aig = Aig(names)
    literals = {label: netlist_literals(netlist, aig, library, functions, label) for label, netlist in netlists.items()}
    nets = [(label, net) for label in netlists for net in literals[label]]
    print(f"cones: {len(start.cells)} start cells, {len(patched.cells)} patched, graph of {aig.inputs} inputs "
          f"and {len(aig.ands)} ands", flush=True)

    # Merge equal nets by ABC's SAT sweep
    # Only nets that the sweep proves equal share a literal afterwards. A SAT call that runs out of conflicts leaves
    # its nets apart, so the cone is copied rather than trusted.
    os.makedirs(args.work, exist_ok=True)
    graph = os.path.join(args.work, "nets.aig")
    swept = os.path.join(args.work, "nets_swept.aig")
    aig.write(graph, [literals[label][net] for label, net in nets])
    command = f"read_aiger {graph}; print_stats; fraig -v -C {args.conflicts}; print_stats; write_aiger {swept}"
    with open(os.path.join(args.work, "sweep.log"), "w") as log:
        status = subprocess.run([args.abc, "-c", command], stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(swept):
        sys.exit(f"cones: the SAT sweep failed, see {args.work}/sweep.log")
    swept_literals = read_aiger_outputs(swept)
    if len(swept_literals) != len(nets):
        sys.exit(f"cones: the swept graph has {len(swept_literals)} outputs, not {len(nets)}")
    literal = {label: {} for label in netlists}
    for (label, net), value in zip(nets, swept_literals):
        literal[label][net] = value
    for label, netlist in netlists.items():
        for net in [net for name, (master, pins) in netlist.cells.items() for net in pins.values()]:
            if net.startswith("1'b"):
                literal[label][net] = int(net[-1])

    # Compare the endpoints by register and pin names
    endpoints = {label: netlist.endpoints(library) for label, netlist in netlists.items()}
    new_registers = sorted(name for name, (master, pins) in patched.cells.items()
                           if re.match(r"^(DFF|SDF)", master) and name not in start.cells)
    gone_registers = sorted(name for name, (master, pins) in start.cells.items()
                            if re.match(r"^(DFF|SDF)", master) and name not in patched.cells)
    changed = sorted(endpoint for endpoint, net in endpoints["patched"].items()
                     if endpoint[0] in start.cells or endpoint[0] == "port"
                     if endpoint not in endpoints["start"]
                     or literal["start"][endpoints["start"][endpoint]] != literal["patched"][net])
    if args.check:
        if args.unloaded_apart:
            loaded = {net for name, (master, pins) in start.cells.items() for pin, net in pins.items()
                      if start.driver.get(net, (None, None))[0] != name} | set(start.outputs)
            unloaded = [name for name in gone_registers
                        if not any(net in loaded for pin, net in start.cells[name][1].items() if start.driver.get(net, (None, None))[0] == name)]
            gone_registers = [name for name in gone_registers if name not in unloaded]
            print(f"cones: {len(unloaded)} start registers that the patched netlist lacks feed nothing and are left out", flush=True)
        lines = [f"new register {name}" for name in new_registers] + [f"missing register {name}" for name in gone_registers]
        lines += [f"differs {name}/{pin}" for name, pin in changed]
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines + [f"endpoints compared {len(endpoints['patched'])}, differing {len(lines)}"]) + "\n")
        if lines:
            print("\n".join(f"cones: {line}" for line in lines[:20]))
            sys.exit(f"cones: {len(lines)} registers or endpoints of {args.start} differ from {args.patched}")
        print(f"cones: all {len(endpoints['patched'])} endpoints of {args.start} are proven equal to {args.patched}")
        return
    if gone_registers:
        sys.exit(f"cones: registers missing from the patched netlist: {' '.join(gone_registers)}")
    by_hand = [endpoint for endpoint in changed if any(endpoint[0].replace("\\", "").startswith(prefix) for prefix in args.by_hand)]
    changed = [endpoint for endpoint in changed if endpoint not in by_hand]
    ports_changed = [endpoint for endpoint in changed if endpoint[0] == "port"]
    if ports_changed:
        sys.exit(f"cones: output ports whose driver changed: {' '.join(port for _, port in ports_changed)}")

    # Index the start nets by literal, preferring a logic driver to a buffer
    start_net = {}
    for net, value in literal["start"].items():
        driver = start.driver.get(net)
        if driver is None or net.startswith("1'b") or value in (0, 1):
            continue
        plain = driver[0] == "port" or not BUFFERS.match(start.cells[driver[0]][0])
        if value not in start_net or (plain and not start_net[value][1]):
            start_net[value] = (net, plain)

    # Copy each changed cone from its endpoint back to nets of the start database
    made = {}
    cells = []
    new_nets = []
    connections = []
    domains = {}
    counter = {"cell": 0, "net": 0}

    def new_net():
        counter["net"] += 1
        name = f"{args.prefix}_net_{counter['net']}"
        new_nets.append(name)
        return name

    def new_cell(master, domain):
        counter["cell"] += 1
        name = f"{args.prefix}_cell_{counter['cell']}"
        cells.append((name, master))
        domains.setdefault(name, set()).add(domain)
        return name

    def realize(net, domain):
        value = literal["patched"][net]
        if value in start_net:
            return start_net[value][0]
        if net in made:
            domains.setdefault(made[net][1], set()).add(domain)
            return made[net][0]
        if value ^ 1 in start_net:
            inverter = new_cell("INVx1_ASAP7_75t_L", domain)
            connections.append((inverter, "A", start_net[value ^ 1][0]))
            made[net] = (new_net(), inverter)
            connections.append((inverter, "Y", made[net][0]))
            return made[net][0]
        driver = patched.driver.get(net)
        if value in (0, 1) and (driver is None or not SEQUENTIAL.match(patched.cells[driver[0]][0])):
            tie = new_cell("TIEHIx1_ASAP7_75t_L" if value else "TIELOx1_ASAP7_75t_L", domain)
            made[net] = (new_net(), tie)
            connections.append((tie, "H" if value else "L", made[net][0]))
            return made[net][0]
        if driver is None or driver[0] == "port":
            sys.exit(f"cones: net {net} of the patched netlist has no driver that the start database holds")
        name, pin = driver
        master, pins = patched.cells[name]
        if name in register_nets:
            made[net] = (register_nets[name], name)
            return register_nets[name]
        if SEQUENTIAL.match(master):
            sys.exit(f"cones: {name}/{pin} of the patched netlist is missing from the start database")
        copy = new_cell(master, domain)
        for output_pin, output_net in pins.items():
            if output_pin in library[master]:
                made[output_net] = (new_net(), copy)
                connections.append((copy, output_pin, made[output_net][0]))
        for input_pin, input_net in sorted(pins.items()):
            if input_pin not in library[master]:
                connections.append((copy, input_pin, realize(input_net, domain)))
        return made[net][0]

    # Give each new register its name and an output net of its own
    register_nets = {name: new_net() for name in new_registers}
    clock_of = {}
    for name in new_registers:
        clock = patched.cells[name][1].get("CLK", "")
        if clock not in ("clk", "ring_clk"):
            sys.exit(f"cones: new register {name} is clocked by {clock}, not straight from a clock port")
        clock_of[name] = clock
    for name in new_registers:
        pins = patched.cells[name][1]
        connections.append((name, "D", realize(pins["D"], clock_of[name])))
        connections.append((name, "QN", register_nets[name]))
    reconnects = []
    for name, pin in changed:
        net = endpoints["patched"][(name, pin)]
        clock = patched.cells[name][1].get("CLK", "clk")
        reconnects.append((name, pin, realize(net, clock), endpoints["start"][(name, pin)]))

    with open(args.patch, "w") as handle:
        for net in new_nets:
            handle.write(f"net {net}\n")
        for name in new_registers:
            handle.write(f"register {name} {patched.cells[name][0]} {clock_of[name]}\n")
        for name, master in cells:
            domain = "ring_clk" if domains[name] == {"ring_clk"} else "clk"
            handle.write(f"cell {name} {master} {domain}\n")
        for inst, pin, net in connections:
            handle.write(f"connect {inst} {pin} {net}\n")
        for inst, pin, net, old in reconnects:
            handle.write(f"reconnect {inst} {pin} {net} {old}\n")

    lines = [f"new registers {len(new_registers)}", f"changed endpoints {len(changed)}", f"endpoints patched by hand {len(by_hand)}",
             f"copied cells {len(cells)}", f"new nets {len(new_nets)}"]
    lines += [f"new register {name} {patched.cells[name][0]} {clock_of[name]}" for name in new_registers]
    lines += [f"changed endpoint {name}/{pin}" for name, pin in changed]
    lines += [f"patched by hand {name}/{pin}" for name, pin in by_hand]
    lines += [f"copied cell {name} {master}" for name, master in cells]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(f"cones: {line}" for line in lines[:5]), flush=True)


def run(result):
    try:
        main()
        result.append(0)
    except SystemExit as stop:
        result.append(stop.code)


if __name__ == "__main__":
    # Run in a thread with a large stack, because deep cones recurse far
    sys.setrecursionlimit(2000000)
    threading.stack_size(1 << 29)
    result = []
    thread = threading.Thread(target=run, args=(result,))
    thread.start()
    thread.join()
    sys.exit(result[0] if result else 1)
