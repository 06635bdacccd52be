# Packet parser and mesh life cycle

from .packets import CELL, CLEAR, CONFIG, MAX_CORRESPONDENCES, WARP, field, signed16
from .warp import MeshConfig, WarpCommand, run_warp, vertex_index, vertex_means, wrap32

WARP_QUEUE = 2
CORNER_OFFSETS = ((0, 0), (1, 0), (0, 1), (1, 1))


class StreamError(Exception):
    """The stream would stall the packet port for good."""


class Engine:
    def __init__(self, memory, fit_cell=None):
        if fit_cell is None:
            from .fit import fit_cell
        self.fit_cell = fit_cell
        self.memory = memory
        self.error = False
        self.config = None
        self.received = set()
        self.sums = {}
        self.complete = False
        self.front = None
        self.queue = []
        self.warps = []
        self.fits = []
        self.log = []
        self.words = 0
        self.partial = []

    # packet words

    def feed(self, word, last):
        self.words += 1
        self.partial.append(word)
        if last:
            words = self.partial
            self.partial = []
            self.packet(words)

    def run(self, stream):
        for word, last in stream:
            self.feed(word, last)
        return self

    def drop(self, reason):
        self.log.append(f"word {self.words}: dropped, {reason}")
        self.error = True

    def packet(self, words):
        kind = field(words[0], 63, 60)
        if kind == CONFIG:
            length = 1
        elif kind == CELL:
            length = 1 + field(words[0], 51, 47)
        elif kind == WARP:
            length = 3
        elif kind == CLEAR:
            length = 1
        else:
            self.drop(f"unknown type {kind}")
            return

        # hold the next mesh until the complete one is swapped in
        if kind in (CONFIG, CELL) and self.complete:
            raise StreamError(f"word {self.words}: mesh packet held with no warp to swap the complete mesh")

        if len(words) != length:
            self.drop(f"type {kind} packet of {len(words)} words, expected {length}")
            return

        if kind == CONFIG:
            self.configure(words[0])
        elif kind == CELL:
            self.cell(words)
        elif kind == WARP:
            self.warp(words)
        else:
            self.log.append(f"word {self.words}: clear")
            self.error = False

    # configuration and cells

    def configure(self, word):
        cols = field(word, 59, 56) + 1
        rows = field(word, 55, 52) + 1
        cell_log2 = field(word, 51, 48)
        huber = field(word, 47, 32)
        if rows > 12 or not 4 <= cell_log2 <= 8:
            self.drop("configuration out of range")
            return
        if self.received:
            self.log.append(f"word {self.words}: configuration abandons a mesh of {len(self.received)} cells")
            self.error = True
        self.config = MeshConfig(cols, rows, cell_log2, huber)
        self.received = set()
        self.sums = {}
        self.log.append(f"word {self.words}: configuration {cols} x {rows} cells of {1 << cell_log2}")

    def cell(self, words):
        index = field(words[0], 59, 52)
        count = field(words[0], 51, 47)
        if count > MAX_CORRESPONDENCES:
            self.drop(f"cell {index} with {count} correspondences")
            return
        if self.config is None:
            self.drop(f"cell {index} before any configuration")
            return
        if index >= self.config.cells:
            self.drop(f"cell {index} outside the mesh")
            return
        if index in self.received:
            self.drop(f"cell {index} received twice")
            return

        # fit the cell and add its corners
        config = self.config
        modulus = 16 * config.cell_size
        correspondences = [(field(w, 63, 48) % modulus, field(w, 47, 32) % modulus,
                            signed16(field(w, 31, 16)), signed16(field(w, 15, 0))) for w in words[1:]]
        i = index % config.cols
        j = index // config.cols
        corners, fallback = self.fit_cell(correspondences, config.cell_log2, config.huber, i, j)
        self.fits.append((config, index, correspondences, corners, fallback))
        if fallback:
            self.log.append(f"word {self.words}: cell {index} falls back")
            self.error = True
        for (di, dj), (cx, cy) in zip(CORNER_OFFSETS, corners):
            key = vertex_index(i + di, j + dj)
            sx, sy = self.sums.get(key, (0, 0))
            self.sums[key] = (wrap32(sx + cx), wrap32(sy + cy))
            if self.sums[key] != (sx + cx, sy + cy):
                self.log.append(f"word {self.words}: vertex {key} sum wraps at 32 bits")
        self.received.add(index)
        if len(self.received) == config.cells:
            self.complete = True
            self.log.append(f"word {self.words}: mesh complete")
            self.start_warps()

    # warp queue

    def warp(self, words):
        command = WarpCommand.from_words(words)
        if not command.source_valid():
            self.drop("warp with a bad source size, base or stride")
            return
        if len(self.queue) >= WARP_QUEUE:
            raise StreamError(f"word {self.words}: warp queue full behind a mesh that cannot complete")
        self.queue.append(command)
        self.start_warps()

    def start_warps(self):
        while self.queue:
            command = self.queue[0]
            if command.reuse:
                if self.front is None:
                    self.queue.pop(0)
                    self.drop("reuse warp with no front mesh")
                    continue
                config = self.front[0]
            else:
                if not self.complete:
                    return
                config = self.config
            self.queue.pop(0)

            # A command without reuse swaps its mesh in even when its region is outside, so that
            # the next mesh's packets are not held for good. A reuse command changes no table.
            if not command.reuse:
                self.front = (config, vertex_means(config, self.sums))
                self.received = set()
                self.sums = {}
                self.complete = False
                self.log.append(f"word {self.words}: swap")
            if not command.inside(config):
                self.drop("warp region outside its mesh")
                continue
            vertices = self.front[1]
            result = run_warp(config, vertices, command, self.memory)
            self.warps.append(result)
            self.log.append(f"word {self.words}: warp {len(self.warps)} of {result.pixels} pixels, "
                            f"{result.axi_beats} read beats")
            if result.error:
                self.error = True
                self.log.append(f"word {self.words}: warp {len(self.warps)} clamps {result.release_clamps} "
                                f"rows to the release line, {result.limit_clamps} to the row limit, "
                                f"misses the base span {result.span_misses} times")
