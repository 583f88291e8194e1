#!/usr/bin/env python3
"""Writes the test cases beside this file from the reference model in model/fpi_model.py."""
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(os.path.dirname(HERE)))

from model import fpi_model

WORKLOAD_SEED = 1
FIELD = [-128, 127, 0, -1, 1, 85, -86, 64] * 8


def tile(points, features, dense):
    return fpi_model.load_beats(points, features), dense


def tagged(queries, first=0):
    return [tuple(q) + ((first + number) & 0xFF,) for number, q in enumerate(queries)]


def workload_case():
    coarse, features, dense = fpi_model.workload(WORKLOAD_SEED)
    return [tile(coarse, features, dense)]


def small_case():
    coarse, features, dense = fpi_model.workload(2, points=40, dense=32)
    return [tile(coarse, features, dense)]


def region(kx, ky, kz):
    return (32 * kx + 20, 32 * ky + 20, 32 * kz + 20)


def offset(base, dx, dy, dz):
    return (base[0] + dx, base[1] + dy, base[2] + dz)


def weights_case():
    groups = []
    queries = []

    # clusters three cells apart, so no query sees another cluster
    equal = region(3, 0, 0)
    groups.append([offset(equal, 1, 0, 0), offset(equal, 0, 1, 0), offset(equal, 0, 0, 1)])
    queries += [equal, offset(equal, 1, 1, 1)]

    one_one_two = region(6, 0, 0)
    groups.append([offset(one_one_two, 1, 0, 0), offset(one_one_two, 0, 1, 0), offset(one_one_two, 1, 1, 0)])
    queries += [one_one_two]

    single = region(0, 3, 0)
    groups.append([offset(single, 3, 4, 0)])
    queries += [single, offset(single, 3, 4, 0), offset(single, -9, 11, 5)]

    pair = region(0, 6, 0)
    groups.append([offset(pair, 1, 0, 0), offset(pair, 1, 1, 1)])
    queries += [pair, offset(pair, 1, 0, 0), offset(pair, 1, 1, 0)]

    coincident_one = region(0, 0, 3)
    groups.append([coincident_one, offset(coincident_one, 2, 0, 0), offset(coincident_one, 0, 3, 0)])
    queries += [coincident_one, offset(coincident_one, 1, 1, 0)]

    coincident_two = region(0, 0, 6)
    groups.append([coincident_two, coincident_two, offset(coincident_two, 5, 0, 0)])
    queries += [coincident_two]

    coincident_three = region(3, 3, 0)
    groups.append([coincident_three] * 3 + [offset(coincident_three, 1, 0, 0)])
    queries += [coincident_three, offset(coincident_three, 1, 0, 0)]

    coincident_pair = region(3, 0, 3)
    groups.append([coincident_pair, coincident_pair])
    queries += [coincident_pair, offset(coincident_pair, 2, 0, 0)]

    six_equal = region(6, 3, 0)
    groups.append([offset(six_equal, *step) for step in ((1, 0, 0), (-1, 0, 0), (0, 1, 0), (0, -1, 0), (0, 0, 1), (0, 0, -1))])
    queries += [six_equal]

    # equal distances across banks 6 and 7, behind two slots of an unseen bank-6 cell
    groups.append([(140, 170, 170), (141, 170, 170)])
    groups.append([(97, 101, 100), (97, 99, 100)])
    groups.append([(95, 101, 100), (95, 99, 100)])
    queries += [(96, 100, 100)]

    rng = random.Random(3)
    spread = region(3, 6, 0)
    groups.append([offset(spread, rng.randrange(-4, 10), rng.randrange(-4, 10), rng.randrange(-4, 10)) for _ in range(7)])
    queries += [offset(spread, rng.randrange(-20, 12), rng.randrange(-20, 12), rng.randrange(-20, 12)) for _ in range(8)]

    groups.append([(63, 63, 63)])
    groups.append([(192, 192, 192)])
    groups.append([(255, 255, 255)])
    queries += [(0, 0, 0), (40, 40, 40), (255, 255, 255), (224, 224, 224), (200, 254, 255)]

    # no candidates
    queries += [region(0, 6, 6), (255, 0, 128)]

    points = [point for group in groups for point in group]
    constant_field = [FIELD] * len(points)
    features = fpi_model.random_features(rng, len(points))
    return [tile(points, constant_field, tagged(queries)), tile(points, features, tagged(queries, 128))]


def uniform_tile(seed, count, extra_queries):
    rng = random.Random(seed)
    points = fpi_model.grouped_by_cell(fpi_model.uniform_points(rng, count))
    features = fpi_model.random_features(rng, count)
    queries = fpi_model.uniform_points(rng, 60) + extra_queries
    return points, features, tagged(queries)


def limits_case():
    corners = [(0, 0, 0), (4, 4, 4), (255, 255, 255), (0, 255, 0), (47, 48, 208)]
    tiles = [tile([], [], tagged([(0, 0, 0), (128, 128, 128)]))]
    tiles.append(tile([(250, 3, 128)], [FIELD], tagged([(255, 0, 128), (250, 3, 128), (0, 0, 0)])))

    # three points with invalid words between them, one carrying stray bits 30:24
    points = [(30, 30, 30), (31, 29, 30), (28, 31, 31)]
    words = [fpi_model.coordinate_word(points[0]), 0, 0x7F000000, fpi_model.coordinate_word(points[1]), 0x7E123456, fpi_model.coordinate_word(points[2])]
    rng = random.Random(4)
    load = fpi_model.coordinate_beats(words) + fpi_model.feature_beats(fpi_model.random_features(rng, 3))
    tiles.append((load, tagged([(30, 30, 31), (4, 4, 4), (60, 60, 60)])))

    for count in (1021, 1024):
        points, features, queries = uniform_tile(count, count, corners)
        tiles.append(tile(points, features, queries))
    return tiles


def errors_case():
    rng = random.Random(5)
    tiles = []

    points = [(10, 10, 10), (11, 10, 10), (40, 10, 10), (12, 10, 10), (70, 10, 10), (41, 10, 10)]
    tiles.append(tile(points, fpi_model.random_features(rng, len(points)), tagged([(12, 10, 10), (70, 10, 10), (41, 11, 10)])))

    points = [(10, 10, 10)] * 200 + [(80, 5, 5)] * 56 + [(70, 5, 5)] * 2 + [(40, 5, 5)]
    tiles.append(tile(points, fpi_model.random_features(rng, len(points)), tagged([(70, 5, 5), (41, 5, 5), (10, 10, 11)])))

    points = [(100, 20, 20), (101, 20, 20), (102, 21, 20), (103, 20, 22), (130, 20, 20)]
    load, dense = tile(points, fpi_model.random_features(rng, len(points)), tagged([(101, 21, 21), (129, 20, 20)]))
    load[0] = (load[0][0], 1, load[0][2])
    load[5] = (load[5][0], 0, load[5][2])
    tiles.append((load, dense))

    load, dense = tile(points, fpi_model.random_features(rng, len(points)), tagged([(101, 21, 21), (129, 20, 20)]))
    extra = fpi_model.feature_beats(fpi_model.random_features(rng, 1))[:3]
    load = load[:-1] + [load[-1][:2] + (0,)] + extra[:2] + [extra[2][:2] + (1,)]
    tiles.append((load, dense))

    # short section, whose missing words come from the tile before
    load, dense = tile(points, fpi_model.random_features(rng, len(points)), tagged([(101, 21, 21), (129, 20, 20)]))
    load = load[:-6] + [load[-6][:2] + (1,)]
    tiles.append((load, dense))
    return tiles


def write_case(name, tiles):
    load = [beat for beats, _ in tiles for beat in beats]
    dense = [beat for _, queries in tiles for beat in fpi_model.dense_beats(queries)]
    unit = fpi_model.Unit()
    results = unit.run(load, dense)
    beats = [beat for result in results for beat in result.results]
    if any(data is None for data, _, _ in beats):
        raise ValueError("case %s reads a feature that was never written" % name)

    folder = os.path.join(HERE, name)
    os.makedirs(folder, exist_ok=True)
    files = {
        "load.hex": [fpi_model.load_line(beat) for beat in load],
        "dense.hex": [fpi_model.dense_line(beat) for beat in dense],
        "result.hex": [fpi_model.result_line(beat) for beat in beats],
        "sizes.hex": ["%08x" % len(load), "%08x" % len(dense), "%08x" % len(beats)],
        "status.hex": ["%08x" % result.flags for result in results],
    }
    for file_name, lines in files.items():
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return results


def main():
    cases = {
        "workload": workload_case(),
        "small": small_case(),
        "weights": weights_case(),
        "limits": limits_case(),
        "errors": errors_case(),
    }
    for name, tiles in cases.items():
        results = write_case(name, tiles)
        flags = " ".join("%03x" % result.flags for result in results)
        print("%-9s %d tiles, %4d dense points, status %s" % (name, len(results), sum(len(r.dense) for r in results), flags))


if __name__ == "__main__":
    main()
