#!/usr/bin/env python3
# ===========================================================================
# grade_compare.py : figures of two speed grades, level by level
# ===========================================================================

import argparse
import json
import re
import subprocess
from pathlib import Path

from loop_stages import STAGES, signoff_slacks
from tile_analysis import ROOT, Failure, check_run, digest, main, paragraph, place_in_doc, rst_table

CORNER_ORDER = ["SS", "TT", "FF"]
SLACK_FIGURE = re.compile(r"^(setup|hold)_slack_([A-Za-z0-9]+)_([A-Za-z0-9]+)_ns$")
PERIOD_FIGURE = re.compile(r"^period_(\w+)_ns$")
FORMATS = {"ps": "+.1f", "count": ",", "pct": ".1f", "pct3": ".3f", "um2": ".1f", "mw": ".3f", "mv": ".2f",
           "ps_plain": ".1f"}


# ---------------------------------------------------------------------------
# One level of one grade
# ---------------------------------------------------------------------------
class Level:
    def __init__(self, run, level, odb):
        self.run = Path(run)
        self.level = level
        self.problems = []
        self.rows = {}
        self.report = self.run / "report.json"
        self.data = {}
        self.figures = {}
        if not self.report.is_file():
            self.problem(f"{self.report} is missing")
            return
        try:
            self.data = json.loads(self.report.read_text())
        except ValueError as error:
            self.problem(f"cannot read {self.report} ({error})")
            return
        self.figures = self.data.get("figures")
        if not isinstance(self.figures, dict):
            self.problem(f"{self.report} has no figures")
            self.figures = {}
        if self.data.get("top") != level:
            self.problem(f"{self.report} signs off {self.data.get('top')}, not {level}")
        self.clock_names = sorted(match.group(1) for match in map(PERIOD_FIGURE.match, self.figures) if match)
        if not self.clock_names:
            self.problem(f"{self.report} has no period_CLOCK_ns figure")

        self.verdict()
        self.slacks()
        if level == "ddc_tile":
            self.stages()
        self.size(odb)
        self.power()
        self.clocks()

    @property
    def name(self):
        return self.data.get("name") or self.run.name

    def problem(self, text):
        self.problems.append(f"{self.level} ({self.run.name}): {text}")

    def add(self, key, label, source, value, kind):
        self.rows[key] = (label, source, value, kind)

    def figure(self, key, label, kind, scale=1.0):
        value = self.figures.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            self.problem(f"{self.report} has no figure {key}")
            return None
        self.add(key, label, f"report.json {key}", value if scale == 1.0 else value * scale, kind)
        return value

    # -----------------------------------------------------------------------
    # Verdict and slack at every mode and corner sign-off timed
    # -----------------------------------------------------------------------
    def verdict(self):
        verdict = self.data.get("verdict")
        if verdict is None:
            self.problem(f"{self.report} has no verdict")
        else:
            self.add("verdict", "Sign-off verdict", "report.json verdict", str(verdict), "text")
        not_run = self.data.get("not_run")
        if not isinstance(not_run, list):
            self.problem(f"{self.report} has no not_run list")
        else:
            self.add("not_run", "Checks not run", "report.json not_run", ", ".join(not_run) or "none", "text")

    def slacks(self):
        timed = set()
        folders = self.run / "timing"
        if folders.is_dir():
            timed = {(corner.parent.name, corner.name) for corner in folders.glob("*/*") if corner.is_dir()}
        for key in self.figures:
            match = SLACK_FIGURE.match(key)
            if match and (match.group(2), match.group(3)) not in timed:
                self.problem(f"{key} has no folder timing/{match.group(2)}/{match.group(3)}")
        if not timed:
            self.problem(f"{folders} holds no mode and corner")

        for clock in self.clock_names:
            self.figure(f"period_{clock}_ns", f"Period, {clock}", "ps_plain", 1000.0)
        for check in ("setup", "hold"):
            for mode, corner in sorted(timed, key=order):
                self.figure(f"{check}_slack_{mode}_{corner}_ns", f"{check.capitalize()} slack, {mode} {corner}", "ps",
                            1000.0)

    # -----------------------------------------------------------------------
    # Loop stages, from sign-off's own func SS timing
    # -----------------------------------------------------------------------
    def stages(self):
        path = self.run / "timing" / "func" / "SS" / "sta.tsv"
        if not path.is_file():
            self.problem(f"{path} is missing")
            return
        try:
            slacks = signoff_slacks(path)
        except (ValueError, IndexError) as error:
            self.problem(f"{path} has a setup slack line that cannot be read ({error})")
            return
        except Failure as failure:
            self.problem(str(failure))
            return
        for stage, pattern in STAGES:
            pattern = re.compile(pattern)
            found = [slack for pin, slack in slacks.items() if pattern.search(pin)]
            if not found:
                self.problem(f"{path} times no D pin of stage {stage}")
                continue
            self.add(f"stage_{stage}", f"Setup slack, stage {stage}", "timing/func/SS/sta.tsv", min(found), "ps")

    # -----------------------------------------------------------------------
    # Cells, from sign-off's figures and the signed-off database
    # -----------------------------------------------------------------------
    def size(self, option):
        placed = self.figure("placed_cells", "Standard cells", "count")
        odb = self.database(option)
        counts = cell_counts(odb, self.problem) if odb else None
        if counts:
            if placed is not None and counts["cells"] != placed:
                self.problem(f"{odb} holds {counts['cells']} standard cells, sign-off placed {placed}")
            source = f"{odb.parent.name}/{odb.name}"
            self.add("slvt", "SLVT share (%)", source, 100.0 * counts["slvt"] / counts["cells"], "pct")
            self.add("hold", "Hold buffers", source, counts["hold"], "count")
        self.figure("cell_area_um2", "Cell area (um2)", "um2")
        self.figure("utilisation_pct", "Utilization (%)", "pct")

    def database(self, option):
        """The final database whose layout sign-off checked: its GDS is an input too."""
        inputs = self.data.get("inputs")
        if not isinstance(inputs, dict):
            self.problem(f"{self.report} lists no inputs")
            return None
        keys = [key for key in inputs if key.endswith("/6_final.odb") and f"/results/asap7/{self.level}/" in key
                and key[:-len("odb")] + "gds" in inputs]
        if len(keys) != 1:
            self.problem(f"{self.report} reads {len(keys)} final databases of {self.level} with their GDS, not one")
            return None
        key = keys[0]
        path = Path(option) if option else self.run.parent.parent / key.removeprefix("build/")
        if not path.is_file():
            self.problem(f"the signed-off database is missing ({path})")
            return None
        if digest(path) != inputs[key]:
            self.problem(f"{path} is not the {key} that sign-off read")
            return None
        return path

    # -----------------------------------------------------------------------
    # Power, supply drop and clocks
    # -----------------------------------------------------------------------
    def power(self):
        items = {item.get("name"): item.get("text", "")
                 for item in self.data.get("checks", {}).get("power", {}).get("items", [])}
        total = items.get("total", "")
        if "test=workload" not in total or "corner TT" not in total:
            self.problem(f"{self.report} does not give power on the workload at TT (checks/power total: '{total}')")
        self.figure("power_mw", "Power, workload at TT (mW)", "mw")
        self.figure("ir_drop_pct", "IR drop (%)", "pct3")
        self.figure("ir_drop_mv", "IR drop (mV)", "mv")

    def clocks(self):
        corners = sorted({corner.name for corner in (self.run / "timing" / "func").glob("*") if corner.is_dir()},
                         key=lambda corner: order(("func", corner)))
        for clock in self.clock_names:
            for corner in corners:
                self.figure(f"clock_arrival_{clock}_func_{corner}_ns", f"Clock insertion, {clock} {corner}",
                            "ps_plain", 1000.0)
        self.figure("clock_skew_ns", "Clock skew", "ps_plain", 1000.0)
        self.figure("port_skew_ns", "Port skew", "ps_plain", 1000.0)


def order(pair):
    mode, corner = pair
    return (mode != "func", mode, CORNER_ORDER.index(corner) if corner in CORNER_ORDER else 9, corner)


def cell_counts(odb, problem):
    command = ["openroad", "-python", "-no_splash", "-threads", "1", str(ROOT / "scripts" / "grade_cells.py"), str(odb)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        problem(f"counting the cells of {odb} timed out")
        return None
    counts = {}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if len(fields) == 2 and fields[0] in ("cells", "slvt", "hold") and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
    if result.returncode != 0 or len(counts) != 3 or counts["cells"] == 0:
        problem(f"cannot count the cells of {odb} (exit {result.returncode}, read {sorted(counts)})")
        return None
    return counts


# ---------------------------------------------------------------------------
# Table of one level
# ---------------------------------------------------------------------------
def show(value, kind):
    return value if kind == "text" else format(value, FORMATS[kind])


def compare(before, after):
    problems = []
    for key in list(before.rows) + [key for key in after.rows if key not in before.rows]:
        if key not in before.rows or key not in after.rows:
            missing = before if key not in before.rows else after
            label = (after if missing is before else before).rows[key][0]
            problems.append(f"{missing.level} ({missing.run.name}) has no figure for '{label}'")
    if problems:
        return None, problems

    rows = []
    for key, (label, source, value, kind) in before.rows.items():
        _, after_source, new, _ = after.rows[key]
        if source != after_source and kind != "text" and not source.endswith(".odb"):
            problems.append(f"'{label}' comes from {source} before and {after_source} after")
        if kind == "text":
            change = "same" if value == new else "changed"
        else:
            change = format(new - value, "+" + FORMATS[kind].lstrip("+"))
        rows.append([label, source, show(value, kind), show(new, kind), change])
    table = rst_table(["Figure", "Source", before.name, after.name, "Change"], rows, right={2, 3, 4})
    return table, problems


def run():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before-tile", required=True)
    parser.add_argument("--before-top", required=True)
    parser.add_argument("--after-tile", required=True)
    parser.add_argument("--after-top", required=True)
    parser.add_argument("--before-tile-odb")
    parser.add_argument("--before-top-odb")
    parser.add_argument("--after-tile-odb")
    parser.add_argument("--after-top-odb")
    parser.add_argument("--levels", default="ddc_tile,lagoon_ddc")
    parser.add_argument("--doc")
    for side in ("before", "after"):
        for part in ("tile", "top"):
            parser.add_argument(f"--{side}-{part}-record", metavar="RUN:COMMIT")
    options = parser.parse_args()

    levels = [level for level in options.levels.split(",") if level]
    if not levels or set(levels) - {"ddc_tile", "lagoon_ddc"}:
        raise Failure(f"--levels takes ddc_tile and lagoon_ddc, not {options.levels}")
    part = {"ddc_tile": "tile", "lagoon_ddc": "top"}

    # A document names the run and commit of every figure
    records = {}
    if options.doc:
        for level in levels:
            for side in ("before", "after"):
                record = getattr(options, f"{side}_{part[level]}_record")
                if not record or record.count(":") != 1:
                    raise Failure(f"--doc needs --{side}-{part[level]}-record RUN:COMMIT")
                check_run(*record.split(":"))
                records[level, side] = record.split(":")

    problems = []
    tables = []
    for level in levels:
        before = Level(getattr(options, f"before_{part[level]}"), level, getattr(options, f"before_{part[level]}_odb"))
        after = Level(getattr(options, f"after_{part[level]}"), level, getattr(options, f"after_{part[level]}_odb"))
        problems += before.problems + after.problems
        if before.problems or after.problems:
            continue
        table, mismatches = compare(before, after)
        problems += mismatches
        if table:
            tables.append((level, before, after, table))
    if problems:
        for text in problems:
            print(f"grade-compare: {text}")
        raise Failure(f"{len(problems)} {'problem' if len(problems) == 1 else 'problems'} with the runs' reports")

    # -----------------------------------------------------------------------
    # Text
    # -----------------------------------------------------------------------
    blocks = []
    for level, before, after, table in tables:
        sentence = (f"The figures of {level} are listed below, from sign-off run {before.name} "
                    f"and sign-off run {after.name}. Slack, insertion and skew are in ps.")
        if options.doc:
            (before_run, before_commit), (after_run, after_commit) = records[level, "before"], records[level, "after"]
            sentence = (f"The figures of {level} are listed below, from sign-off run {before.name} "
                        f"(run {before_run}, commit {before_commit}) and sign-off run {after.name} "
                        f"(run {after_run}, commit {after_commit}). Slack, insertion and skew are in ps. "
                        f"The table is generated by ``scripts/grade_compare.py``.")
        blocks += [paragraph(sentence), table]
    text = "\n\n".join(blocks)
    if options.doc:
        place_in_doc(options.doc, "grade_compare.py", text)
    print(text)
    print(f"grade-compare: pass, {', '.join(f'{level} {len(before.rows)} rows' for level, before, _, _ in tables)}")


if __name__ == "__main__":
    main("grade-compare", run)
