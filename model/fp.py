import math
import struct

FRACTION_BITS = 52
FRACTION_MASK = (1 << FRACTION_BITS) - 1
HIDDEN_ONE = 1 << FRACTION_BITS
SIGNIFICAND_BITS = FRACTION_BITS + 1

ZERO, NORMAL, INF, NAN = "zero", "normal", "inf", "nan"


class Format:
    """A floating-point format with 52 fraction bits and exp_bits exponent bits.

    Values are handled as integer bit patterns. Subnormal inputs count as zero,
    results below the smallest normal flush to zero and every NaN is canonical.
    """

    def __init__(self, exp_bits):
        self.exp_bits = exp_bits
        self.bias = (1 << (exp_bits - 1)) - 1
        self.exp_all_ones = (1 << exp_bits) - 1
        self.width = 1 + exp_bits + FRACTION_BITS
        self.hex_digits = (self.width + 3) // 4
        self.sign_bit = 1 << (self.width - 1)
        self.mask = (1 << self.width) - 1
        self.nan = (self.exp_all_ones << FRACTION_BITS) | (1 << (FRACTION_BITS - 1))
        self.one = self.bias << FRACTION_BITS
        self.two = (self.bias + 1) << FRACTION_BITS

    # BIT PATTERNS

    def pack(self, sign, exp_field, fraction):
        assert 0 <= exp_field <= self.exp_all_ones and 0 <= fraction <= FRACTION_MASK
        return (sign << (self.width - 1)) | (exp_field << FRACTION_BITS) | fraction

    def fields(self, x):
        return (x >> (self.width - 1)) & 1, (x >> FRACTION_BITS) & self.exp_all_ones, x & FRACTION_MASK

    def zero(self, sign):
        return self.pack(sign, 0, 0)

    def inf(self, sign):
        return self.pack(sign, self.exp_all_ones, 0)

    def smallest_normal(self, sign=0):
        return self.pack(sign, 1, 0)

    def largest_finite(self, sign=0):
        return self.pack(sign, self.exp_all_ones - 1, FRACTION_MASK)

    def is_nan(self, x):
        _, field, fraction = self.fields(x)
        return field == self.exp_all_ones and fraction != 0

    def is_inf(self, x):
        _, field, fraction = self.fields(x)
        return field == self.exp_all_ones and fraction == 0

    def is_subnormal(self, x):
        _, field, fraction = self.fields(x)
        return field == 0 and fraction != 0

    def is_finite(self, x):
        return self.fields(x)[1] != self.exp_all_ones

    def neg(self, x):
        return x ^ self.sign_bit

    def abs(self, x):
        return x & ~self.sign_bit & self.mask

    def unpack(self, x):
        """Return (sign, kind, significand, exponent) with value = significand * 2**exponent."""
        sign, field, fraction = self.fields(x)
        if field == self.exp_all_ones:
            return sign, (NAN if fraction else INF), 0, 0
        if field == 0:
            return sign, ZERO, 0, 0
        return sign, NORMAL, fraction | HIDDEN_ONE, field - self.bias - FRACTION_BITS

    def condition(self, x):
        """Input conditioning: subnormal to signed zero, any NaN to the canonical NaN."""
        sign, kind, _, _ = self.unpack(x)
        if kind == NAN:
            return self.nan
        if kind == ZERO:
            return self.zero(sign)
        return x

    # ROUNDING

    def round_pack(self, sign, significand, exponent, sticky=False):
        """Round significand * 2**exponent once to nearest even, then apply the range rules.

        sticky marks a nonzero remainder below the last bit of significand. It is only
        allowed when significand carries at least two bits beyond the 53 that are kept.
        """
        if significand == 0:
            assert not sticky
            return self.zero(sign)

        extra = significand.bit_length() - SIGNIFICAND_BITS
        if extra > 0:
            kept = significand >> extra
            rest = significand & ((1 << extra) - 1)
            half = 1 << (extra - 1)
            if rest > half or (rest == half and (sticky or kept & 1)):
                kept += 1
        else:
            assert not sticky
            kept = significand << -extra
        exponent += extra
        if kept >> SIGNIFICAND_BITS:
            kept >>= 1
            exponent += 1

        # range rules, on the rounded value
        top = exponent + FRACTION_BITS
        if top < 1 - self.bias:
            return self.zero(sign)
        if top > self.bias:
            return self.inf(sign)
        return self.pack(sign, top + self.bias, kept & FRACTION_MASK)

    # ARITHMETIC

    def add(self, a, b):
        sign_a, kind_a, sig_a, exp_a = self.unpack(a)
        sign_b, kind_b, sig_b, exp_b = self.unpack(b)

        if kind_a == NAN or kind_b == NAN:
            return self.nan
        if kind_a == INF and kind_b == INF:
            return self.inf(sign_a) if sign_a == sign_b else self.nan
        if kind_a == INF:
            return self.inf(sign_a)
        if kind_b == INF:
            return self.inf(sign_b)
        if kind_a == ZERO and kind_b == ZERO:
            return self.zero(sign_a & sign_b)
        if kind_a == ZERO:
            return self.round_pack(sign_b, sig_b, exp_b)
        if kind_b == ZERO:
            return self.round_pack(sign_a, sig_a, exp_a)

        # exact sum on the finer of the two grids
        base = min(exp_a, exp_b)
        term_a = sig_a << (exp_a - base)
        term_b = sig_b << (exp_b - base)
        total = (-term_a if sign_a else term_a) + (-term_b if sign_b else term_b)
        if total == 0:
            return self.zero(0)
        return self.round_pack(1 if total < 0 else 0, abs(total), base)

    def mul(self, a, b):
        sign_a, kind_a, sig_a, exp_a = self.unpack(a)
        sign_b, kind_b, sig_b, exp_b = self.unpack(b)
        sign = sign_a ^ sign_b

        if kind_a == NAN or kind_b == NAN:
            return self.nan
        if (kind_a == INF and kind_b == ZERO) or (kind_a == ZERO and kind_b == INF):
            return self.nan
        if kind_a == INF or kind_b == INF:
            return self.inf(sign)
        if kind_a == ZERO or kind_b == ZERO:
            return self.zero(sign)
        return self.round_pack(sign, sig_a * sig_b, exp_a + exp_b)

    def div(self, a, b):
        sign_a, kind_a, sig_a, exp_a = self.unpack(a)
        sign_b, kind_b, sig_b, exp_b = self.unpack(b)
        sign = sign_a ^ sign_b

        if kind_a == NAN or kind_b == NAN:
            return self.nan
        if kind_a == kind_b and kind_a in (ZERO, INF):
            return self.nan
        if kind_a == INF or kind_b == ZERO:
            return self.inf(sign)
        if kind_a == ZERO or kind_b == INF:
            return self.zero(sign)

        # 56 extra bits give a quotient of at least 56 bits, so guard and sticky are exact
        shift = 56
        quotient, remainder = divmod(sig_a << shift, sig_b)
        return self.round_pack(sign, quotient, exp_a - exp_b - shift, sticky=remainder != 0)

    def sqrt(self, a):
        sign, kind, sig, exp = self.unpack(a)

        if kind == NAN:
            return self.nan
        if kind == ZERO:
            return self.zero(sign)
        if sign:
            return self.nan
        if kind == INF:
            return self.inf(0)

        if exp & 1:
            sig <<= 1
            exp -= 1
        shift = 60
        radicand = sig << shift
        root = math.isqrt(radicand)
        return self.round_pack(0, root, (exp - shift) // 2, sticky=root * root != radicand)

    # COMPARISON

    def order_key(self, x):
        """Integer that orders non-NaN values as numbers do, with -0 equal to +0."""
        sign, kind, _, _ = self.unpack(x)
        if kind == ZERO:
            return 0
        magnitude = self.abs(x)
        return -magnitude if sign else magnitude

    def le(self, a, b):
        if self.is_nan(a) or self.is_nan(b):
            return False
        return self.order_key(a) <= self.order_key(b)

    def lt(self, a, b):
        if self.is_nan(a) or self.is_nan(b):
            return False
        return self.order_key(a) < self.order_key(b)

    # HELPERS

    def from_parts(self, sign, integer, exponent):
        """Round sign * integer * 2**exponent to this format."""
        return self.round_pack(sign, integer, exponent)

    def to_fraction(self, x):
        """Exact value as (numerator, denominator) for finite x, else None."""
        sign, kind, sig, exp = self.unpack(x)
        if kind in (NAN, INF):
            return None
        numerator = -sig if sign else sig
        if exp >= 0:
            return numerator << exp, 1
        return numerator, 1 << -exp

    def hex(self, x):
        return format(x, "0%dx" % self.hex_digits)

    def describe(self, x):
        sign, field, fraction = self.fields(x)
        sign_char = "-" if sign else "+"
        if field == self.exp_all_ones:
            return sign_char + ("nan" if fraction else "inf")
        if field == 0:
            return sign_char + ("0" if fraction == 0 else "subnormal")
        return "%s1.%013x*2^%d" % (sign_char, fraction, field - self.bias)


F64 = Format(11)
FX = Format(13)


# CONVERSIONS

def X(a):
    """binary64 to the extended format, exact."""
    sign, kind, sig, exp = F64.unpack(a)
    if kind == NAN:
        return FX.nan
    if kind == INF:
        return FX.inf(sign)
    if kind == ZERO:
        return FX.zero(sign)
    return FX.round_pack(sign, sig, exp)


def to64(x):
    """Extended format to binary64: the fraction is kept and the binary64 range rules apply."""
    sign, kind, sig, exp = FX.unpack(x)
    if kind == NAN:
        return F64.nan
    if kind == INF:
        return F64.inf(sign)
    if kind == ZERO:
        return F64.zero(sign)
    return F64.round_pack(sign, sig, exp)


def bits64(value):
    """Bit pattern of a Python float (building test data only)."""
    return struct.unpack("<Q", struct.pack("<d", value))[0]


def float64(bits):
    """Python float of a binary64 bit pattern (inspection only)."""
    return struct.unpack("<d", struct.pack("<Q", bits))[0]


# SHORT NAMES

add64, mul64, div64, sqrt64, le64 = F64.add, F64.mul, F64.div, F64.sqrt, F64.le
addX, mulX, divX, sqrtX, leX, ltX = FX.add, FX.mul, FX.div, FX.sqrt, FX.le, FX.lt
neg64, abs64 = F64.neg, F64.abs
negX, absX = FX.neg, FX.abs
NAN64 = F64.nan
