import numpy as np

from taumodel import geometry as geo
from taumodel.model import find_maxima
from helpers import unit_config, run_cells


# GRID BANKS AND WINDOWS
def test_windows_are_conflict_free():
    for layer in range(5):
        for eta0 in range(16):
            for phi0 in range(32):
                banks = {geo.bank_of(layer, row, phi)
                         for row, phi, _, _ in geo.window_cells(layer, eta0, phi0)}
                assert len(banks) == 5 * geo.WINDOW_ROWS[geo.COARSE[layer]]


def test_rotated_order():
    for eta0 in range(16):
        for phi0 in range(32):
            for part, layer in ((0, geo.EM2), (1, geo.EM1)):
                slots = geo.window_order(part, eta0, phi0)
                for i in range(5):
                    for j in range(5):
                        row, phi = eta0 - 2 + i, phi0 - 2 + j
                        inside = 0 <= row < 16 and 0 <= phi < 32
                        assert slots[5 * i + j] == ((layer, row, phi) if inside else None)
                assert all(p is None for p in slots[25:])
            had = geo.window_order(2, eta0, phi0)
            assert all(p is None or p[0] == geo.HAD for p in had[0:15])
            assert all(p is None for p in had[15:])
            coarse = geo.window_order(3, eta0, phi0)
            assert all(p is None or p[0] == geo.PS for p in coarse[0:10])
            assert all(p is None for p in coarse[10:16] + coarse[26:])
            assert all(p is None or p[0] == geo.EM3 for p in coarse[16:26])


def test_parts_carry_every_window_cell_once():
    grid = np.arange(32 * 48).reshape(32, 48) + 1
    for eta0 in range(16):
        for phi0 in range(32):
            words = [w for part in range(4) for w in geo.window_words(grid, part, eta0, phi0) if w]
            index = geo.WIN_INDEX[eta0, phi0][geo.WIN_VALID[eta0, phi0]]
            assert sorted(words) == sorted(int(grid.flat[k]) for k in index)


def test_window_rows_and_distance():
    assert [r for r, _, _, _ in geo.window_cells(geo.PS, 0, 10)][::5] == [-1, 0]
    assert [r for r, _, _, _ in geo.window_cells(geo.HAD, 5, 10)][::5] == [1, 2, 3]
    d2 = {(r, p): d for r, p, d, _ in geo.window_cells(geo.EM3, 6, 10)}
    assert d2[(1, 10)] == 0 and d2[(2, 10)] == 4 and d2[(2, 12)] == 8
    assert max(d for _, _, d, _ in geo.window_cells(geo.HAD, 7, 3)) == 8


# SEEDS
def test_seed_plateau_and_order():
    em2 = np.zeros((16, 32), dtype=np.int64)
    em2[5, 10] = em2[5, 11] = 40
    em2[9, 20] = 40
    em2[12, 3] = 41
    maxima, plateau = find_maxima(em2, 15)
    assert plateau
    assert maxima == [(41, 32 * 12 + 3), (40, 32 * 5 + 10), (40, 32 * 9 + 20)]
    em2[6, 10] = 40
    maxima, _ = find_maxima(em2, 15)
    assert (40, 32 * 5 + 10) in maxima
    em2[4, 9] = 40
    maxima, _ = find_maxima(em2, 15)
    assert (40, 32 * 5 + 10) not in maxima and (40, 32 * 4 + 9) in maxima


def test_seed_threshold_and_overflow():
    config = unit_config()
    cells = np.zeros((1, 32, 48), dtype=np.int64)
    positions = [(eta, phi) for eta in range(0, 16, 2) for phi in range(0, 32, 4)]
    for k, (eta, phi) in enumerate(positions[:20]):
        cells[0, phi, eta] = 8 * (16 + k % 3)
    cells[0, 31, 15] = 8 * 15
    _, results = run_cells(config, cells)
    r = results[0]
    assert r.n_max == 20 and r.n_lost == 4
    selected = [(g, e, p) for v, e, p, g in r.seeds if v]
    assert len(selected) == 16
    expected = sorted(((16 + k % 3, eta, phi) for k, (eta, phi) in enumerate(positions[:20])),
                      key=lambda t: (-t[0], 32 * t[1] + t[2]))[:16]
    assert selected == expected
    assert all(words[8] == 0xC04 for words in r.words)


# LANE RECEIVER
def test_dead_lane_unlock_and_relock():
    config = unit_config()
    cells = np.full((40, 32, 48), 0x10)
    missing = [(n, 7) for n in range(5, 23)]
    model, results = run_cells(config, cells, missing=missing)
    bad = [n for n, r in enumerate(results) if r.lane_bad]
    assert bad == list(range(5, 25))
    assert model.hits["unlock after 4 bad frames"] == [8]
    assert model.hits["relock after 3 frames"] == [25]
    assert all(results[n].words[0][8] == 0xD00 for n in bad)


def test_crc_errors_below_and_at_unlock():
    config = unit_config()
    cells = np.full((20, 32, 48), 0x10)
    tags = np.repeat((np.arange(20) % 16)[:, None], 32, axis=1)
    from taumodel.frame import encode_frames
    from taumodel.model import run_events
    frames = encode_frames(tags, cells)
    for n in (2, 3, 4, 8, 9, 10, 11):
        frames[n, 4, 20] ^= 1
    model, results = run_events(config, np.ones((20, 32), dtype=bool), frames)
    bad = [n for n, r in enumerate(results) if r.lane_bad]
    assert bad == [2, 3, 4] + list(range(8, 17))
    assert model.hits["unlock after 4 bad frames"] == [11]
    assert model.hits["relock after 3 frames"] == [17]


def test_short_outage_relocks_after_two_ignored_frames():
    config = unit_config()
    cells = np.full((20, 32, 48), 0x10)
    model, results = run_cells(config, cells, missing=[(n, 25) for n in range(5, 9)])
    bad = [n for n, r in enumerate(results) if r.lane_bad]
    assert bad == list(range(5, 13))
    assert model.hits["unlock after 4 bad frames"] == [8]
    assert model.hits["relock after 3 frames"] == [13]


def test_crc_errors_then_missing_frame():
    config = unit_config()
    cells = np.full((20, 32, 48), 0x10)
    tags = np.repeat((np.arange(20) % 16)[:, None], 32, axis=1)
    from taumodel.frame import encode_frames
    from taumodel.model import run_events
    frames = encode_frames(tags, cells)
    for n in (2, 3, 4):
        frames[n, 4, 20] ^= 1
    present = np.ones((20, 32), dtype=bool)
    present[5, 4] = False
    frames[5, 4] = 0
    model, results = run_events(config, present, frames)
    bad = [n for n, r in enumerate(results) if r.lane_bad]
    assert bad == list(range(2, 10))
    assert model.hits["unlock after 4 bad frames"] == [5]
    assert model.hits["relock after 3 frames"] == [10]


def test_wrong_tag_and_counter_reload():
    config = unit_config()
    cells = np.full((30, 32, 48), 0x10)
    tags = np.repeat((np.arange(30) % 16)[:, None], 32, axis=1)
    tags[3, 2] = 9
    for n in range(10, 14):
        tags[n, 6] = (n + 5) % 16
    model, results = run_cells(config, cells, tags=tags)
    assert results[3].lane_bad == 1 << 2
    bad6 = [n for n, r in enumerate(results) if r.lane_bad & (1 << 6)]
    assert bad6 == list(range(10, 18))
    assert model.hits["tag counter reload"] == [13, 17]


def test_stale_cells_of_bad_lane_reach_grid():
    config = unit_config()
    cells = np.zeros((20, 32, 48), dtype=np.int64)
    cells[2, 3, 4] = 8 * 50
    _, results = run_cells(config, cells, missing=[(18, 3)])
    r = results[18]
    assert r.bad_event and r.grid[3, 4] == 50 and r.seeds[0] == (1, 4, 3, 50)
    assert all(w == 0x05A for words in r.words for w in words[:8])


def test_disabled_lane():
    config = unit_config()
    config.lane_enable = ~(1 << 12) & 0xFFFFFFFF
    cells = np.full((3, 32, 48), 8 * 30)
    _, results = run_cells(config, cells, missing=[(1, 12)])
    assert (results[0].grid[12] == 0).all() and (results[0].grid[11] == 30).all()
    assert not results[1].bad_event and results[1].lane_bad == 1 << 12
    assert results[1].pushed.all()


# PILEUP
def test_history_median_and_push_rule():
    config = unit_config()
    config.pileup_factor = [[1 << 16, 1 << 16] for _ in range(8)]
    levels = [3, 9, 1, 7, 5, 2, 8, 6, 4, 10, 12, 11, 15, 14, 13, 16, 17, 20]
    cells = np.zeros((len(levels), 32, 48), dtype=np.int64)
    for n, level in enumerate(levels):
        cells[n] = level
    missing = [(16, 20)]
    _, results = run_cells(config, cells, missing=missing)
    quiet_em = [16 * (8 * level + 2 * level) for level in levels]
    quiet_had = [16 * 2 * level for level in levels]
    for n in range(1, len(levels)):
        history_em = [0] * 15
        history_had = [0] * 15
        pushed = [(q, h) for m, (q, h) in enumerate(zip(quiet_em, quiet_had)) if m < n]
        for k, (q, h) in enumerate(pushed):
            history_em[k % 15], history_had[k % 15] = q, h
        assert results[n].density[0, 0] == sorted(history_em)[7]
        assert results[n].density[0, 1] == sorted(history_had)[7]
    assert list(results[16].pushed) == [True, False] * 4
    assert results[17].density[1, 0] != results[17].density[0, 0]


def test_quiet_ceiling():
    config = unit_config()
    cells = np.full((1, 32, 48), 10)
    cells[0, 0, 0] = 64
    cells[0, 1, 1] = 63
    cells[0, 2, 2] = 0x800 | 5
    cells[0, 3, 32] = 64
    _, results = run_cells(config, cells)
    q = results[0].quiet
    assert q[0, 0] == 160 * 10 - 10 - 10 - 10 + 63
    assert q[0, 1] == 32 * 10 - 10
