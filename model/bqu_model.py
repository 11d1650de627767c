"""Reference model of Crestview-BQU at its ports.

The model follows the streams beat by beat, in the order in which the unit takes them, and returns
every result that the testbench checks. A result of a frame with the error flag carries only its tag
and the error bit, because the interface leaves its count and indices open beyond a count of at most K.
"""

from dataclasses import dataclass, field

GRID = 16
CELLS = GRID ** 3
FRAME_POINTS = 4096
LANES_FOR_BOUND = 8
LATENCY_FIXED = 42

# Ring register addresses
RADIUS = 0x10
ORIGIN_X = 0x11
ORIGIN_Y = 0x12
ORIGIN_Z = 0x13
CELL_SHIFT = 0x14
LIST_K = 0x15
COMMIT = 0x17
NODE_REGISTERS = (RADIUS, ORIGIN_X, ORIGIN_Y, ORIGIN_Z, CELL_SHIFT, LIST_K)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


@dataclass(frozen=True)
class Config:
    """Register values as written on the ring (raw, unused bits included)."""
    radius: int = 256
    origin_x: int = -2048
    origin_y: int = -2048
    origin_z: int = -2048
    cell_shift: int = 8
    k: int = 32

    def words(self):
        return [(RADIUS, self.radius & 0xFFFFFFFF),
                (ORIGIN_X, self.origin_x & 0xFFFFFFFF),
                (ORIGIN_Y, self.origin_y & 0xFFFFFFFF),
                (ORIGIN_Z, self.origin_z & 0xFFFFFFFF),
                (CELL_SHIFT, self.cell_shift & 0xFFFFFFFF),
                (LIST_K, self.k & 0xFFFFFFFF)]

    def effective(self):
        k = self.k & 0x3F
        k = 1 if k == 0 else min(k, 32)
        return (self.radius & 0xFFFF,
                (signed16(self.origin_x), signed16(self.origin_y), signed16(self.origin_z)),
                self.cell_shift & 0xF, k)


DEFAULT_CONFIG = Config()


def point_word(index, x, y, z):
    return ((index & 0xFFFF) << 48) | ((z & 0xFFFF) << 32) | ((y & 0xFFFF) << 16) | (x & 0xFFFF)


def split_word(word):
    return (signed16(word), signed16(word >> 16), signed16(word >> 32), (word >> 48) & 0xFFFF)


def axis_cell(value, origin, shift):
    difference = signed16(value) - signed16(origin)
    return min(max(difference >> shift, 0), GRID - 1)


def cell_of(word, config):
    _, origin, shift, _ = config.effective()
    x, y, z, _ = split_word(word)
    return (axis_cell(x, origin[0], shift), axis_cell(y, origin[1], shift),
            axis_cell(z, origin[2], shift))


def cell_index(cx, cy, cz):
    return 256 * cz + 16 * cy + cx


@dataclass
class Beat:
    data: int
    user: int = 0
    last: int = 0
    source: int = 0


@dataclass
class Result:
    tag: int
    error: int
    count: int = 0
    indices: list = field(default_factory=list)
    loose: int = 0
    candidates: int = 0
    walk_beats: int = 0
    k: int = 32
    source: int = 0

    def beats(self):
        """Packet beats as integers of 256 bits."""
        words = [self.tag | (self.count << 16) | (self.error << 22)]
        for position, index in enumerate(self.indices[:14]):
            words[0] |= index << (32 + 16 * position)
        rest = self.indices[14:]
        if self.count > 14:
            words.append(sum(index << (16 * j) for j, index in enumerate(rest[:16])))
        if self.count > 30:
            words.append(sum(index << (16 * j) for j, index in enumerate(rest[16:32])))
        return words


class FrameStore:
    """Offset table and sorted points of one frame, as left by the scatter pass."""

    def __init__(self, config):
        self.config = config
        self.counts = [0] * CELLS
        self.slots = [None] * FRAME_POINTS
        self.pointer = None

    def histogram(self, word):
        cx, cy, cz = cell_of(word, self.config)
        self.counts[cell_index(cx, cy, cz)] += 1

    def prefix(self):
        self.pointer = []
        total = 0
        for count in self.counts:
            self.pointer.append(total)
            total += count

    def scatter(self, word):
        cx, cy, cz = cell_of(word, self.config)
        cell = cell_index(cx, cy, cz)
        slot = self.pointer[cell]
        if slot < FRAME_POINTS:
            self.slots[slot] = word
            self.pointer[cell] += 1

    def row_range(self, first_cell, last_cell):
        start = self.pointer[first_cell - 1] if first_cell > 0 else 0
        return start, self.pointer[last_cell]

    def rows(self, cx, cy, cz):
        for dz in (-1, 0, 1):
            for dy in (-1, 0, 1):
                y, z = cy + dy, cz + dz
                if not (0 <= y < GRID and 0 <= z < GRID):
                    yield 0, 0
                    continue
                first = cell_index(max(cx - 1, 0), y, z)
                last = cell_index(min(cx + 1, GRID - 1), y, z)
                start, end = self.row_range(first, last)
                yield (start, end) if end > start else (0, 0)

    def query(self, word):
        radius, _, _, k = self.config.effective()
        x, y, z, tag = split_word(word)
        cx, cy, cz = cell_of(word, self.config)
        limit = radius * radius
        hits = []
        candidates = 0
        walk_beats = 0
        for start, end in self.rows(cx, cy, cz):
            length = end - start
            candidates += length
            walk_beats += -(-length // LANES_FOR_BOUND)
            for slot in range(start, end):
                px, py, pz, index = split_word(self.slots[slot])
                if (px - x) ** 2 + (py - y) ** 2 + (pz - z) ** 2 <= limit:
                    hits.append(index)
        listed = hits[:k]
        return Result(tag=tag, error=0, count=len(listed), indices=listed,
                      candidates=candidates, walk_beats=walk_beats, k=k)


class Unit:
    """The unit's frame sequence over the beats it takes, without resets."""

    WAIT, HISTOGRAM, SCATTER, QUERY = range(4)

    def __init__(self, config=DEFAULT_CONFIG):
        self.config = config
        self.first_since_clear = True
        self.previous_last = 0
        self.frames = []

    def run(self, point_beats, query_beats, config_at=None):
        """Returns the results in order. config_at(beat) gives the configuration that the core holds
        when that pass-1 beat starts a frame (the last one committed before it)."""
        results = []
        points = iter(point_beats)
        queries = iter(query_beats)
        state = self.WAIT
        store = None
        frame_number = None
        error = 0
        for beat in points:
            last = beat.last
            pass_bit = beat.user & 1
            number = (beat.user >> 1) & 0xF
            if state == self.WAIT:
                starts = pass_bit == 0 and (self.first_since_clear or self.previous_last)
                self.previous_last = last
                self.first_since_clear = False
                if not starts:
                    continue
                config = config_at(beat) if config_at else self.config
                store = FrameStore(config)
                frame_number = number
                error = 0
                length = [0, 0]
                checksum = [0, 0]
                state = self.HISTOGRAM
            else:
                self.previous_last = last

            if state == self.HISTOGRAM:
                if pass_bit != 0:
                    error = 1
                    state = self.SCATTER
                    store.prefix()
                    continue
                if number != frame_number:
                    error = 1
                    continue
                if length[0] >= FRAME_POINTS:
                    error = 1
                else:
                    length[0] += 1
                    checksum[0] = (checksum[0] + beat.data) & (2 ** 64 - 1)
                    store.histogram(beat.data)
                if last:
                    state = self.SCATTER
                    store.prefix()
                continue

            if state == self.SCATTER:
                ended = False
                if pass_bit != 1:
                    error = 1
                    ended = True
                elif number != frame_number:
                    error = 1
                else:
                    if length[1] >= FRAME_POINTS:
                        error = 1
                    else:
                        length[1] += 1
                        checksum[1] = (checksum[1] + beat.data) & (2 ** 64 - 1)
                        store.scatter(beat.data)
                    ended = bool(last)
                if not ended:
                    continue
                if length[0] != length[1] or checksum[0] != checksum[1]:
                    error = 1
                self.frames.append((frame_number, error, store.config))
                self._query_phase(queries, store, frame_number, error, results)
                state = self.WAIT
        return results

    def _query_phase(self, queries, store, frame_number, error, results):
        _, _, _, k = store.config.effective()
        for beat in queries:
            number = (beat.user >> 1) & 0xF
            if number != frame_number:
                continue
            if beat.user & 1:
                return
            if error:
                result = Result(tag=(beat.data >> 48) & 0xFFFF, error=1, loose=1, k=k)
            else:
                result = store.query(beat.data)
            result.source = beat.source
            results.append(result)
            if beat.last:
                return
        raise RuntimeError("query stream ended inside a query phase")


def latency_bound(candidates):
    return LATENCY_FIXED + candidates // 8


def check_results(seen, expected):
    """Raises AssertionError at the first difference between two result lists."""
    if len(seen) != len(expected):
        raise AssertionError(f"{len(seen)} results, expected {len(expected)}")
    for number, (got, want) in enumerate(zip(seen, expected)):
        if got.tag != want.tag or got.error != want.error:
            raise AssertionError(f"result {number}: tag/error {got.tag:#x}/{got.error}, "
                                 f"expected {want.tag:#x}/{want.error}")
        if want.loose:
            if got.count > want.k:
                raise AssertionError(f"result {number}: count {got.count} above K {want.k}")
            continue
        if got.count != want.count or got.indices != want.indices:
            raise AssertionError(f"result {number}: list {got.indices}, expected {want.indices}")
