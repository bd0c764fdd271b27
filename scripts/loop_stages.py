#!/usr/bin/env python3
# ===========================================================================
# loop_stages.py : coefficient loop slack and clock skew by stage
# ===========================================================================

import argparse
import re
from pathlib import Path

from tile_analysis import (Failure, add_tile_options, check_source, display, fact, finish_sessions, main, need,
                           number, paragraph, place_in_doc, rst_table, signed, signed_off_database, signoff_run,
                           start_session, tcl_list, tile_setup)

# Registers of each stage as the RTL names them: the stage's data and the
# fields that travel with it. Copies of u1_error match through their
# prefix. The valid bits are left out, because they are clocked ahead of
# the clock gates and reset from rst_n, whose port paths are not the loop's.
STAGES = [
    ("K",  r"^u_kernel\.gen_set\[\d+\]\.gen_beat\[\d+\]\.gen_slot\[\d+\]\.gen_tap\.value\["),
    ("F1", r"^u_filter\.f1_(rows|meas)\["),
    ("F2", r"^u_filter\.f2_rows\["),
    ("F3", r"^u_filter\.residual\["),
    ("U1", r"^u_lms\.u1_(error\[|pixel\[|set\$|step\[)"),
    ("U2", r"^u_lms\.u2_(rows\[|set\$|step\[)"),
    ("U3", r"^u_lms\.update_(delta\[|set\$|shift\[)"),
]
TOLERANCE = 0.051
FLOW_ROW = re.compile(r"^(K|F1|F2|F3|U1|U2|U3)\s+(\d+)\s+(-?[0-9.]+)\s+(\S+)$")


def flow_report(path):
    """Stage rows of the flow's own report, which the run record quotes."""
    found = {}
    for text in need(path, "the flow's report of the final database").read_text().splitlines():
        match = FLOW_ROW.match(text.strip())
        if match:
            found[match.group(1)] = (int(match.group(2)), float(match.group(3)), match.group(4))
    missing = [stage for stage, _ in STAGES if stage not in found]
    if missing:
        raise Failure(f"{path} has no row for {', '.join(missing)}")
    return found


def stages(rows, label):
    found = {}
    for row in rows:
        if row[0] != "stage":
            continue
        if len(row) != 9:
            raise Failure(f"cannot read the {label} line '{' '.join(row)}'")
        stage, count, end, slack, start, launch, capture, crpr = row[1:]
        if int(count) == 0:
            raise Failure(f"stage {stage} has no register in the {label} database")
        found[stage] = {"count": int(count), "end": end, "start": start,
                        "slack": number(slack, f"{label} slack of {stage}"),
                        "launch": None if launch == "-" else number(launch, f"{label} launch latency of {stage}"),
                        "capture": number(capture, f"{label} capture latency of {stage}"),
                        "crpr": number(crpr, f"{label} CRPR of {stage}")}
    missing = [stage for stage, _ in STAGES if stage not in found]
    if missing:
        raise Failure(f"the {label} timing session gave no figures for {', '.join(missing)}")
    return found


def signoff_slacks(path):
    """Setup slack of every D pin in sign-off's own func SS run, in ps."""
    found = {}
    for text in path.read_text().splitlines():
        if text.startswith("slack\tmax\tsetup\t"):
            fields = text.split("\t")
            if fields[5].endswith("/D"):
                pin = fields[5][:-2]
                found[pin] = min(found.get(pin, 1e9), 1000.0 * float(fields[4]))
    if not found:
        raise Failure(f"{path} holds no setup slack")
    return found


def run():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--placed")
    parser.add_argument("--report")
    parser.add_argument("--work")
    parser.add_argument("--stage", action="append", metavar="NAME=REGEX",
                        help="replace a stage's register pattern")
    parser.add_argument("--doc")
    add_tile_options(parser)
    options = parser.parse_args()
    tile = tile_setup(options)
    report = Path(options.report or tile["reports"] / "base" / "tile_report_eco_6_final.rpt")

    patterns = dict(STAGES)
    for item in options.stage or []:
        stage, _, pattern = item.partition("=")
        if stage not in patterns:
            raise Failure(f"no stage {stage}")
        patterns[stage] = pattern

    work = Path(options.work or tile["checks"])
    work.mkdir(parents=True, exist_ok=True)
    flow = flow_report(report)
    placed = need(options.placed or tile["results"] / "base" / "3_place.odb", "the placed database")
    odb_key, odb = signed_off_database(tile["signoff_name"])
    signoff = signoff_run(odb_key, odb, tile["signoff_name"], tile["signoff_run"])
    check_source(options, signoff)
    pairs = tcl_list(item for stage, _ in STAGES for item in (stage, patterns[stage]))

    # ---------------------------------------------------------------------------
    # Signed-off database at SS, placed database on ideal clocks
    # ---------------------------------------------------------------------------
    sessions = [
        start_session("stages_signed_off", work, odb, signoff["libraries"], "stages", sdc=tile["sdc"],
                      spef=signoff["spef"], TILE_STAGES=pairs),
        start_session("stages_placed", work, placed, signoff["libraries"], "stages", sdc=tile["sdc"],
                      TILE_STAGES=pairs),
    ]
    facts = finish_sessions(sessions)
    final = stages(facts["stages_signed_off"], "signed-off")
    early = stages(facts["stages_placed"], "placed")
    if fact(facts["stages_placed"], "clocks") != "ideal" or fact(facts["stages_signed_off"], "clocks") != "propagated":
        raise Failure("the placed database has a clock tree or the signed-off one has none")

    worst = number(fact(facts["stages_signed_off"], "worst"), "the signed-off worst slack")
    if abs(worst - signoff["setup_ps"]) > TOLERANCE:
        raise Failure(f"signed-off setup WNS here is {worst:.2f} ps, sign-off's own is {signoff['setup_ps']:.2f} ps")

    # Each stage's worst slack must be the one sign-off found at the same pins
    slacks = signoff_slacks(signoff["facts"])
    for stage, _ in STAGES:
        pattern = re.compile(patterns[stage])
        ours = [slack for pin, slack in slacks.items() if pattern.search(pin)]
        if len(ours) != final[stage]["count"]:
            raise Failure(f"sign-off times {len(ours)} D pins of {stage}, this session {final[stage]['count']}")
        if abs(min(ours) - final[stage]["slack"]) > TOLERANCE:
            raise Failure(f"{stage} has {final[stage]['slack']:.2f} ps here and {min(ours):.2f} ps in sign-off's run")

    # ---------------------------------------------------------------------------
    # Table
    # ---------------------------------------------------------------------------
    rows = []
    for stage, _ in STAGES:
        entry = final[stage]
        if entry["launch"] is None:
            launch, cost = "port", "-"
        else:
            launch = f"{entry['launch']:.1f}"
            cost = signed(entry["launch"] - entry["capture"] - entry["crpr"])
        rows.append([stage, str(entry["count"]), signed(early[stage]["slack"]), signed(flow[stage][1]),
                     signed(entry["slack"]), display(entry["end"]), display(entry["start"]),
                     launch, f"{entry['capture']:.1f}", f"{entry['crpr']:.1f}", cost])
    table = rst_table(
        ["Stage", "Registers", "Placed", "Run record", "Signed off", "Worst endpoint, signed off", "Launched by",
         "Launch", "Capture", "CRPR", "Lost"],
        rows, right={1, 2, 3, 4, 7, 8, 9, 10})

    changed = [stage for stage, _ in STAGES if abs(flow[stage][1] - final[stage]["slack"]) > 0.1
               or display(flow[stage][2]) != display(final[stage]["end"])]
    placed_ends = rst_table(
        ["Stage", "Worst endpoint, placed", "Launched by"],
        [[stage, display(early[stage]["end"]), display(early[stage]["start"])] for stage, _ in STAGES],
        right=set())

    text = "\n\n".join([
        paragraph(f"The worst setup slack of each stage is listed below in ps. The table is generated by "
                  f"``scripts/loop_stages.py`` from the signed-off database of run {options.run} "
                  f"(``{Path(odb_key).parent.name}/{odb.name}``, commit {options.commit}) timed at SS with "
                  f"sign-off's SPEF, and from ``{placed.name}`` of the same run timed at SS on placement estimates "
                  f"with ideal clocks. The run record column is the flow's own report of the final database "
                  f"(``{report.name}``), which the run record quotes."),
        table,
        "The worst endpoints in the placed database are listed below.",
        placed_ends])
    output = work / "tile_loop_stages.rst"
    output.write_text(text + "\n")
    if options.doc:
        place_in_doc(options.doc, "loop_stages.py", text)
    print(table)
    print(f"loop-stages: record {'matches at every stage' if not changed else 'differs at ' + ', '.join(changed)}; "
          f"table in {output}")


if __name__ == "__main__":
    main("loop-stages", run)
