# ===========================================================================
# hold_cells.py : hold cells of a database, with their places
# ===========================================================================
"""openroad -python hold_cells.py ODB CSV

Writes every hold cell (holdN of repair, eco_*hold_N of an ECO) with its
master and lower-left corner in um, for layout_png.py --marks."""

import csv
import re
import sys

import odb

HOLD_NAME = re.compile(r"^(eco_(\w+_)?hold_|hold)\d+$")

database = odb.dbDatabase.create()
if odb.read_db(database, sys.argv[1]) is None or database.getChip() is None:
    print(f"hold-cells: FAIL, cannot read {sys.argv[1]}")
    sys.exit(1)
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

rows = []
for inst in block.getInsts():
    if HOLD_NAME.match(inst.getName().split("/")[-1]):
        x, y = inst.getLocation()
        rows.append([inst.getName(), inst.getMaster().getName(), f"{x / scale:.3f}", f"{y / scale:.3f}"])
with open(sys.argv[2], "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["name", "master", "x_um", "y_um"])
    writer.writerows(rows)
print(f"hold-cells: {len(rows)} hold cells of {block.getName()} to {sys.argv[2]}")
