#!/usr/bin/env python3
"""Every run of the top-level testbench in a four-state simulation.

Registers start at X there, so a value that the RTL never resets shows as X
in a register read, where the two-state runs of sign-off read 0. A run passes
only on the bench's own PASS line with no ERROR line.
"""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

RUNS = ["workload", "ppm", "lock", "resets", "ecc", "overflow", "registers", "markers", "burst"]
PORT = re.compile(r"\(port (\d)\b")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--runs", nargs="*", default=RUNS)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    command = os.environ.get("FOUR_STATE_BENCH_SIM")
    if not command:
        print("four-state bench: FOUR_STATE_BENCH_SIM is not set (run make check-four-state-bench)")
        return 2
    log_dir = pathlib.Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)

    failed = 0
    for run in args.runs:
        log_path = log_dir / f"{run}.log"
        start = time.time()
        with open(log_path, "w") as log:
            code = subprocess.run(shlex.split(command) + [f"+test={run}"] + args.files,
                                  stdout=log, stderr=subprocess.STDOUT).returncode
        text = log_path.read_text(errors="replace").splitlines()
        verdicts = [line.split()[1] for line in text if line.startswith("BENCH ")]
        errors = [line for line in text if line.startswith("ERROR")]
        if code != 0:
            verdict = f"FAIL (exit {code})"
        elif verdicts != ["PASS"]:
            verdict = "FAIL" if verdicts else "FAIL (no verdict line)"
        elif errors:
            verdict = "FAIL (ERROR lines)"
        else:
            verdict = "PASS"
        failed += verdict != "PASS"
        ports = sorted({match.group(1) for line in errors for match in PORT.finditer(line)})
        detail = f", {len(errors)} errors, ports {' '.join(ports) or 'none named'}" if errors else ""
        print(f"{verdict:24} {run} ({time.time() - start:.1f} s{detail}, log {log_path})")
        for line in errors[:3]:
            print("    " + line)

    print(f"four-state bench: {len(args.runs) - failed} of {len(args.runs)} runs passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
