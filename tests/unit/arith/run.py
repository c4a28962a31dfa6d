#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py
# Bit-exact vector tests of the arithmetic units
# ----------------------------------------------------------------------

import argparse
import pathlib
import random
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "model"))

import fp32  # noqa: E402

# ----------------------------------------------------------------------
# Operand construction
# ----------------------------------------------------------------------

def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def exponent_of(x):
    return (x >> 23) & 0xFF


def negate(x):
    return x ^ 0x80000000


def short_fraction(rng, bits):
    # fraction with at most bits significant bits below the hidden one
    return (rng.getrandbits(bits) << (23 - bits)) if bits else 0


def special(rng):
    sign = rng.getrandbits(1)
    kind = rng.randrange(9)
    if kind == 0:
        return pack(sign, 0, 0)
    if kind == 1:
        return pack(sign, 0, rng.randrange(1, 1 << 23))
    if kind == 2:
        return pack(sign, 255, 0)
    if kind == 3:
        return pack(sign, 255, rng.randrange(1, 1 << 23))
    if kind == 4:
        return pack(sign, 1, rng.choice([0, 1, 0x7FFFFF, rng.getrandbits(23)]))
    if kind == 5:
        return pack(sign, 254, rng.choice([0, 0x7FFFFF, rng.getrandbits(23)]))
    if kind == 6:
        return pack(sign, 127, rng.choice([0, 1, 0x7FFFFF]))
    if kind == 7:
        return pack(sign, 0, rng.choice([1, 0x7FFFFF, 0x400000]))
    return pack(sign, rng.randrange(1, 255), 0)


def operand(rng):
    kind = rng.randrange(10)
    if kind < 4:
        return rng.getrandbits(32)
    if kind < 6:
        return pack(rng.getrandbits(1), rng.randrange(100, 156), rng.getrandbits(23))
    if kind < 8:
        return pack(rng.getrandbits(1), rng.randrange(100, 156), short_fraction(rng, rng.randrange(13)))
    return special(rng)


def fraction_near_edges(rng):
    return rng.choice([0, 1, 0x7FFFFF, 0x7FFFFE, 0x400000, rng.getrandbits(23)])


# ----------------------------------------------------------------------
# FMA vectors, result c - a*b
# ----------------------------------------------------------------------

def fma_operands(rng):
    kind = rng.randrange(12)
    sign = rng.getrandbits(1)

    # unrelated operands
    if kind < 3:
        return operand(rng), operand(rng), operand(rng)

    # exact product, c equal to it or a few ulps away
    if kind == 3:
        a = pack(rng.getrandbits(1), rng.randrange(90, 165), short_fraction(rng, rng.randrange(12)))
        b = pack(rng.getrandbits(1), rng.randrange(90, 165), short_fraction(rng, rng.randrange(12)))
        c = negate(fp32.fma(a, b, 0))
        if exponent_of(c) not in (0, 255):
            c = (c + rng.choice([0, 0, 1, -1, 2, -2, 3])) & 0xFFFFFFFF
        return a, b, c

    # addend a power of two times a small odd number below c
    if kind == 4:
        c = pack(sign, rng.randrange(60, 200), rng.getrandbits(23))
        scale = exponent_of(c) - rng.choice([24, 24, 25, 23, 26, 48, 49])
        a = pack(rng.getrandbits(1), max(1, min(254, scale + rng.randrange(-8, 9))), 0)
        b_exponent = scale - exponent_of(a) + 127
        if not 1 <= b_exponent <= 254:
            b_exponent = rng.randrange(1, 255)
        b = pack(rng.getrandbits(1), b_exponent, short_fraction(rng, rng.randrange(4)))
        return a, b, c

    # short mantissas, product rounds on its own
    if kind == 5:
        a = pack(rng.getrandbits(1), rng.randrange(110, 145), short_fraction(rng, rng.randrange(8, 14)))
        b = pack(rng.getrandbits(1), rng.randrange(110, 145), short_fraction(rng, rng.randrange(8, 14)))
        c = rng.choice([0, 0x80000000, pack(rng.getrandbits(1), rng.randrange(100, 160), rng.getrandbits(23))])
        return a, b, c

    # product near the smallest normal, some just under it and rounding up
    if kind == 6:
        a_exponent = rng.randrange(1, 254)
        b_exponent = 127 - a_exponent + rng.randrange(-2, 4)
        b_exponent = max(1, min(254, b_exponent))
        a = pack(rng.getrandbits(1), a_exponent, fraction_near_edges(rng))
        b = pack(rng.getrandbits(1), b_exponent, fraction_near_edges(rng))
        if rng.getrandbits(1):
            a = pack(rng.getrandbits(1), a_exponent, 0x7FFFFF - rng.randrange(4))
            b = pack(rng.getrandbits(1), max(1, min(254, 127 - a_exponent)), rng.randrange(4))
        c = rng.choice([0, 0x80000000, pack(rng.getrandbits(1), rng.randrange(1, 4), fraction_near_edges(rng))])
        return a, b, c

    # c near the smallest normal, product close to it
    if kind == 7:
        c = pack(sign, rng.randrange(1, 3), fraction_near_edges(rng))
        a = pack(rng.getrandbits(1), rng.randrange(100, 154), fraction_near_edges(rng))
        b_exponent = max(1, min(254, exponent_of(c) + 127 - exponent_of(a) + rng.randrange(-1, 2)))
        b = pack(rng.getrandbits(1), b_exponent, rng.getrandbits(23))
        return a, b, c

    # large exponent differences between c and the product
    if kind == 8:
        a = pack(rng.getrandbits(1), rng.randrange(64, 190), rng.getrandbits(23))
        b = pack(rng.getrandbits(1), rng.randrange(64, 190), rng.getrandbits(23))
        product_exponent = exponent_of(a) + exponent_of(b) - 127
        distance = rng.choice([rng.randrange(-80, 81), rng.randrange(-3, 4),
                               rng.choice([-50, -49, -48, -47, -26, -25, -24, -23, 23, 24, 25, 26, 27, 28, 49, 50, 51, 74, 75, 76])])
        c_exponent = max(1, min(254, product_exponent + distance))
        c = pack(rng.getrandbits(1), c_exponent, fraction_near_edges(rng))
        return a, b, c

    # overflow
    if kind == 9:
        a = pack(rng.getrandbits(1), rng.randrange(190, 255), fraction_near_edges(rng))
        b = pack(rng.getrandbits(1), max(1, 381 - exponent_of(a) + rng.randrange(-3, 3)), fraction_near_edges(rng))
        c = rng.choice([0, pack(rng.getrandbits(1), rng.randrange(250, 255), fraction_near_edges(rng)), pack(rng.getrandbits(1), 255, 0)])
        return a, b, c

    # special operands mixed with ordinary ones
    return (rng.choice([special, operand])(rng), rng.choice([special, operand])(rng),
            rng.choice([special, operand])(rng))


def fma_vectors(rng, count):
    lines = []
    for _ in range(count):
        a, b, c = fma_operands(rng)
        lines.append(f"{a:08x}{b:08x}{c:08x}{fp32.fma(a, b, c):08x}")
    return lines


# ----------------------------------------------------------------------
# Adder vectors, result a + b
# ----------------------------------------------------------------------

def add_operands(rng):
    kind = rng.randrange(10)
    sign = rng.getrandbits(1)

    if kind < 3:
        return operand(rng), operand(rng)

    # exact and near cancellation
    if kind == 3:
        a = pack(sign, rng.randrange(1, 255), rng.getrandbits(23))
        b = (negate(a) + rng.choice([0, 0, 1, -1, 2, -3, 1 << 23, -(1 << 23)])) & 0xFFFFFFFF
        return a, b

    # ties and near ties on the larger operand's last place
    if kind == 4:
        a = pack(sign, rng.randrange(30, 254), rng.getrandbits(23))
        shift = rng.choice([24, 25, 23, 26, 27, 22])
        b = pack(rng.getrandbits(1), exponent_of(a) - shift, short_fraction(rng, rng.randrange(3)))
        return a, b

    # both near the smallest normal
    if kind == 5:
        a = pack(rng.getrandbits(1), rng.randrange(1, 4), fraction_near_edges(rng))
        b = pack(rng.getrandbits(1), rng.randrange(1, 4), fraction_near_edges(rng))
        return a, b

    # large exponent differences
    if kind == 6:
        a = pack(rng.getrandbits(1), rng.randrange(40, 215), fraction_near_edges(rng))
        difference = rng.choice([rng.randrange(0, 40), rng.randrange(0, 254)])
        b = pack(rng.getrandbits(1), max(1, exponent_of(a) - difference), fraction_near_edges(rng))
        return (a, b) if rng.getrandbits(1) else (b, a)

    # overflow
    if kind == 7:
        a = pack(sign, rng.randrange(252, 255), fraction_near_edges(rng))
        b = pack(rng.choice([sign, sign, 1 - sign]), rng.randrange(228, 255), fraction_near_edges(rng))
        return a, b

    return rng.choice([special, operand])(rng), rng.choice([special, operand])(rng)


def add_vectors(rng, count):
    lines = []
    for _ in range(count):
        a, b = add_operands(rng)
        lines.append(f"{a:08x}{b:08x}{fp32.add(a, b):08x}")
    return lines


# ----------------------------------------------------------------------
# SEC-DED vectors
# ----------------------------------------------------------------------

def secded_line(data, word):
    check = fp32.secded_encode(data)
    decoded, corrected, uncorrectable = fp32.secded_decode(word)
    return (f"{data:08x}{check:02x}{word:010x}{decoded:08x}"
            f"00{int(bool(corrected))}{int(bool(uncorrectable))}")


def secded_vectors(rng, words):
    lines = []
    patterns = [0, 0xFFFFFFFF, 0x55555555, 0xAAAAAAAA]
    for index in range(words):
        data = patterns[index] if index < len(patterns) else rng.getrandbits(32)
        clean = (fp32.secded_encode(data) << 32) | data
        lines.append(secded_line(data, clean))
        for i in range(39):
            lines.append(secded_line(data, clean ^ (1 << i)))
            for j in range(i + 1, 39):
                lines.append(secded_line(data, clean ^ (1 << i) ^ (1 << j)))
        lines.append(secded_line(data, clean ^ (0b11 << 32)))
    return lines


# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

BENCHES = {
    "fma": ("fma_tb", ["fp32_fma.sv", "fma_lane.sv"]),
    "add": ("fp32_add_tb", ["fp32_add.sv"]),
    "secded": ("secded_tb", ["secded_encode.sv", "secded_decode.sv"]),
}


def run_bench(name, lines, rtl, build):
    top, sources = BENCHES[name]
    vectors = build / f"{name}.hex"
    vectors.write_text("\n".join(lines) + "\n")
    objects = build / name
    command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", top,
               f"-GDEPTH={len(lines)}", "-Mdir", str(objects), "-o", top,
               str(rtl / "sptrsv_pkg.sv")]
    command += [str(rtl / source) for source in sources]
    command.append(str(HERE / f"{top}.sv"))
    build_result = subprocess.run(command, capture_output=True, text=True)
    if build_result.returncode != 0:
        print(build_result.stdout + build_result.stderr)
        print(f"{name}: 0 passed, 1 failed")
        return 0, 1
    result = subprocess.run([str(objects / top), f"+vectors={vectors}"],
                            capture_output=True, text=True)
    passed = 0
    failed = 0
    found = False
    for line in result.stdout.splitlines():
        if line.startswith("RESULT"):
            _, _, good, bad = line.split()
            passed += int(good)
            failed += int(bad)
            found = True
        elif line.startswith("MISMATCH"):
            print(line)
    if result.returncode != 0 or not found:
        print(result.stdout + result.stderr)
        failed += 1
    print(f"{name}: {passed} passed, {failed} failed")
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=pathlib.Path, help="folder for vectors and simulators")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--count", type=int, default=250000, help="vectors per floating-point operation")
    parser.add_argument("--words", type=int, default=256, help="data words for the SEC-DED test")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", choices=sorted(BENCHES), action="append")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    arguments.build.mkdir(parents=True, exist_ok=True)
    rtl = arguments.rtl.resolve()
    build = arguments.build.resolve()

    total_passed = 0
    total_failed = 0
    for name in arguments.only or sorted(BENCHES):
        if name == "fma":
            lines = fma_vectors(rng, arguments.count)
        elif name == "add":
            lines = add_vectors(rng, arguments.count)
        else:
            lines = secded_vectors(rng, arguments.words)
        passed, failed = run_bench(name, lines, rtl, build)
        total_passed += passed
        total_failed += failed

    print(f"{total_passed} passed, {total_failed} failed")
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main())
