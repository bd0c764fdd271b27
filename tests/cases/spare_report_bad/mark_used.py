# ===========================================================================
# mark_used.py : a used-spare list naming a spare that is still tied
# ===========================================================================
# Run as: openroad -python -exit -no_splash -threads 1 tests/cases/spare_report_bad/mark_used.py
# Environment: SPARE_ODB (read), SPARE_BAD_USED (the list written),
# SPARE_GROUPS, and optionally SPARE_BAD_SPARE (an instance). By default
# the first NAND2 of the lowest numbered group. The database is left as it
# is, so the spare keeps its inputs on the tie net and its output open.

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

chosen = os.environ.get("SPARE_BAD_SPARE", "")
if not chosen:
    nand = re.compile(r"^%sg(\d{2,})_nand2_(\d+)$" % re.escape(prefix))
    nands = sorted((int(found.group(1)), int(found.group(2)), inst.getName())
                   for inst in block.getInsts() for found in [nand.match(inst.getName())] if found)
    if not nands:
        sys.exit("mark-used: no spare NAND2 in %s" % os.environ["SPARE_ODB"])
    chosen = nands[0][2]
inst = block.findInst(chosen)
if inst is None:
    sys.exit("mark-used: no instance %s in %s" % (chosen, os.environ["SPARE_ODB"]))

# Only a spare that is tied proves anything here
tie = re.compile(r"^%sg\d{2,}_tie_\d+$" % re.escape(prefix))
tied = [iterm for iterm in inst.getITerms()
        if iterm.getIoType() == "INPUT" and iterm.getSigType() not in ("POWER", "GROUND")
        and iterm.getNet() is not None and tie.match(iterm.getNet().getName())]
if not tied:
    sys.exit("mark-used: %s has no input on a tie net" % chosen)

with open(os.environ["SPARE_BAD_USED"], "w") as handle:
    handle.write(chosen + "\n")
print("mark-used: listed %s as used in %s, with %s still on %s (from %s)" % (
    chosen, os.environ["SPARE_BAD_USED"], ", ".join(iterm.getMTerm().getName() for iterm in tied),
    tied[0].getNet().getName(), os.environ["SPARE_ODB"]))
