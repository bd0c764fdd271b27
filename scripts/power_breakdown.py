# ===========================================================================
# power_breakdown.py : a sign-off run's power figure by group
# ===========================================================================
"""Split the power figure of a sign-off run into groups, as the run counts
it: its per-instance table (power/instances.tsv, TT, workload activity),
the tiles at the figure of their own run, and the SRAMs' fixed part.

    openroad -python power_breakdown.py RUN_FOLDER [--csv OUT]

Groups of the top level: SRAMs (Liberty power, each with its access duty
from the run's activity), the SRAMs' fixed part (the run's figure less
everything else, compared with power.macro_mw), tiles, the clock tree
under a clock gate and on the free-running tree apart (with the gates
themselves), flops on gated and on free-running leaves, hold cells, and
the rest of the logic. Leakage is given for every group and in total.

A missing file, an instance of the table that the layout doesn't hold, a
run without its tile note, or groups and the limits' power.macro_mw that
don't add up to the run's figure within 0.01 mW fail.
"""

import argparse
import collections
import csv
import json
import os
import re
import sys
import tomllib

import odb

HOLD_NAME = re.compile(r"^(eco_(\w+_)?hold_|hold)\d+$")


def fail(text):
    print(f"power-breakdown: FAIL, {text}")
    sys.exit(1)


def tree_source(net):
    """The clock gate above a net, "free" for one traced to a port, or ""."""
    seen = 0
    while net is not None and seen < 100:
        seen += 1
        if net.getBTerms():
            return "free"
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None:
            return ""
        master = driver.getMaster().getName()
        if master.startswith("ICG"):
            return driver.getName()
        if not re.match(r"^(BUF|INV|HB)", master):
            return ""
        net = driver.findITerm("A").getNet()
    return ""


def breakdown(run, limits):
    """Groups of one run: (name, total, groups, duty, clock rate, gated)"""
    args = argparse.Namespace(run=run, limits=limits)
    paths = {name: os.path.join(args.run, *name.split("/")) for name in
             ("report.json", "power/instances.tsv", "activity/activity.tcl", "layout/final.odb")}
    for name, path in paths.items():
        if not os.path.exists(path):
            fail(f"{path} is missing")
    report = json.load(open(paths["report.json"]))
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        fail(f"the run's power check is {power.get('status')}")
    total = power["figures"]["power_mw"]["value"]

    database = odb.dbDatabase.create()
    if odb.read_db(database, paths["layout/final.odb"]) is None:
        fail(f"cannot read {paths['layout/final.odb']}")
    block = database.getChip().getBlock()
    # The table names instances as the timer prints them, without the
    # escapes that the layout keeps before brackets
    instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}

    # Access duty of each SRAM: the share of the workload's cycles with its
    # chip enable high, from the activity the run annotated
    duty = {}
    rates = {}
    frequency = None
    for line in open(paths["activity/activity.tcl"]):
        match = re.match(r'set "::so::activity\((.*)\.u_macro\.(ce_in|clk)\)" \{(\S+) (\S+)\}', line)
        if match:
            unit = match.group(1).replace("\\", "")
            if match.group(2) == "ce_in":
                duty[unit] = float(match.group(4))
            else:
                rates[unit] = float(match.group(3))
        match = re.match(r'set "::so::activity\(clk\)" \{(\S+) (\S+)\}', line)
        if match:
            frequency = float(match.group(1)) / 2
    if frequency is None:
        fail("no activity of the port clk")

    try:
        macro_mw = tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"no power.macro_mw in {args.limits}: {error}")

    groups = collections.OrderedDict()
    masters = collections.Counter()
    gated = set()
    tiles = 0
    rows = 0
    for row in csv.DictReader(open(paths["power/instances.tsv"]), delimiter="\t"):
        rows += 1
        name, cell = row["instance"], row["cell"]
        values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        inst = instances.get(name.replace("\\", ""))
        if inst is None:
            fail(f"{name} of the power table is not in the layout")
        if cell == "ddc_tile":
            tiles += 1
            continue
        if cell.startswith("fakeram"):
            masters[cell] += 1
            key = "sram " + name.replace("/", ".").removesuffix(".u_macro")
            if tree_source(inst.findITerm("clk").getNet()) not in ("free", ""):
                gated.add(key[5:])
        elif HOLD_NAME.match(name.split("/")[-1]):
            key = "hold cells"
        elif cell.startswith("ICG"):
            key = "clock gates"
        else:
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
            net = outputs[0].getNet() if outputs else None
            clock = inst.findITerm("CLK") if re.match(r"^(SDF|DFF)", cell) else None
            if clock is not None:
                source = tree_source(clock.getNet())
                key = ("flops, free-running clock" if source == "free" else "flops, gated clock" if source
                       else "flops, clock tied (spares)")
            elif net is not None and net.getSigType() == "CLOCK":
                source = tree_source(inst.findITerm("A").getNet()) if inst.findITerm("A") else ""
                key = "clock tree, free-running" if source == "free" else "clock tree, below a gate"
            else:
                key = "other logic"
        entry = groups.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value
    if not rows:
        fail("the power table is empty")

    notes = " ".join(power.get("notes", []))
    match = re.search(r"each ddc_tile counts with the ([0-9.]+) mW of its own run", notes)
    if tiles:
        if not match:
            fail("the run counts tiles but gives no tile figure in its notes")
        tile_mw = float(match.group(1))
        groups["tiles (their own runs)"] = [tiles, 0.0, 0.0, 0.0, tiles * tile_mw]
    listed = sum(entry[4] for entry in groups.values())
    fixed = total - listed
    srams = sum(1 for key in groups if key.startswith("sram "))
    if srams:
        # The remainder must be exactly the fixed part that the limits state
        stated = sum(macro_mw.get(master, 0.0) * count for master, count in masters.items())
        if abs(fixed - stated) > 0.01:
            fail(f"the run's figure less the listed groups is {fixed:.3f} mW, power.macro_mw gives {stated:.3f} mW")
        groups["SRAM fixed part (power.macro_mw)"] = [srams, 0.0, 0.0, 0.0, fixed]
    elif abs(fixed) > 0.01:
        fail(f"groups add up to {listed:.3f} mW, the run's figure is {total:.3f} mW")

    order = ["tiles (their own runs)", "SRAM fixed part (power.macro_mw)"] + sorted(k for k in groups if k.startswith("sram ")) \
        + ["clock tree, free-running", "clock tree, below a gate", "clock gates", "flops, free-running clock",
           "flops, gated clock", "flops, clock tied (spares)", "hold cells", "other logic"]
    unknown = [key for key in groups if key not in order]
    if unknown:
        fail(f"groups without a place in the table: {unknown}")
    groups = collections.OrderedDict((key, groups[key]) for key in order if key in groups)

    # A gated SRAM's clock may run at most in its accessed cycles
    for unit in sorted(gated):
        if unit not in rates or unit not in duty:
            fail(f"no clock or chip-enable activity for the gated SRAM {unit}")
        if rates[unit] > 2 * frequency * duty[unit] * 1.01 + 1e6:
            fail(f"the gated SRAM {unit} clocks at {rates[unit]:.3g} toggles/s, its accesses allow "
                 f"{2 * frequency * duty[unit]:.3g}")
    return report.get("name"), total, groups, duty, rates, gated, frequency


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("run")
    parser.add_argument("--before", help="an earlier run, whose groups are shown beside the run's")
    parser.add_argument("--csv")
    parser.add_argument("--limits", default="signoff/lagoon_ddc.limits.toml",
                        help="the specification's limits, whose power.macro_mw gives the SRAMs' fixed part")
    args = parser.parse_args()
    name, total, groups, duty, rates, gated, frequency = breakdown(args.run, args.limits)
    before = breakdown(args.before, args.limits)[2] if args.before else {}

    leakage = sum(entry[3] for entry in groups.values())
    print(f"Power of {name} at TT on the workload: {total:.2f} mW ({args.run})")
    header = f"{'group':44s} {'count':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s} {'share':>6s}"
    if before:
        header += f" {'before':>9s} {'change':>8s}"
    print(header + "  duty, clock")
    out = []
    for key in list(groups) + [key for key in before if key not in groups]:
        count, internal, switching, leak, whole = groups.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        extra = ""
        if key.startswith("sram "):
            unit = key[5:]
            if unit not in duty:
                fail(f"no chip-enable activity for {unit}")
            extra = f"{100 * duty[unit]:.1f}%, clock {100 * rates.get(unit, 0) / (2 * frequency):.1f}%"
            extra += " gated" if unit in gated else ""
        line = f"{key:44s} {count:6d} {internal:9.3f} {switching:9.3f} {leak:9.4f} {whole:9.3f} {100 * whole / total:5.1f}%"
        if before:
            then = before.get(key, [0, 0.0, 0.0, 0.0, 0.0])[4]
            line += f" {then:9.3f} {whole - then:+8.3f}"
        print(line + f"  {extra}")
        out.append([key, count, f"{internal:.4f}", f"{switching:.4f}", f"{leak:.5f}", f"{whole:.4f}", extra])
    print(f"{'leakage of the listed cells':44s} {'':6s} {'':9s} {'':9s} {leakage:9.4f}")
    line = f"{'total':44s} {'':6s} {'':9s} {'':9s} {'':9s} {total:9.3f}"
    if before:
        then = sum(entry[4] for entry in before.values())
        line += f" {'':6s} {then:9.3f} {total - then:+8.3f}"
    print(line)
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["group", "count", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "duty"])
            writer.writerows(out)


if __name__ == "__main__":
    main()
