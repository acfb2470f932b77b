#!/usr/bin/env python3
"""Run flat timing of both levels in every mode and corner, and sum up the verdicts."""

import argparse
import os
import re
import shlex
import subprocess
import sys

LEVELS = ["dmp_port", "dmp_top"]
SCRIPT = "scripts/flat_timing.tcl"
# the tool's own messages, which the logs keep
TOOL_LINE = re.compile(r"^(\[INFO|read |wrote |generated-by)")


def run(command, environment, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    with open(log) as stream:
        return result.returncode, stream.read().splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the timer's command line, to which the script is added")
    parser.add_argument("--build", default="build")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--sdc-dir", help="the top's stand-alone SDC of each mode, in place of constraints/dmp_top")
    args = parser.parse_args()

    work = os.path.join(args.build, "flat")
    os.makedirs(work, exist_ok=True)
    command = shlex.split(args.run) + [SCRIPT]
    base = dict(os.environ, FLAT_BUILD=args.build)
    base.setdefault("FLOW_HOME", "/opt/orfs/flow")
    if args.sdc_dir:
        for mode in args.modes:
            if not os.path.isfile(os.path.join(args.sdc_dir, f"{mode}.sdc")):
                print(f"FAIL  constraints: missing {os.path.join(args.sdc_dir, mode + '.sdc')}")
                return 1
        base["FLAT_SDC_DIR"] = args.sdc_dir
    passed, failed = 0, 0
    clock_rows = []

    # placed levels get a netlist and a placement estimate first
    routed = all(os.path.isfile(os.path.join(args.build, level, "final.v")) for level in LEVELS)
    if not routed:
        for level in LEVELS:
            source = os.path.join(args.build, level, "placed.def")
            if not os.path.isfile(source):
                print(f"FAIL  {level} netlist: missing {source}")
                failed += 1
                continue
            log = os.path.join(work, f"{level}_prepare.log")
            status, _ = run(command, dict(base, FLAT_PREPARE=level), log)
            if status:
                print(f"FAIL  {level} netlist: writing it from {source} ended with {status}, see {log}")
                failed += 1
        if failed:
            print(f"{passed} passed, {failed} failed")
            return 1

    for mode in args.modes:
        for corner in args.corners:
            log = os.path.join(work, f"{mode}_{corner}.log")
            status, lines = run(command, dict(base, FLAT_MODE=mode, FLAT_CORNER=corner), log)
            started = False
            verdicts = 0
            session_failed = 0
            in_table = False
            for line in lines:
                if line.startswith("clock ") and "registers" in line:
                    in_table = True
                    header = line
                    continue
                if in_table:
                    if not line.strip():
                        in_table = False
                    else:
                        clock_rows.append((line.split()[0], corner, line))
                started = started or line.startswith("flat timing of")
                if line.startswith(("[ERROR", "[WARNING STA")) or (started and not TOOL_LINE.match(line)
                                                                   and not line.startswith("[WARNING")):
                    print(line)
                if line.startswith("PASS "):
                    passed += 1
                    verdicts += 1
                elif line.startswith("FAIL "):
                    failed += 1
                    verdicts += 1
                    session_failed += 1
            if not verdicts or (status and not session_failed):
                print(f"FAIL  flat timing {mode} {corner}: the session ended with {status} "
                      f"after {verdicts} verdicts, see {log}")
                failed += 1
            print()

    # the clock figures of every corner in one table
    if clock_rows:
        print("clock figures at every corner (ps)")
        print(f"{'corner':7}" + header)
        for clock in sorted({row[0] for row in clock_rows}):
            for corner in args.corners:
                for name, row_corner, line in clock_rows:
                    if name == clock and row_corner == corner:
                        print(f"{corner:7}" + line)
        print()

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
