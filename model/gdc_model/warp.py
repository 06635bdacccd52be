# Warp arithmetic

from dataclasses import dataclass, field

from .bicubic import filter_window
from .packets import field as bits

STRIP_WIDTH = 128
WINDOW_ROWS = 60
ROW_SAMPLES = 192
BASE_ALIGN = 12
BASE_MARGIN = 24
BEATS_PER_ROW = 16
VERTEX_STRIDE = 17


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


@dataclass(frozen=True)
class MeshConfig:
    cols: int
    rows: int
    cell_log2: int
    huber: int

    @property
    def cell_size(self):
        return 1 << self.cell_log2

    @property
    def cells(self):
        return self.cols * self.rows

    @property
    def width(self):
        return self.cols * self.cell_size

    @property
    def height(self):
        return self.rows * self.cell_size


def vertex_index(i, j):
    return VERTEX_STRIDE * j + i


@dataclass(frozen=True)
class WarpCommand:
    reuse: bool
    x0: int
    y0: int
    width: int
    height: int
    src_base: int
    src_stride: int
    src_width: int
    src_height: int

    @classmethod
    def from_words(cls, words):
        first, second, third = words
        return cls(
            reuse=bool(bits(first, 59, 59)),
            x0=bits(first, 47, 36),
            y0=bits(first, 35, 24),
            width=bits(first, 23, 12) + 1,
            height=bits(first, 11, 0) + 1,
            src_base=bits(second, 39, 0),
            src_stride=bits(third, 63, 48),
            src_width=bits(third, 28, 16),
            src_height=bits(third, 12, 0),
        )

    def source_valid(self):
        return (self.src_width > 0 and self.src_height > 0
                and self.src_base % 16 == 0 and self.src_stride % 16 == 0)

    def inside(self, config):
        return self.x0 + self.width <= config.width and self.y0 + self.height <= config.height


def sharing_cells(config, i, j):
    return [(ci, cj) for cj in (j - 1, j) for ci in (i - 1, i)
            if 0 <= ci < config.cols and 0 <= cj < config.rows]


def vertex_means(config, sums):
    """Vertex (i, j) -> (X, Y) in 1/256 pixel from the back-table sums."""
    means = {}
    for j in range(config.rows + 1):
        for i in range(config.cols + 1):
            count = len(sharing_cells(config, i, j))
            shift = count.bit_length() - 1
            sx, sy = sums.get(vertex_index(i, j), (0, 0))
            means[(i, j)] = (wrap32(sx) >> shift, wrap32(sy) >> shift)
    return means


def source_position(config, vertices, x, y):
    """Source position of output pixel (x, y) in 1/64 pixel."""
    k = config.cell_log2
    size = 1 << k
    i = x >> k
    j = y >> k
    a = x - (i << k)
    b = y - (j << k)
    w00 = (size - a) * (size - b)
    w10 = a * (size - b)
    w01 = (size - a) * b
    w11 = a * b
    v00 = vertices[(i, j)]
    v10 = vertices[(i + 1, j)]
    v01 = vertices[(i, j + 1)]
    v11 = vertices[(i + 1, j + 1)]
    rounding = 1 << (2 * k + 1)
    shift = 2 * k + 2
    px = (w00 * v00[0] + w10 * v10[0] + w01 * v01[0] + w11 * v11[0] + rounding) >> shift
    py = (w00 * v00[1] + w10 * v10[1] + w01 * v01[1] + w11 * v11[1] + rounding) >> shift
    return px, py


def clamp(value, low, high):
    return min(max(value, low), high)


def top_base(src_width):
    return max(-((ROW_SAMPLES - src_width) // BASE_ALIGN) * BASE_ALIGN, 0)


def base_column(left, src_width):
    return min(max((left - BASE_MARGIN) // BASE_ALIGN * BASE_ALIGN, 0), top_base(src_width))


@dataclass
class StripRecord:
    left: int
    width: int
    rows_taken: int = 0
    bases: set = field(default_factory=set)
    min_column: int = 1 << 30
    max_column: int = -1


@dataclass
class WarpResult:
    command: WarpCommand
    config: MeshConfig
    vertices: dict
    rows: list = field(default_factory=list)
    axi_beats: int = 0
    fetches: list = field(default_factory=list)
    strips: list = field(default_factory=list)
    release_clamps: int = 0
    limit_clamps: int = 0
    span_misses: int = 0

    @property
    def error(self):
        return bool(self.release_clamps or self.limit_clamps or self.span_misses)

    @property
    def pixels(self):
        return sum(len(row) for row in self.rows)


def window_taps(config, vertices, command, x, y):
    px, py = source_position(config, vertices, x, y)
    column = px >> 6
    row = py >> 6
    columns = [clamp(column + t - 1, 0, command.src_width - 1) for t in range(4)]
    rows = [clamp(row + t - 1, 0, command.src_height - 1) for t in range(4)]
    return columns, rows, px & 63, py & 63


def run_warp(config, vertices, command, memory):
    result = WarpResult(command, config, vertices)
    source_rows = {}

    def source_row(r):
        if r not in source_rows:
            source_rows[r] = [memory.sample(command.src_base, command.src_stride, r, c)
                              for c in range(command.src_width)]
        return source_rows[r]

    region_right = command.x0 + command.width
    for strip_left in range(command.x0, region_right, STRIP_WIDTH):
        strip_right = min(strip_left + STRIP_WIDTH, region_right)
        strip = StripRecord(strip_left, strip_right - strip_left)
        result.strips.append(strip)
        line = None
        high = None
        bases = {}

        for y in range(command.y0, command.y0 + command.height):
            taps = [window_taps(config, vertices, command, x, y) for x in range(strip_left, strip_right)]

            # row footprint and release line
            top = min(t[1][0] for t in taps)
            bottom = max(t[1][3] for t in taps)
            left = min(t[0][0] for t in taps)
            line = top if line is None else max(line, top)

            # take new source rows
            first = line if high is None else max(high + 1, line)
            last = min(bottom, line + WINDOW_ROWS - 1)
            if first <= last:
                base = base_column(left, command.src_width)
                for r in range(first, last + 1):
                    bases[r] = base
                    result.fetches.append((r, base))
                strip.rows_taken += last - first + 1
                strip.bases.add(base)
                result.axi_beats += BEATS_PER_ROW * (last - first + 1)
                high = last

            # filter every pixel of the row
            samples = []
            for columns, rows, phase_h, phase_v in taps:
                strip.min_column = min(strip.min_column, columns[0])
                strip.max_column = max(strip.max_column, columns[3])
                window = []
                for r in rows:
                    if r < line:
                        r = line
                        result.release_clamps += 1
                    elif r > line + WINDOW_ROWS - 1:
                        r = line + WINDOW_ROWS - 1
                        result.limit_clamps += 1
                    base = bases[r]
                    if columns[0] < base or columns[3] > base + ROW_SAMPLES - 1:
                        window.append((0, 0, 0, 0))
                        result.span_misses += 1
                    else:
                        data = source_row(r)
                        window.append(tuple(data[c] for c in columns))
                samples.append(filter_window(window, phase_h, phase_v))
            result.rows.append(samples)

    return result


def output_beats(rows, lanes):
    """Beats as (pix_last, pix_keep, pix_data) for every strip row in order."""
    beats = []
    for samples in rows:
        for start in range(0, len(samples), lanes):
            group = samples[start:start + lanes]
            data = 0
            for lane, sample in enumerate(group):
                data |= sample << (10 * lane)
            keep = (1 << len(group)) - 1
            beats.append((start + lanes >= len(samples), keep, data))
    return beats
