# Warp arithmetic checks

import random
import unittest

from gdc_model.source import Memory, row_stride
from gdc_model.warp import (MeshConfig, WarpCommand, output_beats, run_warp, source_position, vertex_index,
                            vertex_means)


def pattern(r, c):
    return (7 * r + 3 * c) % 1024


def memory_with_pattern(width, height, base=0):
    memory = Memory()
    memory.store_image(base, row_stride(width), [[pattern(r, c) for c in range(width)] for r in range(height)])
    return memory


def command(width, height, src_width, src_height, x0=0, y0=0, base=0):
    return WarpCommand(False, x0, y0, width, height, base, row_stride(src_width), src_width, src_height)


def vertices_from(config, function):
    """Vertices (in 1/256 pixel) of a mapping given in whole pixels at each vertex."""
    size = config.cell_size
    return {(i, j): tuple(256 * v for v in function(i * size, j * size))
            for j in range(config.rows + 1) for i in range(config.cols + 1)}


class Positions(unittest.TestCase):
    def test_cell_corners_give_the_vertices(self):
        rng = random.Random(1)
        for cell_log2 in range(4, 9):
            config = MeshConfig(3, 2, cell_log2, 0)
            vertices = {(i, j): (rng.randrange(-2**24, 2**24), rng.randrange(-2**24, 2**24))
                        for j in range(3) for i in range(4)}
            for (i, j), (vx, vy) in vertices.items():
                if i < 3 and j < 2:
                    px, py = source_position(config, vertices, i * config.cell_size, j * config.cell_size)
                    self.assertEqual((px, py), ((vx + 2) >> 2, (vy + 2) >> 2))

    def test_exact_quarter_vertices(self):
        config = MeshConfig(2, 2, 5, 0)
        vertices = {(i, j): (4 * (100 * i - 7), 4 * (50 * j + 3)) for j in range(3) for i in range(3)}
        self.assertEqual(source_position(config, vertices, 32, 32), (93, 53))

    def test_linear_along_a_row(self):
        config = MeshConfig(1, 1, 4, 0)
        vertices = {(0, 0): (0, 0), (1, 0): (16 * 256, 256), (0, 1): (0, 16 * 256), (1, 1): (16 * 256, 17 * 256)}
        for y in range(16):
            xs = [source_position(config, vertices, x, y) for x in range(16)]
            self.assertEqual([p[0] for p in xs], [64 * x for x in range(16)])
            self.assertEqual([p[1] for p in xs], [64 * y + 4 * x for x in range(16)])


class Vertices(unittest.TestCase):
    def test_means_shift_by_the_cell_count(self):
        config = MeshConfig(2, 2, 4, 0)
        sums = {vertex_index(i, j): (-7, 9) for j in range(3) for i in range(3)}
        means = vertex_means(config, sums)
        self.assertEqual(means[(0, 0)], (-7, 9))
        self.assertEqual(means[(1, 0)], (-4, 4))
        self.assertEqual(means[(1, 1)], (-2, 2))
        self.assertEqual(means[(2, 2)], (-7, 9))


class WindowRules(unittest.TestCase):
    def test_translation_takes_each_row_once(self):
        config = MeshConfig(1, 2, 4, 0)
        vertices = vertices_from(config, lambda x, y: (x + 40, y + 10))
        result = run_warp(config, vertices, command(16, 32, 100, 60), memory_with_pattern(100, 60))
        self.assertFalse(result.error)
        self.assertEqual(result.strips[0].rows_taken, 35)
        self.assertEqual(result.axi_beats, 16 * 35)
        self.assertEqual(result.rows[5], [pattern(15, x + 40) for x in range(16)])

    def test_edge_clamp(self):
        config = MeshConfig(1, 1, 4, 0)
        vertices = vertices_from(config, lambda x, y: (x - 20, y + 50))
        result = run_warp(config, vertices, command(16, 16, 30, 60), memory_with_pattern(30, 60))
        self.assertFalse(result.error)
        self.assertEqual(result.rows[0][0], pattern(50, 0))
        self.assertEqual(result.rows[15], [pattern(59, 0)] * 16)

    def test_rows_running_backwards_clamp_to_the_line(self):
        config = MeshConfig(1, 2, 4, 0)
        vertices = vertices_from(config, lambda x, y: (x + 8, {0: 40, 16: 56, 32: 36}[y]))
        result = run_warp(config, vertices, command(16, 32, 60, 100), memory_with_pattern(60, 100))
        self.assertTrue(result.error)
        self.assertEqual(result.limit_clamps, 0)
        self.assertEqual(result.span_misses, 0)

        # count the tap rows above the release line of 55, from output row 17 on
        expected = 0
        for y in range(17, 32):
            row = source_position(config, vertices, 0, y)[1] >> 6
            expected += 16 * sum(1 for r in range(row - 1, row + 3) if r < 55)
        self.assertEqual(result.release_clamps, expected)
        self.assertEqual(result.strips[0].rows_taken, 58 - 39 + 1)

    def test_tall_footprint_clamps_to_sixty_rows(self):
        config = MeshConfig(1, 1, 4, 0)
        vertices = vertices_from(config, lambda x, y: (x + 8, y + 10 + 5 * x))
        result = run_warp(config, vertices, command(16, 4, 60, 200), memory_with_pattern(60, 200))
        self.assertTrue(result.limit_clamps > 0)
        self.assertEqual(result.release_clamps, 0)

        # the first row takes rows 9 to 68 and no more
        self.assertEqual(result.strips[0].rows_taken, 60 + 3)

    def test_window_outside_the_base_span_reads_zero(self):
        config = MeshConfig(1, 1, 4, 0)
        vertices = vertices_from(config, lambda x, y: (x + 200 - 6 * y, 10))
        result = run_warp(config, vertices, command(16, 16, 400, 40), memory_with_pattern(400, 40))
        self.assertTrue(result.span_misses > 0)
        self.assertEqual(result.strips[0].bases, {168})
        self.assertEqual(result.rows[15][0], 0)
        self.assertNotEqual(result.rows[0][0], 0)

    def test_base_stops_at_the_right_edge(self):
        config = MeshConfig(1, 1, 4, 0)
        vertices = vertices_from(config, lambda x, y: (x + 258, y + 4))
        result = run_warp(config, vertices, command(16, 16, 276, 40), memory_with_pattern(276, 40))
        self.assertFalse(result.error)
        self.assertEqual(result.strips[0].bases, {84})

        # the highest base rounds up, so the last column of a wider row stays in reach
        vertices = vertices_from(config, lambda x, y: (x + 262, y + 4))
        result = run_warp(config, vertices, command(16, 16, 280, 40), memory_with_pattern(280, 40))
        self.assertFalse(result.error)
        self.assertEqual(result.strips[0].bases, {96})
        self.assertEqual(result.span_misses, 0)


class OutputOrder(unittest.TestCase):
    def test_strips_and_partial_beats(self):
        rows = [list(range(128)), list(range(72))]
        beats = output_beats(rows, 3)
        self.assertEqual(len(beats), 43 + 24)
        self.assertEqual(beats[42], (True, 0b011, 126 | 127 << 10))
        self.assertEqual(beats[-1], (True, 0b111, 69 | 70 << 10 | 71 << 20))
        self.assertFalse(any(last for last, keep, data in beats[:42]))
        self.assertEqual(len(output_beats(rows, 1)), 200)

    def test_region_splits_into_strips(self):
        config = MeshConfig(4, 1, 6, 0)
        vertices = vertices_from(config, lambda x, y: (x + 30, y + 3))
        result = run_warp(config, vertices, command(200, 2, 256, 10, x0=20), memory_with_pattern(256, 10))
        self.assertEqual([(s.left, s.width) for s in result.strips], [(20, 128), (148, 72)])
        self.assertEqual([len(row) for row in result.rows], [128, 128, 72, 72])


if __name__ == "__main__":
    unittest.main()
