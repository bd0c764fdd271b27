#!/usr/bin/env python3
# ===========================================================================
# compare_figures.py : an ECO's sign-off figures against its start's
# ===========================================================================

import argparse
import json
import sys


def figures(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"compare-figures: FAIL, no report at {path} ({error})")
    if "figures" not in report:
        sys.exit(f"compare-figures: FAIL, {path} has no figures")
    return report.get("verdict"), report["figures"]


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO's sign-off figures with its start's")
    parser.add_argument("--start", required=True, help="report.json of the start's sign-off run")
    parser.add_argument("--eco", required=True, help="report.json of the ECO's sign-off run")
    parser.add_argument("--at-least", default="setup_slack_ns,hold_slack_ns",
                        help="figures that must be no lower than the start's")
    parser.add_argument("--show", default="ir_drop_pct,power_mw,leakage_power_mw,clock_skew_ns,port_skew_ns,"
                                          "cells_added,cells_removed,cells_moved,cells_resized,nets_rerouted")
    options = parser.parse_args()
    start_verdict, start = figures(options.start)
    eco_verdict, eco = figures(options.eco)
    print(f"compare-figures: start {options.start} ({start_verdict}), ECO {options.eco} ({eco_verdict})")

    misses = []
    print(f"{'figure':26s} {'start':>12s} {'ECO':>12s} {'change':>12s}")
    for name in [name for name in options.at_least.split(",") if name] + \
                [name for name in options.show.split(",") if name]:
        required = name in options.at_least.split(",")
        if name not in eco or (required and name not in start):
            misses.append(f"{name} missing")
            continue
        before = start.get(name)
        after = eco[name]
        change = "" if before is None else f"{after - before:+.6g}"
        print(f"{name:26s} {'-' if before is None else f'{before:.6g}':>12s} {after:>12.6g} {change:>12s}"
              f"{'  must not fall' if required else ''}")
        if required and after < before:
            misses.append(f"{name} fell from {before:.6g} to {after:.6g}")
    if misses:
        print(f"compare-figures: FAIL, {'; '.join(misses)}")
        sys.exit(1)
    print("compare-figures: pass")


if __name__ == "__main__":
    main()
