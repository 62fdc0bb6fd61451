import sys

import numpy as np

from taumodel.frame import decode_frames, encode_frames, frame_to_hex, hex_to_frame

CRC_EVENT = 175

lines = [line.split() for line in sys.stdin if line.startswith("FRAME ")]
failed = 0
for fields in lines:
    event, lane, tag = int(fields[1]), int(fields[2]), int(fields[3])
    sent = fields[4].upper()
    cells = np.array([int(word, 16) for word in fields[5:]])
    expected = frame_to_hex(encode_frames(np.array(tag), cells))
    sync, rx_tag, rx_cells, crc_ok = decode_frames(hex_to_frame(sent))
    if event == CRC_EVENT:
        ok = sent != expected and bool(sync) and not bool(crc_ok)
    else:
        ok = sent == expected and bool(crc_ok) and int(rx_tag) == tag
    if event == CRC_EVENT:
        verdict = "fails its CRC as planted" if ok else "does not fail its CRC"
    else:
        verdict = "matches the model" if ok else "differs from the model"
    print("frame of event %d lane %d: %s" % (event, lane, verdict))
    failed += not ok
if len(lines) != 4:
    print("expected 4 frames, got %d" % len(lines))
    failed += 1
sys.exit(1 if failed else 0)
