#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py
# Builds and runs the partition bench
# ----------------------------------------------------------------------

import argparse
import json
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1].parent
BENCH = ROOT / "tests" / "partition" / "partition_tb.sv"
CASE = ROOT / "tests" / "cases" / "partition.hex"
TOP = "partition_tb"
MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv",
          "tb/models/ICGx1_ASAP7_75t_L.sv"]

# Run 1 is the tight one: no gaps and no stalls from an all-zero start,
# so every LOAD lands at the distance from the panel end that the case
# asks for. The others start from random register values and shift those
# distances with half-beat gaps, request stalls and slower reads.
RUNS = [
    ["+seed=1"],
    ["+seed=2", "+gaps=15", "+stalls=10", "+latency=3", "+verilator+rand+reset+2", "+verilator+seed+2"],
    ["+seed=3", "+gaps=5", "+stalls=40", "+latency=6", "+verilator+rand+reset+2", "+verilator+seed+3"],
]

# ======================================================================
# Build
# ======================================================================


def sources(rtl):
    design = json.loads((ROOT / "designs" / "solve_partition.json").read_text())
    files = [rtl / pathlib.Path(name).name for name in design["files"]]
    return [str(path) for path in files] + [str(ROOT / name) for name in MODELS] + [str(BENCH)]


def build(rtl, directory):
    directory.mkdir(parents=True, exist_ok=True)
    executable = directory / "obj" / "simulation"
    command = ["verilator", "--binary", "--timing", "-j", "2", "--threads", "1",
               "--timescale", "1ns/1ps", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", TOP, "--Mdir", str(directory / "obj"), "-o", "simulation"]
    command += sources(rtl)
    log = directory / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not executable.exists():
        return None, log
    return executable, log

# ======================================================================
# Runs
# ======================================================================


def run(executable, plusargs, case, log, timeout=300):
    command = [str(executable)] + plusargs + [f"+case={case}", "+period_ns=1.111"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\ntimed out\n"
    log.write_text(output)
    verdicts = [line for line in output.splitlines() if line.startswith("BENCH")]
    passed = verdicts[-1:] == ["BENCH PASS"] and "BENCH FAIL" not in output
    return passed, output


def run_all(executable, directory, case, quiet=False):
    directory.mkdir(parents=True, exist_ok=True)
    outcomes = []
    for number, plusargs in enumerate(RUNS, start=1):
        start = time.time()
        passed, output = run(executable, plusargs, case, directory / f"run{number}.log")
        seconds = time.time() - start
        outcomes.append(passed)
        if not quiet:
            detail = [line for line in output.splitlines()
                      if line.startswith(("LOADs", "FIGURE", "BENCH FAIL"))][:4]
            print(f"{'pass' if passed else 'FAIL'}  run {number} {' '.join(plusargs)}  ({seconds:.1f} s)")
            for line in detail:
                print(f"      {line}")
    return outcomes


def bad_case(directory):
    """The case with one bit of the first accumulate's expected value flipped."""
    lines = CASE.read_text().splitlines()
    for number, line in enumerate(lines):
        control = int(line[:16], 16)
        if control >> 60 == 3 and control & 3 == 2:
            lines[number] = line[:-1] + "%x" % (int(line[-1], 16) ^ 1)
            break
    path = directory / "partition_bad.hex"
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description="Partition bench")
    parser.add_argument("--build", default="build/partition")
    arguments = parser.parse_args()

    directory = ROOT / arguments.build
    executable, log = build(ROOT / "rtl", directory)
    if executable is None:
        sys.exit(f"partition bench: build failed, see {log}")

    outcomes = run_all(executable, directory, CASE)
    if not all(outcomes):
        sys.exit("partition bench: FAIL")

    # The bench must be seen to fail on a wrong expected value.
    bad = run_all(executable, directory / "bad", bad_case(directory), quiet=True)
    if any(bad):
        sys.exit("partition bench: a run passed with a wrong expected value")
    print("partition bench: every run failed with one expected value wrong, as it must")
    print("partition bench: PASS")


if __name__ == "__main__":
    main()
