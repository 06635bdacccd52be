#!/usr/bin/env python3
# Test case generator

import argparse
import math
import os
import random
import sys
import time
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gdc_model.casefiles import write_case
from gdc_model.engine import Engine
from gdc_model.packets import Stream, cell_header, config_word, correspondence_word, warp_words
from gdc_model.scenes import CellRows, Perspective, Rotation, correspondences, grid_points, random_points
from gdc_model.source import SAMPLES_PER_WORD, Memory, make_image, row_stride
from gdc_model.warp import ROW_SAMPLES, MeshConfig, vertex_means

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HUBER = 8
CASES = {}
FETCHED_ONLY = set()


def case(function):
    CASES[function.__name__] = function
    return function


def fetched_only(function):
    """Write only the source words that the warps read, to keep a wide source small."""
    FETCHED_ONLY.add(function.__name__)
    return function


class Source:
    def __init__(self, memory, base, width, height, seed, stride=None, band=None):
        self.base = base
        self.stride = stride or row_stride(width)
        self.width = width
        self.height = height

        # a band (first row, rows) leaves the other rows unwritten, so they read as zero
        first, rows = band or (0, height)
        memory.store_image(base + first * self.stride, self.stride, make_image(width, rows, seed))

    def fields(self):
        return dict(src_base=self.base, src_stride=self.stride, src_width=self.width, src_height=self.height)


def mesh_cells(config, mapping, rng, counts=16, noise=0, outlier_cells=()):
    """Cell index -> correspondences for every cell of the mesh."""
    cells = {}
    for index in range(config.cells):
        i = index % config.cols
        j = index // config.cols
        count = counts(index) if callable(counts) else counts
        if count == 16:
            points = grid_points(config.cell_size, 16)
        else:
            points = random_points(rng, config.cell_size, count)
        outliers = (1 + index % 2) if index in outlier_cells else 0
        cells[index] = correspondences(mapping, config.cell_size, i, j, points, rng, noise, outliers)
    return cells


def send_mesh(stream, config, cells, order=None):
    stream.config(config.cols, config.rows, config.cell_log2, config.huber)
    for index in order if order is not None else sorted(cells):
        stream.cell(index, cells[index])


def vertex_error(config, vertices, mapping):
    """Worst distance in pixels between the vertices and the true mapping."""
    worst = 0.0
    size = config.cell_size
    for (i, j), (x, y) in vertices.items():
        sx, sy = mapping(Fraction(i * size), Fraction(j * size))
        worst = max(worst, math.hypot(float(Fraction(x, 256) - sx), float(Fraction(y, 256) - sy)))
    return worst


def reference_warp(sense, offset):
    return Rotation(2 * sense, (128, 64), width=256, rise=24, offset=offset)


def fetched_words(engine):
    """Memory word numbers (byte address / 8) of every source word that the warps fetch."""
    words = set()
    for warp in engine.warps:
        command = warp.command
        for row, base in warp.fetches:
            first = (command.src_base + row * command.src_stride) // 8 + base // SAMPLES_PER_WORD
            words.update(range(first, first + ROW_SAMPLES // SAMPLES_PER_WORD))
    return words


# cases

@case
def workload(rng, memory, stream):
    source = Source(memory, 0x10000, 288, 184, seed=11)
    mapping_a = reference_warp(1, (16, 12))
    config_a = MeshConfig(8, 4, 5, HUBER)
    cells_a = mesh_cells(config_a, mapping_a, rng, noise=2, outlier_cells=(3, 12, 21, 30))
    send_mesh(stream, config_a, cells_a)
    stream.warp(0, 0, 256, 128, **source.fields())

    # next mesh, fitted during warp A
    mapping_b = Rotation(-1, (128, 64), width=256, rise=12, offset=(20, 24))
    config_b = MeshConfig(8, 4, 5, HUBER)
    cells_b = mesh_cells(config_b, mapping_b, rng, counts=8, noise=2)
    send_mesh(stream, config_b, cells_b, order=rng.sample(sorted(cells_b), len(cells_b)))
    stream.warp(64, 40, 136, 24, **source.fields())
    return [mapping_a, mapping_b]


@case
def mirror(rng, memory, stream):
    source = Source(memory, 0x10000, 288, 184, seed=12)
    mapping = reference_warp(-1, (16, 12))
    config = MeshConfig(8, 4, 5, HUBER)
    cells = mesh_cells(config, mapping, rng, noise=2, outlier_cells=(5, 10, 19, 28))
    send_mesh(stream, config, cells)
    stream.warp(0, 0, 256, 128, **source.fields())
    return [mapping]


@case
def fit_only(rng, memory, stream):
    mapping = reference_warp(1, (16, 12))
    config = MeshConfig(8, 4, 5, HUBER)
    cells = mesh_cells(config, mapping, rng, noise=2, outlier_cells=(2, 9, 23, 31))
    send_mesh(stream, config, cells, order=rng.sample(sorted(cells), len(cells)))
    return [mapping]


@case
def largest(rng, memory, stream):
    source = Source(memory, 0x40000, 300, 232, seed=13)
    mapping = Perspective(Fraction(101, 100), Fraction(-3, 100), 14,
                          Fraction(2, 100), Fraction(98, 100), 10,
                          Fraction(4, 100000), Fraction(-3, 100000))
    config = MeshConfig(16, 12, 4, HUBER)
    cells = mesh_cells(config, mapping, rng, counts=lambda index: 4 + index % 3, noise=1)

    # every cell but the last one sent is repeated as an empty packet, so each bit of the map is checked
    order = list(range(1, config.cells)) + [0]
    stream.config(config.cols, config.rows, config.cell_log2, config.huber)
    for number, index in enumerate(order[:-1]):
        stream.cell(index, cells[index])
        if number % 2:
            stream.cell(index, [])
            stream.cell(order[number - 1], [])
    stream.cell(order[-2], [])
    stream.cell(config.cells, [])
    stream.cell(255, [])
    stream.cell(order[-1], cells[order[-1]])

    # an odd left column and width put cell ends on odd strip columns, and at 2 or 3 lanes give beats across
    # two cells and a partial last beat in each row of the second strip
    stream.warp(1, 0, 255, 192, **source.fields())
    return [mapping]


@case
def malformed(rng, memory, stream):
    source = Source(memory, 0x20000, 160, 112, seed=14)
    mapping = Rotation(1, (48, 32), offset=(Fraction(33, 10), Fraction(27, 10) + 8))
    config = MeshConfig(6, 4, 4, HUBER)
    cells = mesh_cells(config, mapping, rng, counts=5, noise=1)

    # parser errors, then a clear
    stream.cell(5, cells[5])
    stream.clear()
    stream.packet([7 << 60, 0x1234])
    stream.packet([config_word(6, 4, 4, HUBER), 0])
    stream.packet([cell_header(3, 4)] + [correspondence_word(*c) for c in cells[3][:3]])
    stream.config(6, 13, 4, HUBER)
    stream.config(6, 4, 9, HUBER)

    # three cells of a mesh that the next configuration abandons
    stream.config(6, 4, 4, HUBER)
    for index in (0, 7, 14):
        stream.cell(index, cells[index])

    # 0 to 3 correspondences at corners, on edges and inside, and one singular cell
    degenerate = {0: 0, 5: 1, 18: 2, 23: 3, 2: 0, 6: 1, 17: 2, 22: 3, 7: 0, 10: 1, 14: 2, 15: 3}
    for index, count in degenerate.items():
        cells[index] = cells[index][:count]
    x, y, dx, dy = cells[9][0]
    cells[9] = [(x, y, dx, dy)] * 8

    # positions at or above 16 * C, which wrap
    cells[1] = [(x + 256 * (1 + k % 3), y + 512, dx, dy) for k, (x, y, dx, dy) in enumerate(cells[1])]

    # ignored header bits set, a duplicate, cells outside the mesh and a cell of 17
    stream.packet([config_word(6, 4, 4, HUBER) | 0x5A5A5A5A])
    order = [index for index in rng.sample(range(24), 24) if index != 20]
    for number, index in enumerate(order):
        words = [correspondence_word(*c) for c in cells[index]]
        stream.packet([cell_header(index, len(words)) | (0x2AAAAAAAAAAA if number % 2 else 0)] + words)
        if number == 4:
            stream.cell(order[2], cells[order[0]])
        if number == 9:
            stream.cell(24, cells[1])
            stream.cell(200, cells[1])
        if number == 14:
            stream.cell(11, cells[11] * 3 + cells[11][:2], count=17)

    # a second copy of cell 0, the one cell that largest never repeats
    stream.cell(0, [])

    # the warp waits for the missing cell
    stream.warp(0, 0, 96, 64, **source.fields())
    stream.cell(20, cells[20])

    # a mesh with another cell size while warp A runs
    mapping_b = Rotation(-1, (64, 32), offset=(10, -10))
    config_b = MeshConfig(2, 1, 6, HUBER)
    cells_b = mesh_cells(config_b, mapping_b, rng, counts=6, noise=1)
    send_mesh(stream, config_b, cells_b)
    first, second, third = warp_words(4, 8, 120, 40, **source.fields())
    stream.packet([first | 0x7FF << 48, second | 0xABCDEF << 40, third | 0x7FFFF << 29 | 0x7 << 13])
    stream.warp(0, 0, 200, 64, reuse=True, **source.fields())
    return [None, mapping_b]


@case
def outside(rng, memory, stream):
    source = Source(memory, 0x8000, 240, 240, seed=15)
    mapping = CellRows(16, [(40, 40), (40, 40), (0, 0), (-24, 40), (-24, 40), (-24, 40)])
    config = MeshConfig(4, 6, 4, HUBER)
    cells = mesh_cells(config, mapping, rng, counts=6)

    # an empty cell row inside the mesh, and one cell far below its neighbours
    for index in range(8, 12):
        cells[index] = []
    cells[19] = correspondences(CellRows(16, [(-24, 200)]), 16, 3, 4, random_points(rng, 16, 6))
    send_mesh(stream, config, cells)
    stream.warp(0, 0, 64, 96, **source.fields())
    return [None]


@case
def tall(rng, memory, stream):
    source = Source(memory, 0x20000, 300, 800, seed=16)
    mapping = Rotation(2, (64, 384), height=768, drift=48, offset=(70, 16))
    config = MeshConfig(2, 12, 6, HUBER)
    cells = mesh_cells(config, mapping, rng, counts=8, noise=1)
    send_mesh(stream, config, cells)
    stream.warp(0, 0, 128, 768, **source.fields())
    return [mapping]


@case
def small(rng, memory, stream):
    source = Source(memory, 0x1000, 120, 96, seed=17)
    mapping_a = Rotation(Fraction(3, 2), (32, 32), width=64, rise=6, offset=(20, 12))
    config_a = MeshConfig(2, 2, 5, HUBER)
    cells_a = mesh_cells(config_a, mapping_a, rng, noise=1, outlier_cells=(1,))
    send_mesh(stream, config_a, cells_a)
    stream.warp(0, 0, 64, 64, **source.fields())

    mapping_b = Rotation(-2, (32, 32), offset=(30, 18))
    config_b = MeshConfig(2, 2, 5, HUBER)
    cells_b = mesh_cells(config_b, mapping_b, rng, counts=5, noise=1)
    send_mesh(stream, config_b, cells_b)
    stream.warp(1, 16, 63, 32, **source.fields())

    # a mesh of another cell size, held while mesh B waits for its swap behind warp A
    mapping_c = Rotation(1, (32, 32), offset=(66, 44))
    config_c = MeshConfig(1, 1, 6, HUBER)
    cells_c = mesh_cells(config_c, mapping_c, rng, noise=1)
    send_mesh(stream, config_c, cells_c)
    stream.warp(0, 8, 64, 40, **source.fields())
    stream.warp(8, 8, 48, 48, reuse=True, **source.fields())
    return [mapping_a, mapping_b, mapping_c, mapping_c]


@case
def dropped_warp(rng, memory, stream):
    source = Source(memory, 0x1000, 120, 96, seed=18)
    mapping_a = Rotation(1, (16, 16), offset=(24, 14))
    config = MeshConfig(2, 2, 4, HUBER)
    cells_a = mesh_cells(config, mapping_a, rng)
    send_mesh(stream, config, cells_a)

    # one column outside the mesh: mesh A is swapped in, the warp is dropped, and the reuse warp runs on A
    stream.warp(0, 0, 33, 32, **source.fields())
    stream.warp(0, 8, 32, 16, reuse=True, **source.fields())

    # the next mesh in the documented order
    mapping_b = Rotation(-2, (16, 16), offset=(50, 40))
    cells_b = mesh_cells(config, mapping_b, rng, counts=6)
    send_mesh(stream, config, cells_b)
    stream.warp(0, 0, 32, 32, **source.fields())
    return [mapping_a, mapping_b]


@case
def right_edge(rng, memory, stream):
    source = Source(memory, 0x40000, 256, 8, seed=19, stride=512)
    mapping = CellRows(16, [(240, 0)])
    config = MeshConfig(1, 1, 4, HUBER)
    send_mesh(stream, config, mesh_cells(config, mapping, rng))

    # source widths 4, 11 and 1 samples above 192 + 12m, whose last columns only a base column rounded up holds
    stream.warp(0, 0, 16, 4, **source.fields())
    for width in (203, 193):
        stream.warp(0, 0, 16, 4, reuse=True, **dict(source.fields(), src_width=width))
    return [mapping] * 3


@case
@fetched_only
def widest(rng, memory, stream):
    source = Source(memory, 0x10000, 4116, 270, seed=20, band=(96, 16))
    mapping = CellRows(256, [(2, 1)])
    config = MeshConfig(16, 1, 8, HUBER)
    send_mesh(stream, config, mesh_cells(config, mapping, rng))

    # the widest region, 32 strips, then a reuse warp that must start after it
    stream.warp(0, 100, 4096, 1, **source.fields())
    stream.warp(4080, 100, 16, 2, reuse=True, **source.fields())
    return [mapping] * 2


@case
@fetched_only
def downscale(rng, memory, stream):
    source = Source(memory, 0x10000, 1032, 288, seed=21)
    mapping = Perspective(2, 0, 0, Fraction(1, 20), Fraction(3, 5), 100, 0, 0)
    config = MeshConfig(4, 2, 7, HUBER)
    send_mesh(stream, config, mesh_cells(config, mapping, rng))

    # short regions of two or three strips, on sources 192 + 12m wide that reach their right columns
    regions = [(171, 237, 244, 1)]
    while len(regions) < 16:
        width = rng.randrange(129, 301)
        height = rng.randrange(1, 4)
        regions.append((rng.randrange(0, config.width - width + 1), rng.randrange(0, config.height - height + 1),
                        width, height))
    for number, (x0, y0, width, height) in enumerate(regions):
        reach = 2 * (x0 + width) + 2
        src_width = 192 + 12 * rng.randrange(-(-(reach - 192) // 12), 71)
        stream.warp(x0, y0, width, height, reuse=number > 0, **dict(source.fields(), src_width=src_width))
    return [mapping] * len(regions)


@case
def short_warps(rng, memory, stream):
    source = Source(memory, 0x2000, 96, 80, seed=22)
    mapping = Rotation(Fraction(3, 2), (16, 16), width=32, rise=3, offset=(30, 20))
    config = MeshConfig(2, 2, 4, HUBER)
    send_mesh(stream, config, mesh_cells(config, mapping, rng))

    # a warp that swaps the mesh in, one small enough to wait whole in the output FIFO, and one more
    stream.warp(0, 0, 32, 32, **source.fields())
    stream.warp(12, 10, 8, 4, reuse=True, **source.fields())
    stream.warp(4, 20, 16, 8, reuse=True, **source.fields())
    return [mapping] * 3


def generate(name, output):
    rng = random.Random(name)
    memory = Memory()
    stream = Stream()
    mappings = CASES[name](rng, memory, stream)
    engine = Engine(memory).run(stream.words)
    if engine.partial:
        raise RuntimeError(f"{name}: stream ends inside a packet")
    if name in FETCHED_ONLY:
        kept = fetched_words(engine)
        memory.words = {word: value for word, value in memory.words.items() if word in kept}
    summary = write_case(os.path.join(output, name), stream, memory, engine)
    tables = [(warp.config, warp.vertices) for warp in engine.warps]
    if engine.complete:
        tables.append((engine.config, vertex_means(engine.config, engine.sums)))
    errors = [vertex_error(config, vertices, mapping) for (config, vertices), mapping in zip(tables, mappings)
              if mapping]
    return engine, summary, errors


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--output", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("--log", action="store_true", help="print the model's event log")
    arguments = parser.parse_args()

    for name in arguments.cases or CASES:
        start = time.time()
        engine, summary, errors = generate(name, arguments.output)
        words, beats, error, first, warps, axi, first_axi = summary[2]
        worst = f", worst vertex error {max(errors):.3f} px" if errors else ""
        print(f"{name}: {words} packet words, {warps} warps, {beats} beats at 2 lanes "
              f"(first warp {first}), {axi} read beats, status_error {error}{worst} "
              f"({time.time() - start:.1f} s)", flush=True)
        for warp in engine.warps:
            strips = ", ".join(f"{s.rows_taken} rows, bases {min(s.bases)}-{max(s.bases)}, "
                               f"columns {s.min_column}-{s.max_column}" for s in warp.strips)
            print(f"  warp {warp.command.width} x {warp.command.height}: {strips}; clamps "
                  f"{warp.release_clamps} release, {warp.limit_clamps} limit, {warp.span_misses} span")
        if arguments.log:
            for line in engine.log:
                print("  " + line)


if __name__ == "__main__":
    main()
