#!/usr/bin/env python3
# ----------------------------------------------------------------------
# case.py
# Partition bench case: panels, loading times, expected requests
# ----------------------------------------------------------------------

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from engine import (ROWS, Descriptor, Engine, Value, index_half_beats,  # noqa: E402
                    panel_values, value_half_beats)
from fp32 import from_float  # noqa: E402

# Each line is a 64-bit control word and a 128-bit data word. Control
# bits [63:60] give the kind of record.
RECORD_SUPERNODE = 1
RECORD_HALF_BEAT = 2
RECORD_REQUEST = 3
RECORD_BANK = 4
RECORD_END = 15

PNL_INDEX = 1
PNL_VALUE = 2
REQ_WRITE = 1
REQ_ACCUM = 2

# A LOAD waits until at most this many half-beats of the panels ahead are
# still to be transferred. EARLIEST sends it as soon as a slot is free.
EARLIEST = 255

# ======================================================================
# Reference
# ======================================================================


class PartitionModel(Engine):
    """One supernode at a time, with b taken from a fixed table."""

    def __init__(self, bank):
        super().__init__()
        self.bank = bank
        self.requests = []

    def _read(self, row):
        value, poisoned = self.bank[row]
        return Value(value, poisoned)

    def _write(self, row, value):
        self.requests.append((REQ_WRITE, row, value.bits, int(value.poisoned)))

    def _accumulate(self, row, update, ident):
        self.requests.append((REQ_ACCUM, row, update.bits, int(update.poisoned)))

# ======================================================================
# Supernodes
# ======================================================================


class Supernode:
    def __init__(self, first, width, height, lead, start_delay):
        self.first = first
        self.width = width
        self.height = height
        self.lead = lead
        self.start_delay = start_delay
        self.rows = []
        self.values = []


def scenario():
    """(width, height, lead, start delay) of every supernode, in order."""
    plan = []

    # smallest panels back to back, each LOAD as soon as a slot is free
    for width, height in [(1, 2), (2, 2), (1, 3), (2, 3), (3, 3), (1, 1), (1, 9), (2, 4),
                          (1, 10), (4, 5), (2, 10), (3, 12), (1, 2), (2, 3)]:
        plan.append((width, height, EARLIEST, 0))

    # LOAD while the panel ahead is still arriving, at every distance
    # from its end: 3 and more reach the loader with the panel ahead in
    # progress, 2 in the cycle of its end, 1 in the cycle of its last
    # transfer, and 0 just after it. A small supernode goes first, so
    # that its slot is free again while the long panel arrives.
    for number, lead in enumerate([6, 2, 1, 0, 3, 2, 1, 4, 1, 2, 0, 5, 3, 1, 2]):
        plan.append((1, 2 + number % 3, EARLIEST, 0))
        plan.append((1 + number % 4, 40 + 7 * number, EARLIEST, number % 3))
        plan.append((1 + number % 2, 2 + 9 * (number % 3) + lead, lead, 0))

    # Index half-beats wait for their LOAD behind an index queue that the
    # map reads of a one-column supernode in the other slot hold back.
    # The LOAD comes in the cycle of that supernode's dsp_done.
    for solving, loading in [(256, 97), (97, 97), (49, 97), (49, 65), (33, 129)]:
        plan.append((1, solving, EARLIEST, 0))
        plan.append((1, loading, EARLIEST, 0))
        plan.append((1, 17, EARLIEST, 0))

    # one-column panels mixed with wide ones, loads early and late
    for width, height, lead in [(8, 40, 2), (1, 4, 1), (16, 72, 3), (1, 5, 1), (3, 3, 2),
                                (32, 48, 1), (1, 2, 2), (1, 3, 1), (5, 70, 0), (1, 33, 2)]:
        plan.append((width, height, lead, 1))
    return plan


def random_value(rng, scale):
    return from_float(rng.choice([-1.0, 1.0]) * rng.uniform(0.25, 1.0) * scale)


def build(rng):
    supernodes = []
    column = 64
    for width, height, lead, start_delay in scenario():
        supernodes.append(Supernode(column, width, height, lead, start_delay))
        column += width
    assert column < ROWS

    # Rows of the off-diagonal block lie outside the supernode's own
    # columns. Every fourth panel repeats rows, which the interface allows.
    for number, node in enumerate(supernodes):
        own = set(range(node.first, node.first + node.width))
        pool = [row for row in range(ROWS) if row not in own]
        count = node.height - node.width
        if number % 4 == 3:
            node.rows = [rng.choice(pool[:6]) for _ in range(count)]
        else:
            node.rows = rng.sample(pool, count)
        node.values = [random_value(rng, 0.5 / node.width)
                       for _ in range(panel_values(node.width, node.height))]
    return supernodes


def half_beats(rng, node):
    """(kind, last, data) of each half-beat. Unused places carry noise."""
    beats = []
    for start in range(0, len(node.rows), 8):
        chunk = node.rows[start:start + 8]
        data = sum(row << (16 * m) for m, row in enumerate(chunk))
        data |= rng.getrandbits(128) & ~((1 << (16 * len(chunk))) - 1)
        beats.append([PNL_INDEX, 0, data])
    for start in range(0, len(node.values), 4):
        chunk = node.values[start:start + 4]
        data = sum(value << (32 * m) for m, value in enumerate(chunk))
        data |= rng.getrandbits(128) & ~((1 << (32 * len(chunk))) - 1)
        beats.append([PNL_VALUE, 0, data])
    assert len(beats) == index_half_beats(node.width, node.height) \
        + value_half_beats(node.width, node.height)
    if beats:
        beats[-1][1] = 1
    return beats

# ======================================================================
# Case file
# ======================================================================


def line(kind, control, data):
    return "%016x%032x" % ((kind << 60) | control, data)


def write_case(path, seed):
    rng = random.Random(seed)
    supernodes = build(rng)
    lines = []

    # One b value in 40 reads as uncorrectable and poisons what rests on it.
    bank = {}
    for node in supernodes:
        for row in range(node.first, node.first + node.width):
            bank[row] = (random_value(rng, 1.0), int(rng.random() < 0.025))
            lines.append(line(RECORD_BANK, row | (bank[row][1] << 13), bank[row][0]))

    model = PartitionModel(bank)
    for ident, node in enumerate(supernodes):
        beats = half_beats(rng, node)
        control = node.first | (node.width << 13) | (node.height << 19) \
            | (node.lead << 28) | (node.start_delay << 36) | (len(beats) << 44)
        lines.append(line(RECORD_SUPERNODE, control, 0))
        for kind, last, data in beats:
            lines.append(line(RECORD_HALF_BEAT, kind | (last << 2), data))

        model.requests = []
        words = [data for _, _, data in beats]
        model._solve_supernode(Descriptor(ident, node.first, node.width, node.height, 0), words)
        for op, row, data, poisoned in model.requests:
            lines.append(line(RECORD_REQUEST, op | (row << 2) | (poisoned << 15), data))
    lines.append(line(RECORD_END, 0, 0))

    path.write_text("\n".join(lines) + "\n")
    return supernodes, len(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "partition.hex"))
    parser.add_argument("--seed", type=int, default=5)
    arguments = parser.parse_args()
    supernodes, count = write_case(pathlib.Path(arguments.out), arguments.seed)
    print(f"{arguments.out}: {len(supernodes)} supernodes, {count} records")


if __name__ == "__main__":
    main()
