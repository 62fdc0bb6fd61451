import numpy as np

from taumodel import frame
from taumodel.model import widen, grid_energy
from helpers import unit_config


def crc_by_division(bits, init):
    """CRC as the remainder of (M x^12 + I x^L) modulo P, with P = x^12 + x^11 + x^3 + x^2 + x + 1."""
    poly = 0x180F
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    value = (value << 12) ^ (init << len(bits))
    for shift in range(value.bit_length() - 13, -1, -1):
        if value >> (shift + 12) & 1:
            value ^= poly << shift
    return value


def byte_bits(data):
    return [(b >> (7 - i)) & 1 for b in data for i in range(8)]


def test_crc_catalogue_check_value():
    # CRC-12/DECT shares the polynomial, with init 0, and has check value 0xF5B
    assert frame.crc12_bits(byte_bits(b"123456789"), 0) == 0xF5B


def test_crc_matches_polynomial_division():
    rng = np.random.default_rng(3)
    for _ in range(20):
        nibbles = rng.integers(0, 16, 145)
        bits = [(int(n) >> (3 - i)) & 1 for n in nibbles for i in range(4)]
        expected = crc_by_division(bits, 0xFFF)
        assert frame.crc12_bits(bits) == expected
        assert int(frame.crc12_nibbles(nibbles)) == expected


def test_frame_layout():
    cells = np.arange(48) * 85 % 4096
    nibbles = frame.encode_frames(np.array(9), cells)
    bits = [(int(n) >> (3 - i)) & 1 for n in nibbles for i in range(4)]
    assert len(bits) == 600
    value = lambda first, width: int("".join(map(str, bits[first:first + width])), 2)
    assert value(0, 8) == 0xB4
    assert value(8, 4) == 9
    for c in range(48):
        assert value(12 + 12 * c, 12) == cells[c]
    assert value(588, 12) == crc_by_division(bits[8:588], 0xFFF)
    sync, tag, decoded, crc_ok = frame.decode_frames(nibbles)
    assert sync and tag == 9 and crc_ok and (decoded == cells).all()


def test_crc_detects_single_bit_error():
    nibbles = frame.encode_frames(np.array(3), np.full(48, 0x123))
    for position in range(8, 600):
        bad = nibbles.copy()
        bad[position // 4] ^= 8 >> (position % 4)
        sync, _, _, crc_ok = frame.decode_frames(bad)
        assert not (sync and crc_ok), position


def test_widening_edges():
    table = {0x000: 0, 0x001: 1, 0x0FF: 255, 0x100: 256, 0x1FF: 511, 0x200: 512,
             0x2FF: 1022, 0x300: 1024, 0x6FF: 16352, 0x700: 16384, 0x7FF: 32704}
    for code, e15 in table.items():
        assert int(widen(code)) == e15, hex(code)
        assert int(widen(code | 0x800)) == e15
    values = widen(np.arange(2048))
    assert (np.diff(values) > 0).all()


def test_gain_weight_arithmetic():
    config = unit_config()
    codes = np.arange(2048)
    cells = np.zeros((32, 48), dtype=np.int64)
    cells[:, :] = codes[:1536].reshape(32, 48)
    grid = grid_energy(cells, config.gain, config.weight, config.lane_enable)
    assert (grid == np.minimum(4095, (widen(cells) + 4) >> 3)).all()

    gain = np.full((32, 48), 4095)
    cells[:] = 0x7FF
    assert (grid_energy(cells, gain, [255] * 5, 0xFFFFFFFF) == 4095).all()

    cells[:] = 0x850
    gain[:] = 1000
    weight = [100, 128, 200, 17, 255]
    grid = grid_energy(cells, gain, weight, 0xFFFFFFFF)
    assert (grid == 4095).all()
    cells[:] = 0x050
    grid = grid_energy(cells, gain, weight, 0xFFFFFEFF)
    for c, layer in ((0, 0), (20, 1), (33, 2), (41, 3), (45, 4)):
        gw = (1000 * weight[layer]) >> 2
        assert grid[0, c] == min(4095, (80 * gw + (1 << 17)) >> 18)
    assert (grid[8] == 0).all()
