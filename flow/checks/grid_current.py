#!/usr/bin/env python3
"""Hold the power grid's currents to the technology LEF's DC current density.

The limits are each layer's DCCURRENTDENSITY AVERAGE in the technology LEF, in
mA per um of wire width on a routing layer and in mA per cut on a cut layer.
The currents are sign-off's static IR solution, ir/NET.current.csv (amperes
per resistor of the grid model). A resistor on one layer is matched to the
supply wire of that net and layer that holds it end to end, and takes that
wire's width (the widest, where wires overlap). A resistor between two layers
is matched to the via of the cut layer between them at either end, and its
current is shared by that via's cuts (the fewest, where several match). A
resistor that matches no wire (inside a cell's or a macro's pin) takes the
layer's minimum width, and one that matches no via takes a single cut, so
that an unmatched resistor is never judged more leniently than it can be.

usage: grid_current.py TECH_LEF LEVEL SHAPES IR_DIR [LEVEL SHAPES IR_DIR ...]
SHAPES is the supply wiring that grid_shapes.tcl writes from the level's DEF.
"""

import csv
import glob
import os
import re
import sys
from collections import defaultdict

TOLERANCE = 0.005
BUCKET = 20.0


class CheckError(Exception):
    pass


def read_limits(path):
    """Routing and cut layers in order, with their limit and minimum width."""
    layers = []
    current = None
    for number, line in enumerate(open(path), 1):
        text = line.split("#")[0].strip()
        match = re.match(r"^LAYER\s+(\S+)$", text)
        if match:
            current = {"name": match.group(1), "type": None, "width": None, "limit": None}
            continue
        if current is None:
            continue
        if re.match(rf"^END\s+{re.escape(current['name'])}$", text):
            if current["type"] in ("ROUTING", "CUT"):
                layers.append(current)
            current = None
            continue
        match = re.match(r"^TYPE\s+(\w+)\s*;$", text)
        if match:
            current["type"] = match.group(1)
        match = re.match(r"^WIDTH\s+([\d.]+)\s*;$", text)
        if match and current["width"] is None:
            current["width"] = float(match.group(1))
        if text.startswith("DCCURRENTDENSITY"):
            match = re.match(r"^DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;$", text)
            if not match:
                raise CheckError(f"{path}:{number}: DCCURRENTDENSITY in a form this check does not read: {text}")
            current["limit"] = float(match.group(1))
    if not layers:
        raise CheckError(f"{path}: no routing or cut layers read")
    return layers


def read_shapes(path):
    wires = defaultdict(lambda: defaultdict(list))
    vias = defaultdict(lambda: defaultdict(list))
    count = 0
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        try:
            if fields[0] == "wire" and len(fields) == 7:
                box = tuple(float(value) for value in fields[3:7])
                store(wires[(fields[1], fields[2])], box, box)
            elif fields[0] == "via" and len(fields) == 8:
                box = tuple(float(value) for value in fields[3:7])
                store(vias[(fields[1], fields[2])], box, (box, int(fields[7])))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: line not understood: {line.strip()}")
        count += 1
    if count == 0:
        raise CheckError(f"{path}: no supply wiring")
    return wires, vias


def store(buckets, box, value):
    x0, y0, x1, y1 = box
    for bx in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
        for by in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
            buckets[(bx, by)].append(value)


def near(buckets, x, y):
    return buckets.get((int(x // BUCKET), int(y // BUCKET)), [])


def inside(box, x, y):
    x0, y0, x1, y1 = box
    return x0 - TOLERANCE <= x <= x1 + TOLERANCE and y0 - TOLERANCE <= y <= y1 + TOLERANCE


def wire_width(boxes, x0, y0, x1, y1):
    widths = []
    for box in boxes:
        if inside(box, x0, y0) and inside(box, x1, y1):
            across = box[3] - box[1] if abs(y1 - y0) <= abs(x1 - x0) else box[2] - box[0]
            widths.append(across)
    return max(widths) if widths else None


def check_net(path, net, layers, wires, vias):
    """Worst ratio of current to limit on each layer of one net's grid."""
    order = [layer["name"] for layer in layers]
    by_name = {layer["name"]: layer for layer in layers}
    worst = {}
    unmatched = defaultdict(int)
    rows = 0
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header is None or len(header) != 7 or "Current" not in header[6]:
            raise CheckError(f"{path}: header not understood: {header}")
        for number, row in enumerate(reader, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, amps = row
                x0, y0, x1, y1, amps = float(x0), float(y0), float(x1), float(y1), abs(float(amps))
            except ValueError:
                raise CheckError(f"{path}:{number}: row not understood: {row}")
            rows += 1
            milliamps = amps * 1000.0
            if layer0 == layer1:
                layer = by_name.get(layer0)
                if layer is None or layer["type"] != "ROUTING":
                    raise CheckError(f"{path}:{number}: {layer0} is not a routing layer of the LEF")
                width = wire_width(near(wires[(net, layer0)], (x0 + x1) / 2, (y0 + y1) / 2), x0, y0, x1, y1)
                if width is None:
                    unmatched[layer0] += 1
                    width = layer["width"]
                if not width:
                    raise CheckError(f"{path}:{number}: no width for {layer0}")
                name, load, unit = layer0, milliamps / width, "mA/um"
            else:
                if layer0 not in order or layer1 not in order:
                    raise CheckError(f"{path}:{number}: layers {layer0}, {layer1} not in the LEF")
                low, high = sorted((order.index(layer0), order.index(layer1)))
                if high != low + 2 or layers[low + 1]["type"] != "CUT":
                    raise CheckError(f"{path}:{number}: {layer0} and {layer1} are not adjacent routing layers")
                name = layers[low + 1]["name"]
                cuts = [count for box, count in near(vias[(net, name)], x0, y0) + near(vias[(net, name)], x1, y1)
                        if inside(box, x0, y0) or inside(box, x1, y1)]
                if not cuts or min(cuts) < 1:
                    unmatched[name] += 1
                    cuts = [1]
                load, unit = milliamps / min(cuts), "mA/cut"
            limit = by_name[name]["limit"]
            if limit is None:
                raise CheckError(f"{path}:{number}: {name} carries current and has no DCCURRENTDENSITY")
            ratio = load / limit
            if name not in worst or ratio > worst[name][0]:
                worst[name] = (ratio, load, limit, unit, f"{x0:.2f},{y0:.2f}")
    if rows == 0:
        raise CheckError(f"{path}: no resistors")
    return worst, unmatched, rows


def main(argv):
    if len(argv) < 5 or (len(argv) - 2) % 3:
        print("usage: grid_current.py TECH_LEF LEVEL SHAPES IR_DIR [LEVEL SHAPES IR_DIR ...]")
        return 2
    passed = failed = 0

    def item(ok, name, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            passed += 1
        else:
            failed += 1

    try:
        layers = read_limits(argv[1])
    except (OSError, CheckError) as error:
        item(False, "limits", str(error))
        print(f"{passed} passed, {failed} failed")
        return 1
    item(True, "limits", argv[1] + ": " + ", ".join(
        f"{layer['name']} {layer['limit']:g} mA/{'um' if layer['type'] == 'ROUTING' else 'cut'}"
        for layer in layers if layer["limit"] is not None))

    for level, shapes, ir_dir in zip(argv[2::3], argv[3::3], argv[4::3]):
        paths = sorted(glob.glob(os.path.join(ir_dir, "*.current.csv")))
        if not paths:
            item(False, f"{level}/currents", f"no *.current.csv in {ir_dir}")
            continue
        try:
            wires, vias = read_shapes(shapes)
        except (OSError, CheckError) as error:
            item(False, f"{level}/wiring", str(error))
            continue
        for path in paths:
            net = os.path.basename(path)[: -len(".current.csv")]
            try:
                worst, unmatched, rows = check_net(path, net, layers, wires, vias)
            except (OSError, CheckError) as error:
                item(False, f"{level}/{net}", str(error))
                continue
            for name, (ratio, load, limit, unit, where) in sorted(worst.items(), key=lambda pair: -pair[1][0]):
                note = f", {unmatched[name]} unmatched" if unmatched[name] else ""
                print(f"  {level} {net} {name}: worst {load:.4g} {unit} at {where}, limit {limit:g}, "
                      f"{100 * ratio:.1f}% of it{note}")
            name, (ratio, load, limit, unit, where) = max(worst.items(), key=lambda pair: pair[1][0])
            item(ratio <= 1.0, f"{level}/{net}",
                 f"{rows} resistors of {path}; worst {name} at {100 * ratio:.1f}% of its limit "
                 f"({load:.4g} {unit} against {limit:g}, at {where})")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
