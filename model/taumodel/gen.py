import numpy as np

from . import geometry as geo
from .config import Config
from .frame import encode_frames, frame_to_hex
from .model import widen, grid_energy

E15_LSB = 0.025                          # GeV
ALL_CODES = np.arange(2048)
ALL_E15 = widen(ALL_CODES)

# LAYER CONSTANTS
# Pileup deposits per cell and interaction, and their mean energy in E15 units.
PILEUP_RATE = {geo.EM2: 0.05, geo.EM1: 0.04, geo.HAD: 0.06, geo.PS: 0.10, geo.EM3: 0.04}
PILEUP_MEAN = {geo.EM2: 3.0, geo.EM1: 2.0, geo.HAD: 4.0, geo.PS: 2.0, geo.EM3: 1.0}
NOISE_E15 = 1.5
HAD_RESPONSE = 0.8                       # e/h of the hadronic layer, undone by its weight
DEFAULT_SEED = 20261220


def encode(e15):
    """Largest code whose E15 does not exceed the value, and the saturation flag."""
    e15 = np.asarray(e15, dtype=np.int64)
    code = np.searchsorted(ALL_E15, e15, side="right") - 1
    flag = e15 > ALL_E15[-1]
    return np.where(flag, 0x7FF, code), flag


def default_config(rng):
    config = Config()
    response = np.clip(rng.normal(1.0, 0.06, size=(geo.N_LANES, geo.N_CELLS)), 0.75, 1.3)
    config.gain = np.rint(1024 / response).astype(np.int64)
    config.weight = [128, 128, round(128 / HAD_RESPONSE), 128, 128]
    config.seed_threshold = 15
    # Cuts chosen by the physics study's tuning run (doc/physics.rst)
    config.calib = [1407] * geo.N_REGIONS
    config.et_min = [100] * geo.N_REGIONS
    config.iso_max = [68] * geo.N_REGIONS
    config.emf_min = [0] * geo.N_REGIONS
    config.emf_max = [236] * geo.N_REGIONS
    set_pileup_factors(config)
    return config, response


def set_pileup_factors(config):
    gain = config.gain / 1024.0
    for region in range(geo.N_REGIONS):
        for group in range(2):
            cells = [(k, c) for k in range(geo.N_LANES) for c in range(geo.N_CELLS)
                     if (config.lane_enable >> k) & 1
                     and geo.INDEX_GROUP[c] == group
                     and geo.region_of(geo.INDEX_LAYER[c], geo.INDEX_ROW[c], k) == region]
            mean = np.mean([gain[k, c] for k, c in cells]) if cells else 0.0
            config.pileup_factor[region][group] = (
                min(65535, int(round(mean * 2 ** 17 / len(cells)))) if cells else 0)


# SHOWERS
# Energies are deposited as sampled spots binned into cells. Positions are in
# EM2 cell units, eta as a row coordinate and phi as a column coordinate.
class Deposit:
    def __init__(self):
        self.energy = np.zeros((geo.N_LANES, geo.N_CELLS))

    def spots(self, layer, eta, phi, energy, sigma, rng, count=80):
        if energy <= 0:
            return
        wide = rng.random(count) < 0.1
        spread = np.where(wide, 3 * sigma, sigma)
        spot_eta = eta + rng.normal(0, 1, count) * spread
        spot_phi = phi + rng.normal(0, 1, count) * spread
        row = np.floor(spot_eta / geo.COARSE[layer]).astype(np.int64)
        col = np.floor(spot_phi).astype(np.int64)
        keep = (row >= 0) & (row < geo.ROWS[layer]) & (col >= 0) & (col < geo.N_LANES)
        np.add.at(self.energy, (col[keep], geo.FIRST[layer] + row[keep]), energy / count)

    def em_shower(self, eta, phi, energy, rng):
        ps = max(0.0, rng.normal(0.05, 0.02))
        em1 = max(0.0, rng.normal(0.30, 0.06))
        em3 = max(0.0, rng.normal(0.03, 0.01))
        had = 0.01
        em2 = max(0.0, 1 - ps - em1 - em3 - had)
        self.spots(geo.PS, eta, phi, ps * energy, 0.5, rng)
        self.spots(geo.EM1, eta, phi, em1 * energy, 0.4, rng)
        self.spots(geo.EM2, eta, phi, em2 * energy, 0.55, rng)
        self.spots(geo.EM3, eta, phi, em3 * energy, 0.8, rng)
        self.spots(geo.HAD, eta, phi, had * energy * HAD_RESPONSE, 0.8, rng, 20)

    def hadron(self, eta, phi, energy, rng, early=None):
        if early is None:
            early = rng.uniform(0.15, 0.7) if rng.random() < 0.65 else rng.uniform(0.01, 0.05)
        em = early * energy
        self.spots(geo.EM1, eta, phi, 0.3 * em, 0.6, rng)
        self.spots(geo.EM2, eta, phi, 0.6 * em, 0.6, rng)
        self.spots(geo.EM3, eta, phi, 0.1 * em, 0.8, rng)
        self.spots(geo.HAD, eta, phi, (energy - em) * HAD_RESPONSE, 1.3, rng)


def decay_offsets(count, et, rng):
    scale = min(2.5, 25.0 / max(et, 5.0))
    return np.clip(rng.normal(0, scale, (count, 2)), -3, 3)


def add_object(deposit, kind, eta, phi, et, rng):
    if kind == "tau1":
        mode = rng.choice(3, p=[0.24, 0.56, 0.20])
        n_pi0 = int(mode)
        shares = rng.dirichlet([2.0] * (1 + n_pi0)) if n_pi0 else np.array([1.0])
        offsets = decay_offsets(1 + n_pi0, et, rng)
        deposit.hadron(eta + offsets[0, 0], phi + offsets[0, 1], shares[0] * et, rng)
        for k in range(n_pi0):
            split = rng.uniform(0.2, 0.8)
            for part in (split, 1 - split):
                delta = rng.normal(0, 0.4, 2)
                deposit.em_shower(eta + offsets[k + 1, 0] + delta[0],
                                  phi + offsets[k + 1, 1] + delta[1], part * shares[k + 1] * et, rng)
    elif kind == "tau3":
        n_pi0 = int(rng.random() < 0.33)
        shares = rng.dirichlet([2.0] * (3 + n_pi0))
        offsets = decay_offsets(3 + n_pi0, et, rng)
        for k in range(3):
            deposit.hadron(eta + offsets[k, 0], phi + offsets[k, 1], shares[k] * et, rng)
        if n_pi0:
            deposit.em_shower(eta + offsets[3, 0], phi + offsets[3, 1], shares[3] * et, rng)
    elif kind == "ele":
        brem = rng.uniform(0.1, 0.3) if rng.random() < 0.2 else 0.0
        deposit.em_shower(eta, phi, (1 - brem) * et, rng)
        if brem:
            deposit.em_shower(eta, phi + rng.choice([-1, 1]) * rng.uniform(1, 3), brem * et, rng)
    elif kind == "pion":
        deposit.hadron(eta, phi, et, rng, early=rng.uniform(0.03, 0.08))
    elif kind == "jet":
        count = 4 + rng.poisson(4 + et / 10)
        shares = rng.dirichlet([0.6] * count)
        radius = np.abs(rng.normal(0, 6.0, count)) * (1 - 0.5 * shares / shares.max())
        angle = rng.uniform(0, 2 * np.pi, count)
        for share, dr, a in zip(shares, radius, angle):
            pe, pp = eta + dr * np.cos(a), phi + dr * np.sin(a)
            if rng.random() < 0.3:
                deposit.em_shower(pe, pp, share * et, rng)
            else:
                deposit.hadron(pe, pp, share * et, rng)
    else:
        raise ValueError("unknown object %r" % kind)


def add_pileup(deposit, mu, rng):
    interactions = rng.poisson(mu)
    for layer in range(5):
        cols = slice(geo.FIRST[layer], geo.FIRST[layer] + geo.ROWS[layer])
        shape = (geo.N_LANES, geo.ROWS[layer])
        count = rng.poisson(interactions * PILEUP_RATE[layer], size=shape)
        mean = PILEUP_MEAN[layer] * E15_LSB
        if layer == geo.HAD:
            mean *= HAD_RESPONSE
        deposit.energy[:, cols] += rng.gamma(np.maximum(count, 1e-12), mean) * (count > 0)


def code_for_grid(target, gain, weight):
    """Smallest unflagged code whose grid energy equals target, else the nearest above."""
    gw = (int(gain) * int(weight)) >> 2
    grid = np.minimum(4095, (ALL_E15 * gw + (1 << 17)) >> 18)
    exact = np.nonzero(grid == target)[0]
    if exact.size:
        return int(exact[0])
    return int(np.nonzero(grid >= target)[0][0])


# EVENT GENERATION
class Options:
    def __init__(self, **kwargs):
        self.events = 16
        self.seed = DEFAULT_SEED
        self.mu = 60.0
        self.mix = {"tau1": 1.0, "tau3": 1.0, "ele": 1.0, "jet": 1.0}
        self.objects = 2
        self.et_range = (15.0, 100.0)
        self.flat_code = None
        self.crc_error = []
        self.wrong_tag = []
        self.dead_lane = []
        self.tag_shift = []
        self.saturate = []
        self.disable_lane = []
        self.many_maxima = []
        self.spike = []
        self.tie = []
        self.cuts = {}
        self.ceilings = None
        self.config_change = None
        self.__dict__.update(kwargs)


def generate(options):
    """Configuration, per-event cells [event][lane][c] and truth list."""
    rng = np.random.default_rng(options.seed)
    config, response = default_config(rng)
    for lane in options.disable_lane:
        config.lane_enable &= ~(1 << lane)
    for name, value in options.cuts.items():
        setattr(config, name, [value] * geo.N_REGIONS if name != "seed_threshold" else value)
    if options.ceilings is not None:
        config.ceiling_em, config.ceiling_had = options.ceilings
    kinds = sorted(options.mix)
    weights = np.array([options.mix[k] for k in kinds], dtype=float)
    weights /= weights.sum()
    cells = np.zeros((options.events, geo.N_LANES, geo.N_CELLS), dtype=np.int64)
    truth = []
    for n in range(options.events):
        if options.flat_code is not None:
            cells[n] = options.flat_code
            truth.append([])
            continue
        deposit = Deposit()
        add_pileup(deposit, options.mu, rng)
        objects = []
        for _ in range(options.objects):
            kind = kinds[rng.choice(len(kinds), p=weights)]
            eta = rng.uniform(2.0, 14.0)
            phi = rng.uniform(2.0, 30.0)
            et = rng.uniform(*options.et_range)
            add_object(deposit, kind, eta, phi, et, rng)
            objects.append((kind, eta, phi, et))
        truth.append(objects)
        e15 = deposit.energy / E15_LSB * response
        e15 = np.maximum(0, np.rint(e15 + rng.normal(0, NOISE_E15, e15.shape)))
        code, flag = encode(e15)
        cells[n] = code | (flag.astype(np.int64) << 11)

    for n in options.many_maxima:
        place_many_maxima(cells[n], config)
    for n in options.tie:
        place_tie(cells[n], config)
    for n in options.spike:
        place_spike(cells[n], config, truth[n])
    for n in options.saturate:
        grid = grid_energy(cells[n], config.gain, config.weight, config.lane_enable)
        lane, c = np.unravel_index(np.argmax(grid[:, 0:16]), (geo.N_LANES, 16))
        cells[n, lane, c] = 0xFFF
    return config, cells, truth


def place_many_maxima(cells, config):
    target = 60
    for eta in range(0, 16, 2):
        for phi in range(0, 32, 5):
            cells[phi, eta] = code_for_grid(target, config.gain[phi, eta], config.weight[geo.EM2])


def place_tie(cells, config):
    grid = grid_energy(cells, config.gain, config.weight, config.lane_enable)
    target = int(grid[:, 0:16].max()) + 20
    for eta, phi in ((3, 6), (3, 7), (12, 24)):
        cells[phi, eta] = code_for_grid(target, config.gain[phi, eta], config.weight[geo.EM2])


def place_spike(cells, config, objects):
    eta0, phi0 = 8, 16
    for eta in range(2, 14):
        for phi in range(2, 30):
            if all(abs(eta - o[1]) > 5 or abs(phi - o[2]) > 5 for o in objects):
                eta0, phi0 = eta, phi
    for layer in range(5):
        c = geo.COARSE[layer]
        for row in range(max(0, (eta0 - 3) // c), min(geo.ROWS[layer], (eta0 + 3) // c + 1)):
            cells[max(0, phi0 - 3):phi0 + 4, geo.FIRST[layer] + row] = 0
    target = config.seed_threshold + 1
    cells[phi0, eta0] = code_for_grid(target, config.gain[phi0, eta0], config.weight[geo.EM2])


def frames_for(options, cells):
    """Lane frame text [event][lane], with the error injections applied."""
    n_events = cells.shape[0]
    tags = np.repeat((np.arange(n_events) % 16)[:, None], geo.N_LANES, axis=1)
    for n, lane in options.wrong_tag:
        tags[n, lane] = (n + 5) % 16
    for lane, first, count, offset in options.tag_shift:
        for n in range(first, min(n_events, first + count)):
            tags[n, lane] = (n + offset) % 16
    frames = encode_frames(tags, cells)
    for n, lane in options.crc_error:
        frames[n, lane, 3 + 3 * 5 + 2] ^= 1
    text = [[frame_to_hex(frames[n, k]) for k in range(geo.N_LANES)] for n in range(n_events)]
    for lane, first, last in options.dead_lane:
        for n in range(first, min(n_events, last + 1)):
            text[n][lane] = "-"
    return text


def write_lanes(path, text, header):
    with open(path, "w") as handle:
        handle.write("# %s\n" % header)
        for n, row in enumerate(text):
            handle.write("%d %s\n" % (n, " ".join(row)))


def write_truth(path, truth, header):
    with open(path, "w") as handle:
        handle.write("# %s\n" % header)
        for n, objects in enumerate(truth):
            for kind, eta, phi, et in objects:
                handle.write("%d %s %.3f %.3f %.3f\n" % (n, kind, eta, phi, et))


# STAGED CHANGE
# Cuts are tightened in the even regions and loosened in the odd ones, and the pileup
# factors grow by half, so both directions show in the candidates after the change.
# With ceilings, the quiet ceilings drop to an eighth and the EM3 weight grows by half.
# The reader takes the ceilings first, for cell 0 of the change event, and the decoders
# take the EM3 weight last, for cell 47 of the event before, so a swap a clock late or
# early changes the quiet sums or the energies of one event.
def config_change(config, ceilings=False):
    writes = []
    if ceilings:
        writes.append((0x104 + geo.EM3, min(255, config.weight[geo.EM3] * 3 // 2)))
        writes.append((0x109, config.ceiling_em // 8))
        writes.append((0x10A, config.ceiling_had // 8))
    for region in range(geo.N_REGIONS):
        odd = region % 2
        writes.append((0x128 + region, 70 if odd else 140))
        writes.append((0x130 + region, 96 if odd else 40))
        writes.append((0x138 + region, 5 if odd else 40))
        writes.append((0x140 + region, 250 if odd else 200))
        for group in range(2):
            factor = config.pileup_factor[region][group]
            writes.append((0x110 + 2 * region + group, min(65535, factor * 3 // 2)))
    return sorted(writes)
