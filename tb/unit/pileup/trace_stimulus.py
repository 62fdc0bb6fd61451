import argparse
import sys

HAD_CELLS = range(32, 40)
TOP_CODE = 768


# Quiet cells whose code has the top exponent of the quiet range (768 and above).
def top_quiet_count(cfg, events):
    count = 0
    for ev in events:
        for lane in range(32):
            if not (cfg[0] >> lane) & 1:
                continue
            for c, text in enumerate(ev["cells"][lane]):
                value = int(text, 16)
                ceiling = cfg[2] if c in HAD_CELLS else cfg[1]
                if not value & 0x800 and TOP_CODE <= value & 0x7FF < ceiling:
                    count += 1
    return count


def main(case_dir, out_path, top_quiet_min=0):
    regs = {}
    with open(case_dir + "/config.txt") as f:
        for line in f:
            parts = line.split()
            if parts and parts[0] == "W":
                regs[int(parts[1], 16)] = int(parts[2], 16)

    def reg(addr, default):
        return regs.get(addr, default)

    cfg = [reg(0x100, 0xFFFFFFFF), reg(0x109, 64), reg(0x10A, 64)]
    cfg += [reg(0x104 + layer, 128) for layer in range(5)]
    cfg += [reg(0x110 + i, 0) for i in range(16)]

    events = []
    with open(case_dir + "/trace.txt") as f:
        for line in f:
            parts = line.split()
            if not parts or parts[0].startswith("#"):
                continue
            kind = parts[0]
            if kind == "E":
                events.append({"n": int(parts[1]), "bad": 0, "cells": {}, "D": {}, "Q": {}})
            elif not events:
                raise SystemExit("trace line before the first E line: " + line.strip())
            elif kind == "B":
                events[-1]["bad"] = int(parts[1], 16)
            elif kind == "C":
                text = parts[2]
                if len(text) != 144:
                    raise SystemExit("C line with %d digits" % len(text))
                events[-1]["cells"][int(parts[1])] = [text[3 * k:3 * k + 3] for k in range(48)]
            elif kind == "D":
                events[-1]["D"][(int(parts[1]), int(parts[2]))] = int(parts[3], 16)
            elif kind == "Q":
                events[-1]["Q"][(int(parts[1]), int(parts[2]))] = (int(parts[3], 16), int(parts[4]))
            elif kind in ("G", "S", "L", "R"):
                pass
            else:
                raise SystemExit("unknown trace line: " + line.strip())

    with open(out_path, "w") as out:
        out.write("CFG %d %s\n" % (len(events), " ".join("%x" % v for v in cfg)))
        for ev in events:
            if len(ev["cells"]) != 32 or len(ev["D"]) != 16 or len(ev["Q"]) != 16:
                raise SystemExit("event %d is incomplete in the trace" % ev["n"])
            out.write("EV %d %08x\n" % (ev["n"], ev["bad"]))
            for lane in range(32):
                out.write("C %s\n" % " ".join(ev["cells"][lane]))
            for r in range(8):
                for g in range(2):
                    q, pushed = ev["Q"][(r, g)]
                    out.write("X %x %x %d\n" % (ev["D"][(r, g)], q, pushed))

    count = top_quiet_count(cfg, events)
    print("%s: %d quiet cells with codes from %d" % (case_dir, count, TOP_CODE))
    if count < top_quiet_min:
        raise SystemExit("%s: %d quiet cells with codes from %d, %d needed"
                         % (case_dir, count, TOP_CODE, top_quiet_min))
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("case_dir")
    parser.add_argument("out")
    parser.add_argument("--top-quiet-min", type=int, default=0)
    args = parser.parse_args()
    sys.exit(main(args.case_dir, args.out, args.top_quiet_min))
