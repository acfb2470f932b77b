#!/usr/bin/env python3
"""Every run of the top-level testbench in a four-state simulation.

Registers start at X there, so a value that the RTL never resets shows as X
in a register read, where the two-state runs of sign-off read 0. A run passes
only on the bench's own PASS line with no ERROR line. Failures are keyed by run
and by the port or global register that an ERROR line names
(check_four_state_bench.resets.port3, check_four_state_bench.resets.IRQ_PORTS),
or by run and "other".
"""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

RUNS = ["workload", "ppm", "lock", "relock", "resets", "ecc", "overflow", "registers", "markers", "burst",
        "transcode", "late_tx", "overflow_marked", "restart_gap", "burst_gap", "restart_lead"]
PORT = re.compile(r"\(port (\d)\b")
# a register read names its port or global register first in parentheses
READ = re.compile(r"register 0x[0-9a-f]+ \((?:port (\d)|([A-Z][A-Z0-9_]*))\b")
NAMED_PORT = re.compile(r"\bport (\d)\b")
TOTALS = re.compile(r"^NOTE .* (\d+) failures, (\d+) scoreboard mismatches$")
CHECK = "check_four_state_bench"
# The bench prints its first 40 errors only. A run with more, or with a scoreboard
# mismatch or no verdict, is keyed by the check alone, which no row can list.
SHOWN_ERRORS = 40


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--runs", nargs="*", default=RUNS)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    command = os.environ.get("FOUR_STATE_BENCH_SIM")
    if not command:
        print(f"failure {CHECK}: FOUR_STATE_BENCH_SIM is not set (run make check-four-state-bench)")
        print(f"{CHECK}: 1 failure by key")
        return 2
    log_dir = pathlib.Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)

    failed = 0
    failures = {}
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

        # failures by key
        if verdict == "PASS":
            continue
        for line in errors:
            read, named = READ.search(line), NAMED_PORT.search(line)
            if read:
                subject = f"port{read.group(1)}" if read.group(1) else read.group(2)
            else:
                subject = f"port{named.group(1)}" if named else "other"
            failures.setdefault(f"{CHECK}.{run}.{subject}", []).append(line)
        totals = [TOTALS.match(line) for line in text]
        totals = [match for match in totals if match]
        reason = None
        if code not in (0, 1) or verdicts != ["FAIL"]:
            reason = verdict
        elif not totals:
            reason = "no failure count in the log"
        elif int(totals[-1].group(2)):
            reason = f"{totals[-1].group(2)} scoreboard mismatches"
        elif int(totals[-1].group(1)) != len(errors) or len(errors) >= SHOWN_ERRORS:
            reason = f"{totals[-1].group(1)} failures, {len(errors)} of them shown"
        if reason:
            failures.setdefault(CHECK, []).append(f"{run}: {reason}")

    for key, lines in failures.items():
        detail = "; ".join(lines) if key == CHECK else f"{len(lines)} errors, first: {lines[0]}"
        print(f"failure {key}: {detail}")
    print(f"four-state bench: {len(args.runs) - failed} of {len(args.runs)} runs passed")
    print(f"{CHECK}: {len(failures)} failure{'' if len(failures) == 1 else 's'} by key")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
