# Source image and memory

import random

SAMPLES_PER_WORD = 6
MAX_SAMPLE = 1023


class Memory:
    """System memory as 64-bit words by byte address / 8, zero where unwritten."""

    def __init__(self):
        self.words = {}

    def read_word(self, address):
        return self.words.get(address >> 3, 0)

    def sample(self, src_base, src_stride, row, column):
        word = self.read_word(src_base + row * src_stride + 8 * (column // SAMPLES_PER_WORD))
        return (word >> (10 * (column % SAMPLES_PER_WORD))) & 0x3FF

    def store_image(self, src_base, src_stride, image):
        width = len(image[0])
        assert src_base % 16 == 0 and src_stride % 16 == 0
        assert src_stride >= 8 * words_per_row(width)
        for r, row in enumerate(image):
            for w in range(words_per_row(width)):
                value = 0
                for k, sample in enumerate(row[SAMPLES_PER_WORD * w:SAMPLES_PER_WORD * (w + 1)]):
                    value |= sample << (10 * k)
                self.words[(src_base + r * src_stride) // 8 + w] = value

    def beats(self):
        """128-bit beats by byte address / 16, lower word in bits 63:0."""
        result = {}
        for address, value in self.words.items():
            beat = address >> 1
            result[beat] = result.get(beat, 0) | (value << (64 * (address & 1)))
        return result


def words_per_row(width):
    return -(-width // SAMPLES_PER_WORD)


def row_stride(width):
    return -(-8 * words_per_row(width) // 16) * 16


def make_image(width, height, seed):
    rng = random.Random(seed)
    image = [[512] * width for _ in range(height)]

    # add value noise at three scales
    for spacing, amplitude in ((32, 600), (8, 250), (3, 80)):
        grid_width = width // spacing + 2
        grid_height = height // spacing + 2
        grid = [[rng.randrange(-amplitude, amplitude + 1) for _ in range(grid_width)] for _ in range(grid_height)]
        area = spacing * spacing
        for y in range(height):
            gy, fy = divmod(y, spacing)
            upper = grid[gy]
            lower = grid[gy + 1]
            row = image[y]
            for x in range(width):
                gx, fx = divmod(x, spacing)
                value = ((upper[gx] * (spacing - fx) + upper[gx + 1] * fx) * (spacing - fy)
                         + (lower[gx] * (spacing - fx) + lower[gx + 1] * fx) * fy)
                row[x] += value // area

    # add diagonal stripes
    period = 40
    for y in range(height):
        row = image[y]
        for x in range(width):
            phase = (3 * x + 2 * y) % period
            row[x] += 6 * (min(phase, period - phase) - period // 4)

    # place hard-edged blocks at both ends of the range
    for number in range(max(4, width * height // 4000)):
        block_width = rng.randrange(3, 14)
        block_height = rng.randrange(3, 14)
        left = rng.randrange(0, max(1, width - block_width))
        top = rng.randrange(0, max(1, height - block_height))
        level = MAX_SAMPLE if number % 2 else 0
        for y in range(top, min(height, top + block_height)):
            for x in range(left, min(width, left + block_width)):
                image[y][x] = level

    return [[min(max(v, 0), MAX_SAMPLE) for v in row] for row in image]
