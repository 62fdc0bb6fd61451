import numpy as np

N_LANES = 32
N_CELLS = 48
N_SEEDS = 16
N_REGIONS = 8
N_BANKS = 32

EM2, EM1, HAD, PS, EM3 = range(5)
LAYER_NAMES = ("EM2", "EM1", "HAD", "PS", "EM3")
FIRST = (0, 16, 32, 40, 44)
ROWS = (16, 16, 8, 4, 4)
COARSE = (1, 1, 2, 4, 4)
OFFSET = (0, 0, 0, 0, 16)
WINDOW_ROWS = {1: 5, 2: 3, 4: 2}
GROUP_EM, GROUP_HAD = 0, 1


def group_of(layer):
    return GROUP_HAD if layer == HAD else GROUP_EM


def layer_of(c):
    for layer in (EM3, PS, HAD, EM1, EM2):
        if c >= FIRST[layer]:
            return layer
    raise ValueError(c)


def row_of(c):
    return c - FIRST[layer_of(c)]


def cell_index(layer, row):
    return FIRST[layer] + row


def band_of(layer, row):
    return row * COARSE[layer] // 4


def region_of(layer, row, phi):
    return 2 * band_of(layer, row) + phi // 16


def bank_of(layer, row, phi):
    return (5 * row + phi + OFFSET[layer]) % N_BANKS


# PER-INDEX TABLES
INDEX_LAYER = np.array([layer_of(c) for c in range(N_CELLS)])
INDEX_ROW = np.array([row_of(c) for c in range(N_CELLS)])
INDEX_GROUP = np.array([group_of(layer) for layer in INDEX_LAYER])
INDEX_BAND = np.array([band_of(layer_of(c), row_of(c)) for c in range(N_CELLS)])


def window_first_row(layer, eta0):
    return (eta0 - 2) // COARSE[layer]


def delta_eta(layer, row, eta0):
    c = COARSE[layer]
    low, high = row * c, row * c + c - 1
    if eta0 < low:
        return low - eta0
    if eta0 > high:
        return eta0 - high
    return 0


def window_cells(layer, eta0, phi0):
    """(row, phi, d2, in_grid) for each cell of a layer's window, rows outer."""
    cells = []
    first = window_first_row(layer, eta0)
    for i in range(WINDOW_ROWS[COARSE[layer]]):
        row = first + i
        for j in range(5):
            phi = phi0 - 2 + j
            d2 = delta_eta(layer, row, eta0) ** 2 + (phi - phi0) ** 2
            in_grid = 0 <= row < ROWS[layer] and 0 <= phi < N_LANES
            cells.append((row, phi, d2, in_grid))
    return cells


def window_base(layer, eta0, phi0):
    return (5 * window_first_row(layer, eta0) + phi0 - 2 + OFFSET[layer]) % N_BANKS


WINDOW_PARTS = ((EM2,), (EM1,), (HAD,), (PS, EM3))


def window_order(part, eta0, phi0):
    """Cells carried by the window bus in one part, in the rotated order.

    Returns 32 entries, (layer, row, phi) or None for a zero word.
    Part 3 uses the PS base for both PS and EM3.
    """
    layers = WINDOW_PARTS[part]
    base = window_base(layers[0], eta0, phi0)
    slots = [None] * N_BANKS
    for layer in layers:
        for row, phi, _, in_grid in window_cells(layer, eta0, phi0):
            position = (bank_of(layer, row, phi) - base) % N_BANKS
            assert slots[position] is None
            if in_grid:
                slots[position] = (layer, row, phi)
    return slots


def window_words(grid, part, eta0, phi0):
    """Words win_cells of one seed and part, grid indexed [lane][c]."""
    return [0 if cell is None else int(grid[cell[2]][cell_index(cell[0], cell[1])])
            for cell in window_order(part, eta0, phi0)]


# WINDOW GATHER TABLES
# For every EM2 seed position, the 85 window cells of all layers as flat
# indices into a [lane * 48 + c] grid, with d2, group and an in-grid mask.
WINDOW_SIZE = 25 + 25 + 15 + 10 + 10


def _build_window_tables():
    index = np.zeros((16, 32, WINDOW_SIZE), dtype=np.int64)
    d2 = np.zeros((16, 32, WINDOW_SIZE), dtype=np.int64)
    group = np.zeros((16, 32, WINDOW_SIZE), dtype=np.int64)
    valid = np.zeros((16, 32, WINDOW_SIZE), dtype=bool)
    for eta0 in range(16):
        for phi0 in range(32):
            k = 0
            for layer in (EM2, EM1, HAD, PS, EM3):
                for row, phi, dd, in_grid in window_cells(layer, eta0, phi0):
                    if in_grid:
                        index[eta0, phi0, k] = phi * N_CELLS + cell_index(layer, row)
                    d2[eta0, phi0, k] = dd
                    group[eta0, phi0, k] = group_of(layer)
                    valid[eta0, phi0, k] = in_grid
                    k += 1
    return index, d2, group, valid


WIN_INDEX, WIN_D2, WIN_GROUP, WIN_VALID = _build_window_tables()
