#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py
# Placed design against floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

# Buffers that placement and repair add, left out of the starting
# utilization, which counts what synthesis delivered.
ADDED_CELL = re.compile(r"^(place|rebuffer|split|clone|wire|hold|max_cap|max_length|fanout|buffer|input|output)\d+$")
# Fill and decap cells fill what is left after routing, so neither the
# utilization nor the macro keep-out counts them.
FILL_CELL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_")
DEF_ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# ======================================================================
# Settings
# ======================================================================

def tcl_words(text):
    """Split a Tcl list into words, keeping braced groups whole."""
    words, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth, start = 1, index + 1
            index += 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            words.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_settings(path):
    text = re.sub(r"(?m)^\s*#.*$", "", open(path).read())
    settings = {}
    words = tcl_words(text)
    for index, word in enumerate(words):
        if word == "set":
            settings[words[index + 1]] = words[index + 2]
    return settings


def read_make_variable(path, name):
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?%s\s*[:?]?=\s*(.*)" % name, line)
        if match:
            return match.group(1).strip()
    return None


# ======================================================================
# Design readers
# ======================================================================

class Design:
    def __init__(self):
        self.dbu = 1000
        self.die = None
        self.core = None
        self.cells = []       # (name, master, x0, y0, x1, y1, is_macro, orient, status)
        self.pins = {}        # name -> (layer, x, y)
        self.supply_layers = set()
        self.chains = []      # (name, length), or (name, length, "broken")
        self.traced = False


def read_odb(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    design = Design()
    design.dbu = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    design.die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    design.core = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        design.cells.append((inst.getName(), master.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                             master.isBlock(), inst.getOrient(), inst.getPlacementStatus()))
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    design.supply_layers.add(box.getTechLayer().getName())
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                design.pins[bterm.getName()] = (box.getTechLayer().getName(),
                                               (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.getTechLayer() is not None:
                    design.supply_layers.add(box.getTechLayer().getName())
    design.chains = trace_chains(block)
    design.traced = True
    return design


def trace_chains(block):
    """Follow every scan_in port through scan flops to a scan_out port."""

    def output_net(inst):
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                return iterm.getNet()
        return None

    # Chains leave the level through an AND with the scan enable, which
    # holds the scan outputs low in functional use.
    # The scan enable may reach the gate through port and tree buffers.
    def from_scan_enable(net, depth=0):
        if net is None or depth > 12:
            return False
        if any(term.getName() == "scan_en" for term in net.getBTerms()):
            return True
        for driver in net.getITerms():
            if driver.isOutputSignal() and driver.getInst().getMaster().getName().startswith(("BUF", "HB")):
                for pin in driver.getInst().getITerms():
                    if pin.isInputSignal() and pin.getMTerm().getName() == "A":
                        return from_scan_enable(pin.getNet(), depth + 1)
        return False

    def gated_by_scan_enable(iterm):
        others = [other for other in iterm.getInst().getITerms()
                  if other.isInputSignal() and other.getMTerm().getName() != iterm.getMTerm().getName()]
        return any(from_scan_enable(other.getNet()) for other in others)

    # A flop's QN also feeds functional inverters, so the scan input is
    # taken first, and buffers or lockup latches only lead on when they
    # reach one within a few stages.
    def next_hop(net, depth, visited):
        visited.add(net.getName())
        if any(re.match(r"scan_out\[\d+\]$", term.getName()) for term in net.getBTerms()):
            return "out", None
        for iterm in net.getITerms():
            if iterm.getInst().getMaster().getName().startswith("SDF") and iterm.getMTerm().getName() == "SI":
                return "flop", iterm.getInst()
            if iterm.getInst().getMaster().isBlock() and re.match(r"scan_in\[\d+\]$", iterm.getMTerm().getName()):
                return "block", iterm.getInst()
        if depth >= 12:
            return None
        for iterm in net.getITerms():
            master, pin = iterm.getInst().getMaster().getName(), iterm.getMTerm().getName()
            if (master.startswith(("BUF", "INV", "HB")) and pin == "A") or (master.startswith("DLL") and pin == "D") \
                    or (master.startswith("AND2") and gated_by_scan_enable(iterm)):
                following = output_net(iterm.getInst())
                if following is None or following.getName() in visited:
                    continue
                found = next_hop(following, depth + 1, visited)
                if found:
                    return found
        return None

    chains = []
    for bterm in block.getBTerms():
        if not re.match(r"scan_in\[\d+\]$", bterm.getName()):
            continue
        net, length, seen, complete = bterm.getNet(), 0, set(), False
        while net is not None:
            hop = next_hop(net, 0, set())
            if hop is None:
                break
            if hop[0] == "out":
                complete = True
                break
            if hop[0] == "block":
                break
            if hop[1].getName() in seen:
                break
            seen.add(hop[1].getName())
            length += 1
            net = output_net(hop[1])
        # Chains of a hardened block are traced in the block itself
        if hop is not None and hop[0] == "block" and length == 0:
            chains.append((bterm.getName(), 0, "block"))
        else:
            chains.append((bterm.getName(), length) if complete else (bterm.getName(), length, "broken"))
    return chains


def read_lef_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[:1] == ["CLASS"] and name and words[1] == "BLOCK":
                sizes[name] = sizes.get(name, (0, 0)) + ("block",)
    return sizes


def read_def(path, lef_paths):
    sizes = read_lef_sizes(lef_paths)
    text = open(path).read()
    design = Design()
    design.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design.die = tuple(numbers)
    # The core is the extent of the rows
    rows = [tuple(int(value) for value in match.groups()) for match in
            re.finditer(r"ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text)]
    design.core = (min(row[0] for row in rows), min(row[1] for row in rows),
                   max(row[0] + row[2] * row[4] for row in rows), max(row[1] + 270 for row in rows))
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;", text):
        name, master, status, x, y, orient = match.groups()
        orient = DEF_ORIENTS[orient]
        width, height = sizes[master][:2]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x, y = int(x), int(y)
        design.cells.append((name, master, x, y, x + round(width * design.dbu), y + round(height * design.dbu),
                             len(sizes[master]) > 2, orient, status))
    pins = re.search(r"PINS \d+ ;(.*?)END PINS", text, re.S)
    for block in re.finditer(r"-\s+(\S+)\s+\+\s+NET.*?LAYER\s+(\S+).*?PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pins.group(1), re.S):
        name, layer, x, y = block.groups()
        design.pins[name] = (layer, int(x), int(y))
    return design


# ======================================================================
# Checks
# ======================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failures += not passed

    def note(self, name, detail):
        print(f"NOTE {name}: {detail}")


def match_any(name, patterns):
    plain = name.replace("\\", "")
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), plain) for pattern in patterns)


def edge_of(design, x, y):
    x0, y0, x1, y1 = design.die
    distances = {"left": x - x0, "right": x1 - x, "bottom": y - y0, "top": y1 - y}
    return min(distances, key=distances.get)


def check_utilization(design, settings, report):
    if "utilization" not in settings:
        return
    target = float(settings["utilization"])
    margin = float(settings["utilization_margin"])
    x0, y0, x1, y1 = design.core
    core_area = (x1 - x0) * (y1 - y0)
    starting = sum((c[4] - c[2]) * (c[5] - c[3]) for c in design.cells
                   if not ADDED_CELL.match(c[0]) and not c[1].startswith("TAPCELL") and not FILL_CELL.match(c[1]))
    placed = sum((c[4] - c[2]) * (c[5] - c[3]) for c in design.cells if not FILL_CELL.match(c[1]))
    report.result("utilization", abs(starting / core_area - target) <= margin,
                  f"starting {100 * starting / core_area:.1f}% against {100 * target:.0f}% +/- {100 * margin:.0f} points"
                  f" (placed, with taps and added buffers, {100 * placed / core_area:.1f}%)")


def check_macros(design, settings, report):
    halo = round(float(settings["macro_halo"]) * design.dbu)
    macros = [c for c in design.cells if c[6]]
    cx0, cy0, cx1, cy1 = design.core
    for macro in macros:
        inside = cx0 <= macro[2] and cy0 <= macro[3] and macro[4] <= cx1 and macro[5] <= cy1
        report.result(f"macro {macro[0]} in core", inside, f"{macro[1]} {macro[7]} at {macro[2] / design.dbu:.3f} {macro[3] / design.dbu:.3f}")
        fixed = str(macro[8]).upper() in ("FIRM", "FIXED", "LOCKED")
        report.result(f"macro {macro[0]} fixed", fixed, str(macro[8]))
    overlaps = [(a[0], b[0]) for i, a in enumerate(macros) for b in macros[i + 1:]
                if a[2] < b[4] and b[2] < a[4] and a[3] < b[5] and b[3] < a[5]]
    report.result("macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs {overlaps[:3]}")
    placed = [cell for cell in design.cells if not cell[6] and str(cell[8]).upper() not in ("NONE", "UNPLACED")
              and not FILL_CELL.match(cell[1])]
    intruders = [cell[0] for cell in placed for macro in macros
                 if cell[2] < macro[4] + halo and macro[2] - halo < cell[4] and cell[3] < macro[5] + halo and macro[3] - halo < cell[5]]
    report.result("macro keep-out", not intruders,
                  f"{len(intruders)} cells within {halo / design.dbu:.1f} um of a macro {intruders[:3]}")


def check_orientations(design, settings, report):
    by_master = {}
    for cell in sorted(design.cells, key=lambda cell: cell[0]):
        if cell[6]:
            by_master.setdefault(cell[1], []).append(cell)
    if "macro_orients" in settings:
        row = by_master.get("fakeram_256x64", []) + by_master.get("fakeram7_256x32", [])
        wanted = tcl_words(settings["macro_orients"])
        found = [str(cell[7]) for cell in row]
        report.result("macro orientation", found == wanted, f"{found} against {wanted}")
        edges = {round(cell[3]) for cell in row}
        report.result("macro row", len(edges) == 1, f"macros share the bottom edge {sorted(edges)[:5]}")
    if "partition_places" in settings:
        places = dict(zip(*[iter(tcl_words(settings["partition_places"]))] * 2))
        for cell in by_master.get("solve_partition", []):
            match = re.search(r"u_part(\d+)", cell[0]) or re.search(r"(\d+)", cell[0])
            vertical, horizontal, orient = tcl_words(places[match.group(1)])
            x0, y0, x1, y1 = design.die
            centre_x, centre_y = (cell[2] + cell[4]) / 2, (cell[3] + cell[5]) / 2
            corner = ("south" if centre_y < (y0 + y1) / 2 else "north", "west" if centre_x < (x0 + x1) / 2 else "east")
            report.result(f"partition {cell[0]}", corner == (vertical, horizontal) and str(cell[7]) == orient,
                          f"{corner[0]} {corner[1]} {cell[7]} against {vertical} {horizontal} {orient}")
        banks = [str(cell[7]) for cell in by_master.get("fakeram7_2048x39", [])]
        wanted = tcl_words(settings["bank_orients"])
        report.result("bank orientation", banks == wanted, f"{banks} against {wanted}")


def check_channels(design, settings, report):
    partitions = {}
    for cell in design.cells:
        match = re.search(r"u_part(\d+)$", cell[0])
        if cell[1] == "solve_partition" and match:
            partitions[match.group(1)] = cell
    if "partition_channel" not in settings or "partition_places" not in settings or not partitions:
        return
    limit = float(settings["partition_channel"])
    places = dict(zip(*[iter(tcl_words(settings["partition_places"]))] * 2))
    by_place = {tuple(tcl_words(places[index])[:2]): cell for index, cell in partitions.items() if index in places}
    for side in ("west", "east"):
        south, north = by_place.get(("south", side)), by_place.get(("north", side))
        if south is None or north is None:
            report.result(f"channel {side}", False, "no partition pair on this side")
            continue
        width = (north[3] - south[5]) / design.dbu
        report.result(f"channel {side}", 0.0 <= width <= limit,
                      f"{width:.2f} um between {south[0]} and {north[0]}, limit {limit:.1f} um")
    if "spine_width_min" in settings:
        minimum = float(settings["spine_width_min"])
        for row in ("south", "north"):
            west, east = by_place.get((row, "west")), by_place.get((row, "east"))
            if west is None or east is None:
                report.result(f"spine {row}", False, "no partition pair in this row")
                continue
            width = (east[2] - west[4]) / design.dbu
            report.result(f"spine {row}", width >= minimum,
                          f"{width:.2f} um between {west[0]} and {east[0]}, at least {minimum:.1f} um")


def check_pins(design, settings, report):
    groups = tcl_words(settings["pin_groups"])
    bands = []
    for name, body in zip(groups[0::2], groups[1::2]):
        words = tcl_words(body)
        if "pin_side" in settings:
            side, patterns = settings["pin_side"], tcl_words(body)
        else:
            side = {"south": "bottom", "north": "top", "west": "left", "east": "right"}[words[0]]
            patterns = tcl_words(words[2])
        pins = {pin: place for pin, place in design.pins.items() if match_any(pin, patterns)}
        if not pins:
            report.result(f"pins {name}", False, "no pin of the interface found")
            continue
        wrong = [pin for pin, (layer, x, y) in pins.items() if edge_of(design, x, y) != side]
        report.result(f"pins {name}", not wrong, f"{len(pins)} pins on the {side} edge, {len(wrong)} elsewhere {wrong[:3]}")
        axis = 2 if side in ("left", "right") else 1
        bands.append((name, min(p[axis] for p in pins.values()), max(p[axis] for p in pins.values())))
    if "pin_side" in settings:
        ordered = all(upper[1] >= lower[2] for upper, lower in zip(bands, bands[1:]))
        report.result("pin order", ordered, "interfaces in bands from the centre corner: " +
                      ", ".join(f"{name} {low / design.dbu:.1f}-{high / design.dbu:.1f}" for name, low, high in bands))


def check_layers(design, settings, report, config):
    top = LAYER_ORDER.index(settings["top_routing_layer"])
    supply_top = LAYER_ORDER.index(settings["top_supply_layer"])
    high = [pin for pin, (layer, x, y) in design.pins.items() if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top]
    report.result("pin layers", not high, f"signal pins at or below {settings['top_routing_layer']}, {len(high)} above {high[:3]}")
    if design.supply_layers:
        above = [layer for layer in design.supply_layers if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > supply_top]
        report.result("grid layers", not above, f"grid on {sorted(design.supply_layers)}, limit {settings['top_supply_layer']}")
    if config:
        layer = read_make_variable(config, "MAX_ROUTING_LAYER")
        if layer is not None:
            report.result("flow routing layer", layer == settings["top_routing_layer"], f"MAX_ROUTING_LAYER {layer}")


def check_chains(design, settings, report, extra, output):
    broken = [chain for chain in design.chains if len(chain) > 2 and chain[2] == "broken"]
    blocks = [chain for chain in design.chains if len(chain) > 2 and chain[2] == "block"]
    traced = [chain for chain in design.chains if len(chain) == 2]
    if output:
        with open(output, "w") as handle:
            handle.writelines(f"{name} {length}\n" for name, length in traced)
    if design.traced:
        expected = int(settings.get("chain_count", len(design.chains)))
        detail = f"{len(traced)} of {expected} chains traced from scan_in to scan_out"
        if blocks:
            detail += f", {len(blocks)} more enter hardened blocks"
        if broken:
            detail += f", broken after {[(chain[0], chain[1]) for chain in broken[:3]]} flops"
        report.result("chain trace", not broken and len(traced) == expected, detail)
    chains = traced + extra
    if not chains:
        report.note("chains", "no stitched chain found, chain balance not checked")
        return
    lengths = [length for name, length in chains]
    mean = sum(lengths) / len(lengths)
    limit = float(settings["chain_balance"]) * mean
    long = [(name, length) for name, length in chains if length > limit]
    report.result("chain balance", not long,
                  f"{len(chains)} chains, mean {mean:.1f}, longest {max(lengths)}, limit {limit:.1f}, over {long[:3]}")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", help="floorplan stage database, for the starting utilization")
    parser.add_argument("--config")
    parser.add_argument("--chains", help="lengths of chains on other levels, one 'name length' a line")
    parser.add_argument("--chain-copies", default="",
                        help="instances that each hold the chains of --chains, separated by commas")
    parser.add_argument("--write-chains", help="write this level's chain lengths here")
    args = parser.parse_args()

    needed = [path for path in (args.odb, args.def_file, args.settings, args.floorplan, args.config, args.chains) if path]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        print(f"FAIL inputs: missing {', '.join(missing)}")
        sys.exit(1)

    settings = read_settings(args.settings)
    if args.odb:
        design = read_odb(args.odb)
    else:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = args.lef or [os.path.join(platform, name) for name in
                            ("asap7sc7p5t_28_L_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef")]
        design = read_def(args.def_file, lefs)
    extra = []
    if args.chains:
        extra = [(words[0], int(words[1])) for words in (line.split() for line in open(args.chains))
                 if len(words) == 2 and not words[0].startswith("#")]
        copies = [name for name in args.chain_copies.split(",") if name]
        if copies:
            extra = [(f"{copy}/{name}", length) for copy in copies for name, length in extra]

    report = Report()
    check_utilization(read_odb(args.floorplan) if args.floorplan else design, settings, report)
    check_macros(design, settings, report)
    check_orientations(design, settings, report)
    check_channels(design, settings, report)
    check_pins(design, settings, report)
    check_layers(design, settings, report, args.config)
    check_chains(design, settings, report, extra, args.write_chains)
    print(f"check_floorplan: {report.failures} failures")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    try:
        main()
    except (KeyError, IndexError, ValueError, AttributeError, OSError) as error:
        print(f"FAIL check_floorplan: input not understood ({type(error).__name__}: {error})")
        sys.exit(1)
