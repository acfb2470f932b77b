#!/usr/bin/env python3
"""Holds each routed level to zero negative slack and zero router violations.

The router's violations are counted twice: in the route stage's report and in the
finish stage's check of the final database, after the routed ECO and the fill.
"""

import argparse
import collections
import pathlib
import re
import sys

CHECK = "check_routed"
# one violation in the router's report: a type line, then its sources and box
VIOLATION = re.compile(r"^violation type: (.+)$")
DETAIL = re.compile(r"^(srcs:.*|bbox = \( .* \) - \( .* \) on Layer \S+)$")


def slack_misses(summary):
    """{(scene, kind): [text]} of the flow's final summary rows with negative slack."""
    misses = collections.defaultdict(list)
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
                misses[(scene, kind)].append(f"{group} {value} ps")
    if rows == 0:
        raise ValueError(f"{summary}: no slack rows found")
    return misses


def violations(report):
    """{type: count} of a router report; an empty report is a clean one."""
    counts = collections.Counter()
    open_boxes = 0
    for number, line in enumerate(report.read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        match = VIOLATION.match(text)
        if match:
            counts[match.group(1)] += 1
            open_boxes += 1
        elif DETAIL.match(text) and open_boxes:
            open_boxes -= text.startswith("bbox")
        else:
            raise ValueError(f"{report}:{number}: unparsed line: {text[:80]!r}")
    if open_boxes:
        raise ValueError(f"{report}: {open_boxes} violations without a box")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", default="build")
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    failures = []
    passed = 0

    for level in args.levels:
        reports = build / level / "reports"
        summary = reports / "final_summary.rpt"
        try:
            misses = slack_misses(summary)
        except (OSError, ValueError) as error:
            print(f"FAIL  {level} routed slack: {error}")
            failures.append((CHECK, f"{level} slack: {error}"))
        else:
            for (scene, kind), texts in sorted(misses.items()):
                failures.append((f"{CHECK}.{level}.slack.{scene}.{kind}", "; ".join(texts[:6])))
            passed += not misses
            print(f"{'PASS' if not misses else 'FAIL':5} {level} routed slack ({summary})")

        for stage in ("route_drc", "final_drc"):
            report = reports / f"{stage}.rpt"
            try:
                counts = violations(report)
            except (OSError, ValueError) as error:
                print(f"FAIL  {level} {stage}: {error}")
                failures.append((CHECK, f"{level} {stage}: {error}"))
                continue
            for kind, count in sorted(counts.items()):
                failures.append((f"{CHECK}.{level}.{stage}.{re.sub(r'[^A-Za-z0-9]+', '_', kind)}",
                                 f"{count} router violations of type {kind}"))
            passed += not counts
            total = sum(counts.values())
            print(f"{'PASS' if not total else 'FAIL':5} {level} {stage}: {total} router violations ({report})")

    for key, text in failures:
        print(f"failure {key}: {text}")
    items = 3 * len(args.levels)
    print(f"{passed} passed, {items - passed} failed")
    print(f"{CHECK}: {len(failures)} failure{'' if len(failures) == 1 else 's'} by key")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
