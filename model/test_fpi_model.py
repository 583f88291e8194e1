import math
import random
import unittest
from fractions import Fraction

from model import fpi_model


def run(tiles):
    """Runs (points, features, dense) tiles through one unit and returns the unit and its tiles."""
    load = []
    dense = []
    for points, features, queries in tiles:
        load += fpi_model.load_beats(points, features)
        dense += fpi_model.dense_beats(queries)
    unit = fpi_model.Unit()
    return unit, unit.run(load, dense)


def channels(tile, number):
    values = []
    for data, _, _ in tile.results[4 * number:4 * number + 4]:
        values += fpi_model.unpack_channels(data)
    return values


def constant(value):
    return [value] * fpi_model.CHANNELS


def reference_weights(distances):
    if not distances:
        return []
    zeros = distances.count(0)
    if zeros == 3:
        return [85, 85, 86]
    if zeros:
        return [256 // zeros] * zeros + [0] * (len(distances) - zeros)
    inverse = [Fraction(1, distance) for distance in distances]
    head = [math.floor(256 * value / sum(inverse)) for value in inverse[:-1]]
    return head + [256 - sum(head)]


def reference_result(points, features, q):
    """Brute force over every point of the tile, assuming every point is stored."""
    base = [min(6, max(0, c - 16) // 32) for c in q]
    arrived = {}
    found = []
    for index, point in enumerate(points):
        cell = tuple(c // 32 for c in point)
        position = arrived.get(cell, 0)
        arrived[cell] = position + 1
        if all(base[a] <= cell[a] <= base[a] + 1 for a in range(3)):
            bank = 4 * (cell[2] % 2) + 2 * (cell[1] % 2) + cell[0] % 2
            distance = sum((a - b) ** 2 for a, b in zip(q, point))
            found.append((distance, position, bank, index))
    nearest = sorted(found)[:3]
    chosen = reference_weights([candidate[0] for candidate in nearest])
    result = []
    for c in range(fpi_model.CHANNELS):
        total = sum(weight * features[candidate[3]][c] for candidate, weight in zip(nearest, chosen))
        result.append((total + 128) // 256 if nearest else 0)
    return [candidate[3] for candidate in nearest], result


def random_tile(seed, count, dense_count):
    rng = random.Random(seed)
    points = fpi_model.grouped_by_cell(fpi_model.uniform_points(rng, count))
    features = fpi_model.random_features(rng, count)
    queries = [point + (number & 0xFF,) for number, point in enumerate(fpi_model.uniform_points(rng, dense_count))]
    return points, features, queries


class WeightTest(unittest.TestCase):

    def test_three_equal_distances(self):
        for distance in (1, 2, 7, 195075):
            self.assertEqual(fpi_model.weights((distance, distance, distance)), (85, 85, 86))

    def test_distances_one_one_two(self):
        self.assertEqual(fpi_model.weights((1, 1, 2)), (102, 102, 52))

    def test_unequal_distances(self):
        self.assertEqual(fpi_model.weights((1, 4, 784)), (204, 51, 1))
        self.assertEqual(fpi_model.weights((1, 2, 3)), (139, 69, 48))

    def test_two_candidates(self):
        self.assertEqual(fpi_model.weights((1, 3)), (192, 64))
        self.assertEqual(fpi_model.weights((2, 2)), (128, 128))
        self.assertEqual(fpi_model.weights((0, 5)), (256, 0))
        self.assertEqual(fpi_model.weights((0, 0)), (128, 128))

    def test_one_candidate(self):
        self.assertEqual(fpi_model.weights((0,)), (256,))
        self.assertEqual(fpi_model.weights((195075,)), (256,))

    def test_coincident_points(self):
        self.assertEqual(fpi_model.weights((0, 3, 9)), (256, 0, 0))
        self.assertEqual(fpi_model.weights((0, 0, 9)), (128, 128, 0))
        self.assertEqual(fpi_model.weights((0, 0, 0)), (85, 85, 86))

    def test_rounding(self):
        cases = {-129: -1, -128: 0, 127: 0, 128: 1, 383: 1, 384: 2, -32768: -128, 32512: 127}
        for total, expected in cases.items():
            self.assertEqual(fpi_model.round_sum(total), expected)


class SearchTest(unittest.TestCase):

    def test_lower_cell_at_limits(self):
        cases = {0: 0, 15: 0, 16: 0, 47: 0, 48: 1, 207: 5, 208: 6, 240: 6, 255: 6}
        for q, expected in cases.items():
            self.assertEqual(fpi_model.lower_cell(q), expected)

    def test_neighbourhood_at_limits(self):
        points = [(63, 63, 63), (64, 0, 0), (191, 255, 255), (192, 192, 192)]
        grid = fpi_model.Grid(points)
        self.assertEqual([pair[0] for pair in grid.neighbours((0, 0, 0)) if pair[1]], [0])
        self.assertEqual([pair[0] for pair in grid.neighbours((255, 255, 255)) if pair[1]], [3])

    def test_scan_order_breaks_ties(self):
        # equal distances in banks 6 and 7, where the bank-6 cell starts at slot 2 behind an unseen cell
        points = [(10, 40, 40), (11, 40, 40), (97, 101, 100), (97, 99, 100), (95, 101, 100), (95, 99, 100)]
        grid = fpi_model.Grid(points)
        self.assertEqual(grid.neighbours((96, 100, 100)), [(4, 85), (2, 85), (5, 86)])

    def test_earlier_arrival_wins_in_one_cell(self):
        grid = fpi_model.Grid([(101, 100, 100), (100, 101, 100), (100, 100, 101), (99, 100, 100)])
        self.assertEqual(grid.neighbours((100, 100, 100)), [(0, 85), (1, 85), (2, 86)])

    def test_scan_cycles(self):
        points = [(10, 10, 10)] * 5 + [(40, 10, 10)] * 2 + [(200, 200, 200)] * 9
        grid = fpi_model.Grid(points)
        self.assertEqual(grid.scan_cycles((20, 20, 20)), 5)
        self.assertEqual(grid.scan_cycles((100, 100, 100)), 1)


class TileTest(unittest.TestCase):

    def test_constant_field_returned_unchanged(self):
        field = [-128, 127, 0, -1, 1, 64, -64, 100] * 8
        points, _, queries = random_tile(3, 300, 200)
        queries += [(100, 100, 100, 1), (99, 99, 100, 2), (0, 0, 0, 3), (255, 255, 255, 4)]
        points = fpi_model.grouped_by_cell(points + [(101, 100, 100), (100, 101, 100), (100, 100, 101), (99, 99, 100), (100, 100, 102)])
        _, tiles = run([(points, [field] * len(points), queries)])
        tile = tiles[0]
        used = set()
        for number, pairs in enumerate(tile.neighbours):
            chosen = tuple(weight for _, weight in pairs)
            used.add(chosen)
            expected = field if chosen[0] else constant(0)
            self.assertEqual(channels(tile, number), expected)
        self.assertIn((85, 85, 86), used)
        self.assertIn((256, 0, 0), used)

    def test_constant_extremes_with_split_weights(self):
        points = [(101, 100, 100), (100, 101, 100), (101, 101, 100)]
        for value in (-128, 127):
            _, tiles = run([(points, [constant(value)] * 3, [(100, 100, 100, 0)])])
            self.assertEqual(tiles[0].neighbours[0], [(0, 102), (1, 102), (2, 52)])
            self.assertEqual(channels(tiles[0], 0), constant(value))

    def test_one_candidate_returns_its_features(self):
        features = [[(7 * c) % 256 - 128 for c in range(64)]]
        _, tiles = run([([(30, 200, 110)], features, [(0, 255, 127, 5), (200, 0, 0, 6)])])
        self.assertEqual(tiles[0].neighbours[0], [(0, 256), (0, 0), (0, 0)])
        self.assertEqual(channels(tiles[0], 0), features[0])
        self.assertEqual(channels(tiles[0], 1), constant(0))

    def test_two_candidates(self):
        features = [constant(3), constant(-1)]
        _, tiles = run([([(101, 100, 100), (101, 101, 101)], features, [(100, 100, 100, 0)])])
        self.assertEqual(tiles[0].neighbours[0], [(0, 192), (1, 64), (0, 0)])
        self.assertEqual(channels(tiles[0], 0), constant(2))

    def test_coincident_dense_point(self):
        features = [constant(10), constant(-50), constant(90)]
        _, tiles = run([([(50, 50, 50), (52, 50, 50), (50, 50, 50)], features, [(50, 50, 50, 0), (51, 50, 50, 1)])])
        self.assertEqual(tiles[0].neighbours[0], [(0, 128), (2, 128), (1, 0)])
        self.assertEqual(channels(tiles[0], 0), constant(50))
        self.assertEqual(tiles[0].neighbours[1], [(0, 85), (1, 85), (2, 86)])
        self.assertEqual(channels(tiles[0], 1), constant((850 - 4250 + 7740 + 128) >> 8))

    def test_result_beats(self):
        features = [list(range(-32, 32))]
        _, tiles = run([([(0, 0, 0)], features, [(1, 2, 3, 0xA5), (4, 5, 6, 0x3C)])])
        results = tiles[0].results
        self.assertEqual(len(results), 8)
        self.assertEqual([beat[1] for beat in results], [0xA5] * 4 + [0x3C] * 4)
        self.assertEqual([beat[2] for beat in results], [0] * 7 + [1])
        self.assertEqual(results[1][0] & 0xFF, 16 - 32 + 256)
        self.assertEqual(results[3][0] >> 120, 31)
        self.assertEqual(fpi_model.result_line(results[7]), "13c1f1e1d1c1b1a19181716151413121110")

    def test_stream_encoding(self):
        self.assertEqual(fpi_model.coordinate_word((0x12, 0x34, 0x56)), 0x80563412)
        beats = fpi_model.coordinate_beats([0x80000001, 0x80000002, 0x80000003, 0x80000004, 0x80000005])
        self.assertEqual(beats, [(0x80000004800000038000000280000001, 0, 0), (0x80000005, 0, 1)])

        features = [list(range(64)), list(range(-64, 0))]
        beats = fpi_model.feature_beats(features)
        self.assertEqual(len(beats), 8)
        self.assertEqual([beat[1:] for beat in beats], [(1, 0)] * 7 + [(1, 1)])
        self.assertEqual(beats[2][0] & 0xFF, 32)
        self.assertEqual(beats[2][0] >> 120, 47)
        self.assertEqual(beats[7][0] >> 120, 0xFF)

        self.assertEqual(fpi_model.dense_beats([(1, 2, 3, 0xEE)]), [(0xEE030201, 1)])
        self.assertEqual(fpi_model.load_line(beats[7]), "3" + "%032x" % beats[7][0])
        self.assertEqual(fpi_model.dense_line((0xEE030201, 1)), "1ee030201")

    def test_empty_tile(self):
        second = ([(1, 1, 1)], [constant(9)], [(2, 2, 2, 1)])
        unit, tiles = run([([], [], [(0, 0, 0, 0), (128, 128, 128, 1)]), second])
        self.assertEqual(len(fpi_model.load_beats([], [])), 1)
        self.assertEqual(tiles[0].results, [(0, 0, 0)] * 4 + [(0, 1, 0)] * 3 + [(0, 1, 1)])
        self.assertEqual(channels(tiles[1], 0), constant(9))
        self.assertEqual(unit.status, 0)

    def test_tile_sizes(self):
        for count in (1, 3, 1021, 1024):
            points, features, queries = random_tile(count, count, 64)
            queries.append((4, 4, 4, 255))
            load = fpi_model.load_beats(points, features)
            self.assertEqual(len(load), (count + 3) // 4 + 4 * count)
            unit, tiles = run([(points, features, queries)])
            self.assertEqual(unit.status, 0)
            for number, q in enumerate(queries):
                indices, expected = reference_result(points, features, q[:3])
                self.assertEqual([index for index, weight in tiles[0].neighbours[number][:len(indices)]], indices)
                self.assertEqual(channels(tiles[0], number), expected)

    def test_padding_words_take_no_index(self):
        points = [(100, 100, 100), (101, 100, 100), (40, 40, 40)]
        words = [fpi_model.coordinate_word(point) for point in points]
        load = fpi_model.coordinate_beats([0, words[0], 0x7F000000, words[1], 0, 0, words[2], 0])
        load += fpi_model.feature_beats([constant(1), constant(2), constant(3)])
        unit = fpi_model.Unit()
        tiles = unit.run(load, fpi_model.dense_beats([(4, 4, 4, 0), (100, 100, 100, 1)]))
        self.assertEqual(tiles[0].grid.points, points)
        self.assertEqual(tiles[0].neighbours[0], [(2, 256), (0, 0), (0, 0)])
        self.assertEqual(unit.status, 0)


class LoadErrorTest(unittest.TestCase):

    def test_reappearing_cell(self):
        points = [(10, 10, 10), (11, 10, 10), (40, 10, 10), (12, 10, 10), (70, 10, 10)]
        features = [constant(value) for value in (1, 2, 3, 100, 5)]
        unit, tiles = run([(points, features, [(12, 10, 10, 0), (70, 10, 10, 1)])])
        self.assertEqual(unit.status, fpi_model.CELL_ORDER)
        self.assertEqual(tiles[0].grid.stored, [True, True, True, False, True])
        self.assertEqual(tiles[0].neighbours[0], [(1, 204), (0, 51), (2, 1)])
        self.assertEqual(tiles[0].neighbours[1][0], (4, 256))

    def test_dropped_point_keeps_current_cell(self):
        points = [(10, 10, 10), (11, 10, 10), (40, 10, 10), (12, 10, 10), (41, 10, 10)]
        grid = fpi_model.Grid(points)
        self.assertEqual(grid.flags, fpi_model.CELL_ORDER)
        self.assertEqual(grid.stored, [True, True, True, False, True])

    def test_parity_overflow(self):
        points = [(10, 10, 10)] * 200 + [(80, 5, 5)] * 56 + [(70, 5, 5)] * 2 + [(40, 5, 5)]
        features = [constant(1)] * 256 + [constant(-100)] * 2 + [constant(7)]
        unit, tiles = run([(points, features, [(70, 5, 5, 0)])])
        grid = tiles[0].grid
        self.assertEqual(unit.status, fpi_model.PARITY_FULL)
        self.assertEqual(grid.stored, [True] * 256 + [False, False, True])
        self.assertEqual(grid.table[0, 0], [0, 200])
        self.assertEqual(grid.table[0, 1], [200, 56])
        self.assertEqual(grid.banks[1], [258])
        self.assertEqual(tiles[0].neighbours[0], [(200, 85), (201, 85), (202, 86)])
        self.assertEqual(channels(tiles[0], 0), constant(1))

    def test_cell_dropped_for_parity_is_opened(self):
        points = [(10, 10, 10)] * 256 + [(70, 5, 5), (40, 5, 5), (71, 5, 5)]
        grid = fpi_model.Grid(points)
        self.assertEqual(grid.flags, fpi_model.PARITY_FULL | fpi_model.CELL_ORDER)
        self.assertEqual(grid.stored[256:], [False, True, False])

    def test_order_rule_goes_first(self):
        grid = fpi_model.Grid([(10, 10, 10)] * 256 + [(40, 5, 5), (11, 10, 10)])
        self.assertEqual(grid.flags, fpi_model.CELL_ORDER)
        self.assertEqual(grid.stored[256:], [True, False])

    def test_full_parity_without_overflow(self):
        grid = fpi_model.Grid([(10, 10, 10)] * 256)
        self.assertEqual(grid.flags, 0)
        self.assertEqual(grid.table[0, 0], [0, 256])

    def test_words_past_the_tile_limit(self):
        points = [(x % 256, (x // 256) * 64, 0) for x in range(1026)]
        grid = fpi_model.Grid(points)
        self.assertEqual(grid.flags & fpi_model.TILE_FULL, fpi_model.TILE_FULL)
        self.assertEqual(len(grid.points), 1024)
        self.assertEqual(len(grid.stored), 1024)

    def test_wrong_user_bit(self):
        points = [(20, 20, 20)]
        load = fpi_model.load_beats(points, [constant(4)])
        load[0] = (load[0][0], 1, 1)
        unit = fpi_model.Unit()
        tiles = unit.run(load, fpi_model.dense_beats([(20, 20, 21, 0)]))
        self.assertEqual(unit.status, fpi_model.LOAD_USER)
        self.assertEqual(channels(tiles[0], 0), constant(4))

    def test_long_feature_section(self):
        load = fpi_model.load_beats([(20, 20, 20)], [constant(4)])
        extra = fpi_model.feature_beats([constant(-9)])
        load = load[:-1] + [load[-1][:2] + (0,)] + extra
        unit = fpi_model.Unit()
        tiles = unit.run(load, fpi_model.dense_beats([(20, 20, 21, 0)]))
        self.assertEqual(unit.status, fpi_model.FEATURE_LENGTH)
        self.assertEqual(channels(tiles[0], 0), constant(4))
        self.assertEqual(unit.memory[1], [None] * 4)

    def test_short_feature_section(self):
        first = fpi_model.load_beats([(20, 20, 20), (21, 20, 20)], [constant(4), constant(6)])
        second = fpi_model.load_beats([(20, 20, 20), (21, 20, 20)], [constant(-3), constant(-5)])
        second = second[:-2] + [second[-2][:2] + (1,)]
        dense = fpi_model.dense_beats([(21, 20, 20, 0)])
        unit = fpi_model.Unit()
        tiles = unit.run(first + second, dense + dense)
        self.assertEqual(unit.status, fpi_model.FEATURE_LENGTH)
        self.assertEqual(channels(tiles[1], 0), [-5] * 48 + [6] * 16)

    def test_unwritten_feature_is_unknown(self):
        load = fpi_model.load_beats([(20, 20, 20)], [constant(4)])
        load = load[:-2] + [load[-2][:2] + (1,)]
        tiles = fpi_model.Unit().run(load, fpi_model.dense_beats([(20, 20, 21, 0)]))
        self.assertEqual([beat[0] is None for beat in tiles[0].results], [False, False, False, True])


if __name__ == "__main__":
    unittest.main()
