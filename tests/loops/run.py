#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py
# Loop assertions on copies with one stage more
# ----------------------------------------------------------------------

import argparse
import json
import pathlib
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
MODELS = ["tb/models/ICGx1_ASAP7_75t_L.sv", "tb/models/fakeram_256x64.sv",
          "tb/models/fakeram7_256x32.sv", "tb/models/fakeram7_2048x39.sv"]
TEST = "+test=narrow"

# Each copy is written as edits (file, line, text of that line,
# replacement lines). The text must match, so a moved line stops the
# script. The column loop gets one more register between lane 0's result
# and the pivot broadcast, value, poison and tag included. The bank gets
# one more register between encode and write, which the clock gate's
# busy term must then include.
SEQUENCER = [
    ("update_unit.sv", 259,
     "assign pivot_result = result_valid[0] & result_tag[0][TAG_DIAGONAL] & result_tag[0][TAG_PIVOT];",
     ["  logic                 pivot_late;",
      "  logic [31:0]          pivot_value;",
      "  logic                 pivot_poison;",
      "  logic [TAG_WIDTH-1:0] pivot_tag;",
      "",
      "  always_ff @(posedge clk) begin",
      "    pivot_late   <= rst_n & result_valid[0] & result_tag[0][TAG_DIAGONAL] & result_tag[0][TAG_PIVOT];",
      "    pivot_value  <= result_value[0];",
      "    pivot_poison <= result_poison[0];",
      "    pivot_tag    <= result_tag[0];",
      "  end",
      "",
      "  assign pivot_result = pivot_late;"]),
    ("update_unit.sv", 263, "broadcast_value[result_tag[0][TAG_PARITY]]  <= result_value[0];",
     ["      broadcast_value[pivot_tag[TAG_PARITY]]  <= pivot_value;"]),
    ("update_unit.sv", 264, "broadcast_poison[result_tag[0][TAG_PARITY]] <= result_poison[0];",
     ["      broadcast_poison[pivot_tag[TAG_PARITY]] <= pivot_poison;"]),
    ("update_unit.sv", 277, "x_broadcast_slot <= result_tag[0][TAG_SLOT];",
     ["    x_broadcast_slot <= pivot_tag[TAG_SLOT];"]),
]

BANK = [
    ("xb_bank.sv", 137, "logic        wr_poison;",
     ["  logic        wr_poison;",
      "  logic        late_valid;",
      "  logic [10:0] late_word;",
      "  logic [38:0] late_data;",
      "  logic        late_poison;"]),
    ("xb_bank.sv", 199, "|| enc_valid",
     ["                      || enc_valid",
      "                      || late_valid"]),
    ("xb_bank.sv", 408, "wr_valid <= 1'b0;",
     ["      late_valid <= 1'b0;",
      "      wr_valid   <= 1'b0;"]),
    ("xb_bank.sv", 410, "wr_valid <= enc_valid;",
     ["      late_valid <= enc_valid;",
      "      wr_valid   <= late_valid;"]),
    ("xb_bank.sv", 415, "wr_word   <= enc_word;",
     ["    late_word   <= enc_word;",
      "    wr_word     <= late_word;"]),
    ("xb_bank.sv", 416, "wr_data   <= {sum_check ^ (enc_poison ? POISON_FLIP : 7'b0), enc_sum};",
     ["    late_data   <= {sum_check ^ (enc_poison ? POISON_FLIP : 7'b0), enc_sum};",
      "    wr_data     <= late_data;"]),
    ("xb_bank.sv", 417, "wr_poison <= enc_poison;",
     ["    late_poison <= enc_poison;",
      "    wr_poison   <= late_poison;"]),
]

# name, edits, message the first error must hold
COPIES = [
    ("sequencer", SEQUENCER, "x broadcast not exactly FMA_STAGES + 1 cycles"),
    ("bank", BANK, "not written 8 cycles after acceptance"),
]

# ======================================================================
# Build and run
# ======================================================================


def build(rtl, directory, jobs):
    """Builds the engine bench with assertions on the RTL in rtl/: executable or None."""
    shutil.rmtree(directory / "obj", ignore_errors=True)
    directory.mkdir(parents=True, exist_ok=True)
    spec = json.loads((ROOT / "design.json").read_text())
    bench = spec["bench"]
    files = [str(ROOT / name) for name in MODELS]
    files += [str(rtl / pathlib.Path(name).name) for name in spec["files"]]
    files += [str(ROOT / name) for name in bench["files"]]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(jobs),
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


def run(executable, log, timeout=300):
    """Runs the test: (passed, first error or last line)."""
    period = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
    command = [str(executable), "+verilator+seed+1", TEST, f"+period_ns={period}"]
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
    errors = [line for line in lines if "%Error" in line or line.startswith("BENCH FAIL")]
    passed = code == 0 and verdicts[-1:] == ["BENCH PASS"] and not errors
    return passed, (errors[0] if errors else (verdicts[-1] if verdicts else lines[-1] if lines else "no output"))


def lengthen(directory, edits):
    """Copies rtl/ and applies the edits, last line first."""
    rtl = directory / "rtl"
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", rtl)
    for name, number, text, replacement in sorted(edits, key=lambda edit: -edit[1]):
        path = rtl / name
        lines = path.read_text().split("\n")
        if lines[number - 1].strip() != text:
            sys.exit(f"loop-assertions: line {number} of {name} no longer holds '{text}'")
        lines[number - 1:number] = replacement
        path.write_text("\n".join(lines))
    return rtl


def main():
    parser = argparse.ArgumentParser(description="Loop assertions on copies of the RTL with one stage more")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "loop_assertions")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    base = arguments.build.resolve()
    began = time.time()
    failed = []

    # unchanged RTL
    start = time.time()
    executable = build(ROOT / "rtl", base / "rtl", arguments.jobs)
    if executable is None:
        sys.exit(f"loop-assertions: build on the RTL failed, see {base / 'rtl' / 'build.log'}")
    passed, line = run(executable, base / "rtl" / "run.log")
    print(f"rtl        {'pass' if passed else 'FAIL':6s}  {TEST[1:]}: {line} ({time.time() - start:.0f} s)", flush=True)
    if not passed:
        failed.append("rtl")

    # each copy, one stage longer
    for name, edits, message in COPIES:
        directory = base / name
        start = time.time()
        executable = build(lengthen(directory, edits), directory, arguments.jobs)
        if executable is None:
            sys.exit(f"loop-assertions: build of the {name} copy failed, see {directory / 'build.log'}")
        passed, line = run(executable, directory / "run.log")
        caught = not passed and message in line
        print(f"{name:10s} {'caught' if caught else 'FAIL':6s}  {TEST[1:]}: {line} ({time.time() - start:.0f} s)",
              flush=True)
        if not caught:
            print(f"  {'passes' if passed else 'fails otherwise'}, expected '{message}' ({directory / 'run.log'})")
            failed.append(name)

    minutes, seconds = divmod(int(time.time() - began), 60)
    if failed:
        print(f"loop-assertions: FAIL ({', '.join(failed)}), {minutes} min {seconds} s")
        return 1
    print(f"loop-assertions: PASS, the RTL passes {TEST[1:]} and both loops one stage longer end at their "
          f"own assertion, {minutes} min {seconds} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
