"""Write extra multiply and add vectors aimed at the datapaths of rtl/fp_mul.sv and rtl/fp_add.sv.

Multiply operands stress the radix-4 digits (runs of ones, alternating bits,
single bits), the carry from the low into the high half of the product and
the round carry into the exponent. Add operands put the sticky boundary of
the alignment at every shift distance, produce every leading-zero count in a
cancellation and make rounding carry into the exponent. Random operands fill
each file. Expected results come from model/fp.py, and the files have the
layout of model/fp_vectors.py.

Usage: python3 tests/fp_unit_vectors.py [output folder, default tests/cases]
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model.fp import F64, FX, FRACTION_BITS, FRACTION_MASK, HIDDEN_ONE  # noqa: E402

VECTORS = 20000
FORMATS = {11: F64, 13: FX}
SEEDS = {("mul", 11): 101, ("mul", 13): 102, ("add", 11): 103, ("add", 13): 104}


def random_normal(fmt, rng, low=1, high=None):
    high = fmt.exp_all_ones - 1 if high is None else high
    low, high = max(1, low), min(fmt.exp_all_ones - 1, high)
    return fmt.pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(FRACTION_BITS))


def specials(fmt, rng):
    """Zeros of both signs, infinities, NaNs and subnormals against normals, so every file has each class."""
    values = [fmt.zero(0), fmt.zero(1), fmt.inf(0), fmt.inf(1), fmt.nan, fmt.pack(1, fmt.exp_all_ones, 1),
              fmt.pack(0, 0, 1), fmt.pack(1, 0, FRACTION_MASK)]
    pairs = []
    for value in values:
        for _ in range(4):
            other = random_normal(fmt, rng)
            pairs += [(value, other), (other, value), (value, rng.choice(values))]
    return pairs


def pattern_fractions():
    """Fractions whose bits make every radix-4 digit, in runs and alone."""
    fractions = {0, FRACTION_MASK, 0x5555555555555, 0xAAAAAAAAAAAAA, 0x3333333333333, 0xCCCCCCCCCCCCC,
                 0x0F0F0F0F0F0F0, 0xF0F0F0F0F0F0F, 0x7FFFFFFFFFFFE, 0x8000000000001}
    for bit in range(FRACTION_BITS):
        fractions.add(1 << bit)
        fractions.add(FRACTION_MASK ^ (1 << bit))
        fractions.add((1 << bit) - 1)
        fractions.add(FRACTION_MASK & ~((1 << bit) - 1))
    return sorted(fractions)


# MULTIPLY

def mul_directed(fmt, rng):
    pairs = specials(fmt, rng)
    fractions = pattern_fractions()

    # every digit pattern against a few multiplicands, both ways round
    for fraction in fractions:
        for other in (0, FRACTION_MASK, 0x5555555555555, rng.getrandbits(FRACTION_BITS)):
            a = fmt.pack(rng.getrandbits(1), fmt.bias + rng.randint(-20, 20), fraction)
            b = fmt.pack(rng.getrandbits(1), fmt.bias + rng.randint(-20, 20), other)
            pairs += [(a, b), (b, a)]

    # pattern pairs
    for _ in range(2000):
        a = fmt.pack(rng.getrandbits(1), rng.randint(fmt.bias - 100, fmt.bias + 100), rng.choice(fractions))
        b = fmt.pack(rng.getrandbits(1), rng.randint(fmt.bias - 100, fmt.bias + 100), rng.choice(fractions))
        pairs.append((a, b))

    # products just below a power of two, which round up into the exponent
    count = 0
    while count < 800:
        sig_a = rng.getrandbits(FRACTION_BITS) | HIDDEN_ONE
        target = (1 << 106) if rng.random() < 0.5 else (1 << 105)
        sig_b = (target - 1) // sig_a - rng.randint(0, 1)
        if not HIDDEN_ONE <= sig_b < 1 << 53:
            continue
        field_a = rng.randint(fmt.bias - 200, fmt.bias + 200)
        field_b = rng.randint(fmt.bias - 200, fmt.bias + 200)
        pairs.append((fmt.pack(rng.getrandbits(1), field_a, sig_a & FRACTION_MASK),
                      fmt.pack(rng.getrandbits(1), field_b, sig_b & FRACTION_MASK)))
        count += 1

    # exponent sums at the ends of the range, from either side of the bias
    for _ in range(1000):
        field_a = rng.randint(1, fmt.exp_all_ones - 1)
        total = rng.choice([fmt.bias - 1, fmt.bias, fmt.bias + 1,
                            fmt.exp_all_ones + fmt.bias - 2, fmt.exp_all_ones + fmt.bias - 1])
        field_b = total - field_a
        if 1 <= field_b < fmt.exp_all_ones:
            pairs.append((fmt.pack(rng.getrandbits(1), field_a, rng.choice([FRACTION_MASK, rng.getrandbits(FRACTION_BITS)])),
                          fmt.pack(rng.getrandbits(1), field_b, rng.choice([FRACTION_MASK, rng.getrandbits(FRACTION_BITS)]))))
    return pairs


# ADD

def add_directed(fmt, rng):
    pairs = specials(fmt, rng)

    # the sticky boundary at every alignment distance: the smaller operand
    # has tz trailing zeros in its significand, shifted out from distance tz + 4 on
    for distance in range(0, 64):
        for trailing in range(max(0, distance - 6), min(52, distance + 1) + 1):
            for _ in range(2):
                field = rng.randint(distance + 1, fmt.exp_all_ones - 1)
                large = fmt.pack(rng.getrandbits(1), field, rng.getrandbits(FRACTION_BITS))
                upper = rng.getrandbits(FRACTION_BITS) & ~((2 << trailing) - 1)
                fraction = (upper | 1 << trailing) & FRACTION_MASK
                small = fmt.pack(rng.getrandbits(1), field - distance, fraction)
                pairs.append((large, small) if rng.random() < 0.5 else (small, large))

    # every leading-zero count: operands one bit apart, of opposite signs
    for bit in range(FRACTION_BITS):
        for _ in range(12):
            field = rng.randint(60, fmt.exp_all_ones - 1)
            fraction = rng.getrandbits(FRACTION_BITS)
            sign = rng.getrandbits(1)
            a = fmt.pack(sign, field, fraction)
            b = fmt.pack(sign ^ 1, field, fraction ^ 1 << bit)
            pairs.append((a, b))

    # sums whose rounding carries into the exponent, up to overflow, and
    # differences that fall below the smallest normal
    for _ in range(1500):
        field = rng.choice([rng.randint(1, fmt.exp_all_ones - 1), fmt.exp_all_ones - 1])
        a = fmt.pack(0, field, FRACTION_MASK - rng.randint(0, 3))
        b = fmt.pack(0, max(1, field - rng.randint(50, 56)), rng.getrandbits(FRACTION_BITS))
        sign = rng.getrandbits(1)
        if sign:
            a, b = fmt.neg(a), fmt.neg(b)
        pairs.append((a, b))

    for _ in range(300):
        field = rng.randint(1, 3)
        fraction = rng.getrandbits(FRACTION_BITS)
        a = fmt.pack(0, field, fraction)
        b = fmt.pack(1, field, fraction ^ rng.getrandbits(rng.randint(1, 52)))
        pairs.append((a, b))

    # pattern fractions at small distances, added and subtracted
    fractions = pattern_fractions()
    for _ in range(2000):
        field = rng.randint(4, fmt.exp_all_ones - 2)
        a = fmt.pack(rng.getrandbits(1), field, rng.choice(fractions))
        b = fmt.pack(rng.getrandbits(1), field - rng.randint(0, 3), rng.choice(fractions))
        pairs.append((a, b))
    return pairs


def random_pair(operation, fmt, rng):
    if operation == "add" and rng.random() < 0.5:
        a = random_normal(fmt, rng)
        field = fmt.fields(a)[1]
        return a, random_normal(fmt, rng, field - 60, field + 60)
    if rng.random() < 0.5:
        return random_normal(fmt, rng, fmt.bias - 300, fmt.bias + 300), random_normal(fmt, rng, fmt.bias - 300, fmt.bias + 300)
    return random_normal(fmt, rng), random_normal(fmt, rng)


def vectors(operation, exp_bits):
    fmt = FORMATS[exp_bits]
    rng = random.Random(SEEDS[(operation, exp_bits)])
    pairs = (mul_directed if operation == "mul" else add_directed)(fmt, rng)
    assert len(pairs) <= VECTORS, (operation, exp_bits, len(pairs))
    while len(pairs) < VECTORS:
        pairs.append(random_pair(operation, fmt, rng))
    compute = getattr(fmt, operation)
    for a, b in pairs:
        yield a, b, compute(a, b)


def write(folder):
    os.makedirs(folder, exist_ok=True)
    for (operation, exp_bits), seed in sorted(SEEDS.items()):
        fmt = FORMATS[exp_bits]
        path = os.path.join(folder, "fp_%s_extra_e%d.hex" % (operation, exp_bits))
        with open(path, "w") as out:
            out.write("// generated by tests/fp_unit_vectors.py (seed %d); %d vectors of A B Y, %d-bit words\n"
                      % (seed, VECTORS, fmt.width))
            for vector in vectors(operation, exp_bits):
                out.write(" ".join(fmt.hex(word) for word in vector) + "\n")


if __name__ == "__main__":
    write(sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases"))
