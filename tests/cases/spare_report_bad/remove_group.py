# ===========================================================================
# remove_group.py : a level with one whole spare group taken out
# ===========================================================================
# Run as: openroad -python -exit -no_splash -threads 1 tests/cases/spare_report_bad/remove_group.py
# Environment: SPARE_ODB (read), SPARE_BAD_ODB (written), SPARE_GROUPS, and
# optionally SPARE_BAD_GROUP (e.g. 05). By default the group taken out is
# the one nearest the core's centre among those that are neither the
# lowest nor the highest numbered, so that its absence shows both in the
# numbering and in the reach. Its instances and tie nets are destroyed,
# and any net left with no pin.

import json
import os
import re
import sys

import odb

with open(os.environ["SPARE_GROUPS"]) as handle:
    prefix = json.load(handle)["prefix"]
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["SPARE_ODB"])
block = db.getChip().getBlock()

spare = re.compile(r"^%sg(\d{2,})_.+_\d+$" % re.escape(prefix))
tie = re.compile(r"^%sg(\d{2,})_tie_\d+$" % re.escape(prefix))
groups = {}
for inst in block.getInsts():
    found = spare.match(inst.getName())
    if found:
        groups.setdefault(found.group(1), []).append(inst)
if not groups:
    sys.exit("remove-group: no spare group in %s" % os.environ["SPARE_ODB"])

chosen = os.environ.get("SPARE_BAD_GROUP", "")
if not chosen:
    numbers = sorted(groups, key=int)
    inner = numbers[1:-1] or numbers
    core = block.getCoreArea()
    cx, cy = (core.xMin() + core.xMax()) / 2.0, (core.yMin() + core.yMax()) / 2.0

    def distance(number):
        boxes = [inst.getBBox() for inst in groups[number]]
        x = (min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) / 2.0
        y = (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) / 2.0
        return abs(x - cx) + abs(y - cy)

    chosen = min(inner, key=distance)
if chosen not in groups:
    sys.exit("remove-group: no group g%s in %s" % (chosen, os.environ["SPARE_ODB"]))

# Dont-touch forbids changing the connections, so it is cleared first
touched = set()
for inst in groups[chosen]:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            touched.add(iterm.getNet().getName())
ties = [net for net in block.getNets() if tie.match(net.getName()) and tie.match(net.getName()).group(1) == chosen]
for net in ties:
    net.setDoNotTouch(False)
for inst in groups[chosen]:
    inst.setDoNotTouch(False)
    odb.dbInst_destroy(inst)
for net in ties:
    odb.dbNet_destroy(net)
emptied = 0
for name in sorted(touched):
    net = block.findNet(name)
    if net is not None and not net.isSpecial() and not net.getITerms() and not net.getBTerms():
        net.setDoNotTouch(False)
        odb.dbNet_destroy(net)
        emptied += 1

odb.write_db(db, os.environ["SPARE_BAD_ODB"])
print("remove-group: removed group g%s (%d cells, %d tie nets, %d other emptied nets) from %s into %s" % (
    chosen, len(groups[chosen]), len(ties), emptied, os.environ["SPARE_ODB"], os.environ["SPARE_BAD_ODB"]))
