#!/usr/bin/env python3
"""Hold cfg_phase's path to the master's core_clk register within one core_clk period."""

import argparse
import os
import re
import sys

from sdc_delays import SdcError, delay, read

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBERTY = os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
ROW = re.compile(r"``cfg_phase``.*?([0-9][0-9,]*(?:\.[0-9]+)?) ps")


def chip_share(notes):
    """The chip's share from the port budgets of the integration notes (ps)."""
    with open(notes) as stream:
        text = stream.read()
    section = re.search(r"\nPort budgets\n-+\n(.*?)\n\S[^\n]*\n[-~=]+\n", text, re.S)
    if not section:
        raise SdcError(f"{notes}: no section Port budgets")
    lines = section.group(1).splitlines()
    borders = [number for number, line in enumerate(lines) if re.match(r"^=+( +=+)+$", line)]
    if len(borders) != 3:
        raise SdcError(f"{notes}: the section Port budgets holds no table")
    rows = [line for line in lines[borders[1]:borders[2]] if "``cfg_phase``" in line]
    figure = ROW.search(rows[0]) if len(rows) == 1 else None
    if not figure:
        raise SdcError(f"{notes}: expected one row of cfg_phase with a figure in ps, found {rows}")
    return float(figure.group(1).replace(",", ""))


def register_setup(liberty):
    """The largest setup table entry of the kit's plain flops (ps)."""
    with open(liberty) as stream:
        text = stream.read()
    if 'time_unit : "1ps"' not in text:
        raise SdcError(f"{liberty}: time unit is not 1ps")
    found = []
    for cell in re.split(r"\n\s*cell \(", text)[1:]:
        if not cell.startswith("DFFHQN"):
            continue
        for arc in re.split(r"\n\s*timing \(\) \{", cell)[1:]:
            arc = re.split(r"internal_power|\bpin \(|\bff \(", arc)[0]
            if "timing_type : setup_rising;" in arc:
                for table in re.findall(r"values \((.*?)\);", arc, re.S):
                    found += [float(value) for value in re.findall(r"-?[0-9]+(?:\.[0-9]+)?", table)]
    if not found:
        raise SdcError(f"{liberty}: no setup table of a DFFHQN cell")
    return max(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", default="constraints/dmp_top/func.sdc")
    parser.add_argument("--shift-sdc", default="constraints/dmp_top/shift.sdc")
    parser.add_argument("--notes", default="doc/integration.rst")
    parser.add_argument("--liberty", default=LIBERTY)
    args = parser.parse_args()

    try:
        sdc = read(args.sdc)
        output = delay(sdc, "output", "max", "cfg_phase")
        shift = delay(read(args.shift_sdc), "output", "max", "cfg_phase")
        core = sdc["periods"]["core_clk"]
        launch = sdc["periods"][output["clock"]]
        chip = chip_share(args.notes)
        setup = register_setup(args.liberty)
    except (OSError, KeyError, SdcError) as error:
        print(f"check_cfg_phase_budget: FAIL  {error}")
        return 1

    # The output delay leaves the block one period of its clock less that delay.
    block = launch - output["value"]
    total = block + chip + setup
    print(f"cfg_phase: output delay {output['value']:.2f} ps on {output['clock']} ({output['line']}), "
          f"period {launch:.2f} ps")
    print(f"  block {block:.2f} + chip {chip:.2f} + register setup {setup:.2f} = {total:.2f} ps, "
          f"core_clk period {core:.2f} ps")
    failed = total > core
    if shift["value"] != output["value"]:
        print(f"  shift mode output delay {shift['value']:.2f} ps ({shift['line']}) differs")
        failed = True
    print(f"check_cfg_phase_budget: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
