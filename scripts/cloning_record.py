#!/usr/bin/env python3
# ===========================================================================
# cloning_record.py : cloned loop registers, placed against signed off
# ===========================================================================

import argparse
import re
import statistics
from pathlib import Path

from tile_analysis import (CLONE_STEP, ROOT, Failure, add_tile_options, check_source, display, fact,
                           finish_sessions, main, need, number, paragraph, place_in_doc, rst_table, signed,
                           signed_off_database, signoff_run, start_session, tcl_list, tile_setup)

ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$")
TOLERANCE = 0.051


def read_record(path):
    lines = need(path, "the cloning step's record").read_text().splitlines()
    if not lines or not lines[0].startswith("register"):
        raise Failure(f"{path} has no header line")
    records = []
    for text in lines[1:]:
        match = ROW.match(text.strip())
        if not match:
            raise Failure(f"cannot read '{text}' in {path}")
        name, sinks, drivers, before, after = match.groups()
        records.append({"name": name, "sinks": int(sinks), "drivers": int(drivers),
                        "before": float(before), "after": float(after)})
    if not records:
        raise Failure(f"{path} lists no cloned register")
    return records


def clones(rows, label):
    found = {}
    for row in rows:
        if row[0] != "clone":
            continue
        if len(row) != 7:
            raise Failure(f"cannot read the {label} line '{' '.join(row)}'")
        name, drivers, sinks, sink_slack, output_slack, where = row[1:]
        found[name] = {"drivers": int(drivers), "sinks": int(sinks), "where": where,
                       "sink": None if sink_slack == "-" else number(sink_slack, f"{label} slack of {name}"),
                       "output": None if output_slack == "-" else number(output_slack, f"{label} slack of {name}")}
    return found


def clone_settings(path):
    config = need(path, "the tile's flow settings").read_text()
    shown = path.relative_to(ROOT) if path.is_relative_to(ROOT) else path
    settings = {}
    for name in ("TILE_CLONE_REGISTERS", "TILE_CLONE_FANOUT"):
        match = re.search(rf"^export\s+{name}\s*=\s*(.*)$", config, re.M)
        if not match:
            raise Failure(f"{shown} does not set {name}")
        settings[name] = match.group(1).strip()
    return settings


def run():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--record")
    parser.add_argument("--placed")
    parser.add_argument("--work")
    parser.add_argument("--doc")
    add_tile_options(parser)
    options = parser.parse_args()
    tile = tile_setup(options)

    work = Path(options.work or tile["checks"])
    work.mkdir(parents=True, exist_ok=True)
    record_path = Path(options.record or tile["reports"] / "base" / "clone_record.rpt")
    records = read_record(record_path)
    placed = need(options.placed or tile["results"] / "base" / "3_3_place_gp.odb", "the globally placed database")
    odb_key, odb = signed_off_database(tile["signoff_name"])
    signoff = signoff_run(odb_key, odb, tile["signoff_name"], tile["signoff_run"])
    check_source(options, signoff)
    names = tcl_list(record["name"] for record in records)

    # ---------------------------------------------------------------------------
    # Placed database with and without the copies, signed-off database at SS
    # ---------------------------------------------------------------------------
    again = work / "clone_again"
    again.mkdir(exist_ok=True)
    (again / "clone_record.rpt").unlink(missing_ok=True)
    sessions = [
        start_session("clone_before", work, placed, signoff["libraries"], "clones", sdc=tile["sdc"],
                      TILE_REGISTERS=names, TILE_UNDO_COPIES=record_path.resolve()),
        start_session("clone_again", work, placed, signoff["libraries"], "none", sdc=tile["sdc"],
                      TILE_UNDO_COPIES=record_path.resolve(), TILE_CLONE_STEP=CLONE_STEP,
                      REPORTS_DIR=again, **clone_settings(tile["config"])),
        start_session("clone_after", work, placed, signoff["libraries"], "clones", sdc=tile["sdc"],
                      TILE_REGISTERS=names),
        start_session("clone_signed_off", work, odb, signoff["libraries"], "clones", sdc=tile["sdc"],
                      spef=signoff["spef"], TILE_REGISTERS=names),
    ]
    facts = finish_sessions(sessions)
    before = clones(facts["clone_before"], "re-timed placed")
    after = clones(facts["clone_after"], "placed")
    final = clones(facts["clone_signed_off"], "signed-off")

    worst = number(fact(facts["clone_signed_off"], "worst"), "the signed-off worst slack")
    if abs(worst - signoff["setup_ps"]) > TOLERANCE:
        raise Failure(f"signed-off setup WNS here is {worst:.2f} ps, sign-off's own is {signoff['setup_ps']:.2f} ps")

    # The undone netlist is the one the cloning step saw if the step, run
    # on it again, writes the same record
    repeated = again / "clone_record.rpt"
    if not repeated.is_file() or repeated.read_text() != record_path.read_text():
        raise Failure(f"the cloning step on {placed.name} with its copies undone does not repeat {record_path.name}")
    copies = sum(record["drivers"] - 1 for record in records)
    undone = int(fact(facts["clone_before"], "undone"))
    if undone != copies:
        raise Failure(f"{undone} copies undone in the placed database, the record lists {copies}")

    # ---------------------------------------------------------------------------
    # Register by register
    # ---------------------------------------------------------------------------
    rows = []
    for record in records:
        name = record["name"]
        for label, found, drivers in (("placed", after, record["drivers"]), ("signed-off", final, record["drivers"]),
                                      ("re-timed placed", before, 1)):
            entry = found.get(name)
            if entry is None or entry["drivers"] != drivers or entry["sink"] is None:
                count = entry["drivers"] if entry else 0
                raise Failure(f"{name} has {count} of {drivers} drivers in the {label} database")
        if after[name]["sinks"] != record["sinks"] or before[name]["sinks"] != record["sinks"]:
            raise Failure(f"{name} has {after[name]['sinks']} sinks in the placed database, the record {record['sinks']}")
        if abs(after[name]["sink"] - record["after"]) > TOLERANCE:
            raise Failure(f"re-timing {placed.name} gives {after[name]['sink']:.2f} ps at the sinks of {name}, "
                          f"the record {record['after']:.1f} ps")
        rows.append({"name": name, "copies": record["drivers"] - 1, "sinks": record["sinks"],
                     "recorded": record["before"], "before": before[name]["sink"], "after": after[name]["sink"],
                     "final": final[name]["sink"],
                     "outputs": [before[name]["output"], after[name]["output"], final[name]["output"]]})

    table = rst_table(
        ["Register", "Copies", "Sinks", "Before, record", "Before, re-timed", "After", "Signed off"],
        [[display(row["name"]), str(row["copies"]), str(row["sinks"]), f"{row['recorded']:.1f}",
          f"{row['before']:.1f}", f"{row['after']:.1f}", f"{row['final']:.1f}"] for row in rows],
        right={1, 2, 3, 4, 5, 6})

    # Paths through sinks behind a buffer that also carries the chain
    hidden = [row for row in rows
              if any(output < sink - 0.1 for output, sink in zip(row["outputs"], (row["before"], row["after"], row["final"])))]
    outputs = rst_table(
        ["Register", "Before, re-timed", "After", "Signed off"],
        [[display(row["name"])] + [f"{value:.1f}" for value in row["outputs"]] for row in hidden],
        right={1, 2, 3})

    # ---------------------------------------------------------------------------
    # Summary
    # ---------------------------------------------------------------------------
    recorded_worse = [row for row in rows if row["after"] < row["recorded"]]
    retimed_worse = [row for row in rows if row["after"] < row["before"]]
    apart = [row for row in rows if abs(row["before"] - row["recorded"]) > 0.1]
    lowest = min(rows, key=lambda row: row["final"])

    def names_of(selected):
        return ", ".join(display(row["name"]) for row in selected) or "none"

    summary = rst_table(
        ["Figure", "Value"],
        [["registers cloned, copies added", f"{len(rows)}, {copies}"],
         ["mean gain at placement, record", f"{signed(statistics.mean(r['after'] - r['recorded'] for r in rows))} ps"],
         ["mean gain at placement, re-timed", f"{signed(statistics.mean(r['after'] - r['before'] for r in rows))} ps"],
         ["worse after cloning, record", f"{len(recorded_worse)} ({names_of(recorded_worse)})"],
         ["worse after cloning, re-timed", f"{len(retimed_worse)} ({names_of(retimed_worse)})"],
         ["record's before off by over 0.1 ps", f"{len(apart)}, by up to "
                                                f"{max((r['recorded'] - r['before'] for r in apart), default=0):.1f} ps"],
         ["mean change, placed to signed off", f"{signed(statistics.mean(r['final'] - r['after'] for r in rows))} ps"],
         ["worst at the sinks, signed off", f"{signed(lowest['final'])} ps ({display(lowest['name'])})"],
         ["setup WNS of the tile, signed off", f"{signed(worst)} ps"]],
        right=set())

    parts = [
        paragraph(f"The cloned registers are listed below with the worst setup slack at their sinks in ps. The "
                  f"table is generated by ``scripts/cloning_record.py`` from the record of the cloning step of run "
                  f"{options.run} (``{record_path.name}``), from ``{placed.name}`` of the same run re-timed with "
                  f"and without the copies, and from the signed-off database "
                  f"(``{Path(odb_key).parent.name}/{odb.name}``, commit {options.commit}) timed at SS with "
                  f"sign-off's SPEF."),
        table]
    if hidden:
        parts += [paragraph("The registers below also drive sinks behind a buffer that carries the scan chain, "
                            "which the cloning step does not count. Their worst slack over every path through the "
                            "register and its copies is given in ps."), outputs]
    else:
        parts += [paragraph("Every register's worst slack over all paths through its outputs is the one at its "
                            "sinks.")]
    parts += ["The figures of the table add up as below.", summary]
    text = "\n\n".join(parts)
    output = work / "tile_cloning.rst"
    output.write_text(text + "\n")
    if options.doc:
        place_in_doc(options.doc, "cloning_record.py", text)
    print(summary)
    print(f"cloning-record: {len(rows)} registers, table in {output}")


if __name__ == "__main__":
    main("cloning-record", run)
