#!/usr/bin/env python3
# ----------------------------------------------------------------------
# shift_sim.py
# Scan shift simulation of a stitched netlist
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LIBRARY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVORS = ("LVT", "RVT", "SLVT")


def read_chains(path):
    """Returns the level, the design and the (chain, length, latched) rows."""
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
        sys.exit(f"shift_sim: no chains in {path}")
    return fields["level"], fields["design"], rows


def cell_models(work):
    """Writes the standard cells' functional models from the slow Liberty."""
    models = os.path.join(work, "cells.v")
    if os.path.isfile(models):
        return models
    libraries = []
    for group in LIBRARY_GROUPS:
        for flavor in FLAVORS:
            found = glob.glob(os.path.join(LIBRARY_DIR, f"asap7sc7p5t_{group}_{flavor}_SS_nldm_*.lib*"))
            if len(found) != 1:
                sys.exit(f"shift_sim: expected one {group} {flavor} slow library, found {len(found)}")
            libraries.append(found[0])
    script = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in libraries)
    subprocess.run(["yosys", "-q", "-p", f"{script}; write_verilog -noattr {models}.tmp"], check=True)
    os.replace(models + ".tmp", models)
    return models


def physical_stubs(work, sources):
    """Empty modules for instantiated cells without a model (taps, fill)."""
    defined, used = set(), set()
    for path in sources:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    defined.add(match.group(1))
                    continue
                match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*\)\s*;", line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    used.add(match.group(1))
    stubs = os.path.join(work, "physical_cells.v")
    with open(stubs, "w") as stream:
        for name in sorted(used - defined):
            stream.write(f"module {name} ();\nendmodule\n")
    return stubs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--chains", required=True, help="chain report of the level")
    parser.add_argument("--partition-netlist", help="with a top netlist: the partition's, to shift chains 8 to 39")
    parser.add_argument("--partition-chains", help="with a top netlist: the partition's chain report")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    level, design, rows = read_chains(args.chains)
    chains = list(rows)
    netlists = [args.netlist]
    ports = 8
    if level == "top":
        ports = 40
        if args.partition_netlist and args.partition_chains:
            netlists.append(args.partition_netlist)
            _, _, partition_rows = read_chains(args.partition_chains)
            for copy in range(4):
                for chain, length, latched in partition_rows:
                    chains.append((8 * copy + 8 + chain, length, latched))

    table = os.path.join(args.work, "chains.txt")
    with open(table, "w") as stream:
        for chain, length, latched in sorted(chains):
            stream.write(f"{chain} {length} {int(latched)}\n")

    # ==================================================================
    # Build
    # ==================================================================

    models = cell_models(args.work)
    sources = [models] + sorted(glob.glob(os.path.join(ROOT, "tb/models/*.sv"))) + netlists
    sources.insert(1, physical_stubs(args.work, sources))
    sources.append(os.path.join(ROOT, "tests/scan/shift_tb.sv"))
    objects = os.path.join(args.work, "obj")
    command = [
        "verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "shift_tb",
        f"-DSCAN_DUT={design}", f"-GCHAINS={ports}", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
        "-CFLAGS", "-O1", "--Mdir", objects, "-o", "shift_sim",
    ] + sources
    start = time.time()
    build = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.work, "build.log"), "w") as stream:
        stream.write(build.stdout)
    if build.returncode != 0:
        print(build.stdout[-3000:])
        sys.exit(f"shift_sim: verilator failed, log {args.work}/build.log")
    built = time.time()

    # ==================================================================
    # Run
    # ==================================================================

    run = subprocess.run([os.path.join(objects, "shift_sim"), f"+chains={table}"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(run.stdout, end="")
    print(f"shift_sim: {level}, {len(chains)} chains, build {built - start:.0f} s, run {time.time() - built:.0f} s")
    result = re.search(r"^(\d+) passed, (\d+) failed", run.stdout, re.MULTILINE)
    if run.returncode != 0 or result is None:
        sys.exit("shift_sim: the simulation did not finish")
    if int(result.group(2)) != 0 or int(result.group(1)) != len(chains):
        sys.exit(1)


if __name__ == "__main__":
    main()
