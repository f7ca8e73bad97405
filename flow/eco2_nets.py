#!/usr/bin/env python3
"""Nets of the start database that ECO 2 joins, found by their function"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_cones import Netlist, SEQUENTIAL, parse_function, read_lef_outputs, read_liberty  # noqa: E402

DEPTH = 8
SUPPORT_LIMIT = 16


def plain(name):
    return name.replace("\\", "")


class Functions:
    """Truth tables of nets over a few register outputs, each register standing for its Q."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.functions = {}
        for cell, pins in library.items():
            for pin, text in pins.items():
                if text is not None and not SEQUENTIAL.match(cell):
                    self.functions[(cell, pin)] = parse_function(text)
        self.registers = {}
        for name, (master, pins) in netlist.cells.items():
            if re.match(r"^(DFF|SDF)", master):
                self.registers[plain(name).split("$", 1)[0]] = name
        self.supports = {}

    def register(self, rtl_name):
        if rtl_name not in self.registers:
            sys.exit(f"eco2 nets: no register {rtl_name} in {self.netlist.path}")
        return self.registers[rtl_name]

    def source(self, net):
        """State that drives a net directly, as (register, inverted), or None for logic."""
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return ("port:" + net, False)
        name, pin = driver
        master = self.netlist.cells[name][0]
        if (master, pin) in self.functions:
            return None
        return (name, pin == "QN")

    def support(self, net, depth=0):
        if net in self.supports:
            return self.supports[net]
        state = self.source(net)
        if state is not None:
            found = frozenset([state[0]])
        elif depth > 64:
            found = None
        else:
            name, pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[name]
            found = frozenset()
            for term in self.functions[(master, pin)] if self.functions[(master, pin)] not in ("0", "1") else []:
                for input_pin, _ in term:
                    below = self.support(pins[input_pin], depth + 1)
                    if below is None or len(found | below) > SUPPORT_LIMIT:
                        found = None
                        break
                    found |= below
                if found is None:
                    break
        self.supports[net] = found
        return found

    def table(self, net, order, cache):
        """Truth table of a net as an integer, bit k for the assignment k of the variables in order."""
        if net in cache:
            return cache[net]
        everything = (1 << (1 << len(order))) - 1
        state = self.source(net)
        if state is not None:
            value = variable(order.index(state[0]), len(order))
            value = everything ^ value if state[1] else value
        else:
            name, pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[name]
            function = self.functions[(master, pin)]
            if function in ("0", "1"):
                value = everything if function == "1" else 0
            else:
                value = 0
                for term in function:
                    product = everything
                    for input_pin, inverted in term:
                        below = self.table(pins[input_pin], order, cache)
                        product &= everything ^ below if inverted else below
                    value |= product
        cache[net] = value
        return value

    def cone_nets(self, anchors):
        """Nets in the combinational fan-in of anchor pins, nearest first."""
        found = []
        seen = set()
        layer = []
        for name, pin in anchors:
            net = self.netlist.cells[name][1].get(pin)
            if net is None:
                sys.exit(f"eco2 nets: {plain(name)}/{pin} is not connected")
            layer.append(net)
        for _ in range(DEPTH):
            following = []
            for net in layer:
                if net in seen:
                    continue
                seen.add(net)
                found.append(net)
                driver = self.netlist.driver.get(net)
                if driver is None or driver[0] == "port" or self.source(net) is not None:
                    continue
                name, pin = driver
                master, pins = self.netlist.cells[name]
                function = self.functions[(master, pin)]
                for term in function if function not in ("0", "1") else []:
                    for input_pin, _ in term:
                        following.append(pins[input_pin])
            layer = following
        return found


def variable(index, count):
    """Truth table of variable index among count variables."""
    block = 1 << index
    pattern = ((1 << block) - 1) << block
    period = block << 1
    repeat = (1 << count) // period
    value = 0
    for step in range(repeat):
        value |= pattern << (step * period)
    return value


class Target:
    """A function of named registers, and the register pins whose cones hold it."""

    def __init__(self, role, registers, expression, anchors, required=True):
        self.role = role
        self.registers = registers
        self.expression = expression
        self.anchors = anchors
        self.required = required


def targets():
    ring_address = [f"u_ring.address[{index}]" for index in range(8)]
    ring_access = ["u_ring.data_slot", "u_ring.in_frame", "u_ring.serve", "u_ring.write_request"]
    ring_out = [("u_ring.ring_out_data", "D")]
    freeze = [("u_ring.freeze", "D")]

    def conjoin(values):
        result = values[0]
        for value in values[1:]:
            result &= value
        return result

    def reading(v):
        return v["u_ring.data_slot"] & ~v["u_ring.in_frame"] & v["u_ring.serve"] & ~v["u_ring.write_request"]

    # Address bits high to low equal to those of value
    def address(v, value, high=7, low=0):
        bits = [v[ring_address[index]] if (value >> index) & 1 else ~v[ring_address[index]] for index in range(low, high + 1)]
        return conjoin(bits)

    return [
        # Ring side: the write of FREEZE, the ring reset and the read select
        Target("ring_reset", ["u_ring_reset.stage2"], lambda v: ~v["u_ring_reset.stage2"], freeze),
        Target("freeze_write", ring_access + ["u_ring.command_valid", "u_cdc.command_busy"] + ring_address,
               lambda v: v["u_ring.data_slot"] & ~v["u_ring.in_frame"] & v["u_ring.serve"] & v["u_ring.write_request"]
               & ~v["u_ring.command_valid"] & ~v["u_cdc.command_busy"] & address(v, 0x08), freeze),
        Target("freeze_write_n", ring_access + ["u_ring.command_valid", "u_cdc.command_busy"] + ring_address,
               lambda v: ~(v["u_ring.data_slot"] & ~v["u_ring.in_frame"] & v["u_ring.serve"] & v["u_ring.write_request"]
                           & ~v["u_ring.command_valid"] & ~v["u_cdc.command_busy"] & address(v, 0x08)), freeze),
        Target("in_data_1_n", ["u_ring.in_data[1]"], lambda v: ~v["u_ring.in_data[1]"], ring_out),
        Target("not_reading", ring_access, lambda v: ~reading(v), ring_out),
        Target("address_low_zero", ring_address[0:2], lambda v: address(v, 0, 1, 0), freeze),
        Target("address_freeze_high", ring_address[2:8], lambda v: address(v, 0x08, 7, 2), freeze),
        Target("id_read_n", ring_access + ring_address, lambda v: ~(reading(v) & address(v, 0x00)), ring_out),

        # DSP side: the commit's select, the restart of the update and the output samplers
        Target("commit_hold", ["u_dsp_reset.stage2", "u_cdc.commit"],
               lambda v: ~v["u_dsp_reset.stage2"] | v["u_cdc.commit"], [("u_cdc.freeze", "D")]),
        Target("commit_take", ["u_dsp_reset.stage2", "u_cdc.commit"],
               lambda v: ~v["u_dsp_reset.stage2"] | ~v["u_cdc.commit"], [("u_cdc.freeze", "D")]),
        Target("restart_or_reset", ["u_dsp_reset.stage2", "u_cdc.commit", "u_cdc.load"],
               lambda v: ~v["u_dsp_reset.stage2"] | v["u_cdc.commit"] | v["u_cdc.load"], [("u_update.stage_valid[1]", "D")]),
        Target("clipped_valid_n", ["u_filter.clipped_valid"], lambda v: ~v["u_filter.clipped_valid"],
               [("u_filter.output_saturated", "D")]),
        Target("clip_select_none", [f"u_filter.clipped_{side}[{part}]" for side in ("above", "below") for part in (0, 1)],
               lambda v: ~(v["u_filter.clipped_above[0]"] | v["u_filter.clipped_above[1]"]
                           | v["u_filter.clipped_below[0]"] | v["u_filter.clipped_below[1]"]),
               [("u_filter.output_saturated", "D")]),

        # Nets that the RTL names, looked for only to report whether synthesis kept them
        Target("clipped", ["u_filter.clipped_valid"] + [f"u_filter.clipped_{side}[{part}]" for side in ("above", "below") for part in (0, 1)],
               lambda v: v["u_filter.clipped_valid"] & (v["u_filter.clipped_above[0]"] | v["u_filter.clipped_above[1]"]
                                                        | v["u_filter.clipped_below[0]"] | v["u_filter.clipped_below[1]"]),
               [("u_filter.output_saturated", "D")], required=False),
        Target("restart", ["u_cdc.commit", "u_cdc.load"], lambda v: v["u_cdc.commit"] | v["u_cdc.load"],
               [("u_update.stage_valid[1]", "D")], required=False),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the start database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="views of macros without a function")
    parser.add_argument("--out", required=True, help="nets found, one role and net to a line")
    args = parser.parse_args()

    library = read_lef_outputs(args.lef)
    library.update(read_liberty(args.liberty))
    print(f"eco2 nets: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist, library)
    functions = Functions(netlist, library)

    # Expand the anchors: a register pin, or every bit of a register bus
    def anchor_pins(anchors):
        pins = []
        for register, pin in anchors:
            if register in functions.registers:
                pins.append((functions.registers[register], pin))
            else:
                bits = sorted(name for rtl, name in functions.registers.items() if rtl.startswith(register + "["))
                if not bits:
                    sys.exit(f"eco2 nets: no register {register} in {args.netlist}")
                pins += [(name, pin) for name in bits]
        return pins

    # Find each role's nets, nearest to the anchors first
    lines = []
    missing = []
    for target in targets():
        order = [functions.register(name) for name in target.registers]
        count = len(order)
        values = {name: variable(index, count) for index, name in enumerate(target.registers)}
        everything = (1 << (1 << count)) - 1
        wanted = target.expression(values) & everything
        found = []
        for net in functions.cone_nets(anchor_pins(target.anchors)):
            support = functions.support(net)
            if support is None or not support or not support <= set(order):
                continue
            if functions.table(net, order, {}) == wanted:
                found.append(net)
        if found:
            for net in found:
                driver = netlist.driver.get(net)
                described = "a port" if driver[0] == "port" else f"{plain(driver[0])}/{driver[1]} ({netlist.cells[driver[0]][0]})"
                lines.append(f"net {target.role} {plain(net)}")
                print(f"eco2 nets: {target.role} is {plain(net)}, driven by {described}", flush=True)
        elif target.required:
            missing.append(target.role)
            print(f"eco2 nets: no net is {target.role}", flush=True)
        else:
            lines.append(f"absent {target.role}")
            print(f"eco2 nets: {target.role} was merged away by synthesis, so the ECO builds it from other nets", flush=True)

    if missing:
        sys.exit(f"eco2 nets: {len(missing)} roles have no net: {' '.join(missing)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco2 nets: {len(lines)} lines in {args.out}")


if __name__ == "__main__":
    main()
