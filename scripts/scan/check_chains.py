#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_chains.py
# Scan chain balance and lockup latch check
# ----------------------------------------------------------------------

import argparse
import sys

PARTITIONS = 4
CHAINS_PER_LEVEL = 8
BALANCE_LIMIT = 1.05


def read_report(path):
    """Returns the header fields and the chain rows of a chain report."""
    fields, rows, columns = {}, [], None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0].startswith("#"):
                continue
            if not words:
                if columns is not None and rows:
                    break
                continue
            if words[0] == "chain":
                columns = words
            elif columns is not None:
                rows.append(dict(zip(columns, words)))
            elif len(words) >= 2:
                fields[words[0]] = words[1]
    return fields, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="chain report of solve_partition")
    parser.add_argument("--top", required=True, help="chain report of sptrsv_engine")
    args = parser.parse_args()

    failures = []
    levels = {}
    for level, path in (("partition", args.partition), ("top", args.top)):
        try:
            fields, rows = read_report(path)
        except OSError as error:
            failures.append(f"{level}: cannot read {path} ({error.strerror})")
            continue
        if fields.get("level") != level:
            failures.append(f"{level}: {path} is a report of level {fields.get('level')}")
        if len(rows) != CHAINS_PER_LEVEL:
            failures.append(f"{level}: {len(rows)} chains, expected {CHAINS_PER_LEVEL}")
        levels[level] = rows

    # Block chains 0 to 7 are the top's, 8p+8 to 8p+15 partition p's
    block_chains = []
    for row in levels.get("top", []):
        block_chains.append((int(row["chain"]), "top", row))
    for copy in range(PARTITIONS):
        for row in levels.get("partition", []):
            block_chains.append((8 * copy + 8 + int(row["chain"]), f"u_part{copy}", row))

    for number, owner, row in block_chains:
        length = int(row["length"])
        if length == 0:
            failures.append(f"chain {number} ({owner} chain {row['chain']}) is empty")
        if owner != "top" and row["end_latch"] != "yes":
            failures.append(f"chain {number} ({owner} chain {row['chain']}) has no lockup latch before scan_out")

    if block_chains:
        lengths = [int(row["length"]) for number, owner, row in block_chains]
        mean = sum(lengths) / len(lengths)
        limit = BALANCE_LIMIT * mean
        print(f"{'level':<10} {'chains':>6} {'flops':>7} {'shortest':>9} {'longest':>8} {'percent':>8}")
        for level, rows in levels.items():
            level_lengths = [int(row["length"]) for row in rows] or [0]
            print(f"{level:<10} {len(rows):>6} {sum(level_lengths):>7} {min(level_lengths):>9} "
                  f"{max(level_lengths):>8} {100.0 * max(level_lengths) / mean:>7.1f}%")
        print(f"{len(block_chains)} chains, mean {mean:.1f}, limit {limit:.1f} ({100 * BALANCE_LIMIT:.0f}%)")
        for number, owner, row in sorted(block_chains, key=lambda entry: entry[0]):
            if int(row["length"]) > limit:
                failures.append(f"chain {number} ({owner} chain {row['chain']}) has {row['length']} flops, "
                                f"{100.0 * int(row['length']) / mean:.1f}% of the mean")
        if "partition" in levels and "top" in levels:
            partition_flops = sum(int(row["length"]) for row in levels["partition"])
            top_flops = sum(int(row["length"]) for row in levels["top"])
            if partition_flops:
                print(f"top to partition scan flops {top_flops / partition_flops:.3f} "
                      f"(balance needs 0.762 to 1.063)")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_chains: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
