# ----------------------------------------------------------------------
# workloads.py
# Random supernodal solves and testbench case files
# ----------------------------------------------------------------------

import argparse
import os
import random

from engine import (Engine, config_header, descriptor_word, descriptors_header,
                    panel_half_beats, panel_values, panels_header,
                    raw_header, rhs_header)
from fp32 import add, fma, from_float, poison, secded_word

# Each record line holds a 64-bit control word and a 256-bit beat.
# Control bits [63:60] give the kind. An ingress record has the idle
# cycles before the beat in [15:0], tlast in [32], the last beat of a
# solve in [33], a panel header in [34], a workload window edge in [35]
# and the packet's FMAs in [47:36]. An egress record has two compare
# bits per value in [15:0] (exact, within tolerance, flag only, ignored),
# tlast in [32] and tuser in [47:40].

# record kinds of the case file
RECORD_INGRESS = 1
RECORD_EGRESS = 2
RECORD_SECTION = 3
RECORD_END = 15

# ingress record flags
FLAG_LAST = 1 << 32
FLAG_SOLVE_END = 1 << 33
FLAG_PANEL_HEADER = 1 << 34
FLAG_WINDOW = 1 << 35

# ----------------------------------------------------------------------
# Structures
# ----------------------------------------------------------------------


class Supernode:
    def __init__(self, first, width, height, level):
        self.first = first
        self.width = width
        self.height = height
        self.level = level
        self.rows = []
        self.values = []

    @property
    def fmas(self):
        return panel_values(self.width, self.height)


def random_value(rng, scale, zeros=0.1, subnormals=0.0):
    draw = rng.random()
    if draw < zeros:
        return rng.choice([0x00000000, 0x80000000])
    if draw < zeros + subnormals:
        return (rng.getrandbits(1) << 31) | rng.randint(1, 0x7FFFFF)
    return from_float(rng.uniform(-scale, scale))


def build(rng, plan, spare_rows=0, exclusive=False, repeat_rows=False,
          subnormals=0.0, target_rows=None):
    """Lay out the supernodes of plan (one list of (width, height) per
    level) on consecutive columns and draw their rows and values.

    Off-diagonal rows are columns of supernodes of later levels, drawn
    from target_rows when given. With exclusive set, supernodes of one
    level get disjoint rows where the pool allows.
    """
    supernodes = []
    column = 0
    for level, shapes in enumerate(plan):
        for width, height in shapes:
            supernodes.append(Supernode(column, width, height, level))
            column += width
    unknowns = column + spare_rows

    for level in range(len(plan)):
        pool = [row for node in supernodes if node.level > level
                for row in range(node.first, node.first + node.width)]
        if target_rows is not None:
            pool = [row for row in target_rows.get(level, pool)]
        members = [node for node in supernodes if node.level == level]
        rng.shuffle(pool)
        share = len(pool) // max(1, len(members))
        for number, node in enumerate(members):
            count = node.height - node.width
            if count == 0:
                continue
            if not pool:
                raise ValueError("level %d has rows below the diagonal but no later level" % level)
            if repeat_rows:
                choices = [rng.choice(pool[:4]) for _ in range(count)]
            elif exclusive and share >= count:
                choices = rng.sample(pool[number * share:(number + 1) * share], count)
            elif count <= len(pool):
                choices = rng.sample(pool, count)
            else:
                choices = [rng.choice(pool) for _ in range(count)]
            node.rows = choices

    for node in supernodes:
        scale = 0.5 / node.width
        node.values = [random_value(rng, scale, subnormals=subnormals)
                       for _ in range(node.fmas)]
    return supernodes, unknowns

# ----------------------------------------------------------------------
# Ingress packets
# ----------------------------------------------------------------------


class Stream:
    """Ingress beats of a case, each [data, last, gap, flags]."""

    def __init__(self, rng, gap_rate=0.0, noise=False):
        self.rng = rng
        self.gap_rate = gap_rate
        self.noise = noise
        self.beats = []

    def _gap(self):
        if self.gap_rate and self.rng.random() < self.gap_rate:
            return self.rng.randint(1, 12)
        return 0

    def _unnamed(self, low):
        if not self.noise:
            return 0
        return self.rng.getrandbits(256 - low) << low

    def packet(self, words, flags=0):
        for position, word in enumerate(words):
            last = position == len(words) - 1
            self.beats.append([word, last, self._gap(), flags if position == 0 else 0])

    def config(self, unknowns, supernodes):
        self.packet([config_header(unknowns, supernodes) | self._unnamed(34)])

    def raw(self, row, word):
        self.packet([raw_header(row, word) | self._unnamed(56)])

    def rhs(self, first, values):
        words = [rhs_header(first) | self._unnamed(17)]
        for start in range(0, len(values), 8):
            chunk = values[start:start + 8] + [0] * 8
            words.append(sum(chunk[m] << (32 * m) for m in range(8)))
        self.packet(words)

    def descriptors(self, nodes):
        words = [descriptors_header(len(nodes)) | self._unnamed(13)]
        for start in range(0, len(nodes), 4):
            word = 0
            for slot, node in enumerate(nodes[start:start + 4]):
                word |= descriptor_word(node.first, node.width, node.height, node.level) << (64 * slot)
            words.append(word)
        self.packet(words)

    def panels(self, ident, low, high=None, payload_beats=None, flags=0):
        halves = [panel_half_words(low)]
        if high is not None:
            halves.append(panel_half_words(high))
        length = max(len(half) for half in halves)
        words = [panels_header(ident, ident + 1 if high is not None else 0, high is not None)
                 | self._unnamed(37)]
        for beat in range(length):
            word = 0
            for position in range(2):
                if position < len(halves) and beat < len(halves[position]):
                    half = halves[position][beat]
                else:
                    half = self.rng.getrandbits(128)
                word |= half << (128 * position)
            words.append(word)
        if payload_beats is not None:
            words = (words + [self.rng.getrandbits(256) for _ in range(payload_beats)])[:1 + payload_beats]
        fmas = low.fmas + (high.fmas if high is not None else 0)
        self.packet(words, flags | FLAG_PANEL_HEADER | (fmas << 36))


def panel_half_words(node):
    words = []
    for start in range(0, len(node.rows), 8):
        chunk = node.rows[start:start + 8]
        words.append(sum(row << (16 * m) for m, row in enumerate(chunk)))
    for start in range(0, len(node.values), 4):
        chunk = node.values[start:start + 4]
        words.append(sum(value << (32 * m) for m, value in enumerate(chunk)))
    assert len(words) == panel_half_beats(node.width, node.height)
    return words


def right_hand_side(rng, unknowns, scale=1.0):
    return [from_float(rng.uniform(-scale, scale)) for _ in range(unknowns)]


def solve(stream, supernodes, unknowns, rhs, raw_writes=(), ahead=False,
          window=None):
    """A whole legal solve: CONFIG, b, raw writes, descriptors, panels.

    Panels travel in pairs within a level, and the odd one alone. With
    ahead set, descriptors run the full 256 entries ahead of the panels.
    """
    stream.config(unknowns, len(supernodes))
    for start in range(0, unknowns, 256):
        stream.rhs(start, rhs[start:start + 256])
    for row, word in raw_writes:
        stream.raw(row, word)

    # pairs within a level
    packets = []
    position = 0
    while position < len(supernodes):
        node = supernodes[position]
        following = supernodes[position + 1] if position + 1 < len(supernodes) else None
        if following is not None and following.level == node.level:
            packets.append((position, node, following))
            position += 2
        else:
            packets.append((position, node, None))
            position += 1

    sent = 0
    accepted = 0
    for number, (ident, low, high) in enumerate(packets):
        if ahead:
            limit = accepted + 256 if accepted >= 8 or sent < 256 else sent
        elif ident >= sent:
            limit = max(index + 1 for index, node in enumerate(supernodes) if node.level == low.level)
            limit = min(limit, accepted + 256)
        else:
            limit = sent
        limit = min(limit, len(supernodes))
        if limit > sent:
            for start in range(sent, limit, 256):
                stream.descriptors(supernodes[start:min(limit, start + 256)])
            sent = limit
        flags = FLAG_WINDOW if window is not None and number in window(len(packets)) else 0
        stream.panels(ident, low, high, flags=flags)
        accepted += 2 if high is not None else 1
    return packets

# ----------------------------------------------------------------------
# Case file
# ----------------------------------------------------------------------


class Case:
    def __init__(self, name, command):
        self.name = name
        self.command = command
        self.model = Engine()
        self.records = []
        self.sections = 0

    def section(self, stream, expect=True, keep_bank=True):
        """Append one section: its ingress beats, then the egress that
        the model returns. With expect cleared, the section is cut short
        by a reset, so no egress is recorded and the model is reset."""
        egress = []
        for beat in stream.beats:
            data, last, gap, flags = beat
            released = self.model.run([(data, last)]) if expect else []
            if released:
                flags |= FLAG_SOLVE_END
            control = (RECORD_INGRESS << 60) | flags | (FLAG_LAST if last else 0) | gap
            self.records.append((control, data))
            egress.extend(released)
        for data, flags, last, mask in egress:
            control = (RECORD_EGRESS << 60) | (flags << 40) | (FLAG_LAST if last else 0) | mask
            self.records.append((control, data))
        self.records.append(((RECORD_SECTION << 60) | self.sections, 0))
        self.sections += 1
        if not expect:
            self.model.core_reset(keep_bank=keep_bank)
        return egress

    def write(self, directory):
        self.records.append((RECORD_END << 60, 0))
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// Generated by %s, do not edit\n" % self.command)
            handle.write("// %d records of 64-bit control and 256-bit data\n" % len(self.records))
            for control, data in self.records:
                handle.write("%016x%064x\n" % (control, data))
        return path

# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------


def case_workload(case, rng):
    plan = [[(16, 72)] * 64, [(16, 72)] * 4, [(32, 32)] * 2]
    supernodes, unknowns = build(rng, plan)
    stream = Stream(rng)
    level_zero_packets = 32

    # steady state: packets 4 to 27 of level 0
    solve(stream, supernodes, unknowns, right_hand_side(rng, unknowns),
          window=lambda count: (4, level_zero_packets - 4))
    case.section(stream)

    # back-to-back solves at full rate after the window
    barrier_sections(case, rng)


def case_workload_tall(case, rng):
    plan = [[(4, 256)] * 96, [(16, 72)] * 16, [(32, 32)] * 2]
    supernodes, unknowns = build(rng, plan)
    stream = Stream(rng)
    level_zero_packets = 48

    # steady state: packets 8 to 39 of level 0
    solve(stream, supernodes, unknowns, right_hand_side(rng, unknowns),
          window=lambda count: (8, level_zero_packets - 8))
    case.section(stream)


def case_random(case, rng):
    for number in range(4):
        levels = rng.randint(2, 5)
        plan = []
        for level in range(levels):
            shapes = []
            for _ in range(rng.randint(1, 7)):
                width = rng.choice([1, 2, 3, 4, 5, 8, 11, 16, 23, 32])
                if level == levels - 1:
                    height = width
                else:
                    limit = width
                    while limit < 256 and panel_values(width, limit + 1) <= 1024:
                        limit += 1
                    height = rng.randint(width, min(limit, width + 60))
                shapes.append((width, height))
            plan.append(shapes)
        supernodes, unknowns = build(rng, plan, spare_rows=rng.randint(0, 13),
                                     exclusive=rng.random() < 0.5, subnormals=0.01)
        stream = Stream(rng, gap_rate=0.05, noise=True)
        solve(stream, supernodes, unknowns, right_hand_side(rng, unknowns))
        case.section(stream)


def case_narrow(case, rng):
    # same word from every partition, then one partition alone
    plan = [[(4, rng.randint(24, 60)) for _ in range(24)], [(4, 40)], [(8, 8)]]
    supernodes, unknowns = build(rng, plan, repeat_rows=True)
    stream = Stream(rng)
    solve(stream, supernodes, unknowns, right_hand_side(rng, unknowns))
    case.section(stream)

    plan = [[(4, rng.randint(10, 40)) for _ in range(32)], [(4, 20)] * 4, [(16, 16)]]
    supernodes, unknowns = build(rng, plan, exclusive=True)
    stream = Stream(rng, gap_rate=0.02)
    solve(stream, supernodes, unknowns, right_hand_side(rng, unknowns))
    case.section(stream)


def case_wide(case, rng):
    plan = [[(32, 48), (32, 48), (4, 256), (1, 256), (8, 132), (2, 256), (32, 40)],
            [(32, 48), (24, 54), (3, 256)],
            [(32, 32)]]
    supernodes, unknowns = build(rng, plan, spare_rows=5)
    stream = Stream(rng)
    solve(stream, supernodes, unknowns, right_hand_side(rng, unknowns))
    case.section(stream)

    # Blocks of 21 to 32 columns mixed with tall narrow panels, so that
    # every partition solves a block past row 20 in both slots
    shapes = []
    for _ in range(32):
        draw = rng.random()
        if draw < 0.35:
            width = rng.randint(21, 32)
            height = rng.randint(width, width + 6)
        elif draw < 0.7:
            width = rng.randint(1, 3)
            height = rng.randint(120, 256)
        else:
            width = rng.randint(4, 12)
            height = rng.randint(width + 8, width + 60)
        while panel_values(width, height) > 1024:
            height -= 1
        shapes.append((width, height))
    plan = [shapes, [(width, width) for width in (32, 27, 24, 21)]]
    supernodes, unknowns = build(rng, plan, spare_rows=3)
    stream = Stream(rng)
    solve(stream, supernodes, unknowns, right_hand_side(rng, unknowns))
    case.section(stream)


def case_ecc(case, rng):
    # rows: 0-1 poisoned diagonal block, 2-9 and 10-17 level-0 blocks,
    # 18-33 level-1 block, 34-41 root, 42-47 read by egress only
    plan = [[(2, 6), (8, 20), (8, 20)], [(16, 24)], [(8, 8)]]
    targets = {0: list(range(18, 34)), 1: list(range(34, 42))}
    supernodes, unknowns = build(rng, plan, spare_rows=6, target_rows=targets)
    rhs = right_hand_side(rng, unknowns)

    def flipped(row, *positions):
        word = secded_word(rhs[row])
        for position in positions:
            word ^= 1 << position
        return word

    raw_writes = [
        (0, flipped(0, 3, 17)),     # b(0) of the w = 2 block: uncorrectable
        (3, flipped(3, 5)),         # diagonal read, data bit: corrected
        (12, flipped(12, 35)),      # diagonal read, check bit: corrected
        (20, flipped(20, 30)),      # accumulate target, data bit: corrected
        (21, flipped(21, 1, 2)),    # accumulate target: uncorrectable
        (22, flipped(22, 33)),      # accumulate target, check bit: corrected
        (42, flipped(42, 0)),       # egress only: corrected
        (43, flipped(43, 31, 38)),  # egress only: uncorrectable
        (44, poison(rhs[44])),      # egress only: poison pattern
    ]
    stream = Stream(rng)
    solve(stream, supernodes, unknowns, rhs, raw_writes=raw_writes)
    egress = case.section(stream)
    flagged = [8 * j + m for j, beat in enumerate(egress) for m in range(8) if beat[1] >> m & 1]
    assert 0 in flagged and 1 in flagged and 21 in flagged and 43 in flagged
    assert 44 in flagged
    assert 3 not in flagged and 20 not in flagged and 42 not in flagged

    # clean solve over the same rows
    stream = Stream(rng)
    solve(stream, supernodes, unknowns, right_hand_side(rng, unknowns))
    case.section(stream)


def small_solve(rng, levels=3, spare_rows=3):
    plan = []
    for level in range(levels):
        shapes = []
        for _ in range(rng.randint(2, 4)):
            width = rng.randint(1, 6)
            height = width if level == levels - 1 else width + rng.randint(1, 10)
            shapes.append((width, height))
        plan.append(shapes)
    return build(rng, plan, spare_rows=spare_rows)


def case_errors(case, rng):
    expected_errors = []

    def errored(stream):
        before = len(case.model.notes)
        egress = case.section(stream)
        assert egress and all(beat[1] == 0xFF for beat in egress)
        expected_errors.append(case.model.notes[before:])

    # decreasing level in the low half of the second pair
    supernodes, unknowns = small_solve(rng)
    lower = supernodes[0]
    top = supernodes[-1]
    stream = Stream(rng)
    stream.config(unknowns, 4)
    stream.rhs(0, right_hand_side(rng, unknowns))
    stream.descriptors([lower, top, lower, top])
    stream.panels(0, lower, top)
    stream.panels(2, lower, top)
    errored(stream)

    # unknown packet type in the middle of a solve
    supernodes, unknowns = small_solve(rng)
    stream = Stream(rng)
    stream.config(unknowns, len(supernodes))
    stream.rhs(0, right_hand_side(rng, unknowns))
    stream.packet([0x7 | (rng.getrandbits(200) << 8), rng.getrandbits(256)])
    stream.descriptors(supernodes)
    emit_pairs(stream, supernodes)
    errored(stream)

    # CONFIG during a solve
    supernodes, unknowns = small_solve(rng)
    stream = Stream(rng)
    stream.config(unknowns, len(supernodes))
    stream.rhs(0, right_hand_side(rng, unknowns))
    stream.descriptors(supernodes)
    stream.config(unknowns, 1)
    emit_pairs(stream, supernodes)
    errored(stream)

    # invalid descriptor, its panel sent alone with no payload
    supernodes, unknowns = small_solve(rng)
    invalid = Supernode(0, 0, 0, 0)
    stream = Stream(rng)
    stream.config(unknowns, len(supernodes) + 1)
    stream.rhs(0, right_hand_side(rng, unknowns))
    stream.descriptors([invalid] + supernodes)
    stream.packet([panels_header(0, 0, False)])
    emit_pairs(stream, supernodes, first_ident=1)
    errored(stream)

    # tlast one beat early, then one beat late
    for change in (-1, 1):
        supernodes, unknowns = small_solve(rng)
        stream = Stream(rng)
        stream.config(unknowns, len(supernodes))
        stream.rhs(0, right_hand_side(rng, unknowns))
        stream.descriptors(supernodes)
        node = supernodes[0]
        partner = supernodes[1] if supernodes[1].level == node.level else None
        length = max(panel_half_beats(n.width, n.height) for n in [node, partner] if n is not None)
        stream.panels(0, node, partner, payload_beats=length + change)
        emit_pairs(stream, supernodes[2 if partner is not None else 1:],
                   first_ident=2 if partner is not None else 1)
        errored(stream)

    # descriptor overflow: all 300 ahead of their panels
    nodes = []
    for index in range(300):
        nodes.append(Supernode(index, 1, 2, 0))
        nodes[-1].rows = [300 + index % 20]
        nodes[-1].values = [from_float(rng.uniform(-0.5, 0.5))]
    stream = Stream(rng)
    stream.config(320, 300)
    stream.rhs(0, right_hand_side(rng, 320))
    stream.descriptors(nodes[:256])
    stream.descriptors(nodes[256:])
    for ident in range(0, 300, 2):
        stream.panels(ident, nodes[ident], nodes[ident + 1])
    errored(stream)

    # clean solve afterwards
    supernodes, unknowns = small_solve(rng, levels=4)
    stream = Stream(rng)
    solve(stream, supernodes, unknowns, right_hand_side(rng, unknowns))
    egress = case.section(stream)
    assert all(beat[1] == 0 for beat in egress)
    return expected_errors


def emit_pairs(stream, nodes, first_ident=0):
    position = 0
    while position < len(nodes):
        node = nodes[position]
        following = nodes[position + 1] if position + 1 < len(nodes) else None
        if following is not None and following.level == node.level:
            stream.panels(first_ident + position, node, following)
            position += 2
        else:
            stream.panels(first_ident + position, node)
            position += 1


def case_ahead(case, rng):
    # 300 small supernodes over ten levels, descriptors 256 ahead
    plan = []
    for level in range(10):
        shapes = []
        for _ in range(30):
            width = rng.randint(1, 3)
            shapes.append((width, width if level == 9 else width + rng.randint(1, 4)))
        plan.append(shapes)
    supernodes, unknowns = build(rng, plan, exclusive=True)
    stream = Stream(rng)
    solve(stream, supernodes, unknowns, right_hand_side(rng, unknowns), ahead=True)

    # next solve offered straight after the last panel
    supernodes, unknowns = small_solve(rng, levels=3)
    solve(stream, supernodes, unknowns, right_hand_side(rng, unknowns))
    egress = case.section(stream)
    assert not any(beat[1] for beat in egress)
    assert not [note for note in case.model.notes if "overflow" in note]


def case_reset(case, rng):
    # each solve is offered twice: cut by a reset, then whole
    for _ in range(3):
        supernodes, unknowns = small_solve(rng, levels=4)
        stream = Stream(rng)
        solve(stream, supernodes, unknowns, right_hand_side(rng, unknowns))
        case.section(stream, expect=False, keep_bank=False)
        case.section(stream)


def barrier_sections(case, rng):
    # Levels 1 to 3 twice with no idle cycle. The second solve's level-3
    # panel is loaded before its level 1 opens, just after a solve that
    # ended at level 3.
    stream = Stream(rng)
    settled = []
    for _ in range(2):
        rhs = right_hand_side(rng, 64)
        lower = Supernode(8, 1, 3, 1)
        middle = Supernode(40, 1, 1, 2)
        upper = Supernode(30, 2, 2, 3)
        lower.rows = [50, 30]
        lower.values = [from_float(rng.uniform(0.25, 0.5)) for _ in range(2)]
        upper.values = [from_float(rng.uniform(0.25, 0.5))]

        # x(31) from b(30) read before the level-1 update must differ
        update = fma(lower.values[1], rhs[8], 0)
        early = fma(upper.values[0], rhs[30], rhs[31])
        settled.append(fma(upper.values[0], add(rhs[30], update), rhs[31]))
        assert early != settled[-1]

        stream.config(64, 3)
        stream.rhs(0, rhs)
        stream.descriptors([lower, middle, upper])
        stream.panels(0, lower)
        stream.panels(1, middle)
        stream.panels(2, upper)
    egress = case.section(stream)
    assert [egress[8 * number + 3][0] >> 224 for number in range(2)] == settled
    assert not any(beat[1] for beat in egress)

    # chains of eight levels, each updating the next level's columns, with
    # every descriptor ahead of the panels
    stream = Stream(rng)
    for _ in range(5):
        plan = []
        columns = []
        first = 0
        for level in range(8):
            width = rng.randint(1, 3)
            plan.append([(width, width if level == 7 else width + rng.randint(1, 3))])
            columns.append(range(first, first + width))
            first += width
        supernodes, unknowns = build(rng, plan, spare_rows=5,
                                     target_rows={level: columns[level + 1] for level in range(7)})
        solve(stream, supernodes, unknowns, right_hand_side(rng, unknowns), ahead=True)
    egress = case.section(stream)
    assert not any(beat[1] for beat in egress)
    assert not case.model.notes


# Special operands and their chances in percent: infinities, NaNs (quiet,
# signalling, negative), zeros of both signs, a subnormal, the largest
# finite values and the smallest normal. Panels get many smallest normals,
# whose products underflow to zeros of either sign.
PANEL_SPECIALS = {0x7F800000: 2, 0xFF800000: 2, 0x7FC00000: 0.7, 0x7F800001: 0.7,
                  0xFFC00123: 0.6, 0x00000000: 4, 0x80000000: 4, 0x00000005: 1,
                  0x7F7FFFFF: 2, 0xFF7FFFFF: 2, 0x00800000: 3, 0x80800000: 3}
COLUMN_SPECIALS = {0x7F800000: 1.5, 0xFF800000: 1.5, 0x7FC00000: 0.5, 0xFFC00123: 0.5,
                   0x00000000: 4, 0x80000000: 4, 0x7F7FFFFF: 1, 0xFF7FFFFF: 1}
TARGET_SPECIALS = {0x7F800000: 5, 0xFF800000: 5, 0x7FC00000: 1, 0x00000000: 15,
                   0x80000000: 15, 0x00000005: 2, 0x7F7FFFFF: 3, 0xFF7FFFFF: 3}


def special_value(rng, scale, chances):
    draw = rng.uniform(0.0, 100.0)
    for value, chance in chances.items():
        if draw < chance:
            return value
        draw -= chance
    return from_float(rng.uniform(-scale, scale))


def private_rows(rng, plan, spare_rows):
    """Lay out plan like build() and give every supernode its own pool of
    target rows among later columns and spare rows. Rows repeat within a
    panel, whose updates to one row are applied in panel order, so every
    result stays exact."""
    supernodes, unknowns = build(rng, [[(width, width) for width, _ in shapes] for shapes in plan],
                                 spare_rows=spare_rows)
    shapes = [shape for level in plan for shape in level]
    spare = list(range(unknowns - spare_rows, unknowns))
    rng.shuffle(spare)
    taken = set()
    for node, (width, height) in zip(supernodes, shapes):
        node.height = height
        count = height - width
        if count == 0:
            continue
        later = [row for other in supernodes if other.level > node.level
                 for row in range(other.first, other.first + other.width) if row not in taken]
        distinct = max(1, (2 * count + 2) // 3)
        pool = rng.sample(later, min(len(later), distinct // 4))
        pool += [spare.pop() for _ in range(distinct - len(pool))]
        taken.update(pool)
        node.rows = pool + [rng.choice(pool) for _ in range(count - len(pool))]
        rng.shuffle(node.rows)
    return supernodes, unknowns


class Census:
    """Counts of the model's operations by kind, lane and bank."""

    def __init__(self):
        self.counts = {}

    def __call__(self, operation, place, first, second, third, result):
        if operation == "fma":
            operands = [first, second.bits, third.bits]
            lane = place % 2
            if any(is_nan(value) for value in operands):
                self.count("fma nan", lane)
            if any(is_infinite(value) for value in operands) and not is_nan(result.bits):
                self.count("fma infinite", lane)
            if all(is_finite(value) for value in operands) and is_infinite(result.bits):
                self.count("fma overflow", lane)
            if result.bits == 0x80000000:
                self.count("fma negative zero", lane)
            if second.poisoned and not third.poisoned:
                self.count("fma poison", lane)
        else:
            bank = place % 4
            if is_infinite(first.bits) or is_infinite(second.bits):
                self.count("add infinite", bank)
            if is_infinite(first.bits) and is_infinite(second.bits) and first.bits != second.bits:
                self.count("add invalid", bank)
            if first.bits & 0x7FFFFFFF == 0 and second.bits & 0x7FFFFFFF == 0:
                self.count("add zeros", bank)
            if first.poisoned != second.poisoned:
                self.count("add poison", bank)

    def count(self, name, where):
        self.counts[(name, where)] = self.counts.get((name, where), 0) + 1

    def require(self, names, places, least):
        for name in names:
            for where in places:
                seen = self.counts.get((name, where), 0)
                assert seen >= least, "only %d of %s at %d" % (seen, name, where)


def is_nan(value):
    return value & 0x7F800000 == 0x7F800000 and value & 0x7FFFFF != 0


def is_infinite(value):
    return value & 0x7FFFFFFF == 0x7F800000


def is_finite(value):
    return value & 0x7F800000 != 0x7F800000


def value_index(node, i, k):
    return k * node.height - k * (k + 1) // 2 + i - k - 1


def three_levels(rng):
    # enough panels per level that every partition gets several
    plan = []
    for count, narrowest, widest, below in ((32, 2, 6, (4, 12)), (24, 2, 5, (4, 12)), (16, 1, 3, (0, 5))):
        shapes = []
        for _ in range(count):
            width = rng.randint(narrowest, widest)
            shapes.append((width, width + rng.randint(*below)))
        plan.append(shapes)
    return plan


def case_special(case, rng):
    census = Census()
    case.model.trace = census

    # special operands in every panel and right-hand side
    supernodes, unknowns = private_rows(rng, three_levels(rng), spare_rows=420)
    for node in supernodes:
        values = [special_value(rng, 1.0, PANEL_SPECIALS) for _ in range(node.fmas)]

        # rows of zeros, some behind a smallest normal whose product
        # underflows to a zero of either sign
        for i in range(node.width, node.height):
            if rng.random() < 0.25:
                for k in range(node.width):
                    values[value_index(node, i, k)] = rng.choice([0, 0x80000000])
                values[i - 1] = rng.choice([0x00800000, 0x80800000, 0, 0x80000000])
        node.values = values
    columns = set(row for node in supernodes for row in range(node.first, node.first + node.width))
    rhs = [special_value(rng, 4.0, COLUMN_SPECIALS if row in columns else TARGET_SPECIALS)
           for row in range(unknowns)]

    # one zero update per panel onto a zero b
    for node in supernodes:
        single = [i for i in range(node.width, node.height)
                  if node.rows.count(node.rows[i - node.width]) == 1]
        if single:
            i = rng.choice(single)
            for k in range(node.width):
                node.values[value_index(node, i, k)] = rng.choice([0, 0x80000000])
            rhs[node.rows[i - node.width]] = rng.choice([0, 0x80000000])
    stream = Stream(rng)
    solve(stream, supernodes, unknowns, rhs)
    egress = case.section(stream)
    assert not any(beat[3] for beat in egress)
    census.require(["fma nan", "fma infinite", "fma overflow"], [0, 1], 10)
    census.require(["fma negative zero"], [0, 1], 2)
    census.require(["add infinite"], [0, 1, 2, 3], 10)
    census.require(["add zeros"], [0, 1, 2, 3], 2)

    # poison in every panel, on both lanes and from every bank
    census.counts = {}
    supernodes, unknowns = private_rows(rng, three_levels(rng), spare_rows=480)
    for node in supernodes:
        node.values = [random_value(rng, 0.5 / node.width) for _ in range(node.fmas)]
    rhs = right_hand_side(rng, unknowns)

    def bank_word(row, kind):
        word = secded_word(rhs[row])
        if kind == "poison":
            return poison(rhs[row])
        if kind == "data":
            return word ^ (1 << rng.randrange(32))
        if kind == "double":
            first, second = rng.sample(range(39), 2)
            return word ^ (1 << first) ^ (1 << second)
        if kind >= 0:
            return word ^ (1 << (32 + kind))
        return word

    # each check bit, data bits, two bits, the poison pattern and clean
    # words, in every bank, read by egress alone, by accumulates and by b
    # reads
    kinds = list(range(7)) * 2 + ["data", "poison", "poison", "double", -1, -1]
    targets = set(row for node in supernodes for row in node.rows)
    columns = [row for node in supernodes for row in range(node.first, node.first + node.width)]
    untouched = [row for row in range(unknowns) if row not in targets and row not in columns]
    raw_writes = []
    for bank in range(4):
        for rows, extra in ((untouched, 0), (sorted(targets), 2), (columns, 6)):
            choices = [row for row in rows if row % 4 == bank]
            wanted = kinds + ["poison"] * extra
            picked = rng.sample(choices, min(len(choices), len(wanted)))
            raw_writes += [(row, bank_word(row, kind)) for row, kind in zip(picked, wanted)]
    rng.shuffle(raw_writes)
    stream = Stream(rng)
    solve(stream, supernodes, unknowns, rhs, raw_writes=raw_writes)
    egress = case.section(stream)
    flagged = sum(bin(beat[1]).count("1") for beat in egress)
    assert 0 < flagged < unknowns // 2, flagged
    census.require(["fma poison"], [0, 1], 20)
    census.require(["add poison"], [0, 1, 2, 3], 10)
    case.model.trace = None


CASES = {
    "workload": case_workload,
    "workload_tall": case_workload_tall,
    "random": case_random,
    "narrow": case_narrow,
    "wide": case_wide,
    "ecc": case_ecc,
    "errors": case_errors,
    "ahead": case_ahead,
    "reset": case_reset,
    "special": case_special,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files")
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--directory", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    options = parser.parse_args()
    for name in options.cases:
        rng = random.Random("%s-%d" % (name, options.seed))
        command = "python3 model/workloads.py %s --seed %d" % (name, options.seed)
        case = Case(name, command)
        CASES[name](case, rng)
        path = case.write(options.directory)
        print("%-10s %6d records  %s" % (name, len(case.records), os.path.normpath(path)))


if __name__ == "__main__":
    main()
