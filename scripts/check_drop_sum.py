#!/usr/bin/env python3
"""Static drop of both levels added up per rail, against the mission's 3%.

The top's worst point on each rail lies at a partition's supply pins, and the
partition's own drop counts from those pins, so the two add. The sum takes each
level's worst point, which bounds the drop at any one place.
"""

import argparse
import json
import re
import sys

DROP = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)")


def drops(path):
    """{rail: (percent, text)} from the ir check of a sign-off report."""
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise ValueError(f"{path}: no ir check with items (was the drop analysis run?)")
    found = {}
    for item in check["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: unreadable drop line: {item.get('text')!r}")
        found[name.split("/", 1)[1]] = (float(match.group(1)), item["text"])
    if not found:
        raise ValueError(f"{path}: the ir check names no rail")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", default="build/signoff/dmp_top/report.json")
    parser.add_argument("--partition", default="build/signoff/dmp_port/report.json")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply")
    args = parser.parse_args()

    try:
        top = drops(args.top)
        partition = drops(args.partition)
    except (OSError, ValueError) as error:
        print(f"FAIL  drop sum: {error}")
        return 1

    failures = 0
    for rail in sorted(set(top) | set(partition)):
        if rail not in top or rail not in partition:
            print(f"FAIL  drop sum {rail}: reported at one level only")
            failures += 1
            continue
        total = top[rail][0] + partition[rail][0]
        passed = total <= args.limit
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  drop sum {rail}: {total:.3f} % (at most {args.limit}), "
              f"top {top[rail][0]:.3f} %, partition {partition[rail][0]:.3f} %")
        print(f"      top: {top[rail][1]}")
        print(f"      partition: {partition[rail][1]}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
