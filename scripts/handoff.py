#!/usr/bin/env python3
"""Collect the hand-off views of both levels from their final databases, with a manifest."""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_cells  # noqa: E402

PARTITION = "dmp_port"
TOP = "dmp_top"
SRAM = "fakeregfile_64x64"
PARTITION_COPIES = 8
SRAM_COUNT = 72


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            value.update(chunk)
    return value.hexdigest()


class Digests(dict):
    def __missing__(self, path):
        self[path] = digest(path)
        return self[path]


def views(build, level, corners, modes):
    """(kind, corner or mode, source, name in the hand-off, stamp of the stage that wrote it)."""
    folder = os.path.join(build, level)
    rows = [("GDS", "all", os.path.join(folder, "final.gds"), f"{level}.gds", "gds"),
            ("LEF abstract", "all", os.path.join(folder, "views", f"{level}.lef"), f"{level}.lef", "finish"),
            ("netlist", "all", os.path.join(folder, "final.v"), f"{level}.v", "finish")]
    rows += [("Liberty", corner, os.path.join(folder, "views", f"{level}_{corner}.lib"), f"{level}_{corner}.lib",
              f"final_views_{corner}") for corner in corners]
    rows += [("SPEF", ", ".join(corners), os.path.join(folder, "final.spef"), f"{level}.spef", "finish")]
    rows += [("SDC", mode, os.path.join(folder, "sdc", f"{mode}.sdc"), f"{level}_{mode}.sdc", None)
             for mode in modes]
    return rows


def stamp_faults(build, stamp, digests):
    """Layout files that a stage's stamp records otherwise than they now are."""
    faults = []
    with open(stamp) as stream:
        lines = stream.read().splitlines()
    for line in lines[1:]:
        if line.startswith("command "):
            continue
        written = line.startswith("output ")
        value, path = line[len("output "):].split("  ", 1) if written else line.split("  ", 1)
        if not path.startswith(build.rstrip("/") + "/"):
            continue
        if not os.path.isfile(path):
            faults.append(f"{path} is gone")
        elif digests[path] != value:
            faults.append(f"{path} is not the file that {os.path.basename(stamp)} {'wrote' if written else 'read'}")
    return faults


def gds_contents(path, level):
    """Top cell and, at the top, the partitions merged and the SRAMs left empty."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top.name != level:
        raise ValueError(f"top cell {top.name}, expected {level}")
    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    if level != TOP:
        return f"top cell {level}, {layout.cells()} cells"
    partition = layout.cell(PARTITION)
    if partition is None or partition.is_empty() or counts.get(PARTITION) != PARTITION_COPIES:
        raise ValueError(f"expected {PARTITION_COPIES} copies of a drawn {PARTITION}, found {counts.get(PARTITION, 0)}")
    sram = layout.cell(SRAM)
    if sram is None or counts.get(SRAM) != SRAM_COUNT:
        raise ValueError(f"expected {SRAM_COUNT} {SRAM}, found {counts.get(SRAM, 0)}")
    sram_state = "empty" if sram.is_empty() else "drawn"
    return (f"top cell {level}, {counts[PARTITION]} copies of {PARTITION} merged from its GDS, "
            f"{counts[SRAM]} {SRAM} {sram_state}")


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()
    levels = [PARTITION, TOP]
    digests = Digests()

    # every input first, so that a missing or stale one stops the hand-off before any copy
    rows = {level: views(args.build, level, args.corners, args.modes) for level in levels}
    faults = []
    for level in levels:
        database = os.path.join(args.build, level, "final.odb")
        if not os.path.isfile(database):
            faults.append(f"{database} is missing")
            continue
        for kind, scope, source, name, stage in rows[level]:
            if not os.path.isfile(source):
                faults.append(f"{source} ({level} {kind} {scope}) is missing")
                continue
            if stage:
                stamp = os.path.join(args.build, level, f"{stage}.sha256")
                if not os.path.isfile(stamp):
                    faults.append(f"{stamp} is missing, so {source} has no record of its inputs")
                else:
                    faults += stamp_faults(args.build, stamp, digests)
            elif kind == "SDC":
                with open(source) as stream:
                    header = stream.readline()
                if f"sha256 {digests[database][:12]}" not in header:
                    faults.append(f"{source} was not resolved on the present {database}")
    faults = sorted(set(faults))
    if faults:
        for fault in faults:
            print(f"handoff: {fault}")
        return 1

    # contents
    gds = {}
    for level in levels:
        try:
            gds[level] = gds_contents(os.path.join(args.build, level, "final.gds"), level)
        except (ImportError, OSError, RuntimeError, ValueError) as error:
            print(f"handoff: {args.build}/{level}/final.gds could not be checked: {error}")
            return 1
        print(f"handoff: {level} GDS, {gds[level]}")

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    cells = {}
    for level in levels:
        lefs = [os.path.join(platform, name) for name in sorted(os.listdir(platform)) if name.endswith(".lef")]
        if level == TOP:
            lefs.append(os.path.join(args.build, PARTITION, "views", f"{PARTITION}.lef"))
        macros, sites = check_cells.read_lefs(lefs)
        figures = check_cells.measure(os.path.join(args.build, level, "final.def"), macros, sites)
        cells[level] = figures
        print(f"handoff: {level} hold buffers {100 * figures['hold_area'] / figures['cell_area']:.2f}% of cell area, "
              f"SLVT {100 * figures['threshold']['SLVT'] / figures['cells']:.1f}% of cells")

    # copies
    for level in levels:
        folder = os.path.join(args.out, level)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        os.makedirs(folder)
        for kind, scope, source, name, stage in rows[level]:
            shutil.copyfile(source, os.path.join(folder, name))
        print(f"handoff: {level} in {folder}")

    # manifest
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    lines = ["Pollux-DMP hand-off views", "=========================", "",
             f"Written by ``make handoff`` (``scripts/handoff.py``) at commit ``{commit or 'unknown'}``.",
             "Each file stands in the folder of its level, and the checksum is the first 12 digits of",
             "its sha256. The views come from these final databases:", ""]
    lines += [f"- ``{args.build}/{level}/final.odb``, sha256 {digests[os.path.join(args.build, level, 'final.odb')][:12]}"
              for level in levels]
    lines += [""]
    view_rows = []
    for level in levels:
        for kind, scope, source, name, stage in rows[level]:
            view_rows.append((f"``{level}/{name}``", level, kind, scope, f"``{source}``", digests[source][:12]))
    lines += table(("File", "Level", "View", "Corner or mode", "Source", "sha256"), view_rows)
    lines += ["",
              "The kit has one set of extraction rules, so one extraction serves every corner, and each",
              "level's SPEF is the one file for SS, TT and FF.",
              "",
              f"GDS of the partition: {gds[PARTITION]}.",
              "",
              f"GDS of the top: {gds[TOP]}.",
              "The kit has no layout of the SRAM, so it stays an empty cell of its LEF's name and",
              "size, into which the chip merges the SRAM's own layout.",
              "",
              "The SRAM has a typical timing view only, so the SRAM paths in every Liberty view are",
              "estimates.",
              "",
              "Cells",
              "-----",
              "",
              "Counted from each level's ``final.def`` by ``scripts/check_cells.py``'s rules: hold buffers",
              "are the cells that hold repair named, as a share of standard-cell area without fill and",
              "taps, and the SLVT share counts cells. The top's figures leave out the partitions.",
              ""]
    cell_rows = []
    for level in levels:
        figures = cells[level]
        hold = 100 * figures["hold_area"] / figures["cell_area"]
        slvt = 100 * figures["threshold"]["SLVT"] / figures["cells"]
        cell_rows.append((level, f"{figures['cells']:,}", f"{figures['cell_area']:,.1f}",
                          f"{figures['hold']:,} ({figures['hold_area']:,.1f} um2)",
                          f"{hold:.2f}% ({'within' if hold < check_cells.MAX_HOLD_AREA_SHARE else 'over'} "
                          f"{check_cells.MAX_HOLD_AREA_SHARE:.0f}%)",
                          f"{slvt:.1f}% ({'within' if slvt <= check_cells.MAX_SLVT_SHARE else 'over'} "
                          f"{check_cells.MAX_SLVT_SHARE:.0f}%)"))
    lines += table(("Level", "Cells", "Area (um2)", "Hold buffers", "Hold share", "SLVT share"), cell_rows)
    manifest = os.path.join(args.out, "MANIFEST.rst")
    with open(manifest, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff: manifest in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
