# Bonding diagram of the routed chip in its QFN-48 package, from the final DEF.
# Run by KLayout's Python module: bonding.py --def DEF --lef LEF... --out PNG

import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Nominal 7 x 7 mm QFN-48 with 0.5 mm pitch, in um. These are assumptions for
# the picture and the wire figures, not a package drawing.
BODY = 7000.0
PITCH = 500.0
LEADS_PER_SIDE = 12
LEAD_LENGTH = 400.0
LEAD_WIDTH = 250.0
PADDLE = 5200.0
# the wire lands this far out from the lead's inner end
LEAD_BOND_INSET = 100.0

BOND_PADS = 48
SIDES = ("west", "south", "east", "north")


def fail(message):
    print(f"bonding: {message}", file=sys.stderr)
    sys.exit(1)


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--bond-master", default="bondpad_70x70")
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=1800, help="picture width and height in pixels")
    return parser.parse_args()


# LEF masters: name -> (class, width, height) in um
def read_lef(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"no LEF {path}")
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            if size:
                kind = kind.group(1) if kind else ""
                masters[match.group(1)] = (kind, float(size.group(1)), float(size.group(2)))
    return masters


def section(text, name):
    match = re.search(rf"^{name}\b[^;]*;(.*?)^END {name}\b", text, re.M | re.S)
    return match.group(1) if match else ""


# DEF: units, die box, placed components and the net on each bond pad's pin
def read_def(path, bond_master):
    if not Path(path).is_file():
        fail(f"no DEF {path}")
    text = Path(path).read_text()

    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    dbu = float(units.group(1))
    corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    points = [(int(x) / dbu, int(y) / dbu) for x, y in corners]
    die_box = (min(p[0] for p in points), min(p[1] for p in points),
               max(p[0] for p in points), max(p[1] for p in points))

    placement = re.compile(
        r"-\s+(\S+)\s+(\S+).*?\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = placement.search(statement)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) / dbu, int(y) / dbu, orient)

    bonds = {name for name, (master, *_) in components.items() if master == bond_master}
    nets = {}
    connection = re.compile(r"\(\s*([^\s()]+)\s+([^\s()]+)\s*\)")
    for name in ("SPECIALNETS", "NETS"):
        for statement in section(text, name).split(";"):
            head = statement.split("+", 1)[0].split()
            if len(head) < 2 or head[0] != "-":
                continue
            for inst, _ in connection.findall(statement.split("+", 1)[0]):
                if inst in bonds:
                    nets[inst] = head[1]
    return die_box, components, bonds, nets


def placed_box(master_size, x, y, orient):
    width, height = master_size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def segments_cross(a, b, c, d):
    def turn(p, q, r):
        value = (q[0] - p[0]) * (r[1] - p[1]) - (q[1] - p[1]) * (r[0] - p[0])
        return (value > 1e-9) - (value < -1e-9)

    if turn(a, b, c) * turn(a, b, d) < 0 and turn(c, d, a) * turn(c, d, b) < 0:
        return True
    # touching or overlapping counts as a crossing too
    for p, q, r in ((a, b, c), (a, b, d), (c, d, a), (c, d, b)):
        if turn(p, q, r) == 0 and min(p[0], q[0]) - 1e-9 <= r[0] <= max(p[0], q[0]) + 1e-9 \
                and min(p[1], q[1]) - 1e-9 <= r[1] <= max(p[1], q[1]) + 1e-9:
            return True
    return False


def point_segment_distance(p, a, b):
    dx, dy = b[0] - a[0], b[1] - a[1]
    t = max(0.0, min(1.0, ((p[0] - a[0]) * dx + (p[1] - a[1]) * dy) / (dx * dx + dy * dy)))
    return math.hypot(p[0] - a[0] - t * dx, p[1] - a[1] - t * dy)


def segment_distance(a, b, c, d):
    if segments_cross(a, b, c, d):
        return 0.0
    return min(point_segment_distance(a, c, d), point_segment_distance(b, c, d),
               point_segment_distance(c, a, b), point_segment_distance(d, a, b))


# Lead k of a side (0 to 11, counter-clockwise): its outline and the point
# where the wire lands, package centre at the origin
def lead_geometry(side, k):
    along = -(LEADS_PER_SIDE - 1) * PITCH / 2 + k * PITCH
    outer = BODY / 2
    inner = outer - LEAD_LENGTH
    land = inner + LEAD_BOND_INSET
    half = LEAD_WIDTH / 2
    if side == "west":
        return (-outer, -along - half, -inner, -along + half), (-land, -along)
    if side == "south":
        return (along - half, -outer, along + half, -inner), (along, -land)
    if side == "east":
        return (inner, along - half, outer, along + half), (land, along)
    return (-along - half, inner, -along + half, outer), (-along, land)


def main():
    args = parse_args()
    masters = read_lef(args.lef)
    die_box, components, bonds, nets = read_def(args.def_path, args.bond_master)

    if len(bonds) != BOND_PADS:
        fail(f"{len(bonds)} bond pads ({args.bond_master}) in {args.def_path}, {BOND_PADS} expected")
    if args.bond_master not in masters:
        fail(f"no size for {args.bond_master} in the LEFs")
    missing = sorted(bonds - set(nets))
    if missing:
        fail(f"bond pads on no net: {' '.join(missing)}")

    # die centred on the paddle, seen from above with north up
    centre_x = (die_box[0] + die_box[2]) / 2
    centre_y = (die_box[1] + die_box[3]) / 2

    def shifted(box):
        return (box[0] - centre_x, box[1] - centre_y, box[2] - centre_x, box[3] - centre_y)

    # each bond pad's side is the die edge nearest to it
    pads = []
    for name in bonds:
        master, x, y, orient = components[name]
        box = shifted(placed_box(masters[master][1:], x, y, orient))
        px, py = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        gaps = {"west": px - (die_box[0] - centre_x), "east": (die_box[2] - centre_x) - px,
                "south": py - (die_box[1] - centre_y), "north": (die_box[3] - centre_y) - py}
        side = min(gaps, key=gaps.get)
        cell = name[len("IO_BOND_"):] if name.startswith("IO_BOND_") else ""
        cell_master = components[cell][0] if cell in components else "-"
        pads.append({"bond": name, "net": nets[name], "side": side, "box": box,
                     "centre": (px, py), "cell": cell_master})

    # Leads 1 to 48 run counter-clockwise from the top of the west side, and
    # each side's pads take its leads in the same order.
    counter_clockwise = {"west": lambda p: -p["centre"][1], "south": lambda p: p["centre"][0],
                         "east": lambda p: p["centre"][1], "north": lambda p: -p["centre"][0]}
    wires = []
    for index, side in enumerate(SIDES):
        row = sorted((p for p in pads if p["side"] == side), key=counter_clockwise[side])
        if len(row) != LEADS_PER_SIDE:
            fail(f"{len(row)} bond pads on the {side} side, {LEADS_PER_SIDE} expected")
        for k, pad in enumerate(row):
            lead_box, land = lead_geometry(side, k)
            dx, dy = land[0] - pad["centre"][0], land[1] - pad["centre"][1]
            outward, lateral = (abs(dx), abs(dy)) if side in ("west", "east") else (abs(dy), abs(dx))
            wires.append(dict(pad, lead=index * LEADS_PER_SIDE + k + 1, lead_box=lead_box, land=land,
                              length=math.hypot(dx, dy), angle=math.degrees(math.atan2(lateral, outward))))

    # crossings and the closest approach of any two wires
    crossings = []
    clearance = (math.inf, None, None)
    for i, first in enumerate(wires):
        for second in wires[i + 1:]:
            a, b, c, d = first["centre"], first["land"], second["centre"], second["land"]
            if segments_cross(a, b, c, d):
                crossings.append((first["lead"], second["lead"]))
            distance = segment_distance(a, b, c, d)
            if distance < clearance[0]:
                clearance = (distance, first["lead"], second["lead"])

    print(f"def {args.def_path}: die {die_box[2] - die_box[0]:.0f} x {die_box[3] - die_box[1]:.0f} um, "
          f"{len(bonds)} bond pads")
    print(f"package: QFN-48 {BODY / 1000:.1f} x {BODY / 1000:.1f} mm, pitch {PITCH / 1000:.2f} mm, "
          f"leads {LEAD_WIDTH / 1000:.2f} x {LEAD_LENGTH / 1000:.2f} mm, paddle {PADDLE / 1000:.1f} mm")
    print(f"{'lead':>4}  {'side':<5}  {'pad':<12} {'pad cell':<20} {'wire um':>8} {'angle':>6}")
    for wire in wires:
        print(f"{wire['lead']:>4}  {wire['side']:<5}  {wire['net']:<12} {wire['cell']:<20} "
              f"{wire['length']:>8.0f} {wire['angle']:>6.1f}")
    longest = max(wires, key=lambda w: w["length"])
    shortest = min(wires, key=lambda w: w["length"])
    print(f"longest wire: {longest['length']:.0f} um, lead {longest['lead']} ({longest['net']})")
    print(f"shortest wire: {shortest['length']:.0f} um, lead {shortest['lead']} ({shortest['net']})")
    print(f"wire angle from the edge normal: {min(w['angle'] for w in wires):.1f} to "
          f"{max(w['angle'] for w in wires):.1f} degrees")
    print(f"closest wires: {clearance[0]:.0f} um apart, leads {clearance[1]} and {clearance[2]}")
    print(f"crossings: {len(crossings)}")

    draw(args, die_box, centre_x, centre_y, components, masters, wires)
    print(f"picture: {args.out}")

    if crossings:
        fail("wires cross: " + ", ".join(f"leads {a} and {b}" for a, b in crossings[:20]))


def draw(args, die_box, centre_x, centre_y, components, masters, wires):
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("bonding")
    layers = {}
    styles = [
        ("body", 0xf4f4f4, 0x606060),
        ("paddle", 0xd8d8d8, 0x909090),
        ("lead", 0xd9a066, 0x8a5a2b),
        ("die", 0xe3ecf7, 0x3a5f8f),
        ("pad cell", 0xbfc8d4, 0xbfc8d4),
        ("bond pad", 0xe8b800, 0x8a6d00),
        ("wire", 0x202020, 0x202020),
        ("text", 0x000000, 0x000000),
    ]
    for number, (name, _, _) in enumerate(styles, 1):
        layers[name] = layout.layer(number, 0)

    def shift(corners):
        return (corners[0] - centre_x, corners[1] - centre_y, corners[2] - centre_x, corners[3] - centre_y)

    def box(layer, corners):
        top.shapes(layers[layer]).insert(db.DBox(*corners))

    def text(string, x, y, size, rotation=db.DTrans.R0, halign=db.HAlign.HAlignCenter):
        label = db.DText(string, db.DTrans(rotation, x, y))
        label.size = size
        label.halign = halign
        label.valign = db.VAlign.VAlignCenter
        top.shapes(layers["text"]).insert(label)

    # package with its lead 1 mark, paddle and die
    box("body", (-BODY / 2, -BODY / 2, BODY / 2, BODY / 2))
    box("paddle", (-PADDLE / 2, -PADDLE / 2, PADDLE / 2, PADDLE / 2))
    marker = BODY / 2 - 250.0
    dot = db.DBox(-marker - 90, marker - 90, -marker + 90, marker + 90)
    top.shapes(layers["text"]).insert(db.DPolygon.ellipse(dot, 32))
    box("die", shift(die_box))

    # pad ring and bond pads
    for master, x, y, orient in components.values():
        kind, width, height = masters.get(master, ("", 0, 0))
        if kind == "PAD" and master != args.bond_master:
            corners = placed_box((width, height), x, y, orient)
            box("pad cell", shift(corners))
    for wire in wires:
        box("bond pad", wire["box"])

    # leads, wires and labels
    label_gap = 120.0
    label_size = 100.0
    for wire in wires:
        box("lead", wire["lead_box"])
        path = db.DPath([db.DPoint(*wire["centre"]), db.DPoint(*wire["land"])], 20.0)
        top.shapes(layers["wire"]).insert(path)
        caption = f"{wire['lead']}  {wire['net']}"
        x, y = wire["land"]
        edge = BODY / 2 + label_gap
        if wire["side"] == "west":
            text(f"{wire['net']}  {wire['lead']}", -edge, y, label_size, halign=db.HAlign.HAlignRight)
        elif wire["side"] == "east":
            text(caption, edge, y, label_size, halign=db.HAlign.HAlignLeft)
        elif wire["side"] == "north":
            text(caption, x, edge, label_size, db.DTrans.R90, db.HAlign.HAlignLeft)
        else:
            text(f"{wire['net']}  {wire['lead']}", x, -edge, label_size, db.DTrans.R90, db.HAlign.HAlignRight)

    width = die_box[2] - die_box[0]
    height = die_box[3] - die_box[1]
    text(f"oderzo, {width:.0f} x {height:.0f} um", 0, 0, 90)
    reach = BODY / 2 + 1900.0
    legend = (f"QFN-48, {BODY / 1000:.0f} x {BODY / 1000:.0f} mm", f"{PITCH / 1000:.1f} mm pitch",
              "nominal, top view")
    for line, string in enumerate(legend):
        text(string, -reach + 150.0, reach - 250.0 - line * 200.0, 110, halign=db.HAlign.HAlignLeft)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    for name, fill, frame in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[name]).layer}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(args.out, args.size, args.size, 0, 2, 0,
                                 db.DBox(-reach, -reach, reach, reach), False)


if __name__ == "__main__":
    main()
