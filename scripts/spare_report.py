# ===========================================================================
# spare_report.py : spare-cell groups of a level against their plan
# ===========================================================================
# Run as: openroad -python -exit -no_splash -threads 1 scripts/spare_report.py
# Environment: SPARE_ODB, SPARE_GROUPS (eco/spares/groups.json), SPARE_LEVEL
# (the database's block), SPARE_LIST for the spare-cell list (CSV), and
# SPARE_USED for a list of the spares that an ECO has used, one instance a
# line.
#
# Placed cells, the base of the share and of the reach, are the standard
# cells other than fillers, decaps, taps and the spares themselves.
# Spares on the used list must drive logic from logic. The tie, open
# output, scan and dont-touch checks then hold for the free spares only.

import collections
import csv
import glob
import gzip
import json
import os
import re
import sys
import time

import numpy as np
import odb

START = time.time()
LIST_LIMIT = 10
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP")
TIE_PREFIXES = ("TIEHI", "TIELO")
TIE_TYPES = ("CORE_TIEHIGH", "CORE_TIELOW")
NEAREST_KINDS = ("flop", "nand2", "nor2", "inv")
PLACED_STATUSES = ("PLACED", "FIXED", "LOCKED")
# A cell mirrored about its vertical axis keeps its rails: R0 rows take R0
# and MY, MX rows take MX and R180 (for masters symmetric in Y)
MIRRORED = {"R0": "MY", "MX": "R180", "R180": "MX", "MY": "R0"}
POWER_UNITS = {"W": 1e9, "mW": 1e6, "uW": 1e3, "nW": 1.0, "pW": 1e-3, "fW": 1e-6}

misses = 0


def miss(text):
    global misses
    print("MISS  " + text)
    misses += 1


def ok(text):
    print("ok    " + text)


def info(text):
    print("      " + text)


def miss_list(items):
    """One MISS line for each of the first LIST_LIMIT items; every item counts."""
    global misses
    for text in items[:LIST_LIMIT]:
        print("MISS  " + text)
    if len(items) > LIST_LIMIT:
        print("MISS  ... and %d more like these" % (len(items) - LIST_LIMIT))
    misses += len(items)


def finish():
    info("run time %.1f s" % (time.time() - START))
    if misses:
        print("spare-report: %d %s" % (misses, "miss" if misses == 1 else "misses"))
        print("spare-report: FAIL")
        sys.exit(1)
    print("spare-report: PASS")
    sys.exit(0)


def stop(text):
    miss(text)
    finish()


def crashed(kind, value, trace):
    """An error of the script is a miss too: the verdict stays the last line."""
    sys.__excepthook__(kind, value, trace)
    sys.stderr.flush()
    miss("the script stopped on %s: %s" % (kind.__name__, value))
    print("spare-report: FAIL")
    sys.stdout.flush()


sys.excepthook = crashed


def need_env(name):
    value = os.environ.get(name, "")
    if not value:
        stop("the environment variable %s is not set" % name)
    return value


def ranges(numbers):
    """g00-g03, g05 for the sorted group numbers given"""
    parts = []
    for n in numbers:
        if parts and parts[-1][1] == n - 1:
            parts[-1][1] = n
        else:
            parts.append([n, n])
    return ", ".join("g%02d" % a if a == b else "g%02d-g%02d" % (a, b) for a, b in parts)


# ===========================================================================
# Inputs
# ===========================================================================
odb_path = need_env("SPARE_ODB")
groups_path = need_env("SPARE_GROUPS")
level = need_env("SPARE_LEVEL")
list_path = os.environ.get("SPARE_LIST", "")
used_path = os.environ.get("SPARE_USED", "")

try:
    with open(groups_path) as handle:
        plan = json.load(handle)
    prefix = plan["prefix"]
    reach_limit = float(plan["reach_um"])
    share_minimum = float(plan["share_minimum"])
    kinds = collections.OrderedDict()
    for entry in plan["kinds"]:
        kinds[entry["kind"]] = (entry["master"], int(entry["per_group"]))
except (OSError, ValueError, KeyError, TypeError) as error:
    stop("cannot read the plan %s: %s" % (groups_path, error))
if not os.path.exists(odb_path):
    stop("no database %s" % odb_path)
used_names = []
if used_path:
    try:
        with open(used_path) as handle:
            used_names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        stop("cannot read the used-spare list %s: %s" % (used_path, error))

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
if db.getChip() is None or db.getChip().getBlock() is None:
    stop("no block in %s" % odb_path)
block = db.getChip().getBlock()
dbu = float(block.getDbUnitsPerMicron())
core = block.getCoreArea()
core = (core.xMin(), core.yMin(), core.xMax(), core.yMax())

print("spare-report: %s %s" % (level, odb_path))
info("plan %s: %d kinds, %d cells a group, reach %.1f um, share at least %.2f%%" % (
    groups_path, len(kinds), sum(count for _, count in kinds.values()), reach_limit, 100 * share_minimum))
if block.getName() != level:
    miss("the database's block is %s, not the level %s" % (block.getName(), level))


def um(value):
    return value / dbu


def is_flop(master):
    return any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())


def is_tie(master):
    return master.getName().startswith(TIE_PREFIXES) or master.getType() in TIE_TYPES


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / (2.0 * dbu), (box.yMin() + box.yMax()) / (2.0 * dbu)


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def pin(iterm):
    return "%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName())


def row_span(row):
    """x extent of a row (a Rect proxy left to the interpreter's end makes SWIG print a warning)"""
    box = row.getBBox()
    return box.xMin(), box.xMax()


# ===========================================================================
# Instances by role
# ===========================================================================
spare_name = re.compile(r"^%sg(\d{2,})_(.+)_(0|[1-9]\d*)$" % re.escape(prefix))
tie_name = re.compile(r"^%sg(\d{2,})_tie_(0|[1-9]\d*)$" % re.escape(prefix))

spares = []                  # (inst, group number, kind, index)
outside = []                 # spare_ instances outside the convention
cells = []                   # the level's placed cells
unplaced_cells = 0
blocks = 0
physical = 0
physical_masters = collections.Counter()
group_text = collections.defaultdict(set)
for inst in block.getInsts():
    name = inst.getName()
    master = inst.getMaster()
    if name.startswith(prefix):
        found = spare_name.match(name)
        if found:
            group_text[int(found.group(1))].add(found.group(1))
            spares.append((inst, int(found.group(1)), found.group(2), int(found.group(3))))
        else:
            outside.append(name)
        continue
    if not master.isCore():
        blocks += 1
    elif master.getName().startswith(PHYSICAL_PREFIXES) or master.getType() in PHYSICAL_TYPES:
        physical += 1
        physical_masters[master.getName()] += 1
    elif inst.isPlaced():
        cells.append(inst)
    else:
        unplaced_cells += 1

info("placed cells: standard cells (odb isCore) that are not FILLER*, DECAP* or TAPCELL* "
     "(nor CORE_SPACER or CORE_WELLTAP), with a placement status, spares excluded")
info("%d placed cells, %d fillers, decaps and taps, %d blocks, %d unplaced cells, %d spare instances" % (
    len(cells), physical, blocks, unplaced_cells, len(spares)))

# ===========================================================================
# 1. Groups and their cells
# ===========================================================================
print("")
print("--- groups")
members = collections.defaultdict(lambda: collections.defaultdict(dict))
for inst, group, kind, index in spares:
    members[group][kind][index] = inst
numbers = sorted(members)
if outside:
    miss_list(["%s starts with %s but is outside the naming convention %sg<NN>_<kind>_<i>" % (
        name, prefix, prefix) for name in sorted(outside)])
clashes = [number for number in numbers if len(group_text[number]) > 1]
if clashes:
    miss_list(["group %d is written %s" % (number, " and ".join(sorted(group_text[number]))) for number in clashes])
if not numbers:
    miss("no spare groups: no instance named %sg<NN>_<kind>_<i>" % prefix)
else:
    ok("%d spare groups found: %s" % (len(numbers), ranges(numbers)))
    gaps = sorted(set(range(numbers[0], numbers[-1] + 1)) - set(numbers))
    miss_list(["group g%02d is missing: no %sg%02d_* cell between g%02d and g%02d" % (
        number, prefix, number, numbers[0], numbers[-1]) for number in gaps])

short = []
numbering = []
extra = []
unknown = []
wrong_master = []
for number in numbers:
    for kind, by_index in sorted(members[number].items()):
        if kind not in kinds:
            unknown.extend("%s: kind %s is not in %s" % (inst.getName(), kind, groups_path)
                           for inst in by_index.values())
            continue
        if sorted(by_index) != list(range(len(by_index))):
            numbering.append("group g%02d: the %s cells are numbered %s, not from 0 without gaps" % (
                number, kind, ", ".join(str(index) for index in sorted(by_index))))
        for inst in by_index.values():
            if inst.getMaster().getName() != kinds[kind][0]:
                wrong_master.append("%s is %s, not %s" % (inst.getName(), inst.getMaster().getName(), kinds[kind][0]))
    for kind, (master, count) in kinds.items():
        have = len(members[number].get(kind, {}))
        if have < count:
            short.append("group g%02d has %d of %d %s (%s)" % (number, have, count, kind, master))
        elif have > count:
            extra.append("group g%02d has %d %s, %d planned" % (number, have, kind, count))
miss_list(short)
miss_list(numbering)
miss_list(unknown)
miss_list(wrong_master)
for text in extra:
    info(text)
if numbers and not (short or numbering or unknown):
    ok("every group holds %s" % ", ".join("%d %s" % (count, kind) for kind, (_, count) in kinds.items()))
if numbers and not wrong_master:
    ok("every spare's master is its kind's master")

# ===========================================================================
# 2. Used spares
# ===========================================================================
used = set()
if used_path:
    print("")
    print("--- used spares")
    spare_names = {inst.getName() for inst, _, _, _ in spares}
    strangers = []
    for name in sorted(set(used_names)):
        if name in spare_names:
            used.add(name)
            continue
        inst = block.findInst(name)
        strangers.append("used-spare list: %s is %s" % (
            name, "no instance of the level" if inst is None else "not a spare (%s)" % inst.getMaster().getName()))
    repeated = len(used_names) - len(set(used_names))
    text = "used-spare list %s: %d %s%s" % (used_path, len(set(used_names)),
                                            "name" if len(set(used_names)) == 1 else "names",
                                            ", %d repeated" % repeated if repeated else "")
    if not used_names:
        miss(text + ", none to check")
    elif strangers:
        info(text)
        miss_list(strangers)
    else:
        ok(text + ", every one a spare")
    by_use = collections.OrderedDict((kind, [0, 0]) for kind in kinds)
    for inst, _, kind, _ in spares:
        by_use.setdefault(kind, [0, 0])[0 if inst.getName() in used else 1] += 1
    print("      %-7s %6s %6s" % ("kind", "used", "free"))
    for kind, (count_used, count_free) in by_use.items():
        print("      %-7s %6d %6d" % (kind, count_used, count_free))
    print("      %-7s %6d %6d" % ("total", len(used), len(spares) - len(used)))

# ===========================================================================
# 3. Share of the level's cells
# ===========================================================================
print("")
print("--- share")
wanted = share_minimum * len(cells)
share = len(spares) / len(cells) if cells else 0.0
text = "%d spares for %d placed cells, a share of %.2f%% (at least %.2f%%, %d cells)" % (
    len(spares), len(cells), 100 * share, 100 * share_minimum, int(np.ceil(wanted)))
if not cells:
    miss("the level has no placed cells")
elif len(spares) >= wanted:
    ok(text)
else:
    miss(text)

# ===========================================================================
# 4. Reach: distance of each placed cell to the nearest group's box
# ===========================================================================
print("")
print("--- reach")
boxes = []
box_groups = []
print("      %-6s %6s %10s %10s %8s %8s" % ("group", "cells", "x_um", "y_um", "w_um", "h_um"))
for number in numbers:
    placed = [inst.getBBox() for by_index in members[number].values() for inst in by_index.values()
              if inst.isPlaced()]
    if not placed:
        info("%-6s %6d  no placed cell" % ("g%02d" % number, 0))
        continue
    box = [min(b.xMin() for b in placed), min(b.yMin() for b in placed),
           max(b.xMax() for b in placed), max(b.yMax() for b in placed)]
    boxes.append([um(value) for value in box])
    box_groups.append(number)
    print("      %-6s %6d %10.3f %10.3f %8.3f %8.3f" % (
        "g%02d" % number, len(placed), um(box[0]), um(box[1]), um(box[2] - box[0]), um(box[3] - box[1])))
if boxes:
    sizes = np.array([[b[2] - b[0], b[3] - b[1]] for b in boxes])
    info("group boxes from %.2f x %.2f um to %.2f x %.2f um (largest w x h)" % (
        sizes[:, 0].min(), sizes[:, 1].min(), sizes[:, 0].max(), sizes[:, 1].max()))

if not boxes:
    miss("reach: no placed spare group, so no cell has a group within %.1f um" % reach_limit)
elif not cells:
    miss("reach: no placed cell to measure")
else:
    centres = np.empty((len(cells), 2))
    for k, inst in enumerate(cells):
        b = inst.getBBox()
        centres[k] = ((b.xMin() + b.xMax()) / 2.0, (b.yMin() + b.yMax()) / 2.0)
    centres /= dbu
    gb = np.array(boxes)
    nearest = np.empty(len(cells))
    which = np.empty(len(cells), dtype=int)
    for start in range(0, len(cells), 8192):
        x = centres[start:start + 8192, 0:1]
        y = centres[start:start + 8192, 1:2]
        dx = np.maximum(0.0, np.maximum(gb[None, :, 0] - x, x - gb[None, :, 2]))
        dy = np.maximum(0.0, np.maximum(gb[None, :, 1] - y, y - gb[None, :, 3]))
        distance = dx + dy
        which[start:start + 8192] = distance.argmin(axis=1)
        nearest[start:start + 8192] = distance.min(axis=1)
    worst = int(nearest.argmax())
    over = int((nearest > reach_limit).sum())
    text = ("reach: worst %.2f um, %s at (%.2f, %.2f) to group g%02d; mean %.2f um over %d cells; "
            "limit %.1f um" % (nearest[worst], cells[worst].getName(), centres[worst, 0], centres[worst, 1],
                               box_groups[which[worst]], nearest.mean(), len(cells), reach_limit))
    if nearest[worst] > reach_limit:
        miss(text + ", %d cells beyond it" % over)
    else:
        ok(text)
    info("reach percentiles: 50%% %.2f um, 90%% %.2f um, 99%% %.2f um" % tuple(np.percentile(nearest, [50, 90, 99])))

# ===========================================================================
# 5. Nearest spare of each kind
# ===========================================================================
# A kind has at most a few hundred spares, so every distance is taken, in
# slices of the cells (about a second on the top)
print("")
print("--- nearest spares")
ties = collections.Counter(inst.getMaster().getName() for inst in cells if is_tie(inst.getMaster()))
measured = [inst for inst in cells if not is_tie(inst.getMaster())]
left_out = physical_masters + ties
info("from each placed cell that is not a spare, filler, decap, tap or tie cell, centre to centre "
     "(Euclidean) to the nearest placed %sspare of each kind" % ("free " if used_path else ""))
if used_path:
    info("free spares only, %d used spares left out" % len(used))
info("%d cells measured; left out %d cells of %d masters:" % (
    len(measured), sum(left_out.values()), len(left_out)))
line = ""
for name, count in sorted(left_out.items()):
    item = "%s %d" % (name, count)
    if line and len(line) + len(item) > 100:
        info("  " + line + ",")
        line = ""
    line += (", " if line else "") + item
if line:
    info("  " + line)
if not measured:
    miss("nearest: the level has no cell to measure")
else:
    points = np.array([centre(inst) for inst in measured])
    for kind in NEAREST_KINDS:
        targets = [inst for inst, _, spare_kind, _ in spares
                   if spare_kind == kind and inst.isPlaced() and inst.getName() not in used]
        if not targets:
            miss("nearest  %-5s  no placed %sspare of this kind" % (kind, "free " if used_path else ""))
            continue
        spots = np.array([centre(inst) for inst in targets])
        distance = np.empty(len(measured))
        which = np.empty(len(measured), dtype=int)
        for start in range(0, len(measured), 4096):
            part = points[start:start + 4096]
            squares = ((part[:, None, :] - spots[None, :, :]) ** 2).sum(axis=2)
            which[start:start + 4096] = squares.argmin(axis=1)
            distance[start:start + 4096] = np.sqrt(squares.min(axis=1))
        worst = int(distance.argmax())
        info("nearest  %-5s  worst %6.2f um  mean %5.2f um  at %s (%.2f, %.2f) to %s" % (
            kind, distance[worst], distance.mean(), measured[worst].getName(), points[worst, 0], points[worst, 1],
            targets[which[worst]].getName()))

# ===========================================================================
# 6. Threshold voltage
# ===========================================================================
print("")
print("--- threshold voltage")
flavours = collections.Counter()
bad_vt = []
for inst, _, _, _ in spares:
    name = inst.getMaster().getName()
    if name.endswith("_L"):
        flavours["LVT"] += 1
    elif name.endswith("_R"):
        flavours["RVT"] += 1
    else:
        flavour = "SLVT" if name.endswith("_SL") else "neither LVT nor RVT"
        bad_vt.append("%s is %s: %s" % (inst.getName(), name, flavour))
miss_list(bad_vt)
if spares and not bad_vt:
    ok("every spare master is LVT or RVT (%d LVT, %d RVT, no SLVT)" % (flavours["LVT"], flavours["RVT"]))
elif not spares:
    miss("threshold voltage: no spare to check")

# ===========================================================================
# 7. Dont-touch
# ===========================================================================
print("")
print("--- dont-touch")
tie_nets = []
for net in block.getNets():
    if net.getName().startswith(prefix + "g"):
        found = tie_name.match(net.getName())
        if found:
            tie_nets.append((net, int(found.group(1))))
loose_insts = ["spare instance %s has no dont-touch" % inst.getName() for inst, _, _, _ in spares
               if inst.getName() not in used and not inst.isDoNotTouch()]
loose_nets = ["tie net %s has no dont-touch" % net.getName() for net, _ in tie_nets if not net.isDoNotTouch()]
miss_list(loose_insts)
miss_list(loose_nets)
if spares and not loose_insts and not loose_nets:
    ok("%sdont-touch on all %d spare instances and %d tie nets" % (
        "free spares, as a used spare's mark may be cleared: " if used_path else "", len(spares) - len(used), len(tie_nets)))
elif not spares:
    miss("dont-touch: no spare to check")

# ===========================================================================
# 8. Ties and open outputs
# ===========================================================================
print("")
print("--- ties")
spare_of = {inst.getName(): (group, kind) for inst, group, kind, _ in spares}
tie_group = {net.getName(): group for net, group in tie_nets}
tie_problems = []
for net, group in sorted(tie_nets, key=lambda entry: entry[0].getName()):
    drivers = []
    loads = []
    for iterm in net.getITerms():
        if iterm.getIoType() == "INPUT":
            loads.append(iterm)
        else:
            drivers.append(iterm)
    if net.getBTerms():
        tie_problems.append("tie net %s reaches the port %s" % (
            net.getName(), ", ".join(bterm.getName() for bterm in net.getBTerms())))
    good_driver = [iterm for iterm in drivers if spare_of.get(iterm.getInst().getName()) == (group, "tielo")]
    if len(drivers) != 1 or len(good_driver) != 1:
        tie_problems.append("tie net %s is driven by %s, not by one tielo of g%02d" % (
            net.getName(), ", ".join(pin(iterm) for iterm in drivers) or "nothing", group))
    for iterm in loads:
        owner = spare_of.get(iterm.getInst().getName())
        if owner is None or owner[0] != group:
            tie_problems.append("tie net %s of g%02d reaches %s, %s" % (
                net.getName(), group, pin(iterm), "not a spare" if owner is None else "a spare of g%02d" % owner[0]))
    if not loads:
        info("tie net %s has no load" % net.getName())

inputs_tied = 0
outputs_open = 0
flops = 0
flops_out = 0
scan_listed = []
used_problems = []
used_inputs = 0
used_outputs = 0
for inst, group, kind, _ in sorted(spares, key=lambda entry: entry[0].getName()):
    if inst.getName() in used:
        for iterm in signal_iterms(inst):
            net = iterm.getNet()
            if iterm.getIoType() == "INPUT":
                if net is None:
                    used_problems.append("%s is on no net, though %s is used" % (pin(iterm), inst.getName()))
                elif tie_name.match(net.getName()):
                    used_problems.append("%s is still on the tie net %s, though %s is used" % (
                        pin(iterm), net.getName(), inst.getName()))
                else:
                    used_inputs += 1
                continue
            loads = [other for other in net.getITerms()
                     if other.getId() != iterm.getId() and other.getIoType() in ("INPUT", "INOUT")] if net else []
            ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("OUTPUT", "INOUT")] if net else []
            if net is None:
                used_problems.append("%s is on no net, though %s is used" % (pin(iterm), inst.getName()))
            elif tie_name.match(net.getName()):
                used_problems.append("%s drives the tie net %s, though %s is used" % (
                    pin(iterm), net.getName(), inst.getName()))
            elif not loads and not ports:
                used_problems.append("%s drives %s, which has no load, though %s is used" % (
                    pin(iterm), net.getName(), inst.getName()))
            else:
                used_outputs += 1
        continue
    if kind == "tielo":
        for iterm in signal_iterms(inst):
            net = iterm.getNet()
            if iterm.getIoType() == "INPUT":
                continue
            if net is None or tie_group.get(net.getName()) != group:
                tie_problems.append("%s drives %s, not a tie net of g%02d" % (
                    pin(iterm), "no net" if net is None else net.getName(), group))
        continue
    tied = True
    for iterm in signal_iterms(inst):
        net = iterm.getNet()
        if iterm.getIoType() == "INPUT":
            if net is None:
                tie_problems.append("%s is on no net, not on a tie net of g%02d" % (pin(iterm), group))
                tied = False
            elif tie_group.get(net.getName()) != group:
                tie_problems.append("%s is on %s, not on a tie net of g%02d" % (pin(iterm), net.getName(), group))
                tied = False
            else:
                inputs_tied += 1
        else:
            others = [other for other in net.getITerms() if other.getId() != iterm.getId()] if net else []
            if net is None or (not others and not net.getBTerms()):
                outputs_open += 1
            else:
                tie_problems.append("%s is on %s with %d other pins%s" % (
                    pin(iterm), net.getName(), len(others), " and a port" if net.getBTerms() else ""))
    if is_flop(inst.getMaster()):
        flops += 1
        try:
            if inst.getScanInst() is not None:
                scan_listed.append("spare flop %s is on a scan chain of the database's DFT" % inst.getName())
                tied = False
        except (AttributeError, RuntimeError):
            pass
        if tied:
            flops_out += 1
miss_list(tie_problems)
miss_list(scan_listed)
miss_list(used_problems)
scope = "free spares: " if used_path else ""
if spares and not tie_problems:
    ok("%s%d spare inputs on tie nets of their groups, %d outputs open, %d tie nets each driven by a tielo" % (
        scope, inputs_tied, outputs_open, len(tie_nets)))
elif not spares:
    miss("ties: no spare to check")
if used and not used_problems:
    ok("used spares: %d, with %d inputs on nets other than tie nets and %d outputs driving loads" % (
        len(used), used_inputs, used_outputs))
text = "%s%d of %d spare flops left out of scan (CLK, D, SE and SI on tie nets)" % (scope, flops_out, flops)
if not spares:
    pass
elif flops_out == flops:
    ok(text)
else:
    miss(text)

# ===========================================================================
# 9. TT leakage from the kit's Liberty files
# ===========================================================================
# The kit's files carry no cell_leakage_power: a cell's leakage is then its
# state-independent leakage_power group (no "when") on its power pins,
# which the kit gives as the mean over the states.
print("")
print("--- TT leakage")
# A literal start keeps the search fast; the character before is checked apart
CELL = re.compile(r'cell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{')
CELL_LEAKAGE = re.compile(r'(?<![\w.])cell_leakage_power\s*:\s*"?([-+0-9.eE]+)"?\s*;')
LEAKAGE_GROUP = re.compile(r'(?<![\w.])leakage_power\s*\(\s*\)\s*\{([^{}]*)\}')
PG_PIN = re.compile(r'(?<![\w.])pg_pin\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{([^{}]*)\}')
UNIT = re.compile(r'leakage_power_unit\s*:\s*"?\s*([0-9.eE+-]+)\s*([a-zA-Z]+)\s*"?\s*;')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
lib_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
# LVT and RVT for the spares; SLVT too, for the level's own SLVT cells
lib_files = sorted(path for flavour in ("LVT", "RVT", "SLVT") for suffix in (".lib", ".lib.gz")
                   for path in glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_%s_TT_nldm_*%s" % (flavour, suffix))))
needed = collections.Counter(inst.getMaster().getName() for inst in cells)
needed.update(inst.getMaster().getName() for inst, _, _, _ in spares)
needed.update(master for master, _ in kinds.values())
leakage = {}                 # master: (nW, source, file)
sources = collections.Counter()
for path in lib_files:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        content = handle.read()
    content = re.sub(r"/\*.*?\*/", " ", content, flags=re.S)
    unit = UNIT.search(content)
    if unit is None or unit.group(2) not in POWER_UNITS:
        miss("%s: no leakage_power_unit that the script knows" % os.path.basename(path))
        continue
    scale = float(unit.group(1)) * POWER_UNITS[unit.group(2)]
    heads = [head for head in CELL.finditer(content)
             if head.start() == 0 or not (content[head.start() - 1].isalnum() or content[head.start() - 1] in "_.")]
    for k, head in enumerate(heads):
        name = head.group(1)
        if name not in needed or name in leakage:
            continue
        body = content[head.end():heads[k + 1].start() if k + 1 < len(heads) else len(content)]
        value = CELL_LEAKAGE.search(body)
        if value:
            leakage[name] = (float(value.group(1)) * scale, "cell_leakage_power", path)
            sources["cell_leakage_power"] += 1
            continue
        power_pins = set()
        for pg in PG_PIN.finditer(body):
            attributes = dict(ATTRIBUTE.findall(pg.group(2)))
            if attributes.get("pg_type", "").endswith("power"):
                power_pins.add(pg.group(1))
        total = None
        for group in LEAKAGE_GROUP.finditer(body):
            attributes = dict(ATTRIBUTE.findall(group.group(1)))
            if "when" in attributes or "value" not in attributes:
                continue
            related = attributes.get("related_pg_pin")
            if related is not None and power_pins and related not in power_pins:
                continue
            total = (total or 0.0) + float(attributes["value"])
        if total is not None:
            leakage[name] = (total * scale, "leakage_power", path)
            sources["leakage_power"] += 1
    del content
info("%d TT Liberty files (LVT, RVT, SLVT) in %s; %d masters from cell_leakage_power, "
     "%d from the state-independent leakage_power group" % (
         len(lib_files), lib_dir, sources["cell_leakage_power"], sources["leakage_power"]))
if not lib_files:
    miss("no TT Liberty file asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_*.lib(.gz) in %s" % lib_dir)

by_kind = collections.OrderedDict((kind, [0, 0.0, set()]) for kind in kinds)
spare_total = 0.0
spare_missing = collections.Counter()
for inst, _, kind, _ in spares:
    name = inst.getMaster().getName()
    entry = by_kind.setdefault(kind, [0, 0.0, set()])
    entry[0] += 1
    entry[2].add(name)
    if name in leakage:
        entry[1] += leakage[name][0]
        spare_total += leakage[name][0]
    else:
        spare_missing[name] += 1
print("      %-7s %-24s %6s %12s %12s" % ("kind", "master", "cells", "nW a cell", "nW"))
for kind, (count, total, names) in by_kind.items():
    master = ", ".join(sorted(names)) or kinds.get(kind, ("?",))[0]
    if master in leakage:
        each = "%12.3f" % leakage[master][0]
    else:
        each = "%12s" % ("-" if count == 0 or len(names) > 1 else "missing")
    print("      %-7s %-24s %6d %s %12.3f" % (kind, master, count, each, total))
print("      %-7s %-24s %6d %12s %12.3f" % ("total", "", len(spares), "", spare_total))
miss_list(["no TT leakage for the spare master %s (%d cells)" % (name, count)
           for name, count in sorted(spare_missing.items())])

level_total = spare_total
level_missing = collections.Counter()
for inst in cells:
    name = inst.getMaster().getName()
    if name in leakage:
        level_total += leakage[name][0]
    else:
        level_missing[name] += 1
miss_list(["no TT leakage for the level's master %s (%d cells)" % (name, count)
           for name, count in sorted(level_missing.items())])
text = "spares' TT leakage %.1f nW of the level's %.1f nW (%d placed cells and %d spares), %.2f%%" % (
    spare_total, level_total, len(cells), len(spares), 100 * spare_total / level_total if level_total else 0.0)
if spares and not spare_missing and not level_missing:
    ok(text)
else:
    info(text + " (cells without leakage left out)")

# ===========================================================================
# 10. Placement
# ===========================================================================
print("")
print("--- placement")
rows_at = collections.defaultdict(list)
for row in block.getRows():
    rows_at[row.getOrigin()[1]].append((row, row_span(row)))
place_problems = []
mirrored = 0
spare_ids = set()
for inst, _, _, _ in sorted(spares, key=lambda entry: entry[0].getName()):
    spare_ids.add(inst.getId())
    status = inst.getPlacementStatus()
    if status not in PLACED_STATUSES:
        place_problems.append("%s is %s, not placed" % (inst.getName(), status))
        continue
    box = inst.getBBox()
    master = inst.getMaster()
    if not (box.xMin() >= core[0] and box.yMin() >= core[1] and box.xMax() <= core[2] and box.yMax() <= core[3]):
        place_problems.append("%s at (%.3f, %.3f) is not inside the core" % (
            inst.getName(), um(box.xMin()), um(box.yMin())))
    on_row = None
    for row, (x0, x1) in rows_at.get(box.yMin(), []):
        if x0 <= box.xMin() and box.xMax() <= x1:
            on_row = row
    if on_row is None:
        place_problems.append("%s at (%.3f, %.3f) is on no row" % (inst.getName(), um(box.xMin()), um(box.yMin())))
        continue
    site = on_row.getSite()
    if master.getSite() is None or master.getSite().getName() != site.getName():
        place_problems.append("%s's site is not the row %s's %s" % (inst.getName(), on_row.getName(), site.getName()))
    if (box.xMin() - on_row.getOrigin()[0]) % on_row.getSpacing():
        place_problems.append("%s at x %.3f is off the site grid of row %s" % (
            inst.getName(), um(box.xMin()), on_row.getName()))
    if master.getHeight() != site.getHeight():
        place_problems.append("%s is %.3f um high, the row %s %.3f um" % (
            inst.getName(), um(master.getHeight()), on_row.getName(), um(site.getHeight())))
    orient = inst.getOrient()
    if orient != on_row.getOrient():
        if orient == MIRRORED.get(on_row.getOrient()) and master.getSymmetryY():
            mirrored += 1
        else:
            place_problems.append("%s is %s in the %s row %s" % (
                inst.getName(), orient, on_row.getOrient(), on_row.getName()))

# Overlaps with any other placed instance (every box, fillers and blocks too)
all_boxes = []
all_insts = []
for inst in block.getInsts():
    if inst.isPlaced():
        b = inst.getBBox()
        all_boxes.append((b.xMin(), b.yMin(), b.xMax(), b.yMax()))
        all_insts.append(inst)
all_boxes = np.array(all_boxes, dtype=np.int64).reshape(-1, 4)
is_spare = np.array([inst.getId() in spare_ids for inst in all_insts], dtype=bool)
overlaps = []
pairs = set()
for k in np.nonzero(is_spare)[0]:
    x0, y0, x1, y1 = all_boxes[k]
    hit = ((all_boxes[:, 0] < x1) & (all_boxes[:, 2] > x0) & (all_boxes[:, 1] < y1) & (all_boxes[:, 3] > y0))
    hit[k] = False
    for j in np.nonzero(hit)[0]:
        key = (min(k, j), max(k, j))
        if key in pairs:
            continue
        pairs.add(key)
        overlaps.append("%s overlaps %s (%s)" % (all_insts[k].getName(), all_insts[j].getName(),
                                                  all_insts[j].getMaster().getName()))
miss_list(place_problems)
miss_list(overlaps)
if not spares:
    miss("placement: no spare to check")
elif not place_problems:
    ok("every spare placed in the core, on a row's site grid in the row's orientation")
if mirrored:
    info("%d spares mirrored about the vertical axis (MY in R0 rows, R180 in MX rows), taken as "
         "in the row's orientation" % mirrored)
if spares and not overlaps:
    ok("no spare overlaps another instance (%d placed instances)" % len(all_insts))

# ===========================================================================
# Spare list for integration
# ===========================================================================
if list_path:
    kind_order = {kind: k for k, kind in enumerate(kinds)}
    with open(list_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "master", "group", "kind", "x_um", "y_um", "orientation", "use"])
        order = sorted(spares, key=lambda entry: (entry[1], kind_order.get(entry[2], len(kinds)), entry[2], entry[3]))
        for inst, group, kind, index in order:
            x, y = inst.getLocation()
            writer.writerow([inst.getName(), inst.getMaster().getName(), "g%02d" % group, kind,
                             "%.3f" % um(x), "%.3f" % um(y), inst.getOrient(),
                             "used" if inst.getName() in used else "free"])
    print("")
    info("spare list: %d cells in %s" % (len(spares), list_path))

print("")
finish()
