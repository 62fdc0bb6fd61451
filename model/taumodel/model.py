import numpy as np

from . import geometry as geo
from .config import HIST_W, configs_per_event
from .frame import NO_DATA, decode_frames, hex_to_frame, FRAME_NIBBLES

LOCKING, LOCKED = 0, 1
Q_MAX = (1 << 20) - 1


# WIDENING AND DECODE
def widen(code):
    """E15 of 11-bit codes (array or int)."""
    code = np.asarray(code, dtype=np.int64) & 0x7FF
    exponent = code >> 8
    mantissa = code & 0xFF
    return np.where(exponent == 0, mantissa,
                    (256 + mantissa) << np.maximum(exponent - 1, 0))


def grid_energy(cells, gain, weight, lane_enable):
    """Grid energies [lane][c] from deskew cells, gains [lane][c] and layer weights."""
    cells = np.asarray(cells, dtype=np.int64)
    w = np.asarray(weight, dtype=np.int64)[geo.INDEX_LAYER]
    gw = (np.asarray(gain, dtype=np.int64) * w[None, :]) >> 2
    energy = np.minimum(4095, (widen(cells) * gw + (1 << 17)) >> 18)
    energy = np.where(cells & 0x800, 4095, energy)
    enabled = np.array([(lane_enable >> k) & 1 for k in range(geo.N_LANES)], dtype=bool)
    return np.where(enabled[:, None], energy, 0)


# SEEDS
def find_maxima(em2, threshold):
    """Local maxima of the EM2 grid [eta][phi] as (G, s) sorted for selection."""
    pad = np.zeros((18, 34), dtype=np.int64)
    pad[1:17, 1:33] = em2
    centre = pad[1:17, 1:33]
    preceding = (pad[0:16, 0:32], pad[0:16, 1:33], pad[0:16, 2:34], pad[1:17, 0:32])
    following = (pad[1:17, 2:34], pad[2:18, 0:32], pad[2:18, 1:33], pad[2:18, 2:34])
    is_max = centre > threshold
    for other in preceding:
        is_max &= centre > other
    for other in following:
        is_max &= centre >= other
    eta, phi = np.nonzero(is_max)
    maxima = sorted(zip((-em2[eta, phi]).tolist(), (32 * eta + phi).tolist()))
    plateau = False
    for e, p in zip(eta.tolist(), phi.tolist()):
        for de, dp in ((0, 1), (1, -1), (1, 0), (1, 1)):
            if 0 <= e + de < 16 and 0 <= p + dp < 32 and em2[e + de, p + dp] == em2[e, p]:
                plateau = True
    return [(-g, s) for g, s in maxima], plateau


class Lane:
    def __init__(self):
        self.state = LOCKED
        self.counter = 0
        self.sync_count = 0
        self.bad_count = 0
        self.mismatch_count = 0
        self.ignored = 0


class EventResult:
    pass


class Model:
    def __init__(self, config):
        self.config = config
        self.lanes = [Lane() for _ in range(geo.N_LANES)]
        self.slot_cells = np.zeros((geo.N_LANES, 16, geo.N_CELLS), dtype=np.int64)
        self.slot_valid = np.zeros((geo.N_LANES, 16), dtype=bool)
        self.slot_tag = np.zeros((geo.N_LANES, 16), dtype=np.int64)
        self.slot_crc = np.zeros((geo.N_LANES, 16), dtype=bool)
        self.history = config.history.copy()
        self.pointer = np.zeros((geo.N_REGIONS, 2), dtype=np.int64)
        self.enabled = np.array([(config.lane_enable >> k) & 1 for k in range(geo.N_LANES)],
                                dtype=bool)
        self.hits = {}

    @staticmethod
    def enable_mask(lane_enable):
        return np.array([(lane_enable >> k) & 1 for k in range(geo.N_LANES)], dtype=bool)

    def hit(self, rule, event):
        self.hits.setdefault(rule, []).append(event)

    # LANE RECEIVER AT FRAME LEVEL
    def receive(self, n, lane_index, present, sync, tag, cells, crc_ok):
        lane = self.lanes[lane_index]
        has_sync = present and sync
        if lane.state == LOCKING:
            if lane.ignored:
                lane.ignored -= 1
                return
            if not has_sync:
                lane.sync_count = 0
                return
            lane.sync_count += 1
            if lane.sync_count < 3:
                return
            lane.state = LOCKED
            lane.counter = tag
            lane.bad_count = 0
            lane.mismatch_count = 0
            self.hit("relock after 3 frames", n)

        slot = lane.counter % 16
        if has_sync:
            self.slot_cells[lane_index, slot] = cells
            self.slot_valid[lane_index, slot] = True
            self.slot_tag[lane_index, slot] = tag
            self.slot_crc[lane_index, slot] = crc_ok
        else:
            self.hit("missing frame", n)

        if has_sync and crc_ok:
            lane.bad_count = 0
        else:
            lane.bad_count += 1
        if has_sync and crc_ok and tag != lane.counter:
            lane.mismatch_count += 1
        else:
            lane.mismatch_count = 0

        if lane.mismatch_count == 4:
            lane.counter = (tag + 1) % 16
            lane.mismatch_count = 0
            self.hit("tag counter reload", n)
        else:
            lane.counter = (lane.counter + 1) % 16
        # The receiver trusts its sync map from the third frame wrap after the lock loss.
        # It finds the loss at word 1 of a missing frame itself, but of the frame after a
        # CRC failure, so three frames pass unseen after a bad CRC and two after a miss.
        if lane.bad_count == 4:
            lane.state = LOCKING
            lane.sync_count = 0
            lane.bad_count = 0
            lane.ignored = 3 if has_sync else 2
            self.hit("unlock after 4 bad frames", n)

    # ONE EVENT
    # The bad-lane mask of an event's status is read after the next event has started, so a
    # staged lane_enable change from event n + 1 already applies to it (status_enable).
    def step(self, n, present, sync, tags, cells, crc_ok, config=None, status_enable=None):
        if config is not None and config is not self.config:
            self.config = config
            self.enabled = self.enable_mask(config.lane_enable)
        cfg = self.config
        status_enabled = (self.enabled if status_enable is None
                          else self.enable_mask(status_enable))
        r = EventResult()
        r.event = n
        r.tag = n % 16
        for k in range(geo.N_LANES):
            self.receive(n, k, bool(present[k]), bool(sync[k]), int(tags[k]), cells[k],
                         bool(crc_ok[k]))

        # deskew read
        slot = n % 16
        r.cells = self.slot_cells[:, slot].copy()
        valid = self.slot_valid[:, slot].copy()
        tag_ok = self.slot_tag[:, slot] == r.tag
        crc = self.slot_crc[:, slot].copy()
        self.slot_valid[:, slot] = False
        bad = ~valid | ~tag_ok | ~crc
        r.lane_bad = int(sum(1 << k for k in range(geo.N_LANES) if bad[k]))
        bad_enabled = bad & status_enabled
        r.bad_event = bool(bad_enabled.any())
        if (valid & ~crc & self.enabled).any():
            self.hit("CRC error", n)
        if (valid & crc & ~tag_ok & self.enabled).any():
            self.hit("tag error", n)
        if (~valid & self.enabled).any():
            self.hit("status word missing", n)
        if r.bad_event and (r.cells[bad_enabled] != 0).any():
            self.hit("stale cells of a bad lane", n)

        # decode
        r.grid = self.decode(n, r.cells)
        if (~self.enabled).any() and (r.cells[~self.enabled] & 0xFFF != 0).any():
            self.hit("disabled lane", n)
        if ((r.cells & 0x800) != 0)[self.enabled].any():
            self.hit("saturation flag", n)

        # seeds
        em2 = r.grid[:, 0:16].T
        maxima, plateau = find_maxima(em2, cfg.seed_threshold)
        if plateau:
            self.hit("seed plateau tie-break", n)
        for a, b in zip(maxima[:16], maxima[1:17]):
            if a[0] == b[0]:
                self.hit("seed equal-G order", n)
                break
        r.n_max = len(maxima)
        r.n_lost = max(0, len(maxima) - 16)
        if r.n_lost:
            self.hit("seed overflow past 16", n)
        r.seeds = [(1, s // 32, s % 32, g) for g, s in maxima[:16]]
        r.seeds += [(0, 0, 0, 0)] * (16 - len(r.seeds))

        # pileup
        r.quiet = self.quiet_sums(n, r.cells)
        r.density = np.zeros((geo.N_REGIONS, 2), dtype=np.int64)
        for region in range(geo.N_REGIONS):
            for group in range(2):
                median = int(np.sort(self.history[region, group])[7])
                r.density[region, group] = min(65535, (median * cfg.pileup_factor[region][group] + (1 << 15)) >> 16)
        r.pushed = np.zeros(geo.N_REGIONS, dtype=bool)
        for half in range(2):
            if bad_enabled[16 * half:16 * half + 16].any():
                self.hit("region not pushed", n)
                continue
            for band in range(4):
                region = 2 * band + half
                r.pushed[region] = True
                for group in range(2):
                    self.history[region, group, self.pointer[region, group]] = r.quiet[region, group]
                    self.pointer[region, group] = (self.pointer[region, group] + 1) % HIST_W

        # candidates
        r.results = [self.candidate(n, r, i) for i in range(16)]
        r.words = self.output_words(r)
        return r

    def decode(self, n, cells):
        cfg = self.config
        return grid_energy(cells, cfg.gain, cfg.weight, cfg.lane_enable)

    # Ceilings, weights and enables per cell index or [lane][index] can be given in place of
    # the event's own, which is how a change taken a clock off is modelled (skew.py).
    def quiet_sums(self, n, cells, ceiling=None, weight=None, enabled=None):
        cfg = self.config
        flag = (cells & 0x800) != 0
        code = cells & 0x7FF
        if ceiling is None:
            ceiling = np.where(geo.INDEX_GROUP == geo.GROUP_EM, cfg.ceiling_em, cfg.ceiling_had)
        if weight is None:
            weight = np.asarray(cfg.weight, dtype=np.int64)[geo.INDEX_LAYER]
        if enabled is None:
            enabled = np.repeat(self.enabled[:, None], geo.N_CELLS, axis=1)
        below = code < ceiling[None, :]
        quiet = enabled & ~flag & below
        if (enabled & ~flag & ~below).any():
            self.hit("quiet-ceiling exclusion", n)
        e15 = np.where(quiet, widen(code), 0)
        quiet_sum = np.zeros((geo.N_REGIONS, 2), dtype=np.int64)
        for half in range(2):
            s = e15[16 * half:16 * half + 16].sum(axis=0)
            term = (s * weight) >> 7
            for band in range(4):
                for group in range(2):
                    mask = (geo.INDEX_BAND == band) & (geo.INDEX_GROUP == group)
                    quiet_sum[2 * band + half, group] = min(Q_MAX, int(term[mask].sum()))
        return quiet_sum

    def candidate(self, n, r, i):
        cfg = self.config
        valid, eta0, phi0, _ = r.seeds[i]
        c = {"valid": valid, "pass": 0, "eta": eta0, "phi": phi0, "sat": 0, "et": 0,
             "iso": 0, "emf": 0, "C": [0, 0], "I": [0, 0], "n_core": [0, 0], "n_iso": [0, 0],
             "Cs": [0, 0], "Is": [0, 0], "fails": ()}
        if not valid:
            return c
        flat = r.grid.reshape(-1)
        inside = geo.WIN_VALID[eta0, phi0]
        values = np.where(inside, flat[geo.WIN_INDEX[eta0, phi0]], 0)
        d2 = geo.WIN_D2[eta0, phi0]
        group = geo.WIN_GROUP[eta0, phi0]
        core = inside & (d2 <= cfg.core_d2)
        ring = inside & (d2 > cfg.core_d2) & (d2 <= cfg.iso_d2)
        region = geo.region_of(geo.EM2, eta0, phi0)
        for g in range(2):
            in_group = group == g
            c["C"][g] = int(values[core & in_group].sum())
            c["I"][g] = int(values[ring & in_group].sum())
            c["n_core"][g] = int((core & in_group).sum())
            c["n_iso"][g] = int((ring & in_group).sum())
            rho = int(r.density[region, g])
            c["Cs"][g] = max(0, c["C"][g] - ((rho * c["n_core"][g]) >> 4))
            c["Is"][g] = max(0, c["I"][g] - ((rho * c["n_iso"][g]) >> 4))
        c["sat"] = int((values[core] == 4095).any())
        if c["sat"]:
            self.hit("saturated core cell", n)
        core_sum = c["Cs"][0] + c["Cs"][1]
        ring_sum = c["Is"][0] + c["Is"][1]
        c["et"] = min(4095, (core_sum * cfg.calib[region]) >> 10)
        if core_sum == 0:
            c["iso"], c["emf"] = 255, 0
            self.hit("core=0 ratios", n)
        else:
            c["iso"] = min(255, ring_sum * 256 // core_sum)
            c["emf"] = min(255, c["Cs"][0] * 256 // core_sum)
        fails = []
        if c["et"] < cfg.et_min[region]:
            fails.append("et_min")
        if c["iso"] > cfg.iso_max[region]:
            fails.append("iso_max")
        if c["emf"] < cfg.emf_min[region]:
            fails.append("emf_min")
        if c["emf"] > cfg.emf_max[region]:
            fails.append("emf_max")
        c["fails"] = tuple(fails)
        c["pass"] = int(not fails)
        if len(fails) == 1:
            self.hit("cut %s failing alone" % fails[0], n)
        if c["pass"] and not r.bad_event:
            self.hit("candidate sent", n)
        return c

    def output_words(self, r):
        status = 0xC00 | (int(r.bad_event) << 8) | r.n_lost
        frames = []
        for lane in range(8):
            words = [NO_DATA] * 48
            for part, i in enumerate((lane, lane + 8)):
                c = r.results[i]
                if c["valid"] and c["pass"] and not r.bad_event:
                    et = c["et"]
                    words[4 * part:4 * part + 4] = [
                        0x400 | (c["eta"] << 6) | (c["phi"] << 1) | c["sat"],
                        0x800 | (et >> 2),
                        0x800 | ((et & 3) << 8) | c["iso"],
                        0x800 | (c["emf"] << 2)]
            words[8] = status
            frames.append(words)
        return frames


# VECTOR FILES
def read_lanes(path):
    events, frames, present = [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 1 + geo.N_LANES:
                raise ValueError("%s:%d: expected 33 fields, got %d" % (path, number, len(fields)))
            events.append(int(fields[0]))
            row, mask = [], []
            for field in fields[1:]:
                if field == "-":
                    row.append(np.zeros(FRAME_NIBBLES, dtype=np.int64))
                    mask.append(False)
                else:
                    row.append(hex_to_frame(field))
                    mask.append(True)
            frames.append(row)
            present.append(mask)
    if events != list(range(len(events))):
        raise ValueError("%s: events must run 0, 1, 2, ... in order" % path)
    frames = np.array(frames, dtype=np.int64).reshape(len(events), geo.N_LANES, FRAME_NIBBLES)
    return np.array(present, dtype=bool).reshape(len(events), geo.N_LANES), frames


def run_events(config, present, frames, changes=None, model=None):
    model = model or Model(config)
    sync, tags, cells, crc_ok = decode_frames(frames)
    count = frames.shape[0]
    configs = configs_per_event(config, changes or {}, count)
    results = []
    for n in range(count):
        following = configs[n + 1] if n + 1 < count else configs[n]
        results.append(model.step(n, present[n], sync[n], tags[n], cells[n], crc_ok[n],
                                  configs[n], following.lane_enable))
    return model, results


def write_expected(path, results, header=None):
    with open(path, "w") as handle:
        if header:
            handle.write("# %s\n" % header)
        for r in results:
            for lane, words in enumerate(r.words):
                handle.write("%d %d %X %s\n" % (r.event, lane, r.tag,
                                                "".join("%03X" % w for w in words)))


def write_events(path, results, header=None):
    with open(path, "w") as handle:
        if header:
            handle.write("# %s\n" % header)
        for r in results:
            seeds = ";".join("%X,%X,%X" % (e, p, g) for v, e, p, g in r.seeds if v)
            handle.write("%d tag=%X bad=%08X lost=%X seeds=%s\n"
                         % (r.event, r.tag, r.lane_bad, r.n_lost, seeds))


def write_trace(path, results, header=None):
    with open(path, "w") as out:
        if header:
            out.write("# %s\n" % header)
        for r in results:
            out.write("E %d tag %X\n" % (r.event, r.tag))
            out.write("B %08X\n" % r.lane_bad)
            for lane in range(geo.N_LANES):
                out.write("C %d %s\n" % (lane, "".join("%03X" % v for v in r.cells[lane])))
            for lane in range(geo.N_LANES):
                out.write("G %d %s\n" % (lane, "".join("%03X" % v for v in r.grid[lane])))
            for i, (v, e, p, g) in enumerate(r.seeds):
                out.write("S %d %X %X %X %X\n" % (i, v, e, p, g))
            out.write("L %X\n" % r.n_lost)
            for region in range(geo.N_REGIONS):
                for group in range(2):
                    out.write("D %X %X %04X\n" % (region, group, r.density[region, group]))
            for i, c in enumerate(r.results):
                out.write("R %d %X %X %X %X %X %X %X %X %X %X %X %X %X %X %X %X\n" % (
                    i, c["valid"], c["pass"], c["eta"], c["phi"], c["sat"], c["et"], c["iso"],
                    c["emf"], c["C"][0], c["C"][1], c["I"][0], c["I"][1], c["n_core"][0],
                    c["n_core"][1], c["n_iso"][0], c["n_iso"][1]))
            for region in range(geo.N_REGIONS):
                for group in range(2):
                    out.write("Q %X %X %X %d\n" % (region, group, r.quiet[region, group],
                                                    int(r.pushed[region])))


# SPY BUFFERS
SPY_SEED = 0x600
SPY_RESULT = 0x610
SPY_DENSITY = 0x630
SPY_EVENT = 0x641
SPY_LANE_BAD = 0x642


def spy_words(r):
    """Words the spy holds after capturing event r, as {offset: value}."""
    words = {}
    for lane in range(geo.N_LANES):
        for c in range(geo.N_CELLS):
            words[geo.N_CELLS * lane + c] = int(r.cells[lane][c]) & 0xFFF
    for i, (v, e, p, g) in enumerate(r.seeds):
        words[SPY_SEED + i] = (v << 21) | (e << 17) | (p << 12) | g
    for i, c in enumerate(r.results):
        value = ((c["valid"] << 39) | (c["pass"] << 38) | (c["eta"] << 34) | (c["phi"] << 29)
                 | (c["sat"] << 28) | (c["et"] << 16) | (c["iso"] << 8) | c["emf"])
        words[SPY_RESULT + 2 * i] = value & 0xFFFFFFFF
        words[SPY_RESULT + 2 * i + 1] = value >> 32
    for region in range(geo.N_REGIONS):
        for group in range(2):
            words[SPY_DENSITY + 2 * region + group] = int(r.density[region, group])
    words[SPY_EVENT] = (r.n_lost << 8) | r.tag
    words[SPY_LANE_BAD] = r.lane_bad
    return words


def write_spy(path, results, header=None):
    """One block per event: a line 'event count', then 'offset value' in hex."""
    with open(path, "w") as handle:
        if header:
            handle.write("# %s\n" % header)
        for r in results:
            words = spy_words(r)
            handle.write("%d %d\n" % (r.event, len(words)))
            for offset in sorted(words):
                handle.write("%X %X\n" % (offset, words[offset]))
