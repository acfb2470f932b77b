#!/usr/bin/env python3
"""The write side's unit bench at each seed, with its failures keyed by seed and kind."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

CHECK = "check_write_side"
FAIL = re.compile(r"^pack_tb: FAIL at [^)]*\): (.*)$")
# kinds of failure that a row of signoff/pending may name; any other text is "other"
KINDS = {
    "overflow drop outside a packet not closed with an error block": "drop_outside_packet",
}
# The bench prints its first 20 failures only, so a seed with 20 lines may hide
# others and is keyed by the check alone.
SHOWN_FAILURES = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--seeds", required=True, help="seeds, separated by spaces")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    command = os.environ.get("WRITE_SIDE_SIM")
    if not command:
        print(f"failure {CHECK}: WRITE_SIDE_SIM is not set (run make check-write-side)")
        print(f"{CHECK}: 1 failure by key")
        return 2
    log_dir = pathlib.Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)

    seeds = [int(seed) for seed in args.seeds.split()]
    failed = 0
    failures = {}
    for seed in seeds:
        log_path = log_dir / f"seed{seed}.log"
        with open(log_path, "w") as log:
            code = subprocess.run(shlex.split(command) + [str(seed)] + args.files + [f"+seed={seed}"],
                                  stdout=log, stderr=subprocess.STDOUT).returncode
        text = log_path.read_text(errors="replace").splitlines()
        texts = [match.group(1) for match in map(FAIL.match, text) if match]
        passed = "BENCH PASS" in text
        if code == 0 and passed and not texts:
            print(f"seed {seed}  pass")
            continue

        failed += 1
        print(f"seed {seed}  FAIL (exit {code}, log {log_path})")
        for line in [line for line in text if FAIL.match(line) or "watchdog" in line][:2]:
            print("  " + line)
        for message in texts:
            failures.setdefault(f"{CHECK}.seed{seed}.{KINDS.get(message, 'other')}", []).append(message)
        if code not in (0, 1) or passed or not texts or len(texts) >= SHOWN_FAILURES \
                or any("watchdog" in line for line in text):
            failures.setdefault(CHECK, []).append(f"seed {seed}: exit {code}, {len(texts)} failures shown")

    for key, messages in failures.items():
        detail = "; ".join(messages) if key == CHECK else f"{len(messages)} failures, first: {messages[0]}"
        print(f"failure {key}: {detail}")
    print(f"write side: {failed} of {len(seeds)} seeds failed")
    print(f"{CHECK}: {len(failures)} failure{'' if len(failures) == 1 else 's'} by key")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
