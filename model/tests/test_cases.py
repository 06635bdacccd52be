# Committed case checks

import filecmp
import os
import sys
import tempfile
import unittest

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(os.path.dirname(MODEL), "tests", "cases")
sys.path.insert(0, MODEL)

import gen_cases  # noqa: E402


class CommittedCases(unittest.TestCase):
    def test_short_cases_match_the_generator(self):
        with tempfile.TemporaryDirectory() as folder:
            for name in ("small", "malformed", "outside", "dropped_warp", "right_edge", "short_warps"):
                gen_cases.generate(name, folder)
                names = sorted(os.listdir(os.path.join(folder, name)))
                match, mismatch, missing = filecmp.cmpfiles(os.path.join(folder, name),
                                                            os.path.join(CASES, name), names, shallow=False)
                self.assertEqual((mismatch, missing), ([], []), f"{name}: run the case generator again")

    def test_every_case_is_committed(self):
        for name in gen_cases.CASES:
            for lanes in (1, 2, 3):
                self.assertTrue(os.path.exists(os.path.join(CASES, name, f"meta_l{lanes}.memh")), name)


if __name__ == "__main__":
    unittest.main()
