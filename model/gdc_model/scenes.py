# Synthetic scenes and correspondences

import math
from fractions import Fraction


def rotation(degrees):
    """Exact rational cos and sin of an angle close to the one given."""
    half = Fraction(math.tan(math.radians(degrees) / 2)).limit_denominator(1 << 20)
    scale = 1 + half * half
    return (1 - half * half) / scale, 2 * half / scale


def round_half_up(value):
    return math.floor(value + Fraction(1, 2))


class Rotation:
    """Rotation about a centre, a vertical shift rising linearly across the
    region, a horizontal shift falling linearly down it, and an offset."""

    def __init__(self, degrees, centre, width=1, height=1, rise=0, drift=0, offset=(0, 0)):
        self.cos, self.sin = rotation(degrees)
        self.centre = tuple(Fraction(c) for c in centre)
        self.rise = Fraction(rise, width)
        self.drift = Fraction(drift, height)
        self.offset = tuple(Fraction(o) for o in offset)

    def __call__(self, x, y):
        cx, cy = self.centre
        sx = cx + self.cos * (x - cx) - self.sin * (y - cy) - self.drift * y + self.offset[0]
        sy = cy + self.sin * (x - cx) + self.cos * (y - cy) + self.rise * x + self.offset[1]
        return sx, sy


class Perspective:
    """Homography with rational coefficients, row-major, last term 1."""

    def __init__(self, *coefficients):
        self.h = [Fraction(c) for c in coefficients]

    def __call__(self, x, y):
        h = self.h
        w = h[6] * x + h[7] * y + 1
        return (h[0] * x + h[1] * y + h[2]) / w, (h[3] * x + h[4] * y + h[5]) / w


class CellRows:
    """A translation for each cell row, for meshes with a step in them."""

    def __init__(self, cell_size, shifts):
        self.cell_size = cell_size
        self.shifts = shifts

    def __call__(self, x, y):
        dx, dy = self.shifts[min(int(y) // self.cell_size, len(self.shifts) - 1)]
        return x + dx, y + dy


def grid_points(cell_size, count):
    """count = side * side points at the centres of a regular grid, in 1/16 pixel."""
    side = math.isqrt(count)
    assert side * side == count
    return [(16 * cell_size * (2 * a + 1) // (2 * side), 16 * cell_size * (2 * b + 1) // (2 * side))
            for b in range(side) for a in range(side)]


def random_points(rng, cell_size, count):
    """One point in each quarter of the cell, then the rest anywhere, in 1/16 pixel."""
    half = 8 * cell_size
    points = [(a * half + rng.randrange(half // 4, 3 * half // 4), b * half + rng.randrange(half // 4, 3 * half // 4))
              for b in range(2) for a in range(2)]
    points += [(rng.randrange(2 * half), rng.randrange(2 * half)) for _ in range(count - 4)]
    return points[:count]


def correspondences(mapping, cell_size, i, j, points, rng=None, noise=0, outliers=0):
    result = []
    for x, y in points:
        ox = i * cell_size + Fraction(x, 16)
        oy = j * cell_size + Fraction(y, 16)
        sx, sy = mapping(ox, oy)
        dx = round_half_up(16 * (sx - ox))
        dy = round_half_up(16 * (sy - oy))
        if noise:
            dx += rng.randint(-noise, noise)
            dy += rng.randint(-noise, noise)
        result.append((x, y, dx, dy))

    # replace a few points by gross outliers of 3 to 6 pixels
    for number in range(outliers):
        k = rng.randrange(len(result))
        x, y, dx, dy = result[k]
        sign = 1 if number % 2 else -1
        result[k] = (x, y, dx + sign * rng.randrange(48, 97), dy - sign * rng.randrange(48, 97))
    return result


def bounds(mapping, x0, y0, width, height):
    """Least and greatest source column and row over a region's pixels."""
    xs = []
    ys = []
    for x in (x0, x0 + width - 1):
        for y in range(y0, y0 + height, max(1, (height - 1) // 16)):
            sx, sy = mapping(x, y)
            xs.append(sx)
            ys.append(sy)
    for y in (y0, y0 + height - 1):
        for x in range(x0, x0 + width, max(1, (width - 1) // 16)):
            sx, sy = mapping(x, y)
            xs.append(sx)
            ys.append(sy)
    return min(xs), max(xs), min(ys), max(ys)
