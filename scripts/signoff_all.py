#!/usr/bin/env python3
"""Sign-off of both levels from the sources: layouts, sign-off runs and own checks.

Each step is a make target with its own log. The layouts are built first; the
partition is signed off before the top, whose run reads the partition's figures;
then every own check runs, on the final layouts where it reads them. The run
ends with one line per level and per check. Only SIGNOFF PASS at both levels
and a pass of every check close the run. A check whose every failure has its own
row in signoff/pending (KNOWN) leaves the levels open, as the sign-off command's
OPEN does, without failing the run.

With --release, both sign-off runs apply the release bars, under which an open
item fails, and so does a KNOWN check.
"""

import argparse
import pathlib
import re
import subprocess
import sys
import time

from pending import judge, own_rows

LAYOUT_STEPS = [
    ("layouts of both levels to GDS, ECO stages and views", "-j2 ci-flow"),
    ("SRAM view for power analysis", "sram-power-view"),
]
SIGNOFF_STEPS = [
    ("dmp_port", "signoff-run-port"),
    ("dmp_top", "signoff-run-top"),
]
CHECK_STEPS = [
    ("flat timing, both modes at SS, TT and FF, with clock insertion and skew", "check-flat-timing"),
    ("SRAM-port budgets from the designed clock lead", "check-sram-port-budgets"),
    ("static drop of both levels added per rail", "check-drop-sum"),
    ("hold buffers, SLVT share and utilization", "check-cells"),
    ("floorplan, channels and scan targets", "check-floorplan"),
    ("scan shift through every partition chain", "scan-test-port"),
    ("scan shift through every top chain", "scan-test-top"),
    ("four-state reset check", "check-xprop"),
    ("shift-mode payload false path", "check-shift-capture"),
    ("routed slack and router violations", "check-routed"),
    ("stand-alone SDC against the project SDC", "check-handoff-sdc"),
    ("hand-off views of both levels", "handoff"),
    ("equivalence of the final netlists", "equivalence"),
    ("reference model", "model-test"),
    ("cfg_clk divider and phase across reset offsets", "check-cfg-phase"),
    ("cfg_phase budget within one core_clk period", "check-cfg-phase-budget"),
    ("testbench runs in four states", "check-four-state-bench"),
    ("rate-buffer crossings with late synchronizer bits", "check-cdc"),
    ("Local Fault only on an empty buffer", "check-underrun"),
    ("write side's unit bench", "check-write-side"),
]
VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)\b")


def run(target, log_dir, extra=()):
    log_path = log_dir / f"{target.split()[-1]}.log"
    arguments = target.split() + list(extra)
    start = time.time()
    with open(log_path, "w") as log:
        code = subprocess.run(["make", *arguments], stdout=log, stderr=subprocess.STDOUT).returncode
    return code, (time.time() - start) / 60.0, log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log-dir", default="build/signoff_all")
    parser.add_argument("--release", action="store_true", help="apply the release bars in both sign-off runs")
    args = parser.parse_args()
    signoff_extra = ["SIGNOFF_FLAGS=--release"] if args.release else []
    log_dir = pathlib.Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    try:
        rows = own_rows(pathlib.Path("signoff/pending"))
    except ValueError as error:
        print(f"signoff: {error}")
        return 1

    lines = []
    failed = 0
    for name, target in LAYOUT_STEPS:
        code, minutes, log_path = run(target, log_dir)
        verdict = "PASS" if code == 0 else "FAIL"
        print(f"{verdict:7} {name} (make {target}, {minutes:.1f} min, log {log_path})", flush=True)
        if code != 0:
            print("signoff: the layouts did not build, so nothing can be signed off")
            return 1

    for level, target in SIGNOFF_STEPS:
        code, minutes, log_path = run(target, log_dir, signoff_extra)
        verdicts = [VERDICT.match(line) for line in log_path.read_text(errors="replace").splitlines()]
        verdicts = [match.group(1) for match in verdicts if match]
        verdict = verdicts[-1] if verdicts else "NONE"
        if verdict != "PASS" or code != 0:
            failed += 1
        line = f"{'SIGNOFF ' + verdict:16} {level} (make {target}, {minutes:.1f} min, log {log_path})"
        lines.append(line)
        print(line, flush=True)

    known = 0
    for name, target in CHECK_STEPS:
        code, minutes, log_path = run(target, log_dir)
        verdict, notes = judge(target, code, log_path.read_text(errors="replace"), rows)
        failed += verdict == "FAIL"
        known += verdict == "KNOWN"
        line = f"{verdict:16} {name} (make {target}, {minutes:.1f} min, log {log_path})"
        lines.append(line)
        print(line, flush=True)
        for note in notes:
            print("                 " + note, flush=True)

    print("\nsummary")
    for line in lines:
        print(line)
    summary = f"signoff: {len(lines) - failed - known} of {len(lines)} passed"
    if known:
        summary += f", {known} KNOWN (listed in signoff/pending)"
    if failed:
        print(summary)
        return 1
    if known:
        print(summary + (", which the release bars fail" if args.release else ", so both levels stay open"))
        return 1 if args.release else 0
    print(summary + (", both levels released" if args.release else ", both levels signed off"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
