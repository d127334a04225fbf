import math
import random
import unittest
from fractions import Fraction

from model.fp import F64, FX, X, to64, bits64, float64, FRACTION_BITS


# INDEPENDENT ORACLE

def exact(fmt, x):
    numerator, denominator = fmt.to_fraction(x)
    return Fraction(numerator, denominator)


def round_fraction(fmt, value, zero_sign=0):
    """Round an exact rational the slow way, with Fraction's own half-even round()."""
    if value == 0:
        return fmt.zero(zero_sign)
    sign = 1 if value < 0 else 0
    value = abs(value)
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    while Fraction(2) ** exponent > value:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= value:
        exponent += 1
    significand = round(value / Fraction(2) ** (exponent - FRACTION_BITS))
    if significand == 1 << (FRACTION_BITS + 1):
        significand >>= 1
        exponent += 1
    if exponent < 1 - fmt.bias:
        return fmt.zero(sign)
    if exponent > fmt.bias:
        return fmt.inf(sign)
    return fmt.pack(sign, exponent + fmt.bias, significand - (1 << FRACTION_BITS))


def sqrt_is_correctly_rounded(fmt, a, y):
    """Check y = sqrt(a) by bracketing a between the squares of y's rounding midpoints."""
    value = exact(fmt, a)
    result = exact(fmt, y)
    sign, field, fraction = fmt.fields(y)
    ulp = Fraction(2) ** (field - fmt.bias - FRACTION_BITS)
    below = ulp / 4 if fraction == 0 else ulp / 2
    return (result - below) ** 2 < value < (result + ulp / 2) ** 2


# OPERANDS

def random_operand(fmt, rng, exp_low=None, exp_high=None):
    low = 1 if exp_low is None else exp_low
    high = fmt.exp_all_ones - 1 if exp_high is None else exp_high
    return fmt.pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(FRACTION_BITS))


def any_pattern(fmt, rng):
    """Any bit pattern, with zeros, subnormals, infinities and NaNs made common."""
    choice = rng.random()
    sign = rng.getrandbits(1)
    if choice < 0.05:
        return fmt.zero(sign)
    if choice < 0.10:
        return fmt.pack(sign, 0, rng.getrandbits(FRACTION_BITS) | 1)
    if choice < 0.13:
        return fmt.inf(sign)
    if choice < 0.16:
        return fmt.pack(sign, fmt.exp_all_ones, rng.getrandbits(FRACTION_BITS) | 1)
    return random_operand(fmt, rng)


def is_normal64(x):
    _, field, _ = F64.fields(x)
    return 0 < field < F64.exp_all_ones


class FloatCrossCheck(unittest.TestCase):
    """binary64 normal-range results against the host's IEEE double arithmetic."""

    COUNT = 20000

    def compare(self, name, op, host_op, make_operands, rng):
        compared = 0
        for _ in range(self.COUNT):
            operands = make_operands(rng)
            try:
                expected = bits64(host_op(*[float64(x) for x in operands]))
            except (OverflowError, ZeroDivisionError, ValueError):
                continue
            if not all(is_normal64(x) for x in operands) or not is_normal64(expected):
                continue
            got = op(*operands)
            self.assertEqual(got, expected, "%s %s -> %016x, host %016x" % (
                name, " ".join("%016x" % x for x in operands), got, expected))
            compared += 1
        self.assertGreater(compared, self.COUNT // 4, name)

    def two_wide(self, rng):
        return random_operand(F64, rng, 1023 - 500, 1023 + 500), random_operand(F64, rng, 1023 - 500, 1023 + 500)

    def two_near_one(self, rng):
        return random_operand(F64, rng, 1021, 1025), random_operand(F64, rng, 1021, 1025)

    def two_close(self, rng):
        a = random_operand(F64, rng)
        field = F64.fields(a)[1]
        low, high = max(1, field - 60), min(2046, field + 60)
        return a, random_operand(F64, rng, low, high)

    def test_add(self):
        rng = random.Random(11)
        for make in (self.two_wide, self.two_near_one, self.two_close):
            self.compare("add", F64.add, lambda a, b: a + b, make, rng)

    def test_cancellation(self):
        rng = random.Random(12)

        def nearly_opposite(rng):
            a = random_operand(F64, rng)
            b = (a ^ F64.sign_bit) ^ rng.getrandbits(rng.randint(1, 20))
            return a, b
        self.compare("add", F64.add, lambda a, b: a + b, nearly_opposite, rng)

    def test_mul(self):
        rng = random.Random(13)
        for make in (self.two_wide, self.two_near_one, self.two_close):
            self.compare("mul", F64.mul, lambda a, b: a * b, make, rng)

    def test_div(self):
        rng = random.Random(14)
        for make in (self.two_wide, self.two_near_one, self.two_close):
            self.compare("div", F64.div, lambda a, b: a / b, make, rng)

    def test_sqrt(self):
        rng = random.Random(15)
        positive = lambda rng: (F64.abs(random_operand(F64, rng)),)
        near_one = lambda rng: (F64.abs(random_operand(F64, rng, 1021, 1025)),)
        self.compare("sqrt", F64.sqrt, math.sqrt, positive, rng)
        self.compare("sqrt", F64.sqrt, math.sqrt, near_one, rng)


class RationalCheck(unittest.TestCase):
    """Both formats over the whole range, flush and overflow included, against exact rationals."""

    COUNT = 4000

    def check_binary(self, fmt, op, exact_op, rng, make):
        for _ in range(self.COUNT):
            a, b = make(fmt, rng)
            got = op(a, b)
            if not (fmt.is_finite(a) and fmt.is_finite(b)):
                continue
            reference = exact_op(exact(fmt, a), exact(fmt, b), fmt.fields(a)[0], fmt.fields(b)[0])
            if reference is None:
                continue
            self.assertEqual(got, round_fraction(fmt, *reference),
                             "%s %s -> %s" % (fmt.hex(a), fmt.hex(b), fmt.hex(got)))

    @staticmethod
    def exact_sum(x, y, sign_x, sign_y):
        return x + y, sign_x & sign_y

    @staticmethod
    def exact_product(x, y, sign_x, sign_y):
        return x * y, sign_x ^ sign_y

    @staticmethod
    def exact_quotient(x, y, sign_x, sign_y):
        if y == 0:
            return None
        return x / y, sign_x ^ sign_y

    @staticmethod
    def whole_range(fmt, rng):
        return any_pattern(fmt, rng), any_pattern(fmt, rng)

    @staticmethod
    def near_range_ends(fmt, rng):
        # exponents whose sum or difference lands at either end of the range
        field_a = rng.randint(1, fmt.exp_all_ones - 1)
        target = rng.choice([1, 2, fmt.exp_all_ones - 2, fmt.exp_all_ones - 1])
        field_b = min(max(target - field_a + fmt.bias + rng.randint(-1, 1), 1), fmt.exp_all_ones - 1)
        a = fmt.pack(rng.getrandbits(1), field_a, rng.getrandbits(FRACTION_BITS))
        b = fmt.pack(rng.getrandbits(1), field_b, rng.getrandbits(FRACTION_BITS))
        return a, b

    @staticmethod
    def near_range_ends_div(fmt, rng):
        field_a = rng.randint(1, fmt.exp_all_ones - 1)
        target = rng.choice([1, 2, fmt.exp_all_ones - 2, fmt.exp_all_ones - 1])
        field_b = min(max(field_a - target + fmt.bias + rng.randint(-1, 1), 1), fmt.exp_all_ones - 1)
        a = fmt.pack(rng.getrandbits(1), field_a, rng.getrandbits(FRACTION_BITS))
        b = fmt.pack(rng.getrandbits(1), field_b, rng.getrandbits(FRACTION_BITS))
        return a, b

    @staticmethod
    def small_sums(fmt, rng):
        # operands near the smallest normal, so sums fall below it
        a = fmt.pack(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(FRACTION_BITS))
        b = fmt.pack(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(FRACTION_BITS))
        return a, b

    def test_add(self):
        for fmt in (F64, FX):
            rng = random.Random(fmt.exp_bits * 100 + 1)
            self.check_binary(fmt, fmt.add, self.exact_sum, rng, self.whole_range)
            self.check_binary(fmt, fmt.add, self.exact_sum, rng, self.small_sums)

    def test_mul(self):
        for fmt in (F64, FX):
            rng = random.Random(fmt.exp_bits * 100 + 2)
            self.check_binary(fmt, fmt.mul, self.exact_product, rng, self.whole_range)
            self.check_binary(fmt, fmt.mul, self.exact_product, rng, self.near_range_ends)

    def test_div(self):
        for fmt in (F64, FX):
            rng = random.Random(fmt.exp_bits * 100 + 3)
            self.check_binary(fmt, fmt.div, self.exact_quotient, rng, self.whole_range)
            self.check_binary(fmt, fmt.div, self.exact_quotient, rng, self.near_range_ends_div)

    def test_sqrt(self):
        for fmt in (F64, FX):
            rng = random.Random(fmt.exp_bits * 100 + 4)
            for _ in range(self.COUNT):
                a = fmt.abs(random_operand(fmt, rng))
                y = fmt.sqrt(a)
                self.assertTrue(sqrt_is_correctly_rounded(fmt, a, y), fmt.hex(a))

    def test_le(self):
        for fmt in (F64, FX):
            rng = random.Random(fmt.exp_bits * 100 + 5)
            for _ in range(self.COUNT):
                a, b = any_pattern(fmt, rng), any_pattern(fmt, rng)
                if rng.random() < 0.1:
                    b = a ^ (rng.getrandbits(2))
                if fmt.is_nan(a) or fmt.is_nan(b):
                    self.assertFalse(fmt.le(a, b))
                    continue
                values = []
                for x in (a, b):
                    if fmt.is_inf(x):
                        values.append(Fraction(-1 if fmt.fields(x)[0] else 1) * Fraction(2) ** (fmt.bias + 2))
                    else:
                        values.append(exact(fmt, x))
                self.assertEqual(fmt.le(a, b), values[0] <= values[1], "%s %s" % (fmt.hex(a), fmt.hex(b)))
                self.assertEqual(fmt.lt(a, b), values[0] < values[1], "%s %s" % (fmt.hex(a), fmt.hex(b)))


class SpecialCases(unittest.TestCase):

    def test_invalid_and_infinite(self):
        for fmt in (F64, FX):
            one, inf, nan = fmt.one, fmt.inf(0), fmt.nan
            minus = fmt.neg
            self.assertEqual(fmt.add(inf, minus(inf)), nan)
            self.assertEqual(fmt.add(minus(inf), inf), nan)
            self.assertEqual(fmt.add(inf, inf), inf)
            self.assertEqual(fmt.add(inf, minus(one)), inf)
            self.assertEqual(fmt.mul(fmt.zero(0), inf), nan)
            self.assertEqual(fmt.mul(minus(inf), fmt.zero(1)), nan)
            self.assertEqual(fmt.mul(minus(inf), minus(one)), inf)
            self.assertEqual(fmt.div(fmt.zero(0), fmt.zero(1)), nan)
            self.assertEqual(fmt.div(inf, minus(inf)), nan)
            self.assertEqual(fmt.div(minus(one), fmt.zero(0)), minus(inf))
            self.assertEqual(fmt.div(minus(one), fmt.zero(1)), inf)
            self.assertEqual(fmt.div(one, minus(inf)), fmt.zero(1))
            self.assertEqual(fmt.div(fmt.zero(1), one), fmt.zero(1))
            self.assertEqual(fmt.sqrt(minus(one)), nan)
            self.assertEqual(fmt.sqrt(minus(inf)), nan)
            self.assertEqual(fmt.sqrt(inf), inf)
            self.assertEqual(fmt.sqrt(fmt.zero(1)), fmt.zero(1))
            self.assertEqual(fmt.sqrt(fmt.zero(0)), fmt.zero(0))

    def test_nan_inputs_give_canonical_nan(self):
        for fmt in (F64, FX):
            payloads = [1, 1 << 51, (1 << 52) - 1, 0x123456789]
            for payload in payloads:
                for sign in (0, 1):
                    nan = fmt.pack(sign, fmt.exp_all_ones, payload)
                    self.assertEqual(fmt.add(nan, fmt.one), fmt.nan)
                    self.assertEqual(fmt.add(fmt.inf(1), nan), fmt.nan)
                    self.assertEqual(fmt.mul(fmt.zero(0), nan), fmt.nan)
                    self.assertEqual(fmt.div(nan, fmt.zero(0)), fmt.nan)
                    self.assertEqual(fmt.sqrt(nan), fmt.nan)
                    self.assertFalse(fmt.le(nan, nan))
        self.assertEqual(F64.nan, 0x7FF8000000000000)

    def test_zero_sums(self):
        for fmt in (F64, FX):
            plus, minus = fmt.zero(0), fmt.zero(1)
            self.assertEqual(fmt.add(minus, minus), minus)
            self.assertEqual(fmt.add(plus, minus), plus)
            self.assertEqual(fmt.add(minus, plus), plus)
            self.assertEqual(fmt.add(fmt.one, fmt.neg(fmt.one)), plus)
            self.assertEqual(fmt.add(fmt.neg(fmt.one), fmt.one), plus)
            self.assertEqual(fmt.add(minus, fmt.one), fmt.one)
            self.assertTrue(fmt.le(minus, plus) and fmt.le(plus, minus))
            self.assertFalse(fmt.lt(minus, plus))

    def test_subnormal_inputs_are_zero(self):
        for fmt in (F64, FX):
            tiny = fmt.pack(0, 0, 12345)
            self.assertEqual(fmt.add(tiny, tiny), fmt.zero(0))
            self.assertEqual(fmt.add(fmt.neg(tiny), fmt.neg(tiny)), fmt.zero(1))
            self.assertEqual(fmt.add(tiny, fmt.one), fmt.one)
            self.assertEqual(fmt.mul(tiny, fmt.inf(0)), fmt.nan)
            self.assertEqual(fmt.div(fmt.one, fmt.neg(tiny)), fmt.inf(1))
            self.assertEqual(fmt.sqrt(fmt.neg(tiny)), fmt.zero(1))
            self.assertTrue(fmt.le(tiny, fmt.zero(1)))

    def test_flush_after_rounding(self):
        for fmt in (F64, FX):
            # 1.5 * (2**54 // 3) * 2**-52 is exactly 2 - 2**-53, a tie that rounds up to 2
            a = fmt.pack(0, fmt.bias, 1 << 51)
            b_significand = (1 << 54) // 3
            b = fmt.pack(0, 1, b_significand - (1 << 52))
            self.assertEqual(fmt.mul(a, b), fmt.pack(0, 2, 0))
            b_down = fmt.pack(0, 0 + 1, b_significand - (1 << 52))
            a_down = fmt.pack(1, fmt.bias - 1, 1 << 51)
            self.assertEqual(fmt.mul(a_down, b_down), fmt.smallest_normal(1))
            # one ulp less is no longer a tie and rounds down below the smallest normal
            a_less = fmt.pack(0, fmt.bias - 1, (1 << 51) - 1)
            self.assertEqual(fmt.mul(a_less, b_down), fmt.zero(0))
            # an exact sum below the smallest normal flushes, sign kept
            small = fmt.pack(1, 1, 7)
            self.assertEqual(fmt.add(small, fmt.pack(0, 1, 2)), fmt.zero(1))

    def test_overflow_after_rounding(self):
        for fmt in (F64, FX):
            largest = fmt.largest_finite()
            self.assertEqual(fmt.add(largest, largest), fmt.inf(0))
            half_ulp = fmt.pack(0, fmt.exp_all_ones - 1 - 53, 0)
            self.assertEqual(fmt.add(largest, half_ulp), fmt.inf(0))
            self.assertEqual(fmt.add(largest, fmt.pack(0, fmt.exp_all_ones - 1 - 54, 0)), largest)
            self.assertEqual(fmt.mul(fmt.neg(largest), fmt.two), fmt.inf(1))
            self.assertEqual(fmt.div(largest, fmt.pack(0, fmt.bias - 1, 0)), fmt.inf(0))

    def test_ties_to_even(self):
        for fmt in (F64, FX):
            one = fmt.one
            half_ulp = fmt.pack(0, fmt.bias - 53, 0)
            odd = fmt.pack(0, fmt.bias, 1)
            self.assertEqual(fmt.add(one, half_ulp), one)
            self.assertEqual(fmt.add(odd, half_ulp), fmt.pack(0, fmt.bias, 2))
            self.assertEqual(fmt.add(fmt.neg(odd), fmt.neg(half_ulp)), fmt.pack(1, fmt.bias, 2))


class Identities(unittest.TestCase):

    def short_operand(self, fmt, rng, bits=25):
        fraction = rng.getrandbits(bits) << (FRACTION_BITS - bits)
        return fmt.pack(rng.getrandbits(1), rng.randint(fmt.bias - 300, fmt.bias + 300), fraction)

    def test_sqrt_of_exact_square(self):
        for fmt in (F64, FX):
            rng = random.Random(fmt.exp_bits + 40)
            for _ in range(3000):
                y = self.short_operand(fmt, rng)
                square = fmt.mul(y, y)
                self.assertEqual(exact(fmt, square), exact(fmt, y) ** 2)
                self.assertEqual(fmt.sqrt(square), fmt.abs(y))

    def test_division_undoes_exact_product(self):
        for fmt in (F64, FX):
            rng = random.Random(fmt.exp_bits + 41)
            for _ in range(3000):
                x, y = self.short_operand(fmt, rng), self.short_operand(fmt, rng)
                product = fmt.mul(x, y)
                self.assertEqual(exact(fmt, product), exact(fmt, x) * exact(fmt, y))
                self.assertEqual(fmt.div(product, y), x)
                self.assertEqual(fmt.div(product, x), y)

    def test_simple_quotients_and_roots(self):
        for fmt in (F64, FX):
            rng = random.Random(fmt.exp_bits + 42)
            for _ in range(3000):
                x = random_operand(fmt, rng, fmt.bias - 1000, fmt.bias + 1000)
                sign, field, fraction = fmt.fields(x)
                self.assertEqual(fmt.div(x, x), fmt.one)
                self.assertEqual(fmt.div(x, fmt.one), x)
                self.assertEqual(fmt.div(x, fmt.neg(fmt.two)), fmt.pack(sign ^ 1, field - 1, fraction))
                power = rng.randint(-400, 400)
                self.assertEqual(fmt.sqrt(fmt.pack(0, fmt.bias + 2 * power, 0)), fmt.pack(0, fmt.bias + power, 0))


class Conversions(unittest.TestCase):

    def test_round_trip(self):
        rng = random.Random(50)
        for _ in range(20000):
            a = any_pattern(F64, rng)
            back = to64(X(a))
            self.assertEqual(back, F64.condition(a))
            if not F64.is_nan(a):
                self.assertEqual(exact(FX, X(a)) if F64.is_finite(a) else None,
                                 exact(F64, F64.condition(a)) if F64.is_finite(a) else None)

    def test_narrowing_range(self):
        rng = random.Random(51)
        for _ in range(20000):
            x = any_pattern(FX, rng)
            y = to64(x)
            if FX.is_nan(x):
                self.assertEqual(y, F64.nan)
                continue
            sign = FX.fields(x)[0]
            if FX.is_inf(x):
                self.assertEqual(y, F64.inf(sign))
                continue
            field = FX.fields(x)[1]
            exponent = field - FX.bias
            if field == 0 or exponent < -1022:
                self.assertEqual(y, F64.zero(sign))
            elif exponent > 1023:
                self.assertEqual(y, F64.inf(sign))
            else:
                self.assertEqual(exact(F64, y), exact(FX, x))
        self.assertEqual(X(0x7FF0000000000001), FX.nan)
        self.assertEqual(X(0x8000000000000001), FX.zero(1))


if __name__ == "__main__":
    unittest.main()
