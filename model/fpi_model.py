import argparse
import random
import sys

MAX_POINTS = 1024
BANK_SLOTS = 256
GROUPS = 4
GROUP_CHANNELS = 16
CHANNELS = GROUPS * GROUP_CHANNELS

CELL_ORDER = 1 << 8
PARITY_FULL = 1 << 9
FEATURE_LENGTH = 1 << 10
LOAD_USER = 1 << 11
TILE_FULL = 1 << 12


def cell_of(point):
    return tuple(coordinate >> 5 for coordinate in point)


def bank_of(cell):
    cx, cy, cz = cell
    return ((cz & 1) << 2) | ((cy & 1) << 1) | (cx & 1)


def cell_address(cell):
    cx, cy, cz = cell
    return ((cz >> 1) << 4) | ((cy >> 1) << 2) | (cx >> 1)


def lower_cell(q):
    return min(6, max(0, q - 16) >> 5)


def squared_distance(a, b):
    return sum((p - q) ** 2 for p, q in zip(a, b))


def weights(distances):
    if len(distances) == 3:
        d1, d2, d3 = distances
        p1 = d2 * d3
        p2 = d1 * d3
        p3 = d1 * d2
        total = p1 + p2 + p3
        if total > 0:
            w1 = 256 * p1 // total
            w2 = 256 * p2 // total
            return (w1, w2, 256 - w1 - w2)
        if d3 > 0:
            return (128, 128, 0)
        return (85, 85, 86)

    if len(distances) == 2:
        d1, d2 = distances
        if d1 + d2 > 0:
            w1 = 256 * d2 // (d1 + d2)
            return (w1, 256 - w1)
        return (128, 128)

    if len(distances) == 1:
        return (256,)

    return ()


def round_sum(total):
    return (total + 128) >> 8


class Grid:
    """Grid table and coordinate banks of one tile, as the search stores them."""

    def __init__(self, points):
        self.points = [tuple(point) for point in points]
        self.flags = 0

        # valid words past the 1,024th take no index
        if len(self.points) > MAX_POINTS:
            self.points = self.points[:MAX_POINTS]
            self.flags |= TILE_FULL
        self.banks = [[] for _ in range(8)]
        self.table = {}
        self.stored = []

        # a cell opens with its first point that is in order, even one dropped for a full parity.
        # the order rule is checked first, so a dropped point sets one flag only.
        opened = set()
        current = None
        for index, point in enumerate(self.points):
            cell = cell_of(point)
            bank = bank_of(cell)
            if cell != current and cell in opened:
                self.flags |= CELL_ORDER
                self.stored.append(False)
                continue

            current = cell
            opened.add(cell)
            if len(self.banks[bank]) == BANK_SLOTS:
                self.flags |= PARITY_FULL
                self.stored.append(False)
                continue

            key = (bank, cell_address(cell))
            if key not in self.table:
                self.table[key] = [len(self.banks[bank]), 0]
            self.table[key][1] += 1
            self.banks[bank].append(index)
            self.stored.append(True)

    def neighbourhood(self, q):
        base = [lower_cell(coordinate) for coordinate in q]
        for dz in (0, 1):
            for dy in (0, 1):
                for dx in (0, 1):
                    cell = (base[0] + dx, base[1] + dy, base[2] + dz)
                    bank = bank_of(cell)
                    start, count = self.table.get((bank, cell_address(cell)), (0, 0))
                    yield bank, start, count

    def scan_cycles(self, q):
        return max(1, max(count for _, _, count in self.neighbourhood(q)))

    def candidates(self, q):
        """Every candidate as (distance, scan cycle, bank, index), best first."""
        found = []
        for bank, start, count in self.neighbourhood(q):
            for cycle in range(count):
                index = self.banks[bank][start + cycle]
                found.append((squared_distance(q, self.points[index]), cycle, bank, index))
        found.sort()
        return found

    def neighbours(self, q):
        """Three (index, weight) pairs, nearest first, missing ones as (0, 0)."""
        nearest = self.candidates(q)[:3]
        chosen = weights([candidate[0] for candidate in nearest])
        pairs = [(candidate[3], weight) for candidate, weight in zip(nearest, chosen)]
        return pairs + [(0, 0)] * (3 - len(pairs))


def interpolate(pairs, memory, group):
    """One result beat as 16 INT8 channels, or None when a weighted feature is unknown."""
    totals = [0] * GROUP_CHANNELS
    for index, weight in pairs:
        if weight == 0:
            continue
        values = memory[index][group]
        if values is None:
            return None
        for k in range(GROUP_CHANNELS):
            totals[k] += weight * values[k]
    return [round_sum(total) for total in totals]


def signed_byte(value):
    return value - 256 if value & 0x80 else value


def pack_channels(values):
    word = 0
    for k, value in enumerate(values):
        word |= (value & 0xFF) << (8 * k)
    return word


def unpack_channels(word):
    return [signed_byte((word >> (8 * k)) & 0xFF) for k in range(GROUP_CHANNELS)]


def coordinate_word(point, valid=True):
    x, y, z = point
    return (int(valid) << 31) | (z << 16) | (y << 8) | x


def coordinate_beats(words):
    """Coordinate section from 32-bit words, padded with invalid words."""
    words = list(words) or [0]
    words += [0] * (-len(words) % 4)
    beats = []
    for first in range(0, len(words), 4):
        data = 0
        for j in range(4):
            data |= words[first + j] << (32 * j)
        beats.append((data, 0, int(first + 4 == len(words))))
    return beats


def feature_beats(features):
    beats = []
    for channels in features:
        for group in range(GROUPS):
            values = channels[GROUP_CHANNELS * group:GROUP_CHANNELS * (group + 1)]
            beats.append((pack_channels(values), 1, 0))
    if beats:
        beats[-1] = beats[-1][:2] + (1,)
    return beats


def load_beats(points, features):
    beats = coordinate_beats(coordinate_word(point) for point in points)
    return beats + feature_beats(features)


def dense_beats(dense):
    beats = []
    for number, (x, y, z, tag) in enumerate(dense):
        data = (tag << 24) | (z << 16) | (y << 8) | x
        beats.append((data, int(number == len(dense) - 1)))
    return beats


class Tile:

    def __init__(self, grid, flags):
        self.grid = grid
        self.flags = flags
        self.dense = []
        self.neighbours = []
        self.scan_cycles = []
        self.results = []


class Unit:
    """The function of fpi_top over a run of tiles. Feature memories keep their words from tile to tile."""

    def __init__(self):
        self.memory = [[None] * GROUPS for _ in range(MAX_POINTS)]
        self.status = 0

    def run(self, load, dense):
        sections = split_sections(load, lambda beat: beat[2])
        dense_sections = split_sections(dense, lambda beat: beat[1])
        tiles = []
        while sections:
            tile = self.load_tile(sections)
            if not dense_sections:
                raise ValueError("tile %d has no dense points" % len(tiles))
            self.interpolate_tile(tile, dense_sections.pop(0))
            tiles.append(tile)
        if dense_sections:
            raise ValueError("dense points without a tile")
        return tiles

    def load_tile(self, sections):
        flags = 0
        points = []
        for data, user, _ in sections.pop(0):
            if user != 0:
                flags |= LOAD_USER
            for j in range(4):
                word = (data >> (32 * j)) & 0xFFFFFFFF
                if word >> 31:
                    points.append((word & 0xFF, (word >> 8) & 0xFF, (word >> 16) & 0xFF))
        grid = Grid(points)
        points = grid.points
        flags |= grid.flags

        if points:
            if not sections:
                raise ValueError("feature section missing")
            beats = sections.pop(0)
            if len(beats) != GROUPS * len(points):
                flags |= FEATURE_LENGTH
            for number, (data, user, _) in enumerate(beats):
                if user != 1:
                    flags |= LOAD_USER
                if number < GROUPS * len(points):
                    self.memory[number // GROUPS][number % GROUPS] = unpack_channels(data)

        self.status |= flags
        return Tile(grid, flags)

    def interpolate_tile(self, tile, beats):
        for number, (data, last) in enumerate(beats):
            q = (data & 0xFF, (data >> 8) & 0xFF, (data >> 16) & 0xFF)
            tag = (data >> 24) & 0xFF
            pairs = tile.grid.neighbours(q)
            tile.dense.append(q + (tag,))
            tile.neighbours.append(pairs)
            tile.scan_cycles.append(tile.grid.scan_cycles(q))
            for group in range(GROUPS):
                values = interpolate(pairs, self.memory, group)
                data = None if values is None else pack_channels(values)
                tile.results.append((data, tag, int(last and group == GROUPS - 1)))


def split_sections(beats, last_of):
    sections = []
    current = []
    for beat in beats:
        current.append(beat)
        if last_of(beat):
            sections.append(current)
            current = []
    if current:
        raise ValueError("stream ends inside a section")
    return sections


def uniform_points(rng, count):
    return [(rng.getrandbits(8), rng.getrandbits(8), rng.getrandbits(8)) for _ in range(count)]


def grouped_by_cell(points):
    return sorted(points, key=lambda point: tuple(reversed(cell_of(point))))


def random_features(rng, count):
    return [[signed_byte(rng.getrandbits(8)) for _ in range(CHANNELS)] for _ in range(count)]


def workload(seed, points=1024, dense=1024):
    """Uniformly spread coarse points grouped by cell, their features, and uniformly spread dense points."""
    rng = random.Random(seed)
    coarse = grouped_by_cell(uniform_points(rng, points))
    features = random_features(rng, points)
    queries = [point + (number & 0xFF,) for number, point in enumerate(uniform_points(rng, dense))]
    return coarse, features, queries


def load_line(beat):
    data, user, last = beat
    return "%033x" % ((last << 129) | (user << 128) | data)


def dense_line(beat):
    data, last = beat
    return "%09x" % ((last << 32) | data)


def result_line(beat):
    data, tag, last = beat
    head = "%03x" % ((last << 8) | tag)
    return head + ("x" * 32 if data is None else "%032x" % data)


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def main():
    parser = argparse.ArgumentParser(description="Interpolate tiles given as load and dense hex files.")
    parser.add_argument("load", help="load beats, {tlast, tuser, tdata} a line")
    parser.add_argument("dense", help="dense beats, {tlast, tdata} a line")
    parser.add_argument("--neighbours", action="store_true", help="print neighbour records instead of results")
    arguments = parser.parse_args()

    load = [(value & ((1 << 128) - 1), (value >> 128) & 1, value >> 129) for value in read_hex(arguments.load)]
    dense = [(value & 0xFFFFFFFF, value >> 32) for value in read_hex(arguments.dense)]
    unit = Unit()
    tiles = unit.run(load, dense)

    for tile in tiles:
        if arguments.neighbours:
            for q, pairs in zip(tile.dense, tile.neighbours):
                fields = " ".join("%4d %3d" % pair for pair in pairs)
                print("%3d %3d %3d  %3d  %s" % (q + (fields,)))
        else:
            for beat in tile.results:
                print(result_line(beat))
    print("status 0x%08x" % unit.status, file=sys.stderr)


if __name__ == "__main__":
    main()
