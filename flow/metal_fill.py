import multiprocessing
import os
import sys
import time

import pya

# METAL FILL
# Rectangles of 1 um by 3 um along the layer's direction, then 1 um squares, on lattices that sit
# between the routing tracks (0.48 um in x, 0.42 um in y from the die's origin), several phases
# each, 0.44 um clear of the layer's shapes and of each other (the kit asks 0.42) and 1 um clear of
# TRANS. The kit's own squares (1 um at a 3 um pitch) left 800 um windows over the logic at 14 to
# 21%, against 25%, and one lattice phase for the whole die 23%.
SPACE = 0.44
TILE = 100.0
# Squares alone on the upper layers: with rectangles there, Metal4 came to 60.4% of the die, over
# its 60% maximum
LAYERS = (("Metal1", 8, False, (1.0,)), ("Metal2", 10, True, (3.0, 1.0)), ("Metal3", 30, False, (3.0, 1.0)),
          ("Metal4", 50, True, (1.0,)), ("Metal5", 67, False, (1.0,)))
# Layers whose strips between wires are filled whole before the lattices. Release 1.3's ECO buffering
# left one 800 um window over the logic at 24.87% Metal2 against 25%: a 1 um lattice shape takes
# little of a free strip 1 to 5 um wide, the strip itself takes it all (39.4% in that window)
STRIP_LAYERS = (10,)
GRID = 0.005
TRACK_X = 0.48
TRACK_Y = 0.42
# Lattice offsets from a track that leave 0.54 um to a wire of 0.2 um on either side
OFFSET_X = 0.22
OFFSET_Y = 0.13


def micron(value):
    return int(round(value / dbu))


def on_grid(value):
    # the kit's drawing grid is 5 nm: lattice phases off it gave 60,000 Offgrid markers on Metal2
    # and Metal3
    return round(round(value / GRID) * GRID, 3)


def grid_box(box, outward):
    grid = micron(GRID)
    if outward:
        return pya.Box(box.left // grid * grid, box.bottom // grid * grid,
                       -(-box.right // grid) * grid, -(-box.top // grid) * grid)
    return pya.Box(-(-box.left // grid) * grid, -(-box.bottom // grid) * grid,
                   box.right // grid * grid, box.top // grid * grid)


def region(number, datatype, box):
    shapes = pya.Region(top.begin_shapes_rec_touching(layout.layer(number, datatype), box))
    shapes.merged_semantics = True
    return shapes


def lattices(vertical, lengths):
    # (width, height, pitch x, pitch y, phases x, phases y), longest first
    result = []
    for length in lengths:
        if vertical:
            pitch_x, pitch_y = 3 * TRACK_X, length + SPACE
            phases_x = [OFFSET_X + i * TRACK_X for i in range(3)]
            phases_y = [on_grid(j * pitch_y / 3) for j in range(3)]
            result.append((1.0, length, pitch_x, pitch_y, phases_x, phases_y))
        else:
            pitch_x, pitch_y = length + SPACE, 4 * TRACK_Y
            phases_x = [on_grid(i * pitch_x / 3) for i in range(3)]
            phases_y = [OFFSET_Y + j * TRACK_Y for j in range(4)]
            result.append((length, 1.0, pitch_x, pitch_y, phases_x, phases_y))
    return result


def corners(tile, pitch_x, pitch_y, phase_x, phase_y):
    step_x, step_y = micron(pitch_x), micron(pitch_y)
    x0, y0 = micron(phase_x), micron(phase_y)
    points = pya.Region()
    for i in range((tile.left - x0) // step_x, (tile.right - x0) // step_x + 1):
        for j in range((tile.bottom - y0) // step_y, (tile.top - y0) // step_y + 1):
            x, y = x0 + i * step_x, y0 + j * step_y
            points.insert(pya.Box(x, y, x + 1, y + 1))
    return points


def opening(shapes, width):
    # square corners kept, so Manhattan shapes stay Manhattan and on the grid
    return shapes.sized(-micron(width / 2)).sized(micron(width / 2))


def cut(shapes):
    # Sign-off holds each fill shape's box to 5 um on both sides (MFil.a2), so strips are cut every
    # 5 um, from each shape's own corner, by a gap of the spacing
    gaps = pya.Region()
    length, pitch, gap = micron(5.0), micron(5.0 + SPACE), micron(SPACE)
    for polygon in shapes.each_merged():
        box = polygon.bbox()
        for y in range(box.bottom + length, box.top, pitch):
            gaps.insert(pya.Box(box.left, y, box.right, y + gap))
        for x in range(box.left + length, box.right, pitch):
            gaps.insert(pya.Box(x, box.bottom, x + gap, box.top))
    return opening(shapes - gaps, 1.0)


def strips(free):
    # STRIPS
    # Free area too narrow for a 5 um square, taken whole where 1 um wide or more, in pieces of 1
    # to 5 um. Corner to corner spaces and widths under the kit's (Euclidean) are cut out as boxes
    # on the grid, and what still fails after three cuts is dropped
    shapes = cut(opening(free - opening(free, 5.0).sized(micron(SPACE)), 1.0))
    for attempt in range(4):
        found = shapes.space_check(micron(SPACE)).extents() + shapes.width_check(micron(1.0)).extents()
        if found.is_empty():
            break
        cuts = pya.Region([grid_box(polygon.bbox(), True) for polygon in found.each()])
        if attempt == 3:
            shapes -= shapes.interacting(cuts)
            break
        shapes = opening(shapes - cuts.sized(micron(0.5)), 1.0)
    return pya.Region([polygon for polygon in shapes.each_merged()
                       if max(polygon.bbox().width(), polygon.bbox().height()) <= micron(5.0)])


def fill_tile(job):
    number, vertical, lengths, box = job
    tile = pya.Box(*box)
    near = tile.enlarged(micron(2.0), micron(2.0))
    # half the spacing in from the tile's edges, so shapes of neighbouring tiles keep it too
    core = grid_box(tile.enlarged(-micron(SPACE / 2), -micron(SPACE / 2)), False)
    free = (inside & pya.Region(core)) - region(number, 0, near).sized(micron(SPACE)) \
        - region(number, 23, near) - region(number, 24, near) \
        - region(26, 0, near).sized(micron(1.0)) - region(160, 0, near) - corner_cells
    shapes = []
    polygons = []
    if number in STRIP_LAYERS:
        found = strips(free)
        polygons = [polygon.to_s() for polygon in found.each_merged()]
        free -= found.sized(micron(SPACE))
    for width, height, pitch_x, pitch_y, phases_x, phases_y in lattices(vertical, lengths):
        for phase_x in phases_x:
            for phase_y in phases_y:
                if free.is_empty():
                    return shapes, polygons
                # lower-left corners at which the shape fits
                fits = free.sized(-micron(width / 2), -micron(height / 2), 2).moved(
                    -micron(width / 2), -micron(height / 2))
                points = corners(tile, pitch_x, pitch_y, phase_x, phase_y) & fits
                placed = pya.Region()
                for point in points.each():
                    corner = point.bbox().p1
                    shape = (corner.x, corner.y, corner.x + micron(width), corner.y + micron(height))
                    placed.insert(pya.Box(*shape))
                    shapes.append(shape)
                free -= placed.sized(micron(SPACE))
    return shapes, polygons


started = time.time()
source, target_file, processes = sys.argv[1], sys.argv[2], int(sys.argv[3])
layout = pya.Layout()
layout.read(source)
top = layout.cell(os.environ["DESIGN"])
dbu = layout.dbu
inside = pya.Region(top.begin_shapes_rec(layout.layer(39, 0))).holes().sized(micron(-2.0))
bounds = inside.bbox()
# No fill in the pad ring's corner cells: against their slanted metal the fill broke MnFil.c
# (1,555 markers, all in the four corners)
corner_cells = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("sg13g2_Corner"):
        corner_cells.insert(instance.bbox().enlarged(micron(2.0), micron(2.0)))
step = micron(TILE)
tiles = [(x, y, min(x + step, bounds.right), min(y + step, bounds.top))
         for y in range(bounds.bottom, bounds.top, step) for x in range(bounds.left, bounds.right, step)]
# Each shape is an instance of a fill cell, which keeps the GDS near half the size of plain boxes
fill_cells = {}
with multiprocessing.get_context("fork").Pool(processes) as pool:
    for name, number, vertical, lengths in LAYERS:
        layer_started = time.time()
        count = 0
        jobs = [(number, vertical, lengths, tile) for tile in tiles]
        strip_cell = layout.create_cell(f"{name}_FILL_STRIPS")
        for boxes, polygons in pool.imap(fill_tile, jobs, chunksize=4):
            for polygon in polygons:
                strip_cell.shapes(layout.layer(number, 22)).insert(pya.Polygon.from_s(polygon))
            count += len(polygons)
            for left, bottom, right, top_edge in boxes:
                key = (number, right - left, top_edge - bottom)
                if key not in fill_cells:
                    cell = layout.create_cell(f"{name}_FILL_{key[1]}x{key[2]}")
                    cell.shapes(layout.layer(number, 22)).insert(pya.Box(0, 0, key[1], key[2]))
                    fill_cells[key] = cell.cell_index()
                top.insert(pya.CellInstArray(fill_cells[key], pya.Trans(pya.Vector(left, bottom))))
            count += len(boxes)
        top.insert(pya.CellInstArray(strip_cell.cell_index(), pya.Trans()))
        area = pya.Region(top.begin_shapes_rec(layout.layer(number, 22))).area() * dbu * dbu
        print(f"metal fill: {name} {count} shapes over {area / 1e6:.2f} mm2 in "
              f"{time.time() - layer_started:.0f} s", flush=True)
layout.write(target_file)
print(f"metal fill: written in {time.time() - started:.0f} s", flush=True)
