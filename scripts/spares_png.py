# ===========================================================================
# spares_png.py : picture of a level with its spare-cell groups marked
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

DRAWN = [
    # layer, datatype, name, colour, dither (0 solid, 1 hollow)
    (19, 0, "M1 rails", "#d9d9d9", 0),
    (1000, 0, "tiles", "#9fc5e8", 0),
    (1001, 0, "SRAMs", "#f6b26b", 0),
    (1002, 0, "group boxes", "#cc0000", 1),
    (1003, 0, "spare cells", "#cc0000", 0),
]


def lef_sizes(folders):
    sizes = {}
    for folder in folders:
        for path in glob.glob(os.path.join(folder, "*.lef")):
            text = open(path).read()
            for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
                sizes.setdefault(name, (float(width), float(height)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("spares", help="spare-cell list of make spares-report")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--lef", action="append",
                        default=[os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")])
    options = parser.parse_args()
    for path in (options.gds, options.spares):
        if not os.path.exists(path):
            sys.exit(f"spares_png.py: no file at {path}")

    layout = db.Layout()
    layout.read(options.gds)
    top = layout.top_cell()
    box = top.dbbox()
    sizes = lef_sizes(options.lef)

    # Blocks and SRAMs of the top
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("ddc_tile"):
            top.shapes(layout.layer(1000, 0)).insert(instance.dbbox())
        elif name.startswith("fakeram"):
            width, height = sizes[name]
            top.shapes(layout.layer(1001, 0)).insert(db.DBox(0, 0, width, height).transformed(instance.dcplx_trans))

    # Spare cells and the box of each group, widened so that it shows
    groups = collections.defaultdict(list)
    with open(options.spares) as file:
        for row in csv.DictReader(file):
            width, height = sizes[row["master"]]
            cell = db.DBox(float(row["x_um"]), float(row["y_um"]),
                           float(row["x_um"]) + width, float(row["y_um"]) + height)
            top.shapes(layout.layer(1003, 0)).insert(cell)
            groups[row["group"]].append(cell)
    if not groups:
        sys.exit(f"spares_png.py: {options.spares} lists no spare cell")
    margin = box.width() / 150
    for cells in groups.values():
        outline = db.DBox()
        for cell in cells:
            outline += cell
        top.shapes(layout.layer(1002, 0)).insert(outline.enlarged(margin, margin))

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
    for number, datatype, name, colour, dither in DRAWN:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@1"
        node.name = name
        node.frame_color = int(colour[1:], 16)
        node.fill_color = int(colour[1:], 16)
        node.dither_pattern = dither
        node.width = 2
        view.insert_layer(view.end_layers(), node)

    height = round(options.width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(options.png, options.width, height)
    print(f"spares_png.py: {top.name} {box.width():.1f} x {box.height():.1f} um, {len(groups)} groups, "
          f"to {options.png} ({options.width} x {height} px)")


if __name__ == "__main__":
    main()
