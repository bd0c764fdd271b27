#!/usr/bin/env python3
# ===========================================================================
# layout_png.py : picture of the routed top from its GDS
# ===========================================================================

import argparse
import collections
import csv
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# At a width of 800 px a wire is far below a pixel, so the picture shows
# the macros as filled outlines, the top's own M7 (signal wires and the
# grid's straps) as thin lines, and the spine rows as a tint of their M1
# rails. The M8 and M9 mesh would cover the rest and is left out.
# Macros without layout (the kit's fakeram) take their size from the LEF.
DRAWN = [
    # layer, datatype, name, colour, dither (0 solid, 1 hollow)
    (19, 0, "M1 rails", "#d9d9d9", 0),
    (1000, 0, "tiles", "#9fc5e8", 0),
    (1001, 0, "SRAMs", "#f6b26b", 0),
    (70, 0, "M7", "#cc0000", 1),
    (1002, 0, "spare groups", "#cc0000", 1),
    (1003, 0, "spare cells", "#cc0000", 0),
    (1004, 0, "marked cells", "#38761d", 0),
]

# Blocks and SRAMs that each level must hold
EXPECTED = {"lagoon_ddc": {"tiles": 8, "SRAMs": 10}, "ddc_tile": {"tiles": 0, "SRAMs": 0}}


def lef_sizes(folders):
    sizes = {}
    for folder in folders:
        for path in glob.glob(os.path.join(folder, "*.lef")):
            text = open(path).read()
            for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
                sizes.setdefault(name, (float(width), float(height)))
    return sizes


def save_view(layout, top, layers, box, png, width):
    """Draw the given layers of the top cell in the box, at the given width
    in pixels. A layer is (number, datatype, name, colour, dither, line
    width). Returns the picture's height."""
    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.select_cell(top.cell_index(), index)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    view.clear_layers()
    for number, datatype, name, colour, dither, line in layers:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@1"
        node.name = name
        node.frame_color = int(colour[1:], 16)
        node.fill_color = int(colour[1:], 16)
        node.dither_pattern = dither
        node.width = line
        view.insert_layer(view.end_layers(), node)
    height = round(width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(png, width, height)
    return height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--spares", help="spare-cell list of make spares-report, whose groups are marked")
    parser.add_argument("--marks", help="cell list (name, master, x_um, y_um), each cell marked by a square")
    parser.add_argument("--mark-size", type=float, default=1.0, help="side of a mark in um")
    parser.add_argument("--lef", action="append",
                        default=[os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")])
    options = parser.parse_args()
    for path in (options.gds, options.spares, options.marks):
        if path and not os.path.exists(path):
            sys.exit(f"layout_png.py: no file at {path}")

    layout = db.Layout()
    layout.read(options.gds)
    top = layout.top_cell()
    box = top.dbbox()
    if box.empty():
        sys.exit(f"layout_png.py: {options.gds} has an empty top cell")

    # Outlines of the tiles and SRAMs, drawn in the top cell
    sizes = lef_sizes(options.lef)
    tiles = layout.layer(1000, 0)
    srams = layout.layer(1001, 0)
    counts = {"tiles": 0, "SRAMs": 0}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("ddc_tile"):
            top.shapes(tiles).insert(instance.dbbox())
            counts["tiles"] += 1
        elif name.startswith("fakeram"):
            width, height = sizes[name]
            top.shapes(srams).insert(db.DBox(0, 0, width, height).transformed(instance.dcplx_trans))
            counts["SRAMs"] += 1
    expected = EXPECTED.get(top.name)
    if counts != expected:
        sys.exit(f"layout_png.py: found {counts} in {top.name}, expected {expected}")

    # Spare cells and the box of each group, widened so that it shows
    groups = collections.defaultdict(list)
    if options.spares:
        with open(options.spares) as file:
            for row in csv.DictReader(file):
                width, height = sizes[row["master"]]
                cell = db.DBox(float(row["x_um"]), float(row["y_um"]),
                               float(row["x_um"]) + width, float(row["y_um"]) + height)
                top.shapes(layout.layer(1003, 0)).insert(cell)
                groups[row["group"]].append(cell)
        if not groups:
            sys.exit(f"layout_png.py: {options.spares} lists no spare cell")
    margin = box.width() / 150
    for cells in groups.values():
        outline = db.DBox()
        for cell in cells:
            outline += cell
        top.shapes(layout.layer(1002, 0)).insert(outline.enlarged(margin, margin))

    # Marked cells, each a square centred on the cell, since a cell is far
    # below a pixel
    marked = 0
    if options.marks:
        half = options.mark_size / 2
        with open(options.marks) as file:
            for row in csv.DictReader(file):
                width, height = sizes[row["master"]]
                x = float(row["x_um"]) + width / 2
                y = float(row["y_um"]) + height / 2
                top.shapes(layout.layer(1004, 0)).insert(db.DBox(x - half, y - half, x + half, y + half))
                marked += 1

    # M7 would hide the spare groups and the marks, so their pictures leave
    # it out
    layers = [(number, datatype, name, colour, dither, 2 if number in (1002, 1003) else 1)
              for number, datatype, name, colour, dither in DRAWN
              if not ((options.spares or options.marks) and number == 70)]
    # The view takes the layout over and frees it with the picture
    name = top.name
    height = save_view(layout, top, layers, box, options.png, options.width)
    print(f"layout_png.py: {name} {box.width():.1f} x {box.height():.1f} um, "
          f"{counts['tiles']} tiles, {counts['SRAMs']} SRAMs, {len(groups)} spare groups and {marked} marked cells, "
          f"to {options.png} ({options.width} x {height} px)")


if __name__ == "__main__":
    main()
