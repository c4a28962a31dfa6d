#!/usr/bin/env python3
# ----------------------------------------------------------------------
# liberty_models.py
# Zero-delay Verilog cell models from Liberty
# ----------------------------------------------------------------------

import gzip
import pathlib
import re

# ======================================================================
# Liberty reading
# ======================================================================

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_cells(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    cells = {}
    stack = []
    cell = None
    pin = None
    storage = None
    with opener(path, "rt") as handle:
        for line in handle:
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                name = name.replace('"', "").strip()
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"name": name, "pins": {}, "ff": None, "latch": None, "statetable": False}
                    cells[name] = cell
                elif cell and kind in ("pin", "bus") and len(stack) == 3:
                    pin = {"direction": None, "function": None}
                    cell["pins"][name] = pin
                elif cell and kind in ("ff", "latch") and len(stack) == 3:
                    storage = {"variables": [part.strip() for part in name.split(",")]}
                    cell[kind] = storage
                elif cell and kind == "statetable":
                    cell["statetable"] = True
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute and cell:
                key, value = attribute.groups()
                if len(stack) == 3 and pin is not None and stack[-1] in ("pin", "bus"):
                    if key in ("direction", "function"):
                        pin[key] = value.strip()
                elif len(stack) == 3 and storage is not None and stack[-1] in ("ff", "latch"):
                    storage[key] = value.strip()
            for _ in range(line.count("}") - line.count("{")):
                if stack:
                    kind = stack.pop()
                    if kind in ("pin", "bus"):
                        pin = None
                    elif kind in ("ff", "latch"):
                        storage = None
                    elif kind == "cell":
                        cell = None
    return cells


# ======================================================================
# Verilog writing
# ======================================================================

def expression(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(\w+)'", r"(~\1)", text)
    text = re.sub(r"\b[01]\b", lambda constant: "1'b" + constant.group(0), text)
    return text


def model(cell):
    pins = cell["pins"]
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
    lines = [f"module {cell['name']} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]

    # An edge from or to an unknown clock, or an unknown latch enable, may
    # or may not pass the data, so only a state equal to it is kept and any
    # other becomes unknown, as in the vendor's Verilog models.
    ff = cell["ff"]
    latch = cell["latch"]
    if ff:
        state, inverse = ff["variables"]
        next_state = expression(ff["next_state"])
        clock = expression(ff["clocked_on"])
        lines.append(f"  reg {state};")
        lines.append("  reg clock_before;")
        events = [re.sub(r"[~()\s]", "", clock)]
        body = []
        if "clear" in ff:
            lines.append(f"  wire clear_active = {expression(ff['clear'])};")
            events.append("posedge clear_active")
            body.append(f"if (clear_active) {state} <= 1'b0;")
        if "preset" in ff:
            lines.append(f"  wire preset_active = {expression(ff['preset'])};")
            events.append("posedge preset_active")
            body.append(f"if (preset_active) {state} <= 1'b1;")
        body.append(f"if (clock_before === 1'b0 && ({clock}) === 1'b1) {state} <= {next_state};")
        body.append(f"if (clock_before !== ({clock}) && clock_before !== 1'b1 && ({clock}) !== 1'b0) "
                    f"{state} <= ({state} === ({next_state})) ? {state} : 1'bx;")
        lines.append(f"  always @({' or '.join(events)}) begin")
        lines.append("    " + "\n    else ".join(body))
        lines.append(f"    clock_before = {clock};")
        lines.append("  end")
        if any(re.search(rf"\b{inverse}\b", pin["function"] or "") for pin in pins.values()):
            lines.append(f"  wire {inverse} = ~{state};")
    elif latch:
        state, inverse = latch["variables"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire enable = {expression(latch['enable'])};")
        lines.append(f"  wire data = {expression(latch['data_in'])};")
        lines.append(f"  always @* if (enable === 1'b1) {state} = data;")
        lines.append(f"    else if (enable !== 1'b0 && {state} !== data) {state} = 1'bx;")
        if any(re.search(rf"\b{inverse}\b", pin["function"] or "") for pin in pins.values()):
            lines.append(f"  wire {inverse} = ~{state};")

    for name in outputs:
        function = pins[name]["function"]
        if function:
            lines.append(f"  assign {name} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(liberty_files, output, skip=()):
    cells = {}
    for path in liberty_files:
        cells.update(read_cells(path))
    written = []
    with open(output, "w") as handle:
        for name in sorted(cells):
            cell = cells[name]
            if name in skip or cell["statetable"]:
                continue
            if not any(pin["direction"] == "output" for pin in cell["pins"].values()):
                handle.write(f"module {name};\nendmodule\n\n")
                continue
            handle.write(model(cell) + "\n\n")
            written.append(name)
    return written


if __name__ == "__main__":
    import argparse
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("liberty", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()
    count = len(write_models(arguments.liberty, arguments.out))
    print(f"{count} cell models written to {arguments.out}")
