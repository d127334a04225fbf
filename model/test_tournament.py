import unittest

from model.svd_model import circle, advance, step_pairs


class Tournament(unittest.TestCase):

    def test_circle_for_sixteen(self):
        self.assertEqual(circle(16), [1, 2, 5, 6, 9, 10, 13, 14, 15, 12, 11, 8, 7, 4, 3])

    def test_every_even_size(self):
        for n in range(4, 33, 2):
            ring = circle(n)
            self.assertEqual(sorted(ring), list(range(1, n)), n)
            order = list(range(n))
            met = {}
            for step in range(n - 1):
                moved = advance(order, ring)
                self.assertEqual(sorted(moved), list(range(n)), n)
                self.assertEqual(moved[0], order[0], n)
                for i, j in step_pairs(order):
                    key = (min(i, j), max(i, j))
                    self.assertNotIn(key, met, "n=%d: pair %s meets in steps %d and %d" % (n, key, met.get(key, -1), step))
                    met[key] = step
                    self.assertNotEqual(moved.index(i) % 2, moved.index(j) % 2,
                                        "n=%d step %d: pair %s moves to equal parity" % (n, step, key))
                order = moved
            self.assertEqual(len(met), n * (n - 1) // 2, n)
            self.assertEqual(order, list(range(n)), "n=%d: not home after a sweep" % n)

    def test_two_columns(self):
        self.assertEqual(circle(2), [1])
        self.assertEqual(advance([0, 1], [1]), [0, 1])
        self.assertEqual(step_pairs([0, 1]), [(0, 1)])


if __name__ == "__main__":
    unittest.main()
