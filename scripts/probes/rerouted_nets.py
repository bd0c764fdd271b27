# ===========================================================================
# rerouted_nets.py : nets whose wires an ECO changed
# ===========================================================================
# Run as: openroad -python -exit -no_splash -threads 1 scripts/probes/rerouted_nets.py
# Environment: PROBE_ODB, the ECO's database, and PROBE_REFERENCE_ODB, its
# start. Lists the start's signal nets whose wire shapes differ, with the
# clock and rule nets among them, and the layers on which they differ.

import os
import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def shapes(net):
    found = []
    if net is None or net.getWire() is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                found.append((via.getName(), item.point.x(), item.point.y()))
            else:
                found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(found)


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
for net in changed:
    print(f"  {net.getName()}")
