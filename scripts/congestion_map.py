#!/usr/bin/env python3
"""Where the global router's overflowed gcell edges lie on a level's floorplan.

Each edge of the congestion report is put in one region: over a partition, over
an SRAM, in the 4 um in front of an SRAM's pin edge, in a channel between two
partitions, or elsewhere in the strip.
"""

import argparse
import collections
import re
import sys

EDGE = re.compile(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)")
COMPONENT = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def macros(def_path, lef_sizes):
    """{name: (master, x0, y0, x1, y1, orient)} of the placed macros, in um."""
    found = {}
    units = 1000
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = COMPONENT.match(line.strip())
            if match and match.group(2) in lef_sizes:
                name, master, x, y, orient = match.groups()
                width, height = lef_sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x0, y0 = int(x) / units, int(y) / units
                found[name] = (master, x0, y0, x0 + width, y0 + height, orient)
    return found


def lef_sizes(paths, names):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro in names:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros")
    parser.add_argument("--partition", default="dmp_port")
    parser.add_argument("--sram", default="fakeregfile_64x64")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef, {args.partition, args.sram})
    if set(sizes) != {args.partition, args.sram}:
        print(f"congestion map: no size for {sorted({args.partition, args.sram} - set(sizes))} in the LEFs")
        return 1
    placed = macros(args.def_file, sizes)
    partitions = {name: box for name, box in placed.items() if box[0] == args.partition}
    srams = {name: box for name, box in placed.items() if box[0] == args.sram}
    if not partitions or not srams:
        print("congestion map: no placed partition or SRAM in the DEF")
        return 1
    strip_top = min(box[2] for box in partitions.values())

    counts = collections.Counter()
    places = collections.defaultdict(collections.Counter)
    kind = None
    total = 0
    with open(args.report) as stream:
        for line in stream:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip().split()[0]
            match = EDGE.search(line)
            if not match:
                continue
            total += 1
            x0, y0, x1, y1 = map(float, match.groups())
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            region = "strip"
            where = ""
            for name, (_, bx0, by0, bx1, by1, orient) in partitions.items():
                if bx0 <= x <= bx1 and by0 <= y <= by1:
                    region, where = "over a partition", name
            for name, (_, bx0, by0, bx1, by1, orient) in srams.items():
                # the pins are on the left edge of the unflipped SRAM
                pin_x = bx1 if orient in ("FN", "S") else bx0
                if bx0 <= x <= bx1 and by0 <= y <= by1:
                    region, where = "over an SRAM", name
                elif by0 <= y <= by1 and abs(x - pin_x) <= 4.0:
                    region, where = "SRAM pin channel", name
            if region == "strip" and y >= strip_top:
                region = "partition channel"
            counts[(region, kind)] += 1
            places[region][where or f"x {int(x // 100) * 100}-{int(x // 100) * 100 + 100} um"] += 1

    print(f"{total} overflowed gcell edges in {args.report}")
    for (region, kind), count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"  {count:5d}  {region}, {kind}")
    for region, where in places.items():
        common = ", ".join(f"{name} {count}" for name, count in where.most_common(6))
        print(f"  {region}: {common}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
