import random
import unittest

import numpy

from model.fp import F64, bits64, float64
from model.svd_model import run, load_beats, settings_valid

TAU = bits64(1e-15)


def uniform(rng):
    """Uniform in [-1, 1) on a 2**-53 grid, built from integers."""
    k = rng.randrange(-(1 << 53), 1 << 53)
    return F64.from_parts(1 if k < 0 else 0, abs(k), -53)


def random_columns(rng, m, n):
    return [[uniform(rng) for _ in range(m)] for _ in range(n)]


def to_array(columns):
    return numpy.array([[float64(x) for x in column] for column in columns]).T


class AgainstNumpy(unittest.TestCase):
    """The algorithm, not the bits: singular values and factors after enough sweeps."""

    def test_random_matrices(self):
        rng = random.Random(7)
        for m, n in ((8, 4), (16, 8), (32, 16), (64, 16), (12, 12)):
            columns = random_columns(rng, m, n)
            result = run(m, n, TAU, 30, load_beats(columns))
            self.assertTrue(result.converged, (m, n, result.rotations))
            self.assertFalse(result.load_error or result.norm_error)

            original = to_array(columns)
            expected = numpy.linalg.svd(original, compute_uv=False)
            sigma = numpy.array(sorted((float64(x) for x in result.sigma), reverse=True))
            numpy.testing.assert_allclose(sigma, expected[:n], rtol=1e-12, atol=0)

            # A V = U S, V orthogonal, columns of U S orthogonal
            a = to_array(result.a)
            v = to_array(result.v)
            numpy.testing.assert_allclose(original @ v, a, rtol=0, atol=1e-13)
            numpy.testing.assert_allclose(v.T @ v, numpy.eye(n), rtol=0, atol=1e-13)
            gram = a.T @ a
            off = gram - numpy.diag(numpy.diag(gram))
            self.assertLess(numpy.abs(off).max(), 1e-13 * numpy.abs(gram).max())
            numpy.testing.assert_allclose(numpy.linalg.norm(a, axis=0), [float64(x) for x in result.sigma],
                                          rtol=1e-14)


class JobBehaviour(unittest.TestCase):

    def test_load_conditioning(self):
        columns = [[0] * 4 for _ in range(4)]
        columns[1][2] = 0x8000000000000123
        result = run(4, 4, TAU, 1, load_beats(columns))
        self.assertEqual(result.a[1][2], F64.zero(1))
        self.assertEqual(result.rotations, [0])
        self.assertFalse(result.norm_error)

        columns[3][0] = 0x7FF0000000000001
        result = run(4, 4, TAU, 1, load_beats(columns))
        self.assertTrue(result.norm_error)
        self.assertEqual(result.a[3][0], F64.nan)
        self.assertTrue(all(x == F64.nan for column in result.a for x in column))

    def test_orthogonal_columns_skip_every_pair(self):
        rng = random.Random(8)
        columns = [[0] * 8 for _ in range(4)]
        for j in range(4):
            columns[j][2 * j] = uniform(rng)
            columns[j][2 * j + 1] = uniform(rng)
        result = run(8, 4, TAU, 5, load_beats(columns))
        self.assertEqual(result.rotations, [0])
        self.assertTrue(result.converged)
        self.assertEqual(result.a, columns)
        self.assertEqual(result.v, [[F64.one if r == j else 0 for r in range(4)] for j in range(4)])

    def test_limit_and_status(self):
        rng = random.Random(9)
        columns = random_columns(rng, 16, 8)
        result = run(16, 8, TAU, 2, load_beats(columns))
        self.assertEqual(result.sweeps, 2)
        self.assertFalse(result.converged)
        self.assertEqual(result.status(), 2 << 8)
        last = [False] * 64
        last[62] = True
        early = run(16, 8, TAU, 2, load_beats(columns), last)
        self.assertTrue(early.load_error)
        self.assertEqual(early.status(), 2 << 8 | 2)
        self.assertEqual(early.unload_words(), result.unload_words())

    def test_unload_layout(self):
        rng = random.Random(10)
        columns = random_columns(rng, 6, 4)
        result = run(6, 4, TAU, 1, load_beats(columns))
        words = result.unload_words()
        self.assertEqual(len(words), 4 * 3 + 4 * 2 + 2)
        self.assertEqual(words[4], result.a[1][2] | result.a[1][3] << 64)
        self.assertEqual(words[12 + 3], result.v[1][2] | result.v[1][3] << 64)
        self.assertEqual(words[-1], result.sigma[2] | result.sigma[3] << 64)

    def test_refused_settings(self):
        self.assertTrue(settings_valid(64, 32, 0, 255))
        self.assertFalse(settings_valid(64, 32, F64.zero(1), 1))
        self.assertFalse(settings_valid(64, 32, F64.inf(0), 1))
        self.assertFalse(settings_valid(64, 32, F64.nan, 1))
        self.assertFalse(settings_valid(66, 32, TAU, 1))
        self.assertFalse(settings_valid(64, 3, TAU, 1))
        self.assertFalse(settings_valid(64, 32, TAU, 0))
        with self.assertRaises(ValueError):
            run(4, 4, bits64(-1.0), 1, [0] * 8)


class NonfiniteInput(unittest.TestCase):

    KINDS = {
        "+inf": 0x7FF0000000000000,
        "-inf": 0xFFF0000000000000,
        "+quiet NaN": 0x7FF8000000000000,
        "-quiet NaN": 0xFFFC000000000123,
        "+signalling NaN": 0x7FF0000000000001,
        "-signalling NaN": 0xFFF7FFFFFFFFFFFF,
    }
    FINITE = {
        "+0": 0x0000000000000000,
        "-0": 0x8000000000000000,
        "smallest subnormal": 0x0000000000000001,
        "largest subnormal": 0x800FFFFFFFFFFFFF,
        "largest finite": 0x7FEFFFFFFFFFFFFF,
        "-largest finite": 0xFFEFFFFFFFFFFFFF,
        "exponent 0x7FE": 0x7FE0000000000000,
    }

    def job(self, value, column, row, last=None):
        rng = random.Random(11)
        columns = random_columns(rng, 4, 4)
        columns[column][row] = value
        return run(4, 4, TAU, 1, load_beats(columns), last)

    def test_every_kind_in_every_place(self):
        for name, value in self.KINDS.items():
            for column in range(4):
                for row in range(4):
                    result = self.job(value, column, row)
                    self.assertTrue(result.nonfinite_input, (name, column, row))
                    self.assertEqual(result.status() >> 3 & 1, 1)
                    self.assertFalse(result.load_error)

    def test_finite_edges_leave_it_clear(self):
        for name, value in self.FINITE.items():
            for column, row in ((0, 0), (3, 3)):
                result = self.job(value, column, row)
                self.assertFalse(result.nonfinite_input, name)
                self.assertEqual(result.status() >> 3 & 1, 0, name)

    def test_random_job_leaves_it_clear(self):
        rng = random.Random(12)
        result = run(8, 8, TAU, 3, load_beats(random_columns(rng, 8, 8)))
        self.assertFalse(result.nonfinite_input)
        self.assertEqual(result.status() >> 3 & 1, 0)

    def test_conditioned_nan_still_counts(self):
        result = self.job(0x7FF0000000000ABC, 2, 1)
        self.assertEqual(result.a[2][1], F64.nan)
        self.assertTrue(result.nonfinite_input)

    def test_with_load_error(self):
        last = [False] * 8
        last[3] = True
        result = self.job(F64.inf(1), 3, 3, last)
        self.assertTrue(result.load_error and result.nonfinite_input)
        self.assertEqual(result.status() & 0b1010, 0b1010)


if __name__ == "__main__":
    unittest.main()
