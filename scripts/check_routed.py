#!/usr/bin/env python3
"""Holds each routed level to zero negative slack and zero router violations.

A miss passes only while signoff/pending lists its key (routed_slack_LEVEL or
routed_drc_LEVEL), so a known miss stays visible without stopping the run.
"""

import argparse
import pathlib
import sys


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def slack_misses(summary):
    """Rows of the flow's final summary with negative setup or hold slack."""
    misses = []
    rows = 0
    for line in summary.read_text().splitlines():
        fields = line.split()
        if len(fields) < 8 or not fields[0].startswith(("func_", "shift_")):
            continue
        scene = fields[0]
        group = " ".join(fields[1:len(fields) - 6])
        setup_wns, hold_wns = fields[-6], fields[-3]
        rows += 1
        for kind, value in (("setup", setup_wns), ("hold", hold_wns)):
            if value == "-":
                continue
            if float(value) < 0.0:
                misses.append(f"{scene} {group} {kind} {value} ps")
    if rows == 0:
        raise ValueError(f"{summary}: no slack rows found")
    return misses


def drc_count(report):
    return sum(1 for line in report.read_text().splitlines() if line.startswith("violation type"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    known = pending_keys(pathlib.Path(args.pending))
    passed = 0
    failed = 0

    for level in args.levels:
        reports = build / level / "reports"
        summary = reports / "final_summary.rpt"
        drc = reports / "route_drc.rpt"
        for key, path in ((f"routed_slack_{level}", summary), (f"routed_drc_{level}", drc)):
            if not path.exists():
                print(f"FAIL  {key}: {path} is missing")
                failed += 1
                continue
            try:
                misses = slack_misses(path) if key.startswith("routed_slack") else \
                    [f"{drc_count(path)} router violations"] if drc_count(path) else []
            except ValueError as error:
                print(f"FAIL  {key}: {error}")
                failed += 1
                continue
            if not misses:
                print(f"PASS  {key}")
                passed += 1
            elif key in known:
                print(f"KNOWN {key} (listed in {args.pending}): " + "; ".join(misses[:6]))
                passed += 1
            else:
                print(f"FAIL  {key}: " + "; ".join(misses[:6]))
                failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
