"""Write the pairs for the svd_angle unit testbench into tests/cases/angle_pairs.hex.

Every pair comes from two columns of A. The norm inputs are what the lanes deliver
(alpha_k, beta_k and gamma_k of each word), and the expected norms, test, angle and
singular values come from model/svd_model.py and model/fp.py.

File layout, one 64-bit hex word a line after the comment line:
  number of groups
  per group (one job):
    {24'(rotate cycles), 16'(pairs), 8'(mode)}   mode 0 stream, 1 step, 2 random pacing
    tau
    per pair:
      {55'd0, final, 2'd0, 6'(W)}
      alpha_k, beta_k, gamma_k for k = 0 .. W-1
      alpha, beta, gamma
      {62'd0, norm_bad, skip}
      c and s, or sigma of the even and the odd column for a final pair

A skipped pair reports c = 1.0 and s = +0.0.

Usage: python3 tests/angle_vectors.py [output file]
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model.fp import F64, FX, X, to64, add64, mul64, mulX, sqrtX, bits64  # noqa: E402
from model.svd_model import accumulate, angle, norms_bad, skip_pair  # noqa: E402

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases", "angle_pairs.hex")
SEED = 7
STREAM, STEP, RANDOM = 0, 1, 2
ONE_64 = bits64(1.0)
NAN_64 = F64.nan
INF_64 = F64.inf(0)


# COLUMNS

def uniform(rng):
    """Uniform in [-1, 1) on a 2**-53 grid."""
    k = rng.randrange(-(1 << 53), 1 << 53)
    return F64.from_parts(1 if k < 0 else 0, abs(k), -53)


def scaled(rng, exponent):
    """Random sign and significand times 2**exponent."""
    return F64.from_parts(rng.getrandbits(1), rng.randrange(1 << 52, 1 << 53), exponent - 52)


def power(exponent, sign=0):
    return F64.pack(sign, exponent + F64.bias, 0)


def random_column(rng, rows):
    return [uniform(rng) for _ in range(rows)]


# PAIRS

def lane_inputs(column_i, column_j):
    alpha, beta, gamma = [], [], []
    for r in range(0, len(column_i), 2):
        a0, a1 = column_i[r], column_i[r + 1]
        b0, b1 = column_j[r], column_j[r + 1]
        alpha.append(add64(mul64(a0, a0), mul64(a1, a1)))
        beta.append(add64(mul64(b0, b0), mul64(b1, b1)))
        gamma.append(add64(mul64(a0, b0), mul64(a1, b1)))
    return alpha, beta, gamma


def pair_words(column_i, column_j, tau, final):
    alpha_k, beta_k, gamma_k = lane_inputs(column_i, column_j)
    alpha, beta, gamma = accumulate(alpha_k), accumulate(beta_k), accumulate(gamma_k)
    bad = norms_bad(alpha, beta, gamma)
    words = [int(final) << 8 | len(alpha_k)]
    for k in range(len(alpha_k)):
        words += [alpha_k[k], beta_k[k], gamma_k[k]]
    words += [alpha, beta, gamma]
    if final:
        words += [int(bad) << 1, to64(sqrtX(X(alpha))), to64(sqrtX(X(beta)))]
        return words, False
    tau2 = mulX(X(tau), X(tau))
    skip = skip_pair(alpha, beta, gamma, tau2)
    c, s = (ONE_64, F64.zero(0)) if skip else angle(alpha, beta, gamma)
    words += [int(bad) << 1 | int(skip), c, s]
    return words, skip


def group(mode, tau, pairs, rotate_cycles=0):
    """pairs: list of (column_i, column_j, final)."""
    words = [rotate_cycles << 24 | len(pairs) << 8 | mode, tau]
    skips = 0
    for column_i, column_j, final in pairs:
        pair, skip = pair_words(column_i, column_j, tau, final)
        words += pair
        skips += skip
    return words, skips


def job_pairs(rng, rows, count, finals):
    pairs = [(random_column(rng, rows), random_column(rng, rows), False) for _ in range(count)]
    pairs += [(random_column(rng, rows), random_column(rng, rows), True) for _ in range(finals)]
    return pairs


# SPECIAL COLUMNS

def special_pairs(rng, rows):
    zero = [F64.zero(0)] * rows
    minus_zero = [F64.zero(1)] * rows
    unit_i = [F64.zero(0)] * rows
    unit_j = [F64.zero(0)] * rows
    unit_i[0] = ONE_64
    unit_j[1] = ONE_64
    base = random_column(rng, rows)
    with_nan = list(base)
    with_nan[rows // 2] = NAN_64
    with_inf = list(base)
    with_inf[rows - 1] = INF_64
    huge = [scaled(rng, 600) for _ in range(rows)]
    big = [scaled(rng, 266) for _ in range(rows)]
    small = [scaled(rng, -266) for _ in range(rows)]
    tiny = [scaled(rng, -520) for _ in range(rows)]
    mixed_i = [power(300)] + [F64.zero(0)] * (rows - 1)
    mixed_j = [power(-250)] * 2 + [F64.zero(0)] * (rows - 2)
    negated = [F64.neg(x) for x in base]
    return [
        (zero, zero),                       # 0/0 in the angle, skipped
        (minus_zero, zero),
        (unit_i, unit_j),                   # orthogonal, skipped
        (base, base),                       # D = 0
        (base, negated),                    # D = 0, gamma < 0
        (base, [mul64(power(1), x) for x in base]),
        ([mul64(power(1), x) for x in base], base),   # D < 0
        (with_nan, base),
        (base, with_inf),
        (huge, base),                       # alpha overflows
        (big, base),
        (small, base),
        (big, small),
        (tiny, base),                       # alpha flushes
        (mixed_i, mixed_j),
        (base, zero),
        (zero, base),
    ]


def main():
    output = sys.argv[1] if len(sys.argv) > 1 else OUTPUT
    rng = random.Random(SEED)
    groups = []
    counts = {"pairs": 0, "skipped": 0}

    def add(mode, tau, pairs, rotate_cycles=0):
        words, skips = group(mode, tau, pairs, rotate_cycles)
        groups.append(words)
        counts["pairs"] += len(pairs)
        counts["skipped"] += skips

    # Back-to-back passes at every size, then two final pairs.
    for words in range(1, 33):
        add(STREAM, bits64(1e-12), job_pairs(rng, 2 * words, 4, 2))

    # The workload's step order: 64 x 16, eight pairs a step, then the final pass.
    add(STEP, power(-40), job_pairs(rng, 64, 8, 0), rotate_cycles=64 + 16)
    add(STREAM, power(-40), job_pairs(rng, 64, 0, 8))
    for rows, columns in ((2, 4), (10, 6), (22, 8), (24, 32), (40, 12)):
        add(STEP, bits64(1e-12), job_pairs(rng, rows, columns // 2, 0), rotate_cycles=rows + columns)

    # Special values, with tau = 1e-12, tau = 0 and a tau that skips almost everything.
    for rows in (2, 14, 64):
        specials = special_pairs(rng, rows)
        for tau in (bits64(1e-12), F64.zero(0), bits64(0.5)):
            add(STREAM, tau, [(i, j, False) for i, j in specials])
        add(RANDOM, bits64(1e-12), [(i, j, True) for i, j in specials])

    # Random pacing: gaps before pair starts and late takes.
    for _ in range(12):
        words = rng.randint(1, 32)
        add(RANDOM, bits64(1e-12), job_pairs(rng, 2 * words, rng.randint(3, 8), rng.randint(0, 3)))

    with open(output, "w") as handle:
        handle.write("// generated by tests/angle_vectors.py (seed %d): %d groups, %d pairs, %d skipped\n"
                     % (SEED, len(groups), counts["pairs"], counts["skipped"]))
        handle.write("%016x\n" % len(groups))
        for words in groups:
            for word in words:
                handle.write("%016x\n" % word)
    print("%d groups, %d pairs (%d skipped) written to %s"
          % (len(groups), counts["pairs"], counts["skipped"], output))


if __name__ == "__main__":
    main()
