#!/usr/bin/env python3
"""Run one flow stage when the content of its inputs or its command has changed.

The stamp holds a sha256 of the command and of every input file, so a stage
that is touched but not changed is not run again, and a changed input that
kept its date still is. It also holds the sha256 of each output as written, so
a stage runs again when another stage or a hand has changed one of them.
"""

import argparse
import fcntl
import hashlib
import os
import subprocess
import sys
import time

# runs of the tools side by side, whatever make -j says; each run takes 8 threads
RUN_SLOTS = 2


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def take_slot(folder):
    """Hold one of the run slots, waiting until one is free."""
    os.makedirs(folder, exist_ok=True)
    while True:
        for slot in range(RUN_SLOTS):
            stream = open(os.path.join(folder, f"run-slot-{slot}"), "w")
            try:
                fcntl.flock(stream, fcntl.LOCK_EX | fcntl.LOCK_NB)
                return stream
            except BlockingIOError:
                stream.close()
        time.sleep(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        print(f"{args.name}: missing input {' '.join(missing)}", file=sys.stderr)
        return 1

    lines = ["command " + " ".join(command)]
    lines += [f"{file_digest(path)}  {path}" for path in args.inputs]
    record = "\n".join(lines) + "\n"
    total = hashlib.sha256(record.encode()).hexdigest()

    if os.path.isfile(args.stamp) and all(os.path.isfile(path) for path in args.outputs):
        with open(args.stamp) as stream:
            stamp = stream.read().splitlines()
        written = dict(reversed(line[len("output "):].split("  ", 1)) for line in stamp
                       if line.startswith("output "))
        if stamp[:1] == [total] and all(written.get(path) == file_digest(path) for path in args.outputs):
            print(f"{args.name}: up to date")
            return 0

    for path in [args.stamp, args.log] + args.outputs:
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    if os.path.exists(args.stamp):
        os.remove(args.stamp)

    slot = take_slot(os.path.dirname(os.path.dirname(args.stamp)) or ".")
    print(f"{args.name}: running, log in {args.log}", flush=True)
    with slot, open(args.log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            log.flush()
        status = process.wait()

    if status != 0:
        print(f"{args.name}: failed with exit code {status}, see {args.log}", file=sys.stderr)
        with open(args.log) as stream:
            tail = stream.readlines()[-20:]
        sys.stderr.write("".join(tail))
        return 1

    absent = [path for path in args.outputs if not os.path.isfile(path)]
    if absent:
        print(f"{args.name}: did not write {' '.join(absent)}, see {args.log}", file=sys.stderr)
        return 1

    outputs = "".join(f"output {file_digest(path)}  {path}\n" for path in args.outputs)
    with open(args.stamp, "w") as stream:
        stream.write(total + "\n" + record + outputs)
    print(f"{args.name}: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
