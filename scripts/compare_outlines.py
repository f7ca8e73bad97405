#!/usr/bin/env python3
# Outline and pin comparison of two grades

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Compare the outline and the pins of two abstracts (LEF) or layouts (DEF), in any pairing.")
parser.add_argument("first")
parser.add_argument("second")
args = parser.parse_args()

# Orientations of a DEF pin, applied to its shapes about the pin's place
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}: {name}: {detail}", flush=True)


def stop(path, text):
    print(f"FAIL: {path}: {text}", flush=True)
    sys.exit(1)


def box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def nanometers(value):
    return int(round(float(value) * 1000))


def read_lef(path, text):
    # Keep the macro's name, size and pins; obstructions are left out
    macros = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        stop(path, f"holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        stop(path, f"macro {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    shift = (nanometers(origin.group(1)), nanometers(origin.group(2))) if origin else (0, 0)
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        shapes = set()
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.S | re.M):
            layer = None
            for statement in port.split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer and len(words) == 5:
                    x0, y0, x1, y1 = (nanometers(value) for value in words[1:])
                    shapes.add((layer, box(x0 + shift[0], y0 + shift[1], x1 + shift[0], y1 + shift[1])))
                else:
                    stop(path, f"pin {pin} has a port statement that this script does not read: {' '.join(words)}")
        pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", frozenset(shapes))
    return name, (0, 0, nanometers(size.group(1)), nanometers(size.group(2))), pins


def read_def(path, text):
    # Keep the design's name, die area and pins
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not (design and units and die and section):
        stop(path, "lacks DESIGN, UNITS, a rectangular DIEAREA or PINS")
    scale = 1000 / int(units.group(1))

    def to_nanometers(value):
        return int(round(int(value) * scale))

    statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
    if len(statements) != int(section.group(1)):
        stop(path, f"PINS announces {section.group(1)} pins and holds {len(statements)}")
    pins = {}
    for statement in statements:
        head = re.match(r"-\s+(\S+)", statement)
        if not head:
            stop(path, f"unread pin statement: {statement[:80]}")
        pin = head.group(1)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        ports = re.split(r"\+\s+PORT\b", statement)
        ports = ports[1:] if len(ports) > 1 else ports
        shapes = set()
        for port in ports:
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not place or not layers or place.group(3) not in TURNS or re.search(r"\+\s+(POLYGON|VIA)\b", port):
                stop(path, f"pin {pin} has a port that this script does not read")
            x, y = to_nanometers(place.group(1)), to_nanometers(place.group(2))
            turn = TURNS[place.group(3)]
            for layer, *corners in layers:
                x0, y0 = turn(to_nanometers(corners[0]), to_nanometers(corners[1]))
                x1, y1 = turn(to_nanometers(corners[2]), to_nanometers(corners[3]))
                shapes.add((layer, box(x + x0, y + y0, x + x1, y + y1)))
        pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", frozenset(shapes))
    return design.group(1), tuple(to_nanometers(value) for value in die.groups()), pins


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop(path, f"cannot be read ({error})")
    if re.search(r"^\s*MACRO\s", text, re.M):
        kind, view = "abstract", read_lef(path, text)
    elif re.search(r"^\s*DIEAREA\s", text, re.M):
        kind, view = "layout", read_def(path, text)
    else:
        stop(path, "is neither a LEF abstract nor a DEF layout")
    if not view[2]:
        stop(path, "has no pins")
    print(f"Reading {path}: {kind} of {view[0]}, outline {describe(view[1])}, {len(view[2])} pins", flush=True)
    return view


def describe(outline):
    return "({:.3f} {:.3f}) to ({:.3f} {:.3f}) um".format(*(value / 1000 for value in outline))


# Read both views, each an abstract or a layout
first_name, first_outline, first_pins = read(args.first)
second_name, second_outline, second_pins = read(args.second)

# Compare the name and the outline
check("cell name", first_name == second_name, f"{first_name} and {second_name}")
check("outline", first_outline == second_outline, f"{describe(first_outline)} and {describe(second_outline)}")

# Compare the pin names
only_first = sorted(set(first_pins) - set(second_pins))
only_second = sorted(set(second_pins) - set(first_pins))
check("pin names", not only_first and not only_second,
      f"{len(first_pins)} and {len(second_pins)} pins"
      + (f"; only in the first: {', '.join(only_first[:5])}" if only_first else "")
      + (f"; only in the second: {', '.join(only_second[:5])}" if only_second else ""))

# Compare each shared pin's direction, use, layers and shapes
moved = []
for pin in sorted(set(first_pins) & set(second_pins)):
    if first_pins[pin] != second_pins[pin]:
        direction, use, shapes = first_pins[pin]
        other_direction, other_use, other_shapes = second_pins[pin]
        if (direction, use) != (other_direction, other_use):
            moved.append(f"{pin} is {direction} {use} and {other_direction} {other_use}")
        else:
            gone = sorted(shapes - other_shapes)
            added = sorted(other_shapes - shapes)
            detail = lambda shape: "{} ({:.3f} {:.3f} {:.3f} {:.3f})".format(shape[0], *(value / 1000 for value in shape[1]))
            moved.append(f"{pin} has {len(gone)} shapes only in the first, such as {detail(gone[0]) if gone else 'none'},"
                         f" and {len(added)} only in the second, such as {detail(added[0]) if added else 'none'}")
shared = len(set(first_pins) & set(second_pins))
shape_count = sum(len(first_pins[pin][2]) for pin in set(first_pins) & set(second_pins))
check("pin directions, layers and shapes", not moved,
      f"{shared - len(moved)} of {shared} pins alike, {shape_count} shapes" + ("; " + "; ".join(moved[:5]) if moved else ""))

print(f"{results.count(True)} passed, {results.count(False)} failed")
sys.exit(0 if all(results) else 1)
