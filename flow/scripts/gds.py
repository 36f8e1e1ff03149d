# GDS of a level: the final DEF read with the LEFs and the platform's layer
# map, each cell's abstract replaced by its layout from the cell and macro GDS.
# Run by KLayout's Python module; the settings come from the environment.

import os
import sys

import klayout.db as db

build = os.environ["BUILD"]
top_name = os.environ["TOP"]
lefs = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
cell_layouts = [os.environ["CELL_GDS"]] + os.environ["MACRO_GDS"].split()

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.abspath(os.environ["LAYER_MAP"])
lefdef.lef_files = [os.path.abspath(path) for path in lefs]
lefdef.read_lef_with_def = False
lefdef.produce_pins = True
lefdef.produce_labels = True

layout = db.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in the DEF")

# Cells placed in the top lose their abstracts; vias drawn from the DEF stay.
placed = {layout.cell(index).name for index in top.each_child_cell()}
for name in placed:
    if not name.startswith("VIA"):
        layout.cell(name).clear()

# A hardened partition's GDS holds its own copies of the kit's cells and vias.
# Its top fills the placed abstract, and a cell that the layout already has by
# name (a kit cell or a via, whose names give their geometry) is taken as it is.
partitions = set(os.environ.get("SYNTH_BLACKBOXES", "").split())
partition_layouts = []
for path in cell_layouts:
    source = db.Layout()
    source.read(path)
    if len(source.top_cells()) == 1 and source.top_cells()[0].name in partitions:
        partition_layouts.append(source)
    else:
        layout.read(path)


def merge_partition(source):
    source_top = source.top_cells()[0]
    if source_top.name not in placed:
        return
    targets = {}
    new_cells = [source_top.cell_index()]
    for index in source_top.called_cells():
        cell = source.cell(index)
        if layout.has_cell(cell.name):
            existing = layout.cell(cell.name)
            if existing.bbox() != cell.bbox():
                sys.exit(f"gds: {source_top.name} has a cell {cell.name} unlike the layout's")
            targets[index] = existing.cell_index()
        else:
            targets[index] = layout.add_cell(cell.name)
            new_cells.append(index)
    targets[source_top.cell_index()] = layout.cell(source_top.name).cell_index()
    for index in new_cells:
        source_cell = source.cell(index)
        target_cell = layout.cell(targets[index])
        for layer in source.layer_indexes():
            if not source_cell.shapes(layer).is_empty():
                target_cell.shapes(layout.layer(source.get_info(layer))).insert(source_cell.shapes(layer))
        for instance in source_cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = targets[array.cell_index]
            target_cell.insert(array)


for source in partition_layouts:
    merge_partition(source)

# every placed cell now has a layout
empty = sorted(name for name in placed
               if layout.cell(name).is_empty() and not name.startswith("VIA"))
if empty:
    sys.exit("gds: no layout for " + ", ".join(empty))

# library cells that the design does not place
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    cell.prune_cell()
if len(layout.top_cells()) != 1:
    sys.exit("gds: more than one top cell")

output = os.path.join(build, "6_final.gds")
layout.write(output + ".tmp", db.SaveLayoutOptions())
os.replace(output + ".tmp", output)
print(f"gds: {output}, {len(placed)} cell masters placed")
