"""Spacing of wide TopMetal2 lines in a GDS: the kit's rule TM2.bR.

The kit's design rules ask 5.0 um between TopMetal2 lines where at least one
line is wider than 5.0 um and the two run side by side for more than 50.0 um
(inductor regions aside). The parts of TopMetal2 wider than 5.0 um are found
by shrinking the merged layer by half that width and growing it back. Each
TopMetal2 edge that faces an edge of such a part closer than 5.0 um, with a
projection of more than 50.0 um, is a marker, whatever lies between them. A
pair seen from both sides counts once; its place is the centre of the pair.

Usage: top_metal_space.py GDS
Prints one PASS or FAIL line per item and the closing count; exits 1 on a
FAIL, and on a GDS that can't be read, has no single top cell or no TopMetal2.
"""

import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
WIDTH_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
RULE = "TM2.bR"
TEXT = (f"Min. space beside a line wider than {WIDTH_UM} um, over a run of more than "
        f"{RUN_UM} um, is {SPACE_UM} um")
SHOWN = 10


def region_of(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    passed = failed = 0

    def result(ok, item, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")

    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # noqa: BLE001 - any reader error fails the check
        result(False, "input/gds", f"cannot read {path}: {error}")
        print(f"{passed} passed, {failed} failed")
        return 1
    tops = layout.top_cells()
    if len(tops) != 1:
        result(False, "input/gds", f"{path} has {len(tops)} top cells, not one")
        print(f"{passed} passed, {failed} failed")
        return 1
    top = tops[0]

    dbu = layout.dbu
    metal = region_of(layout, top, TOPMETAL2)
    metal.merge()
    if metal.is_empty():
        result(False, "input/gds", f"no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}) shapes in {top.name}")
        print(f"{passed} passed, {failed} failed")
        return 1
    metal = metal - region_of(layout, top, INDUCTOR)
    half = round(WIDTH_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    pairs = metal.separation_check(
        wide, round(SPACE_UM / dbu),
        metrics=db.Metrics.Euclidian,
        min_projection=round(RUN_UM / dbu) + 1,
        shielded=False)

    markers = {}
    for pair in pairs.each():
        first, second = pair.first, pair.second
        key = tuple(sorted([(first.p1.x, first.p1.y, first.p2.x, first.p2.y),
                            (second.p1.x, second.p1.y, second.p2.x, second.p2.y)]))
        box = pair.bbox()
        markers[key] = ((box.left + box.right) / 2 * dbu, (box.bottom + box.top) / 2 * dbu)
    places = sorted(markers.values(), key=lambda p: (p[0], p[1]))

    summary = (f"{metal.count()} TopMetal2 shapes, {wide.count()} parts wider than "
               f"{WIDTH_UM} um, in {top.name}")
    if not places:
        result(True, f"rule/{RULE}", f"0 of '{TEXT}' ({summary})")
    else:
        shown = ", ".join(f"({x:.2f}, {y:.2f}) in {top.name}" for x, y in places[:SHOWN])
        more = f" and {len(places) - SHOWN} more" if len(places) > SHOWN else ""
        result(False, f"rule/{RULE}", f"{len(places)} of '{TEXT}' at {shown}{more} ({summary})")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
