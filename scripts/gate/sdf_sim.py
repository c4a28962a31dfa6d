#!/usr/bin/env python3
# ----------------------------------------------------------------------
# sdf_sim.py
# SDF-annotated netlist runs in Icarus
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scan"))
import bist_gate  # noqa: E402
import chain_table  # noqa: E402
import gatesim  # noqa: E402
import shift_sim  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MODEL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
LIBRARY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
WRITE_SDF = os.path.join(gatesim.ROOT, "scripts/timing/write_sdf.tcl")
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MACROS = ("fakeram_256x64", "fakeram7_256x32", "fakeram7_2048x39")
CORNERS = {"slow": "SS", "fast": "FF"}
PARTITION = "solve_partition"
TOP = "sptrsv_engine"
COPIES = ("u_part0", "u_part1", "u_part2", "u_part3")


# ======================================================================
# Models
# ======================================================================

def timing_models(work):
    """The platform's cell models with specify blocks, one copy per Vt flavor."""
    models = os.path.join(work, "cells_timing.v")
    if os.path.isfile(models):
        return models
    sources = sorted(glob.glob(os.path.join(MODEL_DIR, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not sources:
        raise gatesim.Failure(f"no cell models in {MODEL_DIR}")
    parts = []
    for flavor in FLAVORS:
        for path in sources:
            with open(path) as stream:
                text = stream.read()

            # Icarus stops on ifnone with an edge path ("sorry: ifnone with
            # an edge-sensitive path is not supported"). Those lines only
            # give the unconditional set and reset delay, so they are left out.
            text = re.sub(r"^\s*ifnone\s*\(\s*(posedge|negedge)[^\n]*\n", "", text, flags=re.M)
            text = text.replace("`timescale 1ns/10ps", "`timescale 1ns/1ps")
            if flavor != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            parts.append(text)
    with open(models + ".tmp", "w") as stream:
        stream.write("\n".join(parts))
    os.replace(models + ".tmp", models)
    return models


# ======================================================================
# SDF
# ======================================================================

def liberty_files(corner, extra):
    tag = CORNERS[corner]
    files = []
    for vt in FLAVORS.values():
        files += [os.path.join(LIBRARY_DIR, f"asap7sc7p5t_AO_{vt}_{tag}_nldm_211120.lib.gz"),
                  os.path.join(LIBRARY_DIR, f"asap7sc7p5t_INVBUF_{vt}_{tag}_nldm_220122.lib.gz"),
                  os.path.join(LIBRARY_DIR, f"asap7sc7p5t_OA_{vt}_{tag}_nldm_211120.lib.gz"),
                  os.path.join(LIBRARY_DIR, f"asap7sc7p5t_SIMPLE_{vt}_{tag}_nldm_211120.lib.gz"),
                  os.path.join(LIBRARY_DIR, f"asap7sc7p5t_SEQ_{vt}_{tag}_nldm_220123.lib")]
    files += [os.path.join(LIBRARY_DIR, f"{name}.lib") for name in MACROS]
    return files + list(extra)


def write_sdf(work, level, directory, corner, sdc, extra, timeout):
    """Runs write_sdf on the level's routed database with its extracted SPEF."""
    output = os.path.join(work, f"{level}_{corner}.sdf")
    database = os.path.join(directory, "6_final.odb")
    spef = os.path.join(directory, "6_final.spef")
    liberty = liberty_files(corner, extra)
    gatesim.require(database, spef, sdc, *liberty)
    stamp = output + ".inputs"
    inputs = " ".join(f"{path}:{os.path.getmtime(path):.0f}" for path in [database, spef, sdc] + liberty)
    if os.path.isfile(output) and os.path.isfile(stamp) and open(stamp).read() == inputs:
        print(f"sdf_sim: reusing {output}")
        return output
    os.environ.update(SDF_LIBERTY=" ".join(liberty), SDF_DB=database, SDF_SPEF=spef, SDF_SDC=sdc, SDF_OUT=output)
    log = os.path.join(work, f"write_sdf_{level}.log")
    code, seconds = gatesim._run(["openroad", "-exit", "-no_init", "-threads", "1", WRITE_SDF], timeout, log)
    if code != 0 or not os.path.isfile(output):
        print(gatesim._tail(log))
        raise gatesim.Failure(f"write_sdf failed on {database}, log {log}")
    with open(stamp, "w") as stream:
        stream.write(inputs)
    print(f"sdf_sim: {level} SDF written in {seconds:.0f} s")
    return output


# ======================================================================
# Plain names
# ======================================================================

# Icarus splits escaped SDF names at every dot and bracket ("Submodule u
# in port path not found"), so the flattened instance names of the
# netlist are rewritten as plain identifiers in both netlist and SDF.
def plain(name):
    text = re.sub(r"[^A-Za-z0-9_]", lambda match: f"_{ord(match.group()):02x}_", name)
    return text if re.match(r"[A-Za-z_]", text) else "n_" + text


def plain_fault_path(path, netlists):
    """A macro's path below the block as the plain netlists name it.

    The final netlists flatten each level, so below a partition instance
    (or at the top) the rest of the path is one escaped name, which
    plain_netlist() rewrites. The memory models match +fault_macro
    against the end of their instance path, so it must use that name.
    """
    parts = path.split(".")
    head = parts[:1] if re.fullmatch(r"u_part\d+", parts[0]) else []
    rest = parts[len(head):]
    name = plain(".".join(rest)) if len(rest) > 1 else rest[0]
    pattern = re.compile(r"^\s*\S+\s+\\?" + re.escape(".".join(rest) if len(rest) > 1 else name) + r"\s")
    for netlist in netlists:
        with open(netlist) as stream:
            if any(pattern.match(line) for line in stream):
                return ".".join(head + [name])
    raise gatesim.Failure(f"no instance {'.'.join(rest)} in {', '.join(netlists)}")


def plain_netlist(source, target):
    with open(source) as stream:
        text = stream.read()
    text = re.sub(r"\\(\S+)(?=\s)", lambda match: plain(match.group(1)), text)
    with open(target, "w") as stream:
        stream.write(text)
    return target


def plain_sdf_name(token):
    if "\\" not in token:
        return token
    parts = re.split(r"(?<!\\)/", token)
    return "/".join(plain(re.sub(r"\\(.)", r"\1", part)) if "\\" in part else part for part in parts)


# Triples are written as (min::max). The slow corner's max is taken as
# typical, since Icarus annotates the typical value by default. Icarus
# places each INTERCONNECT by a search of the whole scope, about 23
# entries a second on the partition, so wires can be left out.
TRIPLE = re.compile(r"(?<=[\s(])([-\d.]+)::([-\d.]+)(?=[\s)])")
IOPATH = re.compile(r"\(IOPATH (\((?:posedge|negedge) \S+\)|\S+) (\S+) ((?:\([^()]*\)\s*)+)\)")


def later(first, second):
    """The later of two delay triples, by their max value."""
    return first if float(first.split(":")[-1] or 0) >= float(second.split(":")[-1] or 0) else second


def cell_block(lines, wires):
    """One CELL entry as Icarus can read it, or nothing when no delay is left.

    Icarus runs no timing check, and its parser stops on the COND of a
    conditional path ("Invalid/malformed COND"). Timing checks are left
    out, and an arc that has only conditional paths gets the latest of them
    as its one unconditional path."""
    header, paths, conditional, wires_kept = [], {}, {}, []
    index = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if stripped == "(TIMINGCHECK":
            depth = 1
            while depth:
                index += 1
                depth += lines[index].count("(") - lines[index].count(")")
        elif stripped.startswith("(COND "):
            index += 1
            match = IOPATH.search(lines[index])
            key = (match.group(1), match.group(2))
            values = re.findall(r"\(([^()]*)\)", match.group(3))
            known = conditional.get(key)
            conditional[key] = values if known is None else [later(a, b) for a, b in zip(known, values)]
        elif stripped.startswith("(IOPATH"):
            # Icarus does not take a bus bit as a path port ("Invalid/malformed
            # IOPATH"), which only the SRAM macros have. Their models hold no path.
            match = IOPATH.search(line)
            if "[" not in match.group(1) + match.group(2):
                paths[(match.group(1), match.group(2))] = line
        elif stripped.startswith("(INTERCONNECT"):
            if wires:
                wires_kept.append(line)
        elif stripped.startswith(("(CELLTYPE", "(INSTANCE")):
            header.append(line)
        index += 1
    for key, values in conditional.items():
        if key not in paths:
            paths[key] = "    (IOPATH {} {} {})\n".format(*key, " ".join(f"({value})" for value in values))
    if not paths and not wires_kept:
        return []
    return ([" (CELL\n"] + header + ["  (DELAY\n", "   (ABSOLUTE\n"] + wires_kept + list(paths.values())
            + ["   )\n", "  )\n", " )\n"])


# ======================================================================
# Scan path
# ======================================================================

def scan_path_cells(path, partition_directions=None):
    """Instances that time a shift: scan cells, lockup latches, output gates,
    and the buffers, inverters and clock gates that feed their scan and
    clock pins, by plain name."""
    netlist = chain_table.Netlist(path)
    netlist.connect({} if partition_directions is None else {PARTITION: partition_directions})
    keep, nets = set(), []
    for name, (cell, pins) in netlist.instances.items():
        if chain_table.SCAN_FLOP.match(cell):
            keep.add(name)
            nets += [pins["SI"][0], pins["CLK"][0]]
        elif chain_table.LATCH.match(cell):
            keep.add(name)
            nets += [pins["D"][0], pins["CLK"][0]]
        elif name.startswith("scan_out_gate"):
            keep.add(name)
            nets += [pins["A"][0]]
        elif cell == PARTITION:
            nets += pins["scan_in"] + pins["clk"]
    nets += netlist.ports["scan_out"][1]
    seen = set()
    while nets:
        net = nets.pop()
        net = netlist.alias.get(net, net)
        if net in seen:
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            continue
        name = source[1]
        cell = netlist.instances[name][0]
        if chain_table.BUFFER.match(cell) or chain_table.INVERTER.match(cell):
            keep.add(name)
            nets.append(netlist.pin_net(name, "A"))
        elif chain_table.CLOCK_GATE.match(cell):
            keep.add(name)
            nets.append(netlist.pin_net(name, "CLK"))
    return {plain(name) for name in keep}, netlist


def plain_sdf(source, target, wires, keep=None, skip_types=()):
    """The SDF as Icarus reads it. Cells of a type in skip_types are left
    out: the top's SDF times each partition copy by its Liberty model's
    arcs, which the partition's netlist, simulated in its place with an
    SDF of its own, has no path for (59 'Unable to match ModPath' errors
    in the first BIST run)."""
    token = re.compile(r"(?:[^\s()\\]|\\.)+")
    instance = re.compile(r"\(INSTANCE ?([^)]*)\)")
    with open(source) as stream, open(target, "w") as output:
        block = None
        for line in stream:
            line = TRIPLE.sub(r"\1:\2:\2", line)

            # A few arcs have a negative fall delay of a few ps, which
            # Icarus cannot schedule, so it is taken as zero. Icarus also
            # ignores the TIMESCALE line and reads values in the module's
            # unit, so the ps of write_sdf are written as ns.
            if "(IOPATH" in line or "(INTERCONNECT" in line:
                line = re.sub(r"(?<=[(:])-[\d.]+(?=[:)])", "0.0", line)
                line = re.sub(r"(?<=[(:])[\d.]+(?=[:)])", lambda match: f"{float(match.group()) / 1000:.7f}", line)
            if line.strip() == "(TIMESCALE 1ps)":
                line = line.replace("1ps", "1ns")
            if "\\" in line:
                line = token.sub(lambda match: plain_sdf_name(match.group()), line)
            if line.rstrip() == " (CELL":
                block = []
            elif block is not None and line.rstrip() == " )":
                named = [instance.search(entry) for entry in block if "(INSTANCE" in entry]
                skipped = any(f'(CELLTYPE "{kind}")' in entry for entry in block for kind in skip_types)
                if not skipped and (keep is None or not named or named[0].group(1) in keep):
                    output.writelines(cell_block(block, wires))
                block = None
            elif block is not None:
                block.append(line)
            else:
                output.write(line)
    return target


def annotation(work, bench, scopes, progress):
    """A second root that annotates the netlist at time 0 and reports progress."""
    path = os.path.join(work, "sdf_annotation.v")
    with open(path, "w") as stream:
        stream.write("`timescale 1ns/1ps\nmodule sdf_annotation;\n  initial begin\n")
        stream.write("    $timeformat(-9, 0, \" ns\", 0);\n")
        for sdf, scope in scopes:
            stream.write(f"    $sdf_annotate(\"{sdf}\", {bench}.{scope});\n")
        stream.write("  end\n")
        stream.write(f"  always #{progress} begin\n    $display(\"sdf_sim: at %0t\", $time);\n    $fflush;\n  end\n")
        stream.write("endmodule\n")
    return path


# ======================================================================
# Build and run
# ======================================================================

def build(work, files, tops, defines, timeout):
    image = os.path.join(work, "simulation.vvp")
    command = ["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-o", image]
    command += [f"-D{define}" for define in defines]
    command += [item for top in tops for item in ("-s", top)]
    command += files
    log = os.path.join(work, "build.log")
    code, seconds = gatesim._run(command, timeout, log)
    if code != 0 or not os.path.isfile(image):
        print(gatesim._tail(log))
        raise gatesim.Failure(f"compile error, log {log}")
    print(f"sdf_sim: compiled in {seconds:.0f} s")
    return image


def run(args):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    gatesim.require(args.partition_netlist)
    partition_dir = os.path.dirname(os.path.abspath(args.partition_netlist))
    constraints = os.path.join(gatesim.ROOT, "constraints")
    sdc_mode = "shift" if args.bench == "shift" else "mbist"

    partition_sdf = write_sdf(work, PARTITION, partition_dir, args.corner,
                              os.path.join(constraints, PARTITION, f"{sdc_mode}.sdc"), [], args.build_timeout)
    netlists = [args.partition_netlist]
    scopes = []
    if args.level == "top":
        gatesim.require(args.top_netlist)
        top_dir = os.path.dirname(os.path.abspath(args.top_netlist))
        view = os.path.join(partition_dir, f"{PARTITION}_{args.corner}.lib")
        top_sdf = write_sdf(work, TOP, top_dir, args.corner, os.path.join(constraints, TOP, f"{sdc_mode}.sdc"),
                            [view], args.build_timeout)
        netlists.insert(0, args.top_netlist)

    models = [timing_models(work)]
    models += [path for path in sorted(glob.glob(os.path.join(gatesim.ROOT, "tb/models/*.sv")))
               if not os.path.basename(path).startswith("ICG")]

    if args.bench == "shift":
        bench, top_module = os.path.join(gatesim.ROOT, "tests/scan/shift_tb.sv"), "shift_tb"
        chains = 8 if args.level == "partition" else 40
        design = PARTITION if args.level == "partition" else TOP
        defines = [f"SCAN_DUT={design}"]
        dut = "dut"
        table = os.path.join(work, "chains.txt")
        with open(table, "w") as stream:
            for chain, length, latched in shift_chains(args):
                stream.write(f"{chain} {length} {int(latched)}\n")
        arguments = [f"+chains={table}"]
        parameters = ["-P", f"shift_tb.CHAINS={chains}"]
    else:
        bench, top_module = os.path.join(gatesim.ROOT, "tests/gate/bist_tb.sv"), "bist_tb"
        defines, dut, parameters = [], "u_dut", []
        arguments = ["+expected_fail=0000000"]
        if args.fault is not None:
            # One stuck cell in the macro of this status bit, placed as bist_gate.py places it
            table = bist_gate.macros()
            if args.fault not in table:
                raise gatesim.Failure(f"no macro at status bit {args.fault}")
            path, words, bits = table[args.fault]
            path = plain_fault_path(path, [args.top_netlist, args.partition_netlist])
            arguments = [f"+fault_macro=u_dut.{path}", f"+fault_word={(97 * args.fault + 13) % words}",
                         f"+fault_bit={(7 * args.fault + 3) % bits}", f"+fault_value={args.fault % 2}",
                         f"+expected_fail={1 << args.fault:07x}"]

    partition_keep = top_keep = None
    if args.scan_path:
        partition_keep, partition_netlist = scan_path_cells(args.partition_netlist)
        print(f"sdf_sim: partition scan path {len(partition_keep)} cells")
        if args.level == "top":
            top_keep, _ = scan_path_cells(args.top_netlist, partition_netlist.port_directions())
            print(f"sdf_sim: top scan path {len(top_keep)} cells")
    partition_sdf = plain_sdf(partition_sdf, os.path.join(work, "solve_partition_plain.sdf"), args.wires,
                              partition_keep)
    netlists = [plain_netlist(path, os.path.join(work, os.path.basename(os.path.dirname(path)) + "_plain.v"))
                for path in netlists]
    if args.level == "top":
        top_sdf = plain_sdf(top_sdf, os.path.join(work, "sptrsv_engine_plain.sdf"), args.wires, top_keep,
                            skip_types=(PARTITION,))
        scopes.append((top_sdf, dut))
        scopes += [(partition_sdf, f"{dut}.{copy}") for copy in COPIES]
    else:
        scopes.append((partition_sdf, dut))
    extra = annotation(work, top_module, scopes, 1000)
    files = models + netlists + [bench, extra]
    files.insert(1, gatesim.physical_stubs(work, files))
    image = build(work, parameters + files, [top_module, "sdf_annotation"], defines, args.build_timeout)
    code, output, seconds = gatesim.simulate(work, "vvp", ["-n", image] + arguments, args.run_timeout)
    lines = [line for line in output.splitlines() if not line.startswith("sdf_sim: at")]
    warnings = sum(1 for line in lines if "SDF WARNING" in line or "SDF ERROR" in line)
    print("\n".join(line for line in lines if "SDF WARNING" not in line)[-3000:])
    print(f"sdf_sim: {args.level} {args.bench}, {args.corner} SDF, {warnings} SDF warnings, run {seconds:.0f} s")
    if re.search(r"Too many errors|Invalid DELAYFILE", output):
        raise gatesim.Failure(f"the SDF was not annotated, log {work}/run.log")
    if args.bench == "shift":
        result = re.search(r"^(\d+) passed, (\d+) failed", output, re.M)
        if code != 0 or result is None:
            raise gatesim.Failure(f"the simulation did not finish, log {work}/run.log")
        if int(result.group(2)) != 0:
            raise gatesim.Failure(f"{result.group(2)} chains do not shift")
    elif args.fault is not None and output.count("stuck at") != 1:
        raise gatesim.Failure(f"the fault was not injected, no macro at that path, log {work}/run.log")
    elif code != 0 or "BIST PASS" not in output:
        raise gatesim.Failure(f"the BIST run did not pass, log {work}/run.log")
    print(f"sdf_sim: PASS {args.level} {args.bench}")
    return 0


def shift_chains(args):
    """Chain rows of the level as shift_sim.py builds them, block numbering at the top."""
    _, partition = shift_sim.read_chains(args.partition_chains)
    if args.level == "partition":
        return partition
    _, top = shift_sim.read_chains(args.top_chains)
    rows = list(top)
    for copy in range(len(COPIES)):
        rows += [(len(top) + len(partition) * copy + chain, length, latched) for chain, length, latched in partition]
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("partition", "top"), required=True)
    parser.add_argument("--bench", choices=("shift", "bist"), required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--partition-chains", help="chain report of the partition, for the shift bench")
    parser.add_argument("--top-chains", help="chain report of the top, for the shift bench")
    parser.add_argument("--corner", choices=tuple(CORNERS), default="slow")
    parser.add_argument("--scan-path", action="store_true",
                        help="annotate only the scan cells, latches and the buffers and clock cells before them")
    parser.add_argument("--no-wires", dest="wires", action="store_false",
                        help="annotate cell delays only, without the INTERCONNECT entries")
    parser.add_argument("--fault", type=int,
                        help="BIST bench: status bit of a macro given one stuck cell, which must be flagged")
    parser.add_argument("--work", required=True)
    parser.add_argument("--build-timeout", type=float, default=3600)
    parser.add_argument("--run-timeout", type=float, default=3600)
    args = parser.parse_args()
    return gatesim.main_wrapper("sdf_sim", lambda: run(args))


if __name__ == "__main__":
    sys.exit(main())
