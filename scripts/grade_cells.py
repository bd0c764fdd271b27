# ===========================================================================
# grade_cells.py : standard, SLVT and hold cells of a database
# ===========================================================================

import re
import sys

import odb

# Hold repair names its cells holdN, and the ECOs eco_hold_N or
# eco_<change>_hold_N. All of them are plain buffers, so the master alone
# cannot tell them from repair buffers.
HOLD_NAME = re.compile(r"^(eco_(\w+_)?hold_|hold)\d+$")

database = odb.dbDatabase.create()
if odb.read_db(database, sys.argv[1]) is None or database.getChip() is None:
    print(f"grade-cells: FAIL, cannot read {sys.argv[1]}")
    sys.exit(1)
block = database.getChip().getBlock()

cells = 0
slvt = 0
hold = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isCore() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    cells += 1
    if master.getName().endswith("_SL"):
        slvt += 1
    if HOLD_NAME.match(inst.getName().split("/")[-1]):
        hold += 1

print(f"block\t{block.getName()}")
print(f"cells\t{cells}")
print(f"slvt\t{slvt}")
print(f"hold\t{hold}")
