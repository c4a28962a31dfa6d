#!/usr/bin/env python3
# ----------------------------------------------------------------------
# chain_table.py
# Scan chain tables for the test access document
# ----------------------------------------------------------------------

import argparse
import hashlib
import os
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PARTITIONS = 4
CHAINS = 8
LEVELS = {
    "partition": "solve_partition",
    "top": "sptrsv_engine",
}
HEADER_FIELDS = ("level", "design", "chains", "scan_flops", "synchronizers", "lockup_latches")
CHAIN_COLUMNS = ("chain", "length", "latches", "end_latch", "span_um", "scan_in", "scan_out", "first", "last")
LATCH_COLUMNS = ("latch", "chain", "position", "clock_net")


class ReportError(Exception):
    pass


# ======================================================================
# Report
# ======================================================================

def whole_number(text, what):
    try:
        value = int(text)
    except ValueError:
        raise ReportError(f"{what} is '{text}', not a whole number")
    if value < 0:
        raise ReportError(f"{what} is negative")
    return value


def read_report(path, level):
    """Returns the header, the chain rows and the latch rows of a chain report."""
    try:
        with open(path, "rb") as stream:
            content = stream.read()
    except OSError as error:
        raise ReportError(f"cannot read it ({error.strerror})")
    digest = hashlib.sha1(content).hexdigest()[:12]
    lines = content.decode("utf-8", errors="replace").splitlines()

    header, chains, latches = {}, [], []
    section = "header"
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            if tuple(words) != CHAIN_COLUMNS:
                raise ReportError(f"line {number}: chain table columns are {' '.join(words)}")
            section = "chains"
            continue
        if words[0] == "latch":
            if tuple(words) != LATCH_COLUMNS:
                raise ReportError(f"line {number}: latch table columns are {' '.join(words)}")
            section = "latches"
            continue
        if section == "header":
            if len(words) >= 2:
                header[words[0]] = words[1]
        elif section == "chains":
            if len(words) != len(CHAIN_COLUMNS):
                raise ReportError(f"line {number}: chain row has {len(words)} fields, expected {len(CHAIN_COLUMNS)}")
            row = dict(zip(CHAIN_COLUMNS, words))
            for key in ("chain", "length", "latches"):
                row[key] = whole_number(row[key], f"line {number}: {key}")
            if row["end_latch"] not in ("yes", "no"):
                raise ReportError(f"line {number}: end_latch is '{row['end_latch']}'")
            row["end_latch"] = row["end_latch"] == "yes"
            chains.append(row)
        else:
            if len(words) != len(LATCH_COLUMNS):
                raise ReportError(f"line {number}: latch row has {len(words)} fields, expected {len(LATCH_COLUMNS)}")
            row = dict(zip(LATCH_COLUMNS, words))
            for key in ("chain", "position"):
                row[key] = whole_number(row[key], f"line {number}: {key}")
            latches.append(row)

    # consistency of the three parts
    for field in HEADER_FIELDS:
        if field not in header:
            raise ReportError(f"no '{field}' line in the header")
    if header["level"] != level:
        raise ReportError(f"is a report of level '{header['level']}', expected '{level}'")
    if header["design"] != LEVELS[level]:
        raise ReportError(f"is a report of design '{header['design']}', expected '{LEVELS[level]}'")
    if not chains:
        raise ReportError("no chain table")
    numbers = [row["chain"] for row in chains]
    if numbers != list(range(CHAINS)) or whole_number(header["chains"], "chains") != CHAINS:
        raise ReportError(f"chains {numbers}, expected 0 to {CHAINS - 1} in order")
    flops = sum(row["length"] for row in chains)
    if flops != whole_number(header["scan_flops"], "scan_flops"):
        raise ReportError(f"chain lengths add up to {flops}, header says {header['scan_flops']} scan flops")
    if len(latches) != whole_number(header["lockup_latches"], "lockup_latches"):
        raise ReportError(f"{len(latches)} latch rows, header says {header['lockup_latches']}")
    for row in chains:
        listed = [latch for latch in latches if latch["chain"] == row["chain"]]
        if len(listed) != row["latches"]:
            raise ReportError(f"chain {row['chain']} counts {row['latches']} latches, {len(listed)} are listed")
        if any(latch["position"] > row["length"] for latch in listed):
            raise ReportError(f"chain {row['chain']} lists a latch beyond its {row['length']} cells")
        ends = [latch for latch in listed if latch["position"] == row["length"]]
        if row["end_latch"] != (len(ends) == 1):
            raise ReportError(f"chain {row['chain']} end latch does not match the latch list")
        row["first"] = netlist_name(row["first"])
        row["last"] = netlist_name(row["last"])
    for latch in latches:
        latch["clock_net"] = netlist_name(latch["clock_net"])
    return {"header": header, "chains": chains, "latches": latches, "digest": digest}


def netlist_name(text):
    """The report escapes brackets for Tcl. The netlist name has none."""
    return text.replace("\\[", "[").replace("\\]", "]")


# ======================================================================
# reStructuredText
# ======================================================================

def simple_table(columns, rows):
    """A simple table. A row given as a list of lines continues in its last column."""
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


def banner(name, description, sources):
    lines = [
        ".. " + "=" * 70,
        f".. {name}",
        f".. {description}",
        ".. " + "=" * 70,
        "",
        ".. Generated by scripts/scan/chain_table.py from the chain reports below.",
        "   Rerun the script rather than editing this file.",
    ]
    for path, digest in sources:
        lines.append(f"   {path} (sha1 {digest})")
    lines.append("")
    return lines


def chain_document(levels, sources):
    partition, top = levels["partition"], levels["top"]
    rows = []
    for row in top["chains"]:
        rows.append((row["chain"], "spine", row))
    for copy in range(PARTITIONS):
        for row in partition["chains"]:
            rows.append((8 * copy + 8 + row["chain"], f"u_part{copy}", row))
    lengths = [row["length"] for _, _, row in rows]
    mean = sum(lengths) / len(lengths)
    longest = max(lengths)
    partition_lengths = [row["length"] for row in partition["chains"]]
    top_lengths = [row["length"] for row in top["chains"]]

    lines = banner("scan_chains.rst", "Block scan chains, generated from the chain reports", sources)
    lines += paragraph(
        f"The partition has {number(sum(partition_lengths))} scan cells in eight chains of "
        f"{span(partition_lengths)} cells and {number(len(partition['latches']))} lockup latches. "
        f"The spine has {number(sum(top_lengths))} scan cells in eight chains of {span(top_lengths)} "
        f"cells and {number(len(top['latches']))} lockup latches. The mean of the 40 block chains is "
        f"{mean:.1f} cells, and the longest chain, of {longest} cells, is {100.0 * longest / mean:.1f}% "
        f"of that mean.")
    lines += paragraph(
        "Block chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The block chains are listed below, "
        "with the number of scan cells that a load or an unload shifts, the lockup latches counted in "
        "that chain, and the value that ``scan_out`` shows for a bit shifted in at ``scan_in``.")
    table = []
    for block_chain, owner, row in rows:
        table.append((
            str(block_chain),
            owner,
            str(row["chain"]),
            number(row["length"]),
            str(row["latches"]),
            "yes" if row["end_latch"] else "no",
            "inverted" if row["length"] % 2 else "true",
        ))
    lines += simple_table(("Chain", "Instance", "Level chain", "Cells", "Latches", "End latch", "Shift out"), table)
    lines.append("")
    lines += paragraph(
        "The first and last scan cells of each level chain are listed below, by instance name in the "
        "stitched netlist of the level. In the block, the partition cells are found under ``u_part0`` "
        "to ``u_part3``.")
    table = []
    for level, title in (("partition", "partition"), ("top", "spine")):
        for row in levels[level]["chains"]:
            table.append((title, str(row["chain"]), f"``{row['first']}``", f"``{row['last']}``"))
    lines += simple_table(("Level", "Chain", "First cell, next to scan_in", "Last cell, next to scan_out"), table)
    lines.append("")
    return lines


def latch_document(levels, sources):
    lines = banner("lockup_latches.rst", "Lockup latch list, generated from the chain reports", sources)
    lines += paragraph(
        "The lockup latches of both levels are listed below. A latch after cell k stands between the "
        "k-th and the (k + 1)-th scan cell counted from ``scan_in``, and one after the last cell is the "
        "end latch. The clock is that of the cell ahead of the latch, by net name in the stitched netlist.")
    table = []
    for level, title in (("partition", "partition"), ("top", "spine")):
        for latch in sorted(levels[level]["latches"], key=lambda entry: (entry["chain"], entry["position"])):
            table.append((title, str(latch["chain"]), str(latch["position"]), f"``{latch['latch']}``",
                          f"``{latch['clock_net']}``"))
    lines += simple_table(("Level", "Chain", "After cell", "Latch", "Clock"), table)
    lines.append("")
    return lines


def span(values):
    low, high = min(values), max(values)
    return number(low) if low == high else f"{number(low)} to {number(high)}"


# ======================================================================
# Main
# ======================================================================

def write(path, lines):
    temporary = path + ".tmp"
    with open(temporary, "w") as stream:
        stream.write("\n".join(lines))
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", default=os.path.join(ROOT, "build/solve_partition/scan_chains.rpt"),
                        help="chain report of solve_partition")
    parser.add_argument("--top", default=os.path.join(ROOT, "build/sptrsv_engine/scan_chains.rpt"),
                        help="chain report of sptrsv_engine")
    parser.add_argument("--output", default=os.path.join(ROOT, "doc/generated"),
                        help="folder of the generated include files")
    args = parser.parse_args()

    levels, sources, failures = {}, [], []
    for level, path in (("partition", args.partition), ("top", args.top)):
        try:
            levels[level] = read_report(path, level)
        except ReportError as error:
            failures.append(f"{path}: {error}")
            continue
        shown = os.path.relpath(os.path.abspath(path), ROOT)
        sources.append((path if shown.startswith("..") else shown, levels[level]["digest"]))
    if failures:
        for failure in failures:
            print(f"chain_table: {failure}", file=sys.stderr)
        print("chain_table: no table written", file=sys.stderr)
        sys.exit(1)

    os.makedirs(args.output, exist_ok=True)
    chains = os.path.join(args.output, "scan_chains.rst")
    latches = os.path.join(args.output, "lockup_latches.rst")
    write(chains, chain_document(levels, sources))
    write(latches, latch_document(levels, sources))
    print(f"chain_table: wrote {chains} and {latches}")


if __name__ == "__main__":
    main()
