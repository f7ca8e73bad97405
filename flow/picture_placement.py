# Placement picture from a DEF

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--pixels", type=int, default=480)
parser.add_argument("--mark-new-against", dest="start_def", help="mark the cells that this start DEF does not hold")
parser.add_argument("--mark-spares", action="store_true", help="mark the spare cells (spare_*)")
parser.add_argument("--mark-cells", dest="cell_pattern", help="outline the cells whose names match this pattern")
parser.add_argument("--mark-list", help="outline the cells named in the first column of this table, such as the port registers")
parser.add_argument("--mark-nets", help="draw each net named in this file, one a line, as lines from its first pin to the others")
args = parser.parse_args()

# Find the kit's views
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x64.lef")]

# Size the masters and sort out blocks and cells without signal pins, from the LEF text
sizes = {}
blocks = set()
physical = set()
for path in lef_files[1:]:
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
        width, height = re.search(r"^\s*SIZE (\S+) BY (\S+)", body, re.M).groups()
        sizes[name] = db.DBox(0, 0, float(width), float(height))
        if re.search(r"^\s*CLASS BLOCK", body, re.M):
            blocks.add(name)
        uses = re.findall(r"^\s*PIN \S+\n(?:(?!\s*END).*\n)*?\s*USE (\w+)", body, re.M)
        pins = re.findall(r"^\s*PIN \S+", body, re.M)
        if all(use in ("POWER", "GROUND") for use in uses) and len(uses) == len(pins):
            physical.add(name)
print(f"Picture: {len(blocks)} block masters, {len(physical)} masters without signal pins")

# Read the layout without its wires
config = db.LEFDEFReaderConfiguration()
config.lef_files = lef_files
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_pins = True
config.pin_property_name = "pin"
config.instance_property_name = "instance"
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
print(f"Picture: reading {args.def_file}")
layout.read(args.def_file, options)
top = layout.top_cell()

# Read the die and the supply pins from the DEF text
supplies = set()
with open(args.def_file) as handle:
    for line in handle:
        units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if units:
            per_micron = float(units.group(1))
        area = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if area:
            die = db.DBox(*[int(value) / per_micron for value in area.groups()])
        supply = re.match(r"\s*- (\S+) .*\+ USE (POWER|GROUND)", line)
        if supply:
            supplies.add(supply.group(1))
        if line.startswith("END PINS"):
            break

# Find the cells that the start layout does not hold, for an ECO's picture
def component_names(path):
    names = set()
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*- (\S+) ", line)
                if found:
                    names.add(found.group(1).replace("\\", ""))
    if not names:
        raise SystemExit(f"Picture: {path} holds no components")
    return names

new_cells = set()
if args.start_def:
    new_cells = component_names(args.def_file) - component_names(args.start_def)
    print(f"Picture: {len(new_cells)} components that {args.start_def} does not hold")
if args.mark_spares:
    new_cells |= {name for name in component_names(args.def_file) if name.startswith("spare_")}
    print(f"Picture: {len(new_cells)} components to mark, spare cells included")
listed = set()
if args.mark_list:
    listed = {line.split("\t")[0].strip() for line in open(args.mark_list) if line.strip() and not line.startswith("#")}
    listed.discard("register")
    print(f"Picture: {len(listed)} cells listed in {args.mark_list}")

# Name each SRAM by its role
roles = [
    (r"g_term\\?\[(\d+)\\?\]\.u_buffer", "term {0} align"),
    (r"u_xbuffer", "x align"),
    (r"u_xmem", "x capture"),
    (r"u_obsmem", "obs capture"),
]

def role(name):
    for pattern, label in roles:
        found = re.search(pattern, name)
        if found:
            return label.format(*found.groups())
    return name

# Draw a label as polygons centered on a point, turned upright for tall shapes
font = db.TextGenerator.default_generator()
text_size = 4.2

def label(shapes, text, center, upright):
    region = font.text(text, picture.dbu, text_size)
    box = region.bbox()
    region.move(-box.center().x, -box.center().y)
    if upright:
        region.transform(db.Trans(db.Trans.R90))
    region.move(round(center.x / picture.dbu), round(center.y / picture.dbu))
    shapes.insert(region)

# Create the drawing layers
picture = db.Layout()
picture.dbu = layout.dbu
sheet = picture.create_cell("picture")
layer = {name: picture.layer(number, 0) for number, name in enumerate(
    ("die", "cells", "keepouts", "blocks", "labels", "pins", "pin_labels", "new", "marked", "nets"))}

# Draw the standard cells and blocks as placed
# The reader also places vias as instances, which carry no component name.
counts = {"cells": 0, "blocks": 0, "physical": 0}
centres = {}
for instance in top.each_inst():
    if instance.property("instance") is None:
        continue
    master = instance.cell.name
    box = sizes[master].transformed(instance.dcplx_trans)
    centres[str(instance.property("instance")).replace("\\", "")] = box.center()
    if master in physical:
        counts["physical"] += 1
    elif master in blocks:
        counts["blocks"] += 1
        sheet.shapes(layer["blocks"]).insert(box)
        label(sheet.shapes(layer["labels"]), role(str(instance.property("instance"))), box.center(), box.height() > box.width())
    else:
        counts["cells"] += 1
        sheet.shapes(layer["cells"]).insert(box)
        if str(instance.property("instance")).replace("\\", "") in new_cells:
            counts["new"] = counts.get("new", 0) + 1
            sheet.shapes(layer["new"]).insert(db.DBox(box.center(), box.center()).enlarged(1.2, 1.2))
        name = str(instance.property("instance")).replace("\\", "")
        if (args.cell_pattern and re.search(args.cell_pattern, name)) or name in listed:
            counts["marked"] = counts.get("marked", 0) + 1
            sheet.shapes(layer["marked"]).insert(db.DBox(box.center(), box.center()).enlarged(0.8, 0.8))
print(f"Picture: {counts['cells']} standard cells, {counts['blocks']} blocks, {counts['physical']} physical cells left out")
if args.start_def or args.mark_spares:
    print(f"Picture: {counts.get('new', 0)} new standard cells marked")
    if counts.get("new", 0) == 0:
        raise SystemExit("Picture: no new cell was found in the layout")
if args.cell_pattern or listed:
    print(f"Picture: {counts.get('marked', 0)} cells outlined" + (f", {len(listed)} listed in {args.mark_list}" if listed else ""))
    if counts.get("marked", 0) == 0 or (listed and counts.get("marked", 0) < len(listed)):
        raise SystemExit("Picture: a cell to outline was not found in the layout")

# Draw each listed net from its first pin to the others, as the DEF connects them
if args.mark_nets:
    wanted = {line.split()[0] for line in open(args.mark_nets) if line.strip() and not line.startswith("#")}
    with open(args.def_file) as handle:
        nets_text = handle.read().split("\nNETS ", 1)[1].split("\nEND NETS", 1)[0]
    drawn = set()
    for statement in nets_text.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1].replace("\\", "") not in wanted:
            continue
        points = [centres[inst.replace("\\", "")] for inst, pin in
                  re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0]) if inst.replace("\\", "") in centres]
        for point in points[1:]:
            sheet.shapes(layer["nets"]).insert(db.DPath([points[0], point], 0.4))
        drawn.add(words[1].replace("\\", ""))
    print(f"Picture: {len(drawn)} of {len(wanted)} listed nets drawn")
    if drawn != wanted:
        raise SystemExit("Picture: a listed net was not found in the layout: " + ", ".join(sorted(wanted - drawn)[:5]))

# Draw the keep-outs and the die
keepout = layout.find_layer(db.LayerInfo("PLACEMENT_BLK"))
if keepout is not None:
    for shape in top.shapes(keepout).each():
        sheet.shapes(layer["keepouts"]).insert(shape.dbbox())
sheet.shapes(layer["die"]).insert(die)

# Mark each pin group, a bus with its strobe, by a box across the die edge so that it shows
# Only the buses are named, since single pins sit among them.
groups = {}
for index in layout.layer_indexes():
    for shape in top.shapes(index).each():
        name = shape.property("pin")
        if name is None or str(name) in supplies:
            continue
        group = re.sub(r"_(data|valid|frame)$", "", re.sub(r"\[\d+\]$", "", str(name)))
        groups.setdefault(group, []).append(shape.dbbox())
margin = 2.5
inset = margin + 1 + text_size
for group, boxes in sorted(groups.items()):
    box = db.DBox()
    for pin in boxes:
        box += pin
    center = box.center()
    if box.left <= die.left + 1:
        box = db.DBox(die.left - margin, box.bottom, die.left + margin, box.top)
        center = db.DPoint(die.left + inset + len(group) * text_size * 0.4, center.y)
    elif box.right >= die.right - 1:
        box = db.DBox(die.right - margin, box.bottom, die.right + margin, box.top)
        center = db.DPoint(die.right - inset - len(group) * text_size * 0.4, center.y)
    elif box.bottom <= die.bottom + 1:
        box = db.DBox(box.left, die.bottom - margin, box.right, die.bottom + margin)
        center = db.DPoint(center.x, die.bottom + inset)
    else:
        box = db.DBox(box.left, die.top - margin, box.right, die.top + margin)
        center = db.DPoint(center.x, die.top - inset)
    sheet.shapes(layer["pins"]).insert(box)
    if len(boxes) >= 16:
        label(sheet.shapes(layer["pin_labels"]), group.replace("_", " "), center, False)
print(f"Picture: {len(groups)} pin groups")

# Set the colors and fills
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
styles = [
    ("cells", 0xb4b4b4, 0xb4b4b4, 0),
    ("keepouts", 0xc8c8c8, 0xc8c8c8, 5),
    ("blocks", 0x3a6ea5, 0x1c3f66, 0),
    ("labels", 0xffffff, 0xffffff, 0),
    ("die", 0x000000, 0x000000, 1),
    ("pins", 0xd03020, 0xd03020, 0),
    ("pin_labels", 0x000000, 0x000000, 0),
    ("new", 0x1f9e3a, 0x0b5e1f, 0),
    ("marked", 0xf08c00, 0x8a4b00, 0),
    ("nets", 0xc8102e, 0xc8102e, 0),
]
for name, fill, frame, pattern in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{list(layer).index(name)}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)

# Save at the asked width, oversampled so that the cells blend into a density
frame = die.enlarged(margin + 1, margin + 1)
height = round(args.pixels * frame.height() / frame.width())
view.save_image_with_options(args.out, args.pixels, height, 0, 3, 0, frame, False)
print(f"Picture: wrote {args.out}, {args.pixels} by {height} pixels")
