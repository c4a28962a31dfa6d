#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bad_inputs.py
# Faulty chain reports and netlists for the self-tests
# ----------------------------------------------------------------------

import argparse
import re
import sys


def lengthen(args):
    """Copies a chain report with one chain a flop longer than built."""
    found = False
    columns = None
    with open(args.chains) as source, open(args.out, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0] == "chain":
                columns = words
            elif columns is not None and words and len(words) == len(columns) and words[0] == str(args.chain):
                position = columns.index("length")
                line = line.replace(f" {words[position]} ", f" {int(words[position]) + 1} ", 1)
                found = True
                columns = None
            target.write(line)
    if not found:
        sys.exit(f"bad_inputs: no chain {args.chain} in {args.chains}")


def end_latch(chains, chain):
    length = None
    with open(chains) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 4 and words[0] == str(chain) and words[3] in ("yes", "no"):
                length = words[1]
            elif len(words) == 4 and words[1] == str(chain) and words[2] == length:
                return words[0]
    sys.exit(f"bad_inputs: chain {chain} of {chains} has no end latch")


def cut(args):
    """Ties the data input of a chain's end latch low, which breaks the chain."""
    latch = end_latch(args.chains, args.chain)
    with open(args.netlist) as stream:
        text = stream.read()
    pattern = re.compile(r"(\s" + re.escape(latch) + r"\s*\([^;]*?\.D\()([^)]*)(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        sys.exit(f"bad_inputs: no instance {latch} in {args.netlist}")
    with open(args.out, "w") as stream:
        stream.write(text)


def truncate(args):
    """Keeps the first half of a netlist, which does not compile."""
    with open(args.netlist) as stream:
        lines = stream.readlines()
    with open(args.out, "w") as stream:
        stream.writelines(lines[: len(lines) // 2])


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("lengthen")
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, default=3)
    command.add_argument("--out", required=True)
    command.set_defaults(body=lengthen)

    command = commands.add_parser("cut")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, default=3)
    command.add_argument("--out", required=True)
    command.set_defaults(body=cut)

    command = commands.add_parser("truncate")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(body=truncate)

    args = parser.parse_args()
    args.body(args)


if __name__ == "__main__":
    main()
