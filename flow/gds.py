import os
import subprocess
import sys
import time

import pya

stage_dir = os.environ["STAGE_DIR"]
design = os.environ["DESIGN"]
build_dir = os.environ["BUILD_DIR"]
scripts = os.path.join(os.environ["KLAYOUT_TECH_DIR"], "tech", "scripts")


def step(name, started):
    print(f"gds: {name} in {time.time() - started:.0f} s", flush=True)
    return time.time()


def kit_script(script, *arguments):
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(scripts, script), *arguments]
    print(" ".join(command), flush=True)
    subprocess.run(command, check=True)


started = time.time()

# STREAM
# Cells are read from LEF with the DEF, then emptied and filled again from the kit's GDS
options = pya.LoadLayoutOptions()
options.lefdef_config.map_file = os.environ["LAYER_MAP"]
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.dbu = 0.001

merged = pya.Layout()
merged.read(os.path.join(build_dir, "final", "final.def"), options)
top_index = merged.cell(design).cell_index()
for cell in merged.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["GDS_FILES"].split():
    merged.read(gds)

layout = pya.Layout()
layout.dbu = merged.dbu
top = layout.create_cell(design)
top.copy_tree(merged.cell(design))

# The SRAMs hold empty placeholder cells of their own, which are no fault
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and "_BITKIT_" not in cell.name]
if empty:
    sys.exit(f"gds: cells without layout: {', '.join(sorted(empty)[:10])}")
die = top.dbbox()
streamed = os.path.join(stage_dir, "streamed.gds")
layout.write(streamed)
started = step(f"streamed {layout.cells()} cells, die {die.width():.2f} x {die.height():.2f} um", started)

# SEAL RING
# The ring takes the whole die, with the pad ring placed inside its offset
sealed = os.path.join(stage_dir, "sealed.gds")
kit_script("sealring.py", "-rd", f"width={die.width():.3f}", "-rd", f"height={die.height():.3f}",
           "-rd", f"offset_x={die.left:.3f}", "-rd", f"offset_y={die.bottom:.3f}",
           "-rd", f"input={streamed}", "-rd", f"output={sealed}")
started = step("seal ring", started)

# TOPMETAL FILL
# The kit's Activ and GatPoly fill works on the whole flat layout, far too slowly for a die of this
# size, and its Metal1 to Metal5 squares (1 um at a 3 um pitch) left 800 um windows over the logic
# at 14 to 21%, against 25%: those layers are filled below instead
filled = os.path.join(stage_dir, "metal_filled.gds")
kit_script("filler.py", "-rd", f"output_file={filled}", "-rd", "no_activ", "-rd", "no_metal", sealed)
started = step("TopMetal fill", started)

# METAL1 TO METAL5 FILL, in a Python of its own, one process a core
metal_filled = os.path.join(stage_dir, "own_filled.gds")
command = [os.environ["PYTHON"], "flow/metal_fill.py", filled, metal_filled, os.environ["NUM_CORES"]]
print(" ".join(command), flush=True)
subprocess.run(command, check=True)
started = step("Metal1 to Metal5 fill", started)

# ACTIV AND GATPOLY FILL
layout = pya.Layout()
layout.read(metal_filled)
top = layout.cell(design)
dbu = layout.dbu


def region(number, datatype):
    shapes = pya.Region(top.begin_shapes_rec(layout.layer(number, datatype)))
    shapes.merged_semantics = True
    return shapes


def micron(value):
    return int(round(value / dbu))


# ACTIV FILL
# The kit's pattern inside the seal ring, placed only outside every cell's outline: sign-off allows
# no device layer over a cell, and the margin keeps it clear of the cells' wells and diffusion
outlines = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith(("sg13g2_", "RM_IHPSG13_", "bondpad_")):
        outlines.insert(instance.bbox())
outlines.merge()

inside = region(39, 0).holes().sized(micron(-2.0))
keep_out = outlines.sized(micron(1.5)) + region(1, 23)
free = inside - keep_out

fill_cell = layout.create_cell("Act_FILL_CELL")
fill_cell.shapes(layout.layer(1, 22)).insert(pya.Box(0, 0, micron(3.4), micron(3.4)))
footprint = pya.Box(micron(-0.8), 0, micron(4.2), micron(3.4))
top.fill_region(free, fill_cell.cell_index(), footprint, pya.Vector(micron(5.0), micron(2.5)),
                pya.Vector(0, micron(5.0)), None, None, pya.Vector(), None, pya.Box())

fill_area = region(1, 22).area() * dbu * dbu
die_area = top.dbbox().width() * top.dbbox().height()
started = step(f"Activ fill over {fill_area / 1e6:.2f} mm2, {100.0 * fill_area / die_area:.1f}% of the die", started)

# GATPOLY FILL
# The cells alone leave GatPoly under its 15% minimum; the kit's strips go over the same free area,
# since the spacing rules hold them apart from drawn Activ and GatPoly, not from the Activ fill
poly_cell = layout.create_cell("GatP_FILL_CELL")
poly_cell.shapes(layout.layer(5, 22)).insert(pya.Box(0, 0, micron(5.0), micron(1.4)))
footprint = pya.Box(0, micron(-1.0), micron(5.0), micron(2.4))
top.fill_region(free, poly_cell.cell_index(), footprint, pya.Vector(micron(10.0), 0),
                pya.Vector(micron(5.0), micron(2.5)), None, None, pya.Vector(), None, pya.Box())
poly_area = region(5, 22).area() * dbu * dbu
started = step(f"GatPoly fill over {poly_area / 1e6:.2f} mm2, {100.0 * poly_area / die_area:.1f}% of the die", started)

layout.write(os.path.join(stage_dir, f"{design}.gds"))
step("written", started)
