# ----------------------------------------------------------------------
# fp32.py
# Bit-exact FP32 arithmetic and SEC-DED bank words
# ----------------------------------------------------------------------

QNAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000

# ----------------------------------------------------------------------
# Operand decode
# ----------------------------------------------------------------------


def _fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def _is_nan(bits):
    sign, exponent, fraction = _fields(bits)
    return exponent == 0xFF and fraction != 0


def _is_infinity(bits):
    sign, exponent, fraction = _fields(bits)
    return exponent == 0xFF and fraction == 0


def _finite(bits):
    """Return (sign, mantissa, exponent) with value mantissa * 2**exponent.

    Subnormal inputs come back as a zero of their sign (mantissa 0).
    """
    sign, exponent, fraction = _fields(bits)
    if exponent == 0:
        return sign, 0, 0
    return sign, (1 << 23) | fraction, exponent - 150


def _zero(sign):
    return sign << 31


def _infinity(sign):
    return (sign << 31) | POSITIVE_INFINITY

# ----------------------------------------------------------------------
# Rounding
# ----------------------------------------------------------------------


def _round(sign, magnitude, exponent):
    """Round sign * magnitude * 2**exponent (magnitude > 0) to binary32.

    The significand is rounded to 24 bits with an unbounded exponent
    first, and the flush and overflow rules are applied to that result.
    """
    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
    else:
        kept = magnitude << -shift
    biased = exponent + shift + 150
    if biased < 1:
        return _zero(sign)
    if biased >= 0xFF:
        return _infinity(sign)
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def _sum(sign_a, mantissa_a, exponent_a, sign_b, mantissa_b, exponent_b):
    """Exactly add two signed finite terms and round once."""
    if mantissa_a == 0 and mantissa_b == 0:
        return _zero(sign_a & sign_b)
    base = min(exponent_a if mantissa_a else exponent_b,
               exponent_b if mantissa_b else exponent_a)
    total = 0
    if mantissa_a:
        term = mantissa_a << (exponent_a - base)
        total += -term if sign_a else term
    if mantissa_b:
        term = mantissa_b << (exponent_b - base)
        total += -term if sign_b else term
    if total == 0:
        return _zero(0)
    return _round(1 if total < 0 else 0, abs(total), base)

# ----------------------------------------------------------------------
# Operations
# ----------------------------------------------------------------------


def add(b, d):
    """b + d with one rounding."""
    if _is_nan(b) or _is_nan(d):
        return QNAN
    if _is_infinity(b) and _is_infinity(d):
        return b if b == d else QNAN
    if _is_infinity(b):
        return b
    if _is_infinity(d):
        return d
    return _sum(*_finite(b), *_finite(d))


def fma(a, b, c):
    """c - a * b with one rounding."""
    if _is_nan(a) or _is_nan(b) or _is_nan(c):
        return QNAN
    sign_a, mantissa_a, exponent_a = _finite(a)
    sign_b, mantissa_b, exponent_b = _finite(b)
    product_sign = sign_a ^ sign_b

    # product infinite or invalid
    a_infinite = _is_infinity(a)
    b_infinite = _is_infinity(b)
    if a_infinite or b_infinite:
        if (a_infinite and not b_infinite and mantissa_b == 0) or \
           (b_infinite and not a_infinite and mantissa_a == 0):
            return QNAN
        if _is_infinity(c):
            if (c >> 31) == product_sign:
                return QNAN
            return c
        return _infinity(product_sign ^ 1)
    if _is_infinity(c):
        return c

    # negated product is the second addend
    sign_c, mantissa_c, exponent_c = _finite(c)
    return _sum(sign_c, mantissa_c, exponent_c,
                product_sign ^ 1, mantissa_a * mantissa_b,
                exponent_a + exponent_b)

# ----------------------------------------------------------------------
# Conversions
# ----------------------------------------------------------------------


def to_float(bits):
    """Python float of an FP32 pattern (exact, subnormals kept)."""
    import struct
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def from_float(value):
    """FP32 pattern of a Python float, rounded to nearest even."""
    import struct
    return struct.unpack("<I", struct.pack("<f", value))[0]

# ----------------------------------------------------------------------
# SEC-DED code
# ----------------------------------------------------------------------

COLUMNS = [value for value in range(128) if bin(value).count("1") == 3][:32]
POISON_MASK = 0x03


def secded_encode(data):
    """Seven check bits of a 32-bit data word."""
    check = 0
    for bit in range(32):
        if (data >> bit) & 1:
            check ^= COLUMNS[bit]
    return check


def secded_word(data):
    """Clean 39-bit bank word."""
    data &= 0xFFFFFFFF
    return (secded_encode(data) << 32) | data


def secded_decode(word):
    """Return (data, corrected, uncorrectable) for a 39-bit bank word."""
    data = word & 0xFFFFFFFF
    syndrome = ((word >> 32) & 0x7F) ^ secded_encode(data)
    if syndrome == 0:
        return data, False, False
    if syndrome in COLUMNS:
        return data ^ (1 << COLUMNS.index(syndrome)), True, False
    if bin(syndrome).count("1") == 1:
        return data, True, False
    return data, False, True


def poison(data):
    """Bank word of a poisoned value: check bits 0 and 1 inverted."""
    return secded_word(data) ^ (POISON_MASK << 32)

# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------


def _exact_reference(sign, magnitude):
    """Round an exact Fraction the slow way, for the fma self-test."""
    from fractions import Fraction
    if magnitude == 0:
        return None
    exponent = 0
    while magnitude >= 2:
        magnitude /= 2
        exponent += 1
    while magnitude < 1:
        magnitude *= 2
        exponent -= 1
    scaled = magnitude * (1 << 23)
    kept = int(scaled)
    remainder = scaled - kept
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and kept & 1):
        kept += 1
    if kept == 1 << 24:
        kept >>= 1
        exponent += 1
    if exponent < -126:
        return _zero(sign)
    if exponent > 127:
        return _infinity(sign)
    return (sign << 31) | ((exponent + 127) << 23) | (kept & 0x7FFFFF)


def _value(bits):
    from fractions import Fraction
    sign, mantissa, exponent = _finite(bits)
    value = Fraction(mantissa) * (Fraction(2) ** exponent)
    return -value if sign else value


def _self_test(count=200000, seed=1):
    import random
    import numpy

    generator = random.Random(seed)

    def random_normal(exponent_low=1, exponent_high=254):
        return (generator.getrandbits(1) << 31) | \
               (generator.randint(exponent_low, exponent_high) << 23) | \
               generator.getrandbits(23)

    # add against numpy on normal operands and normal results
    checked = 0
    for _ in range(count):
        low = generator.randint(1, 250)
        b = random_normal(low, min(254, low + generator.randint(0, 30)))
        d = random_normal(low, min(254, low + generator.randint(0, 30)))
        with numpy.errstate(over="ignore"):
            total = numpy.float32(to_float(b)) + numpy.float32(to_float(d))
        expected = int(numpy.array([total], dtype=numpy.float32).view(numpy.uint32)[0])
        exponent = (expected >> 23) & 0xFF
        if exponent == 0:
            continue
        assert add(b, d) == expected, (hex(b), hex(d), hex(add(b, d)), hex(expected))
        checked += 1

    # fma against exact rational rounding
    for _ in range(count // 10):
        low = generator.randint(60, 170)
        a = random_normal(low, low + 20)
        b = random_normal(low, low + 20)
        c = random_normal(max(1, 2 * low - 135), min(254, 2 * low - 80))
        exact = _value(c) - _value(a) * _value(b)
        if exact == 0:
            continue
        expected = _exact_reference(1 if exact < 0 else 0, abs(exact))
        assert fma(a, b, c) == expected, (hex(a), hex(b), hex(c))

    # special values
    one = 0x3F800000
    assert fma(0, POSITIVE_INFINITY, one) == QNAN
    assert fma(one, POSITIVE_INFINITY, POSITIVE_INFINITY) == QNAN
    assert fma(one, POSITIVE_INFINITY, NEGATIVE_INFINITY) == NEGATIVE_INFINITY
    assert fma(one, NEGATIVE_INFINITY, one) == POSITIVE_INFINITY
    assert fma(one, one, 0x7F800001) == QNAN
    assert add(POSITIVE_INFINITY, NEGATIVE_INFINITY) == QNAN
    assert add(0x80000000, 0x80000000) == 0x80000000
    assert add(0x80000000, 0x00000000) == 0x00000000
    assert add(one, one | 0x80000000) == 0x00000000
    assert fma(0x80000000, 0x80000000, 0x80000000) == 0x80000000
    assert fma(0x00000000, 0x80000000, 0x80000000) == 0x00000000
    assert fma(one, one, one) == 0x00000000
    assert add(0x00000001, 0x80000000) == 0x00000000
    assert add(0x80000001, 0x80000000) == 0x80000000
    assert add(0x00C00000, 0x80800000) == 0x00000000
    assert add(0x80C00000, 0x00800000) == 0x80000000
    assert add(0x00800000, 0x00000001) == 0x00800000
    assert add(0x7F7FFFFF, 0x7F7FFFFF) == POSITIVE_INFINITY
    assert fma(0x7F7FFFFF, 0x40000000, 0) == NEGATIVE_INFINITY
    assert fma(0x1F800000, 0x1F800000, 0) == 0x80000000

    # rounding up into the smallest normal is kept
    tiny = 0x80800000 | (11184811 - (1 << 23))
    assert fma(0x3F400000, tiny, 0) == 0x00800000
    assert fma(0x3F400000, tiny ^ 0x80000000, 0) == 0x80800000
    assert fma(0x3F400000, tiny - 1, 0) == 0x00000000

    # SEC-DED
    assert COLUMNS[0] == 0x07 and COLUMNS[31] == 0x62
    for _ in range(2000):
        data = generator.getrandbits(32)
        word = secded_word(data)
        assert secded_decode(word) == (data, False, False)
        for bit in range(39):
            result = secded_decode(word ^ (1 << bit))
            assert result == (data, True, False), (hex(data), bit)
        first, second = generator.sample(range(39), 2)
        assert secded_decode(word ^ (1 << first) ^ (1 << second))[2]
        assert secded_decode(poison(data)) == (data, False, True)
    return checked


if __name__ == "__main__":
    print("fp32 self-test passed,", _self_test(), "additions checked against numpy")
