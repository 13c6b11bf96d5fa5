"""Circulant schedule, parity-check matrix and codewords of the monitor's code."""

import numpy as np

import imm_code_table as table

LAYERS = table.LAYERS
COLUMNS = table.COLUMNS
ROW_WEIGHT = table.ROW_WEIGHT
CIRCULANTS = table.CIRCULANTS
Z = table.Z
N = COLUMNS * Z
CHECKS = LAYERS * Z


class Code:
    """Schedule tables in processing order, as the decoder walks them."""

    def __init__(self, circulant_column=table.CIRCULANT_COLUMN, circulant_shift=table.CIRCULANT_SHIFT):
        self.circulant_column = np.array(circulant_column, dtype=np.int64)
        self.circulant_shift = np.array(circulant_shift, dtype=np.int64)

        uses = [[] for _ in range(COLUMNS)]
        for idx, column in enumerate(circulant_column):
            uses[column].append(idx)
        self.uses = uses

        delta = np.zeros(CIRCULANTS, dtype=np.int64)
        init_shift = np.zeros(COLUMNS, dtype=np.int64)
        for column, reads in enumerate(uses):
            for n, idx in enumerate(reads):
                delta[idx] = (circulant_shift[idx] - circulant_shift[reads[n - 1]]) % Z
            init_shift[column] = circulant_shift[reads[-1]]
        self.circulant_delta = delta
        self.column_init_shift = init_shift

    def layer_columns(self, layer):
        return self.circulant_column[layer * ROW_WEIGHT:(layer + 1) * ROW_WEIGHT]

    def layer_shifts(self, layer):
        return self.circulant_shift[layer * ROW_WEIGHT:(layer + 1) * ROW_WEIGHT]

    def layer_deltas(self, layer):
        return self.circulant_delta[layer * ROW_WEIGHT:(layer + 1) * ROW_WEIGHT]

    def parity_check_matrix(self):
        """Expanded H (384 x 4608, uint8), row 64*layer + r, bit 64*column + b."""
        h = np.zeros((CHECKS, N), dtype=np.uint8)
        lanes = np.arange(Z)
        for idx in range(CIRCULANTS):
            layer = idx // ROW_WEIGHT
            column = self.circulant_column[idx]
            shift = self.circulant_shift[idx]
            h[layer * Z + lanes, column * Z + (lanes + shift) % Z] = 1
        return h

    def syndrome(self, bits):
        """Row parities of a natural-order bit vector (384,)."""
        h = self.parity_check_matrix()
        return (h.astype(np.int64) @ np.asarray(bits, dtype=np.int64)) % 2


class CodewordSource:
    """Random codewords from the GF(2) null space of H."""

    def __init__(self, code):
        h = code.parity_check_matrix().astype(bool)
        pivots = []
        row = 0
        for column in range(N):
            hits = np.nonzero(h[row:, column])[0]
            if hits.size == 0:
                continue
            pivot = row + hits[0]
            if pivot != row:
                h[[row, pivot]] = h[[pivot, row]]
            others = np.nonzero(h[:, column])[0]
            others = others[others != row]
            h[others] ^= h[row]
            pivots.append(column)
            row += 1
            if row == CHECKS:
                break
        self.rank = row
        self.pivots = np.array(pivots)
        self.free = np.setdiff1d(np.arange(N), self.pivots)
        self.reduced = h[:row][:, self.free].astype(np.uint8)

    @property
    def dimension(self):
        return N - self.rank

    def codeword(self, rng):
        """A uniformly random codeword, drawn with numpy Generator rng."""
        word = np.zeros(N, dtype=np.uint8)
        info = rng.integers(0, 2, self.free.size, dtype=np.uint8)
        word[self.free] = info
        word[self.pivots] = (self.reduced.astype(np.int64) @ info) % 2
        return word
