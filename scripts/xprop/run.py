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
# Netlist hierarchy
# ======================================================================

MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\))?", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "logic", "endmodule"}
GATE_CELL = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")


def netlist_instances(files):
    modules = {}
    for path in files:
        for name, body in MODULE.findall(pathlib.Path(path).read_text()):
            modules[name] = [(kind, instance, bool(empty)) for kind, instance, empty in INSTANCE.findall(body)
                             if kind not in KEYWORDS]
    return modules


def reference(instance):
    return instance + " " if instance.startswith("\\") else instance


def gate_paths(modules, top):
    paths = []
    pending = [(top, "")]
    while pending:
        name, prefix = pending.pop()
        for kind, instance, _ in modules.get(name, []):
            path = prefix + "." + reference(instance)
            if GATE_CELL.match(kind):
                paths.append(path)
            elif kind in modules:
                pending.append((kind, path))
    return sorted(paths)


def physical_cells(modules, known):
    return sorted({kind for instances in modules.values() for kind, _, empty in instances
                   if empty and kind not in known and kind not in modules})


# ======================================================================
# Clock-gate monitor
# ======================================================================

# Every clock gate of the netlist is watched like a block output. An
# unknown enable leaves a gated register known wherever its data equals
# its state, so the enable itself is checked. The gate opens on ENA or
# SE, and the check is on their OR.
def write_gate_monitor(paths, output):
    if not paths:
        pathlib.Path(output).write_text('module xprop_gates;\n  final $display("FAIL clock-gate enables known: '
                                        'no clock gate found in the netlist");\nendmodule\n')
        return
    lines = ["module xprop_gates;", "", "  timeunit 1ns;", "  timeprecision 1ps;", "",
             f"  localparam int GATES = {len(paths)};", "",
             "  logic [GATES-1:0] enable;", "  string            names [GATES];",
             "  int               unknown_cycles [GATES];", "  real              first_unknown [GATES];", ""]
    for index, path in enumerate(paths):
        cell = f"xprop_tb.dut{path}"
        lines.append(f"  assign enable[{index}] = {cell}.ENA | {cell}.SE;")
    lines += ["", "  initial begin"]
    lines += [f'    names[{index}] = "{path[1:].replace(chr(92), "").strip()}";' for index, path in enumerate(paths)]
    lines += ["  end", "",
              "  always @(negedge xprop_tb.clk) begin",
              "    if (xprop_tb.checking) begin",
              "      for (int i = 0; i < GATES; i++) begin",
              "        if ($isunknown(enable[i])) begin",
              "          if (unknown_cycles[i] == 0) begin",
              "            first_unknown[i] = $realtime;",
              "          end",
              "          unknown_cycles[i]++;",
              "        end",
              "      end",
              "    end",
              "  end", "",
              "  final begin",
              "    int count;",
              "    int first;",
              "    count = 0;",
              "    first = -1;",
              "    for (int i = 0; i < GATES; i++) begin",
              "      if (unknown_cycles[i] != 0) begin",
              "        count++;",
              "        if (first < 0 || first_unknown[i] < first_unknown[first]) begin",
              "          first = i;",
              "        end",
              "        if (count <= 8) begin",
              '          $display("unknown enable %s from %0.3f ns in %0d cycles", names[i], first_unknown[i],',
              "                   unknown_cycles[i]);",
              "        end",
              "      end",
              "    end",
              "    if (count == 0) begin",
              '      $display("PASS clock-gate enables known (%0d gates)", GATES);',
              "    end else begin",
              '      $display("FAIL clock-gate enables known: %0d of %0d unknown, first %s at %0.3f ns", count, GATES,',
              "               names[first], first_unknown[first]);",
              "    end",
              "  end", "", "endmodule"]
    pathlib.Path(output).write_text("\n".join(lines) + "\n")


# ======================================================================
# Synthesis of a stand-in
# ======================================================================

# A stand-in top is mapped to the same cells as the flow's netlists, so
# that its netlist run goes through the cell models and the monitor.
def synthesize(sources, build, corner):
    netlist = build / "netlist.v"
    library = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    sequential = sorted(library.glob(f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_*.lib"))
    logic = [path for group in ("SIMPLE", "AO", "OA", "INVBUF")
             for path in sorted(library.glob(f"asap7sc7p5t_{group}_RVT_{corner}_nldm_*.lib*"))]
    if not sequential or len(logic) != 4:
        return None, "no RVT Liberty files"
    gate = ROOT / "tb" / "models" / "ICGx1_ASAP7_75t_L.sv"
    script = [f"read_slang --top sptrsv_engine --blackboxed-module ICGx1_ASAP7_75t_L {gate} "
              + " ".join(str(path) for path in sources),
               "synth -top sptrsv_engine -flatten",
               f"dfflibmap -liberty {sequential[0]}",
               "abc " + " ".join(f"-liberty {path}" for path in logic),
               "opt_clean",
               f"write_verilog -noattr -noexpr {netlist}"]
    result = subprocess.run(["yosys", "-q", "-l", str(build / "synthesis.log"), "-p", "; ".join(script)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        return None, f"yosys returned {result.returncode}, see {build / 'synthesis.log'}"
    return netlist, None


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--netlist", nargs="+", help="netlist files (top and partition) instead of the RTL")
    parser.add_argument("--design", nargs="+", help="RTL files or folders instead of rtl/")
    parser.add_argument("--synthesize", action="store_true", help="map the --design files to cells and run the netlist")
    parser.add_argument("--corner", default="SS", help="Liberty corner of the netlist cell models")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    if arguments.synthesize and not arguments.design:
        parser.error("--synthesize needs --design")

    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    tops = [TOP]
    netlist = None
    if arguments.synthesize:
        mapped, error = synthesize(design_sources(arguments.design), build, arguments.corner)
        if error:
            print(f"FAIL synthesis: {error}")
            print("0 passed, 1 failed")
            return 1
        netlist = [mapped]
    elif arguments.netlist:
        netlist = [pathlib.Path(path).resolve() for path in arguments.netlist]

    if netlist:
        missing = [str(path) for path in netlist if not path.is_file()]
        if missing:
            print(f"FAIL inputs: missing {' '.join(missing)}")
            print("0 passed, 1 failed")
            return 1
        libraries = liberty_files(arguments.corner)
        if not libraries:
            print(f"FAIL liberty: no {arguments.corner} Liberty files found")
            print("0 passed, 1 failed")
            return 1
        cells = build / "cells.v"
        written = liberty_models.write_models(libraries, cells, skip=defined_modules(MODELS + netlist))

        # Tap and fill cells have no function and get empty modules. A
        # cell with pins and no model is left to fail the compile.
        modules = netlist_instances(netlist)
        physical = build / "physical_cells.v"
        stubs = physical_cells(modules, set(written) | defined_modules(MODELS))
        physical.write_text("".join(f"module {name} ();\nendmodule\n" for name in stubs))

        gates = gate_paths(modules, "sptrsv_engine")
        monitor = build / "xprop_gates.v"
        write_gate_monitor(gates, monitor)
        files = netlist + MODELS + [cells, physical, monitor]
        tops.append("xprop_gates")
        print(f"netlist: {len(gates)} clock gates watched, {len(stubs)} physical cell types stubbed")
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
    command = ["iverilog", "-g2012", "-o", str(image)] + [item for top in tops for item in ("-s", top)]
    command += [str(path) for path in files] + [str(BENCH)]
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
    elif effect and not netlist:
        passed += 1
        print("PASS design assertions")
    for line in output.splitlines():
        if line.startswith("PASS "):
            passed += 1
            print(line)
        elif line.startswith("FAIL "):
            failed += 1
            print(line)
        elif line.startswith(("checked ", "unknown enable ")):
            print(line)
    if not re.search(r"^\d+ passed, \d+ failed$", output, re.MULTILINE):
        print("FAIL simulation: the testbench printed no result")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
