#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py
# Four-state reset simulation of the block in Icarus
# ----------------------------------------------------------------------

import argparse
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import liberty_models  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests" / "xprop" / "xprop_tb.sv"
TOP = "xprop_tb"
MODELS = sorted((ROOT / "tb" / "models").glob("*.sv"))

# Icarus warns about every part-select in an always_comb and every
# $error in an always_ff, although both are built correctly, so those
# lines are kept in the log only.
NOISE = re.compile(r"sorry: constant selects in always_\* processes|cannot be synthesized in an always_ff")


# ======================================================================
# Source lists
# ======================================================================

def design_sources(paths):
    files = []
    for path in paths:
        path = pathlib.Path(path)
        if path.is_dir():
            found = sorted(path.glob("*.sv")) + sorted(path.glob("*.v"))
            files += [item for item in found if item.name.endswith("_pkg.sv")]
            files += [item for item in found if not item.name.endswith("_pkg.sv")]
        else:
            files.append(path)
    return files


def liberty_files(corner):
    library = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for vt in ("L", "R", "SL", "SRAM"):
        for group in ("AO", "OA", "INVBUF", "SIMPLE", "SEQ"):
            files += sorted(library.glob(f"asap7sc7p5t_{group}_{vt}VT_{corner}_nldm_*.lib*"))
    return files


def defined_modules(files):
    names = set()
    for path in files:
        names.update(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(path).read_text(), re.MULTILINE))
    return names


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--netlist", nargs="+", help="netlist files (top and partition) instead of the RTL")
    parser.add_argument("--design", nargs="+", help="RTL files or folders instead of rtl/")
    parser.add_argument("--corner", default="SS", help="Liberty corner of the netlist cell models")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    if arguments.netlist:
        netlist = [pathlib.Path(path).resolve() for path in arguments.netlist]
        libraries = liberty_files(arguments.corner)
        if not libraries:
            print(f"FAIL liberty: no {arguments.corner} Liberty files found")
            print("0 passed, 1 failed")
            return 1
        cells = build / "cells.v"
        liberty_models.write_models(libraries, cells, skip=defined_modules(MODELS + netlist))
        files = netlist + MODELS + [cells]
    elif arguments.design:
        files = design_sources(arguments.design) + MODELS
    else:
        files = design_sources([ROOT / "rtl"]) + MODELS

    missing = [str(path) for path in files if not pathlib.Path(path).is_file()]
    if missing:
        print(f"FAIL inputs: missing {' '.join(missing)}")
        print("0 passed, 1 failed")
        return 1

    # compile
    image = build / "xprop.vvp"
    command = ["iverilog", "-g2012", "-s", TOP, "-o", str(image)] + [str(path) for path in files] + [str(BENCH)]
    (build / "compile.cmd").write_text(" ".join(command) + "\n")
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    (build / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        for line in (result.stdout + result.stderr).splitlines():
            if not NOISE.search(line):
                print(line)
        print(f"FAIL compile: iverilog returned {result.returncode}, see {build / 'compile.log'}")
        print("0 passed, 1 failed")
        return 1

    # simulate
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, cwd=build,
                                timeout=arguments.timeout)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode() + f"\nFAIL simulation: no end after {arguments.timeout} s\n"
    (build / "run.log").write_text(output)

    # Assertions inside the design are judged from the cycle in which the
    # reset has taken effect. Earlier ones evaluate registers that are
    # still unknown and are only counted.
    effect = re.search(r"^reset in effect at (\d+) ps", output, re.MULTILINE)
    times = [int(time) for time in re.findall(r"^\s*Time: (\d+)", output, re.MULTILINE)]
    early = [time for time in times if effect and time < int(effect.group(1))]
    late = [time for time in times if not effect or time >= int(effect.group(1))]

    passed = 0
    failed = 0
    if early:
        print(f"{len(early)} design assertion messages before the reset took effect, not judged")
    if late:
        failed += 1
        print(f"FAIL design assertions: {len(late)} after the reset took effect, first at {late[0]} ps, "
              f"see {build / 'run.log'}")
    elif effect:
        passed += 1
        print("PASS design assertions")
    for line in output.splitlines():
        if line.startswith("PASS "):
            passed += 1
            print(line)
        elif line.startswith("FAIL "):
            failed += 1
            print(line)
        elif line.startswith("checked "):
            print(line)
    if not re.search(r"^\d+ passed, \d+ failed$", output, re.MULTILINE):
        print("FAIL simulation: the testbench printed no result")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
