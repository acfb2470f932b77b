#!/usr/bin/env python3
"""Check the stand-alone SDC of each level against the project's own."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

SCRIPT = "scripts/check_handoff_sdc.tcl"
# setup is compared at the slow corner and hold at the fast one
SIDES = {"SS": "max", "FF": "min"}
UNKNOWN_OBJECT = re.compile(r"not found|no such|unknown|matches nothing|matched nothing|cannot find|can't find", re.I)
MESSAGE = re.compile(r"^(\[)?(Warning|WARNING|Error|ERROR)")
# The stand-alone SDC's pin is the one nearest the mean at SS, TT and FF together, while the
# helper in a one-corner session takes that corner's own. The stand-alone SDC states how far
# its pin is from each clock's mean ("# reference pin of CLOCK: up to D ps ..."); a group's
# slacks may differ by that much for its clock (the largest stated for a group that is not a
# clock), plus an allowance for the two timers: the arrivals come from the router's timer
# and the helper's from OpenSTA, whose means differed by up to 1.5 ps (the top in shift
# mode) and, on the layout of 1cc68ec, by 3.5 ps (the same clock and mode; every other
# group within 0.7 ps).
TIMER_ALLOWANCE = 4.0
STATED = re.compile(r"^# reference pin of (\S+): up to ([0-9.]+) ps from the mean clock arrival")


def stated_distances(path):
    """Each clock's stated distance of its pin from the mean, in ps."""
    with open(path) as stream:
        return {match.group(1): float(match.group(2))
                for match in map(STATED.match, stream) if match}


def session(command, environment, log):
    with open(log, "w") as stream:
        status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    with open(log) as stream:
        return status, stream.read().splitlines()


def summary(status, lines):
    """Messages while the SDC was read, slack by side and group, and the reference pins."""
    result = {"status": status, "read": False, "messages": [], "slack": {}, "pins": {}, "helper": False}
    reading = False
    for line in lines:
        if line.startswith("check_handoff_sdc: reading "):
            reading = True
        elif line.startswith("check_handoff_sdc: read "):
            reading = False
            result["read"] = True
        elif line.startswith("check_handoff_sdc: error: "):
            result["messages"].append(line)
        elif line.startswith("check_handoff_sdc: reference "):
            result["helper"] = True
        elif line.startswith("check_handoff_sdc: pin "):
            clock, pin = line.split(" ", 3)[2:]
            result["pins"][clock] = pin
        elif line.startswith("check_handoff_sdc: slack "):
            side, rest = line[len("check_handoff_sdc: slack "):].split(" ", 1)
            group, value = rest.rsplit(" ", 1)
            result["slack"][(side, group)] = float(value)
        elif reading and MESSAGE.match(line):
            result["messages"].append(line)
    return result


def wrong_pin_copy(source, target):
    """A copy of a stand-alone SDC whose first reference pin names no pin."""
    with open(source) as stream:
        text = stream.read()
    changed, count = re.subn(r"(-reference_pin \[get_pins \{[^}]*?)/CLK\}", r"\1_wrong/CLK}", text, count=1)
    if not count:
        raise SystemExit(f"check_handoff_sdc: {source} has no reference pin to change")
    with open(target, "w") as stream:
        stream.write(changed)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the timer's command line, to which the script is added")
    parser.add_argument("--build", default="build")
    parser.add_argument("--levels", nargs="+", default=["dmp_port", "dmp_top"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--allowance", type=float, default=TIMER_ALLOWANCE,
                        help="ps between the two SDCs' worst slacks beyond the stated distance")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--wrong-pin", action="store_true",
                        help="check a copy of the top's functional SDC with one wrong pin name, which must fail")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    base = dict(os.environ, CHECK_BUILD=args.build, PLATFORM_DIR=platform)
    command = shlex.split(args.run) + [SCRIPT]
    barred = os.environ.get("SDC_DIR", "/opt/signoff")

    # sessions: each level, mode and corner, with the project's SDC and the stand-alone one
    runs = []
    resolved_files = {}
    for level in args.levels:
        work = os.path.join(args.build, level, "sdc", "check")
        os.makedirs(work, exist_ok=True)
        for mode in args.modes:
            resolved = os.path.join(args.build, level, "sdc", f"{mode}.sdc")
            suffix = "resolved"
            if args.wrong_pin and level == "dmp_top" and mode == "func":
                resolved = wrong_pin_copy(resolved, os.path.join(work, f"{mode}_wrong_pin.sdc"))
                suffix = "wrong_pin"
            resolved_files[(level, mode)] = resolved
            for corner in SIDES:
                for kind, sdc in (("project", f"constraints/{level}/{mode}.sdc"), ("resolved", resolved)):
                    if not os.path.isfile(sdc):
                        print(f"FAIL  {level} {mode}: missing {sdc}")
                        return 1
                    environment = dict(base, CHECK_LEVEL=level, CHECK_CORNER=corner, CHECK_SDC=sdc)
                    if kind == "resolved":
                        environment["CHECK_BARRED"] = barred
                    log = os.path.join(work, f"{mode}_{corner}_{suffix if kind == 'resolved' else kind}.log")
                    runs.append(((level, mode, corner, kind), environment, log))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(session, command, environment, log): (key, log) for key, environment, log in runs}
        for future in concurrent.futures.as_completed(futures):
            key, log = futures[future]
            results[key] = summary(*future.result()) | {"log": log}

    passed, failed = 0, 0

    def judge(name, ok, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        passed, failed = passed + ok, failed + (not ok)

    for level in args.levels:
        for mode in args.modes:
            for corner, side in SIDES.items():
                project = results[(level, mode, corner, "project")]
                resolved = results[(level, mode, corner, "resolved")]
                name = f"{level} {mode} {corner}"
                for kind, result in (("project", project), ("resolved", resolved)):
                    if result["status"] or not result["read"]:
                        judge(f"{name} {kind} read", False, f"the session ended with {result['status']}, "
                              f"see {result['log']}")
                        for line in result["messages"][:5]:
                            print("      " + line)
                if resolved["status"] or not resolved["read"] or project["status"] or not project["read"]:
                    continue

                unknown = [line for line in resolved["messages"] if UNKNOWN_OBJECT.search(line)]
                others = [line for line in resolved["messages"] if line not in unknown]
                judge(f"{name} stand-alone read", not unknown and not resolved["helper"],
                      f"{len(unknown)} unknown objects, {len(others)} other messages, "
                      f"helper {'defined' if resolved['helper'] else 'not sourced'}")
                for line in unknown[:5] + others[:3]:
                    print("      " + line)

                stated = stated_distances(resolved_files[(level, mode)])
                if not stated:
                    judge(f"{name} stated distances", False,
                          f"{resolved_files[(level, mode)]} states no distance of a pin from its clock's mean")
                    continue
                groups = sorted({group for (kind, group) in project["slack"] if kind == side} |
                                {group for (kind, group) in resolved["slack"] if kind == side})
                label = "setup" if side == "max" else "hold"
                for group in groups:
                    ours = project["slack"].get((side, group))
                    theirs = resolved["slack"].get((side, group))
                    if ours is None or theirs is None:
                        judge(f"{name} {label} {group}", False,
                              f"the group is timed only with the {'project' if theirs is None else 'stand-alone'} SDC")
                        continue
                    tolerance = stated.get(group, max(stated.values())) + args.allowance
                    judge(f"{name} {label} {group}", abs(ours - theirs) <= tolerance,
                          f"{theirs:.1f} ps stand-alone, {ours:.1f} ps with the helper, "
                          f"tolerance {tolerance:.1f} ps")
                for clock, pin in sorted(project["pins"].items()):
                    print(f"      helper's pin at {corner}: {clock} {pin}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
