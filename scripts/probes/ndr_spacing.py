# ===========================================================================
# ndr_spacing.py : clock wires against their non-default rules
# ===========================================================================
# Run as: openroad -python -exit scripts/probes/ndr_spacing.py
# Environment: PROBE_ODB, and PROBE_REFERENCE_ODB to count the wires that
# are not in that database (an ECO's new wires) apart.

import collections
import math
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir))
from odb_wires import wire_rects  # noqa: E402

BIN = 1000


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def special_rects(net):
    rects = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                rects.append((box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), False))
                continue
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            for part in via.getBoxes():
                rects.append((part.getTechLayer(), part.xMin() + x, part.yMin() + y,
                              part.xMax() + x, part.yMax() + y, True))
    return rects


def routing(rect):
    return rect[0].getType() == "ROUTING"


def gap(a, b):
    dx = max(0, b[1] - a[3], a[1] - b[3])
    dy = max(0, b[2] - a[4], a[2] - b[4])
    run = max(min(a[3], b[3]) - max(a[1], b[1]), min(a[4], b[4]) - max(a[2], b[2]))
    return math.hypot(dx, dy), run


# The kit's spacing for the wider of the two shapes (spacing tables from M4 up)
def kit_spacing(layer, a, b):
    width = max(min(a[3] - a[1], a[4] - a[2]), min(b[3] - b[1], b[4] - b[2]))
    spacing = layer.getSpacing()
    if layer.hasV55SpacingRules():
        spacing = max(spacing, layer.findV55Spacing(width, max(0, gap(a, b)[1])))
    return spacing


db = load(os.environ["PROBE_ODB"])
block = db.getChip().getBlock()

# ---------------------------------------------------------------------------
# Clock wires under a rule, binned by layer
# ---------------------------------------------------------------------------
ruled = []
bins = collections.defaultdict(list)
widths = collections.Counter()
for net in block.getNets():
    rule = net.getNonDefaultRule()
    if rule is None:
        continue
    for rect in filter(routing, wire_rects(net)):
        layer_rule = rule.getLayerRule(rect[0])
        spacing = layer_rule.getSpacing() if layer_rule else rect[0].getSpacing()
        width = layer_rule.getWidth() if layer_rule else rect[0].getWidth()
        entry = {"net": net, "rect": rect, "spacing": spacing, "rail": None, "wire": None}
        ruled.append(entry)
        if not rect[5]:
            drawn = min(rect[3] - rect[1], rect[4] - rect[2])
            widths[(rect[0].getName(), "below" if drawn < width else "at" if drawn == width else "above")] += 1
        for bx in range(rect[1] // BIN - 1, rect[3] // BIN + 2):
            for by in range(rect[2] // BIN - 1, rect[4] // BIN + 2):
                bins[(rect[0].getName(), bx, by)].append(entry)
if not ruled:
    sys.exit("ndr_spacing: no wire of a net with a non-default rule in " + os.environ["PROBE_ODB"])

reference = set()
if os.environ.get("PROBE_REFERENCE_ODB"):
    old = load(os.environ["PROBE_REFERENCE_ODB"]).getChip().getBlock()
    for net in old.getNets():
        for rect in wire_rects(net):
            reference.add((net.getName(), rect[0].getName()) + rect[1:5])

# ---------------------------------------------------------------------------
# Nearest rail and nearest other wire of each clock shape
# ---------------------------------------------------------------------------
new_close = {}
for net in block.getNets():
    rail = net.isSpecial()
    rects = special_rects(net) if rail else wire_rects(net)
    for rect in filter(routing, rects):
        name = rect[0].getName()
        seen = set()
        for bx in range(rect[1] // BIN, rect[3] // BIN + 1):
            for by in range(rect[2] // BIN, rect[4] // BIN + 1):
                for entry in bins.get((name, bx, by), ()):
                    if entry["net"] == net or id(entry) in seen:
                        continue
                    seen.add(id(entry))
                    distance = gap(entry["rect"], rect)[0]
                    if distance >= entry["spacing"]:
                        continue
                    key = "rail" if rail else "wire"
                    if entry[key] is None or distance < entry[key][0]:
                        entry[key] = (distance, kit_spacing(rect[0], entry["rect"], rect), net.getName(), rect)
                    shape = (net.getName(), name) + rect[1:5]
                    if reference and not rail and shape not in reference:
                        if shape not in new_close or distance < new_close[shape][1]:
                            new_close[shape] = (entry["net"].getName(), distance)

# ---------------------------------------------------------------------------
# Table by layer
# ---------------------------------------------------------------------------
table = collections.defaultdict(collections.Counter)
for entry in ruled:
    row = table[entry["rect"][0].getName()]
    row["shapes"] += 1
    for key in ("rail", "wire"):
        if entry[key] is not None:
            row[key + (" below kit" if entry[key][0] < entry[key][1] else " below rule")] += 1

columns = ["shapes", "rail below rule", "wire below rule", "rail below kit", "wire below kit"]
print("ndr-spacing: %d wire shapes of %d nets with non-default rules in %s" % (
    len(ruled), len({entry["net"].getName() for entry in ruled}), os.environ["PROBE_ODB"]))
print("%-6s" % "layer" + "".join("%17s" % column for column in columns))
for name in sorted(table, key=lambda layer: block.getTech().findLayer(layer).getRoutingLevel()):
    print("%-6s" % name + "".join("%17d" % table[name][column] for column in columns))
print("%-6s" % "total" + "".join("%17d" % sum(row[column] for row in table.values()) for column in columns))
print("ndr-spacing: segment widths against the rule: " + ", ".join(
    "%s %s %d" % (layer, kind, count) for (layer, kind), count in sorted(widths.items())))

# "below rule" is below the rule's spacing and at or above the kit's
failed = sum(row["rail below kit"] + row["wire below kit"] for row in table.values())
if reference:
    print("ndr-spacing: %d shapes not in %s come closer than the rule's spacing to a clock wire" % (
        len(new_close), os.environ["PROBE_REFERENCE_ODB"]))
    for shape, (clock, distance) in sorted(new_close.items())[:20]:
        print("  %s %s %s at %.0f from %s" % (shape[0], shape[1], shape[2:], distance, clock))
    failed += len(new_close)
if failed:
    print("ndr-spacing: FAIL")
    sys.exit(1)
print("ndr-spacing: PASS")
