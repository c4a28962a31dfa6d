#!/usr/bin/env python3
# ----------------------------------------------------------------------
# shift_sim.py
# Scan shift simulation of a level's netlist
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "gate"))
import gatesim  # noqa: E402

BENCH = os.path.join(gatesim.ROOT, "tests/scan/shift_tb.sv")
PARTITION_COPIES = 4


def read_chains(path):
    """Returns the report's header fields and its (chain, length, latched) rows."""
    gatesim.require(path)
    fields, rows, columns = {}, [], None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0].startswith("#"):
                continue
            if not words:
                if rows:
                    break
                continue
            if words[0] == "chain":
                columns = words
            elif columns is not None:
                row = dict(zip(columns, words))
                rows.append((int(row["chain"]), int(row["length"]), row["end_latch"] == "yes"))
            elif len(words) >= 2:
                fields[words[0]] = words[1]
    if not rows:
        raise gatesim.Failure(f"no chains in {path}")
    if int(fields.get("chains", -1)) != len(rows):
        raise gatesim.Failure(f"{path} lists {len(rows)} chains, its header says {fields.get('chains')}")
    return fields, rows


def netlist_module(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                return match.group(1)
    raise gatesim.Failure(f"no module in {path}")


def run(args):
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    fields, rows = read_chains(args.chains)
    level, design = fields.get("level"), fields.get("design")
    netlists = [args.netlist]
    gatesim.require(args.netlist)
    if netlist_module(args.netlist) != design:
        raise gatesim.Failure(f"{args.netlist} holds {netlist_module(args.netlist)}, the chain report {design}")

    # ==================================================================
    # Chain table
    # ==================================================================

    chains = list(rows)
    ports = len(rows)
    if level == "top":
        if not (args.partition_netlist and args.partition_chains):
            raise gatesim.Failure("the top needs the partition's netlist and chain report")
        partition_fields, partition_rows = read_chains(args.partition_chains)
        gatesim.require(args.partition_netlist)
        if netlist_module(args.partition_netlist) != partition_fields.get("design"):
            raise gatesim.Failure(f"{args.partition_netlist} does not hold {partition_fields.get('design')}")
        netlists.append(args.partition_netlist)
        for copy in range(PARTITION_COPIES):
            for chain, length, latched in partition_rows:
                chains.append((len(rows) + len(partition_rows) * copy + chain, length, latched))
        ports = len(chains)

    table = os.path.join(args.work, "chains.txt")
    with open(table, "w") as stream:
        for chain, length, latched in sorted(chains):
            stream.write(f"{chain} {length} {int(latched)}\n")

    # ==================================================================
    # Build and shift
    # ==================================================================

    files = gatesim.sources(args.work, netlists, BENCH)
    options = [f"-DSCAN_DUT={design}", f"-GCHAINS={ports}"]
    executable, built = gatesim.verilate(args.work, files, "shift_tb", options, args.jobs, args.build_timeout)
    code, output, ran = gatesim.simulate(args.work, executable, [f"+chains={table}"], args.run_timeout)
    print(output, end="")
    print(f"shift_sim: {level}, {len(chains)} chains, build {built:.0f} s, run {ran:.0f} s")

    result = re.search(r"^(\d+) passed, (\d+) failed", output, re.MULTILINE)
    if code != 0 or result is None:
        raise gatesim.Failure(f"the simulation did not finish, log {args.work}/run.log")
    passed, failed = int(result.group(1)), int(result.group(2))
    if failed != 0 or passed != len(chains):
        raise gatesim.Failure(f"{level}: {failed} of {len(chains)} chains do not shift")
    print(f"shift_sim: PASS {level}, {passed} chains")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--chains", required=True, help="chain report of the level")
    parser.add_argument("--partition-netlist", help="with a top netlist: the partition's, for chains 8 to 39")
    parser.add_argument("--partition-chains", help="with a top netlist: the partition's chain report")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build-timeout", type=float, default=3600)
    parser.add_argument("--run-timeout", type=float, default=600)
    args = parser.parse_args()
    return gatesim.main_wrapper("shift_sim", lambda: run(args))


if __name__ == "__main__":
    sys.exit(main())
