#!/usr/bin/env python3
"""Runs the integration steps in order, each as a make target with its own log."""

import argparse
import pathlib
import subprocess
import sys
import time

# step name, make target; later steps still run after a failure so every miss shows
STEPS = [
    ("lock", "signoff-lock"),
    ("reference model", "model-test"),
    ("sign-off function checks", "signoff-function"),
    ("flow through placement", "flow"),
    ("sign-off early checks", "signoff-early"),
    ("floorplan and scan targets", "check-floorplan"),
    ("cell mix and hold buffers", "check-cells"),
    ("four-state reset check", "check-xprop"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--only", nargs="*", help="names of make targets to run")
    args = parser.parse_args()

    log_dir = pathlib.Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    steps = [step for step in STEPS if not args.only or step[1] in args.only]

    passed = 0
    failed = 0
    for name, target in steps:
        log_path = log_dir / f"{target}.log"
        start = time.time()
        with open(log_path, "w") as log:
            result = subprocess.run(["make", target], stdout=log, stderr=subprocess.STDOUT)
        minutes = (time.time() - start) / 60.0
        verdict = "PASS" if result.returncode == 0 else "FAIL"
        print(f"{verdict}  {name} (make {target}, {minutes:.1f} min, log {log_path})", flush=True)
        if result.returncode == 0:
            passed += 1
        else:
            failed += 1
            with open(log_path) as log:
                tail = log.readlines()[-25:]
            for line in tail:
                print("    " + line.rstrip())

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
