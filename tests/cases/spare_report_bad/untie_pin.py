# ===========================================================================
# untie_pin.py : a level with one spare input taken off its tie net
# ===========================================================================
# Run as: openroad -python -exit -no_splash -threads 1 tests/cases/spare_report_bad/untie_pin.py
# Environment: SPARE_ODB (read), SPARE_BAD_ODB (written), SPARE_GROUPS, and
# optionally SPARE_BAD_PIN (instance/pin). By default the SI pin of the
# first flop of the lowest numbered group, a scan input left floating. The
# dont-touch of the cell and the net is restored, so that only the tie is
# wrong.

import json
import os
import re
import sys

import odb

with open(os.environ["SPARE_GROUPS"]) as handle:
    plan = json.load(handle)
prefix = plan["prefix"]
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["SPARE_ODB"])
block = db.getChip().getBlock()

chosen = os.environ.get("SPARE_BAD_PIN", "")
if not chosen:
    flop = re.compile(r"^%sg(\d{2,})_flop_(\d+)$" % re.escape(prefix))
    flops = sorted((int(found.group(1)), int(found.group(2)), inst.getName())
                   for inst in block.getInsts() for found in [flop.match(inst.getName())] if found)
    if not flops:
        sys.exit("untie-pin: no spare flop in %s" % os.environ["SPARE_ODB"])
    chosen = flops[0][2] + "/SI"
name, pin = chosen.rsplit("/", 1)
inst = block.findInst(name)
iterm = inst.findITerm(pin) if inst is not None else None
if iterm is None or iterm.getNet() is None:
    sys.exit("untie-pin: %s is not a connected pin in %s" % (chosen, os.environ["SPARE_ODB"]))

net = iterm.getNet()
inst_touch, net_touch = inst.isDoNotTouch(), net.isDoNotTouch()
inst.setDoNotTouch(False)
net.setDoNotTouch(False)
iterm.disconnect()
inst.setDoNotTouch(inst_touch)
net.setDoNotTouch(net_touch)

odb.write_db(db, os.environ["SPARE_BAD_ODB"])
print("untie-pin: left %s untied (was on %s) from %s into %s" % (
    chosen, net.getName(), os.environ["SPARE_ODB"], os.environ["SPARE_BAD_ODB"]))
