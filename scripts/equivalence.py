#!/usr/bin/env python3
"""Prove one level's netlist equal to its RTL in a working folder of its own."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time


def fail(level, message):
    print(f"FAIL  equivalence {level}: {message}", flush=True)
    return 1


def fill(text, values):
    for name, value in values.items():
        text = text.replace("{" + name + "}", value)
    return text


def remove_outputs(text, top, names):
    """Turn the named outputs of module top into wires, so that the check does not see them."""
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        raise ValueError(f"no module {top}")
    end = text.index(");", start.end())
    header = text[start.start():end]
    body_end = text.index("endmodule", end)
    body = text[end:body_end]
    for name in names:
        header, count = re.subn(r"\b" + re.escape(name) + r"\s*,\s*|,\s*" + re.escape(name) + r"\b(?=\s*$)", "",
                                header)
        if count != 1:
            raise ValueError(f"{name} is not in the port list of {top}")
        pattern = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;"
        body, count = re.subn(pattern, r"\1wire\2" + name + ";", body, flags=re.M)
        if count != 1:
            raise ValueError(f"{name} is not declared as an output of {top}")
    return text[:start.start()] + header + body + text[body_end:]


def change_gate(text):
    """Give the first two-input AND of the netlist the function of an OR, for a run that must fail."""
    match = re.search(r"^(\s*)AND2x2(_ASAP7_75t_\w+)\s+(\S+)", text, re.M)
    if not match:
        raise ValueError("no AND2x2 cell to change")
    print(f"changed {match.group(3)} from AND2x2 to OR2x2", flush=True)
    return text[:match.start()] + f"{match.group(1)}OR2x2{match.group(2)} {match.group(3)}" + text[match.end():]


def run(command, cwd, log_path):
    with open(log_path, "w") as log:
        log.write(f"$ {command}\n")
        log.flush()
        return subprocess.run(command, shell=True, cwd=cwd, stdout=log, stderr=subprocess.STDOUT).returncode


def last_line(path):
    with open(path, errors="replace") as stream:
        lines = [line.rstrip() for line in stream if line.strip()]
    return lines[-1] if lines else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--job", required=True, help="job template")
    parser.add_argument("--libraries", required=True, help="cell and macro libraries, separated by spaces")
    parser.add_argument("--stages-command", required=True)
    parser.add_argument("--reference-command", required=True)
    parser.add_argument("--check-command", required=True)
    parser.add_argument("--write-netlist-command", help="writes the netlist of a layout database")
    parser.add_argument("--remove-output", action="append", default=[], help="output left out of the check")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--change-gate", action="store_true", help="check a copy with one gate changed")
    args = parser.parse_args()
    level = args.level

    # working folder, by its real path since the check refuses symbolic links
    work = os.path.realpath(args.work)
    if not os.path.isfile(args.netlist):
        return fail(level, f"no netlist {args.netlist}")
    if os.path.isdir(work) and os.listdir(work) and not os.path.isdir(os.path.join(work, "inputs")):
        return fail(level, f"{work} holds files of another run, so it is not cleared")
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "inputs")
    logs = os.path.join(work, "logs")
    os.makedirs(inputs)
    os.makedirs(logs)
    print(f"equivalence {level}: {os.path.realpath(args.netlist)} in {work}", flush=True)

    values = {
        "work": work,
        "stages": os.path.join(inputs, "stages"),
        "reference": os.path.join(inputs, "reference.v"),
        "findings": os.path.join(work, "reference.findings"),
        "threads": args.threads,
        "database": os.path.realpath(args.netlist),
        "netlist": os.path.join(work, "layout.v"),
    }
    start = time.time()

    # netlist of a layout database
    netlist_path = args.netlist
    if netlist_path.endswith(".odb"):
        if not args.write_netlist_command:
            return fail(level, f"{netlist_path} is a database and no command writes its netlist")
        log_path = os.path.join(logs, "netlist.log")
        if run(fill(args.write_netlist_command, values), work, log_path) != 0 or not os.path.isfile(values["netlist"]):
            return fail(level, f"no netlist was written from {netlist_path}, see {log_path}")
        netlist_path = values["netlist"]

    # netlist copy without the scan outputs
    with open(netlist_path) as stream:
        netlist = stream.read()
    try:
        netlist = remove_outputs(netlist, level, args.remove_output)
        if args.change_gate:
            netlist = change_gate(netlist)
    except ValueError as error:
        return fail(level, str(error))
    with open(os.path.join(inputs, "netlist.v"), "w") as stream:
        stream.write(netlist)

    # synthesis again, for its inner stages
    log_path = os.path.join(logs, "stages.log")
    if run(fill(args.stages_command, values), os.getcwd(), log_path) != 0:
        return fail(level, f"synthesis for the stages failed, see {log_path}")
    if not os.path.isdir(values["stages"]) or not os.listdir(values["stages"]):
        return fail(level, f"synthesis wrote no stages, see {log_path}")

    # reference from the RTL
    log_path = os.path.join(logs, "reference.log")
    code = run(fill(args.reference_command, values), os.getcwd(), log_path)
    if code != 0 or not os.path.isfile(values["reference"]):
        return fail(level, f"the reference was not written, see {log_path}")

    # job and check
    libraries = [os.path.realpath(path) for path in args.libraries.split()]
    with open(args.job) as stream:
        job = fill(stream.read(), {
            "libraries": ", ".join(f"'{path}'" for path in libraries),
            "threads": args.threads,
        })
    with open(os.path.join(work, "job.yaml"), "w") as stream:
        stream.write(job)
    log_path = os.path.join(logs, "check.log")
    check_start = time.time()
    code = run(fill(args.check_command, values), work, log_path)
    check_seconds = time.time() - check_start
    total_seconds = time.time() - start
    print(last_line(log_path), flush=True)

    if code != 0:
        return fail(level, f"the check exited with {code} after {check_seconds:.0f} s, see {log_path}")
    name = os.path.basename(args.netlist)
    if name.endswith(".odb"):
        name = f"the netlist of {name}"
    print(f"PASS  equivalence {level}: {name} equals the RTL "
          f"(check {check_seconds:.0f} s, {total_seconds:.0f} s in all)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
