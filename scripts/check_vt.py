#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_vt.py
# Threshold-voltage mix of a placed design
# ----------------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import subprocess
import sys
import tempfile

SLVT_LIMIT = 0.32

# ASAP7 masters end in the flavour of their library
FLAVOURS = (("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"),
            ("SRAM", "_ASAP7_75t_SRAM"))
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)", re.IGNORECASE)

# Masters are listed by openroad, which reads the database in its own
# Python, and passed back as text.
ODB_DUMP = """
import odb
database = odb.dbDatabase.create()
odb.read_db(database, DATABASE)
counts = {}
for instance in database.getChip().getBlock().getInsts():
    master = instance.getMaster()
    key = (master.getName(), master.isBlock() or master.getType() in ("BLOCK", "PAD", "RING"))
    counts[key] = counts.get(key, 0) + 1
for (name, block), count in sorted(counts.items()):
    print(f"MASTER {name} {int(block)} {count}")
"""


# ======================================================================
# Readers
# ======================================================================

def masters_from_def(path):
    counts = collections.Counter()
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(r"^\s*COMPONENTS\s+\d+\s*;", line):
                    inside = True
                continue
            if re.match(r"^\s*END\s+COMPONENTS", line):
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                fields = statement.split()
                if len(fields) >= 3 and fields[0] == "-":
                    counts[(fields[2], None)] += 1
                statement = ""
    if not inside:
        raise ValueError(f"{path}: no COMPONENTS section")
    return counts


def masters_from_odb(path):
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
        script.write(ODB_DUMP.replace("DATABASE", repr(str(path))))
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", "-threads", "1", script.name],
                            capture_output=True, text=True)
    pathlib.Path(script.name).unlink()
    counts = collections.Counter()
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "MASTER":
            counts[(fields[1], fields[2] == "1")] += int(fields[3])
    if result.returncode != 0 or not counts:
        raise ValueError(f"{path}: openroad could not list the instances\n{result.stderr[-2000:]}")
    return counts


def read_masters(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ValueError(f"{path}: not found")
    if path.suffix == ".odb":
        return masters_from_odb(path)
    return masters_from_def(path)


# ======================================================================
# Classification
# ======================================================================

def classify(master, block):
    if PHYSICAL.match(master):
        return "physical"
    for flavour, suffix in FLAVOURS:
        if master.endswith(suffix):
            return flavour
    return "macro"


def tally(path, expand):
    groups = collections.Counter()
    macros = collections.Counter()
    for (master, block), count in read_masters(path).items():
        if master in expand:
            for group, inner in expand[master][0].items():
                groups[group] += inner * count
            groups["expanded blocks"] += count
            continue
        group = classify(master, block)
        groups[group] += count
        if group == "macro":
            macros[master] += count
    return groups, macros


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed DEF, or an OpenDB database")
    parser.add_argument("--expand", action="append", default=[], metavar="MASTER=FILE",
                        help="count the cells of a hardened block in place of each of its instances")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT)
    arguments = parser.parse_args()

    try:
        expand = {}
        for item in arguments.expand:
            master, _, path = item.partition("=")
            expand[master] = tally(path, {})
        groups, macros = tally(arguments.design, expand)
    except (OSError, ValueError) as error:
        print(f"FAIL vt_mix: {error}")
        return 1

    # Fill, tap and decap cells and the macros are left out of the share.
    logic = sum(groups[flavour] for flavour, _ in FLAVOURS)
    print(f"{'group':<16}{'instances':>10}{'share':>9}")
    for group, _ in FLAVOURS:
        share = groups[group] / logic if logic else 0.0
        print(f"{group:<16}{groups[group]:>10}{share:>9.1%}")
    print(f"{'logic cells':<16}{logic:>10}")
    print(f"{'macros':<16}{groups['macro']:>10}   not in the share")
    print(f"{'fill/tap/decap':<16}{groups['physical']:>10}   not in the share")
    if groups["expanded blocks"]:
        print(f"{'expanded blocks':<16}{groups['expanded blocks']:>10}   counted by their own cells")
    for master, count in sorted(macros.items()):
        print(f"  macro {master} x{count}")

    if logic == 0:
        print("FAIL vt_mix: no standard cells found")
        return 1
    share = groups["SLVT"] / logic
    if share > arguments.limit:
        print(f"FAIL vt_mix: SLVT {share:.1%} of {logic} cells, limit {arguments.limit:.0%}")
        return 1
    print(f"PASS vt_mix: SLVT {share:.1%} of {logic} cells, limit {arguments.limit:.0%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
