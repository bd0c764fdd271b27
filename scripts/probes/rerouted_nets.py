# ===========================================================================
# rerouted_nets.py : nets whose wires an ECO changed
# ===========================================================================
# Run as: openroad -python -exit -no_splash -threads 1 scripts/probes/rerouted_nets.py
# Environment: PROBE_ODB, the ECO's database, and PROBE_REFERENCE_ODB, its
# start. Lists the start's signal nets whose wire shapes differ, with the
# clock and rule nets among them, and the layers on which they differ.
# PROBE_TOUCHED, if set, names a file of the nets that the ECO routes on
# purpose: the others are then counted apart.

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir))
from odb_wires import wire_rects  # noqa: E402


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def shapes(net):
    return sorted((rect[0].getName(),) + rect[1:] for rect in wire_rects(net))


start = load(os.environ["PROBE_REFERENCE_ODB"])
eco = load(os.environ["PROBE_ODB"])
changed = []
layers = set()
for net in start.getNets():
    if net.isSpecial():
        continue
    before, after = shapes(net), shapes(eco.findNet(net.getName()))
    if before != after:
        changed.append(net)
        layers.update(shape[0] for shape in set(before) ^ set(after))
if not start.getNets():
    sys.exit("rerouted-nets: FAIL, the start database has no nets")
clocks = [net.getName() for net in changed if net.getSigType() == "CLOCK" or net.getNonDefaultRule() is not None]
new = sum(1 for net in eco.getNets() if start.findNet(net.getName()) is None)
print(f"rerouted-nets: {len(changed)} nets of the start rerouted, {new} new nets")
print(f"rerouted-nets: clock or rule nets among them: {', '.join(clocks) or 'none'}")
print(f"rerouted-nets: layers and vias that differ: {', '.join(sorted(layers)) or 'none'}")
touched = None
if os.environ.get("PROBE_TOUCHED"):
    with open(os.environ["PROBE_TOUCHED"]) as stream:
        touched = {line.strip() for line in stream if line.strip()}
    if not touched:
        sys.exit("rerouted-nets: FAIL, the list of the ECO's nets is empty")
    others = [net for net in changed if net.getName() not in touched]
    other_clocks = [net.getName() for net in others if net.getSigType() == "CLOCK" or net.getNonDefaultRule() is not None]
    print(f"rerouted-nets: {len(changed) - len(others)} of them are the ECO's own, {len(others)} others")
    print(f"rerouted-nets: clock or rule nets among the others: {', '.join(other_clocks) or 'none'}")
for net in changed:
    mark = "" if touched is None else ("  (ECO)" if net.getName() in touched else "  (other)")
    print(f"  {net.getName()}{mark}")
