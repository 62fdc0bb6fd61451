import numpy as np
import pytest

from helpers import unit_config, run_cells
from taumodel.__main__ import main
from taumodel.config import parse_config

N_EM, N_HAD = 160, 32


def flat_run(code, gain, factor_rounding=round):
    config = unit_config()
    config.gain[:] = gain
    config.ceiling_em = config.ceiling_had = 1023
    config.pileup_factor = [[int(factor_rounding(gain / 1024 * 2 ** 17 / N_EM)),
                             int(factor_rounding(gain / 1024 * 2 ** 17 / N_HAD))]
                            for _ in range(8)]
    cells = np.full((16, 32, 48), code)
    model, results = run_cells(config, cells)
    return model, results[-1]


def residuals(model, r):
    """Worst subtracted core and ring per group over every seed position."""
    worst = np.zeros((2, 2), dtype=np.int64)
    lowest = np.zeros(2, dtype=np.int64)
    for eta in range(16):
        for phi in range(32):
            r.seeds = [(1, eta, phi, 0)]
            c = model.candidate(r.event, r, 0)
            for g in range(2):
                rho = int(r.density[0, g])
                assert c["Cs"][g] == max(0, c["C"][g] - ((rho * c["n_core"][g]) >> 4))
                assert c["Is"][g] == max(0, c["I"][g] - ((rho * c["n_iso"][g]) >> 4))
                worst[g, 0] = max(worst[g, 0], c["Cs"][g])
                worst[g, 1] = max(worst[g, 1], c["Is"][g])
                lowest[g] = min(lowest[g], c["C"][g] - ((rho * c["n_core"][g]) >> 4))
    return worst, lowest


def test_flat_pileup_hadronic_within_one_lsb():
    model, r = flat_run(80, 1024)
    worst, lowest = residuals(model, r)
    assert worst[1].max() <= 1 and lowest[1] >= -1


def test_flat_pileup_electromagnetic_within_one_lsb():
    model, r = flat_run(80, 1024)
    worst, lowest = residuals(model, r)
    assert worst[0].max() <= 1 and lowest[0] >= -1


def test_flat_pileup_electromagnetic_bound():
    # With exact grid values the floor of the density loses at most 1/16 LSB
    # per cell. Gains that make the grid floor lose a fraction per cell are
    # left out, because then the quiet sums over-subtract by that fraction.
    for code, gain in ((80, 1024), (40, 1024), (200, 1024), (80, 1025), (8, 1024)):
        model, r = flat_run(code, gain)
        worst, lowest = residuals(model, r)
        assert worst[0, 0] <= 1 + 30 // 16 and worst[0, 1] <= 1 + 46 // 16, (code, gain)
        assert lowest[0] >= -1, (code, gain)


def test_flat_density_matches_grid():
    for code in (8, 80, 200):
        _, r = flat_run(code, 1024)
        grid = code >> 3
        assert abs(int(r.density[0, 0]) - 16 * grid) <= 1
        assert int(r.density[0, 1]) == 16 * grid


def test_core_zero_ratios():
    model, _ = flat_run(80, 1024)
    cells = np.full((17, 32, 48), 80)
    cells[16] = 0
    cells[16, 10, 6] = 8 * 20
    model, results = run_cells(model.config, cells)
    c = results[16].results[0]
    assert c["valid"] and c["C"] == [20, 0]
    assert c["Cs"] == [0, 0] and (c["et"], c["iso"], c["emf"]) == (0, 255, 0)


@pytest.mark.parametrize("gain", [512, 1024, 1536])
def test_flat_pileup_with_cell_gains_within_one_lsb(gain):
    # A factor that carries the mean gain removes the pileup for any gain.
    model, r = flat_run(80, gain)
    worst, lowest = residuals(model, r)
    assert worst.max() <= 1 and lowest.min() >= -1, gain


def test_flat_pileup_factor_without_gain_is_caught():
    # The fixed reciprocal of the plan ignores the gain and leaves pileup.
    model, r = flat_run(80, 1536, factor_rounding=lambda x: round(x / 1.5))
    worst, _ = residuals(model, r)
    assert worst.max() > 1


def test_generator_ceilings(tmp_path):
    assert main(["gen", str(tmp_path), "--events", "1", "--ceilings", "1000:900", "--no-run"]) == 0
    config = parse_config(str(tmp_path / "config.txt"))
    assert (config.ceiling_em, config.ceiling_had) == (1000, 900)
    with pytest.raises(SystemExit):
        main(["gen", str(tmp_path), "--events", "1", "--ceilings", "1024:900", "--no-run"])
