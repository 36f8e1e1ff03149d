"""Write the layouts on which the top metal DRC check is tried.

Each case is a GDS of one top cell with two TopMetal2 lines side by side:
  wide_close          10 um wide lines, 4 um apart over a 100 um run: breaks
                      the kit's spacing of lines wider than 5 um over a run of
                      more than 50 um, which is 5 um
  narrow_beside_wide  a 4 um line 4 um from a 10 um line over 100 um: breaks it
  wide_apart          the 10 um lines 5 um apart: meets it
  short_run           the 10 um lines 4 um apart over a 40 um run: the rule
                      does not apply
  narrow_pair         4 um lines 4 um apart over 100 um: the rule does not apply
Usage: make_cases.py OUT_DIR
"""

import sys
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)

CASES = {
    # name: (width of the first line, of the second, space, run), in um
    "wide_close": (10.0, 10.0, 4.0, 100.0),
    "narrow_beside_wide": (4.0, 10.0, 4.0, 100.0),
    "wide_apart": (10.0, 10.0, 5.0, 100.0),
    "short_run": (10.0, 10.0, 4.0, 40.0),
    "narrow_pair": (4.0, 4.0, 4.0, 100.0),
}


def write_case(path, width0, width1, space, run):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top_metal_case")
    layer = layout.layer(*TOPMETAL2)
    shapes = top.shapes(layer)
    shapes.insert(db.DBox(0.0, 0.0, run, width0))
    shapes.insert(db.DBox(0.0, width0 + space, run, width0 + space + width1))
    layout.write(str(path))


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for name, (width0, width1, space, run) in CASES.items():
        write_case(out / f"{name}.gds", width0, width1, space, run)
        print(f"{name}: {width0} and {width1} um lines, {space} um apart over {run} um")


if __name__ == "__main__":
    main()
