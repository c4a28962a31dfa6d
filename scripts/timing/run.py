#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py
# Flat timing run at one corner and mode
# ----------------------------------------------------------------------

import argparse
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "timing" / "flat_sta.tcl"
SIGNOFF = ROOT / "build" / "signoff"

CORNERS = {"slow": "SS", "fast": "FF"}
MACROS = ("fakeram_256x64", "fakeram7_256x32", "fakeram7_2048x39")


def liberty_files(corner):
    library = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    tag = CORNERS[corner]
    files = []
    for vt in ("L", "R", "SL", "SRAM"):
        for group in ("AO", "OA", "INVBUF", "SIMPLE", "SEQ"):
            files += sorted(library.glob(f"asap7sc7p5t_{group}_{vt}VT_{tag}_nldm_*.lib*"))
    # The macro views are typical only and stand in at both corners.
    files += [library / f"{name}.lib" for name in MACROS]
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--mode", default="func", choices=("func", "shift", "capture", "mbist"))
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--top-netlist", type=pathlib.Path, default=SIGNOFF / "sptrsv_engine" / "layout" / "final.v")
    parser.add_argument("--partition-netlist", type=pathlib.Path,
                        default=SIGNOFF / "solve_partition" / "layout" / "final.v")
    parser.add_argument("--top-spef", type=pathlib.Path)
    parser.add_argument("--partition-spef", type=pathlib.Path)
    parser.add_argument("--sdc", type=pathlib.Path)
    parser.add_argument("--top", default="sptrsv_engine")
    parser.add_argument("--instances", default="u_part0 u_part1 u_part2 u_part3")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="read the netlists without SPEF; the result is never a pass")
    arguments = parser.parse_args()

    top_spef = arguments.top_spef or SIGNOFF / "sptrsv_engine" / "parasitics" / f"{arguments.corner}.spef"
    partition_spef = arguments.partition_spef or SIGNOFF / "solve_partition" / "parasitics" / f"{arguments.corner}.spef"
    sdc = arguments.sdc or ROOT / "constraints" / "sptrsv_engine" / f"{arguments.mode}.sdc"

    reports = arguments.build.resolve() / f"{arguments.mode}_{arguments.corner}"
    reports.mkdir(parents=True, exist_ok=True)

    environment = dict(os.environ)
    environment.update({
        "FLAT_LIBERTY": " ".join(str(path) for path in liberty_files(arguments.corner)),
        "FLAT_TOP_NETLIST": str(arguments.top_netlist.resolve()),
        "FLAT_PARTITION_NETLIST": str(arguments.partition_netlist.resolve()),
        "FLAT_TOP_SPEF": "none" if arguments.no_parasitics else str(top_spef.resolve()),
        "FLAT_PARTITION_SPEF": "none" if arguments.no_parasitics else str(partition_spef.resolve()),
        "FLAT_SDC": str(sdc.resolve()),
        "FLAT_TOP": arguments.top,
        "FLAT_INSTANCES": arguments.instances,
        "FLAT_REPORTS": str(reports),
    })

    command = ["sta", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    result = subprocess.run(command, env=environment, capture_output=True, text=True, cwd=reports)
    output = result.stdout + result.stderr
    (reports / "flat_sta.log").write_text(output)

    failed = 0
    passed = 0
    for line in output.splitlines():
        if line.startswith(("PASS ", "FAIL ", "note: ", "Error")) or " ps" in line or line.startswith("clock pins"):
            print(line)
        passed += line.startswith("PASS ")
        failed += line.startswith("FAIL ")
    if result.returncode != 0 and failed == 0:
        print(f"FAIL sta: returned {result.returncode}, see {reports / 'flat_sta.log'}")
        failed += 1
    if passed == 0 and failed == 0:
        print(f"FAIL sta: no result, see {reports / 'flat_sta.log'}")
        failed += 1
    print(f"{passed} passed, {failed} failed")

    if arguments.no_parasitics:
        print("reading test without parasitics: not a sign-off figure")
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
