#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stage.py
# Runs a flow stage when its inputs change
# ----------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time


def digest(paths, command):
    # Thread count and CPU pinning leave the result as it is
    text = re.sub(r"NUM_CORES=\d+|-threads \d+|taskset -c \S+", "", " ".join(command))
    hasher = hashlib.sha1(text.encode())
    for path in sorted(paths):
        hasher.update(path.encode())
        with open(path, "rb") as stream:
            hasher.update(stream.read())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--output", action="append", required=True)
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    missing = [path for path in args.input if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.name}: missing input {missing[0]}")

    # A stage is current when its outputs exist and the content of its
    # inputs and its command line are as recorded after its last run.
    record = args.output[0] + ".sha1"
    key = digest(args.input, command)
    if all(os.path.isfile(path) for path in args.output) and os.path.isfile(record):
        with open(record) as stream:
            if stream.read().strip() == key:
                print(f"{args.name}: up to date")
                return

    for path in [record] + args.output:
        if os.path.isfile(path):
            os.remove(path)
    for path in [args.log] + args.output:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)

    start = time.time()
    with open(args.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.time() - start
    threads = os.environ.get("NUM_CORES", "1")
    print(f"{args.name}: {elapsed:.0f} s on {threads} threads, exit {result.returncode}, log {args.log}")
    with open(args.log + ".time", "w") as stream:
        stream.write(f"{args.name} {elapsed:.1f} s {threads} threads\n")

    if result.returncode != 0:
        sys.exit(result.returncode)
    missing = [path for path in args.output if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.name}: no output {missing[0]}")
    with open(record, "w") as stream:
        stream.write(key + "\n")


if __name__ == "__main__":
    main()
