# ===========================================================================
# wire_map.py : M2 wires over each row of a routed database
# ===========================================================================
# The wires of the routed database stay where they are, so a spare cell's
# tie wire must find a free M2 track beside it. SPARE_WIRE_MAP gets, for
# each row edge and each M2 track between its rails (by its offset in an
# R0 row), the x ranges that other nets' wires take there, widened by the
# line-end spacing. The scan flop carries M2 of its own, and SPARE_FLOP_MAP
# gets the flop origins at which its obstructions would come too close to
# a wire, SPARE_FLOP_MAP.strict those at which its pins' M2 would too.

import collections
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, os.pardir, "scripts"))
from odb_wires import wire_rects  # noqa: E402

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["SPARE_START_ODB"])
block = db.getChip().getBlock()
rows = {row.getOrigin()[1] for row in block.getRows()}
row_height = block.getRows()[0].getSite().getHeight()
row_base = min(rows)

# Rails take 9 nm each side of the row edge, and line ends need more room
# than the side spacing
rail = 9
side = 18
end = 36

taken = collections.defaultdict(list)
flop_keep_outs = collections.defaultdict(list)

# The flop's own M2, mirrored in MX rows
flop = db.findMaster(os.environ["SPARE_FLOP_MASTER"])
if flop is None:
    sys.exit("wire_map: no flop master " + os.environ["SPARE_FLOP_MASTER"])
flop_m2 = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in flop.getObstructions()
           if box.getTechLayer() is not None and box.getTechLayer().getName() == "M2"]
if not flop_m2:
    sys.exit("wire_map: the flop master has no M2 shapes")
orients = {row.getOrigin()[1]: row.getOrient() for row in block.getRows()}


def flop_shapes(y, shapes):
    if orients[y] in ("R0", "MY"):
        return shapes
    height = flop.getHeight()
    return [(x0, height - y1, x1, height - y0) for x0, y0, x1, y1 in shapes]


# Its pins' M2 too, for the strict map
flop_pins = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for term in flop.getMTerms()
             for pin in term.getMPins() for box in pin.getGeometry()
             if box.getTechLayer() is not None and box.getTechLayer().getName() == "M2"]
strict_keep_outs = collections.defaultdict(list)

# Inner tracks of a row by their offset from the row edge
grid = block.findTrackGrid(db.getTech().findLayer("M2")).getGridY()
track_offsets = sorted({(y - row_base) % row_height for y in grid} - {0})
half_width = db.getTech().findLayer("M2").getWidth() // 2


def mark(xmin, ymin, xmax, ymax):
    y = row_base + max(0, (ymin - row_base) // row_height - 1) * row_height
    while y < ymax + side:
        if y in rows:
            for offset in track_offsets:
                centre = y + offset if orients[y] in ("R0", "MY") else y + row_height - offset
                if ymin < centre + half_width + side and ymax > centre - half_width - side:
                    taken[(y, offset)].append((xmin - end, xmax + end))
            for keep_outs, shapes in ((flop_keep_outs, flop_m2), (strict_keep_outs, flop_m2 + flop_pins)):
                for x0, y0, x1, y1 in flop_shapes(y, shapes):
                    if ymin < y + y1 + side and ymax > y + y0 - side:
                        keep_outs[y].append((xmin - end - x1, xmax + end - x0))
        y += row_height


count = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    for layer, xmin, ymin, xmax, ymax, is_via in wire_rects(net):
        if layer.getName() == "M2":
            mark(xmin, ymin, xmax, ymax)
            count += 1


def write(path, ranges):
    with open(path, "w") as file:
        for key in sorted(ranges):
            merged = []
            for low, high in sorted(ranges[key]):
                if merged and low <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], high)
                else:
                    merged.append([low, high])
            label = " ".join(str(part) for part in key) if isinstance(key, tuple) else str(key)
            for low, high in merged:
                file.write(f"{label} {low} {high}\n")


write(os.environ["SPARE_WIRE_MAP"], taken)
write(os.environ["SPARE_FLOP_MAP"], flop_keep_outs)
write(os.environ["SPARE_FLOP_MAP"] + ".strict", strict_keep_outs)
print(f"wire_map: {count} M2 shapes of signal nets, tracks at {track_offsets} in each row")
if not count:
    sys.exit("wire_map: the start database has no M2 signal wires")
