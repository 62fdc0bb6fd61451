#!/usr/bin/env python3
import argparse
import os
import random
import sys
from math import gcd

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
sys.path.insert(0, HERE)

from taumodel import geometry as geo  # noqa: E402
from taumodel.config import Config, parse_config  # noqa: E402
from taumodel.model import EventResult, Model  # noqa: E402
from trace_vectors import read_trace  # noqa: E402

N_SEEDS, N_REGIONS = 16, 8
PARTS = 4
SAMPLE_PART = 2                          # the array registers a seed's densities in its part-2 cycle
LAYERS = (geo.EM2, geo.EM1, geo.HAD, geo.PS, geo.EM3)
MIN_CONFIG_GAP = 60                      # the bench loads a new configuration 8 cycles before win_start


def fail(message):
    sys.exit("array_vectors: " + message)


# EVENTS
class Event:
    def __init__(self, config, seeds, grids, density, gap=4, change=0):
        self.config = config
        self.seeds = seeds                # 16 x (valid, eta, phi, energy)
        self.grids = grids                # 16 grids [lane][c], one per seed, shared or not
        self.density = np.asarray(density, dtype=np.int64)
        self.gap = gap
        self.change = change              # density change, cycles from win_start, before it unless illegal
        self.expected = None
        self.results = None


def make_config(core_d2=2, iso_d2=8, calib=1024, et_min=0, iso_max=255, emf_min=0, emf_max=255):
    config = Config()
    config.core_d2, config.iso_d2 = core_d2, iso_d2

    def per_region(value):
        return list(value) if isinstance(value, (list, tuple)) else [value] * N_REGIONS

    config.calib = per_region(calib)
    config.et_min = per_region(et_min)
    config.iso_max = per_region(iso_max)
    config.emf_min = per_region(emf_min)
    config.emf_max = per_region(emf_max)
    return config


def config_key(config):
    return (config.core_d2, config.iso_d2, tuple(config.calib), tuple(config.et_min),
            tuple(config.iso_max), tuple(config.emf_min), tuple(config.emf_max))


def empty_grid():
    return np.zeros((geo.N_LANES, geo.N_CELLS), dtype=np.int64)


def region_of(eta, phi):
    return geo.region_of(geo.EM2, eta, phi)


def window(layer, eta, phi):
    """In-grid cells of a layer's window as (row, phi, d2)."""
    return [(row, col, d2) for row, col, d2, inside in geo.window_cells(layer, eta, phi) if inside]


def cells_where(eta, phi, test, group=None):
    cells = []
    for layer in LAYERS:
        if group is not None and geo.group_of(layer) != group:
            continue
        cells += [(layer, row, col) for row, col, d2 in window(layer, eta, phi) if test(d2)]
    return cells


def put(grid, layer, row, col, value):
    grid[col][geo.cell_index(layer, row)] = value


def fill(rng, grid, cells, total):
    """Spread total over cells, each at most 4095."""
    if total > 4095 * len(cells):
        raise ValueError("sum %d does not fit in %d cells" % (total, len(cells)))
    values = [0] * len(cells)
    left = total
    order = list(range(len(cells)))
    rng.shuffle(order)
    for k, index in enumerate(order):
        room = 4095 * (len(cells) - k - 1)
        low = max(0, left - room)
        high = min(4095, left)
        values[index] = rng.randint(low, high) if k < len(cells) - 1 else left
        left -= values[index]
    for (layer, row, col), value in zip(cells, values):
        put(grid, layer, row, col, value)


def random_grid(rng, style):
    if style == "zero":
        return empty_grid()
    if style == "full4095":
        return np.full((geo.N_LANES, geo.N_CELLS), 4095, dtype=np.int64)
    size = (geo.N_LANES, geo.N_CELLS)
    generator = np.random.default_rng(rng.getrandbits(32))
    if style == "quiet":
        return generator.integers(0, 31, size)
    if style == "full":
        return generator.integers(0, 4096, size)
    if style == "mixed":
        grid = generator.integers(0, 401, size)
        return np.where(generator.integers(0, 10, size) == 0, 4095, grid)
    raise ValueError(style)


def deposit(rng, grid, eta, phi, energy):
    """A shower around (eta, phi) in every layer, with an EM share drawn at random."""
    em_share = rng.uniform(0.05, 1.0)
    shares = {geo.EM2: 0.6, geo.EM1: 0.25, geo.PS: 0.08, geo.EM3: 0.07}
    for layer in LAYERS:
        share = (1 - em_share) if layer == geo.HAD else em_share * shares[layer]
        for row, col, d2 in window(layer, eta, phi):
            value = int(energy * share * rng.uniform(0.3, 1.0) / (1 + 2 * d2))
            index = geo.cell_index(layer, row)
            grid[col][index] = min(4095, grid[col][index] + value)


def random_position(rng, edge_bias=0.3):
    eta = rng.choice((0, 1, 14, 15)) if rng.random() < edge_bias else rng.randint(0, 15)
    phi = rng.choice((0, 1, 30, 31)) if rng.random() < edge_bias else rng.randint(0, 31)
    return eta, phi


def seed_entry(valid, eta, phi, grid):
    energy = int(grid[phi][eta]) if valid else 0
    return (int(valid), eta, phi, energy)


def pack(cases, config, density, rotations=(0, 7), gap=4):
    """Events of 16 per-seed cases, case j at seed index (j + rotation) mod 16."""
    cases = list(cases)
    distinct = len(cases)
    while len(cases) % N_SEEDS:
        cases.append(cases[len(cases) % distinct])
    events = []
    for rotation in rotations:
        for first in range(0, len(cases), N_SEEDS):
            seeds, grids = [None] * N_SEEDS, [None] * N_SEEDS
            for j, (eta, phi, grid) in enumerate(cases[first:first + N_SEEDS]):
                i = (j + rotation) % N_SEEDS
                seeds[i] = seed_entry(1, eta, phi, grid)
                grids[i] = grid
            events.append(Event(config, seeds, grids, density, gap=gap))
    return events


def random_density(rng, high):
    return [[rng.randint(0, high) for _ in range(2)] for _ in range(N_REGIONS)]


# EXPECTED RESULTS
def expect(events, plant_density=False):
    """The model's result for every seed, with the density valid at its part-2 window."""
    previous = np.zeros((N_REGIONS, 2), dtype=np.int64)
    for n, event in enumerate(events):
        model = Model(event.config)
        event.expected, event.results = [], []
        for i in range(N_SEEDS):
            r = EventResult()
            r.seeds = event.seeds
            r.grid = event.grids[i]
            r.density = density_used(event, previous, i)
            if plant_density and i >= 12 and n + 1 < len(events):
                r.density = events[n + 1].density
            r.bad_event = False
            c = model.candidate(n, r, i)
            event.results.append(c)
            event.expected.append([c["valid"], c["pass"], c["eta"], c["phi"], c["sat"],
                                   c["et"], c["iso"], c["emf"]])
        previous = event.density


# COVERAGE
def coverage(events):
    hits = {}

    def hit(name):
        hits[name] = hits.get(name, 0) + 1

    previous = np.zeros((N_REGIONS, 2), dtype=np.int64)
    for event in events:
        config = event.config
        valid_count = sum(seed[0] for seed in event.seeds)
        hit("valid seeds %d" % valid_count)
        if event.gap == 0:
            hit("back to back")
        if event.change < 0:
            hit("density change before win_start")
        if event.change > 0:
            hit("density change inside the event")
        for i, c in enumerate(event.results):
            if not c["valid"]:
                hit("invalid seed")
                if event.seeds[i][1] or event.seeds[i][2]:
                    hit("invalid seed with a position")
                continue
            eta, phi = c["eta"], c["phi"]
            region = region_of(eta, phi)
            hit("seed index %d" % i)
            hit("region %d" % region)
            hit("eta mod 4 = %d" % (eta % 4))
            if eta in (0, 1, 14, 15) or phi in (0, 1, 30, 31):
                hit("grid edge")
            if eta in (0, 15) and phi in (0, 31):
                hit("grid corner")
            hit("core_d2 %d iso_d2 %d" % (config.core_d2, config.iso_d2))
            grid = event.grids[i]
            for layer in LAYERS:
                if any(grid[col][geo.cell_index(layer, row)] == 4095
                       for row, col, d2 in window(layer, eta, phi) if d2 <= config.core_d2):
                    hit("saturated core cell in %s" % geo.LAYER_NAMES[layer])
            if not c["sat"] and any(grid[col][geo.cell_index(layer, row)] == 4095
                                    for layer in LAYERS for row, col, d2 in window(layer, eta, phi)):
                hit("4095 outside the core")
            core = c["Cs"][0] + c["Cs"][1]
            ring = c["Is"][0] + c["Is"][1]
            if core == 0:
                hit("core 0")
            else:
                if ring * 256 % core == 0 and 0 < c["iso"] < 255:
                    hit("iso at a quotient boundary")
                if c["Cs"][0] * 256 % core == 0 and 0 < c["emf"] < 255:
                    hit("emf at a quotient boundary")
                if ring * 256 == 255 * core:
                    hit("iso exactly 255")
                if c["Cs"][0] * 256 == 255 * core:
                    hit("emf exactly 255")
                if ring > core:
                    hit("ring above core")
                if c["Cs"][0] == core:
                    hit("emf clipped at 255")
            if (core * config.calib[region]) >> 10 > 4095:
                hit("E_T clipped at 4095")
            if c["C"][0] == 70 * 4095:
                hit("widest EM sum")
            for g, name in enumerate(("EM", "HAD")):
                rho = int(density_used(event, previous, i)[region][g])
                if c["C"][g] > 0 and c["Cs"][g] == 0:
                    hit("C' %s clipped to 0" % name)
                if c["I"][g] > 0 and c["Is"][g] == 0:
                    hit("I' %s clipped to 0" % name)
                if c["C"][g] > 0 and c["C"][g] == (rho * c["n_core"][g]) >> 4:
                    hit("C' %s exactly 0" % name)
            for bound, value, limit in (("et_min", c["et"], config.et_min[region]),
                                        ("iso_max", c["iso"], config.iso_max[region]),
                                        ("emf_min", c["emf"], config.emf_min[region]),
                                        ("emf_max", c["emf"], config.emf_max[region])):
                if value == limit:
                    hit("%s at equality" % bound)
                    hit("%s at equality, region %d" % (bound, region))
            for name in c["fails"]:
                if len(c["fails"]) == 1:
                    hit("%s failing alone" % name)
            hit("pass" if c["pass"] else "fail")
        previous = event.density
    return hits


def density_used(event, previous, i):
    return event.density if PARTS * i + SAMPLE_PART >= event.change else previous


def in_flight_sensitivity(events):
    """Seeds whose result would change if they took the other event's density."""
    count = 0
    previous = np.zeros((N_REGIONS, 2), dtype=np.int64)
    for n, event in enumerate(events):
        model = Model(event.config)
        for i in range(N_SEEDS):
            used = density_used(event, previous, i)
            other = previous if used is event.density else event.density
            if n + 1 < len(events) and i >= 12:
                other = events[n + 1].density
            r = EventResult()
            r.seeds, r.grid, r.density, r.bad_event = event.seeds, event.grids[i], other, False
            if event.seeds[i][0] and model.candidate(n, r, i)["et"] != event.results[i]["et"]:
                count += 1
        previous = event.density
    return count


# DIRECTED FAMILIES
def family_edges(rng):
    positions = set()
    for eta in (0, 1, 2, 13, 14, 15):
        for phi in (0, 1, 2, 15, 16, 29, 30, 31):
            positions.add((eta, phi))
    for eta in range(16):
        positions.update({(eta, 0), (eta, 31)})
    for phi in range(0, 32, 3):
        positions.update({(0, phi), (15, phi)})
    positions = sorted(positions)
    events = []
    for core_d2, iso_d2 in ((2, 8), (8, 8), (0, 3)):
        cases = []
        for k, (eta, phi) in enumerate(positions):
            style = "full4095" if k % 4 == 0 else "full"
            cases.append((eta, phi, random_grid(rng, style)))
        density = random_density(rng, 3000)
        events += pack(cases, make_config(core_d2, iso_d2, calib=[1024, 900, 1400, 2000, 700, 1100, 1024, 3000]),
                       density)
    need = ["grid corner", "grid edge"] + ["eta mod 4 = %d" % k for k in range(4)]
    return events, need


def family_saturation(rng):
    events = []
    for core_d2 in (2, 0):
        cases = []
        for layer in LAYERS:
            for variant in ("core", "ring", "4094", "outside"):
                for _ in range(3):
                    eta, phi = random_position(rng, 0.4)
                    grid = random_grid(rng, "quiet")
                    core = [(row, col) for row, col, d2 in window(layer, eta, phi) if d2 <= core_d2]
                    ring = [(row, col) for row, col, d2 in window(layer, eta, phi) if d2 > core_d2]
                    if variant == "core":
                        row, col = rng.choice(core)
                        put(grid, layer, row, col, 4095)
                    elif variant == "4094":
                        row, col = rng.choice(core)
                        put(grid, layer, row, col, 4094)
                    elif variant == "ring" and ring:
                        row, col = rng.choice(ring)
                        put(grid, layer, row, col, 4095)
                    elif variant == "outside":
                        col = phi + 3 if phi + 3 < 32 else phi - 3
                        put(grid, geo.EM2, eta, col, 4095)
                    cases.append((eta, phi, grid))
        grid = empty_grid()
        for layer in LAYERS:
            for row, col, d2 in window(layer, 7, 15):
                if d2 == 0:
                    put(grid, layer, row, col, 4095)
        cases.append((7, 15, grid))
        events += pack(cases, make_config(core_d2, 8), random_density(rng, 200))
    need = ["saturated core cell in %s" % name for name in geo.LAYER_NAMES] + ["4095 outside the core"]
    return events, need


def boundary_pairs(rng, k, scale):
    """(core, ring) with ring * 256 exactly k * core, and the pairs one count either side."""
    step = 256 // gcd(k, 256)
    core = step * rng.randint(1, max(1, scale // step))
    ring = k * core // 256
    return [(core, ring), (core, ring - 1), (core, ring + 1), (core + 1, ring), (core - 1, ring)]


def ratio_case(rng, core_d2, iso_d2, em_core, had_core, em_ring, had_ring):
    for _ in range(100):
        eta, phi = random_position(rng, 0.2)
        grid = empty_grid()
        cells = {
            "core em": cells_where(eta, phi, lambda d2: d2 <= core_d2, geo.GROUP_EM),
            "core had": cells_where(eta, phi, lambda d2: d2 <= core_d2, geo.GROUP_HAD),
            "ring em": cells_where(eta, phi, lambda d2: core_d2 < d2 <= iso_d2, geo.GROUP_EM),
            "ring had": cells_where(eta, phi, lambda d2: core_d2 < d2 <= iso_d2, geo.GROUP_HAD),
        }
        try:
            for name, total in (("core em", em_core), ("core had", had_core),
                                ("ring em", em_ring), ("ring had", had_ring)):
                if total < 0:
                    raise ValueError("negative sum")
                fill(rng, grid, cells[name], total)
        except ValueError:
            continue
        return (eta, phi, grid)
    return None


def split(rng, total):
    em = rng.randint(max(0, total - 20000), total)          # HAD has room for about 24,000 in the core
    return em, total - em


def family_ratios(rng):
    cases = []

    def add(em_core, had_core, em_ring, had_ring):
        if min(em_core, had_core, em_ring, had_ring) < 0:
            return
        case = ratio_case(rng, 2, 8, em_core, had_core, em_ring, had_ring)
        if case is not None:
            cases.append(case)

    for k in (1, 2, 3, 64, 100, 127, 128, 200, 254, 255):
        for scale in (300, 5000, 60000):
            for core, ring in boundary_pairs(rng, k, scale):
                add(*split(rng, core), *split(rng, ring))
    for k in (1, 13, 77, 128, 200, 243, 254, 255):
        for scale in (300, 5000, 60000):
            for core, em in boundary_pairs(rng, k, scale):
                if 0 <= em <= core:
                    add(em, core - em, *split(rng, rng.randint(0, core)))
    for core in (1, 255, 256, 1000, 4095, 30000):
        add(*split(rng, core), *split(rng, core))                 # iso 256, clipped
        add(*split(rng, core), *split(rng, core * 50))             # ring far above core
        add(core, 0, 0, 0)                                         # emf 256, clipped
        add(255 * core, core, 0, 0)                                # emf exactly 255 when it fits
    add(0, 0, 0, 0)
    add(0, 0, 1000, 2000)
    add(0, 0, 4095, 0)

    events = pack(cases, make_config(2, 8, calib=[1024, 1, 4095, 0, 1400, 2048, 512, 3000]),
                  np.zeros((N_REGIONS, 2)))

    # Every cell at 4095, the widest sums.
    full = [(eta, phi, random_grid(rng, "full4095")) for eta in (2, 7, 12) for phi in (2, 17, 29)]
    for core_d2, iso_d2 in ((8, 8), (0, 8), (2, 8)):
        for calib in (1024, 4095, 1):
            events += pack(full, make_config(core_d2, iso_d2, calib=calib), np.zeros((N_REGIONS, 2)),
                           rotations=(0,))

    # E_T at the calibration clip: core * calib exactly 4096 << 10, and one below.
    clip = []
    for core, calib in ((4096, 1024), (4095, 1024), (2048, 2048), (8191, 512), (16380, 256)):
        case = ratio_case(rng, 2, 8, core, 0, 0, 0)
        if case is not None:
            clip.append((case, calib))
    for (case, calib) in clip:
        events += pack([case] * 16, make_config(2, 8, calib=calib), np.zeros((N_REGIONS, 2)),
                       rotations=(0,))
    need = ["iso at a quotient boundary", "emf at a quotient boundary", "iso exactly 255",
            "emf exactly 255", "ring above core", "emf clipped at 255", "core 0", "E_T clipped at 4095",
            "widest EM sum"]
    return events, need


def family_cuts(rng):
    events = []
    for rotation in (0, 3):
        for bound in ("et_min", "iso_max", "emf_min", "emf_max", "all"):
            for delta in (-1, 0, 1):
                if bound == "all" and delta != 0:
                    continue
                for primary_high in (False, True):
                    seeds, grids = [None] * N_SEEDS, [None] * N_SEEDS
                    calib = [rng.randint(800, 1600) for _ in range(N_REGIONS)]
                    config = make_config(2, 8, calib=calib)
                    density = random_density(rng, 100)
                    for i in range(N_SEEDS):
                        region = (i + rotation) % N_REGIONS
                        band, half = region // 2, region % 2
                        eta = 4 * band + rng.randint(0, 3)
                        phi = 16 * half + rng.randint(0, 15)
                        grid = random_grid(rng, "quiet")
                        deposit(rng, grid, eta, phi, rng.randint(200, 3000))
                        seeds[i] = seed_entry(1, eta, phi, grid)
                        grids[i] = grid
                    event = Event(config, seeds, grids, density)
                    expect([event])
                    for i in range(N_SEEDS):
                        if (i >= N_REGIONS) != primary_high:
                            continue
                        c = event.results[i]
                        region = region_of(c["eta"], c["phi"])
                        if bound in ("et_min", "all"):
                            config.et_min[region] = min(4095, max(0, c["et"] + (-delta if bound == "et_min" else 0)))
                        if bound in ("iso_max", "all"):
                            config.iso_max[region] = min(255, max(0, c["iso"] + delta))
                        if bound in ("emf_min", "all"):
                            config.emf_min[region] = min(255, max(0, c["emf"] - delta))
                        if bound in ("emf_max", "all"):
                            config.emf_max[region] = min(255, max(0, c["emf"] + delta))
                    events.append(event)
    need = ["%s at equality, region %d" % (bound, region)
            for bound in ("et_min", "iso_max", "emf_min", "emf_max") for region in range(N_REGIONS)]
    need += ["%s failing alone" % bound for bound in ("et_min", "iso_max", "emf_min", "emf_max")]
    return events, need


def family_pileup(rng):
    events = []

    # Densities that clip everything, or one group.
    for rho_em, rho_had in ((65535, 65535), (65535, 0), (0, 65535), (4000, 4000)):
        cases = []
        for _ in range(16):
            eta, phi = random_position(rng, 0.3)
            grid = random_grid(rng, "mixed")
            deposit(rng, grid, eta, phi, rng.randint(500, 4000))
            cases.append((eta, phi, grid))
        density = [[rho_em, rho_had] for _ in range(N_REGIONS)]
        events += pack(cases, make_config(2, 8), density)

    # Core and ring sums within a count of the subtracted term.
    for core_d2, iso_d2 in ((2, 8), (0, 4), (8, 8)):
        density = random_density(rng, 20000)
        cases = []
        for _ in range(32):
            eta, phi = random_position(rng, 0.3)
            region = region_of(eta, phi)
            grid = empty_grid()
            for g in (geo.GROUP_EM, geo.GROUP_HAD):
                rho = density[region][g]
                core = cells_where(eta, phi, lambda d2: d2 <= core_d2, g)
                ring = cells_where(eta, phi, lambda d2: core_d2 < d2 <= iso_d2, g)
                for cells in (core, ring):
                    if cells:
                        total = max(0, ((rho * len(cells)) >> 4) + rng.choice((-1, 0, 0, 1, 2)))
                        fill(rng, grid, cells, min(total, 4095 * len(cells)))
            cases.append((eta, phi, grid))
        events += pack(cases, make_config(core_d2, iso_d2), density)

    # The widest core against the largest density, at and one step below the clip.
    full = [(eta, phi, random_grid(rng, "full4095")) for eta, phi in ((4, 4), (9, 20), (13, 27))]
    for rho in (65535, 65520, 65519):
        events += pack(full, make_config(8, 8), [[rho, rho]] * N_REGIONS, rotations=(0,))
    need = ["C' EM clipped to 0", "C' HAD clipped to 0", "I' EM clipped to 0", "I' HAD clipped to 0",
            "C' EM exactly 0", "C' HAD exactly 0", "core 0"]
    return events, need


def family_d2(rng):
    pairs = ((0, 0), (0, 1), (0, 8), (1, 2), (1, 1), (2, 2), (2, 4), (2, 8), (3, 5), (4, 8), (5, 9),
             (8, 8), (8, 15), (9, 15), (15, 15), (4, 2), (15, 0))
    events = []
    for core_d2, iso_d2 in pairs:
        cases = []
        for _ in range(16):
            eta, phi = random_position(rng, 0.4)
            grid = random_grid(rng, rng.choice(("full", "mixed", "quiet")))
            deposit(rng, grid, eta, phi, rng.randint(100, 3000))
            cases.append((eta, phi, grid))
        events += pack(cases, make_config(core_d2, iso_d2), random_density(rng, 2000))
    need = ["core_d2 %d iso_d2 %d" % pair for pair in pairs]
    return events, need


def shared_event(rng, config, gap, change, density, valid_mask=None, style=None):
    style = style or rng.choice(("quiet", "full", "mixed", "mixed", "zero"))
    grid = random_grid(rng, style)
    seeds = []
    for i in range(N_SEEDS):
        eta, phi = random_position(rng, 0.25)
        valid = 1 if valid_mask is None else (valid_mask >> i) & 1
        if valid and style != "zero" and rng.random() < 0.5:
            deposit(rng, grid, eta, phi, rng.randint(50, 4000))
        seeds.append((valid, eta, phi))
    seeds = [seed_entry(valid, eta, phi, grid) if valid else (0, eta, phi, rng.randint(0, 4095))
             for valid, eta, phi in seeds]
    return Event(config, seeds, [grid] * N_SEEDS, density, gap=gap, change=change)


def family_density(rng):
    events = []
    config = make_config(2, 8)
    for n in range(40):
        gap = (0, 0, 0, 1, 2, 5, 10, 40)[n % 8]
        change = (-(gap + 1), -1, rng.randint(-(gap + 1), -1))[n % 3]
        events.append(shared_event(rng, config, gap, change, random_density(rng, 8000), style="mixed"))
    need = ["back to back", "density change before win_start"]
    return events, need


def family_density_mid(rng):
    """Density changes inside the windows of an event, which the array must refuse."""
    events = []
    config = make_config(2, 8)
    for n in range(32):
        gap = (0, 0, 3)[n % 3]
        change = 1 + (n * 7) % (PARTS * N_SEEDS - 2)
        events.append(shared_event(rng, config, gap, change, random_density(rng, 8000), style="mixed"))
    return events, ["density change inside the event"]


def family_counts(rng):
    events = []
    config = make_config(2, 8, et_min=0)
    masks = [(1 << n) - 1 for n in (1, 8, 9, 16, 0, 2, 15, 7)]
    masks += [0x8000, 0x0080, 0x8080, 0x7F7F, 0xAAAA, 0x5555, 0xFF00]
    for n, mask in enumerate(masks * 2):
        events.append(shared_event(rng, config, (0, 3)[n % 2], -1, random_density(rng, 500), valid_mask=mask))
    need = ["valid seeds %d" % n for n in (0, 1, 8, 9, 16)] + ["invalid seed with a position"]
    return events, need


def family_back_to_back(rng):
    events = []
    config = make_config(2, 8, et_min=20, iso_max=128, emf_min=10, emf_max=240)
    for n in range(64):
        events.append(shared_event(rng, config, 0, -1, random_density(rng, 3000)))
    return events, ["back to back"]


def random_config(rng):
    d2 = lambda: rng.choice((0, 1, 2, 2, 2, 3, 4, 5, 8, 8, 9, 15))  # noqa: E731
    return make_config(d2(), d2(),
                       calib=[rng.choice((1024, rng.randint(0, 4095))) for _ in range(N_REGIONS)],
                       et_min=[rng.choice((0, rng.randint(0, 400))) for _ in range(N_REGIONS)],
                       iso_max=[rng.choice((255, rng.randint(0, 255))) for _ in range(N_REGIONS)],
                       emf_min=[rng.choice((0, rng.randint(0, 128))) for _ in range(N_REGIONS)],
                       emf_max=[rng.choice((255, rng.randint(128, 255))) for _ in range(N_REGIONS)])


def family_random(rng, count=400):
    events = []
    config = random_config(rng)
    for n in range(count):
        if n % 25 == 24:
            config = random_config(rng)
        gap = 0 if rng.random() < 0.5 else rng.randint(1, 40)
        change = rng.randint(-(gap + 1), -1)
        roll = rng.random()
        if roll < 0.6:
            mask = 0xFFFF
        elif roll < 0.85:
            mask = (1 << rng.randint(0, 16)) - 1
        else:
            mask = rng.getrandbits(16)
        high = rng.choice((0, 200, 1000, 3000, 3000, 65535))
        events.append(shared_event(rng, config, gap, change, random_density(rng, high), valid_mask=mask))
    need = ["%s failing alone" % bound for bound in ("et_min", "iso_max", "emf_min", "emf_max")]
    need += ["back to back", "density change before win_start", "core 0"]
    return events, need


FAMILIES = {
    "edges": family_edges, "saturation": family_saturation, "ratios": family_ratios,
    "cuts": family_cuts, "pileup": family_pileup, "d2": family_d2, "density": family_density,
    "density_mid": family_density_mid, "counts": family_counts, "back_to_back": family_back_to_back,
    "random": family_random,
}


# MODEL TRACE
def trace_family(case, rng):
    config = parse_config(os.path.join(case, "config.txt"))
    events = []
    for n, record in enumerate(read_trace(os.path.join(case, "trace.txt"))):
        grid = np.array([record["grid"][lane] for lane in range(geo.N_LANES)], dtype=np.int64)
        seeds = [seed_entry(*record["seeds"][i], grid) for i in range(N_SEEDS)]
        density = [[record["density"][(region, g)] for g in range(2)] for region in range(N_REGIONS)]
        gap = (0, 3, 58)[n % 3]
        event = Event(config, seeds, [grid] * N_SEEDS, density, gap=gap,
                      change=rng.randint(-(gap + 1), -1))
        event.trace = [record["results"][i][:8] for i in range(N_SEEDS)]
        events.append(event)
    expect(events)
    for n, event in enumerate(events):
        if event.expected != event.trace:
            fail("%s event %d: the model's candidates differ from its own trace" % (case, n))
    return events, ["back to back"]


# OUTPUT
def window_lines(event, i):
    valid, eta, phi, _ = event.seeds[i]
    if not valid:
        return [0] * (PARTS * geo.N_BANKS)
    return [word for part in range(PARTS) for word in geo.window_words(event.grids[i], part, eta, phi)]


def write_vectors(path, events, command):
    with open(path, "w") as out:
        out.write("# generated by %s\n" % command)
        out.write("%d\n" % len(events))
        for event in events:
            config = event.config
            values = [event.gap, event.change, config.core_d2, config.iso_d2]
            for table in (config.calib, config.et_min, config.iso_max, config.emf_min, config.emf_max):
                values += list(table)
            values += [int(event.density[region][g]) for region in range(N_REGIONS) for g in range(2)]
            for seed in event.seeds:
                values += list(seed)
            for i in range(N_SEEDS):
                values += window_lines(event, i)
            for row in event.expected:
                values += row
            out.write(" ".join(str(int(v)) for v in values) + "\n")


def legalise(events, inside=False):
    """Drain before every configuration change and keep density changes between events.

    The earliest change comes in the cycle after the part-2 window of the last
    seed before it. With inside, changes within an event's windows are kept.
    """
    key = None
    for n, event in enumerate(events):
        if n == 0:
            event.gap = max(event.gap, 10)
        elif config_key(event.config) != key:
            event.gap = max(event.gap, MIN_CONFIG_GAP)
        event.change = max(event.change, -(event.gap + 1))
        if not inside:
            event.change = min(event.change, -1)
        key = config_key(event.config)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("family", help="|".join(sorted(FAMILIES)) + "|trace")
    parser.add_argument("out")
    parser.add_argument("--case", help="case directory with config.txt and trace.txt, for trace")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--need", action="append", default=[],
                        help="one more coverage item the family must reach")
    parser.add_argument("--plant-expected", action="store_true",
                        help="flip bit 0 of the expected E_T of the last valid seed 15")
    parser.add_argument("--plant-density", action="store_true",
                        help="expect seeds 12 to 15 to take the next event's density")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    if args.family == "trace":
        if not args.case:
            fail("trace needs --case")
        events, need = trace_family(args.case, rng)
    elif args.family in FAMILIES:
        events, need = FAMILIES[args.family](rng)
    else:
        fail("unknown family " + args.family)
    legalise(events, inside=args.family == "density_mid")
    expect(events, plant_density=args.plant_density)

    need += args.need
    hits = coverage(events)
    missing = [name for name in need if not hits.get(name)]
    if args.family != "trace":
        missing += ["seed index %d" % i for i in range(N_SEEDS) if not hits.get("seed index %d" % i)]
    if args.family in ("density", "density_mid") and not args.plant_density:
        sensitive = in_flight_sensitivity(events)
        print("%s: %d seeds change E_T with the other density" % (args.family, sensitive))
        if sensitive == 0:
            missing.append("a seed that the density change affects")
    if missing:
        fail("%s misses: %s" % (args.family, ", ".join(missing)))

    if args.plant_expected:
        for event in reversed(events):
            if event.expected[15][0]:
                event.expected[15][5] ^= 1
                break
        else:
            fail("no valid seed 15 to plant a wrong word in")

    command = "python3 array_vectors.py " + " ".join(sys.argv[1:])
    write_vectors(args.out, events, command)
    valid = sum(seed[0] for event in events for seed in event.seeds)
    print("%s: %d events, %d valid seeds, %d results" % (args.family, len(events), valid, N_SEEDS * len(events)))
    for name in need:
        print("  %-40s %d" % (name, hits.get(name, 0)))
    print("  seeds per index: " + " ".join(str(hits.get("seed index %d" % i, 0)) for i in range(N_SEEDS)))


if __name__ == "__main__":
    main()
