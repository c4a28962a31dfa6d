# ----------------------------------------------------------------------
# engine.py
# Port-level reference model of sptrsv_engine
# ----------------------------------------------------------------------

from dataclasses import dataclass, field

from fp32 import add, fma, poison, secded_decode, secded_word

PACKET_CONFIG = 1
PACKET_RAW = 2
PACKET_DESCRIPTORS = 3
PACKET_RHS = 4
PACKET_PANELS = 5

ROWS = 8192
TABLE_ENTRIES = 256

# egress compare modes, two bits per value
EXACT = 0
TOLERANCE = 1
FLAG_ONLY = 2
IGNORE = 3


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def panel_values(width, height):
    return width * height - width * (width + 1) // 2


def index_half_beats(width, height):
    return (height - width + 7) // 8


def value_half_beats(width, height):
    return (panel_values(width, height) + 3) // 4


def panel_half_beats(width, height):
    return index_half_beats(width, height) + value_half_beats(width, height)

# ----------------------------------------------------------------------
# Field packing, shared with the workload generator
# ----------------------------------------------------------------------


def config_header(unknowns, supernodes):
    return PACKET_CONFIG | (unknowns << 4) | (supernodes << 18)


def raw_header(row, word):
    return PACKET_RAW | (row << 4) | (word << 17)


def descriptors_header(count):
    return PACKET_DESCRIPTORS | (count << 4)


def rhs_header(first):
    return PACKET_RHS | (first << 4)


def panels_header(id0, id1, pair):
    return PACKET_PANELS | (id0 << 4) | (id1 << 20) | (int(pair) << 36)


def descriptor_word(first, width, height, level):
    return first | (width << 13) | (height << 19) | (level << 28)


@dataclass
class Descriptor:
    ident: int
    first: int
    width: int
    height: int
    level: int


@dataclass
class Value:
    """A bank or datapath value with what the bench may rely on."""
    bits: int = 0
    poisoned: bool = False
    tainted: bool = False
    unknown: bool = False

    def merge(self, other):
        return Value(0, self.poisoned or other.poisoned,
                     self.tainted or other.tainted,
                     self.unknown or other.unknown)


@dataclass
class Solve:
    unknowns: int
    supernodes: int
    error: bool = False
    descriptors: dict = field(default_factory=dict)
    next_descriptor: int = 0
    panels_seen: int = 0
    last_level: int = -1
    level_contributors: dict = field(default_factory=dict)
    level_writes: set = field(default_factory=set)


class Engine:
    def __init__(self):
        self.words = {}
        self.tainted = set()
        self.solve = None
        self.packet = []
        self.notes = []
        self.trace = None

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def core_reset(self, keep_bank=False):
        """Core reset. Bank contents survive, but traffic cut off in
        flight leaves them unknown unless keep_bank is set."""
        self.solve = None
        self.packet = []
        if not keep_bank:
            self.words = {}
            self.tainted = set()

    # ------------------------------------------------------------------
    # Stream
    # ------------------------------------------------------------------

    def run(self, beats):
        """Take ingress beats (data, last); return the egress beats
        (data, tuser, last, mask) that they release."""
        egress = []
        for data, last in beats:
            self.packet.append(data)
            if last:
                packet = self.packet
                self.packet = []
                egress.extend(self._packet(packet))
        return egress

    def _error(self, reason):
        self.notes.append(reason)
        if self.solve is not None:
            self.solve.error = True

    def _packet(self, packet):
        kind = bits(packet[0], 0, 4)
        if kind == PACKET_CONFIG:
            if self.solve is not None:
                self._error("CONFIG during a solve")
                return []
            self.solve = Solve(bits(packet[0], 4, 14), bits(packet[0], 18, 16))
            return self._finish_if_done()
        if kind == PACKET_RAW:
            self.words[bits(packet[0], 4, 13)] = bits(packet[0], 17, 39)
            self.tainted.discard(bits(packet[0], 4, 13))
            return []
        if kind == PACKET_RHS:
            first = bits(packet[0], 4, 13) & ~7
            for beat_index, beat in enumerate(packet[1:]):
                for m in range(8):
                    row = first + 8 * beat_index + m
                    if row < ROWS:
                        self.words[row] = secded_word(bits(beat, 32 * m, 32))
                        self.tainted.discard(row)
            return []
        if self.solve is None:
            self.notes.append("packet type %d while idle ignored" % kind)
            return []
        if kind == PACKET_DESCRIPTORS:
            self._descriptors(packet)
            return []
        if kind == PACKET_PANELS:
            self._panels(packet)
            return self._finish_if_done()
        self._error("unknown packet type %d" % kind)
        return []

    # ------------------------------------------------------------------
    # Descriptors
    # ------------------------------------------------------------------

    def _descriptors(self, packet):
        solve = self.solve
        count = bits(packet[0], 4, 9)
        for j in range(count):
            beat = 1 + j // 4
            word = bits(packet[beat], 64 * (j % 4), 64) if beat < len(packet) else 0
            ident = solve.next_descriptor
            solve.next_descriptor += 1
            first = bits(word, 0, 13)
            width = bits(word, 13, 6)
            height = bits(word, 19, 9)
            level = bits(word, 28, 16)
            if width == 0 or width > 32 or height < width or height > 256 or \
               panel_values(width, height) > 1024 or first + width > solve.unknowns:
                self._error("invalid descriptor %d" % ident)
                continue
            if ident - solve.panels_seen >= TABLE_ENTRIES:
                self._error("descriptor table overflow at %d" % ident)
                continue
            solve.descriptors[ident] = Descriptor(ident, first, width, height, level)

    # ------------------------------------------------------------------
    # Panels
    # ------------------------------------------------------------------

    def _panels(self, packet):
        solve = self.solve
        header = packet[0]
        halves = [bits(header, 4, 16)]
        if bits(header, 36, 1):
            halves.append(bits(header, 20, 16))

        # expected length from the halves whose descriptor is known
        descriptors = [solve.descriptors.get(ident) for ident in halves]
        expected = max([panel_half_beats(d.width, d.height)
                        for d in descriptors if d is not None] + [0])
        payload = packet[1:]
        if len(payload) != expected:
            self._error("panel packet of %d payload beats, %d expected" %
                        (len(payload), expected))
        payload = (payload + [0] * expected)[:expected]

        for half, (ident, descriptor) in enumerate(zip(halves, descriptors)):
            solve.panels_seen += 1
            if descriptor is None:
                self._error("panel %d of a dropped descriptor" % ident)
                continue
            del solve.descriptors[ident]
            if descriptor.level < solve.last_level:
                self._error("panel %d level %d below %d" %
                            (ident, descriptor.level, solve.last_level))
                continue
            if descriptor.level != solve.last_level:
                solve.level_contributors = {}
                solve.level_writes = set()
            solve.last_level = descriptor.level
            words = [bits(beat, 128 * half, 128) for beat in payload]
            self._solve_supernode(descriptor, words)

    def _solve_supernode(self, descriptor, words):
        first = descriptor.first
        width = descriptor.width
        height = descriptor.height
        index_beats = index_half_beats(width, height)
        indices = []
        for r in range(height - width):
            indices.append(bits(words[r // 8], 16 * (r % 8), 16) & (ROWS - 1))
        values = []
        for v in range(panel_values(width, height)):
            values.append(bits(words[index_beats + v // 4], 32 * (v % 4), 32))

        # panel value T(i, k)
        column_start = []
        offset = 0
        for k in range(width):
            column_start.append(offset)
            offset += height - 1 - k

        def panel(i, k):
            return values[column_start[k] + i - k - 1]

        # diagonal block
        y = [self._read(first + i) for i in range(width)]
        x = []
        for k in range(width):
            x.append(y[k])
            for i in range(k + 1, width):
                result = y[i].merge(x[k])
                result.bits = fma(panel(i, k), x[k].bits, y[i].bits)
                self._trace("fma", i, panel(i, k), x[k], y[i], result)
                y[i] = result
        for k in range(width):
            self._write(first + k, x[k])

        # off-diagonal block
        for i in range(width, height):
            update = Value(0)
            for k in range(width):
                merged = update.merge(x[k])
                merged.bits = fma(panel(i, k), x[k].bits, update.bits)
                self._trace("fma", i, panel(i, k), x[k], update, merged)
                update = merged
            self._accumulate(indices[i - width], update, descriptor.ident)

    def _trace(self, operation, place, first, second, third, result):
        if self.trace is not None:
            self.trace(operation, place, first, second, third, result)

    # ------------------------------------------------------------------
    # Bank
    # ------------------------------------------------------------------

    def _load(self, row):
        word = self.words.get(row)
        if word is None:
            return Value(0, unknown=True)
        data, corrected, uncorrectable = secded_decode(word)
        return Value(data, uncorrectable, row in self.tainted)

    def _store(self, row, value):
        if value.unknown:
            self.words.pop(row, None)
            self.tainted.discard(row)
            return
        self.words[row] = poison(value.bits) if value.poisoned else secded_word(value.bits)
        if value.tainted:
            self.tainted.add(row)
        else:
            self.tainted.discard(row)

    def _read(self, row):
        value = self._load(row)
        if row in self.solve.level_contributors:
            self.notes.append("row %d read after a same-level update" % row)
            value.unknown = True
        return value

    def _write(self, row, value):
        if row in self.solve.level_contributors:
            self.notes.append("row %d written after a same-level update" % row)
            value = Value(0, unknown=True)
        self.solve.level_writes.add(row)
        self._store(row, value)

    def _accumulate(self, row, update, ident):
        current = self._load(row)
        result = current.merge(update)
        result.bits = add(current.bits, update.bits)
        self._trace("add", row, current, update, None, result)
        contributors = self.solve.level_contributors.setdefault(row, set())
        contributors.add(ident)
        if len(contributors) > 1:
            result.tainted = True
        if row in self.solve.level_writes:
            self.notes.append("row %d updated and written in one level" % row)
            result.unknown = True
        self._store(row, result)

    # ------------------------------------------------------------------
    # Egress
    # ------------------------------------------------------------------

    def _finish_if_done(self):
        solve = self.solve
        if solve.panels_seen < solve.supernodes:
            return []
        self.solve = None
        beats = []
        count = (solve.unknowns + 7) // 8
        for j in range(count):
            data = 0
            flags = 0
            mask = 0
            for m in range(8):
                row = 8 * j + m
                if row >= solve.unknowns:
                    mode = FLAG_ONLY if solve.error else EXACT
                    value = Value(0)
                else:
                    value = self._load(row)
                    if value.unknown:
                        mode = IGNORE
                    elif value.poisoned or solve.error:
                        mode = FLAG_ONLY
                    elif value.tainted:
                        mode = TOLERANCE
                    else:
                        mode = EXACT
                data |= value.bits << (32 * m)
                if value.poisoned or solve.error:
                    flags |= 1 << m
                mask |= mode << (2 * m)
            beats.append((data, flags, j == count - 1, mask))
        return beats
