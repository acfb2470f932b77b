#!/usr/bin/env python3
"""Sign-off of both levels from the sources: layouts, sign-off runs and own checks.

Each step is a make target with its own log. The layouts are built first; the
partition is signed off before the top, whose run reads the partition's figures;
then every own check runs on the final layouts. The run ends with one line per
level and per check. Only SIGNOFF PASS at both levels and a pass of every check
close the run.

With --release, both sign-off runs apply the release bars, under which an open
item fails.
"""

import argparse
import pathlib
import re
import subprocess
import sys
import time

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
    ("static drop of both levels added per rail", "check-drop-sum"),
    ("hold buffers, SLVT share and utilization", "check-cells"),
    ("floorplan, channels and scan targets", "check-floorplan"),
    ("scan shift through every partition chain", "scan-test-port"),
    ("scan shift through every top chain", "scan-test-top"),
    ("four-state reset check", "check-xprop"),
    ("shift-mode payload false path", "check-shift-capture"),
    ("routed slack and router violations", "check-routed"),
    ("stand-alone SDC against the project SDC", "check-handoff-sdc"),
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

    for name, target in CHECK_STEPS:
        code, minutes, log_path = run(target, log_dir)
        verdict = "PASS" if code == 0 else "FAIL"
        failed += code != 0
        line = f"{verdict:16} {name} (make {target}, {minutes:.1f} min, log {log_path})"
        lines.append(line)
        print(line, flush=True)

    print("\nsummary")
    for line in lines:
        print(line)
    closed = ", both levels released" if args.release else ", both levels signed off"
    print(f"signoff: {len(lines) - failed} of {len(lines)} passed" + ("" if failed else closed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
