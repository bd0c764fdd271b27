#!/usr/bin/env python3
# ===========================================================================
# restart.py : restart the top's flow where a stage's inputs changed
# ===========================================================================
# The stage whose inputs changed loses its result, so that ORFS makes it
# and every later stage again. ORFS itself judges by date, so the results
# that stay are then touched in flow order: an input that was only touched
# or checked out again remakes nothing.

import argparse
import glob
import hashlib
import os
import re
import sys
import time

# Stage result, settings sections of config.mk, input files. A glob that
# matches nothing is an error. A name after $ is a view given by --view,
# and one that ends in ? may be missing without a note.
STAGES = [
    ("base/1_1_yosys_canonicalize.rtlil", ["Synthesis"],
     ["rtl/ddc_pkg.sv", "rtl/lib/*.sv", "rtl/top/*.sv", "rtl/tile/*.sv",
      "flow/ddc_tile/clock_gate_icg.sv", "flow/lagoon_ddc/synth_keep.tcl",
      "constraints/lagoon_ddc.sdc"]),
    # The tile's views give the slew limits of its inputs, which repair
    # reads from the floorplan on
    ("base/2_1_floorplan.odb", ["Views of the macros", "Floorplan", "Timing at every stage"],
     ["$TILE_LEF", "$TILE_LIB_SS", "$TILE_LIB_FF", "flow/lagoon_ddc/pins.tcl",
      "flow/lagoon_ddc/scan_swap.tcl", "flow/lagoon_ddc/wire_rc.tcl"]),
    ("base/2_2_floorplan_macro.odb", [], ["flow/lagoon_ddc/macros.tcl"]),
    ("base/2_3_floorplan_tapcell.odb", [], ["flow/lagoon_ddc/tapcell.tcl"]),
    ("base/2_4_floorplan_pdn.odb", [], ["flow/lagoon_ddc/pdn.tcl", "scripts/rail_gaps.tcl"]),
    ("base/3_1_place_gp_skip_io.odb", ["Placement"], []),
    # The resize hook runs after this stage; keyed here, it redoes the
    # global placement too, which errs on the safe side
    ("base/3_3_place_gp.odb", [], ["flow/lagoon_ddc/scan_stitch.tcl",
      "flow/lagoon_ddc/post_resize.tcl", "flow/lagoon_ddc/tile_nets.tcl"]),
    ("base/4_1_cts.odb", ["Clock tree"],
     ["flow/lagoon_ddc/pre_cts.tcl",
      "flow/lagoon_ddc/clock_trunk.tcl", "flow/lagoon_ddc/post_cts.tcl",
      "flow/lagoon_ddc/paths.tcl"]),
    ("base/5_1_grt.odb", ["Routing"], ["flow/lagoon_ddc/route_guard.tcl",
      "flow/lagoon_ddc/post_grt.tcl"]),
    ("base/6_1_fill.odb", ["Finishing"], ["flow/lagoon_ddc/final_rc.tcl"]),
    ("base/6_1_merged.gds", [], ["$TILE_GDS?"]),
    ("eco/6_1_fill.odb", ["ECO"], ["flow/lagoon_ddc/eco.tcl", "flow/lagoon_ddc/hold_mend.tcl"]),
    ("eco/6_1_merged.gds", [], ["$TILE_GDS?"]),
]

# Every result of the flow, in the order ORFS makes them, in the results
# folder of each variant, or in its logs folder where marked @
BASE = [
    "clock_period.txt", "1_1_yosys_canonicalize.rtlil", "1_2_yosys.v",
    "1_2_yosys.sdc", "1_synth.sdc", "1_synth.odb", "2_1_floorplan.odb",
    "2_1_floorplan.sdc", "2_2_floorplan_macro.tcl", "2_2_floorplan_macro.odb",
    "2_3_floorplan_tapcell.odb", "2_4_floorplan_pdn.odb", "2_floorplan.odb",
    "2_floorplan.sdc", "3_1_place_gp_skip_io.odb", "3_2_place_iop.tcl",
    "3_2_place_iop.odb", "3_3_place_gp.odb", "3_4_place_resized.odb",
    "3_5_place_dp.odb", "3_place.odb", "3_place.sdc", "4_1_cts.odb",
    "4_cts.sdc", "4_cts.odb", "5_1_grt.odb", "5_1_grt.sdc", "route.guide",
    "5_2_route.odb", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc",
]
FINISH = [
    "6_1_fill.odb", "6_1_fill.sdc", "6_final.sdc", "@6_report.log",
    "6_final.odb", "6_final.def", "6_final.v", "6_final.spef",
    "6_1_merged.gds", "6_final.gds",
]
ORDER = [f"base/{name}" for name in BASE + FINISH] + [f"eco/{name}" for name in FINISH]


def sections(config):
    """Settings of each ruled section of config.mk, comments left out. A
    title is the line between two rules."""
    found, name = {}, None
    lines = open(config).read().splitlines()
    for number, line in enumerate(lines):
        ruled = number + 2 < len(lines) and line.startswith("# ----") and lines[number + 2].startswith("# ----")
        if ruled:
            name = lines[number + 1][2:].strip()
            found[name] = []
        elif name and line.strip() and not line.startswith("#"):
            found[name].append(line.rstrip())
    return found


def files(pattern, root, views):
    """(label, path) of each file of a pattern. A view is labelled by its
    name, so that the same files in another folder restart nothing."""
    optional = pattern.endswith("?")
    pattern = pattern.rstrip("?")
    if pattern.startswith("$"):
        path = views[pattern[1:]]
        if os.path.exists(path):
            return [(pattern[1:], path)]
        if optional:
            return []
        # Synthesis can run before the tile's views exist. The stages that
        # read a missing view are keyed as such, so that they are made again
        # once it exists, and ORFS stops on the missing file if asked for one.
        print(f"restart.py: {pattern[1:]} {path} does not exist yet")
        return [(pattern[1:] + " missing", os.devnull)]
    matched = sorted(glob.glob(os.path.join(root, pattern)))
    if not matched:
        sys.exit(f"restart.py: {pattern} matches no file")
    return [(os.path.relpath(path, root), path) for path in matched]


def digest(settings, paths):
    hasher = hashlib.sha256()
    for line in settings:
        hasher.update(line.encode() + b"\n")
    for label, path in paths:
        hasher.update(label.encode() + b"\0")
        with open(path, "rb") as handle:
            hasher.update(hashlib.sha256(handle.read()).digest())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--view", action="append", default=[], metavar="NAME=PATH")
    # A speed grade names its own settings, SDC, source copy and hooks
    parser.add_argument("--config", default="flow/lagoon_ddc/config.mk")
    parser.add_argument("--sdc", default="constraints/lagoon_ddc.sdc")
    parser.add_argument("--source-root", help="folder that holds the rtl/ read by synthesis")
    parser.add_argument("--extra", action="append", default=[], metavar="STAGE=PATTERN")
    parser.add_argument("--dry-run", action="store_true", help="only say which stages would be made again")
    options = parser.parse_args()
    views = dict(entry.split("=", 1) for entry in options.view)

    config = sections(os.path.join(options.root, options.config))
    extra = [entry.split("=", 1) for entry in options.extra]
    unknown = [stage for stage, _ in extra if stage not in ORDER]
    if unknown:
        sys.exit(f"restart.py: no result {', '.join(unknown)}")
    stages = STAGES + [(stage, [], []) for stage in dict.fromkeys(stage for stage, _ in extra)
                       if stage not in [result for result, _, _ in STAGES]]
    hashes = os.path.join(options.work, "hashes")
    os.makedirs(hashes, exist_ok=True)

    # Stage by stage: a new hash removes the stage's result and every
    # later one, which the touch below would otherwise make look newer
    # than a stage that was made again
    earliest = len(ORDER)
    for result, names, patterns in stages:
        settings = []
        for name in names:
            if name not in config:
                sys.exit(f"restart.py: config.mk has no section {name}")
            settings += [f"[{name}]"] + config[name]
        patterns = [options.sdc if pattern == "constraints/lagoon_ddc.sdc" else pattern for pattern in patterns]
        patterns = patterns + [pattern for stage, pattern in extra if stage == result]
        paths = []
        for pattern in patterns:
            root = options.source_root if options.source_root and pattern.startswith("rtl/") else options.root
            paths += files(pattern, root, views)
        new = digest(settings, paths)
        stored = os.path.join(hashes, result.replace("/", "_") + ".sha256")
        old = open(stored).read().strip() if os.path.exists(stored) else ""
        target = os.path.join(options.results, result)
        if new != old:
            if os.path.exists(target):
                print(f"restart.py: the inputs of {result} changed, so it is made again")
            if result in ORDER:
                earliest = min(earliest, ORDER.index(result))
            elif not options.dry_run and os.path.exists(target):
                os.remove(target)
            if not options.dry_run:
                with open(stored, "w") as handle:
                    handle.write(new + "\n")
    if options.dry_run:
        return
    for name in ORDER[earliest:]:
        folder = options.logs if "@" in name else options.results
        path = os.path.join(folder, name.replace("@", ""))
        if os.path.exists(path):
            os.remove(path)

    # What stays is made newer than any input, in flow order
    now = time.time()
    present = []
    for name in ORDER:
        folder = options.logs if "@" in name else options.results
        path = os.path.join(folder, name.replace("@", ""))
        if os.path.exists(path):
            present.append(path)
    for index, path in enumerate(present):
        stamp = now - len(present) + index
        os.utime(path, (stamp, stamp))


if __name__ == "__main__":
    main()
