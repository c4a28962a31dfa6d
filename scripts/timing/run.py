#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py
# Flat timing runs by mode and corner
# ----------------------------------------------------------------------

import argparse
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts" / "timing"

LEVELS = {"top": "sptrsv_engine", "partition": "solve_partition"}
MODES = ("func", "shift", "capture", "mbist")
CORNERS = {"slow": "SS", "fast": "FF"}
MACROS = ("fakeram_256x64", "fakeram7_256x32", "fakeram7_2048x39")

# Stage files of one level: database, netlist, SPEF, and whether the
# clock tree is built. A netlist or SPEF of None is written from the
# database by level_views.tcl, the SPEF as a placement estimate.
STAGES = {
    "final": ("6_final.odb",    "6_final.v",    "6_final.spef", True),
    "route": ("5_route.odb",    None,           "5_route.spef", True),
    "cts":   ("4_cts.odb",      None,           None,           True),
    "place": ("3_stitched.odb", "3_stitched.v", None,           False),
}


# ======================================================================
# Inputs
# ======================================================================

def liberty_files(corner):
    library = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    tag = CORNERS[corner]
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        files += [library / f"asap7sc7p5t_AO_{vt}_{tag}_nldm_211120.lib.gz",
                  library / f"asap7sc7p5t_INVBUF_{vt}_{tag}_nldm_220122.lib.gz",
                  library / f"asap7sc7p5t_OA_{vt}_{tag}_nldm_211120.lib.gz",
                  library / f"asap7sc7p5t_SIMPLE_{vt}_{tag}_nldm_211120.lib.gz",
                  library / f"asap7sc7p5t_SEQ_{vt}_{tag}_nldm_220123.lib"]
    # The macro views are typical only and stand in at both corners
    files += [library / f"{name}.lib" for name in MACROS]
    return files


def choose_stage(directory, stage):
    if stage != "auto":
        return stage
    for name, (database, netlist, spef, _) in STAGES.items():
        if all((directory / file).is_file() for file in (database, netlist, spef) if file):
            return name
    return "place"


class Level:
    def __init__(self, key, directory, stage, work):
        self.key = key
        self.name = LEVELS[key]
        self.stage = choose_stage(directory, stage)
        database, netlist, spef, self.tree = STAGES[self.stage]
        self.database = directory / database
        self.netlist = directory / netlist if netlist else work / f"{self.name}_{self.stage}.v"
        self.spef = directory / spef if spef else work / f"{self.name}_{self.stage}_estimated.spef"
        self.parasitics = "extracted" if spef else "estimated"
        self.write_netlist = netlist is None
        self.write_spef = spef is None

    def missing(self):
        needed = [self.database]
        needed += [] if self.write_netlist else [self.netlist]
        needed += [] if self.write_spef else [self.spef]
        return [str(path) for path in needed if not path.is_file()]

    def describe(self):
        return (f"{self.name}: stage {self.stage}, {self.database}, netlist {self.netlist}, "
                f"{self.parasitics} parasitics {self.spef}")


def prepare(level, threads):
    """Write the netlist and estimated SPEF that the stage lacks."""
    outputs = [path for path, wanted in ((level.netlist, level.write_netlist), (level.spef, level.write_spef)) if wanted]
    current = all(path.is_file() and path.stat().st_mtime > level.database.stat().st_mtime for path in outputs)
    if not outputs or current:
        return True
    environment = dict(os.environ)
    environment.update({
        "LEVEL_DB": str(level.database),
        "LEVEL_LIBERTY": " ".join(str(path) for path in liberty_files("slow")),
        "LEVEL_NETLIST": str(level.netlist) if level.write_netlist else "",
        "LEVEL_SPEF": str(level.spef) if level.write_spef else "",
    })
    log = level.netlist.parent / f"{level.name}_{level.stage}_views.log"
    command = ["openroad", "-no_splash", "-exit", "-threads", str(threads), str(SCRIPTS / "level_views.tcl")]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not all(path.is_file() for path in outputs):
        print(f"FAIL views: {level.name} views from {level.database} not written, see {log}")
        return False
    return True


# ======================================================================
# Sessions
# ======================================================================

def run_session(mode, corner, top, partition, arguments):
    reports = arguments.build / f"{mode}_{corner}"
    reports.mkdir(parents=True, exist_ok=True)
    (reports / "results.txt").unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "FLAT_LIBERTY": " ".join(str(path) for path in liberty_files(corner)),
        "FLAT_TOP_NETLIST": str(top.netlist),
        "FLAT_PARTITION_NETLIST": str(partition.netlist),
        "FLAT_TOP_SPEF": str(top.spef),
        "FLAT_PARTITION_SPEF": str(partition.spef),
        "FLAT_TOP_PARASITICS": top.parasitics,
        "FLAT_PARTITION_PARASITICS": partition.parasitics,
        "FLAT_TREE_BUILT": "1" if top.tree and partition.tree else "0",
        "FLAT_SDC": str(arguments.constraints / f"{mode}.sdc"),
        "FLAT_MODE": mode,
        "FLAT_REPORTS": str(reports),
        "FLAT_INSTANCES": arguments.instances,
    })
    command = ["sta", "-no_splash", "-threads", str(arguments.threads), "-exit", str(SCRIPTS / "flat_sta.tcl")]
    start = time.monotonic()
    result = subprocess.run(command, env=environment, capture_output=True, text=True, cwd=reports)
    seconds = time.monotonic() - start
    output = result.stdout + result.stderr
    (reports / "flat_sta.log").write_text(output)

    figures = {}
    results = reports / "results.txt"
    if results.is_file():
        for line in results.read_text().splitlines():
            key, _, value = line.partition(" ")
            figures[key] = value.strip()
    figures["seconds"] = f"{seconds:.0f}"

    lines = [line for line in output.splitlines() if line.startswith(("PASS ", "FAIL ", "note: "))]
    print(f"---- {mode} {corner} ({seconds:.0f} s)")
    for line in lines:
        print(line)
    failed = [line for line in lines if line.startswith("FAIL ")]
    if result.returncode != 0 and not failed:
        print(f"FAIL sta: returned {result.returncode}, see {reports / 'flat_sta.log'}")
        failed.append("sta")
    if "verdict" not in figures:
        print(f"FAIL sta: no verdict in {results}, see {reports / 'flat_sta.log'}")
        failed.append("verdict")
    figures["verdict"] = "FAIL" if failed else "PASS"
    names = dict.fromkeys(line.split(":")[0].split()[-1] for line in failed if line.startswith("FAIL "))
    figures["failed"] = " ".join(names) or "-"
    return figures


# ======================================================================
# Tables
# ======================================================================

def write_tables(runs, top, partition, arguments):
    def value(figures, key):
        return figures.get(key, "-")

    timing = [
        "Flat timing of sptrsv_engine with its four solve_partition copies.",
        "",
        top.describe(),
        partition.describe(),
        "",
        f"{'mode':<8} {'corner':<6} {'parasitics':<10} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>9} "
        f"{'hold TNS':>10} {'time s':>7}  {'verdict':<7} failed",
    ]
    for (mode, corner), figures in runs.items():
        parasitics = "extracted"
        if "estimated" in (value(figures, "parasitics_top"), value(figures, "parasitics_partition")):
            parasitics = "estimated"
        timing.append(f"{mode:<8} {corner:<6} {parasitics:<10} {value(figures, 'setup_wns_ps'):>10} "
                      f"{value(figures, 'setup_tns_ps'):>12} {value(figures, 'hold_wns_ps'):>9} "
                      f"{value(figures, 'hold_tns_ps'):>10} {value(figures, 'seconds'):>7}  "
                      f"{figures['verdict']:<7} {figures['failed']}")
    timing += ["", "Times are in ps. The worst path of each run:", ""]
    for (mode, corner), figures in runs.items():
        timing.append(f"{mode} {corner} setup: {value(figures, 'setup_startpoint')} -> {value(figures, 'setup_endpoint')}")
        timing.append(f"{mode} {corner} hold:  {value(figures, 'hold_startpoint')} -> {value(figures, 'hold_endpoint')}")
    shift = [(corner, figures) for (mode, corner), figures in runs.items() if mode == "shift"]
    if shift:
        timing += ["", "scan_en to every SE pin of the scan flops and clock gates, shift mode:", "",
                   f"{'corner':<6} {'SE pins':>8} {'setup ps':>9} {'hold ps':>9}"]
        for corner, figures in shift:
            timing.append(f"{corner:<6} {value(figures, 'scan_enable_pins'):>8} "
                          f"{value(figures, 'scan_enable_setup_ps'):>9} {value(figures, 'scan_enable_hold_ps'):>9}")
    timing += ["", f"Paths in full: {arguments.build}/MODE_CORNER/setup.rpt and hold.rpt"]
    (arguments.build / "timing_table.txt").write_text("\n".join(timing) + "\n")

    clocks = [
        "Core clock insertion from the block pin clk to every register, latch and macro clock pin,",
        "partitions included (rising edge). Limits: insertion 600 ps, skew 100 ps. Insertion (max, min) and",
        "'skew OCV' carry the OCV derates (late at the latest pin, early at the earliest); 'skew' is",
        "the spread without them, which the limit judges.",
        "",
        f"{'mode':<8} {'corner':<6} {'pins':>6} {'max ps':>8} {'min ps':>8} {'skew ps':>8} {'skew OCV':>9}  latest pin / earliest pin",
    ]
    for (mode, corner), figures in runs.items():
        clocks.append(f"{mode:<8} {corner:<6} {value(figures, 'clock_pins'):>6} {value(figures, 'insertion_max_ps'):>8} "
                      f"{value(figures, 'insertion_min_ps'):>8} {value(figures, 'clock_skew_ps'):>8} "
                      f"{value(figures, 'clock_skew_ocv_ps'):>9}  "
                      f"{value(figures, 'insertion_max_pin')} / {value(figures, 'insertion_min_pin')}")
    clocks += ["", f"The 20 latest and earliest pins of each run: {arguments.build}/MODE_CORNER/clock_pins.rpt"]
    (arguments.build / "clock_table.txt").write_text("\n".join(clocks) + "\n")


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--levels", type=pathlib.Path, default=ROOT / "build",
                        help="folder holding sptrsv_engine/ and solve_partition/")
    parser.add_argument("--top-stage", default="final", choices=("auto",) + tuple(STAGES))
    parser.add_argument("--partition-stage", default="final", choices=("auto",) + tuple(STAGES))
    parser.add_argument("--mode", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corner", nargs="+", default=list(CORNERS), choices=sorted(CORNERS))
    parser.add_argument("--constraints", type=pathlib.Path, default=ROOT / "constraints" / "sptrsv_engine")
    parser.add_argument("--instances", default="u_part0 u_part1 u_part2 u_part3")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    arguments.build = arguments.build.resolve()
    arguments.build.mkdir(parents=True, exist_ok=True)

    views = arguments.build / "views"
    views.mkdir(exist_ok=True)
    top = Level("top", arguments.levels.resolve() / LEVELS["top"], arguments.top_stage, views)
    partition = Level("partition", arguments.levels.resolve() / LEVELS["partition"], arguments.partition_stage, views)

    missing = top.missing() + partition.missing()
    missing += [str(path) for corner in arguments.corner for path in liberty_files(corner) if not path.is_file()]
    missing += [str(arguments.constraints / f"{mode}.sdc") for mode in arguments.mode
                if not (arguments.constraints / f"{mode}.sdc").is_file()]
    if missing:
        for path in missing:
            print(f"FAIL inputs: missing {path}")
        return 1

    for level in (top, partition):
        print(level.describe())
        if level.parasitics == "estimated":
            print(f"note: {level.name} parasitics are estimated from placement, not extracted")
        if not prepare(level, arguments.threads):
            return 1

    runs = {}
    for corner in arguments.corner:
        for mode in arguments.mode:
            runs[(mode, corner)] = run_session(mode, corner, top, partition, arguments)
    write_tables(runs, top, partition, arguments)

    failed = [f"{mode} {corner}" for (mode, corner), figures in runs.items() if figures["verdict"] != "PASS"]
    print(f"tables: {arguments.build / 'timing_table.txt'}, {arguments.build / 'clock_table.txt'}")
    print(f"{len(runs) - len(failed)} runs passed, {len(failed)} failed")
    print("PASS flat timing" if not failed else f"FAIL flat timing: {', '.join(failed)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
