import numpy as np

from .geometry import N_CELLS

SYNC = 0xB4
CRC_POLY = 0x80F
CRC_INIT = 0xFFF
NO_DATA = 0x05A
FRAME_NIBBLES = 150
CRC_NIBBLES = 145                       # tag and 48 cells


def crc12_bits(bits, crc=CRC_INIT):
    for bit in bits:
        feedback = ((crc >> 11) & 1) ^ (bit & 1)
        crc = (crc << 1) & 0xFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def _nibble_table():
    table = np.zeros(16, dtype=np.int64)
    for i in range(16):
        table[i] = crc12_bits([0, 0, 0, 0], i << 8)
    return table


NIBBLE_TABLE = _nibble_table()


def crc12_nibbles(nibbles):
    """CRC-12 of the last axis of an integer array of nibbles, MSB first."""
    nibbles = np.asarray(nibbles, dtype=np.int64)
    crc = np.full(nibbles.shape[:-1], CRC_INIT, dtype=np.int64)
    for k in range(nibbles.shape[-1]):
        crc = ((crc << 4) & 0xFFF) ^ NIBBLE_TABLE[((crc >> 8) ^ nibbles[..., k]) & 0xF]
    return crc


def words_to_nibbles(tag, words):
    """Nibbles of a frame body: tag, then 12-bit words MSB first (arrays allowed)."""
    words = np.asarray(words, dtype=np.int64)
    tag = np.asarray(tag, dtype=np.int64)
    body = np.empty(words.shape[:-1] + (1 + 3 * words.shape[-1],), dtype=np.int64)
    body[..., 0] = tag & 0xF
    body[..., 1::3] = (words >> 8) & 0xF
    body[..., 2::3] = (words >> 4) & 0xF
    body[..., 3::3] = words & 0xF
    return body


def encode_frames(tags, cells):
    """Frames as nibble arrays [..., 150] from tags [...] and cells [..., 48]."""
    body = words_to_nibbles(tags, cells)
    crc = crc12_nibbles(body)
    frames = np.empty(body.shape[:-1] + (FRAME_NIBBLES,), dtype=np.int64)
    frames[..., 0] = SYNC >> 4
    frames[..., 1] = SYNC & 0xF
    frames[..., 2:147] = body
    frames[..., 147] = (crc >> 8) & 0xF
    frames[..., 148] = (crc >> 4) & 0xF
    frames[..., 149] = crc & 0xF
    return frames


def decode_frames(frames):
    """Split nibble frames [..., 150] into sync flag, tag, cells and CRC result."""
    frames = np.asarray(frames, dtype=np.int64)
    sync = (frames[..., 0] == SYNC >> 4) & (frames[..., 1] == (SYNC & 0xF))
    tag = frames[..., 2]
    cells = (frames[..., 3:147:3] << 8) | (frames[..., 4:147:3] << 4) | frames[..., 5:147:3]
    received = (frames[..., 147] << 8) | (frames[..., 148] << 4) | frames[..., 149]
    crc_ok = crc12_nibbles(frames[..., 2:147]) == received
    assert cells.shape[-1] == N_CELLS
    return sync, tag, cells, crc_ok


_HEX = np.frombuffer(b"0123456789ABCDEF", dtype=np.uint8)
_NIBBLE_OF = np.full(256, -1, dtype=np.int64)
for _i, _ch in enumerate(b"0123456789ABCDEF"):
    _NIBBLE_OF[_ch] = _i
    _NIBBLE_OF[ord(chr(_ch).lower())] = _i


def frame_to_hex(frame):
    return _HEX[np.asarray(frame, dtype=np.int64)].tobytes().decode()


def hex_to_frame(text):
    raw = np.frombuffer(text.encode(), dtype=np.uint8)
    nibbles = _NIBBLE_OF[raw]
    if raw.size != FRAME_NIBBLES or (nibbles < 0).any():
        raise ValueError("bad frame text %r" % text[:20])
    return nibbles


def output_frame_bits(tag, words):
    """Serial bits of an output frame, sync first, with its CRC."""
    frame = encode_frames(np.array(tag), np.array(words))
    return [(int(n) >> (3 - b)) & 1 for n in frame for b in range(4)]
