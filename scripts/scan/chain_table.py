#!/usr/bin/env python3
# ----------------------------------------------------------------------
# chain_table.py
# Scan chains traced through the final netlists
# ----------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PARTITIONS = 4
CHAINS = 8
PARTITION = "solve_partition"
TOP = "sptrsv_engine"

# Output pins of the library cells that a chain or a clock can pass
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
SCAN_FLOP = re.compile(r"SDFH\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"DLL\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
AND_GATE = re.compile(r"AND2\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")


class TraceError(Exception):
    pass


# ======================================================================
# Netlist
# ======================================================================

def identifier(text):
    """Escaped names lose their backslash and closing space, bus bits keep their index."""
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def split_top_level(text, separator):
    parts, depth, start, escaped = [], 0, 0, False
    for index, char in enumerate(text):
        if escaped:
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def connection_bits(text):
    """The nets of a pin connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [identifier(part) for part in split_top_level(text[1:-1], ",")]
    return [identifier(text)] if text else []


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise TraceError(f"{path}: missing file")
        with open(path, "rb") as stream:
            content = stream.read()
        self.path = path
        self.digest = hashlib.sha1(content).hexdigest()[:12]
        text = re.sub(r"//[^\n]*", "", content.decode("utf-8", errors="replace"))
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

        self.module = None
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.alias = {}
        self.branches = {}
        for statement in split_top_level(text, ";"):
            self._statement(" ".join(statement.split()))
        if self.module is None:
            raise TraceError(f"{path}: no module")

    def _statement(self, statement):
        if not statement or statement == "endmodule":
            return
        words = statement.split(" ", 1)
        keyword = words[0]
        if keyword == "endmodule" and len(words) > 1:
            self._statement(words[1])
            return
        if keyword == "module":
            self.module = words[1].split("(")[0].strip()
            return
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement)
            high, low = match.group(3), match.group(4)
            for name in match.group(5).split(","):
                name = identifier(name)
                if high is None:
                    bits = [name]
                else:
                    step = -1 if int(high) >= int(low) else 1
                    bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
                self.ports[name] = (keyword, bits)
                if keyword == "input":
                    for bit in bits:
                        self.driver[bit] = ("port", bit, None)
            return
        if keyword == "wire":
            return
        if keyword == "assign":
            target, source = statement[len("assign"):].split("=", 1)
            self.alias[identifier(target)] = identifier(source)
            return
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if match is None:
            raise TraceError(f"{self.path}: cannot read '{statement[:80]}'")
        cell, name, body = match.group(1), identifier(match.group(2)), match.group(3)
        pins = {}
        for part in split_top_level(body, ","):
            part = part.strip()
            if not part:
                continue
            pin = re.match(r"\.(\w+)\s*\((.*)\)$", part, re.S)
            if pin is None:
                raise TraceError(f"{self.path}: instance {name}: cannot read '{part[:60]}'")
            pins[pin.group(1)] = connection_bits(pin.group(2))
        self.instances[name] = (cell, pins)

    def connect(self, directions):
        """Drivers and loads of every net. directions gives the pin directions of hierarchical cells."""
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                bus = False
                if cell in directions:
                    direction, bus = directions[cell].get(pin, ("input", False))
                    output = direction == "output"
                else:
                    output = pin in OUTPUT_PINS
                for index, net in enumerate(nets):
                    key = (name, f"{pin}[{len(nets) - 1 - index}]" if bus else pin)
                    if output:
                        self.driver[net] = ("cell", key[0], key[1])
                    else:
                        self.loads.setdefault(net, []).append(key)
        for target, source in self.alias.items():
            if source in self.driver:
                self.driver[target] = self.driver[source]

    def pin_net(self, instance, pin):
        cell, pins = self.instances[instance]
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        if match and match.group(1) in pins and len(pins[match.group(1)]) > 1:
            nets = pins[match.group(1)]
            return nets[len(nets) - 1 - int(match.group(2))]
        if match and match.group(1) in pins:
            return pins[match.group(1)][0]
        return pins[pin][0]

    def port_directions(self):
        return {pin: (direction, bits != [pin]) for pin, (direction, bits) in self.ports.items()}


# ======================================================================
# Tracing
# ======================================================================

def clock_source(netlist, net):
    """The clock gate or port that drives a clock net, and the inversion on the way."""
    inverted, current = 0, net
    while True:
        source = netlist.driver.get(netlist.alias.get(current, current))
        if source is None:
            raise TraceError(f"{netlist.module}: clock net {current} has no driver")
        kind, name, pin = source
        if kind == "port":
            return ("port", name), inverted
        cell = netlist.instances[name][0]
        if CLOCK_GATE.match(cell):
            return ("gate", name), inverted
        if BUFFER.match(cell):
            current = netlist.pin_net(name, "A")
        elif INVERTER.match(cell):
            inverted ^= 1
            current = netlist.pin_net(name, "A")
        else:
            raise TraceError(f"{netlist.module}: clock net {net} passes {cell} {name}")


def buffered_source(netlist, net):
    """The driver of a net, past any buffers."""
    for _ in range(64):
        source = netlist.driver.get(netlist.alias.get(net, net))
        if source is None:
            return ("net", net, None)
        kind, name, pin = source
        if kind == "port" or not BUFFER.match(netlist.instances[name][0]):
            return source
        net = netlist.pin_net(name, "A")
    raise TraceError(f"{netlist.module}: net {net} passes more than 64 buffers")


def gate_branches(netlist):
    """Maps each clock gate output to one name for the gate and its copies."""
    # The clock-tree stage copies a gate of many registers by location, with
    # the same cell, enable, test enable and clock, and a suffixed output net.
    # Copies are matched by those inputs, traced back past buffers, because
    # the tree and the repair stages give each copy its own input nets.
    keys = {}

    def key(gate):
        if gate not in keys:
            keys[gate] = ("untraced", gate)
            try:
                (kind, name), inverted = clock_source(netlist, netlist.pin_net(gate, "CLK"))
            except TraceError:
                return keys[gate]
            upstream = key(name) if kind == "gate" else ("port", name)
            keys[gate] = (netlist.instances[gate][0],
                          buffered_source(netlist, netlist.pin_net(gate, "ENA")),
                          buffered_source(netlist, netlist.pin_net(gate, "SE")),
                          upstream, inverted)
        return keys[gate]

    copies = {}
    for gate, (cell, pins) in netlist.instances.items():
        if CLOCK_GATE.match(cell):
            copies.setdefault(key(gate), []).append(netlist.pin_net(gate, "GCLK"))
    names = {}
    for outputs in copies.values():
        first = min(outputs, key=lambda output: (len(output), output))
        for output in outputs:
            names[output] = first
    return names


def clock_branch(netlist, net, cache):
    """The net of the gate or port that clocks a pin, its branch name and the inversion on the way."""
    if net not in cache:
        (kind, name), inverted = clock_source(netlist, net)
        clock = name if kind == "port" else netlist.pin_net(name, "GCLK")
        cache[net] = (clock, netlist.branches.get(clock, clock), inverted)
    return cache[net]


def reaches_port(netlist, net, port):
    """True when a net is a port driven through buffers only."""
    for _ in range(64):
        source = netlist.driver.get(net)
        if source is None:
            return False
        kind, name, pin = source
        if kind == "port":
            return name == port
        cell = netlist.instances[name][0]
        if not BUFFER.match(cell):
            return False
        net = netlist.pin_net(name, "A")
    return False


def trace_back(netlist, start, stop_ports, clocks):
    """Walks from a net back to a port. Returns the port, the elements in shift order and the buffer count."""
    elements, buffers, net = [], 0, start
    seen = set()
    while True:
        if net in seen:
            raise TraceError(f"{netlist.module}: chain loops at net {net}")
        seen.add(net)
        if re.match(r"\d*'[bh][0-9a-fA-F]+$", net):
            raise TraceError(f"{netlist.module}: chain ends at constant {net}")
        source = netlist.driver.get(netlist.alias.get(net, net))
        if source is None:
            raise TraceError(f"{netlist.module}: net {net} has no driver")
        kind, name, pin = source
        if kind == "port":
            if name not in stop_ports:
                raise TraceError(f"{netlist.module}: chain ends at port {name}")
            elements.reverse()
            return name, elements, buffers
        cell = netlist.instances[name][0]
        if cell in stop_ports:
            elements.reverse()
            return (name, pin), elements, buffers
        if SCAN_FLOP.match(cell):
            clock = clock_branch(netlist, netlist.pin_net(name, "CLK"), clocks)
            if not reaches_port(netlist, netlist.pin_net(name, "SE"), "scan_en"):
                raise TraceError(f"{netlist.module}: {name} has SE off scan_en")
            elements.append({"kind": "flop", "instance": name, "cell": cell, "clock": clock[0], "branch": clock[1],
                             "inverted": clock[2]})
            net = netlist.pin_net(name, "SI")
        elif LATCH.match(cell):
            clock = clock_branch(netlist, netlist.pin_net(name, "CLK"), clocks)
            elements.append({"kind": "latch", "instance": name, "cell": cell, "clock": clock[0], "branch": clock[1],
                             "inverted": clock[2]})
            net = netlist.pin_net(name, "D")
        elif BUFFER.match(cell):
            buffers += 1
            net = netlist.pin_net(name, "A")
        elif INVERTER.match(cell):
            raise TraceError(f"{netlist.module}: chain passes inverter {name}")
        elif AND_GATE.match(cell):
            inputs = [netlist.pin_net(name, "A"), netlist.pin_net(name, "B")]
            chained = [each for each in inputs if not reaches_port(netlist, each, "scan_en")]
            if len(chained) != 1:
                raise TraceError(f"{netlist.module}: gate {name} is not gated by scan_en")
            elements.append({"kind": "gate", "instance": name, "cell": cell, "clock": None, "branch": None,
                             "inverted": 0})
            net = chained[0]
        elif re.match(r"TIE", cell):
            raise TraceError(f"{netlist.module}: chain ends at constant {name}")
        else:
            raise TraceError(f"{netlist.module}: chain passes {cell} {name}")


def partition_chains(netlist):
    clocks = {}
    chains = []
    scan_in = set(netlist.ports["scan_in"][1])
    for chain in range(CHAINS):
        try:
            port, elements, buffers = trace_back(netlist, netlist.alias.get(f"scan_out[{chain}]", f"scan_out[{chain}]"),
                                                 scan_in, clocks)
        except TraceError as error:
            raise TraceError(f"partition chain {chain}: {error}")
        if port != f"scan_in[{chain}]":
            raise TraceError(f"partition chain {chain}: scan_out[{chain}] is reached from {port}")
        chains.append({"elements": elements, "buffers": buffers})
    return chains


def top_chains(netlist, partition):
    clocks = {}
    chains = []
    scan_in = set(netlist.ports["scan_in"][1])
    for chain in range(CHAINS + PARTITIONS * CHAINS):
        try:
            end, elements, buffers = trace_back(netlist, f"scan_out[{chain}]", scan_in | {PARTITION}, clocks)
        except TraceError as error:
            raise TraceError(f"block chain {chain}: {error}")
        if chain < CHAINS:
            if end != f"scan_in[{chain}]":
                raise TraceError(f"block chain {chain}: scan_out[{chain}] is reached from {end}")
            chains.append({"elements": elements, "buffers": buffers, "owner": "spine", "level_chain": chain})
            continue
        copy, level_chain = divmod(chain - CHAINS, CHAINS)
        owner = f"u_part{copy}"
        if end != (owner, f"scan_out[{level_chain}]"):
            raise TraceError(f"block chain {chain}: scan_out[{chain}] is driven from {end}, "
                             f"expected {owner} scan_out[{level_chain}]")
        if elements:
            raise TraceError(f"block chain {chain}: spine elements between {owner} and scan_out[{chain}]")
        inner = partition[level_chain]
        start, ahead, more = trace_back(netlist, netlist.pin_net(owner, f"scan_in[{level_chain}]"), scan_in, clocks)
        if start != f"scan_in[{chain}]" or ahead:
            raise TraceError(f"block chain {chain}: {owner} scan_in[{level_chain}] is fed from {start} "
                             f"through {len(ahead)} spine elements")
        copied = [dict(element, instance=f"{owner}.{element['instance']}",
                       clock=None if element["clock"] is None else f"{owner}.{element['clock']}",
                       branch=None if element["branch"] is None else f"{owner}.{element['branch']}")
                  for element in inner["elements"]]
        chains.append({"elements": copied, "buffers": buffers + more + inner["buffers"], "owner": owner,
                       "level_chain": level_chain})
    return chains


def summarize(chain):
    """Scan cells, latch positions and branch changes of a traced chain."""
    cells, latches, changes, unlatched = 0, [], 0, []
    previous, latched_since = None, False
    for element in chain["elements"]:
        if element["kind"] == "flop":
            cells += 1
            if element["inverted"]:
                raise TraceError(f"{element['instance']} is clocked through an odd number of inverters")
            if previous is not None and element["branch"] != previous["branch"]:
                changes += 1
                if not latched_since:
                    unlatched.append(cells)
            previous, latched_since = element, False
        elif element["kind"] == "latch":
            if previous is None or element["branch"] != previous["branch"]:
                ahead = "none" if previous is None else f"{previous['clock']} (branch {previous['branch']})"
                raise TraceError(f"latch {element['instance']} is clocked by {element['clock']} "
                                 f"(branch {element['branch']}), the cell ahead by {ahead}")
            latches.append((cells, element["instance"], element["branch"]))
            latched_since = True
    chain.update(cells=cells, latches=latches, changes=changes, unlatched=unlatched,
                 end_latch=bool(latches) and latches[-1][0] == cells)
    return chain


def all_scan_flops(netlist):
    return {name for name, (cell, pins) in netlist.instances.items() if SCAN_FLOP.match(cell)}


# ======================================================================
# Stitch reports
# ======================================================================

def read_report(path):
    """Chain lengths and latch positions of the flow's chain report."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    lengths, latches, section = {}, {}, None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] in ("chain", "latch"):
            section = words[0]
            continue
        if section == "chain":
            lengths[int(words[0])] = int(words[1])
        elif section == "latch":
            latches.setdefault(int(words[1]), []).append((int(words[2]), words[0]))
    return lengths, latches


def compare_report(path, chains, level):
    lengths, latches = read_report(path)
    problems = []
    for number, chain in enumerate(chains):
        if lengths.get(number) != chain["cells"]:
            problems.append(f"{level} chain {number}: {chain['cells']} cells in the netlist, "
                            f"{lengths.get(number)} in {path}")
        traced = [(position, name) for position, name, clock in chain["latches"]]
        if sorted(latches.get(number, [])) != sorted(traced):
            problems.append(f"{level} chain {number}: lockup latches differ from {path}")
    return problems


# ======================================================================
# Listing
# ======================================================================

def listing(chains, sources):
    lines = ["# Scan chains of sptrsv_engine in shift order, traced from the netlists below by chain_table.py"]
    for path, digest in sources:
        lines.append(f"# {path} sha1 {digest}")
    lines.append("# position counts scan cells from scan_in; a latch stands after the cell of its position")
    lines.append("")
    for number, chain in enumerate(chains):
        lines.append(f"chain {number} scan_in[{number}] scan_out[{number}] owner {chain['owner']} "
                     f"level_chain {chain['level_chain']} cells {chain['cells']} latches {len(chain['latches'])} "
                     f"end_latch {'yes' if chain['end_latch'] else 'no'} branch_changes {chain['changes']} "
                     f"buffers {chain['buffers']}")
        lines.append(f"{'position':>8}  {'kind':5}  {'polarity':8}  {'clock':56}  {'branch':56}  instance")
        cells = 0
        for element in chain["elements"]:
            if element["kind"] == "flop":
                cells += 1
            polarity = "inverted" if cells % 2 else "true"
            clock = element["clock"] or "-"
            branch = element["branch"] or "-"
            lines.append(f"{cells:8d}  {element['kind']:5}  {polarity:8}  {clock:56}  {branch:56}  "
                         f"{element['instance']}")
        lines.append("")
    return lines


# ======================================================================
# reStructuredText
# ======================================================================

def simple_table(columns, rows):
    widths = [len(title) for title in columns]
    for row in rows:
        for index, cell in enumerate(row):
            widths[index] = max(widths[index], len(cell))
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, width=76, break_on_hyphens=False) + [""]


def number(value):
    return f"{value:,}"


def span(values):
    low, high = min(values), max(values)
    return number(low) if low == high else f"{number(low)} to {number(high)}"


def banner(name, description, sources):
    lines = [
        ".. " + "=" * 70,
        f".. {name}",
        f".. {description}",
        ".. " + "=" * 70,
        "",
        ".. Generated by scripts/scan/chain_table.py (make chain-list) from the netlists",
        "   below. Rerun it rather than editing this file.",
    ]
    for path, digest in sources:
        lines.append(f"   {path} (sha1 {digest})")
    lines.append("")
    return lines


def chain_document(chains, partition, sources):
    lengths = [chain["cells"] for chain in chains]
    mean = sum(lengths) / len(lengths)
    longest = max(lengths)
    partition_lengths = [chain["cells"] for chain in partition]
    top_lengths = lengths[:CHAINS]
    partition_latches = sum(len(chain["latches"]) for chain in partition)
    top_latches = sum(len(chain["latches"]) for chain in chains[:CHAINS])

    lines = banner("scan_chains.rst", "Block scan chains, traced from the final netlists", sources)
    lines += paragraph(
        f"The partition has {number(sum(partition_lengths))} scan cells in eight chains of "
        f"{span(partition_lengths)} cells and {number(partition_latches)} lockup latches. "
        f"The spine has {number(sum(top_lengths))} scan cells in eight chains of {span(top_lengths)} "
        f"cells and {number(top_latches)} lockup latches. The mean of the 40 block chains is "
        f"{mean:.1f} cells, and the longest chain, of {longest} cells, is {100.0 * longest / mean:.1f}% "
        f"of that mean.")
    lines += paragraph(
        "Block chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The block chains are listed below, "
        "with the number of scan cells that a load or an unload shifts, the lockup latches in the chain, "
        "the changes of clock branch between neighboring cells, and the value that ``scan_out`` shows "
        "for a bit shifted in at ``scan_in``.")
    table = []
    for block_chain, chain in enumerate(chains):
        table.append((
            str(block_chain),
            chain["owner"],
            str(chain["level_chain"]),
            number(chain["cells"]),
            str(len(chain["latches"])),
            "yes" if chain["end_latch"] else "no",
            str(chain["changes"]),
            "inverted" if chain["cells"] % 2 else "true",
        ))
    lines += simple_table(("Chain", "Instance", "Level chain", "Cells", "Latches", "End latch", "Changes",
                           "Shift out"), table)
    lines.append("")
    lines += paragraph(
        "The first and last scan cells of each level chain are listed below, by instance name in the "
        "netlist of the level. In the block, the partition cells are found under ``u_part0`` to ``u_part3``.")
    table = []
    for title, group in (("partition", partition), ("spine", chains[:CHAINS])):
        for index, chain in enumerate(group):
            flops = [element["instance"] for element in chain["elements"] if element["kind"] == "flop"]
            table.append((title, str(index), f"``{flops[0]}``", f"``{flops[-1]}``"))
    lines += simple_table(("Level", "Chain", "First cell, next to scan_in", "Last cell, next to scan_out"), table)
    lines.append("")
    return lines


def latch_document(chains, partition, sources):
    lines = banner("lockup_latches.rst", "Lockup latch list, traced from the final netlists", sources)
    lines += paragraph(
        "The lockup latches of both levels are listed below. A latch after cell k stands between the "
        "k-th and the (k + 1)-th scan cell counted from ``scan_in``, and one after the last cell is the "
        "end latch. The clock branch is named by its clock gate, or ``clk`` for the ungated tree, and is "
        "that of the cell ahead of the latch. The copies of a clock gate that the clock-tree stage places "
        "next to groups of its registers have the same cell, enable, test enable and clock, and they form "
        "one branch, which is named by the output of the uncopied gate.")
    table = []
    for title, group in (("partition", partition), ("spine", chains[:CHAINS])):
        for index, chain in enumerate(group):
            for position, name, clock in chain["latches"]:
                table.append((title, str(index), str(position), f"``{name}``", f"``{clock}``"))
    lines += simple_table(("Level", "Chain", "After cell", "Latch", "Clock branch"), table)
    lines.append("")
    return lines


# ======================================================================
# Main
# ======================================================================

def write(path, lines):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    temporary = path + ".tmp"
    with open(temporary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(temporary, path)


def shown(path):
    relative = os.path.relpath(os.path.abspath(path), ROOT)
    return path if relative.startswith("..") else relative


def run(args):
    partition_netlist = Netlist(args.partition_netlist)
    top_netlist = Netlist(args.top_netlist)
    if partition_netlist.module != PARTITION or top_netlist.module != TOP:
        raise TraceError(f"netlists hold {partition_netlist.module} and {top_netlist.module}, "
                         f"expected {PARTITION} and {TOP}")
    partition_netlist.connect({})
    top_netlist.connect({PARTITION: partition_netlist.port_directions()})
    for netlist in (partition_netlist, top_netlist):
        netlist.branches = gate_branches(netlist)

    partition = [summarize(dict(chain, owner="partition", level_chain=index))
                 for index, chain in enumerate(partition_chains(partition_netlist))]
    chains = [summarize(chain) for chain in top_chains(top_netlist, partition)]

    # every scan flop on exactly one chain
    problems = []
    for level, netlist, group in (("partition", partition_netlist, partition),
                                  ("spine", top_netlist, chains[:CHAINS])):
        traced = [element["instance"] for chain in group for element in chain["elements"]
                  if element["kind"] == "flop"]
        flops = all_scan_flops(netlist)
        if len(traced) != len(set(traced)) or set(traced) != flops:
            problems.append(f"{level}: {len(set(traced))} scan flops on the chains, {len(flops)} in the netlist")
        for index, chain in enumerate(group):
            if chain["unlatched"]:
                problems.append(f"{level} chain {index}: clock branch changes without a lockup latch "
                                f"ahead of cells {chain['unlatched'][:5]}")
            if level == "partition" and not chain["end_latch"]:
                problems.append(f"partition chain {index}: no end latch")
    if args.partition_chains:
        problems += compare_report(args.partition_chains, partition, "partition")
    if args.top_chains:
        problems += compare_report(args.top_chains, chains[:CHAINS], "spine")

    sources = [(shown(netlist.path), netlist.digest) for netlist in (partition_netlist, top_netlist)]
    write(args.listing, listing(chains, sources))
    if args.output:
        write(os.path.join(args.output, "scan_chains.rst"), chain_document(chains, partition, sources))
        write(os.path.join(args.output, "lockup_latches.rst"), latch_document(chains, partition, sources))

    lengths = [chain["cells"] for chain in chains]
    mean = sum(lengths) / len(lengths)
    for number_, chain in enumerate(chains):
        print(f"chain {number_:2d} {chain['owner']:7s} cells {chain['cells']:4d} latches {len(chain['latches']):3d} "
              f"end_latch {'yes' if chain['end_latch'] else 'no '} changes {chain['changes']:3d}")
    print(f"chain_table: 40 chains, mean {mean:.1f} cells, longest {max(lengths)} ({100.0 * max(lengths) / mean:.1f}%)")
    print(f"chain_table: wrote {args.listing}")
    if problems:
        for problem in problems:
            print(f"chain_table: FAIL {problem}")
        return 1
    print("chain_table: PASS netlists and chain reports agree")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-netlist", required=True, help="final netlist of solve_partition")
    parser.add_argument("--top-netlist", required=True, help="final netlist of sptrsv_engine")
    parser.add_argument("--partition-chains", help="chain report of the partition's scan stitch, to compare")
    parser.add_argument("--top-chains", help="chain report of the top's scan stitch, to compare")
    parser.add_argument("--listing", required=True, help="cell listing in shift order")
    parser.add_argument("--output", help="folder of the document's include files")
    args = parser.parse_args()
    try:
        return run(args)
    except TraceError as error:
        print(f"chain_table: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
