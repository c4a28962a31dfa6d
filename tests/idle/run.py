#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py
# Idle checks on the engine bench, RTL and power mutants
# ----------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
CHECKS = HERE / "idle_checks.sv"
MODELS = ["tb/models/ICGx1_ASAP7_75t_L.sv", "tb/models/fakeram_256x64.sv",
          "tb/models/fakeram7_256x32.sv", "tb/models/fakeram7_2048x39.sv"]

# Every checker must report itself attached: 4 x 107 + 4 clock gates
# (Specification, section 5.4) and the 25 macros.
GATES = 432
MACROS = 25

# Each mutant is written as the source change that gives the change of
# sign-off's mutant: its edits (file, line, text on that line,
# replacement), then the idle event that must end test=ecc and the number
# of cells that must give it at that edge. The text must match, so a
# moved line stops the script. The lane gate's SE pin is inverted at its
# instance, because clock_gate.sv line 13 serves every gate. The macro
# enable is stuck in every sram_256x64, the 16 panel memories and the
# descriptor table, where sign-off's draw took one panel memory.
MUTANTS = [
    ("lane_gate", "clock_gate.sv line 13, SE of u_lane_clock_gate inverted",
     [("solve_partition.sv", 395, "clock_gate u_lane_clock_gate (", None),
      ("solve_partition.sv", 398, ".test_enable (scan_en),", ".test_enable (!scan_en),")],
     r"gated clock edge at sptrsv_tb\.dut\.u_part\d\.u_lane_clock_gate\.u_icg ", 4),
    ("panel_enable", "sram_256x64.sv line 36, ce & rst_n stuck at 1",
     [("sram_256x64.sv", 36, "bist_active ? bist_ce : (ce & rst_n);", "bist_active ? bist_ce : 1'b1;")],
     r"macro enable at sptrsv_tb\.dut\.(u_part\d\.u_panel_buffer\.g_panel\[\d\]\.u_memory|u_dispatcher\.u_table)\.u_macro ", 17),
    ("bank_force", "sptrsv_engine.sv line 517, bank_cg_force inverted",
     [("sptrsv_engine.sv", 517, "assign bank_cg_force = !bank_rst_n || top_bist_active;",
       "assign bank_cg_force = !(!bank_rst_n || top_bist_active);")],
     r"gated clock edge at sptrsv_tb\.dut\.u_bank\d\.u_clock_gate\.u_icg ", 4),
]
MUTANT_RUN = "+test=ecc"

# ======================================================================
# Build and run
# ======================================================================


def design():
    return json.loads((ROOT / "design.json").read_text())


def build(rtl, directory, jobs):
    """Builds the bench with the idle checks on the RTL in rtl/: executable or None."""
    shutil.rmtree(directory / "obj", ignore_errors=True)
    directory.mkdir(parents=True, exist_ok=True)
    spec = design()
    bench = spec["bench"]
    files = [str(ROOT / name) for name in MODELS]
    files += [str(rtl / pathlib.Path(name).name) for name in spec["files"]]
    files += [str(ROOT / name) for name in bench["files"]] + [str(CHECKS)]
    command = ["verilator", "--binary", "--timing", "-j", str(jobs),
               "--timescale", bench.get("timescale", "1ns/1ps"), "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--top-module", bench["top"], "--Mdir", str(directory / "obj"), "-o", "bench"]
    command += files
    (directory / "build.cmd").write_text(" ".join(command) + "\n")
    with open(directory / "build.log", "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    executable = directory / "obj" / "bench"
    if result.returncode != 0 or not executable.exists():
        return None
    return executable


def run(executable, plusargs, log, timeout=120):
    """Runs one plusargs entry: dict of the verdict and the idle report."""
    period = design()["clocks"][0]["period_ns"]
    command = [str(executable), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\ntimed out\n"
        code = None
    log.write_text(" ".join(command) + "\n" + output)
    lines = output.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    failures = [line for line in lines if line.startswith("BENCH FAIL") or line.startswith("%Error")]
    report = [line for line in lines if line.startswith("IDLE CHECK ")]
    counts = None
    if report:
        found = re.match(r"IDLE CHECK (\d+) clock gates, (\d+) macros, (\d+) windows, (\d+) ", report[-1])
        if found:
            counts = [int(value) for value in found.groups()]
    return {
        "passed": code == 0 and verdicts[-1:] == ["BENCH PASS"] and not failures,
        "failures": failures,
        "counts": counts,
        "bench_windows": sum(1 for line in lines if line.startswith("idle window ")),
        "events": sorted(set(line[len("IDLE EVENT "):] for line in lines if line.startswith("IDLE EVENT "))),
        "code": code,
        "last": lines[-1] if lines else "no output",
    }


def attached(outcome, whole=True):
    """Problem with the checkers' own counts, or None. A run that the
    checkers end may stop before the bench prints its window line."""
    if outcome["counts"] is None:
        return "no IDLE CHECK line"
    gates, macros, windows, _ = outcome["counts"]
    if gates != GATES or macros != MACROS:
        return f"{gates} clock gates and {macros} macros attached, expected {GATES} and {MACROS}"
    if windows < 1 or (whole and windows != outcome["bench_windows"]):
        return f"checkers saw {windows} windows, the bench marked {outcome['bench_windows']}"
    if whole and outcome["events"]:
        return f"idle event {outcome['events'][0]}"
    return None


# ======================================================================
# Mutants
# ======================================================================


def mutate(directory, edits):
    rtl = directory / "rtl"
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", rtl)
    for name, number, text, replacement in edits:
        path = rtl / name
        lines = path.read_text().split("\n")
        if text not in lines[number - 1]:
            sys.exit(f"idle-mutants: line {number} of {name} no longer holds '{text}'")
        if replacement is not None:
            lines[number - 1] = lines[number - 1].replace(text, replacement)
        path.write_text("\n".join(lines))
    return rtl


def main():
    parser = argparse.ArgumentParser(description="Idle checks on the engine bench and three power mutants")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "idle_mutants")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    base = arguments.build.resolve()
    began = time.time()
    failed = []

    # unchanged RTL, every bench run
    plusargs = design()["bench"]["plusargs"]
    start = time.time()
    executable = build(ROOT / "rtl", base / "rtl", arguments.jobs)
    if executable is None:
        sys.exit(f"idle-mutants: build on the RTL failed, see {base / 'rtl' / 'build.log'}")
    built = time.time() - start
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        logs = [base / "rtl" / f"run{number}.log" for number in range(1, len(plusargs) + 1)]
        outcomes = list(pool.map(run, [executable] * len(plusargs), plusargs, logs))
    windows = 0
    problems = []
    for entry, outcome, log in zip(plusargs, outcomes, logs):
        problem = None if outcome["passed"] else (outcome["failures"] or [outcome["last"]])[0]
        problem = problem or attached(outcome)
        if problem:
            problems.append(f"  {entry}: {problem} ({log.name})")
        else:
            windows += outcome["counts"][2]
    passes = len(plusargs) - len(problems)
    checked = f"{GATES} clock gates and {MACROS} macros checked in {windows} windows, " if not problems else ""
    print(f"rtl           {'pass' if not problems else 'FAIL'}    {passes} of {len(plusargs)} runs pass, {checked}"
          f"build {built:.0f} s, runs {time.time() - start:.0f} s", flush=True)
    for line in problems:
        print(line)
    if problems:
        failed.append("rtl")

    # each mutant on its own copy, one run
    entry = next((item for item in plusargs if item.split()[0] == MUTANT_RUN), None)
    if entry is None:
        sys.exit(f"idle-mutants: design.json has no bench run {MUTANT_RUN}")
    for name, title, edits, expected, cells in MUTANTS:
        directory = base / name
        start = time.time()
        rtl = mutate(directory, edits)
        executable = build(rtl, directory, arguments.jobs)
        if executable is None:
            sys.exit(f"idle-mutants: build of {title} failed, see {directory / 'build.log'}")
        outcome = run(executable, entry, directory / "run.log")
        first = outcome["failures"][0] if outcome["failures"] else outcome["last"]
        problem = attached(outcome, whole=False)
        if outcome["passed"]:
            problem = "survives"
        elif not re.match(f"BENCH FAIL idle check: {expected}", first):
            problem = "fails otherwise than by the idle check at the mutated cells"
        elif len(outcome["events"]) != cells or not all(re.match(expected, text) for text in outcome["events"]):
            problem = f"idle events at {len(outcome['events'])} cells, expected exactly the {cells} mutated ones"
        verdict = "caught" if problem is None else "FAIL"
        print(f"{name:12s}  {verdict:6s}  {title}, {MUTANT_RUN[1:]}: {first}, "
              f"{len(outcome['events'])} cells at that edge ({time.time() - start:.0f} s)", flush=True)
        if problem:
            print(f"  {problem} ({directory / 'run.log'})")
            failed.append(name)

    minutes, seconds = divmod(int(time.time() - began), 60)
    if failed:
        print(f"idle-mutants: FAIL ({', '.join(failed)}), {minutes} min {seconds} s")
        return 1
    print(f"idle-mutants: PASS, {len(plusargs)} runs pass on the RTL and {len(MUTANTS)} of {len(MUTANTS)} "
          f"mutants are caught, {minutes} min {seconds} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
