#!/usr/bin/env python3
# ===========================================================================
# grade_probe.py : signed-off slack gap at the 833 ps grade
# ===========================================================================

import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SESSION = ROOT / "scripts" / "probes" / "grade_probe.tcl"
sys.path.insert(0, str(ROOT / "scripts"))
from loop_stages import STAGES  # noqa: E402

TOLERANCE = 0.1
GRADES = (889, 833)
LEVELS = {
    "tile": {"run": "ddc_tile_spares", "sdc": "ddc_tile"},
    "top": {"run": "lagoon_ddc_rec_stall", "sdc": "lagoon_ddc"},
}
TILE_GROUPS = [stage for stage, _ in STAGES] + ["input ports to registers", "registers to output ports",
                                                "inputs to outputs", "clock-gate enables", "other registers"]
TOP_GROUPS = ["pixel inputs", "rec_* ports", "AHB (hclk) side", "clk/hclk crossings", "scan_in to tile",
              "scan_out", "into tile pins", "out of tile pins", "coef_* tile pins", "SRAM pins",
              "bridge read data", "reset and other ports", "other top registers"]


class Failure(Exception):
    pass


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def signoff_inputs(build, level, corner, spef_override):
    folder = build / "signoff" / LEVELS[level]["run"]
    script = folder / "timing" / "func" / corner / "sta.tcl"
    if not script.is_file():
        raise Failure(f"sign-off's {corner} timing script is missing ({script})")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", script.read_text(), re.M)
    if not match:
        raise Failure(f"cannot read the library list of {script}")
    libraries = re.findall(r'"([^"]+)"', match.group(1))
    inputs = {
        "odb": folder / "layout" / "final.odb",
        "spef": Path(spef_override.get(f"{level}:{corner}", folder / "parasitics" / f"{corner}.spef")),
        "libraries": [Path(path) for path in libraries],
        "report": folder / "report.json",
    }
    for key in ("odb", "spef", "report"):
        if not inputs[key].is_file():
            raise Failure(f"the {level} {key} is missing ({inputs[key]})")
    for library in inputs["libraries"]:
        if not library.is_file():
            raise Failure(f"a {corner} library of the {level} is missing ({library})")
    return inputs


def constraints(level, grade):
    name = LEVELS[level]["sdc"] + ("" if grade == 889 else "_1200") + ".sdc"
    path = ROOT / "constraints" / name
    if not path.is_file():
        raise Failure(f"the SDC {path} is missing")
    text = path.read_text()
    if not re.search(rf"^\s*set (clk_)?period\s+{grade}\s*$", text, re.M):
        raise Failure(f"{path} does not set the compute period to {grade} ps")
    return path


# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------
def session(work, level, corner, grade, inputs, sdc):
    label = f"{level}_{corner}_{grade}"
    out = work / f"{label}.tsv"
    log = work / f"{label}.log"
    out.unlink(missing_ok=True)
    env = {
        "ODB": str(inputs["odb"]),
        "LIBS": " ".join(str(path) for path in inputs["libraries"]),
        "SPEF": str(inputs["spef"]),
        "SDC": str(sdc),
        "MODE": "func",
        "CORNER": corner,
        "OUT": str(out),
    }
    if level == "tile":
        env["STAGES"] = " ".join("{" + item + "}" for stage, pattern in STAGES for item in (stage, pattern))
    import os
    full = dict(os.environ)
    full.update(env)
    with open(log, "w") as stream:
        try:
            code = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(SESSION)],
                                  env=full, stdout=stream, stderr=subprocess.STDOUT, timeout=1200).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"the {label} session timed out, see {log}")
    facts = out.read_text().splitlines() if out.is_file() else []
    if code != 0 or not facts or facts[-1] != "complete":
        reason = re.findall(r"^(?:grade-probe: FAIL, .*|Error: .*)$", log.read_text(), re.M)
        raise Failure(f"the {label} session failed ({'; '.join(reason) or f'exit {code}'}), see {log}")
    lost = len(re.findall(r"STA-1648", log.read_text()))
    return label, parse_facts(facts, lost), Path(str(out) + ".paths")


def parse_facts(lines, lost):
    facts = {"worst": {}, "tns": {}, "insertion": {}, "period": {}, "ends": [], "spef_misses": lost}
    for line in lines:
        row = line.split("\t")
        if row[0] in ("worst", "tns", "insertion", "period"):
            facts[row[0]][row[1]] = float(row[2])
        elif row[0] == "end":
            side, query, slack, end, start, first, launch, capture = row[1:]
            facts["ends"].append({"side": side, "query": query, "slack": float(slack), "end": end,
                                  "start": start, "first": first, "launch": launch, "capture": capture})
    return facts


# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------
def is_port(name):
    return "/" not in name or name.count("/") == 0


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def tile_group(row, stages):
    end_port = "/" not in row["end"]
    if row["query"] == "port":
        return "inputs to outputs" if end_port else "input ports to registers"
    if end_port:
        return "registers to output ports"
    if re.search(r"/(ENA|SE)$", row["end"]) and "gate" in row["end"]:
        return "clock-gate enables"
    if row["end"].endswith("/D"):
        for stage, pattern in stages:
            if pattern.search(instance(row["end"])):
                return stage
    return "other registers"


def top_group(row):
    start, end, first = row["start"], row["end"], row["first"]
    start_port = row["query"] == "port"
    end_port = "/" not in end
    tile_out = start if re.match(r"^u_tile_\d+/", start) and not start.endswith("/clk") else first
    if "access_address" in start and "response_read_data" in end:
        return "bridge read data"
    if row["launch"] != row["capture"] and {row["launch"], row["capture"]} <= {"clk", "hclk"}:
        return "clk/hclk crossings"
    if start_port and start.startswith("scan_in") and end.startswith("u_tile_"):
        return "scan_in to tile"
    if end_port and end.startswith("scan_out"):
        return "scan_out"
    if start_port and start.startswith("pix_"):
        return "pixel inputs"
    if (start_port and start.startswith("rec_")) or (end_port and end.startswith("rec_")):
        return "rec_* ports"
    if (start_port and start.startswith("h")) or (end_port and end.startswith("h")) or row["capture"] == "hclk":
        return "AHB (hclk) side"
    if re.match(r"^u_tile_\d+/coef_", tile_out or "") or re.match(r"^u_tile_\d+/coef_", end):
        return "coef_* tile pins"
    if "u_macro/" in start or "u_macro/" in end:
        return "SRAM pins"
    if re.match(r"^u_tile_\d+/", end):
        return "into tile pins"
    if re.match(r"^u_tile_\d+/", start):
        return "out of tile pins"
    if start_port or end_port:
        return "reset and other ports"
    return "other top registers"


def groups(facts, level):
    stages = [(stage, re.compile(pattern)) for stage, pattern in STAGES]
    found = {}
    covered = {}
    for row in facts["ends"]:
        # Register starts come from the overall pass, because a -from pin
        # filter overrides the crossings' set_max_delay from clocks
        if row["side"] != "max" or row["query"] == "clock" or (row["query"] == "all" and "/" not in row["start"]):
            continue
        if row["query"] == "all":
            row = dict(row, query="clock")
        name = tile_group(row, stages) if level == "tile" else top_group(row)
        entry = found.setdefault(name, {})
        entry[row["end"]] = min(entry.get(row["end"], 1e9), row["slack"])
        covered[row["end"]] = min(covered.get(row["end"], 1e9), row["slack"])

    # Every endpoint keeps its overall worst slack in some group
    missing = []
    for row in facts["ends"]:
        if row["side"] == "max" and row["query"] == "all":
            if covered.get(row["end"], 1e9) > row["slack"] + 0.001:
                missing.append(f"{row['end']} ({row['slack']:.3f} ps from {row['start']})")
    if missing:
        raise Failure(f"{len(missing)} {level} endpoints lost their worst slack in the groups, "
                      f"e.g. {missing[0]}")

    table = {}
    for name, ends in found.items():
        slacks = list(ends.values())
        failing = [slack for slack in slacks if slack < 0]
        table[name] = {"worst": min(slacks), "failing": len(failing), "tns": sum(failing), "ends": len(slacks)}
    return table


def overall(facts):
    slacks = {}
    holds = {}
    for row in facts["ends"]:
        if row["query"] != "all":
            continue
        target = slacks if row["side"] == "max" else holds
        target[row["end"]] = min(target.get(row["end"], 1e9), row["slack"])
    failing = [slack for slack in slacks.values() if slack < 0]
    return {"worst": facts["worst"]["max"], "failing": len(failing), "tns": sum(failing), "ends": len(slacks),
            "hold_worst": facts["worst"]["min"], "hold_failing": sum(1 for slack in holds.values() if slack < 0)}


# ---------------------------------------------------------------------------
# Path reports
# ---------------------------------------------------------------------------
LINE = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])?\s*(\S+)(?:\s+\((.*)\))?\s*$")


def read_paths(path):
    sections = []
    label = None
    text = []
    for line in path.read_text().splitlines():
        if line.startswith("@@ "):
            if label:
                sections.append((label, "\n".join(text)))
            label = line[3:]
            text = []
        else:
            text.append(line)
    if label:
        sections.append((label, "\n".join(text)))
    return [dict(path_facts(body), label=label, text=body) for label, body in sections]


def path_facts(text):
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    slack = re.search(r"^\s*(-?[0-9.]+)\s+slack", text, re.M)
    arrival = re.search(r"^\s+(-?[0-9.]+)\s+data arrival time", text, re.M)
    if not (start and end and slack and arrival):
        raise Failure("cannot read a path report:\n" + text[:400])
    launch_part, capture_part = text.split("data arrival time", 1)
    edges = re.findall(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)", text, re.M)
    launch_edge = float(edges[0][1]) if edges else 0.0
    capture_edge = float(edges[1][1]) if len(edges) > 1 else None

    # Launch latency is the arrival at the startpoint's clock pin, the data
    # path begins at the first line of the start instance after it
    stages = []
    launch = None
    previous = None
    in_data = False
    for line in launch_part.splitlines():
        match = LINE.match(line)
        if not match:
            if "input external delay" in line:
                in_data = True
            continue
        delay, time, _, pin, master = match.groups()
        delay, time = float(delay), float(time)
        owner = instance(pin)
        if not in_data and (owner == start.group(1) or pin == start.group(1)):
            launch = time - launch_edge
            in_data = True
            previous = (pin, owner, master)
            continue
        if in_data:
            if previous and owner and owner == previous[1]:
                stages.append(("cell", owner, master or "", delay))
            else:
                stages.append(("wire", f"{previous[0] if previous else '?'} -> {pin}", "", delay))
            previous = (pin, owner, master)
    capture = None
    crpr = 0.0
    last_time = None
    for line in capture_part.splitlines():
        match = LINE.match(line)
        if match and capture_edge is not None:
            last_time = float(match.group(2))
        elif "clock reconvergence pessimism" in line:
            crpr = float(line.split()[0])
        if ("clock uncertainty" in line or "library setup" in line or "output external" in line) and capture is None:
            if last_time is not None:
                capture = last_time - capture_edge
    return {"start": start.group(1), "end": end.group(1), "slack": float(slack.group(1)),
            "arrival": float(arrival.group(1)), "launch": launch, "capture": capture, "crpr": crpr,
            "stages": stages}


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("-" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                             for index, (cell, width) in enumerate(zip(headers, widths))), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def number(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def group_rows(names, before, after):
    rows = []
    for name in names:
        old = before.get(name)
        new = after.get(name)
        if not old and not new:
            rows.append([name, "-", "-", "0", "0.0", "0"])
            continue
        rows.append([name, number(old["worst"]), number(new["worst"]), str(new["failing"]), number(new["tns"]),
                     str(new["ends"])])
    return rows


def path_line(entry):
    cells = sorted((stage for stage in entry["stages"] if stage[0] == "cell"), key=lambda stage: -stage[3])[:3]
    return cells


def main():
    parser = argparse.ArgumentParser(fromfile_prefix_chars="@")
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--work", default=str(ROOT / "build" / "probe_1200"))
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL:CORNER=PATH",
                        help="read another SPEF for one level and corner")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    build = Path(options.build)
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    overrides = dict(item.split("=", 1) for item in options.spef)
    jobs = max(1, min(options.jobs, 4))

    plan = []
    for grade in GRADES:
        for level in LEVELS:
            for corner in ("SS", "FF"):
                plan.append((level, corner, grade, signoff_inputs(build, level, corner, overrides),
                             constraints(level, grade)))

    results = {}
    paths = {}
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(session, work, *item) for item in plan]
        for future in futures:
            label, facts, detail = future.result()
            results[label] = facts
            paths[label] = detail

    # ---------------------------------------------------------------------------
    # Sign-off reproduced at 889 ps
    # ---------------------------------------------------------------------------
    checks = []
    problems = []
    for level in LEVELS:
        figures = json.loads(signoff_inputs(build, level, "SS", overrides)["report"].read_text())["figures"]
        for corner, side, key in (("SS", "max", "setup_slack_func_SS_ns"), ("FF", "min", "hold_slack_func_FF_ns")):
            ours = results[f"{level}_{corner}_889"]["worst"][side]
            theirs = 1000.0 * figures[key]
            misses = results[f"{level}_{corner}_889"]["spef_misses"]
            checks.append([level, f"{corner} {'setup' if side == 'max' else 'hold'}", f"{theirs:.3f}", f"{ours:.3f}",
                           f"{ours - theirs:+.3f}", str(misses)])
            if abs(ours - theirs) > TOLERANCE:
                problems.append(f"{level} {corner} {side} WNS is {ours:.3f} ps here and {theirs:.3f} ps in sign-off"
                                + (f" ({misses} SPEF lookups failed)" if misses else ""))
        clock = f"clock_arrival_clk_func_SS_ns"
        theirs = 1000.0 * figures[clock]
        ours = results[f"{level}_SS_889"]["insertion"]["clk"]
        checks.append([level, "SS mean clk insertion", f"{theirs:.3f}", f"{ours:.3f}", f"{ours - theirs:+.3f}", "-"])

    text = []
    text.append("Sign-off reproduced at 889 ps (ps)")
    text.append(table(["Level", "Figure", "Sign-off", "Probe", "Difference", "SPEF misses"], checks))

    # ---------------------------------------------------------------------------
    # Summary and groups
    # ---------------------------------------------------------------------------
    summary = []
    for level in LEVELS:
        for grade in GRADES:
            setup = overall(results[f"{level}_SS_{grade}"])
            hold = overall(results[f"{level}_FF_{grade}"])
            summary.append([level, str(grade), number(setup["worst"]), str(setup["failing"]), number(setup["tns"]),
                            number(hold["hold_worst"]), str(hold["hold_failing"])])
    text.append("\nSetup at SS and hold at FF, func mode (ps)")
    text.append(table(["Level", "Period", "Setup WNS", "Failing", "TNS", "Hold WNS (FF)", "Hold failing"], summary))

    for level, names in (("tile", TILE_GROUPS), ("top", TOP_GROUPS)):
        before = groups(results[f"{level}_SS_889"], level)
        after = groups(results[f"{level}_SS_833"], level)
        unknown = sorted((set(before) | set(after)) - set(names))
        text.append(f"\n{level.capitalize()} setup groups at SS (ps); failing, TNS and endpoints at 833 ps")
        text.append(table(["Group", "WNS 889", "WNS 833", "Failing", "TNS", "Endpoints"],
                          group_rows(names + unknown, before, after)))

    # ---------------------------------------------------------------------------
    # Worst paths at 833 ps
    # ---------------------------------------------------------------------------
    tile_paths = read_paths(paths["tile_SS_833"])
    rows = []
    for entry in tile_paths:
        if not entry["label"].startswith("stage "):
            continue
        cells = ", ".join(f"{name} {master} {delay:.1f}" for _, name, master, delay in path_line(entry))
        rows.append([entry["label"].split()[1], entry["start"], entry["end"], number(entry["slack"]),
                     number(entry["arrival"]), number(entry["launch"]), number(entry["capture"]),
                     number(entry["crpr"]), cells])
    text.append("\nTile worst path of each stage at 833 ps, SS (ps)")
    text.append(table(["Stage", "Startpoint", "Endpoint", "Slack", "Arrival", "Launch", "Capture", "CRPR",
                       "Largest cell delays"], rows))

    top_paths = [entry for entry in read_paths(paths["top_SS_833"]) if entry["label"].startswith("worst ")]
    rows = []
    for entry in top_paths:
        longest = sorted(entry["stages"], key=lambda stage: -stage[3])[:3]
        stages = ", ".join(f"{kind} {name} {delay:.1f}" for kind, name, _, delay in longest)
        rows.append([entry["label"].split()[1], entry["start"], entry["end"], number(entry["slack"]),
                     number(entry["arrival"]), number(entry["launch"]), number(entry["capture"]),
                     number(entry["crpr"]), stages])
    text.append("\nTop worst 10 endpoints at 833 ps, SS (ps)")
    text.append(table(["Rank", "Startpoint", "Endpoint", "Slack", "Arrival", "Launch", "Capture", "CRPR",
                       "Longest stages"], rows))

    insertion = results["top_SS_833"]["insertion"]["clk"]
    worst = top_paths[0]
    cost = None
    if worst["launch"] is not None and worst["capture"] is not None:
        cost = worst["launch"] * 0.05 / 1.05 + worst["capture"] * 0.05 / 0.95 - worst["crpr"]
    text.append(f"\nTop mean clk insertion at the registers, SS: {insertion:.1f} ps; 10% of it is "
                f"{0.1 * insertion:.1f} ps. On the worst path the 5% late and early derates add "
                f"{number(cost)} ps after the CRPR credit of {worst['crpr']:.1f} ps.")

    text.append("\nPath reports at 833 ps")
    for label in ("tile_SS_833", "top_SS_833"):
        text.append(f"\n== {label}\n" + paths[label].read_text())

    report = "\n".join(text) + "\n"
    (work / "probe.txt").write_text(report)
    print("\n".join(text[:2 + 2 + 4 + 4 + 3]))
    if problems:
        for problem in problems:
            print(f"grade-probe: FAIL, {problem}")
        print(f"grade-probe: tables written to {work / 'probe.txt'}, but sign-off is not reproduced")
        return 1
    print(f"grade-probe: sign-off reproduced within {TOLERANCE} ps; report in {work / 'probe.txt'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"grade-probe: FAIL, {error}")
        sys.exit(1)
