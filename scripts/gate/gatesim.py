# ----------------------------------------------------------------------
# gatesim.py
# Verilator builds and runs of placed netlists
# ----------------------------------------------------------------------

import glob
import hashlib
import os
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LIBRARY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVORS = ("LVT", "RVT", "SLVT")


class Failure(Exception):
    pass


def require(*paths):
    for path in paths:
        if not path or not os.path.isfile(path):
            raise Failure(f"missing file {path}")


# ======================================================================
# Models
# ======================================================================

def cell_models(work):
    """Functional models of the standard cells, written from the slow Liberty."""
    models = os.path.join(work, "cells.v")
    if os.path.isfile(models):
        return models
    libraries = []
    for group in LIBRARY_GROUPS:
        for flavor in FLAVORS:
            found = glob.glob(os.path.join(LIBRARY_DIR, f"asap7sc7p5t_{group}_{flavor}_SS_nldm_*.lib*"))
            if len(found) != 1:
                raise Failure(f"expected one {group} {flavor} slow library, found {len(found)}")
            libraries.append(found[0])
    script = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in libraries)
    result = subprocess.run(["yosys", "-q", "-p", f"{script}; write_verilog -noattr {models}.tmp"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise Failure(f"yosys could not write the cell models: {result.stdout[-500:]}")
    os.replace(models + ".tmp", models)
    return models


def physical_stubs(work, sources):
    """Empty modules for the cells that are placed without any pin (taps, fill, decap)."""
    defined, used = set(), set()
    for path in sources:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    defined.add(match.group(1))
                    continue
                match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*\)\s*;", line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    used.add(match.group(1))
    stubs = os.path.join(work, "physical_cells.v")
    with open(stubs, "w") as stream:
        for name in sorted(used - defined):
            stream.write(f"module {name} ();\nendmodule\n")
    return stubs


def sources(work, netlists, bench):
    """Cell models, own SRAM and clock-gate models, netlists and the bench."""
    require(*netlists, bench)
    models = cell_models(work)
    files = [models] + sorted(glob.glob(os.path.join(ROOT, "tb/models/*.sv"))) + list(netlists)
    files.insert(1, physical_stubs(work, files))
    return files + [bench]


# ======================================================================
# Build and run
# ======================================================================

def _run(command, timeout, log, cwd=None):
    """Runs a command in its own process group, killed as a whole on timeout."""
    start = time.time()
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"timeout after {timeout} s: {command[0]}, log {log}")
    return code, time.time() - start


def _tail(log, lines=25):
    with open(log, errors="replace") as stream:
        return "".join(stream.readlines()[-lines:])


def verilate(work, files, top, options, jobs, timeout):
    """Builds the simulation unless the same inputs were built before."""
    objects = os.path.join(work, "obj")
    executable = os.path.join(objects, "simulation")
    command = [
        "verilator", "--binary", "--timing", "--threads", "1",
        "--build-jobs", str(jobs), "--verilate-jobs", str(jobs),
        "--top-module", top, "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
        "-CFLAGS", "-O1", "--Mdir", objects, "-o", "simulation",
    ] + list(options) + list(files)

    digest = hashlib.sha1(" ".join(command).encode())
    for path in files:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    stamp = os.path.join(work, "build.sha1")
    if os.path.isfile(executable) and os.path.isfile(stamp):
        with open(stamp) as stream:
            if stream.read().strip() == digest.hexdigest():
                print(f"{top}: reusing the build in {objects}")
                return executable, 0.0

    if os.path.exists(stamp):
        os.remove(stamp)
    log = os.path.join(work, "build.log")
    code, seconds = _run(command, timeout, log)
    if code != 0 or not os.path.isfile(executable):
        print(_tail(log))
        raise Failure(f"compile error, log {log}")
    with open(stamp, "w") as stream:
        stream.write(digest.hexdigest() + "\n")
    return executable, seconds


def simulate(work, executable, arguments, timeout, name="run"):
    """Runs the simulation and returns its output."""
    log = os.path.join(work, f"{name}.log")
    code, seconds = _run([executable] + list(arguments), timeout, log, cwd=work)
    with open(log, errors="replace") as stream:
        output = stream.read()
    return code, output, seconds


def main_wrapper(tool, body):
    """Turns a Failure into one FAIL line and a non-zero exit."""
    try:
        return body()
    except Failure as failure:
        print(f"{tool}: FAIL {failure}")
        sys.stdout.flush()
        return 1
