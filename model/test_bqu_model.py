import unittest

from bqu_model import (Beat, Config, Result, Unit, cell_of, check_results, point_word,
                       latency_bound)


def frame(points, centroids, number=1, pass2=None, lose_last=()):
    """Beats of one frame: points and centroids as (index or tag, x, y, z)."""
    pass2 = points if pass2 is None else pass2
    beats = []
    for pass_bit, listing in ((0, points), (1, pass2)):
        for position, (index, x, y, z) in enumerate(listing):
            last = int(position == len(listing) - 1 and pass_bit not in lose_last)
            beats.append(Beat(point_word(index, x, y, z), (number << 1) | pass_bit, last))
    queries = [Beat(point_word(tag, x, y, z), number << 1, int(position == len(centroids) - 1))
               for position, (tag, x, y, z) in enumerate(centroids)]
    return beats, queries


SMALL = Config(radius=16, origin_x=0, origin_y=0, origin_z=0, cell_shift=4, k=32)


class ModelTest(unittest.TestCase):

    def run_unit(self, points, queries, config=SMALL):
        return Unit(config).run(points, queries)

    def test_cell_clamp(self):
        self.assertEqual(cell_of(point_word(0, -5, 16, 1000), SMALL), (0, 1, 15))
        self.assertEqual(cell_of(point_word(0, 255, 256, -32768), SMALL), (15, 15, 0))

    def test_walk_order(self):
        # one row, cells x = 1 and 2, pass-2 arrival order decides the order inside a cell
        points = [(10, 20, 8, 8), (11, 30, 8, 8), (12, 21, 8, 8), (13, 41, 8, 8)]
        pass2 = [points[3], points[2], points[0], points[1]]
        beats, queries = frame(points, [(0x55, 24, 8, 8)], pass2=pass2)
        result, = self.run_unit(beats, queries)
        self.assertEqual(result.indices, [12, 10, 11])
        self.assertEqual(result.candidates, 4)
        self.assertEqual(result.walk_beats, 1)

    def test_row_order_and_cap(self):
        points = [(z * 3 + y, 8, 16 * y + 8, 16 * z + 8) for z in range(3) for y in range(3)]
        beats, queries = frame(points[::-1], [(1, 8, 24, 24)])
        result, = self.run_unit(beats, queries, Config(radius=16, origin_x=0, origin_y=0,
                                                        origin_z=0, cell_shift=4, k=2))
        self.assertEqual(result.count, 2)
        self.assertEqual(result.indices, [1, 3])

    def test_rows_outside_grid_are_empty(self):
        points = [(7, 2, 2, 2)]
        beats, queries = frame(points, [(1, 3, 3, 3), (2, -100, -100, -100)])
        first, second = self.run_unit(beats, queries)
        self.assertEqual(first.indices, [7])
        self.assertEqual(second.count, 0)
        self.assertEqual(second.candidates, 1)

    def test_wrong_second_pass(self):
        points = [(1, 5 * 16 + 1, 0, 0), (2, 6 * 16 + 1, 0, 0), (3, 6 * 16 + 2, 0, 0)]
        pass2 = [points[1], points[0], (3, 5 * 16 + 3, 0, 0)]
        beats, queries = frame(points, [(9, 90, 0, 0)], pass2=pass2)
        result, = self.run_unit(beats, queries)
        self.assertEqual((result.error, result.loose), (1, 1))

    def test_lost_last_in_second_pass_loses_next_frame(self):
        beats_a, queries_a = frame([(1, 8, 8, 8)], [(0xA, 8, 8, 8)], number=1, lose_last=(1,))
        beats_b, queries_b = frame([(2, 8, 8, 8), (3, 9, 9, 9)], [(0xB, 8, 8, 8)], number=2)
        beats_c, queries_c = frame([(4, 8, 8, 8)], [(0xC, 8, 8, 8)], number=3)
        results = self.run_unit(beats_a + beats_b + beats_c, queries_a + queries_b + queries_c)
        self.assertEqual([(r.tag, r.error) for r in results], [(0xA, 1), (0xC, 0)])

    def test_end_marker(self):
        beats, _ = frame([(1, 8, 8, 8)], [])
        marker = [Beat(0, (1 << 1) | 1, 1)]
        beats_b, queries_b = frame([(2, 8, 8, 8)], [(0xB, 8, 8, 8)], number=2)
        results = self.run_unit(beats + beats_b, marker + queries_b)
        self.assertEqual([r.tag for r in results], [0xB])

    def test_packet_beats(self):
        result = Result(tag=7, error=0, count=31, indices=list(range(1, 32)))
        beats = result.beats()
        self.assertEqual(len(beats), 3)
        self.assertEqual(beats[2], 31)
        self.assertEqual(latency_bound(81), 52)

    def test_check_fails_on_wrong_expectation(self):
        points = [(10, 20, 8, 8), (11, 21, 8, 8)]
        beats, queries = frame(points, [(0x55, 20, 8, 8)])
        seen = self.run_unit(beats, queries)
        wrong = [Result(tag=0x55, error=0, count=2, indices=[11, 10])]
        with self.assertRaises(AssertionError):
            check_results(seen, wrong)
        check_results(seen, [Result(tag=0x55, error=0, count=2, indices=[10, 11])])


if __name__ == "__main__":
    unittest.main()
