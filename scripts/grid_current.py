#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 20.0


class Failure(Exception):
    pass


# TECHNOLOGY
# The kit writes one DCCURRENTDENSITY AVERAGE value per layer. On a routing layer it is mA per um of
# width. On a cut layer LEF would read it as mA per um2 of cut, but the kit's figures are the current
# per via of the SG13G2 process specification, section Maximum Current Densities (Via1 to Via4 0.4 mA,
# TopVia1 1.4 mA, TopVia2 10 mA), so they are taken as mA per cut.
def read_tech(path):
    layers = []
    limits = {}
    name = kind = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name, kind = words[1], None
            elif name and words[0] == "TYPE":
                kind = words[1]
            elif name and words[0] == "DCCURRENTDENSITY":
                if len(words) >= 3 and words[1] == "AVERAGE" and re.fullmatch(r"[0-9.eE+-]+", words[2]):
                    limits[name] = float(words[2])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                if kind in ("ROUTING", "CUT"):
                    layers.append((name, kind))
                name = None
    return layers, limits


def cut_between(layers, lower, upper):
    names = [name for name, _ in layers]
    if lower not in names or upper not in names:
        return None
    low, high = sorted((names.index(lower), names.index(upper)))
    cuts = [names[i] for i in range(low + 1, high) if layers[i][1] == "CUT"]
    return cuts[0] if high - low == 2 and len(cuts) == 1 else None


# CELL PINS
# Pads, pad fillers and SRAMs carry the rails in their own pin shapes
def read_cell_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = []
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT" and layer:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    macro["pins"][pin].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = layer = None
    return macros


# Orientations as OpenDB applies them, the placed box starting at the origin
def place(box, size, origin, orientation):
    x1, y1, x2, y2 = box
    width, height = size
    moves = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    (ax, ay), (bx, by) = moves[orientation](x1, y1), moves[orientation](x2, y2)
    return (origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by))


# LAYOUT
# The rail's special wires, its vias with their cut counts, and the pin shapes of the cells it reaches
def read_def(path, rail, macros):
    scale = 1000.0
    vias = {}
    shapes = []
    via_arrays = []
    pins = {"*": set()}
    components = []
    section = None
    via = None
    in_rail = False
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                scale = float(words[3])
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS":
                if words[0] == "-":
                    via = words[1]
                    vias[via] = {"layers": None, "rows": 1, "columns": 1, "cut": (0, 0), "spacing": (0, 0),
                                 "enclosure": (0, 0, 0, 0)}
                if not via:
                    continue
                for key, size in (("LAYERS", 3), ("ROWCOL", 2), ("CUTSIZE", 2), ("CUTSPACING", 2),
                                  ("ENCLOSURE", 4)):
                    if key in words:
                        at = words.index(key)
                        values = words[at + 1:at + 1 + size]
                        if key == "LAYERS":
                            vias[via]["layers"] = (values[0], values[2])
                        elif key == "ROWCOL":
                            vias[via]["rows"], vias[via]["columns"] = int(values[0]), int(values[1])
                        elif key == "ENCLOSURE":
                            vias[via]["enclosure"] = tuple(int(value) / scale for value in values)
                        else:
                            vias[via]["cut" if key == "CUTSIZE" else "spacing"] = \
                                tuple(int(value) / scale for value in values)
            elif section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     statement)
                    if match and match.group(2) in macros:
                        components.append((match.group(1).replace("\\", ""), match.group(2),
                                           int(match.group(3)) / scale, int(match.group(4)) / scale, match.group(5)))
                    statement = ""
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    in_rail = words[1] == rail
                    if in_rail:
                        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                            pins.setdefault(instance.replace("\\", ""), set()).add(pin)
                    continue
                if not in_rail:
                    continue
                if line.lstrip().startswith("("):
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        pins.setdefault(instance.replace("\\", ""), set()).add(pin)
                    continue
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(.*)", line)
                if not match:
                    continue
                layer, width, rest = match.group(1), int(match.group(2)) / scale, match.group(3)
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)", rest)
                tail = rest.rsplit(")", 1)[-1].split()
                if tail and tail[0] != ";" and tail[0] in vias and points:
                    x, y = (int(value) / scale for value in points[-1])
                    via = vias[tail[0]]
                    half_x = (via["columns"] * via["cut"][0] + (via["columns"] - 1) * via["spacing"][0]) / 2
                    half_y = (via["rows"] * via["cut"][1] + (via["rows"] - 1) * via["spacing"][1]) / 2
                    bottom, top = via["layers"] if via["layers"] else (layer, layer)
                    grow = via["enclosure"]
                    shapes.append((bottom, x - half_x - grow[0], y - half_y - grow[1],
                                   x + half_x + grow[0], y + half_y + grow[1]))
                    shapes.append((top, x - half_x - grow[2], y - half_y - grow[3],
                                   x + half_x + grow[2], y + half_y + grow[3]))
                    reach_x, reach_y = max(grow[0], grow[2]), max(grow[1], grow[3])
                    via_arrays.append((bottom, x - half_x - reach_x, y - half_y - reach_y,
                                       x + half_x + reach_x, y + half_y + reach_y, via["rows"] * via["columns"]))
                    continue
                previous = None
                for px, py in points:
                    x = previous[0] if px == "*" else int(px) / scale
                    y = previous[1] if py == "*" else int(py) / scale
                    if previous and width > 0:
                        half = width / 2
                        shapes.append((layer, min(previous[0], x) - half, min(previous[1], y) - half,
                                       max(previous[0], x) + half, max(previous[1], y) + half))
                    previous = (x, y)
    for instance, master, x, y, orientation in components:
        names = pins["*"] | pins.get(instance, set())
        for pin, boxes in macros[master]["pins"].items():
            if pin not in names:
                continue
            for layer, *box in boxes:
                shapes.append((layer, *place(box, macros[master]["size"], (x, y), orientation)))
    return shapes, via_arrays


def index(shapes):
    grid = {}
    for shape in shapes:
        layer, x1, y1, x2, y2 = shape[:5]
        for i in range(int(x1 // BUCKET), int(x2 // BUCKET) + 1):
            for j in range(int(y1 // BUCKET), int(y2 // BUCKET) + 1):
                grid.setdefault((layer, i, j), []).append(shape)
    return grid


def holding(grid, layer, x0, y0, x1, y1):
    tolerance = 0.0006
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    return [shape for shape in grid.get((layer, int(middle_x // BUCKET), int(middle_y // BUCKET)), ())
            if shape[1] - tolerance <= min(x0, x1) and max(x0, x1) <= shape[3] + tolerance
            and shape[2] - tolerance <= min(y0, y1) and max(y0, y1) <= shape[4] + tolerance]


# A strap segment is judged on the widest shape of the rail that holds it. A slanted one, which the
# solver draws between nodes of one pin, takes the narrower side of the shapes at its ends
def strap_width(grid, layer, x0, y0, x1, y1):
    widths = []
    for _, a, b, c, d in holding(grid, layer, x0, y0, x1, y1):
        if y0 == y1:
            widths.append(d - b)
        elif x0 == x1:
            widths.append(c - a)
        else:
            widths.append(min(c - a, d - b))
    if widths:
        return max(widths)
    if x0 == x1 or y0 == y1:
        return run_width(grid, layer, x0, y0, x1, y1)
    ends = []
    for x, y in ((x0, y0), (x1, y1)):
        sides = [min(c - a, d - b) for _, a, b, c, d in holding(grid, layer, x, y, x, y)]
        if not sides:
            return None
        ends.append(max(sides))
    return min(ends)


# A straight run across abutting shapes, such as the pad ring's rails from cell to cell, takes the
# narrowest of the widths along it, each the widest shape at that point
def run_width(grid, layer, x0, y0, x1, y1):
    tolerance = 0.0006
    along = 0 if y0 == y1 else 1
    start, end = sorted(((x0, y0)[along], (x1, y1)[along]))
    level = (x0, y0)[1 - along]
    pieces = set()
    for step in range(int(start // BUCKET), int(end // BUCKET) + 1):
        key = (layer, step, int(level // BUCKET)) if along == 0 else (layer, int(level // BUCKET), step)
        for shape in grid.get(key, ()):
            low, high = shape[1 + along], shape[3 + along]
            if shape[2 - along] - tolerance <= level <= shape[4 - along] + tolerance and low < end and high > start:
                pieces.add((max(low, start), min(high, end), shape[4 - along] - shape[2 - along]))
    edges = sorted({start, end} | {piece[0] for piece in pieces} | {piece[1] for piece in pieces})
    narrowest = None
    for left, right in zip(edges, edges[1:]):
        if right - left <= tolerance:
            continue
        middle = (left + right) / 2
        widths = [width for low, high, width in pieces if low <= middle <= high]
        if not widths:
            return None
        narrowest = max(widths) if narrowest is None else min(narrowest, max(widths))
    return narrowest


def check_rail(path, rail, layers, limits, grid, arrays, out):
    order = [name for name, _ in layers]
    straps = {}
    vias = {}
    through = {}
    single = {}
    cell_pins = {"count": 0, "current": 0.0, "at": None}
    strays = {}
    unlimited = set()
    failures = []
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [column.strip() for column in header] != COLUMNS:
            raise Failure(f"{path}: header is {header}, expected {','.join(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError
                layer0, layer1 = row[0].strip(), row[3].strip()
                x0, y0, x1, y1 = (float(row[i]) for i in (1, 2, 4, 5))
                current = abs(float(row[6])) * 1000.0
                if not all(math.isfinite(value) for value in (x0, y0, x1, y1, current)):
                    raise ValueError
            except ValueError:
                failures.append(f"{path}:{number}: line not understood: {','.join(row)}")
                continue
            rows += 1

            # STRAPS
            if layer0 == layer1:
                if layer0 not in limits:
                    unlimited.add(layer0)
                    continue
                width = strap_width(grid, layer0, x0, y0, x1, y1)
                if width is None and layer0 == "Metal1":
                    # Metal1 outside the rails is the standard cells' own pin metal, the library's part
                    cell_pins["count"] += 1
                    if current > cell_pins["current"]:
                        cell_pins.update(current=current, at=(x0, y0))
                    continue
                if width is None:
                    stray = strays.setdefault(layer0, [0, 0.0, None])
                    stray[0] += 1
                    if current > stray[1]:
                        stray[1:] = [current, (x0, y0, x1, y1)]
                    continue
                entry = straps.setdefault(layer0, new_entry())
                judge(entry, current, limits[layer0] * width, width, (x0, y0), failures, f"{rail} strap {layer0}")
                continue

            # VIAS
            cut = cut_between(layers, layer0, layer1)
            if cut is None:
                failures.append(f"{path}:{number}: no single cut layer between {layer0} and {layer1}")
                continue
            if cut not in limits:
                unlimited.add(cut)
                continue
            lower = min(layer0, layer1, key=order.index)
            found = holding(arrays, lower, x0, y0, x1, y1)
            if found:
                array = max(found, key=lambda shape: shape[5])
                total = through.setdefault(array, [cut, 0.0])
                total[1] += current
            else:
                single[cut] = single.get(cut, 0) + 1
                entry = vias.setdefault(cut, new_entry())
                judge(entry, current, limits[cut], 1, (x0, y0), failures, f"{rail} via {cut}")
    if rows == 0:
        failures.append(f"{path}: no segment")
    for layer in sorted(unlimited):
        failures.append(f"{rail} {layer}: no DC current limit in the technology LEF")

    # Each via array of the grid carries the sum of the solver's pieces of it
    for array, (cut, current) in through.items():
        entry = vias.setdefault(cut, new_entry())
        cuts = array[5]
        place = ((array[1] + array[3]) / 2, (array[2] + array[4]) / 2)
        judge(entry, current, limits[cut] * cuts, cuts, place, failures, f"{rail} via {cut}")

    # REPORT
    print(f"rail {rail}: {rows} segments from {path}", file=out)
    print(f"{'rail':<5} {'kind':<5} {'layer':<10} {'count':>7} {'largest mA':>11} {'worst mA':>9} "
          f"{'limit mA':>9} {'share':>7}  worst: width or cuts, place (um)", file=out)
    for kind, table, unit in (("strap", straps, "um"), ("via", vias, "cuts")):
        for layer in [name for name in order if name in table]:
            entry = table[layer]
            current, limit, size, x, y = entry["worst"]
            unit = "cut" if size == 1 and unit == "cuts" else unit
            print(f"{rail:<5} {kind:<5} {layer:<10} {entry['count']:>7} {entry['current']:>11.4f} {current:>9.4f} "
                  f"{limit:>9.4f} {100 * current / limit:>6.1f}%  {size:g} {unit} at ({x:.3f}, {y:.3f})", file=out)
    for cut, count in sorted(single.items()):
        print(f"{rail} {cut}: {count} vias inside pad or SRAM pins, not in the DEF, judged as one cut each", file=out)
    if cell_pins["count"]:
        x, y = cell_pins["at"]
        print(f"{rail} Metal1: {cell_pins['count']} segments in standard-cell pins, not judged, largest "
              f"{cell_pins['current']:.4f} mA at ({x:.3f}, {y:.3f})", file=out)
    for layer, (count, current, where) in sorted(strays.items()):
        failures.append(f"{rail} {layer}: {count} segments lie in no shape of the rail, largest {current:.4f} mA "
                        f"from ({where[0]:.3f}, {where[1]:.3f}) to ({where[2]:.3f}, {where[3]:.3f})")
    return failures


def new_entry():
    return {"count": 0, "current": 0.0, "ratio": -1.0, "worst": None}


def judge(entry, current, limit, size, place, failures, label):
    entry["count"] += 1
    entry["current"] = max(entry["current"], current)
    ratio = current / limit
    if ratio > entry["ratio"]:
        entry["ratio"] = ratio
        entry["worst"] = (current, limit, size, *place)
    if ratio > 1.0:
        failures.append(f"{label}: {current:.4f} mA over {limit:.4f} mA at ({place[0]:.3f}, {place[1]:.3f})")


def main():
    parser = argparse.ArgumentParser(description="DC current of the power grid against the kit's limits")
    parser.add_argument("ir_dir", help="folder of the IR run, with RAIL.current.csv per rail")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the analysed layout")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="*", default=[], help="LEF of the pads and SRAMs")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    failures = []
    try:
        for path in [args.def_file, args.tech_lef, *args.cell_lef]:
            if not os.path.isfile(path):
                raise Failure(f"{path}: missing")
        layers, limits = read_tech(args.tech_lef)
        macros = read_cell_lefs(args.cell_lef)
        for rail in args.rails:
            path = os.path.join(args.ir_dir, f"{rail}.current.csv")
            if not os.path.isfile(path):
                failures.append(f"{path}: missing")
                continue
            shapes, arrays = read_def(args.def_file, rail, macros)
            if not shapes:
                failures.append(f"{args.def_file}: no wire of {rail}")
                continue
            try:
                failures += check_rail(path, rail, layers, limits, index(shapes), index(arrays), sys.stdout)
            except Failure as failure:
                failures.append(str(failure))
    except Failure as failure:
        failures.append(str(failure))

    for failure in failures[:20]:
        print(f"FAIL grid-current: {failure}")
    if len(failures) > 20:
        print(f"FAIL grid-current: {len(failures) - 20} more")
    if failures:
        return 1
    print("PASS grid-current: every strap and via within the kit's DC current limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
