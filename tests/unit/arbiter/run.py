#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py
# Bank arbiter unit test, unchanged and with its pointer mutant
# ----------------------------------------------------------------------

import argparse
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
BENCH = HERE / "bank_arbiter_tb.sv"
ARBITER = ROOT / "rtl" / "bank_arbiter.sv"

# Bit 2 of the wrap value inverted, the sign-off mutant (pin B of the
# pointer's multiplexer, the '0 taken after requester 5). The text must
# match, so a moved line stops the script.
LINE = 41
ORIGINAL = "pointer <= (winner == INDEX_W'(REQUESTERS - 1)) ? '0 : winner + 1'b1;"
MUTANT = "pointer <= (winner == INDEX_W'(REQUESTERS - 1)) ? 3'b100 : winner + 1'b1;"

SEEDS = [1, 2, 3]


def build(arbiter, directory):
    directory.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "bank_arbiter_tb",
               "-Mdir", str(directory / "obj"), "-o", "bank_arbiter_tb", str(arbiter), str(BENCH)]
    log = directory / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    executable = directory / "obj" / "bank_arbiter_tb"
    if result.returncode != 0 or not executable.exists():
        sys.exit(f"arbiter-mutant: build failed, see {log}")
    return executable


def run(executable, seed, log):
    """Runs one seed: (verdict line or None, exit code, output)."""
    try:
        result = subprocess.run([str(executable), f"+seed={seed}"], cwd=ROOT,
                                capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        sys.exit(f"arbiter-mutant: seed {seed} of {executable} timed out")
    output = result.stdout + result.stderr
    log.write_text(output)
    verdicts = [line for line in output.splitlines() if line.startswith(("PASS ", "FAIL "))]
    return (verdicts[-1] if verdicts else None), result.returncode, output


def mutate(directory):
    directory.mkdir(parents=True, exist_ok=True)
    lines = ARBITER.read_text().split("\n")
    if lines[LINE - 1].strip() != ORIGINAL:
        sys.exit(f"arbiter-mutant: line {LINE} of bank_arbiter.sv no longer holds '{ORIGINAL}'")
    lines[LINE - 1] = lines[LINE - 1].replace(ORIGINAL, MUTANT)
    copy = directory / "bank_arbiter.sv"
    copy.write_text("\n".join(lines))
    return copy


def main():
    parser = argparse.ArgumentParser(description="Bank arbiter unit test and its line 41 mutant")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "arbiter_mutant")
    arguments = parser.parse_args()
    base = arguments.build.resolve()

    # unchanged arbiter, every seed must pass
    executable = build(ARBITER, base / "unchanged")
    for seed in SEEDS:
        verdict, code, output = run(executable, seed, base / "unchanged" / f"seed{seed}.log")
        print(f"unchanged  {verdict or 'no verdict line'}", flush=True)
        if code != 0 or verdict is None or not verdict.startswith("PASS "):
            print(output.strip())
            print("arbiter-mutant: the unchanged arbiter fails its unit test")
            return 1

    # line 41 mutant, the first seed must fail
    copy = mutate(base / "mutant")
    executable = build(copy, base / "mutant")
    verdict, code, output = run(executable, SEEDS[0], base / "mutant" / f"seed{SEEDS[0]}.log")
    print(f"mutant     {verdict or 'no verdict line'}", flush=True)
    for line in output.splitlines():
        if line.startswith(("ERROR ", "phase ", "check ")):
            print(f"           {line}")
    if verdict is None or (verdict.startswith("FAIL ") != (code != 0)):
        print(output.strip())
        print("arbiter-mutant: the mutant run ended without a consistent verdict")
        return 1
    if verdict.startswith("PASS "):
        print(f"arbiter-mutant: line {LINE} mutant survives the unit test")
        return 1
    print(f"arbiter-mutant: the unchanged arbiter passes {len(SEEDS)} seeds and the line {LINE} mutant is caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
