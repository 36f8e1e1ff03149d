#!/usr/bin/env python3
"""Write the mask comparison's cases from a finished chip GDS.

usage: make_cases.py BASE.gds OUTPUT_FOLDER
"""

import os
import sys

import klayout.db as db

# CoreSite of the kit's standard cell library
SITE_WIDTH = 0.48

ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
GATPOLY = (5, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
METAL3_FILL = (30, 22)
TOPMETAL1 = (126, 0)
UNNAMED = (250, 0)
CHANGED_CELL = "sg13g2_inv_1"


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cell()


def units(layout, microns):
    return int(round(microns / layout.dbu))


def layer(layout, spec):
    return layout.layer(*spec)


def flat(layout, top, spec, box):
    index = layout.find_layer(*spec)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)


def free_spot(layout, top, specs, size):
    """A square well inside the die with nothing near it on the given layers."""
    die = top.bbox()
    side = units(layout, size)
    step = units(layout, 97.0)
    for x in range(die.left + step, die.right - step, step):
        for y in range(die.bottom + step, die.top - step, step):
            box = db.Box(x, y, x + side, y + side)
            if all(flat(layout, top, spec, box.enlarged(side, side)).is_empty() for spec in specs):
                return box
    sys.exit("make_cases: no free spot found")


def first_instance(top, accept):
    found = [instance for instance in top.each_inst() if accept(instance)]
    if not found:
        sys.exit("make_cases: no instance found")
    return min(found, key=lambda instance: (instance.trans.disp.x, instance.trans.disp.y))


# bad cases

def moved_cell(layout, top):
    instance = first_instance(top, lambda instance: instance.cell.name == CHANGED_CELL
                              and not instance.is_regular_array())
    before = instance.bbox()
    instance.transform(db.Trans(units(layout, SITE_WIDTH), 0))
    return [(ACTIV, before + instance.bbox())], f"{CHANGED_CELL} at {before} moved right by one site"


def activ_fill(layout, top):
    fill_index = layer(layout, ACTIV_FILL)
    fill_cells = {cell.cell_index() for cell in layout.each_cell() if not cell.shapes(fill_index).is_empty()}
    array = first_instance(top, lambda instance: instance.cell_index in fill_cells and instance.is_regular_array())
    fill_cell = array.cell
    members = list(array.cell_inst.each_trans())
    array.delete()

    # every member placed on its own, and the first drawn flat with a narrower Activ
    for trans in members[1:]:
        top.insert(db.CellInstArray(fill_cell.cell_index(), trans))
    first = members[0]
    changed = None
    for index in layout.layer_indexes():
        for shape in fill_cell.shapes(index).each():
            polygon = shape.polygon.transformed(first)
            if index == fill_index and changed is None:
                changed = polygon.bbox()
                polygon = db.Polygon(db.Box(changed.left, changed.bottom,
                                            changed.right - units(layout, 0.1), changed.top))
            top.shapes(index).insert(polygon)
    return [(ACTIV_FILL, changed)], f"Activ fill shape at {changed} made 0.1 um narrower"


def topmetal1(layout, top):
    box = free_spot(layout, top, [TOPMETAL1], 5.0)
    top.shapes(layer(layout, TOPMETAL1)).insert(box)
    return [(TOPMETAL1, box)], f"TopMetal1 square added at {box}"


def cell_master(layout, top):
    cell = layout.cell(CHANGED_CELL)
    index = layer(layout, GATPOLY)
    gate = db.Region(cell.shapes(index)).bbox()
    step = units(layout, 0.1)
    cell.shapes(index).insert(db.Box(gate.right, gate.bottom, gate.right + step, gate.bottom + step))
    placed = first_instance(top, lambda instance: instance.cell_index == cell.cell_index())
    return [(GATPOLY, placed.bbox())], f"GatPoly square added in {CHANGED_CELL} beside its gate"


def unnamed_layer(layout, top):
    box = free_spot(layout, top, [UNNAMED], 5.0)
    top.shapes(layer(layout, UNNAMED)).insert(box)
    return [(UNNAMED, box)], f"square on layer {UNNAMED[0]}/{UNNAMED[1]}, which the kit does not name, at {box}"


# good case: metal and vias only

def metal_change(layout, top):
    checks = []

    # a Metal2 wire made 0.2 um longer where nothing covers the extension
    metal2 = top.shapes(layer(layout, METAL2))
    step = units(layout, 0.2)
    for shape in metal2.each(db.Shapes.SBoxes):
        box = shape.box
        extension = db.Box(box.right, box.bottom, box.right + step, box.top)
        if flat(layout, top, METAL2, extension).is_empty():
            shape.box = db.Box(box.left, box.bottom, box.right + step, box.top)
            checks.append((METAL2, extension))
            break
    else:
        sys.exit("make_cases: no Metal2 wire to extend")

    # a new Metal2 pad with a Via2 cut
    spot = free_spot(layout, top, [METAL2, VIA2, METAL3], 1.0)
    metal2.insert(spot)
    center = spot.center()
    cut = units(layout, 0.19) // 2
    via = db.Box(center.x - cut, center.y - cut, center.x + cut, center.y + cut)
    top.shapes(layer(layout, VIA2)).insert(via)
    checks += [(METAL2, spot), (VIA2, via)]

    # one Via2 instance and one Metal3 fill shape removed
    removed_via = first_instance(top, lambda instance: instance.cell.name.startswith("VIA_Via2")
                                 and not instance.is_regular_array())
    checks.append((VIA2, removed_via.bbox()))
    removed_via.delete()
    fill = top.shapes(layer(layout, METAL3_FILL))
    removed_fill = next(iter(fill.each()))
    checks.append((METAL3_FILL, removed_fill.bbox()))
    fill.erase(removed_fill)
    return checks, ("Metal2 wire extended, Metal2 pad and Via2 cut added, "
                    "a Via2 instance and a Metal3 fill shape removed")


CASES = [
    ("moved_cell", moved_cell),
    ("activ_fill", activ_fill),
    ("topmetal1", topmetal1),
    ("metal_change", metal_change),
    ("cell_master", cell_master),
    ("unnamed_layer", unnamed_layer),
]


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 2
    base_path, folder = argv[1:3]
    os.makedirs(folder, exist_ok=True)
    base_layout, base_top = read(base_path)

    for name, make in CASES:
        layout, top = read(base_path)
        checks, description = make(layout, top)

        # each change must show in the flat layer, not only in the hierarchy
        for spec, box in checks:
            window = box.enlarged(1, 1)
            if (flat(base_layout, base_top, spec, window) ^ flat(layout, top, spec, window)).is_empty():
                sys.exit(f"make_cases: {name} leaves layer {spec[0]}/{spec[1]} as it was at {box}")
        path = os.path.join(folder, f"{name}.gds")
        layout.write(path)
        print(f"{path}: {description}")

    # the base cut short
    path = os.path.join(folder, "truncated.gds")
    with open(base_path, "rb") as source, open(path, "wb") as target:
        target.write(source.read(os.path.getsize(base_path) // 2))
    print(f"{path}: first half of the base")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
