#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py
# Memory BIST runs with stuck-at faults per macro
# ----------------------------------------------------------------------

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests" / "mbist_fault" / "mbist_fault_tb.sv"
TOP = "mbist_fault_tb"

# ======================================================================
# Macros by MBIST_STATUS bit
# ======================================================================

# (status bit, instance path below the block, words, bits)
MACROS = []
for partition in range(4):
    for memory in range(4):
        MACROS.append((1 + 5 * partition + memory,
                       f"u_part{partition}.u_panel_buffer.g_panel[{memory}].u_memory.u_macro", 256, 64))
    MACROS.append((1 + 5 * partition + 4,
                   f"u_part{partition}.u_panel_buffer.u_index_map.u_macro", 256, 32))
for bank in range(4):
    MACROS.append((21 + bank, f"u_bank{bank}.u_sram.u_macro", 2048, 39))
MACROS.append((25, "u_dispatcher.u_table.u_macro", 256, 64))


def sources():
    rtl = sorted((ROOT / "rtl").glob("*.sv"))
    package = [path for path in rtl if path.name == "sptrsv_pkg.sv"]
    others = [path for path in rtl if path.name != "sptrsv_pkg.sv"]
    models = sorted((ROOT / "tb" / "models").glob("*.sv"))
    return [str(path) for path in package + others + models + [BENCH]]


# ======================================================================
# Build
# ======================================================================

def build(simulator, directory):
    directory.mkdir(parents=True, exist_ok=True)
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-j", "2", "--threads", "1",
                   "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", TOP, "--Mdir", str(directory / "obj"), "-o", "simulation"]
        command += sources()
        executable = [str(directory / "obj" / "simulation")]
    else:
        image = directory / "simulation.vvp"
        command = ["iverilog", "-g2012", "-s", TOP, "-o", str(image)] + sources()
        executable = ["vvp", "-n", str(image)]
    log = directory / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"mbist_fault: build failed, see {log}")
    return executable


# ======================================================================
# Runs
# ======================================================================

def run_case(executable, fault, inject):
    arguments = list(executable)
    if fault is not None and inject:
        _, path, word, bit, value = fault
        arguments += [f"+fault_macro=u_dut.{path}", f"+fault_word={word}",
                      f"+fault_bit={bit}", f"+fault_value={value}"]
    result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr

    problems = []
    status = re.search(r"^MBIST_STATUS ([0-9a-fA-F]+) polls (\d+) time_ns (\d+)", output, re.M)
    cleared = re.search(r"^MBIST_STATUS_CLEARED ([0-9a-fA-F]+)", output, re.M)
    if status is None or cleared is None:
        return ["no status read"], None

    value = int(status.group(1), 16)
    failing = {bit for bit in range(1, 26) if value >> bit & 1}
    expected = set() if fault is None else {fault[0]}
    if not value & 1:
        problems.append("done not set")
    if failing != expected:
        problems.append(f"fail bits {sorted(failing)}, expected {sorted(expected)}")
    if int(cleared.group(1), 16) != 0:
        problems.append(f"status after clear {cleared.group(1)}")
    if fault is not None and inject and output.count("stuck at") != 1:
        problems.append("fault not injected, no macro at that path")
    return problems, value


def main():
    parser = argparse.ArgumentParser(description="Memory BIST with one stuck-at cell per run")
    parser.add_argument("--build", default="build/mbist_fault", help="build directory")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--no-inject", action="store_true",
                        help="keep the expected fail bits but inject nothing, the runs must fail")
    arguments = parser.parse_args()

    directory = pathlib.Path(arguments.build)
    if not directory.is_absolute():
        directory = ROOT / directory
    executable = build(arguments.simulator, directory)

    # one good run, then one stuck cell in every macro, spread over words, bits and values
    cases = [("good memories", None)]
    for index, (status_bit, path, words, bits) in enumerate(MACROS):
        word = (97 * index + 13) % words
        bit = (7 * index + 3) % bits
        value = index % 2
        cases.append((f"bit {status_bit:2d} {path}", (status_bit, path, word, bit, value)))

    failures = 0
    for name, fault in cases:
        problems, value = run_case(executable, fault, not arguments.no_inject)
        shown = "-------" if value is None else f"{value:07x}"
        verdict = "pass" if not problems else "FAIL " + "; ".join(problems)
        print(f"{name:60s} status {shown}  {verdict}")
        failures += bool(problems)

    if failures:
        print(f"mbist_fault: FAIL ({failures} of {len(cases)} runs)")
        return 1
    print(f"mbist_fault: PASS ({len(cases)} runs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
