#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ci.py
# Runs the integration checks and reports each
# ----------------------------------------------------------------------
import argparse
import os
import subprocess
import sys
import threading
import time
from pathlib import Path

# ---------------------------------------------------------------- steps
# Each lane runs in order and stops at its first failure, because later
# steps read what earlier ones built. The two lanes run side by side.
FUNCTION_LANE = [
    ("signoff-top-function", "signoff run signoff/sptrsv_engine.toml --only lock,design,bench,mutants"),
    ("signoff-partition-function", "signoff run signoff/solve_partition.toml --only lock,design,bench"),
    ("arith-unit", "make unit"),
    ("partition-bench", "make partition-bench"),
    ("partition-mutants", "make partition-mutants"),
    ("arbiter-mutant", "make arbiter-mutant"),
    ("idle-mutants", "make idle-mutants"),
    ("mbist-fault", "make mbist-fault"),
    ("xprop-reset", "make xprop"),
    ("loading-order-proof", "make proof"),
    ("finish-gap-proof", "make proof-finish-gap"),
    ("held-index-proof", "make proof-held-index"),
    ("sequencer-mutant-proofs", "make proof-sequencer-mutants"),
    ("signoff-top-coverage", "signoff run signoff/sptrsv_engine.toml --only lock,design,coverage"),
]
FLOW_LANE = [
    ("partition-flow-to-placement", "make ci-flow"),
    ("partition-early", "signoff run signoff/solve_partition.toml --early build/solve_partition/3_stitched.odb"),
    ("top-synth", "make synth-top"),
    ("top-early", "signoff run signoff/sptrsv_engine.toml --early build/sptrsv_engine/1_synth.v"),
    ("xprop-netlist", "make xprop-netlist"),
]

VERDICT_FAIL = ("SIGNOFF FAIL", "SIGNOFF ERROR")


def run_lane(lane, results, log_dir, threads):
    for name, command in lane:
        log = log_dir / f"{name}.log"
        start = time.time()
        with open(log, "w") as handle:
            code = subprocess.call(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                   env={**os.environ, "THREADS": str(threads)})
        text = log.read_text(errors="replace")
        failed = code != 0 or any(word in text for word in VERDICT_FAIL)
        seconds = time.time() - start
        results.append((name, not failed, seconds, log))
        tail = "\n".join(text.strip().splitlines()[-25:])
        print(f"==== {name}: {'pass' if not failed else 'FAIL'} ({seconds:.0f} s)\n{tail}\n", flush=True)
        if failed:
            for later, _ in lane[lane.index((name, command)) + 1:]:
                results.append((later, False, 0.0, None))
                print(f"==== {later}: FAIL (not run, {name} failed)\n", flush=True)
            return


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    log_dir = Path("build/ci")
    log_dir.mkdir(parents=True, exist_ok=True)
    results = []
    lanes = [threading.Thread(target=run_lane, args=(lane, results, log_dir, args.threads))
             for lane in (FUNCTION_LANE, FLOW_LANE)]
    for lane in lanes:
        lane.start()
    for lane in lanes:
        lane.join()

    passed = sum(1 for _, ok, _, _ in results if ok)
    failed = len(results) - passed
    for name, ok, seconds, _ in results:
        print(f"{'pass' if ok else 'FAIL'}  {name}  {seconds:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
