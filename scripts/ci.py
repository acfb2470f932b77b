#!/usr/bin/env python3
"""Runs the integration steps as make targets, each with its own log.

The checks on the sources and the layout flow run side by side, since they share
nothing. A step fails unless it passes or every failure that it printed has its
own row in signoff/pending (KNOWN).
"""

import argparse
import pathlib
import subprocess
import sys
import threading
import time

from pending import check_name, judge, own_rows
from signoff_all import CHECK_STEPS

# (name, make target)
SOURCE_STEPS = [
    ("lock", "signoff-lock"),
    ("reference model", "model-test"),
    ("sign-off function checks and mutants", "signoff-function"),
    ("four-state reset check", "check-xprop"),
    ("cfg_clk divider and phase across reset offsets", "check-cfg-phase"),
    ("cfg_phase budget within one core_clk period", "check-cfg-phase-budget"),
    ("SRAM-port budgets from the designed clock lead", "check-sram-port-budgets"),
    ("testbench runs in four states", "check-four-state-bench"),
    ("rate-buffer crossings with late synchronizer bits", "check-cdc"),
    ("Local Fault only on an empty buffer", "check-underrun"),
    ("write side's unit bench", "check-write-side"),
]
LAYOUT_STEPS = [
    ("flow at full size", "ci-flow"),
    ("sign-off early checks", "signoff-early"),
    ("floorplan and scan targets", "check-floorplan"),
    ("cell mix, hold buffers and utilization", "check-cells"),
    ("routed slack and router violations", "check-routed"),
    ("scan shift through every partition chain", "scan-test-port"),
    ("scan shift through every top chain", "scan-test-top"),
    ("shift-mode payload false path", "check-shift-capture"),
    ("equivalence of the last netlists", "equivalence"),
    ("flat timing and clock figures", "check-flat-timing"),
    ("hand-off views of both levels", "handoff"),
    ("stand-alone SDC against the project SDC", "check-handoff-sdc"),
]


def run_steps(steps, log_dir, rows, results, lock):
    for name, target in steps:
        log_path = log_dir / f"{target}.log"
        start = time.time()
        with open(log_path, "w") as log:
            code = subprocess.run(["make", target], stdout=log, stderr=subprocess.STDOUT).returncode
        minutes = (time.time() - start) / 60.0
        text = log_path.read_text(errors="replace")
        verdict, notes = judge(target, code, text, rows)
        with lock:
            print(f"{verdict:5} {name} (make {target}, {minutes:.1f} min, log {log_path})", flush=True)
            for note in notes:
                print("      " + note)
            if verdict != "PASS":
                for line in text.splitlines()[-25:]:
                    print("      " + line)
            results.append(verdict)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--only", nargs="*", help="make targets to run")
    args = parser.parse_args()

    log_dir = pathlib.Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    groups = [SOURCE_STEPS, LAYOUT_STEPS]
    if args.only:
        groups = [[step for step in group if step[1] in args.only] for group in groups]

    # every own row must belong to a step of this sequence or of make signoff
    try:
        rows = own_rows(pathlib.Path("signoff/pending"))
    except ValueError as error:
        print(f"FAIL  signoff/pending: {error}")
        return 1
    steps = SOURCE_STEPS + LAYOUT_STEPS + CHECK_STEPS
    checks = {check_name(target) for _, target in steps}
    strays = sorted(key for key in rows if key.split(".", 1)[0] not in checks)
    for key in strays:
        print(f"FAIL  signoff/pending: {key} belongs to no step")

    results = ["FAIL"] * len(strays)
    lock = threading.Lock()
    threads = [threading.Thread(target=run_steps, args=(group, log_dir, rows, results, lock))
               for group in groups if group]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    failed = results.count("FAIL")
    known_count = results.count("KNOWN")
    passed = len(results) - failed - known_count
    print(f"{passed} passed, {known_count} known (listed in signoff/pending), {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
