#!/usr/bin/env python3
"""Runs the integration steps as make targets, each with its own log.

The checks on the sources and the layout flow run side by side, since they share
nothing. A failing step whose key signoff/pending lists is shown as KNOWN and
does not fail the run; every other failure does.
"""

import argparse
import pathlib
import subprocess
import sys
import threading
import time

# (name, make target, key in signoff/pending for an own check, or None)
SOURCE_STEPS = [
    ("lock", "signoff-lock", None),
    ("reference model", "model-test", None),
    ("sign-off function checks and mutants", "signoff-function", None),
    ("four-state reset check", "check-xprop", "check_xprop"),
    ("cfg_clk divider and phase across reset offsets", "check-cfg-phase", None),
    ("testbench runs in four states", "check-four-state-bench", "check_four_state_bench"),
    ("rate-buffer crossings with late synchronizer bits", "check-cdc", None),
    ("Local Fault only on an empty buffer", "check-underrun", "check_underrun"),
    ("write side's unit bench", "check-write-side", "check_write_side"),
]
LAYOUT_STEPS = [
    ("flow at full size", "ci-flow", None),
    ("sign-off early checks", "signoff-early", None),
    ("floorplan and scan targets", "check-floorplan", "check_floorplan"),
    ("cell mix, hold buffers and utilization", "check-cells", "check_cells"),
    ("routed slack and router violations", "check-routed", None),
    ("scan shift through every partition chain", "scan-test-port", "check_scan"),
    ("scan shift through every top chain", "scan-test-top", "check_scan"),
    ("shift-mode payload false path", "check-shift-capture", None),
    ("equivalence of the last netlists", "equivalence", "equivalence"),
    ("flat timing and clock figures", "check-flat-timing", "check_flat_timing"),
    ("hand-off views of both levels", "handoff", None),
    ("stand-alone SDC against the project SDC", "check-handoff-sdc", None),
]


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def run_steps(steps, log_dir, known, results, lock):
    for name, target, key in steps:
        log_path = log_dir / f"{target}.log"
        start = time.time()
        with open(log_path, "w") as log:
            code = subprocess.run(["make", target], stdout=log, stderr=subprocess.STDOUT).returncode
        minutes = (time.time() - start) / 60.0
        if code == 0:
            verdict = "PASS"
        elif key is not None and key in known:
            verdict = "KNOWN"
        else:
            verdict = "FAIL"
        with lock:
            print(f"{verdict:5} {name} (make {target}, {minutes:.1f} min, log {log_path})", flush=True)
            if verdict != "PASS":
                for line in log_path.read_text(errors="replace").splitlines()[-25:]:
                    print("      " + line)
            results.append(verdict)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--only", nargs="*", help="make targets to run")
    args = parser.parse_args()

    log_dir = pathlib.Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    known = pending_keys(pathlib.Path("signoff/pending"))
    groups = [SOURCE_STEPS, LAYOUT_STEPS]
    if args.only:
        groups = [[step for step in group if step[1] in args.only] for group in groups]

    results = []
    lock = threading.Lock()
    threads = [threading.Thread(target=run_steps, args=(group, log_dir, known, results, lock))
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
