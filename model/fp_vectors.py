import os
import random
import sys

from model.fp import F64, FX, X, FRACTION_BITS, FRACTION_MASK, HIDDEN_ONE

VECTORS = 20000
OPERATIONS = ("add", "mul", "div", "sqrt")
FORMATS = {11: F64, 13: FX}


# OPERAND BUILDING

def value(fmt, sign, significand, exponent):
    """Exact sign * significand * 2**exponent, significand at most 53 bits."""
    assert 0 < significand < 1 << 53
    return fmt.from_parts(sign, significand, exponent)


def parts(fmt, x):
    sign, _, significand, exponent = fmt.unpack(x)
    return sign, significand, exponent


def random_normal(fmt, rng, low=None, high=None):
    low = 1 if low is None else max(1, low)
    high = fmt.exp_all_ones - 1 if high is None else min(fmt.exp_all_ones - 1, high)
    return fmt.pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(FRACTION_BITS))


def near_one(fmt, rng):
    return random_normal(fmt, rng, fmt.bias - 2, fmt.bias + 2)


def random_subnormal(fmt, rng):
    fraction = rng.choice([1, FRACTION_MASK, rng.getrandbits(FRACTION_BITS) | 1])
    return fmt.pack(rng.getrandbits(1), 0, fraction)


def whole_range(fmt, rng):
    """Any pattern, with every class present."""
    roll = rng.random()
    if roll < 0.02:
        return fmt.zero(rng.getrandbits(1))
    if roll < 0.04:
        return random_subnormal(fmt, rng)
    if roll < 0.05:
        return fmt.inf(rng.getrandbits(1))
    if roll < 0.06:
        return fmt.pack(rng.getrandbits(1), fmt.exp_all_ones, rng.getrandbits(FRACTION_BITS) | 1)
    if fmt is FX and roll < 0.40:
        # binary64 values widened, as the rotation unit sees them
        return X(random_normal(F64, rng))
    return random_normal(fmt, rng)


def specials(fmt):
    """Zeros, infinities, NaNs with several payloads, subnormals and range ends."""
    nans = [fmt.nan, fmt.neg(fmt.nan),
            fmt.pack(0, fmt.exp_all_ones, 1),
            fmt.pack(1, fmt.exp_all_ones, FRACTION_MASK),
            fmt.pack(0, fmt.exp_all_ones, 0x5A5A5A5A5A5)]
    subnormals = [fmt.pack(0, 0, 1), fmt.pack(1, 0, FRACTION_MASK), fmt.pack(0, 0, 1 << 51)]
    finite = [fmt.one, fmt.neg(fmt.one), fmt.two, fmt.pack(0, fmt.bias, FRACTION_MASK),
              fmt.smallest_normal(0), fmt.smallest_normal(1), fmt.pack(0, 1, FRACTION_MASK),
              fmt.largest_finite(0), fmt.largest_finite(1), fmt.pack(1, fmt.exp_all_ones - 1, 0)]
    return [fmt.zero(0), fmt.zero(1), fmt.inf(0), fmt.inf(1)] + nans + subnormals + finite


# CLASSIFICATION

def exact_add_rest(fmt, a, b):
    """(dropped bits, half) of the exact sum of two normals, to find ties."""
    sign_a, sig_a, exp_a = parts(fmt, a)
    sign_b, sig_b, exp_b = parts(fmt, b)
    base = min(exp_a, exp_b)
    total = abs((-1) ** sign_a * (sig_a << (exp_a - base)) + (-1) ** sign_b * (sig_b << (exp_b - base)))
    return split(total)


def split(total):
    extra = total.bit_length() - 53
    if extra <= 0:
        return 0, 1
    return total & ((1 << extra) - 1), 1 << (extra - 1)


def is_tie_add(fmt, a, b):
    if fmt.unpack(a)[1] != "normal" or fmt.unpack(b)[1] != "normal":
        return False
    rest, half = exact_add_rest(fmt, a, b)
    return rest == half


# DIRECTED OPERANDS

def add_directed(fmt, rng):
    pairs = []
    every = specials(fmt)
    pairs += [(a, b) for a in every for b in every]
    for _ in range(300):
        special = rng.choice(every)
        other = whole_range(fmt, rng)
        pairs += [(special, other), (other, special)]

    # ties to even: an odd multiple of half an ulp of a
    ties = 0
    while ties < 600:
        a = random_normal(fmt, rng, 60, fmt.exp_all_ones - 60)
        length = rng.randint(1, 53)
        odd = (1 << (length - 1)) | (rng.getrandbits(length) & ((1 << (length - 1)) - 1)) | 1
        b = value(fmt, rng.getrandbits(1), odd, parts(fmt, a)[2] - 1)
        if is_tie_add(fmt, a, b):
            pairs.append((a, b) if rng.random() < 0.5 else (b, a))
            ties += 1

    # massive cancellation
    for _ in range(800):
        a = random_normal(fmt, rng)
        roll = rng.random()
        if roll < 0.4:
            b = fmt.neg(a) ^ rng.getrandbits(rng.randint(1, 30))
        elif roll < 0.7:
            b = fmt.neg(fmt.add(a, fmt.pack(0, max(1, fmt.fields(a)[1] - rng.randint(1, 3)), rng.getrandbits(FRACTION_BITS))))
        else:
            b = fmt.neg(a)
        pairs.append((a, b) if rng.random() < 0.5 else (b, a))

    # exponent differences
    far = [100, 500, 1000, 2000, 2045] + ([4000, 8000, 8189] if fmt is FX else [])
    for difference in list(range(0, 70)) * 8 + far * 10:
        low_field = rng.randint(1, fmt.exp_all_ones - 1 - difference)
        a = fmt.pack(rng.getrandbits(1), low_field + difference, rng.getrandbits(FRACTION_BITS))
        b = fmt.pack(rng.getrandbits(1), low_field, rng.getrandbits(FRACTION_BITS))
        pairs.append((a, b) if rng.random() < 0.5 else (b, a))

    # results that flush or land on the smallest normal
    for _ in range(600):
        a = fmt.pack(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(FRACTION_BITS))
        b = fmt.pack(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(FRACTION_BITS))
        pairs.append((a, b))
    for _ in range(100):
        a = fmt.pack(0, 2, rng.getrandbits(FRACTION_BITS))
        b = fmt.neg(fmt.add(a, fmt.neg(fmt.smallest_normal())))
        pairs.append((a, b))

    # overflow
    for _ in range(400):
        top = fmt.exp_all_ones - 1
        sign = rng.getrandbits(1)
        a = fmt.pack(sign, rng.randint(top - 1, top), rng.getrandbits(FRACTION_BITS))
        b = fmt.pack(sign ^ (rng.random() < 0.2), rng.choice([top, top - 1, rng.randint(top - 60, top)]),
                     rng.getrandbits(FRACTION_BITS))
        pairs.append((a, b))
    for difference in range(50, 56):
        b = fmt.pack(0, fmt.exp_all_ones - 1 - difference, rng.getrandbits(FRACTION_BITS) if difference > 53 else 0)
        pairs.append((fmt.largest_finite(), b))
        pairs.append((fmt.largest_finite(1), fmt.neg(b)))
    return pairs


def mul_directed(fmt, rng):
    pairs = []
    every = specials(fmt)
    pairs += [(a, b) for a in every for b in every]
    for _ in range(300):
        special = rng.choice(every)
        other = whole_range(fmt, rng)
        pairs += [(special, other), (other, special)]

    # ties: two odd 27-bit significands with a 54-bit product drop exactly one set bit
    count = 0
    while count < 600:
        sig_a = rng.getrandbits(27) | (1 << 26) | 1
        sig_b = rng.getrandbits(27) | (1 << 26) | 1
        if (sig_a * sig_b).bit_length() != 54:
            continue
        exp_a = rng.randint(-600, 600)
        exp_b = rng.randint(-600, 600)
        pairs.append((value(fmt, rng.getrandbits(1), sig_a, exp_a), value(fmt, rng.getrandbits(1), sig_b, exp_b)))
        count += 1

    # around the smallest normal and the overflow threshold
    for edge in ("low", "high"):
        found_round_up = 0
        while found_round_up < 300:
            sig_a = rng.getrandbits(52) | HIDDEN_ONE
            sig_b = ((1 << 105) - 1) // sig_a - rng.randint(0, 2)
            if not HIDDEN_ONE <= sig_b < 1 << 53:
                continue
            product = sig_a * sig_b
            if product >= (1 << 105) - (1 << 51):
                found_round_up += 1
            elif rng.random() > 0.15:
                continue
            # the product sits just below 2**105, so place it just below 2**target
            target = (1 - fmt.bias) if edge == "low" else (fmt.bias + 1)
            spread = 200 if fmt is F64 else 2000
            exp_a = target // 2 + rng.randint(-spread, spread) - 52
            exp_b = target - 105 - exp_a
            a = value(fmt, rng.getrandbits(1), sig_a, exp_a)
            b = value(fmt, rng.getrandbits(1), sig_b, exp_b)
            pairs.append((a, b))

    # flush and overflow by a wider margin
    for _ in range(800):
        field_a = rng.randint(1, fmt.exp_all_ones - 1)
        target = rng.choice([-2, -1, 0, 1, 2, fmt.exp_all_ones - 2, fmt.exp_all_ones - 1, fmt.exp_all_ones])
        field_b = min(max(target - field_a + fmt.bias, 1), fmt.exp_all_ones - 1)
        pairs.append((fmt.pack(rng.getrandbits(1), field_a, rng.getrandbits(FRACTION_BITS)),
                      fmt.pack(rng.getrandbits(1), field_b, rng.getrandbits(FRACTION_BITS))))
    return pairs


def div_directed(fmt, rng):
    pairs = []
    every = specials(fmt)
    pairs += [(a, b) for a in every for b in every]
    for _ in range(300):
        special = rng.choice(every)
        other = whole_range(fmt, rng)
        pairs += [(special, other), (other, special)]

    # divide by zero
    for _ in range(200):
        pairs.append((whole_range(fmt, rng), rng.choice([fmt.zero(0), fmt.zero(1), random_subnormal(fmt, rng)])))

    # quotients near both ends of the range
    for _ in range(1200):
        field_a = rng.randint(1, fmt.exp_all_ones - 1)
        target = rng.choice([-1, 0, 1, 2, fmt.exp_all_ones - 2, fmt.exp_all_ones - 1, fmt.exp_all_ones])
        field_b = min(max(field_a - target + fmt.bias, 1), fmt.exp_all_ones - 1)
        sig_a = rng.getrandbits(FRACTION_BITS)
        sig_b = rng.choice([sig_a, rng.getrandbits(FRACTION_BITS), max(sig_a - 1, 0), min(sig_a + 1, FRACTION_MASK)])
        pairs.append((fmt.pack(rng.getrandbits(1), field_a, sig_a), fmt.pack(rng.getrandbits(1), field_b, sig_b)))

    # exact quotients
    for _ in range(400):
        x = value(fmt, rng.getrandbits(1), rng.getrandbits(26) | (1 << 25), rng.randint(-300, 300))
        y = value(fmt, rng.getrandbits(1), rng.getrandbits(26) | (1 << 25), rng.randint(-300, 300))
        pairs.append((fmt.mul(x, y), y))
    return pairs


def sqrt_directed(fmt, rng):
    operands = list(specials(fmt))
    operands += [fmt.neg(x) for x in specials(fmt)]
    for _ in range(600):
        operands.append(fmt.neg(random_normal(fmt, rng)))

    # exact squares
    for _ in range(600):
        root = value(fmt, 0, rng.getrandbits(26) | (1 << 25), rng.randint(-1000, 1000) if fmt is F64 else rng.randint(-4000, 4000))
        operands.append(fmt.mul(root, root))

    # both ends of the range and both exponent parities
    for field in list(range(1, 9)) + list(range(fmt.exp_all_ones - 8, fmt.exp_all_ones)):
        for _ in range(40):
            operands.append(fmt.pack(0, field, rng.choice([0, FRACTION_MASK, rng.getrandbits(FRACTION_BITS)])))
    return [(x,) for x in operands]


DIRECTED = {"add": add_directed, "mul": mul_directed, "div": div_directed, "sqrt": sqrt_directed}


def random_operands(fmt, rng, arity):
    if arity == 1:
        operand = whole_range(fmt, rng) if rng.random() < 0.5 else near_one(fmt, rng)
        return (fmt.abs(operand) if rng.random() < 0.9 else operand),
    roll = rng.random()
    if roll < 0.45:
        return tuple(whole_range(fmt, rng) for _ in range(arity))
    if roll < 0.80:
        return tuple(near_one(fmt, rng) for _ in range(arity))
    # exponents close together
    first = random_normal(fmt, rng)
    field = fmt.fields(first)[1]
    rest = tuple(random_normal(fmt, rng, field - 8, field + 8) for _ in range(arity - 1))
    return (first,) + rest


# FILES

def vectors(operation, exp_bits, seed):
    fmt = FORMATS[exp_bits]
    rng = random.Random(seed)
    compute = getattr(fmt, operation)
    arity = 1 if operation == "sqrt" else 2

    operand_sets = DIRECTED[operation](fmt, rng)
    assert len(operand_sets) <= VECTORS // 2, (operation, exp_bits, len(operand_sets))
    while len(operand_sets) < VECTORS:
        operand_sets.append(random_operands(fmt, rng, arity))

    for operands in operand_sets:
        yield operands + (compute(*operands),)


def write(folder):
    os.makedirs(folder, exist_ok=True)
    seed = 1
    for operation in OPERATIONS:
        for exp_bits in (11, 13):
            fmt = FORMATS[exp_bits]
            words = "A Y" if operation == "sqrt" else "A B Y"
            path = os.path.join(folder, "fp_%s_e%d.hex" % (operation, exp_bits))
            with open(path, "w") as out:
                out.write("// generated by model/fp_vectors.py (seed %d); %d vectors of %s, %d-bit words\n"
                          % (seed, VECTORS, words, fmt.width))
                for vector in vectors(operation, exp_bits, seed):
                    out.write(" ".join(fmt.hex(word) for word in vector) + "\n")
            seed += 1


if __name__ == "__main__":
    write(sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
