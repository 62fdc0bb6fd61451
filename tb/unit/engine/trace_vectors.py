#!/usr/bin/env python3
import sys

N_LANES, N_CELLS, N_SEEDS, N_REGIONS = 32, 48, 16, 8


def fail(message):
    sys.exit("trace_vectors: " + message)


def read_config(path):
    regs = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] != "W" or len(words) != 3:
                fail("%s:%d: unparsed line" % (path, number))
            regs[int(words[1], 16)] = int(words[2], 16)

    def reg(addr, default, width):
        return regs.get(addr, default) & ((1 << width) - 1)

    values = [reg(0x102, 2, 4), reg(0x103, 8, 4)]
    for base, default, width in ((0x120, 1024, 12), (0x128, 0, 12), (0x130, 255, 8),
                                 (0x138, 0, 8), (0x140, 255, 8)):
        values += [reg(base + r, default, width) for r in range(N_REGIONS)]
    return values


def read_trace(path):
    events = []
    event = None
    with open(path) as f:
        for number, line in enumerate(f, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind = words[0]
            where = "%s:%d" % (path, number)
            if kind == "E":
                event = {"n": int(words[1]), "grid": {}, "seeds": {}, "density": {}, "results": {}}
                events.append(event)
            elif event is None:
                fail(where + ": line before the first E line")
            elif kind == "G":
                cells = words[2]
                if len(cells) != 3 * N_CELLS:
                    fail(where + ": G line has %d digits" % len(cells))
                event["grid"][int(words[1])] = [int(cells[3 * c:3 * c + 3], 16) for c in range(N_CELLS)]
            elif kind == "S":
                event["seeds"][int(words[1])] = [int(w, 16) for w in words[2:5]]
            elif kind == "D":
                event["density"][(int(words[1], 16), int(words[2], 16))] = int(words[3], 16)
            elif kind == "R":
                if len(words) != 18:
                    fail(where + ": R line has %d fields" % len(words))
                event["results"][int(words[1])] = [int(w, 16) for w in words[2:]]
            elif kind in ("B", "C", "L", "Q"):
                pass
            else:
                fail(where + ": unknown line kind " + kind)
    for event in events:
        if (len(event["grid"]) != N_LANES or len(event["seeds"]) != N_SEEDS
                or len(event["density"]) != 2 * N_REGIONS or len(event["results"]) != N_SEEDS):
            fail("event %d is incomplete" % event["n"])
    if not events:
        fail(path + ": no events")
    return events


def main():
    if len(sys.argv) != 3:
        fail("usage: trace_vectors.py CASE_DIR OUT_FILE")
    case = sys.argv[1]
    config = read_config(case + "/config.txt")
    events = read_trace(case + "/trace.txt")
    # One line per event: the event number, 32 x 48 grid energies lane by lane,
    # 16 x (valid eta phi), 16 densities [region][group] and 16 x 16 R fields.
    with open(sys.argv[2], "w") as out:
        out.write("%d\n" % len(events))
        out.write(" ".join(map(str, config)) + "\n")  # core_d2, iso_d2 and the cuts
        for event in events:
            values = [event["n"]]
            for lane in range(N_LANES):
                values += event["grid"][lane]
            for i in range(N_SEEDS):
                values += event["seeds"][i]
            for region in range(N_REGIONS):
                for group in range(2):
                    values.append(event["density"][(region, group)])
            for i in range(N_SEEDS):
                values += event["results"][i]
            out.write(" ".join(map(str, values)) + "\n")


if __name__ == "__main__":
    main()
