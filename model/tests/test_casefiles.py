# Case file format checks

import os
import re
import tempfile
import unittest

from gdc_model.casefiles import write_case
from gdc_model.engine import Engine
from gdc_model.packets import Stream
from gdc_model.source import Memory, make_image, row_stride

from .test_engine import points, translation_fit


class CaseFiles(unittest.TestCase):
    def test_formats_and_meta(self):
        memory = Memory()
        memory.store_image(0x100, row_stride(40), make_image(40, 30, seed=3))
        stream = Stream()
        stream.config(2, 1, 4, 16)
        stream.cell(0, points())
        stream.cell(1, points())
        stream.warp(0, 0, 32, 5, src_base=0x100, src_stride=row_stride(40), src_width=40, src_height=30)
        engine = Engine(memory, translation_fit).run(stream.words)

        with tempfile.TemporaryDirectory() as folder:
            write_case(folder, stream, memory, engine)

            def lines(name):
                with open(os.path.join(folder, name)) as handle:
                    return [line.strip() for line in handle if not line.startswith(("//", "#"))]

            self.assertEqual(len(lines("packets.memh")), 1 + 5 + 5 + 3)
            self.assertTrue(all(re.fullmatch("[01][0-9a-f]{16}", line) for line in lines("packets.memh")))
            self.assertEqual(lines("packets.memh")[0][0], "1")
            source = lines("source.memh")
            self.assertEqual(source[0], "@10")
            self.assertTrue(all(re.fullmatch("[0-9a-f]{32}", line) for line in source[1:]))
            self.assertEqual(len(source), 1 + 30 * row_stride(40) // 16)
            for lanes, beats in ((1, 160), (2, 80), (3, 55)):
                expected = lines(f"expected_l{lanes}.memh")
                self.assertEqual(len(expected), beats)
                self.assertTrue(all(re.fullmatch("[0-3][0-9a-f]{8}", line) for line in expected))
                meta = [int(value, 16) for value in lines(f"meta_l{lanes}.memh")]
                self.assertEqual(meta, [14, beats, 0, beats, 1, engine.warps[0].axi_beats, engine.warps[0].axi_beats])
            last = int(lines("expected_l3.memh")[10], 16)
            self.assertEqual(last >> 33, 1)
            self.assertEqual((last >> 30) & 7, 0b011)
            self.assertEqual(last & (0x3FF << 20), 0)


if __name__ == "__main__":
    unittest.main()
