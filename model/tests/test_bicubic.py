# Filter checks

import unittest

from gdc_model.bicubic import COEFFICIENTS, filter_window


class CoefficientTable(unittest.TestCase):
    def test_every_phase_sums_to_256(self):
        for phase, taps in enumerate(COEFFICIENTS):
            self.assertEqual(sum(taps), 256, phase)

    def test_known_phases(self):
        self.assertEqual(COEFFICIENTS[0], (0, 256, 0, 0))
        self.assertEqual(COEFFICIENTS[1], (-2, 256, 2, 0))
        self.assertEqual(COEFFICIENTS[63], (0, 2, 256, -2))
        self.assertEqual(COEFFICIENTS[32], (-16, 144, 144, -16))
        self.assertEqual(COEFFICIENTS[16], (-18, 222, 58, -6))

    def test_outer_taps_mirror(self):
        # the centre tap takes the rounding remainder, so only the outer taps mirror
        for phase in range(1, 64):
            self.assertEqual(COEFFICIENTS[phase][0], COEFFICIENTS[64 - phase][3], phase)


class Filter(unittest.TestCase):
    def test_flat_window_passes_through(self):
        for level in (0, 1, 517, 1023):
            window = [(level,) * 4] * 4
            for phase in (0, 13, 32, 63):
                self.assertEqual(filter_window(window, phase, 63 - phase), level)

    def test_phase_zero_picks_the_centre_sample(self):
        window = [(1, 2, 3, 4), (5, 6, 7, 8), (9, 10, 11, 12), (13, 14, 15, 16)]
        self.assertEqual(filter_window(window, 0, 0), 6)

    def test_overshoot_is_clamped(self):
        step = [(0, 0, 1023, 1023)] * 4
        self.assertEqual(filter_window(step, 32, 0), 512)
        spike = [(0, 1023, 1023, 0)] * 4
        self.assertEqual(filter_window(spike, 32, 0), 1023)
        dip = [(1023, 0, 0, 1023)] * 4
        self.assertEqual(filter_window(dip, 32, 0), 0)

    def test_half_rounds_up(self):
        window = [(0, 0, 0, 0), (0, 1, 0, 1), (0, 0, 0, 0), (0, 0, 0, 0)]
        self.assertEqual(filter_window(window, 32, 0), 1)
        window = [(0, 0, 0, 0), (0, 0, 0, 1), (0, 0, 0, 0), (0, 0, 0, 0)]
        self.assertEqual(filter_window(window, 32, 0), 0)

if __name__ == "__main__":
    unittest.main()
