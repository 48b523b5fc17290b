import os
import re
from collections import Counter, defaultdict

import pya

stage_dir = os.environ["STAGE_DIR"]
stage = os.path.basename(stage_dir)
def_path = os.path.join(stage_dir, stage + ".def")
png_path = os.path.join(stage_dir, stage + "_units.png")

HIDDEN = re.compile(r"sg13g2_(decap|fill|tap)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
STRAP = re.compile(r"(?:ROUTED|NEW)\s+(Metal5|TopMetal1|TopMetal2)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+"
                   r"\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")

# Fixed colours keep a unit recognisable from one picture to the next
UNIT_COLOURS = {
    "u_combiner": 0x1f77b4,
    "u_code_gen": 0xff7f0e,
    "u_seg_buffer": 0x2ca02c,
    "u_mf": 0xd62728,
    "u_regs": 0x9467bd,
    "u_rotator": 0x8c564b,
    "u_peak": 0xe377c2,
    "u_rpt_port": 0x17becf,
    "u_spi_slave": 0xbcbd22,
    "u_mbist": 0x393b79,
    "u_smp_capture": 0x98df8a,
    "u_clk_rst": 0xff9896,
}
EXTRA_COLOURS = [0x637939, 0xad494a, 0x6b6ecf, 0xe7ba52, 0x843c39, 0x7b4173]
GROUP_COLOURS = {
    "clock tree": 0x000000,
    "spare cells": 0xffd400,
    "other buffers": 0xb0b0b0,
}
# Mid greys and dotted lines let the cells show through the straps
STRAP_COLOURS = {"Metal5": 0x9a9a9a, "TopMetal1": 0x505050, "TopMetal2": 0x505050}


# LEF SIZES

def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


# DEF READING

def read_def(path):
    design = {"components": [], "straps": [], "nets": [], "rows": None}
    section = None
    statement = []
    net = None
    collecting = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            head = words[0]

            if head == "END" and len(words) > 1:
                section = None
                continue
            if head in ("COMPONENTS", "SPECIALNETS", "NETS") and section is None:
                section = head
                continue

            if section is None:
                if head == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design["die"] = pya.Box(*numbers[:4])
                elif head == "DESIGN":
                    design["name"] = words[1]
                elif head == "UNITS":
                    design["units"] = int(words[3])
                elif head == "ROW":
                    x, y, count = int(words[3]), int(words[4]), int(words[7])
                    step = int(words[11])
                    box = pya.Box(x, y, x + count * step, y)
                    design["rows"] = box if design["rows"] is None else design["rows"] + box
                continue

            if section == "COMPONENTS":
                statement.extend(words)
                if words[-1] != ";":
                    continue
                name, master = statement[1], statement[2]
                if "PLACED" in statement or "FIXED" in statement:
                    index = statement.index("PLACED" if "PLACED" in statement else "FIXED")
                    x, y = int(statement[index + 2]), int(statement[index + 3])
                    orient = statement[index + 5]
                    design["components"].append((name, master, x, y, orient))
                statement = []

            elif section == "SPECIALNETS":
                match = STRAP.search(line)
                if match and match.group(3) != "DRCFILL" and int(match.group(2)) > 0:
                    layer, width = match.group(1), int(match.group(2))
                    x1, y1 = int(match.group(4)), int(match.group(5))
                    x2 = x1 if match.group(6) == "*" else int(match.group(6))
                    y2 = y1 if match.group(7) == "*" else int(match.group(7))
                    design["straps"].append((layer, width, x1, y1, x2, y2))

            elif section == "NETS":
                if head == "-":
                    net = (words[1], [])
                    design["nets"].append(net)
                    collecting = True
                if collecting:
                    text = line.split("+")[0]
                    if "+" in line:
                        collecting = False
                    for instance, pin in CONNECTION.findall(text):
                        if instance != "PIN":
                            net[1].append(instance)
    return design


# UNIT ASSIGNMENT

def unit_of(name):
    name = name.replace("\\", "")
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return parts[1]
    return None


def assign_groups(cells, nets):
    group = {}
    open_cells = set()
    for name in cells:
        if name.startswith("clkbuf_") or name.startswith("clkload") or name.startswith("cts_"):
            group[name] = "clock tree"
        elif name.startswith("spare_"):
            group[name] = "spare cells"
        elif unit_of(name):
            group[name] = unit_of(name)
        else:
            open_cells.add(name)

    # Clock, reset and scan-enable nets reach every unit and say nothing about where a cell belongs
    local_nets = [(name, members) for name, members in nets if len(members) <= 32]

    # Net names keep the hierarchy of the signal they carry
    votes = defaultdict(Counter)
    for name, members in local_nets:
        unit = unit_of(name)
        if unit:
            for member in members:
                if member in open_cells:
                    votes[member][unit] += 1
    for name, counter in votes.items():
        group[name] = counter.most_common(1)[0][0]
    open_cells -= set(votes)

    # Cells with anonymous nets only take the majority of their neighbours
    neighbours = defaultdict(list)
    for name, members in local_nets:
        for member in members:
            if member in open_cells:
                neighbours[member].extend(other for other in members if other != member)
    for _ in range(8):
        settled = {}
        for name in open_cells:
            found = (group.get(other, unit_of(other)) for other in neighbours[name])
            counter = Counter(unit for unit in found if unit and unit not in GROUP_COLOURS)
            if counter:
                settled[name] = counter.most_common(1)[0][0]
        if not settled:
            break
        group.update(settled)
        open_cells -= set(settled)

    for name in open_cells:
        group[name] = "other buffers"
    return group


# LAYOUT BUILDING

sizes = macro_sizes(os.environ["LEF_FILES"].split())
design = read_def(def_path)
scale = design["units"]

layout = pya.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell(stage)
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(pya.LayerInfo(len(layers) + 1, 0, name))
    return layers[name]


def placed_box(master, x, y, orient):
    width, height = sizes[master]
    width, height = round(width * scale), round(height * scale)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + width, y + height)


cells = {}
area = Counter()
for name, master, x, y, orient in design["components"]:
    if HIDDEN.match(master) or master not in sizes:
        continue
    box = placed_box(master, x, y, orient)
    if master.startswith("RM_"):
        top.shapes(layer("SRAM")).insert(box)
    elif master.startswith("bondpad"):
        top.shapes(layer("bond pads")).insert(box)
    elif not master.startswith("sg13g2_") or "Pad" in master or "Corner" in master or "Filler" in master:
        top.shapes(layer("pad ring")).insert(box)
    else:
        cells[name] = box

group = assign_groups(cells, design["nets"])
for name, box in cells.items():
    top.shapes(layer(group[name])).insert(box)
    area[group[name]] += box.area()

die = design["die"]
top.shapes(layer("die")).insert(die)
top.shapes(layer("core")).insert(design["rows"])

# Straps are drawn at a fixed width so that every one shows as a thin line
for strap_layer, width, x1, y1, x2, y2 in design["straps"]:
    half = round(0.8 * scale)
    box = pya.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
    top.shapes(layer(strap_layer)).insert(box)


# LEGEND

units = sorted((name for name in area if name not in GROUP_COLOURS), key=lambda name: -area[name])
groups = units + [name for name in GROUP_COLOURS if name in area]
colours = dict(GROUP_COLOURS)
for index, name in enumerate(units):
    colours[name] = UNIT_COLOURS.get(name, EXTRA_COLOURS[index % len(EXTRA_COLOURS)])
total = sum(area.values())

text_height = 60.0
pixel = 3.0 * scale


# The view's stroke font has lower case but one-pixel strokes, so each label is stamped nine times
def write(text, x, y, height=text_height, align=pya.HAlign.HAlignLeft):
    for dx in (0, 1, 2):
        for dy in (0, 1, 2):
            label = pya.Text(text, pya.Trans(pya.Vector(round(x + dx * pixel), round(y + dy * pixel))))
            label.size = round(height * scale)
            label.halign = align
            top.shapes(layer("text")).insert(label)


left = die.right + 140 * scale
line = 1.9 * text_height * scale
swatch = round(text_height * scale)
y = die.top - 90 * scale
write("%s %s" % (design["name"], stage), left, y, 1.1 * text_height)
y -= 1.2 * line
write("cell area by unit", left, y, 1.1 * text_height)
y -= 1.6 * line

for name in groups:
    top.shapes(layer(name)).insert(pya.Box(round(left), round(y), round(left) + 2 * swatch, round(y) + swatch))
    write(name, left + 2.6 * swatch, y)
    write("%.1f%%" % (100.0 * area[name] / total), left + 19 * swatch, y, align=pya.HAlign.HAlignRight)
    y -= line

y -= 0.5 * line
for name in ("SRAM", "pad ring"):
    top.shapes(layer(name)).insert(pya.Box(round(left), round(y), round(left) + 2 * swatch, round(y) + swatch))
    write(name, left + 2.6 * swatch, y)
    y -= line
for name, label in (("Metal5", "Metal5 straps"), ("TopMetal1", "TopMetal1/2 straps")):
    for offset in (0.25, 0.55, 0.85):
        middle = round(y + offset * swatch)
        top.shapes(layer(name)).insert(pya.Box(round(left), middle - round(0.8 * scale),
                                               round(left) + 2 * swatch, middle + round(0.8 * scale)))
    if name == "Metal5":
        top.shapes(layer("SRAM")).insert(pya.Box(round(left), round(y), round(left) + 2 * swatch, round(y) + swatch))
    write(label, left + 2.6 * swatch, y)
    y -= line


# RENDERING

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-font", "3")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
index = view.show_layout(layout, False)

# Later entries in the layer list are drawn on top
order = ["die", "core"] + groups + ["pad ring", "bond pads", "SRAM", "Metal5", "TopMetal1", "TopMetal2", "text"]
fills = {"SRAM": 0x4d4d4d, "bond pads": 0x707070, "pad ring": 0xa8a8a8, "core": 0xf2f2f2,
         "die": 0xffffff, "text": 0x000000}
fills.update(colours)
fills.update(STRAP_COLOURS)
for name in order:
    if name not in layers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layout.get_info(layers[name]).layer, index + 1)
    properties.fill_color = fills[name]
    # A white frame on the text layer hides the dot the view draws at each text origin
    properties.frame_color = {"die": 0x808080, "text": 0xffffff}.get(name, fills[name])
    properties.dither_pattern = 0
    properties.line_style = 1 if name in STRAP_COLOURS else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
frame = pya.Box(die.left - 40 * scale, die.bottom - 40 * scale, left + 1220 * scale, die.top + 40 * scale)
view.zoom_box(pya.DBox(frame) * layout.dbu)
width = 1600
height = round(width * frame.height() / frame.width())
view.save_image(png_path, width, height)
print("unit image: %s, %d cells in %d groups" % (png_path, len(cells), len(groups)))
for name in groups:
    print("  %-14s %6.2f%%" % (name, 100.0 * area[name] / total))
