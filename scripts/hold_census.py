# ===========================================================================
# hold_census.py : hold cells of a level by class, from hold_census.tcl rows
# ===========================================================================
"""Sort every hold cell of a level into the class of the path it sits on.

    hold_census.py LEVEL FUNC.tsv SHIFT.tsv [--rows OUT.tsv]

Each cell counts once, with the mode whose worst hold path through it has
the lower slack (the path that needs it most). Classes:

  port-in        input port to a register or pin
  scan-step      scan shift step: a register or a tile's scan output to an SI pin
  to-macro       top register to a tile's or an SRAM's input pin
  from-macro     a tile's or an SRAM's output to a top register
  to-port        register to an output port
  functional     register to register inside the level

  untimed        no timed hold path in either sign-off mode (such as a cell
                 on scan_en, which both modes hold by case analysis): the
                 flow repaired a path that sign-off does not time

A row that can't be read, or two modes that list different cells, fail
the census.
"""

import argparse
import collections
import csv
import statistics
import sys

MACROS = ("ddc_tile", "fakeram")


def fail(text):
    print(f"hold-census: FAIL, {text}")
    sys.exit(1)


def read(path, mode):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for row in csv.DictReader(handle, delimiter="\t"):
        if row.get("mode") != mode:
            fail(f"{path}: row for {row.get('cell')} is in mode {row.get('mode')}, not {mode}")
        rows[row["cell"]] = row
    return rows


def macro(ref):
    return any(ref.startswith(name) for name in MACROS)


def kind(row):
    if row["start"] == "port":
        return "port-in"
    if row["end"] == "port":
        return "to-port"
    if row["end"] == "SI":
        return "scan-step"
    if macro(row["end_ref"]):
        return "to-macro"
    if macro(row["start_ref"]):
        return "from-macro"
    return "functional"


def branch(row):
    """Whether launch and capture sit behind the same clock gate"""
    start, end = row["start_gate"], row["end_gate"]
    if not start or not end:
        return "port"
    if start == end:
        return "same branch"
    if "free" in (start, end):
        return "free/gated"
    return "two gates"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level")
    parser.add_argument("func")
    parser.add_argument("shift")
    parser.add_argument("--rows")
    args = parser.parse_args()
    func = read(args.func, "func")
    shift = read(args.shift, "shift")
    if set(func) != set(shift):
        fail(f"the two modes list different cells ({len(func)} and {len(shift)})")
    if not func:
        fail("no hold cells listed")

    chosen = []
    for cell in sorted(func):
        timed = [row for row in (func[cell], shift[cell]) if row["slack_ps"] not in ("none", "")]
        if not timed:
            row = dict(func[cell], slack_ps=float("nan"), launch_ps=float("nan"), capture_ps=float("nan"),
                       hold_cells_on_path=0, hold_delay_ps=float("nan"))
            row["class"] = "untimed"
            row["branch"] = ""
            chosen.append(row)
            continue
        try:
            row = min(timed, key=lambda row: float(row["slack_ps"]))
            for field in ("slack_ps", "launch_ps", "capture_ps"):
                row[field] = float(row[field])
            row["hold_cells_on_path"] = int(row["hold_cells_on_path"])
        except ValueError as error:
            fail(f"{cell}: unreadable row ({error})")
        row["class"] = kind(row)
        row["branch"] = branch(row)
        chosen.append(row)

    classes = collections.OrderedDict((name, []) for name in
                                      ("scan-step", "port-in", "to-macro", "from-macro", "to-port", "functional",
                                       "untimed"))
    for row in chosen:
        classes[row["class"]].append(row)

    print(f"Hold cells of {args.level}: {len(chosen)}, at FF, each by the worst hold path through it")
    print(f"{'class':12s} {'cells':>6s} {'share':>6s} {'launch ps':>10s} {'capture ps':>11s} "
          f"{'skew ps':>8s} {'slack ps':>9s} {'without':>8s} {'cells/path':>10s}  modes (func/shift)  branches")
    for name, rows in classes.items():
        if not rows:
            print(f"{name:12s} {0:6d}")
            continue
        if name == "untimed":
            print(f"{name:12s} {len(rows):6d} {100 * len(rows) / len(chosen):5.1f}%  "
                  + ", ".join(row["cell"] for row in rows[:6]) + (" ..." if len(rows) > 6 else ""))
            continue
        launch = statistics.mean(row["launch_ps"] for row in rows)
        capture = statistics.mean(row["capture_ps"] for row in rows)
        skew = statistics.mean(row["capture_ps"] - row["launch_ps"] for row in rows)
        slack = statistics.mean(row["slack_ps"] for row in rows)
        per_path = statistics.mean(row["hold_cells_on_path"] for row in rows)
        without = statistics.mean(row["slack_ps"] - float(row["hold_delay_ps"]) for row in rows)
        modes = collections.Counter(row["mode"] for row in rows)
        branches = collections.Counter(row["branch"] for row in rows)
        print(f"{name:12s} {len(rows):6d} {100 * len(rows) / len(chosen):5.1f}% {launch:10.1f} {capture:11.1f} "
              f"{skew:8.1f} {slack:9.1f} {without:8.1f} {per_path:10.1f}  {modes['func']}/{modes['shift']}  "
              + ", ".join(f"{key} {value}" for key, value in branches.most_common()))

    # Where the scan steps start and end, by the gates on either side
    steps = classes["scan-step"]
    if steps:
        pairs = collections.Counter((row["start_gate"], row["end_gate"]) for row in steps)
        print(f"\nScan steps by launch and capture gate (first 12 of {len(pairs)}):")
        for (start, end), count in pairs.most_common(12):
            rows = [row for row in steps if (row["start_gate"], row["end_gate"]) == (start, end)]
            skew = statistics.mean(row["capture_ps"] - row["launch_ps"] for row in rows)
            print(f"  {count:5d}  skew {skew:6.1f} ps  {start} -> {end}")

    if args.rows:
        with open(args.rows, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(chosen[0].keys()), delimiter="\t")
            writer.writeheader()
            writer.writerows(chosen)


if __name__ == "__main__":
    main()
