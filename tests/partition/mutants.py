#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mutants.py
# Loading order mutants of the panel buffer against the partition bench
# ----------------------------------------------------------------------

import argparse
import re
import shutil
import subprocess
import sys

from run import ROOT, RUNS, CASE, build, run

# ======================================================================
# Mutants
# ======================================================================

# Each mutant is written as the source change that gives the netlist
# change of the mutant check: (line, text on that line, replacement).
# The text must match, so a moved line stops the script.
MUTANTS = [
    ("line 125, slot written at a queued LOAD",
     [(125, "order_slot[order_count[0]] <= load_slot;",
       "order_slot[0] <= order_count[0] ? order_slot[0] : load_slot;")]),
    ("line 131, LOAD in the cycle of a panel's end",
     [(132, "order_slot[0] <= (order_count == 2'd1) ? load_slot : order_slot[1];", ""),
      (133, "order_slot[1] <= load_slot;", "")]),
    ("line 181, held index half-beat in ready",
     [(181, "(input_kind == PNL_INDEX));", "(input_kind == (PNL_INDEX ^ 2'd1)));")]),
    ("line 182, panel end in ready",
     [(182, "- {1'b0, input_end};", "- {1'b0, 1'b0};")]),
]


def apply(rtl, edits):
    path = rtl / "panel_buffer.sv"
    lines = path.read_text().split("\n")
    for number, text, replacement in edits:
        if text not in lines[number - 1]:
            sys.exit(f"partition mutants: line {number} of panel_buffer.sv no longer holds '{text}'")
        lines[number - 1] = lines[number - 1].replace(text, replacement)
    path.write_text("\n".join(lines))


# ======================================================================
# Unit witness
# ======================================================================

# The panel buffer's unit witness (Test Description, section 5.6) drives two
# copies of the panel buffer, the unchanged one and the one under test, with
# a finish two cycles after a slot's last map read. That sequence is legal at
# the panel buffer's own ports, but no spine sends it to a partition. A
# mutant is caught by the witness when a copy's outputs differ, that is when
# the run ends at one of the miter's output assertions.
WITNESS_FILES = ["rtl/sptrsv_pkg.sv", "rtl/panel_buffer.sv", None,
                 "rtl/sram_256x64.sv", "rtl/sram_256x32.sv", "rtl/clock_gate.sv",
                 "tb/models/ICGx1_ASAP7_75t_L.sv", "tests/formal/memory_stubs.sv",
                 "tests/formal/held_index_miter.sv", "tests/formal/held_index_witness.sv"]
MITER = ROOT / "tests" / "formal" / "held_index_miter.sv"


def witness(panel_buffer, directory):
    """Runs the unit witness on a copy of panel_buffer.sv: (caught, line of the log)."""
    directory.mkdir(parents=True, exist_ok=True)
    copy = directory / "panel_buffer_mutant.sv"
    text = panel_buffer.read_text()
    renamed = re.sub(r"^module panel_buffer$", "module panel_buffer_mutant", text, count=1, flags=re.M)
    if renamed == text:
        sys.exit(f"partition mutants: no 'module panel_buffer' line in {panel_buffer}")
    copy.write_text(renamed)
    files = [str(copy) if name is None else str(ROOT / name) for name in WITNESS_FILES]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "held_index_witness",
               "--Mdir", str(directory / "obj"), "-o", "witness"] + files
    with open(directory / "build.log", "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    executable = directory / "obj" / "witness"
    if result.returncode != 0 or not executable.exists():
        sys.exit(f"partition mutants: build of the unit witness failed, see {directory / 'build.log'}")
    try:
        output = subprocess.run([str(executable)], cwd=ROOT, capture_output=True, text=True,
                                timeout=120).stdout
    except subprocess.TimeoutExpired:
        sys.exit(f"partition mutants: the unit witness timed out in {directory}")
    (directory / "run.log").write_text(output)
    miter_lines = MITER.read_text().split("\n")
    for line in output.splitlines():
        found = re.search(r"held_index_miter\.sv:(\d+)", line)
        if "Assertion failed" in line and found:
            source = miter_lines[int(found.group(1)) - 1]
            if re.search(r"assert \(mutant_\w+ == \w+\);", source):
                return True, source.strip()
            sys.exit(f"partition mutants: the unit witness failed a rule of the model in {directory}: {line}")
    if "no difference by cycle" not in output:
        sys.exit(f"partition mutants: the unit witness ended without its last line in {directory}")
    return False, "no difference"


def main():
    parser = argparse.ArgumentParser(description="Panel buffer mutants against the partition bench")
    parser.add_argument("--build", default="build/partition_mutants")
    arguments = parser.parse_args()

    base = ROOT / arguments.build
    survivors = 0
    rows = []

    # With no mutant, the copies must agree to the witness's end.
    caught, line = witness(ROOT / "rtl" / "panel_buffer.sv", base / "witness_unchanged")
    if caught:
        sys.exit(f"partition mutants: the unit witness fails with no mutant: {line}")
    print("passed    no mutant  unit witness", flush=True)
    for number, (name, edits) in enumerate(MUTANTS):
        directory = base / f"mutant{number}"
        rtl = directory / "rtl"
        shutil.rmtree(directory, ignore_errors=True)
        shutil.copytree(ROOT / "rtl", rtl)
        apply(rtl, edits)

        executable, log = build(rtl, directory)
        if executable is None:
            sys.exit(f"partition mutants: build of {name} failed, see {log}")
        caught_by = []
        first_failure = ""
        for run_number, plusargs in enumerate(RUNS, start=1):
            passed, output = run(executable, plusargs, CASE, directory / f"run{run_number}.log")
            if not passed:
                caught_by.append(str(run_number))
                if not first_failure:
                    failures = [line for line in output.splitlines() if line.startswith("BENCH FAIL")]
                    first_failure = failures[0] if failures else output.strip().splitlines()[-1]
        by_witness, witness_line = witness(rtl / "panel_buffer.sv", directory / "witness")
        verdict = "caught" if (caught_by or by_witness) else "survived"
        survivors += verdict == "survived"
        rows.append((name, verdict, ",".join(caught_by) or "-", first_failure))
        print(f"{verdict:8s}  {name}  partition bench runs {','.join(caught_by) or '-'},"
              f" unit witness {'caught' if by_witness else '-'}", flush=True)
        if first_failure:
            print(f"          {first_failure}", flush=True)
        if by_witness:
            print(f"          unit witness: {witness_line}", flush=True)

    print(f"{len(MUTANTS) - survivors} of {len(MUTANTS)} caught")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
