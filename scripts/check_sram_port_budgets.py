#!/usr/bin/env python3
"""Hold the partition's SRAM-port delays to those that the designed SRAM clock lead gives."""

import argparse
import os
import re
import sys

from sdc_delays import SdcError, delay, read

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBERTY = os.path.join(PLATFORM, "lib", "NLDM", "fakeregfile_64x64.lib")
LEAD = re.compile(r"The lead is ([0-9.]+) ps at FF and ([0-9.]+) ps at SS, with a tolerance of ([0-9.]+) ps "
                  r"at FF and ([0-9.]+) ps at SS")

# the top's share: wire and buffers to the SRAM pins, and from its outputs (ps)
WIRE_TO_SRAM = 120
WIRE_FROM_SRAM_MAX = 170
WIRE_FROM_SRAM_MIN = 34
# derate on the SRAM's typical-only view
SRAM_DERATE = 0.10
# rounding of the figures in the SDC (ps)
TOLERANCE = 0.5

OUTPUTS = ["wr_en", "wr_addr[0]", "wr_data[0]", "rd_en", "rd_addr[0]"]
INPUTS = ["rd_data[0]"]


def designed_lead(specification):
    """Lead and tolerance of the SRAM clocks at FF and SS (ps)."""
    with open(specification) as stream:
        text = " ".join(stream.read().split())
    found = LEAD.findall(text)
    if len(found) != 1:
        raise SdcError(f"{specification}: expected one sentence giving the SRAM clock lead, found {len(found)}")
    ff, ss, ff_tolerance, ss_tolerance = map(float, found[0])
    return {"FF": (ff - ff_tolerance, ff + ff_tolerance), "SS": (ss - ss_tolerance, ss + ss_tolerance)}


def held_lead(report):
    """Lead and tolerance at FF that the clock report of flat timing holds (ps)."""
    with open(report) as stream:
        found = re.findall(r"^set sram_lead \{core_clk \{([0-9.]+) ([0-9.]+)\}\}$", stream.read(), re.M)
    if len(found) != 1:
        raise SdcError(f"{report}: expected one sram_lead setting for core_clk, found {len(found)}")
    lead, tolerance = map(float, found[0])
    return (lead - tolerance, lead + tolerance)


def sram_timing(liberty):
    """Largest setup and hold of the SRAM's inputs and its clock to output (ps)."""
    with open(liberty) as stream:
        text = stream.read()
    unit = re.search(r'time_unit : "1(ps|ns)"', text)
    if not unit:
        raise SdcError(f"{liberty}: no time unit")
    scale = 1000.0 if unit.group(1) == "ns" else 1.0
    figures = {"setup_rising": [], "hold_rising": [], "rising_edge": []}
    for arc in re.split(r"\n\s*timing\s*\(\)\s*\{", text)[1:]:
        arc = re.split(r"transition|internal_power|\bpin\s*\(|\bbus\s*\(", arc)[0]
        kind = re.search(r"timing_type : (\w+)", arc)
        if kind and kind.group(1) in figures:
            for table in re.findall(r"values \((.*?)\)", arc, re.S):
                figures[kind.group(1)] += [scale * float(value) for value in re.findall(r"[0-9]+\.[0-9]+", table)]
    if not all(figures.values()):
        raise SdcError(f"{liberty}: missing {[kind for kind, values in figures.items() if not values]}")
    return {kind: max(values) for kind, values in figures.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", nargs="*", default=["constraints/dmp_port/func.sdc", "constraints/dmp_port/shift.sdc"])
    parser.add_argument("--specification", default="doc/specification.rst")
    parser.add_argument("--clock-report", default="scripts/clock_report.tcl")
    parser.add_argument("--liberty", default=LIBERTY)
    args = parser.parse_args()

    try:
        lead = designed_lead(args.specification)
        held = held_lead(args.clock_report)
        sram = sram_timing(args.liberty)
        files = [(path, read(path)) for path in args.sdc]
    except (OSError, SdcError) as error:
        print(f"check_sram_port_budgets: FAIL  {error}")
        return 1

    # Setup takes the longest lead at SS, hold the shortest at FF. A minimum output delay
    # of D asks for an arrival no earlier than -D, and the SRAM takes its hold from a clock
    # that leads ours, so the output's minimum delay is the lead less the hold.
    access = sram["rising_edge"]
    expected = {
        ("output", "max"): sram["setup_rising"] + WIRE_TO_SRAM + lead["SS"][1],
        ("output", "min"): lead["FF"][0] - sram["hold_rising"],
        ("input", "max"): access * (1 + SRAM_DERATE) + WIRE_FROM_SRAM_MAX - lead["SS"][0],
        ("input", "min"): access * (1 - SRAM_DERATE) + WIRE_FROM_SRAM_MIN - lead["FF"][1],
    }
    print(f"lead {lead['FF'][0]:.0f} to {lead['FF'][1]:.0f} ps at FF, {lead['SS'][0]:.0f} to {lead['SS'][1]:.0f} ps "
          f"at SS; SRAM setup {sram['setup_rising']:.0f}, hold {sram['hold_rising']:.0f}, "
          f"clock to output {access:.0f} ps")

    failed = held != lead["FF"]
    if failed:
        print(f"FAIL  flat timing holds the lead at FF to {held[0]:.0f} to {held[1]:.0f} ps ({args.clock_report})")
    for path, sdc in files:
        for kind, names in (("output", OUTPUTS), ("input", INPUTS)):
            for name in names:
                for side in ("max", "min"):
                    want = expected[(kind, side)]
                    try:
                        found = delay(sdc, kind, side, name)
                    except SdcError as error:
                        print(f"FAIL  {path} {name}: {error}")
                        failed += 1
                        continue
                    good = abs(found["value"] - want) <= TOLERANCE
                    note = " (sign reversed)" if not good and abs(found["value"] + want) <= TOLERANCE else ""
                    print(f"{'PASS' if good else 'FAIL'}  {name} {kind} -{side} {found['value']:.1f} ps, "
                          f"derived {want:.1f} ps{note} ({found['line']})")
                    failed += not good
    print(f"check_sram_port_budgets: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
