# Packet parser and mesh life cycle checks

import unittest

from gdc_model.engine import Engine, StreamError
from gdc_model.packets import Stream, cell_header, config_word, correspondence_word
from gdc_model.source import Memory, row_stride

SOURCE = dict(src_base=0, src_stride=row_stride(64), src_width=64, src_height=64)


def translation_fit(correspondences, cell_log2, huber, i, j):
    """Stand-in fit: the mean displacement, floored to 1/16 pixel."""
    size = 1 << cell_log2
    count = len(correspondences)
    dx = sum(c[2] for c in correspondences) // count if count else 0
    dy = sum(c[3] for c in correspondences) // count if count else 0
    corners = [(256 * (i + di) * size + 16 * dx, 256 * (j + dj) * size + 16 * dy)
               for di, dj in ((0, 0), (1, 0), (0, 1), (1, 1))]
    return corners, count < 4


def points(dx=16, dy=-8, count=4):
    return [(16 * k, 16 * k + 8, dx, dy) for k in range(count)]


def run(stream):
    return Engine(Memory(), translation_fit).run(stream.words)


def mesh(stream, cols=2, rows=1, cell_log2=4, skip=()):
    stream.config(cols, rows, cell_log2, 16)
    for index in range(cols * rows):
        if index not in skip:
            stream.cell(index, points())


class Parser(unittest.TestCase):
    def test_good_mesh_sets_no_error(self):
        stream = Stream()
        mesh(stream)
        engine = run(stream)
        self.assertFalse(engine.error)
        self.assertTrue(engine.complete)

    def test_unknown_type_and_clear(self):
        stream = Stream()
        stream.packet([0 << 60])
        self.assertTrue(run(stream).error)
        stream.clear()
        self.assertFalse(run(stream).error)

    def test_wrong_lengths_are_dropped_whole(self):
        for words in ([config_word(2, 1, 4, 16), 0],
                      [cell_header(0, 2)] + [correspondence_word(*p) for p in points(count=1)],
                      [cell_header(0, 2)] + [correspondence_word(*p) for p in points(count=3)],
                      [4 << 60, 0]):
            stream = Stream()
            stream.config(2, 1, 4, 16)
            stream.packet(words)
            engine = run(stream)
            self.assertTrue(engine.error)
            self.assertEqual(engine.received, set())

    def test_long_clear_does_not_clear(self):
        stream = Stream()
        stream.packet([9 << 60])
        stream.packet([4 << 60, 0])
        self.assertTrue(run(stream).error)

    def test_dropped_cells(self):
        good = Stream()
        good.config(2, 1, 4, 16)
        good.cell(0, points())
        reference = run(good).sums
        cases = {
            "no configuration": lambda s: (s.cell(0, points()), s.config(2, 1, 4, 16), s.cell(0, points())),
            "outside the mesh": lambda s: (s.config(2, 1, 4, 16), s.cell(0, points()), s.cell(2, points())),
            "duplicate": lambda s: (s.config(2, 1, 4, 16), s.cell(0, points()), s.cell(0, points(dx=99))),
            "above 16": lambda s: (s.config(2, 1, 4, 16), s.cell(0, points()), s.cell(1, points(count=17))),
        }
        for name, build in cases.items():
            stream = Stream()
            build(stream)
            engine = run(stream)
            self.assertTrue(engine.error, name)
            self.assertEqual(engine.received, {0}, name)
            self.assertEqual(engine.sums, reference, name)

    def test_out_of_range_configuration_keeps_the_previous_one(self):
        stream = Stream()
        stream.config(2, 1, 4, 16)
        stream.config(2, 13, 4, 16)
        stream.config(2, 1, 3, 16)
        engine = run(stream)
        self.assertTrue(engine.error)
        self.assertEqual((engine.config.rows, engine.config.cell_log2), (1, 4))

    def test_fallback_sets_the_error(self):
        stream = Stream()
        stream.config(1, 1, 4, 16)
        stream.cell(0, points(count=3))
        self.assertTrue(run(stream).error)


class MeshLifeCycle(unittest.TestCase):
    def test_configuration_abandons_an_incomplete_mesh(self):
        stream = Stream()
        mesh(stream, skip=(1,))
        stream.config(2, 1, 4, 16)
        engine = run(stream)
        self.assertTrue(engine.error)
        self.assertEqual(engine.received, set())
        self.assertEqual(engine.sums, {})

    def test_configuration_after_a_swap_is_not_an_abandon(self):
        stream = Stream()
        mesh(stream)
        stream.warp(0, 0, 32, 16, **SOURCE)
        stream.config(1, 1, 5, 16)
        engine = run(stream)
        self.assertFalse(engine.error)
        self.assertEqual(len(engine.warps), 1)

    def test_warp_waits_for_the_last_cell(self):
        stream = Stream()
        mesh(stream, skip=(1,))
        stream.warp(0, 0, 32, 16, **SOURCE)
        engine = run(stream)
        self.assertEqual(engine.warps, [])
        stream.cell(1, points())
        engine = run(stream)
        self.assertEqual(len(engine.warps), 1)
        self.assertFalse(engine.error)

    def test_next_mesh_is_held_without_a_warp(self):
        stream = Stream()
        mesh(stream)
        stream.config(2, 1, 4, 16)
        with self.assertRaises(StreamError):
            run(stream)

    def test_reuse_without_a_front_mesh(self):
        stream = Stream()
        stream.warp(0, 0, 16, 16, reuse=True, **SOURCE)
        engine = run(stream)
        self.assertTrue(engine.error)
        self.assertEqual(engine.warps, [])

    def test_reuse_keeps_the_front_mesh(self):
        stream = Stream()
        mesh(stream)
        stream.warp(0, 0, 32, 16, **SOURCE)
        stream.config(2, 1, 4, 16)
        stream.cell(0, points(dx=48))
        stream.warp(0, 0, 32, 16, reuse=True, **SOURCE)
        engine = run(stream)
        self.assertEqual(len(engine.warps), 2)
        self.assertEqual(engine.warps[0].rows, engine.warps[1].rows)
        self.assertIs(engine.warps[0].vertices, engine.warps[1].vertices)

    def test_bad_source_and_region_are_dropped(self):
        for fields, region in ((dict(SOURCE, src_stride=40), (32, 16)),
                               (dict(SOURCE, src_width=0), (32, 16)),
                               (SOURCE, (33, 16))):
            stream = Stream()
            mesh(stream)
            stream.warp(0, 0, *region, **fields)
            engine = run(stream)
            self.assertTrue(engine.error)
            self.assertEqual(engine.warps, [])

    def test_region_outside_swaps_its_mesh_and_drops(self):
        stream = Stream()
        mesh(stream)
        stream.warp(0, 0, 33, 16, **SOURCE)
        engine = run(stream)
        self.assertTrue(engine.error)
        self.assertEqual(engine.warps, [])
        self.assertFalse(engine.complete)
        self.assertEqual(engine.received, set())
        front = engine.front

        # the swapped mesh serves a reuse warp, and the next mesh is taken
        stream.warp(0, 0, 32, 16, reuse=True, **SOURCE)
        stream.config(1, 1, 5, 16)
        stream.cell(0, points(dx=48))
        stream.warp(0, 0, 32, 32, **SOURCE)
        engine = run(stream)
        self.assertEqual(len(engine.warps), 2)
        self.assertEqual(engine.warps[0].vertices, front[1])
        self.assertEqual(engine.warps[1].config.cell_log2, 5)

    def test_reuse_outside_changes_no_table(self):
        stream = Stream()
        mesh(stream)
        stream.warp(0, 0, 32, 16, **SOURCE)
        mesh(stream)
        stream.warp(0, 0, 32, 17, reuse=True, **SOURCE)
        engine = run(stream)
        self.assertTrue(engine.error)
        self.assertEqual(len(engine.warps), 1)
        self.assertIs(engine.front[1], engine.warps[0].vertices)
        self.assertTrue(engine.complete)
        self.assertEqual(engine.received, {0, 1})

    def test_vertices_average_the_neighbours(self):
        stream = Stream()
        stream.config(2, 1, 4, 16)
        stream.cell(0, points(dx=16, dy=0))
        stream.cell(1, points(dx=48, dy=0))
        stream.warp(0, 0, 32, 16, **SOURCE)
        vertices = run(stream).warps[0].vertices
        self.assertEqual(vertices[(0, 0)], (256, 0))
        self.assertEqual(vertices[(1, 0)], (256 * 16 + 512, 0))
        self.assertEqual(vertices[(2, 1)], (256 * 32 + 768, 256 * 16))


if __name__ == "__main__":
    unittest.main()
