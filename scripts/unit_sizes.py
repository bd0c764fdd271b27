#!/usr/bin/env python3
# ===========================================================================
# unit_sizes.py : cells and area by unit from the synthesis netlists
# ===========================================================================

import argparse
import gzip
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBERTY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib"
TILE_NETLIST = ROOT / "build/ddc_tile/results/asap7/ddc_tile/base/1_2_yosys.v"
TOP_NETLIST = ROOT / "build/lagoon_ddc/results/asap7/lagoon_ddc/base/1_2_yosys.v"
SPECIFICATION = ROOT / "doc/specification.rst"
BEGIN = ".. unit-sizes: begin"
END = ".. unit-sizes: end"

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
ANONYMOUS = re.compile(r"_\d+_$")

# Units of each level: name in the table and in the text, instance as the
# RTL gives it, and the pattern of the instance paths in the netlist. A
# path takes the first pattern that fits, and a cell that none fits is
# logic of the level itself.
UNITS = {
    "ddc_tile": [
        ("Window and operand registers", "the window", "u_window", r"u_window[./]"),
        ("Kernel sets", "the kernel sets", "u_kernel", r"u_kernel[./]"),
        ("Filter, F1 to F3", "the filter", "u_filter", r"u_filter[./]"),
        ("LMS update, U1 to U3", "the LMS update", "u_lms", r"u_lms[./]"),
        ("Detector", "the detector", "u_detector", r"u_detector[./]"),
        ("Coefficient link", "the coefficient link", "u_coef_link", r"u_coef_link[./]"),
    ],
    "lagoon_ddc": [
        ("Stream feeder", "the stream feeder", "u_stream_feeder", r"u_stream_feeder[./]"),
        ("Frame controller", "the frame controller", "u_frame_ctrl", r"u_frame_ctrl[./]"),
        ("Line buffer units (8)", "the eight line buffer units", "gen_lane[k].u_lb_unit", r"gen_lane\[\d+\]\.u_lb_unit[./]"),
        ("Coefficient controller", "the coefficient controller", "u_coef_ctrl", r"u_coef_ctrl[./]"),
        ("Merge stages M1 (4)", "the M1 stages", "u_rec_merge.gen_first[j].u_merge", r"u_rec_merge\.gen_first\[\d+\]\.u_merge[./]"),
        ("Merge stages M2 (2)", "the M2 stages", "u_rec_merge.gen_second[j].u_merge", r"u_rec_merge\.gen_second\[\d+\]\.u_merge[./]"),
        ("Merge stage M3", "the M3 stage", "u_rec_merge.u_merge_third", r"u_rec_merge\.u_merge_third[./]"),
        ("Merge tree, shared", "the merge tree's shared logic", "u_rec_merge", r"u_rec_merge[./]"),
        ("Record FIFO", "the record FIFO", "u_rec_fifo", r"u_rec_fifo[./]"),
        ("Register file", "the register file", "u_reg_file", r"u_reg_file[./]"),
        ("Register bridge", "the register bridge", "u_reg_bridge", r"u_reg_bridge[./]"),
        ("AHB-Lite slave", "the AHB-Lite slave", "u_ahb_slave", r"u_ahb_slave[./]"),
        ("Reset synchronizers", "the reset synchronizers", "u_compute_reset, u_fabric_reset", r"u_(compute|fabric)_reset[./]"),
    ],
}
LEVEL_LOGIC = {"ddc_tile": "Tile-level logic", "lagoon_ddc": "Top-level logic"}

# The planned sizes of the specification, and the rows that the summary
# takes together
PLANNED = {"ddc_tile": 22000, "lagoon_ddc": 12000}
LEVEL_NAME = {"ddc_tile": "tile", "lagoon_ddc": "top level"}
GROUPS = {"lagoon_ddc": [("the merge tree", "u_rec_merge")]}


class Failure(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
# Area, output pins and flop groups of every cell of the slow corner's
# files. Area and pins are the same at every corner.
def read_liberty(folder):
    files = sorted(folder.glob("**/*_SS_*.lib*"))
    if not files:
        raise Failure(f"no slow-corner Liberty under {folder}")
    cells = {}
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            entry = pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", line)
                if found:
                    # The first file that defines a cell gives its figures
                    entry = {"area": None, "outputs": set(), "flop": False}
                    cells.setdefault(found.group(1), entry)
                    pin = None
                    continue
                if entry is None:
                    continue
                found = re.match(r"\s*area\s*:\s*([-0-9.eE]+)", line)
                if found and entry["area"] is None:
                    entry["area"] = float(found.group(1))
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                if pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    entry["outputs"].add(pin)
                if re.match(r"\s*ff\s*\(", line):
                    entry["flop"] = True
    return cells


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def parse_netlist(path):
    text = re.sub(r"\(\*.*?\*\)", " ", path.read_text(), flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for body in re.split(r"\bendmodule\b", text):
        if not body.strip():
            continue
        statements = body.split(";")
        header = list(tokens(statements[0]))
        if len(header) < 2 or header[0] != ("name", "module"):
            raise Failure(f"{path.name}: no module header in '{statements[0].strip()[:60]}'")
        module = {"widths": {}, "ports": {}, "cells": []}
        modules[header[1][1]] = module
        for statement in statements[1:]:
            words = list(tokens(statement))
            if not words:
                continue
            parse_statement(path, module, words)
    return modules


def parse_statement(path, module, words):
    kind = words[0][1]
    if kind in ("input", "output", "inout", "wire", "reg"):
        rest = words[1:]
        width = None
        if rest and rest[0] == ("symbol", "["):
            width = (int(rest[1][1]), int(rest[3][1]))
            rest = rest[5:]
        for token_kind, name in rest:
            if token_kind == "name":
                module["widths"][name] = width
                if kind != "wire":
                    module["ports"][name] = kind
        return
    if kind == "assign":
        raise Failure(f"{path.name}: assign statements are not read ({' '.join(w[1] for w in words[:6])})")
    if len(words) < 3 or words[1][0] != "name" or words[2] != ("symbol", "("):
        raise Failure(f"{path.name}: unparsed statement '{' '.join(w[1] for w in words[:8])}'")
    cell = {"type": kind, "name": words[1][1], "pins": {}}
    position = 3
    while position < len(words):
        if words[position] == ("symbol", "."):
            pin = words[position + 1][1]
            depth = 0
            start = position + 3
            end = start
            while True:
                if words[end] == ("symbol", "("):
                    depth += 1
                elif words[end] == ("symbol", ")"):
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            cell["pins"][pin] = words[start:end]
            position = end + 1
        else:
            position += 1
    module["cells"].append(cell)


# Bits of a connection, most significant first; None for a constant bit
def bits(module, words):
    found = []
    position = 0
    while position < len(words):
        kind, value = words[position]
        if kind == "name":
            following = words[position + 1:position + 6]
            if following[:1] == [("symbol", "[")] and following[2:3] == [("symbol", "]")]:
                found.append(f"{value}[{following[1][1]}]")
                position += 4
                continue
            if following[:1] == [("symbol", "[")] and following[2:3] == [("symbol", ":")]:
                high, low = int(following[1][1]), int(following[3][1])
                step = -1 if high >= low else 1
                found.extend(f"{value}[{index}]" for index in range(high, low + step, step))
                position += 6
                continue
            width = module["widths"].get(value)
            if width:
                high, low = width
                step = -1 if high >= low else 1
                found.extend(f"{value}[{index}]" for index in range(high, low + step, step))
            else:
                found.append(value)
        elif kind == "const":
            size = int(value.split("'")[0])
            found.extend([None] * size)
        position += 1
    return found


# ---------------------------------------------------------------------------
# Flattening
# ---------------------------------------------------------------------------
# Every leaf cell with its full path and, for each pin, the net it is on.
# Kept modules are entered at their instances, and their paths joined with
# a slash, as OpenROAD names them.
def flatten(modules, top):
    parent = {}

    def find(key):
        while parent.setdefault(key, key) != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    def join(first, second):
        first, second = find(first), find(second)
        if first != second:
            parent[first] = second

    leaves = []

    def enter(name, prefix):
        module = modules[name]
        for cell in module["cells"]:
            path = prefix + cell["name"]
            if cell["type"] in modules:
                child = modules[cell["type"]]
                for pin, words in cell["pins"].items():
                    outer = bits(module, words)
                    inner = bits(child, [("name", pin)])
                    if len(outer) != len(inner):
                        raise Failure(f"{path}.{pin}: {len(outer)} bits to a port of {len(inner)}")
                    for outer_bit, inner_bit in zip(outer, inner):
                        if outer_bit is not None:
                            join((path + "/", inner_bit), (prefix, outer_bit))
                enter(cell["type"], path + "/")
                continue
            pins = {}
            for pin, words in cell["pins"].items():
                pins[pin] = [(prefix, bit) for bit in bits(module, words) if bit is not None]
            leaves.append({"path": path, "type": cell["type"], "pins": pins, "prefix": prefix})

    if top not in modules:
        raise Failure(f"no module {top} in the netlist")
    enter(top, "")
    for leaf in leaves:
        leaf["pins"] = {pin: [find(net) for net in nets] for pin, nets in leaf["pins"].items()}
    names = defaultdict(list)
    for key in parent:
        prefix, bit = key
        if not ANONYMOUS.match(bit.split("[")[0]):
            names[find(key)].append((prefix, bit))
    return leaves, names


# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------
# A named cell belongs to the unit of its path. Synthesis leaves most
# combinational cells unnamed, so each of those takes the unit of the net
# it drives, or else of most of the cells it drives, then of most of the
# cells that drive it.
def assign_units(level, cells, names, liberty):
    patterns = [(name, re.compile(pattern)) for name, _, _, pattern in UNITS[level]]

    def unit_of(path):
        for name, pattern in patterns:
            if pattern.match(path):
                return name
        return None

    drivers = defaultdict(list)
    loads = defaultdict(list)
    for index, cell in enumerate(cells):
        outputs = liberty[cell["type"]]["outputs"]
        for pin, nets in cell["pins"].items():
            for net in nets:
                (drivers if pin in outputs else loads)[net].append(index)

    units = [None] * len(cells)
    for index, cell in enumerate(cells):
        last = cell["path"][len(cell["prefix"]):]
        if ANONYMOUS.match(last):
            units[index] = unit_of(cell["prefix"])
        else:
            units[index] = unit_of(cell["path"])
        if units[index] is None and ANONYMOUS.match(last):
            outputs = liberty[cell["type"]]["outputs"]
            votes = Counter(unit_of(prefix + bit) for pin, nets in cell["pins"].items() if pin in outputs
                            for net in nets for prefix, bit in names.get(net, []) if prefix == cell["prefix"])
            votes.pop(None, None)
            if votes:
                units[index] = pick(votes, patterns)
        elif units[index] is None:
            units[index] = LEVEL_LOGIC[level]

    for direction in ("loads", "drivers"):
        changed = True
        while changed:
            changed = False
            for index, cell in enumerate(cells):
                if units[index] is not None:
                    continue
                outputs = liberty[cell["type"]]["outputs"]
                votes = Counter()
                for pin, nets in cell["pins"].items():
                    if (pin in outputs) != (direction == "loads"):
                        continue
                    for net in nets:
                        for other in (loads if direction == "loads" else drivers)[net]:
                            if other != index and units[other] is not None:
                                votes[units[other]] += 1
                if votes:
                    units[index] = pick(votes, patterns)
                    changed = True
    units = [unit if unit is not None else LEVEL_LOGIC[level] for unit in units]
    return cells, units


def pick(votes, patterns):
    order = [name for name, _ in patterns]
    return max(votes, key=lambda unit: (votes[unit], -order.index(unit) if unit in order else -len(order)))


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
def count(level, path, liberty):
    modules = parse_netlist(path)
    leaves, names = flatten(modules, level)
    standard = [leaf for leaf in leaves if "_ASAP7_75t_" in leaf["type"]]
    unknown = sorted({leaf["type"] for leaf in standard
                      if leaf["type"] not in liberty or liberty[leaf["type"]]["area"] is None})
    if unknown:
        raise Failure(f"{path.name}: no Liberty area for {', '.join(unknown[:5])}")
    cells, units = assign_units(level, standard, names, liberty)

    rows = {name: [0, 0, 0.0] for name, _, _, _ in UNITS[level]}
    rows[LEVEL_LOGIC[level]] = [0, 0, 0.0]
    for cell, unit in zip(cells, units):
        entry = liberty[cell["type"]]
        rows[unit][0] += 1
        rows[unit][1] += int(entry["flop"])
        rows[unit][2] += entry["area"]
    total = [sum(row[column] for row in rows.values()) for column in range(3)]
    if total[0] != len(standard):
        raise Failure(f"{path.name}: units hold {total[0]} of {len(standard)} cells")
    macros = Counter(leaf["type"] for leaf in leaves if "_ASAP7_75t_" not in leaf["type"])
    return rows, total, macros


def table(level, path, rows, total):
    instances = {name: instance for name, _, instance, _ in UNITS[level]}
    instances[LEVEL_LOGIC[level]] = ""
    header = ("Unit", "Instance", "Cells", "Flops", "Area (um2)")
    lines = [(name, ", ".join(f"``{part}``" for part in instances[name].split(", ") if part), f"{cells:,}",
              f"{flops:,}", f"{area:,.1f}") for name, (cells, flops, area) in rows.items()]
    lines.append(("Total", "", f"{total[0]:,}", f"{total[1]:,}", f"{total[2]:,.1f}"))
    widths = [max(len(row[column]) for row in lines + [header]) for column in range(5)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        text = []
        for column, value in enumerate(row):
            text.append(value.rjust(widths[column]) if column >= 2 else value.ljust(widths[column]))
        return "  ".join(text).rstrip()

    return [rule, line(header), rule] + [line(row) for row in lines] + [rule]


def summary(level, rows, total):
    cells = {name: row[0] for name, row in rows.items() if name != LEVEL_LOGIC[level]}
    texts = {name: text for name, text, _, _ in UNITS[level]}
    instances = {name: instance for name, _, instance, _ in UNITS[level]}
    ranked = []
    for text, prefix in GROUPS.get(level, []):
        members = [name for name in list(cells) if instances[name].startswith(prefix)]
        ranked.append((text, sum(cells.pop(name) for name in members)))
    ranked += [(texts[name], number) for name, number in cells.items()]
    ranked = sorted(ranked, key=lambda item: -item[1])[:4]
    planned = PLANNED[level]
    change = 100.0 * (total[0] - planned) / planned
    side = "above" if change >= 0 else "below"
    figures = [f"{ranked[0][0]} ({ranked[0][1]:,} cells)"] + [f"{text} ({number:,})" for text, number in ranked[1:]]
    return (f"The {LEVEL_NAME[level]}'s {total[0]:,} cells lie {abs(change):.{0 if abs(change) >= 10 else 1}f}% "
            f"{side} the planned {planned:,}. The largest units are {', '.join(figures[:-1])} and {figures[-1]}.")


def main():
    parser = argparse.ArgumentParser(description="Cells and area by unit of the tile and the top")
    parser.add_argument("--tile", type=Path, default=TILE_NETLIST, help="synthesis netlist of ddc_tile")
    parser.add_argument("--top", type=Path, default=TOP_NETLIST, help="synthesis netlist of lagoon_ddc")
    parser.add_argument("--liberty", type=Path, default=LIBERTY, help="folder of the platform's Liberty")
    parser.add_argument("--update", type=Path, nargs="?", const=SPECIFICATION,
                        help="write the tables between the unit-sizes markers of this file")
    arguments = parser.parse_args()

    try:
        liberty = read_liberty(arguments.liberty)
        text = []
        for level, path in (("ddc_tile", arguments.tile), ("lagoon_ddc", arguments.top)):
            if not path.is_file():
                raise Failure(f"no netlist at {path}")
            rows, total, macros = count(level, path, liberty)
            macro_text = ", ".join(f"{number} ``{name}``" for name, number in sorted(macros.items()))
            caption = {"ddc_tile": "The tile's cells by unit are listed below.",
                       "lagoon_ddc": "The top level's cells by unit, without the tiles and SRAMs "
                                     f"({macro_text}), are listed below."}[level]
            text += [textwrap.fill(caption, 75), ""] + table(level, path, rows, total)
            text += ["", textwrap.fill(summary(level, rows, total), 75), ""]
            print(f"unit-sizes {level}: {total[0]} cells, {total[1]} flops, {total[2]:.1f} um2 "
                  f"from {path}", file=sys.stderr)
        text = text[:-1]
    except Failure as error:
        print(f"unit-sizes: FAIL, {error}", file=sys.stderr)
        return 1

    if arguments.update is None:
        print("\n".join(text))
        return 0
    document = arguments.update.read_text()
    if document.count(BEGIN) != 1 or document.count(END) != 1:
        print(f"unit-sizes: FAIL, {arguments.update} needs one '{BEGIN}' and one '{END}' line", file=sys.stderr)
        return 1
    head, rest = document.split(BEGIN + "\n", 1)
    _, tail = rest.split(END, 1)
    generated = ".. Generated by scripts/unit_sizes.py from the synthesis netlists; rerun it, do not edit."
    arguments.update.write_text(head + BEGIN + "\n" + generated + "\n\n" + "\n".join(text) + "\n\n" + END + tail)
    print(f"unit-sizes: tables written to {arguments.update}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
