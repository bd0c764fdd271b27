#!/usr/bin/env python3
# ===========================================================================
# region_png.py : ECO region picture with the changed wires marked
# ===========================================================================

import argparse
import csv
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, os.pardir, "scripts"))
from layout_png import lef_sizes, save_view  # noqa: E402

# Metal and via layers of the ASAP7 GDS up to M7, and the colours of the
# layers drawn under the changed shapes
ROUTING = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7",
           18: "V0", 21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6"}
DRAWN = [
    (20, "M2", "#c9daf8"),
    (30, "M3", "#d9ead3"),
    (40, "M4", "#fce5cd"),
    (50, "M5", "#ead1dc"),
]
CHANGED, ADDED_GONE, USED = 1000, 1001, 1002


def region(layout, number, box):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    shapes = db.Region(layout.top_cell().begin_shapes_rec_touching(index, box))
    return shapes & db.Region(box)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("png")
    parser.add_argument("--window", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--spares", required=True, help="spare-cell list with its use column")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--lef", action="append",
                        default=[os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")])
    options = parser.parse_args()
    for path in (options.start, options.eco, options.spares):
        if not os.path.exists(path):
            sys.exit(f"region_png.py: no file at {path}")

    layouts = []
    for path in (options.start, options.eco):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    unit = layouts[1].dbu
    box = db.DBox(*options.window).to_itype(unit)

    # Flat copy of the window: the ECO's wires on M2 to M5, and every
    # routing shape that differs from the start on M1 to M7 and their vias
    picture = db.Layout()
    picture.dbu = unit
    top = picture.create_cell("rec_stall_region")
    for number, name, colour in DRAWN:
        top.shapes(picture.layer(number, 0)).insert(region(layouts[1], number, box))
    changed = 0
    for number in ROUTING:
        difference = region(layouts[0], number, box) ^ region(layouts[1], number, box)
        changed += difference.count()
        top.shapes(picture.layer(CHANGED, 0)).insert(difference)
    if not changed:
        sys.exit("region_png.py: no routing shape differs in the window")

    # Used spare cells, outlined at their masters' sizes
    sizes = lef_sizes(options.lef)
    used = 0
    with open(options.spares) as file:
        for row in csv.DictReader(file):
            if row.get("use") == "used":
                x, y = float(row["x_um"]), float(row["y_um"])
                width, height = sizes[row["master"]]
                top.shapes(picture.layer(USED, 0)).insert(db.DBox(x, y, x + width, y + height).to_itype(unit))
                used += 1
    if not used:
        sys.exit(f"region_png.py: {options.spares} marks no spare as used")

    layers = [(number, 0, name, colour, 0, 1) for number, name, colour in DRAWN]
    layers += [(USED, 0, "used spares", "#1155cc", 1, 2), (CHANGED, 0, "changed", "#cc0000", 0, 1)]
    window = db.DBox(*options.window)
    height = save_view(picture, top, layers, window, options.png, options.width)
    print(f"region_png.py: {changed} changed shapes and {used} used spares in "
          f"{window.width():.1f} x {window.height():.1f} um, to {options.png} ({options.width} x {height} px)")


if __name__ == "__main__":
    main()
