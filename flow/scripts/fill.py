# Activ, GatPoly and metal fill of the chip's top cell, in tiles.
# Run by KLayout's Python module: fill.py INPUT.gds OUTPUT.gds

import os
import sys
import time

import klayout.db as db

source_path, output_path = sys.argv[1:3]
start = time.time()

layout = db.Layout()
layout.read(source_path)
if len(layout.top_cells()) != 1:
    sys.exit("fill: the layout must have one top cell")
top = layout.top_cell()
dbu = layout.dbu


def units(microns):
    return int(round(microns / dbu))


# Layers and rules, from the kit's layout rules (sections 5.6, 5.9 and 5.18)
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
METALS = [8, 10, 30, 50, 67]
FILL_DATATYPE = 22
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

# Routing layers: metals, cuts, text and the outline. A cell with only these
# (a via, a metal fill array) is no keep-out for Activ and GatPoly fill.
ROUTING_LAYERS = set(METALS) | {126, 134, 19, 29, 49, 66, 125, 133, 63, 189}

# AFil.c, GFil.d and GFil.e (1.1 um) cover AFil.d and AFil.e (1.0 um)
DEVICE_MARGIN = 1.1

# AFil.a and GFil.a (5 um at most), AFil.b (0.42), GFil.c (0.8); Activ and
# GatPoly fill stand apart by 0.8 um too, so GFil.j never applies.
ACTIV_BOX = db.Box(0, 0, units(3.0), units(4.2))
GATPOLY_BOX = db.Box(units(3.8), 0, units(8.0), units(4.2))
DEVICE_STEP = (units(8.8), units(5.0))

# MFil.a1 (1 um least), MFil.a2 (5 um most), MFil.b and MFil.c (0.42 um)
METAL_SPACE = 0.42
# Each pass's fill shape (width and length in um) and the lattice origin across
# and along: squares first, then strips of the least width along the layer's
# routing direction, which fit between wires where no square does.
METAL_PASSES = [(4.5, 4.5, 0.0, 0.0), (1.2, 1.2, 0.0, 0.0), (1.2, 1.2, 0.81, 0.81),
                (1.0, 4.5, 0.0, 0.0), (1.0, 4.5, 0.71, 2.46)]
# routing direction: Metal2 and Metal4 upright, the others across
UPRIGHT = {10, 50}
METAL_TRANS_SPACE = 1.0

# MFil.h: 25% in every 800 um window, stepped by 400 um; we fill windows
# under 28%, so that the fill's own losses at cell edges still leave margin.
WINDOW = 800.0
WINDOW_STEP = 400.0
WINDOW_TARGET = 0.28

TILE = 400.0


def layer(spec):
    return layout.layer(spec[0], spec[1])


def flat(spec, box=None):
    index = layout.find_layer(spec[0], spec[1])
    if index is None:
        return db.Region()
    if box is None:
        return db.Region(top.begin_shapes_rec(index))
    return db.Region(top.begin_shapes_rec_touching(index, box))


def flat_all_datatypes(number, box):
    region = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == number:
            region += db.Region(top.begin_shapes_rec_touching(index, box))
    return region


# fill area: inside the seal ring
seal = flat(EDGE_SEAL).merged()
inside = seal.holes()
if inside.is_empty():
    sys.exit("fill: no seal ring (EdgeSeal) in the layout")
die = top.bbox()

# Each cell that holds more than routing layers keeps device fill off its outline
routing_only = {}


def is_routing_only(cell_index):
    if cell_index not in routing_only:
        cell = layout.cell(cell_index)
        own = all(cell.shapes(index).is_empty() or layout.get_info(index).layer in ROUTING_LAYERS
                  for index in layout.layer_indexes())
        routing_only[cell_index] = own and all(is_routing_only(child) for child in cell.each_child_cell())
    return routing_only[cell_index]


# the seal ring's outline is the die: its keep-out is the ring itself
edge_seal_index = layout.find_layer(*EDGE_SEAL)
outlines = db.Region()
for instance in top.each_inst():
    if not instance.cell.bbox_per_layer(edge_seal_index).empty():
        continue
    if not is_routing_only(instance.cell_index):
        outlines.insert(instance.bbox())
outlines.merge()

# the top's own device shapes, if any
for index in layout.layer_indexes():
    if layout.get_info(index).layer not in ROUTING_LAYERS and not top.shapes(index).is_empty():
        outlines += db.Region(top.shapes(index))

# Fill cells. Every pass places its cell on one lattice: with an origin for
# each polygon, pieces that touch at a corner got squares 0.25 um apart. Later
# passes fill what the earlier ones left, 0.42 um from their squares.
device_cell = layout.create_cell("FILL_ACTIV_GATPOLY")
device_cell.shapes(layer(ACTIV_FILL)).insert(ACTIV_BOX)
device_cell.shapes(layer(GATPOLY_FILL)).insert(GATPOLY_BOX)
device_box = ACTIV_BOX + GATPOLY_BOX

# a pass's shape on a layer as (x size, y size) and its lattice origin
def oriented(number, width, length, across, along):
    if number in UPRIGHT:
        return (width, length), (across, along)
    return (length, width), (along, across)


metal_cells = {}
for number in METALS:
    for width, length, across, along in METAL_PASSES:
        (size_x, size_y), _ = oriented(number, width, length, across, along)
        if (number, size_x, size_y) in metal_cells:
            continue
        cell = layout.create_cell(f"FILL_M{METALS.index(number) + 1}_{size_x:g}x{size_y:g}")
        cell.shapes(layout.layer(number, FILL_DATATYPE)).insert(db.Box(0, 0, units(size_x), units(size_y)))
        metal_cells[number, size_x, size_y] = cell


def tiles(area):
    step = units(TILE)
    x = area.left
    while x < area.right:
        y = area.bottom
        while y < area.top:
            yield db.Box(x, y, min(x + step, area.right), min(y + step, area.top))
            y += step
        x += step


# Activ and GatPoly: everywhere inside the seal ring and off the cells
device_area = inside.sized(-units(DEVICE_MARGIN)) - outlines.sized(units(DEVICE_MARGIN))
for tile in tiles(die):
    # tiles keep half the widest fill space from their edges
    region = device_area & db.Region(tile.enlarged(-units(0.4), -units(0.4)))
    if region.is_empty():
        continue
    top.fill_region(region, device_cell.cell_index(), device_box,
                    db.Vector(DEVICE_STEP[0], 0), db.Vector(0, DEVICE_STEP[1]),
                    db.Point(), None, db.Vector(), None)
print(f"fill: Activ and GatPoly in {device_area.area() * dbu * dbu / 1e6:.3f} mm2 "
      f"({time.time() - start:.0f} s)")


# squares of 4.58 um on a 5 um pitch over a tile, from the die's origin
def grid(tile):
    pitch, size = units(5.0), units(5.0 - METAL_SPACE)
    squares = db.Region()
    x = (tile.left // pitch) * pitch
    while x < tile.right:
        y = (tile.bottom // pitch) * pitch
        while y < tile.top:
            squares.insert(db.Box(x, y, x + size, y + size))
            y += pitch
        x += pitch
    return squares


# windows as the density rules place them, with the strips along the top and right edges
def windows():
    size, step = units(WINDOW), units(WINDOW_STEP)
    xs = list(range(die.left, die.right - size + 1, step))
    ys = list(range(die.bottom, die.top - size + 1, step))
    if xs[-1] + size < die.right:
        xs.append(die.right - size)
    if ys[-1] + size < die.top:
        ys.append(die.top - size)
    for x in xs:
        for y in ys:
            yield db.Box(x, y, x + size, y + size)


# Metal1 to Metal5: every window under the target gets fill over its whole area
for number in METALS:
    name = f"Metal{METALS.index(number) + 1}"
    metal = flat((number, 0)) + flat((number, FILL_DATATYPE))
    metal.merge()
    low = db.Region()
    for window in windows():
        density = metal.area(window) / window.area()
        if density < WINDOW_TARGET:
            print(f"fill: {name} {density * 100:.2f}% in {window.to_dtype(dbu)}")
            low.insert(window)
    if low.is_empty():
        continue
    low.merge()
    for tile in tiles(low.bbox()):
        part = low & db.Region(tile.enlarged(-units(METAL_SPACE / 2), -units(METAL_SPACE / 2)))
        part &= inside
        if part.is_empty():
            continue
        keep_off = flat_all_datatypes(number, tile.enlarged(units(1), units(1))).sized(units(METAL_SPACE))
        keep_off += flat(TRANS, tile.enlarged(units(2), units(2))).sized(units(METAL_TRANS_SPACE))
        keep_off += flat(NO_METAL_FILL, tile)
        region = part - keep_off
        for width, length, across, along in METAL_PASSES:
            if region.is_empty():
                break
            (size_x, size_y), (origin_x, origin_y) = oriented(number, width, length, across, along)
            cell = metal_cells[number, size_x, size_y]
            remaining, untouched = db.Region(), db.Region()
            top.fill_region(region, cell.cell_index(), db.Box(0, 0, units(size_x), units(size_y)),
                            db.Vector(units(size_x + METAL_SPACE), 0), db.Vector(0, units(size_y + METAL_SPACE)),
                            db.Point(units(origin_x), units(origin_y)), remaining,
                            db.Vector(units(METAL_SPACE), units(METAL_SPACE)), untouched)
            region = remaining + untouched
        # What the lattices leave, opened to 1 um and cut on a 5 um grid into
        # pieces of at most 4.58 um (MFil.a2). A piece that is narrower than
        # 1 um anywhere, or closer than 0.42 um to another fill shape or to
        # itself (MFil.a1, MFil.b), is left out. The markers are grown by one
        # database unit: where two pieces touch at a corner, both edges of a
        # marker lie on one line, and its polygon would have no area and
        # touch nothing.
        rest = region.sized(-units(0.5)).sized(units(0.5))
        rest &= grid(tile)
        rest.merge()
        near = flat((number, FILL_DATATYPE), tile.enlarged(units(1), units(1)))
        both = rest + near
        bad = both.width_check(units(1.0)).polygons(1)
        bad += both.space_check(units(METAL_SPACE)).polygons(1)
        pieces = rest.not_interacting(bad)
        top.shapes(layout.layer(number, FILL_DATATYPE)).insert(pieces)
    filled = db.Region(top.begin_shapes_rec(layout.layer(number, FILL_DATATYPE)))
    print(f"fill: {name} fill now {filled.area() * dbu * dbu / 1e6:.3f} mm2 ({time.time() - start:.0f} s)")

# fill cells that found no room
for cell in [device_cell] + list(metal_cells.values()):
    if cell.parent_cells() == 0:
        cell.delete()
if len(layout.top_cells()) != 1:
    sys.exit("fill: more than one top cell")

layout.write(output_path + ".tmp", db.SaveLayoutOptions())
os.replace(output_path + ".tmp", output_path)
print(f"fill: {output_path} ({time.time() - start:.0f} s)")
