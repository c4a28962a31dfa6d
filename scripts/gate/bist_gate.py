#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bist_gate.py
# Memory BIST through the TAP on the block netlist
# ----------------------------------------------------------------------

import argparse
import importlib.util
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatesim  # noqa: E402

BENCH = os.path.join(gatesim.ROOT, "tests/gate/bist_tb.sv")
MACRO_TABLE = os.path.join(gatesim.ROOT, "tests/mbist_fault/run.py")


def macros():
    """Status bit to (instance path below the block, words, bits)."""
    spec = importlib.util.spec_from_file_location("mbist_fault_run", MACRO_TABLE)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return {bit: (path, words, bits) for bit, path, words, bits in module.MACROS}


def run(args):
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    gatesim.require(args.top_netlist, args.partition_netlist)
    table = macros()
    if sorted(table) != list(range(1, 26)):
        raise gatesim.Failure(f"{MACRO_TABLE} does not list status bits 1 to 25")

    files = gatesim.sources(args.work, [args.top_netlist, args.partition_netlist], BENCH)
    executable, built = gatesim.verilate(args.work, files, "bist_tb", [], args.jobs, args.build_timeout)
    print(f"bist_gate: build {built:.0f} s")

    # ==================================================================
    # Runs
    # ==================================================================

    # A fault-free run, then one stuck cell in each listed macro. Every
    # run starts from a random register and memory state.
    cases = [("good memories", None)] + [(f"stuck cell in bit {bit}", bit) for bit in args.fault]
    failures = 0
    for index, (name, bit) in enumerate(cases):
        arguments = ["+verilator+rand+reset+2", f"+verilator+seed+{args.seed + index}"]
        expected = 0
        if bit is not None:
            if bit not in table:
                raise gatesim.Failure(f"no macro at status bit {bit}")
            path, words, bits = table[bit]
            arguments += [f"+fault_macro=u_dut.{path}", f"+fault_word={(97 * bit + 13) % words}",
                          f"+fault_bit={(7 * bit + 3) % bits}", f"+fault_value={bit % 2}"]
            if not args.expect_clean:
                expected = 1 << bit
        arguments.append(f"+expected_fail={expected:07x}")

        code, output, ran = gatesim.simulate(args.work, executable, arguments, args.run_timeout, f"run_{index}")
        status = re.search(r"^MBIST_STATUS (\w+) polls (\d+) cycle (\d+)", output, re.MULTILINE)
        problems = [line for line in output.splitlines() if line.startswith(("MISMATCH", "BIST FAIL"))]
        if bit is not None and output.count("stuck at") != 1:
            problems.append("the fault was not injected, no macro at that path")
        if code != 0 or "BIST PASS" not in output and not problems:
            problems.append(f"the simulation did not finish, log {args.work}/run_{index}.log")
        shown = "-------" if status is None else f"{status.group(1)} after {status.group(3)} cycles"
        verdict = "pass" if not problems else "FAIL " + "; ".join(problems)
        print(f"bist_gate: {name:26s} status {shown}, run {ran:.0f} s: {verdict}")
        failures += bool(problems)

    if failures:
        raise gatesim.Failure(f"{failures} of {len(cases)} runs")
    print(f"bist_gate: PASS {len(cases)} runs")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--fault", type=int, nargs="*", default=[], help="status bits of macros to fault")
    parser.add_argument("--expect-clean", action="store_true",
                        help="expect no fail bit even with a fault, the run must fail")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build-timeout", type=float, default=3600)
    parser.add_argument("--run-timeout", type=float, default=900)
    args = parser.parse_args()
    return gatesim.main_wrapper("bist_gate", lambda: run(args))


if __name__ == "__main__":
    sys.exit(main())
