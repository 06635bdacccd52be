# Packet words

CONFIG = 1
CELL = 2
WARP = 3
CLEAR = 4

MAX_CORRESPONDENCES = 16


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def config_word(cols, rows, cell_log2, huber):
    return (CONFIG << 60) | ((cols - 1) << 56) | ((rows - 1) << 52) | (cell_log2 << 48) | (huber << 32)


def cell_header(index, count):
    return (CELL << 60) | (index << 52) | (count << 47)


def correspondence_word(x, y, dx, dy):
    return ((x & 0xFFFF) << 48) | ((y & 0xFFFF) << 32) | ((dx & 0xFFFF) << 16) | (dy & 0xFFFF)


def warp_words(x0, y0, width, height, src_base, src_stride, src_width, src_height, reuse=False):
    first = (WARP << 60) | (int(reuse) << 59) | (x0 << 36) | (y0 << 24) | ((width - 1) << 12) | (height - 1)
    second = src_base & ((1 << 40) - 1)
    third = (src_stride << 48) | (src_width << 16) | src_height
    return [first, second, third]


def clear_word():
    return CLEAR << 60


class Stream:
    """Packet words with their pkt_last flags, in sending order."""

    def __init__(self):
        self.words = []

    def packet(self, words):
        for number, word in enumerate(words):
            self.words.append((word, number == len(words) - 1))

    def config(self, cols, rows, cell_log2, huber):
        self.packet([config_word(cols, rows, cell_log2, huber)])

    def cell(self, index, correspondences, count=None):
        if count is None:
            count = len(correspondences)
        words = [cell_header(index, count)]
        words += [correspondence_word(*c) for c in correspondences]
        self.packet(words)

    def warp(self, *args, **kwargs):
        self.packet(warp_words(*args, **kwargs))

    def clear(self):
        self.packet([clear_word()])
