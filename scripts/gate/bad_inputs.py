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


def gated_latch(chains, chain):
    with open(chains) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 4 and words[1] == str(chain) and words[3] != "clk":
                return words[0], words[3].replace("\\", "")
    sys.exit(f"bad_inputs: chain {chain} of {chains} has no latch on a gated clock")


def escaped(name):
    return "\\" + name + " "


def reclock(args):
    """Moves a lockup latch onto a new copy of its clock gate, with the enable tied high unless kept."""
    latch, clock = gated_latch(args.chains, args.chain)
    with open(args.netlist) as stream:
        text = stream.read()

    gate = re.search(r"\n\s*(\w+)\s+(\\\S+\s|\S+)\s*\(([^;]*?\.GCLK\(\s*\\?" + re.escape(clock) + r"\s*\)[^;]*);",
                     text)
    if gate is None:
        sys.exit(f"bad_inputs: no clock gate drives {clock} in {args.netlist}")
    cell, name, pins = gate.group(1), gate.group(2).strip().lstrip("\\"), gate.group(3)
    suffix = 1
    while re.search(r"\s\\?" + re.escape(f"{name}_{suffix}") + r"\s", text):
        suffix += 1
    net = f"{clock}_{suffix}"
    pins = re.sub(r"\.GCLK\([^)]*\)", lambda match: f".GCLK({escaped(net)})", pins)
    if not args.keep_enable:
        pins = re.sub(r"\.ENA\([^)]*\)", ".ENA(1'b1)", pins)
    copy = f" {cell} {escaped(f'{name}_{suffix}')} ({pins.strip()};\n"

    pattern = re.compile(r"(\s" + re.escape(latch) + r"\s*\([^;]*?\.CLK\()([^)]*)(\))", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + escaped(net) + match.group(3), text, count=1)
    if count != 1:
        sys.exit(f"bad_inputs: no instance {latch} in {args.netlist}")
    end = text.rindex("endmodule")
    with open(args.out, "w") as stream:
        stream.write(text[:end] + copy + text[end:])
    print(f"bad_inputs: {latch} moved to {net} of {name}_{suffix}")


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

    command = commands.add_parser("reclock")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, default=3)
    command.add_argument("--keep-enable", action="store_true")
    command.add_argument("--out", required=True)
    command.set_defaults(body=reclock)

    command = commands.add_parser("truncate")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(body=truncate)

    args = parser.parse_args()
    args.body(args)


if __name__ == "__main__":
    main()
