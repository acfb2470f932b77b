#!/usr/bin/env python3
"""Static drop of both levels per rail in mV, each against its share and added up.

The top's worst point on each rail lies at a partition's supply pins, and the
partition's own drop counts from those pins, so the two add. The sum takes each
level's worst point, which bounds the drop at any one place. Sign-off gives its
percentages of the typical corner's supply (0.7 V), so the millivolts are read
and held to the budget at 0.63 V.
"""

import argparse
import json
import re
import sys

DROP = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)")


def drops(path):
    """{rail: (mV, text)} from the ir check of a sign-off report."""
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
        found[name.split("/", 1)[1]] = (float(match.group(3)), item["text"])
    if not found:
        raise ValueError(f"{path}: the ir check names no rail")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", default="build/signoff/dmp_top/report.json")
    parser.add_argument("--partition", default="build/signoff/dmp_port/report.json")
    parser.add_argument("--supply", type=float, default=0.63, help="V")
    parser.add_argument("--budget", type=float, default=18.9, help="mV, both levels")
    parser.add_argument("--top-share", type=float, default=15.8, help="mV")
    parser.add_argument("--partition-share", type=float, default=3.2, help="mV")
    args = parser.parse_args()

    try:
        levels = {"top": drops(args.top), "partition": drops(args.partition)}
    except (OSError, ValueError) as error:
        print(f"FAIL  drop sum: {error}")
        return 1

    def share(millivolts):
        return f"{millivolts:.2f} mV ({millivolts / (10 * args.supply):.2f}% of {args.supply} V)"

    limits = {"top": args.top_share, "partition": args.partition_share}
    failures = 0
    for rail in sorted(set(levels["top"]) | set(levels["partition"])):
        if any(rail not in found for found in levels.values()):
            print(f"FAIL  drop {rail}: reported at one level only")
            failures += 1
            continue
        for level, found in levels.items():
            passed = found[rail][0] <= limits[level]
            failures += not passed
            print(f"{'PASS' if passed else 'FAIL'}  drop {rail} {level}: {share(found[rail][0])}, "
                  f"at most {limits[level]} mV")
            print(f"      {found[rail][1]}")
        total = levels["top"][rail][0] + levels["partition"][rail][0]
        passed = round(total, 3) <= args.budget
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  drop sum {rail}: {share(total)}, at most {args.budget} mV")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
