#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mutants.py
# Loading order mutants of the panel buffer against the partition bench
# ----------------------------------------------------------------------

import argparse
import shutil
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


def main():
    parser = argparse.ArgumentParser(description="Panel buffer mutants against the partition bench")
    parser.add_argument("--build", default="build/partition_mutants")
    arguments = parser.parse_args()

    base = ROOT / arguments.build
    survivors = 0
    rows = []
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
        verdict = "caught" if caught_by else "survived"
        survivors += not caught_by
        rows.append((name, verdict, ",".join(caught_by) or "-", first_failure))
        print(f"{verdict:8s}  {name}  runs {','.join(caught_by) or '-'}", flush=True)
        if first_failure:
            print(f"          {first_failure}", flush=True)

    print(f"{len(MUTANTS) - survivors} of {len(MUTANTS)} caught")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
