from dataclasses import dataclass, field

from model.fp import (F64, FX, X, to64, add64, mul64, addX, mulX, divX, sqrtX, leX, ltX,
                      negX, absX, neg64)

SLOTS = 6
WORD_MASK = (1 << 64) - 1


# WORDS (row 2k in bits 63:0, row 2k+1 in bits 127:64)

def split_word(word):
    return word & WORD_MASK, (word >> 64) & WORD_MASK


def join_word(x0, x1):
    return (x1 << 64) | x0


def column_words(column):
    return [join_word(column[r], column[r + 1]) for r in range(0, len(column), 2)]


def load_beats(columns):
    """Beats of a load, column by column, from columns of binary64 elements."""
    return [word for column in columns for word in column_words(column)]


# TOURNAMENT

def circle(n):
    ascending = [p for p in range(1, n) if p % 4 in (1, 2)]
    descending = [p for p in range(n - 1, 0, -1) if p % 4 in (3, 0)]
    return ascending + descending


def advance(order, ring):
    """Move every column on the circle one place backward; order[position] = column."""
    moved = list(order)
    for t in range(len(ring)):
        moved[ring[t - 1]] = order[ring[t]]
    return moved


def step_pairs(order):
    return [(order[2 * p], order[2 * p + 1]) for p in range(len(order) // 2)]


# SETTINGS

def settings_valid(m, n, tau, limit):
    """The engine refuses a start with any setting outside these."""
    tau_ok = F64.is_finite(tau) and F64.fields(tau)[0] == 0
    return m % 2 == 0 and 2 <= m <= 64 and n % 2 == 0 and 2 <= n <= 32 and 1 <= limit <= 255 and tau_ok


# NORM PASS

def accumulate(inputs):
    slots = [None] * SLOTS
    for k, value in enumerate(inputs):
        slot = k % SLOTS
        slots[slot] = value if slots[slot] is None else add64(slots[slot], value)
    s = [F64.zero(0) if value is None else value for value in slots]
    return add64(add64(add64(s[0], s[1]), add64(s[2], s[3])), add64(s[4], s[5]))


def norm_pass(column_i, column_j):
    alpha, beta, gamma = [], [], []
    for r in range(0, len(column_i), 2):
        a0, a1 = column_i[r], column_i[r + 1]
        b0, b1 = column_j[r], column_j[r + 1]
        alpha.append(add64(mul64(a0, a0), mul64(a1, a1)))
        beta.append(add64(mul64(b0, b0), mul64(b1, b1)))
        gamma.append(add64(mul64(a0, b0), mul64(a1, b1)))
    return accumulate(alpha), accumulate(beta), accumulate(gamma)


def norms_bad(*norms):
    return any(not F64.is_finite(x) for x in norms)


# CONVERGENCE TEST AND ANGLE

def skip_pair(alpha, beta, gamma, tau2):
    A, B, G = X(alpha), X(beta), X(gamma)
    return leX(mulX(G, G), mulX(tau2, mulX(A, B)))


def angle(alpha, beta, gamma):
    """Return (c, s) in binary64 for a pair that is rotated."""
    A, B, G = X(alpha), X(beta), X(gamma)
    D = addX(B, negX(A))
    Gd = mulX(G, FX.two)
    R = sqrtX(addX(mulX(D, D), mulX(Gd, Gd)))
    U = addX(absX(D), R)
    H = sqrtX(addX(mulX(U, U), mulX(Gd, Gd)))
    C = divX(U, H)
    S = divX(Gd, H)
    if ltX(D, FX.zero(0)) and not FX.is_nan(S):
        S = negX(S)
    return to64(C), to64(S)


def rotate(column_i, column_j, c, s):
    minus_s = neg64(s)
    new_i = [add64(mul64(c, x), mul64(minus_s, y)) for x, y in zip(column_i, column_j)]
    new_j = [add64(mul64(s, x), mul64(c, y)) for x, y in zip(column_i, column_j)]
    return new_i, new_j


# JOB

@dataclass
class Result:
    a: list                       # final columns of A
    v: list                       # final columns of V
    sigma: list                   # singular value of each column
    converged: bool
    sweeps: int
    load_error: bool
    norm_error: bool
    nonfinite_input: bool                           # a taken beat held an infinity or a NaN
    rotations: list = field(default_factory=list)   # rotated pairs in each sweep

    def unload_words(self):
        words = [word for column in self.a for word in column_words(column)]
        words += [word for column in self.v for word in column_words(column)]
        words += column_words(self.sigma)
        return words

    def status(self):
        return (int(self.converged) | int(self.load_error) << 1 | int(self.norm_error) << 2
                | int(self.nonfinite_input) << 3 | self.sweeps << 8)


def run(m, n, tau, limit, beats, last=None):
    """Run one job from the raw load beats; last holds load_last per beat (default: correct)."""
    if not settings_valid(m, n, tau, limit):
        raise ValueError("start refused: m=%d n=%d tau=%016x limit=%d" % (m, n, tau, limit))
    words_per_column = m // 2
    total_beats = n * words_per_column
    assert len(beats) == total_beats
    if last is None:
        last = [beat == total_beats - 1 for beat in range(total_beats)]
    load_error = any(bool(flag) != (beat == total_beats - 1) for beat, flag in enumerate(last))
    # Judged on the raw elements, before conditioning, over every beat taken.
    nonfinite_input = any(not F64.is_finite(x) for beat in beats for x in split_word(beat))

    # load with conditioning, V to identity
    a = []
    for j in range(n):
        column = []
        for word in beats[j * words_per_column:(j + 1) * words_per_column]:
            x0, x1 = split_word(word)
            column += [F64.condition(x0), F64.condition(x1)]
        a.append(column)
    v = [[F64.one if row == j else F64.zero(0) for row in range(n)] for j in range(n)]

    tau2 = mulX(X(tau), X(tau))
    ring = circle(n)
    norm_error = False
    rotations = []

    # sweeps
    while True:
        order = list(range(n))
        rotated = 0
        for _ in range(n - 1):
            for i, j in step_pairs(order):
                alpha, beta, gamma = norm_pass(a[i], a[j])
                norm_error |= norms_bad(alpha, beta, gamma)
                if skip_pair(alpha, beta, gamma, tau2):
                    continue
                c, s = angle(alpha, beta, gamma)
                a[i], a[j] = rotate(a[i], a[j], c, s)
                v[i], v[j] = rotate(v[i], v[j], c, s)
                rotated += 1
            order = advance(order, ring)
        assert order == list(range(n))
        rotations.append(rotated)
        if rotated == 0 or len(rotations) == limit:
            break

    # final pass
    sigma = [None] * n
    for p in range(n // 2):
        alpha, beta, gamma = norm_pass(a[2 * p], a[2 * p + 1])
        norm_error |= norms_bad(alpha, beta, gamma)
        sigma[2 * p] = to64(sqrtX(X(alpha)))
        sigma[2 * p + 1] = to64(sqrtX(X(beta)))

    return Result(a=a, v=v, sigma=sigma, converged=rotations[-1] == 0, sweeps=len(rotations),
                  load_error=load_error, norm_error=norm_error, nonfinite_input=nonfinite_input,
                  rotations=rotations)
