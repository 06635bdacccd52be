# Bicubic filter

from fractions import Fraction

PHASES = 64


def catmull_rom(phase):
    f = Fraction(phase, PHASES)
    weights = (
        (-f**3 + 2 * f**2 - f) / 2,
        (3 * f**3 - 5 * f**2 + 2) / 2,
        (-3 * f**3 + 4 * f**2 + f) / 2,
        (f**3 - f**2) / 2,
    )

    # round the outer taps, then give the centre tap the remainder
    outer = [(256 * w + Fraction(1, 2)).__floor__() for w in weights]
    outer[1] = 256 - outer[0] - outer[2] - outer[3]
    return tuple(outer)


COEFFICIENTS = tuple(catmull_rom(p) for p in range(PHASES))


def filter_window(window, phase_h, phase_v):
    ch = COEFFICIENTS[phase_h]
    cv = COEFFICIENTS[phase_v]
    total = 0
    for r in range(4):
        row = window[r]
        h = ch[0] * row[0] + ch[1] * row[1] + ch[2] * row[2] + ch[3] * row[3]
        total += cv[r] * h
    return min(max((total + (1 << 15)) >> 16, 0), 1023)
