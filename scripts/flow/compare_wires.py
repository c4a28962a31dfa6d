#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_wires.py
# Held nets' wiring before and after an ECO
# ----------------------------------------------------------------------

import argparse
import sys


def read_section(path, section):
    """Entries of one DEF section: name to (connections, routing) text."""
    entries = {}
    inside = False
    entry = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not inside:
                inside = text.startswith(section + " ") and text.endswith(";")
                continue
            if text == "END " + section:
                break
            entry.append(text)
            if text.endswith(";"):
                words = " ".join(entry).split()
                name = words[1]
                split = words.index("+") if "+" in words else len(words)
                entries[name] = (" ".join(words[2:split]), " ".join(words[split:]))
                entry = []
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF of the routed database")
    parser.add_argument("after", help="DEF after the ECO")
    parser.add_argument("--rerouted", required=True,
                        help="file with one rerouted net name a line")
    args = parser.parse_args()

    with open(args.rerouted) as stream:
        rerouted = {line.strip() for line in stream if line.strip()}

    failures = []

    # Signal nets
    before = read_section(args.before, "NETS")
    after = read_section(args.after, "NETS")
    held = 0
    for name, (pins, routing) in before.items():
        if name in rerouted:
            continue
        held += 1
        if name not in after:
            failures.append(f"net {name}: missing after the ECO")
        elif after[name][1] != routing:
            failures.append(f"net {name}: wiring changed")
        elif sorted(after[name][0].split(") (")) != sorted(pins.split(") (")):
            failures.append(f"net {name}: connections changed")
    missing = sorted(rerouted - after.keys())
    for name in missing:
        failures.append(f"net {name}: rerouted, missing after the ECO")

    # Power grid
    special_before = read_section(args.before, "SPECIALNETS")
    special_after = read_section(args.after, "SPECIALNETS")
    for name, entry in special_before.items():
        if special_after.get(name, (None, None))[1] != entry[1]:
            failures.append(f"special net {name}: wiring changed")

    for line in failures[:50]:
        print(line)
    if len(failures) > 50:
        print(f"... {len(failures) - 50} more")
    print(f"held nets {held}, rerouted {len(rerouted)}, special {len(special_before)}, "
          f"differences {len(failures)}")
    if failures:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
