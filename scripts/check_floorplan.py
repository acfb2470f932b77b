#!/usr/bin/env python3
"""Hold the placed partition and top to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
import tomllib

# starting utilization of the partition, in percent, and its tolerance
TARGET_UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 3.0
# widest channel between neighbouring partitions, um
MAX_PARTITION_CHANNEL = 12.0
# an SRAM pin channel is planned at 5 um; pins snap to tracks, so 4.5 um is the least
MIN_PIN_CHANNEL = 4.5
# share of a pin channel that a soft placement blockage must cover
MIN_KEEPOUT_COVER = 0.9

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
EDGE_LAYERS = {"M3", "M5"}
SIDE_LAYERS = {"M4"}
UPRIGHT = {"N", "FN"}
SRAM = "fakeregfile_64x64"
PARTITION = "dmp_port"
PORT_WEST = re.compile(r"^(core_clk|core_rst_n|tx_rst_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$")


class Results:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1

    def note(self, name, detail):
        print(f"      {name}: {detail}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die, rows, components, pins and placement blockages of a DEF, in um."""
    design = {"die": None, "rows": [], "components": {}, "pins": {}, "blockages": []}
    units = 1000.0
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", text)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif text.startswith("ROW "):
                words = text.split()
                design["rows"].append((float(words[3]) / units, float(words[4]) / units,
                                       int(words[7]), float(words[11]) / units))
            elif re.match(r"^(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS|VIAS|REGIONS|GROUPS)\b", text):
                section = text.split()[0]
                statement = ""
            elif text.startswith("END "):
                section = None
            elif section in ("COMPONENTS", "PINS", "BLOCKAGES"):
                statement += " " + text
                if text.endswith(";"):
                    parse_statement(design, section, statement.strip(), units)
                    statement = ""
    return design


def parse_statement(design, section, statement, units):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, float(x) / units, float(y) / units, orient, status)
        else:
            name, master = statement.split()[1:3]
            design["components"][name] = (master, None, None, None, "UNPLACED")
    elif section == "PINS":
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"][name] = (layer.group(1) if layer else None,
                                float(place.group(2)) / units if place else None,
                                float(place.group(3)) / units if place else None)
    elif section == "BLOCKAGES" and "PLACEMENT" in statement:
        rect = [float(value) / units for value in re.findall(r"\( (-?\d+) (-?\d+) \)", statement)[0]
                + re.findall(r"\( (-?\d+) (-?\d+) \)", statement)[1]]
        design["blockages"].append(("SOFT" in statement, rect[0], rect[1], rect[2], rect[3]))


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^set (\w+) (.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def top_of(layers):
    """Highest layer named in a setting such as M2-M6."""
    names = re.findall(r"M\d+|Pad", layers)
    return max(names, key=LAYERS.index)


def box(component, sizes):
    master, x, y, orient, _ = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def side(die, x, y):
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(distances, key=distances.get)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_pins(results, level, design, expected_side, span=None):
    """Each pin on its side and layer; span(name) gives the x range a pin must lie in."""
    misses = []
    for name, (layer, x, y) in sorted(design["pins"].items()):
        if layer is None or x is None or name in ("VDD", "VSS"):
            if name not in ("VDD", "VSS"):
                misses.append(f"{name} unplaced")
            continue
        want = expected_side(name)
        got = side(design["die"], x, y)
        layers = EDGE_LAYERS if want in ("north", "south") else SIDE_LAYERS
        if got != want:
            misses.append(f"{name} on {got}, not {want}")
        elif layer not in layers:
            misses.append(f"{name} on {layer}, not {'/'.join(sorted(layers))}")
        elif span and span(name) and not (span(name)[0] <= x <= span(name)[1]):
            misses.append(f"{name} at x {x:.2f} outside {span(name)[0]:.2f}..{span(name)[1]:.2f}")
    count = len([pin for pin in design["pins"] if pin not in ("VDD", "VSS")])
    results.check(f"{level} pin sides", not misses,
                  f"{count} pins" if not misses else f"{len(misses)} of {count} wrong, such as {misses[0]}")


def check_layers(results, level, settings, limits_path, design):
    top = settings.get("top_routing_layer")
    try:
        with open(limits_path, "rb") as stream:
            locked = tomllib.load(stream)["routing"]["top_layer"]
    except (OSError, KeyError) as error:
        results.check(f"{level} routing layers", False, f"no top_layer in {limits_path} ({error})")
        return
    highest = max((top_of(settings[key]) for key in ("signal_layers", "clock_layers") if key in settings),
                  key=LAYERS.index, default=None)
    pin_layers = {layer for layer, _, _ in design["pins"].values() if layer}
    signal_pin_layers = {layer for name, (layer, _, _) in design["pins"].items() if layer and name not in ("VDD", "VSS")}
    above = [layer for layer in signal_pin_layers if LAYERS.index(layer) > LAYERS.index(locked)]
    passed = top == locked and highest is not None and LAYERS.index(highest) <= LAYERS.index(locked) and not above
    results.check(f"{level} routing layers", passed,
                  f"settings route to {highest} (top_routing_layer {top}), limit {locked}, "
                  f"pins on {', '.join(sorted(pin_layers, key=LAYERS.index))}")


def check_scan(results, level, design):
    plain, scan, asynchronous = [], 0, []
    for name, (master, *_rest) in design["components"].items():
        if master.startswith("SDF"):
            scan += 1
        elif master.startswith("DFFASR"):
            asynchronous.append(name)
        elif master.startswith("DFF"):
            plain.append(name)
    flops = scan + len(plain)
    share = 100.0 * scan / flops if flops else 0.0
    results.check(f"{level} scan flops", flops > 0 and not plain,
                  f"{scan} of {flops} flops with a scan twin are scan flops ({share:.1f}%)"
                  + (f", such as {plain[0]} is not" if plain else ""))
    if asynchronous:
        results.note(f"{level} asynchronous flops", f"{len(asynchronous)} reset synchronizer and divider flops "
                     f"have no scan twin in the kit, such as {sorted(asynchronous)[0]}")


def check_partition(results, build, flow, signoff, sizes):
    level = "dmp_port"
    floorplan = read_def(os.path.join(build, level, "floorplan.def"))
    placed = read_def(os.path.join(build, level, "placed.def"))
    settings = read_settings(os.path.join(flow, level, "setup.tcl"))

    # utilization at the floorplan, before the scan swap and repair
    core_area = sum(sites * step * 0.27 for _, _, sites, step in floorplan["rows"])
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, *_rest in floorplan["components"].values()
                    if not master.startswith("TAPCELL"))
    utilization = 100.0 * cell_area / core_area if core_area else 0.0
    setting = 100.0 * float(settings.get("core_utilization", "0"))
    results.check(f"{level} utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE
                  and abs(setting - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.1f}% of the core at the floorplan (setting {setting:.0f}%, target "
                  f"{TARGET_UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f})")
    placed_area = sum(sizes[master][0] * sizes[master][1] for master, *_rest in placed["components"].values())
    results.note(f"{level} placed utilization", f"{100.0 * placed_area / core_area:.1f}% with scan flops, "
                 "port buffers, repair and taps")

    def expected_side(name):
        if name.startswith("pld_"):
            return "north"
        if PORT_WEST.match(name):
            return "west"
        return "south"

    check_pins(results, level, placed, expected_side)
    check_layers(results, level, settings, os.path.join(signoff, f"{level}.limits.toml"), placed)
    check_scan(results, level, placed)


def check_top(results, build, flow, signoff, sizes):
    level = "dmp_top"
    placed = read_def(os.path.join(build, level, "placed.def"))
    settings = read_settings(os.path.join(flow, level, "setup.tcl"))
    components = placed["components"]

    partitions = sorted((box(component, sizes), name, component[3]) for name, component in components.items()
                        if component[0] == PARTITION)
    srams = {name: component for name, component in components.items() if component[0] == SRAM}

    # partitions in one row along the north edge, upright, with narrow channels
    count = int(settings.get("partition_count", "8"))
    same_row = len({round(bounds[1], 3) for bounds, _, _ in partitions}) == 1
    results.check(f"{level} partitions", len(partitions) == count and same_row
                  and all(orient == "N" for _, _, orient in partitions),
                  f"{len(partitions)} of {count} placed R0 in one row"
                  + ("" if same_row else ", not in one row"))
    channels = [right[0][0] - left[0][2] for left, right in zip(partitions, partitions[1:])]
    results.check(f"{level} partition channels", bool(channels) and 0 < min(channels) and max(channels) <= MAX_PARTITION_CHANNEL,
                  f"{min(channels):.3f} to {max(channels):.3f} um (limit {MAX_PARTITION_CHANNEL:.0f})"
                  if channels else "no partitions")

    # SRAMs upright, in mirrored pairs whose pin edges face a shared channel
    macros = [box(component, sizes) for component in components.values() if component[0] in (SRAM, PARTITION)]
    wrong, narrow, uncovered, pairs = [], [], [], 0
    soft = [rect for is_soft, *rect in placed["blockages"] if is_soft]
    for name, component in sorted(srams.items()):
        bounds = box(component, sizes)
        orient = component[3]
        if orient not in UPRIGHT:
            wrong.append(f"{name} {orient}")
            continue
        facing_west = orient == "N"
        edge = bounds[0] if facing_west else bounds[2]
        neighbours = [other for other in macros if other != bounds and other[1] < bounds[3] and bounds[1] < other[3]
                      and (other[2] <= edge if facing_west else other[0] >= edge)]
        far = max((other[2] for other in neighbours), default=placed["die"][0]) if facing_west \
            else min((other[0] for other in neighbours), default=placed["die"][2])
        width = abs(edge - far)
        if width < MIN_PIN_CHANNEL:
            narrow.append(f"{name} {width:.2f} um")
        channel = (min(edge, far), bounds[1], max(edge, far), bounds[3])
        covered = sum(max(0.0, min(channel[2], rect[2]) - max(channel[0], rect[0]))
                      for rect in soft if rect[1] <= channel[1] and rect[3] >= channel[3])
        if width > 0 and covered / width < MIN_KEEPOUT_COVER:
            uncovered.append(name)
        if not facing_west:
            partner = [other for other_name, other in srams.items() if other[3] == "N"
                       and abs(box(other, sizes)[1] - bounds[1]) < 0.01 and 0 < box(other, sizes)[0] - edge <= 6.0]
            pairs += 1 if partner else 0
    results.check(f"{level} SRAM orientation", len(srams) > 0 and not wrong,
                  f"{len(srams)} SRAMs upright (R0 or MY)" if not wrong else f"not upright: {', '.join(wrong[:3])}")
    expected_pairs = 4 * len(partitions)
    results.check(f"{level} SRAM pairs", pairs == expected_pairs and not narrow,
                  f"{pairs} MY/R0 pairs facing a shared channel (expected {expected_pairs})"
                  + (f", pin channels too narrow: {', '.join(narrow[:3])}" if narrow else ""))
    results.check(f"{level} SRAM pin keep-outs", len(srams) > 0 and not uncovered,
                  "every pin channel under a soft blockage" if not uncovered
                  else f"pin channels without one: {len(uncovered)}, such as that of {uncovered[0]}")

    # nothing placed over a partition or an SRAM
    blocked = [bounds for bounds in macros]
    inside = [name for name, component in components.items() if component[0] not in (SRAM, PARTITION)
              and component[1] is not None and component[0] in sizes
              and any(overlap(box(component, sizes), bounds) for bounds in blocked)]
    results.check(f"{level} macro keep-outs", not inside,
                  "no cell over a partition or an SRAM" if not inside else f"cells over them: {len(inside)}, such as {inside[0]}")

    # pins: payload above, client bus and tx clock below their partition
    spans = {int(re.search(r"\d+$", name).group()): (bounds[0], bounds[2]) for bounds, name, _ in partitions}

    def expected_side(name):
        if re.match(r"^pld\d+_", name):
            return "north"
        if re.match(r"^cli\d+_|^tx_clk_\d+$", name):
            return "south"
        return "west"

    def span(name):
        match = re.match(r"^pld(\d+)_|^cli(\d+)_|^tx_clk_(\d+)$", name)
        if not match:
            return None
        return spans.get(int(next(group for group in match.groups() if group is not None)))

    check_pins(results, level, placed, expected_side, span)
    check_layers(results, level, settings, os.path.join(signoff, f"{level}.limits.toml"), placed)
    check_scan(results, level, placed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--signoff", default="signoff")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, f"{SRAM}.lef"), os.path.join(args.build, PARTITION, "views", f"{PARTITION}.lef")]

    results = Results()
    for level, check in (("dmp_port", check_partition), ("dmp_top", check_top)):
        try:
            sizes = read_lef_sizes(lefs)
            check(results, args.build, args.flow, args.signoff, sizes)
        except (OSError, KeyError, ValueError, IndexError) as error:
            results.check(f"{level} layout", False, f"could not be read: {error}")
    print(f"{'FAIL' if results.failures else 'PASS'}: {results.failures} checks failed")
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
