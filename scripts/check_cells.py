#!/usr/bin/env python3
"""Hold a level's cells to the threshold-voltage, hold-buffer and utilization targets."""

import argparse
import glob
import os
import re
import sys

# most SLVT cells per level, percent of cells
MAX_SLVT_SHARE = 35.0
# hold buffers per level, percent of cell area; the figure must stay under it
MAX_HOLD_AREA_SHARE = 7.0
# starting utilization of the partition at its floorplan, percent, and the tolerance of
# the outline rounding
TARGET_UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 3.0
PARTITION = "dmp_port"

# Hold repair names each buffer it adds hold<N>, and setup repair's buffers are named
# otherwise, so the name is what tells them apart. Hold buffers placed by hand in an ECO
# take the prefix hold_ to be counted.
HOLD_BUFFER = re.compile(r"^hold(\d+|_\S+)$")
TAP = re.compile(r"^TAPCELL")
# Fill and decap cells are left out of every figure, since after routing they fill the rows.
FILL = re.compile(r"^(FILLER|DECAP)")
THRESHOLDS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}


CHECK = "check_cells"


class Results:
    """Each failure is printed under a key (check_cells.LEVEL.ITEM) where the item has
    one, else under the bare check name, which no row of signoff/pending can list."""

    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.keys = 0

    def check(self, name, passed, detail, key=None):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if passed:
            self.passed += 1
        else:
            self.failed += 1
            self.keys += 1
            print(f"failure {CHECK + '.' + key if key else CHECK}: {name}: {detail}")

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed")
        print(f"{CHECK}: {self.keys} failure{'' if self.keys == 1 else 's'} by key")

    def note(self, name, detail):
        print(f"      {name}: {detail}")


def read_lefs(paths):
    """Size and class of every macro, and the size of every site, in um."""
    macros, sites = {}, {}
    for path in paths:
        kind, name = None, None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) >= 2:
                    kind, name = words[0], words[1]
                    if kind == "MACRO":
                        macros[name] = {"size": None, "class": None}
                elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                    kind, name = None, None
                elif kind == "MACRO" and words[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = words[1].rstrip(";")
                elif kind and words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        macros[name]["size"] = size
                    else:
                        sites[name] = size
    return macros, sites


def read_def(path):
    """Units, rows and the master of each component, read line by line."""
    design = {"units": None, "rows": [], "components": [], "declared": None}
    in_components = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if in_components:
                if text.startswith("END COMPONENTS"):
                    in_components = False
                    design["components_ended"] = True
                    continue
                statement += " " + text
                if text.endswith(";"):
                    words = statement.split()
                    if len(words) >= 3 and words[0] == "-":
                        design["components"].append((words[1], words[2]))
                    statement = ""
            elif text.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(text.split()[3])
            elif text.startswith("ROW "):
                words = text.split()
                # ROW name site x y orient DO nx BY ny STEP sx sy
                step = words[words.index("STEP") + 1:words.index("STEP") + 3] if "STEP" in words else ["0", "0"]
                design["rows"].append((words[2], float(words[3]), float(words[4]),
                                       int(words[7]), int(words[9]), float(step[0]), float(step[1])))
            elif re.match(r"^COMPONENTS\s+\d+", text):
                in_components = True
                design["declared"] = int(text.split()[1])
            elif text.startswith(("NETS ", "SPECIALNETS ")) and design["declared"] is not None:
                break
    return design


def core_box(design, sites):
    """Bounding box of the rows, in um."""
    units = design["units"]
    boxes = []
    for site, x, y, columns, lines, step_x, step_y in design["rows"]:
        width, height = sites[site]
        span_x = (columns - 1) * step_x / units + width
        span_y = (lines - 1) * step_y / units + height
        boxes.append((x / units, y / units, x / units + span_x, y / units + span_y))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def measure(path, macros, sites):
    """Cell counts and areas of one DEF; raises ValueError where a part is missing."""
    design = read_def(path)
    if design["units"] is None:
        raise ValueError("no UNITS DISTANCE MICRONS")
    if design["declared"] is None:
        raise ValueError("no COMPONENTS section")
    if not design.get("components_ended") or len(design["components"]) != design["declared"]:
        raise ValueError(f"COMPONENTS declares {design['declared']} and holds {len(design['components'])}")
    if not design["rows"]:
        raise ValueError("no ROW statements")
    unknown_sites = sorted({row[0] for row in design["rows"]} - set(sites))
    if unknown_sites:
        raise ValueError(f"site {unknown_sites[0]} is in no LEF")

    figures = {"cells": 0, "taps": 0, "fill": 0, "macros": 0, "hold": 0,
               "cell_area": 0.0, "tap_area": 0.0, "macro_area": 0.0, "hold_area": 0.0,
               "threshold": {name: 0 for name in THRESHOLDS.values()}, "other_threshold": 0}
    unknown = set()
    core = core_box(design, sites)
    for name, master in design["components"]:
        entry = macros.get(master)
        if entry is None or entry["size"] is None:
            unknown.add(master)
            continue
        width, height = entry["size"]
        area = width * height
        if entry["class"] in ("BLOCK", "RING", "PAD"):
            figures["macros"] += 1
            figures["macro_area"] += area
            continue
        if TAP.match(master):
            figures["taps"] += 1
            figures["tap_area"] += area
            continue
        if FILL.match(master):
            figures["fill"] += 1
            continue
        figures["cells"] += 1
        figures["cell_area"] += area
        suffix = next((suffix for suffix in THRESHOLDS if master.endswith(suffix)), None)
        if suffix:
            figures["threshold"][THRESHOLDS[suffix]] += 1
        else:
            figures["other_threshold"] += 1
        if HOLD_BUFFER.match(name.replace("\\", "").rsplit("/", 1)[-1]):
            figures["hold"] += 1
            figures["hold_area"] += area
    if unknown:
        raise ValueError(f"{len(unknown)} masters are in no LEF, such as {sorted(unknown)[0]}")
    if not figures["cells"]:
        raise ValueError("no standard cells in COMPONENTS")
    figures["core_area"] = (core[2] - core[0]) * (core[3] - core[1])
    figures["free_area"] = figures["core_area"] - figures["macro_area"]
    figures["utilization"] = 100.0 * (figures["cell_area"] + figures["tap_area"]) / figures["free_area"]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", help="dmp_port or dmp_top")
    parser.add_argument("def_file", help="placed or routed DEF of the level")
    parser.add_argument("--floorplan", help="the partition's floorplan DEF, for its starting utilization")
    parser.add_argument("--lef", action="append", default=[],
                        help="further LEF, such as the partition's abstract at the top")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "*.lef"))) + args.lef
    results = Results()

    try:
        missing = [path for path in lefs + [args.def_file] if not os.path.isfile(path)]
        if missing:
            raise OSError(f"missing {' '.join(missing)}")
        macros, sites = read_lefs(lefs)
        figures = measure(args.def_file, macros, sites)
    except (OSError, ValueError, KeyError, IndexError) as error:
        results.check(f"{args.level} cells", False, f"{args.def_file} could not be read: {error}")
        results.close()
        return 1

    cells = figures["cells"]
    print(f"{args.level}: {args.def_file}")
    results.note("cells", f"{cells} standard cells ({figures['cell_area']:.1f} um2), {figures['taps']} taps, "
                 f"{figures['fill']} fill and decap cells, {figures['macros']} macros")

    # threshold-voltage mix
    slvt = figures["threshold"]["SLVT"]
    share = 100.0 * slvt / cells
    mix = ", ".join(f"{kind} {100.0 * count / cells:.1f}%" for kind, count in figures["threshold"].items())
    if figures["other_threshold"]:
        mix += f", {figures['other_threshold']} cells of no threshold suffix"
    results.check(f"{args.level} SLVT share", share <= MAX_SLVT_SHARE,
                  f"{share:.1f}% of cells ({slvt} of {cells}), target at most {MAX_SLVT_SHARE:.0f}% ({mix})",
                  f"{args.level}.slvt_share")

    # hold buffers
    hold_share = 100.0 * figures["hold_area"] / figures["cell_area"]
    results.check(f"{args.level} hold buffers", hold_share < MAX_HOLD_AREA_SHARE,
                  f"{hold_share:.2f}% of cell area ({figures['hold']} cells, {figures['hold_area']:.1f} um2), "
                  f"target under {MAX_HOLD_AREA_SHARE:.0f}%", f"{args.level}.hold_buffers")

    # utilization: cells and taps over the core outside macros
    results.note(f"{args.level} utilization", f"{figures['utilization']:.1f}% of {figures['free_area']:.1f} um2 "
                 f"of core outside macros (cells and taps, in this DEF)")
    if args.level == PARTITION:
        if not args.floorplan:
            results.check(f"{args.level} starting utilization", False,
                          f"no floorplan DEF given (--floorplan), target {TARGET_UTILIZATION:.0f}%")
        else:
            try:
                if not os.path.isfile(args.floorplan):
                    raise OSError(f"missing {args.floorplan}")
                start = measure(args.floorplan, macros, sites)["utilization"]
                results.check(f"{args.level} starting utilization",
                              abs(start - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                              f"{start:.1f}% at the floorplan ({args.floorplan}), target "
                              f"{TARGET_UTILIZATION:.0f}% +- {UTILIZATION_TOLERANCE:.0f}")
            except (OSError, ValueError, KeyError, IndexError) as error:
                results.check(f"{args.level} starting utilization", False,
                              f"{args.floorplan} could not be read: {error}")

    results.close()
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
