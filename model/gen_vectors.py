#!/usr/bin/env python3
"""Writes the testbench vectors into tests/cases/, one file for each bench run."""

import argparse
import math
import os
import random
import sys

from bqu_model import (COMMIT, DEFAULT_CONFIG, Beat, Config, Unit, cell_index, cell_of, point_word,
                       signed16)

COMMAND = "python3 model/gen_vectors.py"
CELL_NAMES = {"x": 0, "y": 1, "z": 2}

HEADER = 0x80
FLAGS = 0x82
RING = 0x81
RESULT = 0x90
INDICES = 0x91
END = 0xFF
CONFIG_ONLY = -1


def clip16(value):
    return max(-32768, min(32767, value))


class Record:
    """One frame as the producer sends it, with the configuration it is meant to use."""

    def __init__(self, config, number, points, centroids, pass2=None, marker=False,
                 lose_last=(), alternative_of=None, edit=None):
        self.config = config
        self.number = number
        self.alternative_of = alternative_of
        self.points = []
        pass2 = points if pass2 is None else pass2
        for pass_bit, listing in ((0, points), (1, pass2)):
            for position, (index, x, y, z) in enumerate(listing):
                last = int(position == len(listing) - 1 and pass_bit not in lose_last)
                self.points.append(Beat(point_word(index, x, y, z), (number << 1) | pass_bit, last))
        self.queries = []
        for position, (tag, x, y, z) in enumerate(centroids):
            self.queries.append(Beat(point_word(tag, x, y, z), number << 1,
                                     int(position == len(centroids) - 1 and not marker)))
        if marker:
            self.queries.append(Beat(point_word(0, 0, 0, 0), (number << 1) | 1, 1))
        if edit:
            edit(self)
        self.results = []


def coordinate(config, cell, rng, low=0, high=None):
    _, origin, shift, _ = config.effective()
    size = 1 << shift
    high = size - 1 if high is None else high
    return [clip16(origin[axis] + cell[axis] * size + rng.randint(low, high)) for axis in range(3)]


def points_in_cells(config, cells, count, rng, first_index=None):
    points = []
    for number in range(count):
        x, y, z = coordinate(config, rng.choice(cells), rng)
        index = rng.getrandbits(16) if first_index is None else (first_index + number) & 0xFFFF
        points.append((index, x, y, z))
    return points


def near(point, spread, rng, tag):
    _, x, y, z = point
    return (tag, clip16(x + rng.randint(-spread, spread)), clip16(y + rng.randint(-spread, spread)),
            clip16(z + rng.randint(-spread, spread)))


def shuffled(listing, rng):
    copy = list(listing)
    rng.shuffle(copy)
    return copy


def random_config(rng, k=None):
    shift = rng.randint(4, 10)
    size = 1 << shift
    span = 16 * size
    origins = [rng.randint(-32768, max(-32768, 32767 - span + size)) for _ in range(3)]
    radius = rng.randint(max(1, size // 3), size)
    garbage = rng.getrandbits(16) << 16
    k = rng.choice([0, 1, 5, 14, 15, 30, 31, 32, 45, 63]) if k is None else k
    return Config(radius=radius | garbage, origin_x=(origins[0] & 0xFFFF) | garbage,
                  origin_y=origins[1] & 0xFFFF, origin_z=(origins[2] & 0xFFFF) | garbage,
                  cell_shift=shift | (rng.getrandbits(12) << 4), k=k | (rng.getrandbits(10) << 6))


def clustered_frame(config, number, rng, points_count, centroid_count, clusters=4, outside=0.1):
    _, origin, shift, _ = config.effective()
    size = 1 << shift
    centres = [[rng.randint(0, 15) for _ in range(3)] for _ in range(clusters)]
    points = []
    for _ in range(points_count):
        if rng.random() < outside:
            x, y, z = (clip16(origin[axis] + rng.choice([-1, 17]) * size + rng.randint(-size, size))
                       for axis in range(3))
        else:
            centre = rng.choice(centres)
            x, y, z = (clip16(origin[axis] + centre[axis] * size + int(rng.gauss(0, 0.7 * size)))
                       for axis in range(3))
        points.append((rng.getrandbits(16), x, y, z))
    # a run of points in one cell, kept together in both passes
    run_cell = cell_of(point_word(*points[0]), config)
    run = points_in_cells(config, [run_cell], min(12, points_count // 4), rng)
    points = points[: len(points) - len(run)]
    position = rng.randint(0, len(points))
    pass1 = points[:position] + run + points[position:]
    pass2 = shuffled(points, rng)
    position = rng.randint(0, len(pass2))
    pass2 = pass2[:position] + run + pass2[position:]
    centroids = []
    for _ in range(centroid_count):
        if rng.random() < 0.8:
            centroids.append(near(rng.choice(pass1), size // 2, rng, rng.getrandbits(16)))
        else:
            centroids.append((rng.getrandbits(16), rng.randint(-32768, 32767),
                              rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
    return Record(config, number, pass1, centroids, pass2=pass2)


def dense_frame(config, number, rng, cells, points_count, centroid_count):
    points = points_in_cells(config, cells, points_count, rng)
    centroids = [near(rng.choice(points), 8, rng, rng.getrandbits(16)) for _ in range(centroid_count)]
    return Record(config, number, points, centroids, pass2=shuffled(points, rng))


def frame_numbers():
    number = 0
    while True:
        number = (number + 1) % 16
        yield number


# Vectors by run

def workload(rng):
    config = DEFAULT_CONFIG
    numbers = frame_numbers()
    cells = [(x, y, z) for x in range(3, 13) for y in range(3, 12) for z in range(3, 11)]
    run = points_in_cells(config, [cells[len(cells) // 2]], 16, rng)
    points = points_in_cells(config, cells, 4096 - len(run), rng, first_index=0)
    pass1 = points[:100] + run + points[100:]
    pass2 = shuffled(points, rng)
    pass2 = pass2[:2000] + run + pass2[2000:]
    centroids = [near(rng.choice(pass1), 64, rng, tag) for tag in range(576)]
    return [Record(config, next(numbers), pass1, centroids, pass2=pass2)]


LATENCY_PATTERNS = [
    [0] * 9, [1] * 9, [9] * 9, [8] * 9, [16] * 9, [17] * 9, [24] * 9, [33] * 9, [1] * 9, [9] * 9,
    [64, 0, 0, 0, 0, 0, 0, 0, 0], [0, 0, 0, 0, 40, 0, 0, 0, 0], [1, 0, 1, 0, 1, 0, 1, 0, 1],
    [7, 9, 15, 17, 1, 0, 31, 2, 8], [0] * 9, [2] * 9, [3, 3, 3, 3, 3, 3, 3, 3, 3],
]


def latency(rng):
    config = DEFAULT_CONFIG
    sites = [(x, y, z) for z in (1, 5, 9) for y in (1, 5, 9) for x in (1, 5, 9)]
    rng.shuffle(sites)
    sites = sites[: len(LATENCY_PATTERNS)] + [(15, 15, 15), (0, 13, 15)]
    patterns = LATENCY_PATTERNS + [[9] * 9, [1] * 9]
    points = []
    centroids = []
    for tag, (site, pattern) in enumerate(zip(sites, patterns)):
        cx, cy, cz = site
        row = 0
        for dz in (-1, 0, 1):
            for dy in (-1, 0, 1):
                y, z = cy + dy, cz + dz
                count = pattern[row]
                row += 1
                if not (0 <= y < 16 and 0 <= z < 16):
                    continue
                cells = [(x, y, z) for x in (cx - 1, cx, cx + 1) if 0 <= x < 16]
                points += points_in_cells(config, cells, count, rng)
        for copy in range(2 if tag % 3 == 0 else 1):
            x, y, z = coordinate(config, site, rng)
            centroids.append((tag * 16 + copy, x, y, z))
    rng.shuffle(centroids)
    return [Record(config, 1, points, centroids, pass2=shuffled(points, rng))]


def random_stalls(rng):
    numbers = frame_numbers()
    records = []
    for size in (64, 300, 128, 400, 96, 200):
        config = random_config(rng)
        records.append(clustered_frame(config, next(numbers), rng, size, rng.randint(20, 48)))
    return records


def dense_k32(rng):
    numbers = frame_numbers()
    records = []
    for k in (32, 40, 63, 32 | 0xFFC0):
        config = Config(radius=64, origin_x=-512, origin_y=-512, origin_z=-512, cell_shift=6, k=k)
        centre = [rng.randint(2, 12) for _ in range(3)]
        cells = [(centre[0] + dx, centre[1] + dy, centre[2]) for dx in (0, 1) for dy in (0, 1)]
        records.append(dense_frame(config, next(numbers), rng, cells, rng.randint(240, 360), 40))
    return records


def edges(rng):
    numbers = frame_numbers()
    config = DEFAULT_CONFIG
    cells = [(x, 15, 15) for x in (13, 14, 15)]
    points = points_in_cells(config, cells, 4096, rng, first_index=0x1000)
    centroids = []
    for tag, cell in enumerate([(14, 15, 15), (15, 15, 15), (13, 15, 15), (12, 15, 15), (14, 14, 15),
                                (14, 15, 14), (15, 15, 15), (14, 15, 15)]):
        x, y, z = coordinate(config, cell, rng)
        centroids.append((0x100 + tag, x, y, z))
    centroids.append((0x1F0, 32000, 32000, 32000))
    centroids.append((0x1F1, 32767, 2047, 32767))
    one_row = Record(config, next(numbers), points, centroids, pass2=shuffled(points, rng))

    # every point at z <= 8, one centroid in z = 9 with three true hits
    config = Config(k=63)
    size = 256
    base = -2048
    centre = (7, 7, 9)
    centroid = (0x200, base + 7 * size + 128, base + 7 * size + 128, base + 9 * size + 10)
    hits = [(0xAAA1, centroid[1] + 20, centroid[2] - 30, base + 8 * size + 220),
            (0xAAA2, centroid[1] - 100, centroid[2] + 40, base + 8 * size + 250),
            (0xAAA3, centroid[1] + 5, centroid[2] + 5, base + 8 * size + 60)]
    misses = []
    for _ in range(200):
        cell = (rng.randint(6, 8), rng.randint(6, 8), 8)
        x, y, z = coordinate(config, cell, rng, 0, 8)
        misses.append((rng.getrandbits(16), x, y, z - (z - base) % size + rng.randint(0, 8)))
    far = [(x, y, z) for x in range(16) for y in range(16) for z in range(9)
           if not (z == 8 and 5 <= x <= 9 and 5 <= y <= 9)]
    rest = points_in_cells(config, far, 4096 - len(hits) - len(misses), rng)
    points = rest[:1500] + hits[:1] + misses + rest[1500:3000] + hits[1:] + rest[3000:]
    centroids = [centroid]
    for tag, cell in enumerate([(0, 0, 0), (15, 15, 8), (0, 15, 0), (15, 0, 4), (7, 7, 8), (7, 7, 10),
                                (3, 0, 8), (0, 9, 9)]):
        x, y, z = coordinate(config, cell, rng)
        centroids.append((0x210 + tag, x, y, z))
    centroids.append((0x2F0, -32768, -32768, -32768))
    below = Record(config, next(numbers), points, centroids, pass2=shuffled(points, rng))
    assert centre == cell_of(point_word(*centroid), config)
    below.check = lambda results: results[0].indices == [0xAAA1, 0xAAA2, 0xAAA3]

    # points outside the grid, K of 0 taken as 1
    config = Config(radius=32, origin_x=-300, origin_y=-200, origin_z=-100, cell_shift=5, k=0)
    points = []
    for _ in range(480):
        x, y, z = (rng.choice([rng.randint(-400, -301), rng.randint(-300, 300),
                               rng.randint(212, 700)]) for _ in range(3))
        points.append((rng.getrandbits(16), x, y, z))
    centroids = [near(rng.choice(points), 16, rng, 0x300 + tag) for tag in range(24)]
    for tag, cell in enumerate([(0, 0, 0), (15, 15, 15), (0, 15, 0), (15, 0, 15), (0, 7, 15)]):
        x, y, z = coordinate(config, cell, rng)
        centroids.append((0x380 + tag, x, y, z))
    outside = Record(config, next(numbers), points, centroids, pass2=shuffled(points, rng))
    return [one_row, below, outside] + sphere_frames(numbers, rng) + [past_row_frame(next(numbers), rng)]


# Points on and just outside a sphere

def is_prime(n):
    if n < 2:
        return False
    for p in (2, 3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37):
        if n % p == 0:
            return n == p
    d, s = n - 1, 0
    while d % 2 == 0:
        d, s = d // 2, s + 1
    for a in (2, 3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37):
        x = pow(a, d, n)
        if x in (1, n - 1):
            continue
        for _ in range(s - 1):
            x = x * x % n
            if x == n - 1:
                break
        else:
            return False
    return True


def two_squares(n, rng):
    """(a, b) with a*a + b*b == n, or None when none is found quickly."""
    if n < 1 << 20:
        found = [(a, math.isqrt(n - a * a)) for a in range(math.isqrt(n) + 1)
                 if math.isqrt(n - a * a) ** 2 == n - a * a]
        return rng.choice(found) if found else None
    if n % 4 != 1 or not is_prime(n):
        return None
    # Cornacchia's method: a root of -1 modulo the prime, then Euclid down to below its root
    for base in range(2, 200):
        root = pow(base, (n - 1) // 4, n)
        if root * root % n == n - 1:
            break
    else:
        return None
    a, b = n, root
    while b * b > n:
        a, b = b, a % b
    c = math.isqrt(n - b * b)
    return (b, c) if b * b + c * c == n else None


def component(limit, rng):
    """A difference up to limit whose highest set bit is evenly spread over the 16 positions."""
    top = rng.randint(0, limit.bit_length() - 1)
    return min(limit, rng.randint(1 << top, (2 << top) - 1))


def sphere_offset(target, rng):
    """Differences (dx, dy, dz), each at most 65535, with dx^2 + dy^2 + dz^2 == target."""
    root = math.isqrt(target)
    if root * root == target:
        return sphere_offset_square(root, rng)
    limit = min(65535, root)
    while True:
        first = component(limit, rng)
        rest = two_squares(target - first * first, rng)
        if rest and max(rest) <= 65535:
            offset = [first, *rest]
            rng.shuffle(offset)
            return offset


def sphere_offset_square(radius, rng):
    """Euler's parametrization: radius = m^2 + n^2 + p^2 + q^2 gives a point at distance radius."""
    while True:
        m = rng.randint(0, math.isqrt(radius))
        n = rng.randint(0, math.isqrt(radius - m * m))
        rest = two_squares(radius - m * m - n * n, rng)
        if rest is None:
            continue
        p, q = rest if rng.random() < 0.5 else rest[::-1]
        offset = [abs(m * m + n * n - p * p - q * q), abs(2 * (m * q + n * p)), abs(2 * (n * q - m * p))]
        assert sum(value * value for value in offset) == radius * radius
        rng.shuffle(offset)
        return offset


def place(centre, offset, rng):
    """The point at centre + offset with a sign chosen for each axis, or None outside 16 bits."""
    point = []
    for value, difference in zip(centre, offset):
        sides = [value + sign * difference for sign in (1, -1) if -32768 <= value + sign * difference <= 32767]
        if not sides:
            return None
        point.append(rng.choice(sides))
    return point


def sphere_frame(number, rng, shift, radius, centres, hits_each, misses_each, copies=4):
    """Each centre with hits_each points at exactly the radius and misses_each at radius^2 + 1,
    among them the ones along each axis, and copies of its query one after another so that every
    partition takes it."""
    config = Config(radius=radius, origin_x=-32768, origin_y=-32768, origin_z=-32768,
                    cell_shift=shift, k=32)
    square = radius * radius
    points = []
    expected = []

    def clear_of_others(point, own):
        return all(sum((p - c) ** 2 for p, c in zip(point, centre)) > square
                   for position, centre in enumerate(centres) if position != own)

    for own, centre in enumerate(centres):
        axis = [[radius if a == b else 0 for b in range(3)] for a in range(3)]
        near_axis = [[radius if a == b else int(b == (a + 1) % 3) for b in range(3)] for a in range(3)]
        chosen = {}
        for target, count, fixed in ((square, hits_each, axis), (square + 1, misses_each, near_axis)):
            made = 0
            attempts = 0
            while made < count and attempts < 50 * count:
                attempts += 1
                offset = fixed[made] if made < len(fixed) and attempts <= len(fixed) else sphere_offset(target, rng)
                point = place(centre, offset, rng)
                if point is None or tuple(point) in chosen or not clear_of_others(point, own):
                    continue
                index = rng.getrandbits(16)
                chosen[tuple(point)] = (index, target == square)
                made += 1
            assert made == count, "sphere points not found"
        for (x, y, z), (index, hit) in chosen.items():
            points.append((index, x, y, z))
        expected.append(sum(hit for _, hit in chosen.values()))
    points = shuffled(points, rng)
    centroids = []
    for own, centre in enumerate(centres):
        for copy in range(copies):
            centroids.append((((number & 0xF) << 12) | (own << 4) | copy, *centre))
    record = Record(config, number, points, centroids, pass2=shuffled(points, rng))
    record.check = lambda results: [result.count for result in results] == [
        count for count in expected for _ in range(copies)]
    return record


def sphere_frames(numbers, rng):
    corner = -32768
    return [
        sphere_frame(next(numbers), rng, 15, 65535, [(corner, corner, corner)], 30, 90, copies=24),
        sphere_frame(next(numbers), rng, 15, 46341, [(corner + 7, corner + 300, corner + 81)], 30, 90,
                     copies=24),
        sphere_frame(next(numbers), rng, 15, 32767, [(-3, 5, 1)], 30, 90, copies=8),
        sphere_frame(next(numbers), rng, 14, 16383, [(-16000, 100, -12)], 30, 80),
        sphere_frame(next(numbers), rng, 13, 8191, [(corner + 9000, corner + 9000, corner + 9000),
                                                   (20000, 21000, 19000)], 30, 60),
        sphere_frame(next(numbers), rng, 12, 4095, [(-20000, -20000, -20000), (0, 0, 0),
                                                   (20000, 20000, 20000), (-20000, 20000, 0)], 30, 40),
        sphere_frame(next(numbers), rng, 12, 255, [(-20000, -20000, -20000), (0, 0, 0),
                                                  (20000, 20000, 20000), (-20000, 20000, 0)], 30, 40),
        sphere_frame(next(numbers), rng, 12, 1000, [(-20000, 100, 5000), (7, -7, -20000)], 30, 60),
    ]


def past_row_frame(number, rng, copies=48):
    """A radius wider than the cells: the cell after the centroid's last row (dz = dy = +1) holds
    points inside the radius that the walk must not reach, and the row holds 40 points. The
    centroid's own row is long, so that queries wait in the partitions' queues."""
    config = Config(radius=100, origin_x=-512, origin_y=-512, origin_z=-512, cell_shift=6, k=32)
    centre = (-129, -129, -129)

    def scatter(count, xs, ys, zs):
        return [(rng.getrandbits(16), rng.randint(*xs), rng.randint(*ys), rng.randint(*zs))
                for _ in range(count)]

    row_hits = scatter(12, (-140, -100), (-128, -100), (-128, -100))
    row_misses = scatter(28, (-256, -230), (-128, -65), (-128, -65))
    past = scatter(10, (-64, -55), (-128, -120), (-128, -120))
    own_row = scatter(320, (-256, -240), (-192, -180), (-192, -180))
    points = shuffled(row_hits + row_misses + past + own_row, rng)
    centroids = [(0x500 + copy, *centre) for copy in range(copies)]
    record = Record(config, number, points, centroids, pass2=shuffled(points, rng))
    hits = sorted(index for index, *_ in row_hits)
    record.check = lambda results: all(sorted(result.indices) == hits for result in results)
    return record


RESET_CONFIG = Config(radius=200 | 0xABCD0000, origin_x=-1500, origin_y=-1700 & 0xFFFF,
                      origin_z=(-1900 & 0xFFFF) | 0x12340000, cell_shift=8 | 0xF0, k=20)


def small_frame(config, number, rng, points_count=64, centroid_count=14):
    return clustered_frame(config, number, rng, points_count, centroid_count, clusters=2, outside=0.05)


def resets(rng):
    numbers = frame_numbers()
    records = []
    for position in range(12):
        config = DEFAULT_CONFIG if position in (8, 10) else RESET_CONFIG
        if position == 10:
            cells = [(7, 7, 7), (8, 7, 7)]
            records.append(dense_frame(config, next(numbers), rng, cells, 160, 12))
        elif position == 8:
            records.append(small_frame(config, next(numbers), rng, 64, 30))
        else:
            records.append(small_frame(config, next(numbers), rng, rng.randint(48, 96),
                                       rng.randint(10, 20)))
    return records


def resets_together(rng):
    numbers = frame_numbers()
    return [small_frame(DEFAULT_CONFIG, next(numbers), rng, 80, 16),
            small_frame(random_config(rng, k=24), next(numbers), rng, 80, 16)]


def errors(rng):
    config = RESET_CONFIG
    _, origin, shift, _ = config.effective()
    size = 1 << shift
    numbers = frame_numbers()
    records = []

    def in_cell(cx, index, offset=0):
        return (index, origin[0] + cx * size + 10 + offset, origin[1] + 30, origin[2] + 40)

    def normal():
        records.append(small_frame(config, next(numbers), rng, rng.randint(32, 64), 8))

    def centroids_at(cells, tag):
        return [(tag + n, origin[0] + cx * size + 100, origin[1] + 30, origin[2] + 40)
                for n, cx in enumerate(cells)]

    a, b, c = in_cell(5, 0xA), in_cell(6, 0xB), in_cell(6, 0xC, 50)
    records.append(Record(config, next(numbers), [a, b, c], centroids_at([5, 6, 7, 4], 0x100),
                          pass2=[b, a, in_cell(5, 0xC, 50)]))
    normal()
    point = in_cell(12, 0xD)
    records.append(Record(config, next(numbers), [point], centroids_at([6, 12, 4, 5], 0x200),
                          pass2=[in_cell(4, 0xD)]))
    normal()
    records.append(small_frame(config, next(numbers), rng, 40, 6))
    records[-1].points[39].last = 0
    normal()
    records.append(small_frame(config, next(numbers), rng, 40, 6))
    records[-1].points[-1].last = 0
    normal()
    normal()
    big = points_in_cells(config, [(x, y, 5) for x in range(16) for y in range(16)], 4100, rng)
    records.append(Record(config, next(numbers), big, [near(rng.choice(big), 50, rng, 0x400 + n)
                                                       for n in range(6)], pass2=shuffled(big, rng)))
    normal()

    def other_number(position):
        def edit(record):
            beat = record.points[position]
            beat.user = (beat.user & 1) | ((((beat.user >> 1) + 5) & 0xF) << 1)
        return edit

    records.append(small_frame(config, next(numbers), rng, 40, 6))
    other_number(50)(records[-1])
    records.append(small_frame(config, next(numbers), rng, 40, 6))
    other_number(10)(records[-1])
    normal()
    records.append(small_frame(config, next(numbers), rng, 40, 6))
    records[-1].points[20].user |= 1
    normal()
    normal()
    records.append(Record(config, next(numbers), points_in_cells(config, [(3, 3, 3)], 20, rng), [],
                          marker=True))
    normal()
    records.append(small_frame(config, next(numbers), rng, 48, 10))
    stray = Beat(point_word(0x777, 0, 0, 0), ((records[-1].number + 3) & 0xF) << 1, 1)
    records[-1].queries.insert(4, stray)
    normal()
    return records


def order_frame(config, number, rng, centroid_count=6):
    """Each centroid at a cell centre with a point there and one a little less than the radius
    away along each axis, in the six cells beside it. Pass 2 sends every group in reverse walk
    order, so that any change of origin or cell size reorders the indices of the results."""
    _, origin, shift, _ = config.effective()
    size = 1 << shift
    radius = config.radius & 0xFFFF
    step = radius - rng.randint(1, size // 8)
    assert size // 2 < step <= radius <= size
    sites = [(x, y, z) for x in (2, 6, 10, 13) for y in (2, 6, 10, 13) for z in (2, 6, 10, 13)]
    points = []
    pass2 = []
    centroids = []
    for tag, site in enumerate(rng.sample(sites, centroid_count)):
        centre = [origin[axis] + site[axis] * size + size // 2 for axis in range(3)]
        group = []
        for offset in ((0, 0, -1), (0, -1, 0), (-1, 0, 0), (0, 0, 0), (1, 0, 0), (0, 1, 0), (0, 0, 1)):
            x, y, z = (centre[axis] + offset[axis] * step for axis in range(3))
            group.append((rng.getrandbits(16), x, y, z))
        points += shuffled(group, rng)
        pass2 += group[::-1]
        centroids.append((0x600 + tag, *centre))
    return Record(config, number, points, centroids, pass2=pass2)


def ring(rng):
    numbers = frame_numbers()
    configs = [random_config(rng, k=rng.choice([12, 20, 32])) for _ in range(8)]
    configs[6] = Config(radius=470, origin_x=-4000, origin_y=-3000, origin_z=-5000, cell_shift=9, k=24)
    names = ["unchanged", "written", "committed", "early", "late", "next", "near", "after_near"]
    use = [0, 0, 1, 2, 2, 3, 3, 4]
    records = []
    for name, config_number in zip(names, use):
        records.append(small_frame(configs[config_number], next(numbers), rng, 64, 12))
    records.append(order_frame(configs[6], next(numbers), rng))
    near_frame = records[6]
    alternative = Record(configs[4], near_frame.number, [], [], alternative_of=6)
    alternative.points = [Beat(beat.data, beat.user, beat.last) for beat in near_frame.points]
    alternative.queries = [Beat(beat.data, beat.user, beat.last) for beat in near_frame.queries]
    records.append(alternative)
    records.append(Record(configs[5], 0, [], [], alternative_of=CONFIG_ONLY))
    return records


# A planted fault clears bit 5 of word 17 in each marked macro. That word holds slots 136 to 143
# and 2,184 to 2,191 in a partition, and cells 544 to 575 in the offset table, so the MBIST runs'
# frames keep below 136 points and above cell 575, and every macro may carry the fault.
FAULT_FREE_CELL = 576


def mbist_frame(config, number, rng, points_count, centroid_count):
    while True:
        record = clustered_frame(config, number, rng, points_count, centroid_count, clusters=2, outside=0)
        cells = [cell_index(*cell_of(beat.data, config)) for beat in record.points]
        if min(cells) >= FAULT_FREE_CELL:
            return record


def mbist(rng, count):
    numbers = frame_numbers()
    return [mbist_frame(DEFAULT_CONFIG, next(numbers), rng, 64, 20 if n == 1 else 10)
            for n in range(count)]


def tap(rng):
    numbers = frame_numbers()
    return [small_frame(RESET_CONFIG, next(numbers), rng, 200, 40) for _ in range(2)]


RUNS = {
    "workload": workload,
    "latency": latency,
    "random_stalls": random_stalls,
    "dense_k32": dense_k32,
    "edges": edges,
    "resets": resets,
    "resets_together": resets_together,
    "errors": errors,
    "ring": ring,
    "mbist_pass": lambda rng: mbist(rng, 6),
    "mbist_fault": lambda rng: mbist(rng, 3),
    "tap": tap,
}


def model(records):
    sequence = [record for record in records if record.alternative_of is None]
    configs = {id(beat): record.config for record in sequence for beat in record.points}
    for position, record in enumerate(records):
        for beat in record.points + record.queries:
            beat.source = position
    points = [beat for record in sequence for beat in record.points]
    queries = [beat for record in sequence for beat in record.queries]
    results = Unit().run(points, queries, config_at=lambda beat: configs[id(beat)])
    for result in results:
        records[result.source].results.append(result)
    for record in records:
        if hasattr(record, "check"):
            assert record.check(record.results), "vector self-check failed"
    for position, record in enumerate(records):
        if record.alternative_of is not None and record.points:
            copies = [Beat(beat.data, beat.user, beat.last, position) for beat in record.points]
            queries = [Beat(beat.data, beat.user, beat.last, position) for beat in record.queries]
            record.results = Unit().run(copies, queries, config_at=lambda beat: record.config)


def words(records):
    out = []
    for record in records:
        ring_words = record.config.words() + [(COMMIT, 0)]
        out.append((HEADER, (len(ring_words) << 48) | (len(record.points) << 32)
                    | (len(record.queries) << 16) | len(record.results)))
        if record.alternative_of is None:
            kind, main = 0, 0
        elif record.alternative_of == CONFIG_ONLY:
            kind, main = 2, 0
        else:
            kind, main = 1, record.alternative_of
        out.append((FLAGS, (kind << 48) | (main << 32) | (record.number << 16)))
        for address, data in ring_words:
            out.append((RING, (address << 32) | data))
        for beat in record.points + record.queries:
            out.append((0x40 | (beat.last << 5) | beat.user, beat.data))
        for result in record.results:
            out.append((RESULT, (result.candidates << 48) | (result.walk_beats << 32)
                        | (result.k << 26) | (result.loose << 25) | (result.error << 24)
                        | (result.count << 16) | result.tag))
            for first in range(0, result.count, 4):
                packed = 0
                for j, index in enumerate(result.indices[first:first + 4]):
                    packed |= index << (16 * j)
                out.append((INDICES, packed))
    out.append((END, 0))
    return out


def summary(name, records):
    lines = []
    for position, record in enumerate(records):
        exact = [result for result in record.results if not result.loose]
        if not record.results:
            lines.append(f"{name}[{position}]: {len(record.points)} beats, no results")
            continue
        mean_w = sum(result.walk_beats for result in exact) / max(1, len(exact))
        counts = [result.count for result in exact]
        lines.append(f"{name}[{position}]: {len(record.points)} beats, {len(record.results)} results, "
                     f"{len(record.results) - len(exact)} with error, mean W {mean_w:.2f}, "
                     f"counts {min(counts, default=0)}..{max(counts, default=0)}, "
                     f"K {record.results[0].k}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=20260)
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    for number, (name, build) in enumerate(RUNS.items()):
        rng = random.Random(arguments.seed * 100 + number)
        records = build(rng)
        model(records)
        path = os.path.join(arguments.out, name + ".hex")
        with open(path, "w") as handle:
            handle.write(f"// Generated by {COMMAND} --seed {arguments.seed}; do not edit\n")
            for control, data in words(records):
                handle.write(f"{control:02x}{data:016x}\n")
        if arguments.verbose:
            print("\n".join(summary(name, records)), file=sys.stderr)


if __name__ == "__main__":
    main()
