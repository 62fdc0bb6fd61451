import numpy as np

from . import gen
from .frame import encode_frames
from .model import run_events


def sample(kind, events, mu, seed, et_range=(15.0, 100.0), cuts=None):
    """Run one-object events through the model and match a candidate to each object."""
    options = gen.Options(events=events, seed=seed, mu=mu, mix={kind: 1.0}, objects=1,
                          et_range=et_range, cuts=cuts or {})
    config, cells, truth = gen.generate(options)
    tags = np.repeat((np.arange(events) % 16)[:, None], cells.shape[1], axis=1)
    frames = encode_frames(tags, cells)
    present = np.ones(tags.shape, dtype=bool)
    _, results = run_events(config, present, frames)
    rows = []
    for r, objects in zip(results, truth):
        _, eta, phi, et = objects[0]
        best = None
        for c in r.results:
            if c["valid"] and abs(c["eta"] - int(eta)) <= 2 and abs(c["phi"] - int(phi)) <= 2:
                if best is None or c["et"] > best["et"]:
                    best = c
        if best is None:
            rows.append((et, 0, 0, 255, 0, 0))
        else:
            shape_ok = (best["iso"] <= config.iso_max[0]
                        and config.emf_min[0] <= best["emf"] <= config.emf_max[0])
            rows.append((et, 1, best["et"], best["iso"], best["emf"], int(shape_ok)))
    return config, np.array(rows)


def summary(kind, rows):
    found = rows[:, 1] == 1
    et_true, et, iso, emf = rows[:, 0], rows[:, 2], rows[:, 3], rows[:, 4]
    print("%s: %d objects, %d matched" % (kind, len(rows), found.sum()))
    response = et[found] * 0.2 / et_true[found]
    print("  E_T response mean %.3f rms %.3f" % (response.mean(), response.std()))
    for name, values in (("iso", iso[found]), ("emf", emf[found])):
        q = np.percentile(values, [5, 25, 50, 75, 95])
        print("  %s percentiles 5/25/50/75/95: %s" % (name, " ".join("%d" % v for v in q)))


KINDS = (("tau1", "1-prong tau"), ("tau3", "3-prong tau"), ("ele", "electron"), ("jet", "QCD jet"))
THRESHOLDS = (10, 15, 20, 25, 30, 40, 50, 60)
BINS = ((15, 20), (20, 25), (25, 30), (30, 40), (40, 60), (60, 80), (80, 100))


def table(header, rows):
    widths = [max(len(str(r[k])) for r in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(v).ljust(w) for v, w in zip(r, widths)) for r in rows]
    return "\n".join(lines + [rule])


def report(events, mu, seed):
    samples = {}
    for k, (kind, _) in enumerate(KINDS):
        config, rows = sample(kind, events, mu, seed + k, cuts={"et_min": 0})
        samples[kind] = rows
    out = []

    def accepted(rows, threshold_gev):
        return (rows[:, 1] == 1) & (rows[:, 5] == 1) & (rows[:, 2] >= threshold_gev * 5)

    header = ["E_T threshold (GeV)"] + [name for _, name in KINDS] + ["jet rejection",
                                                                     "electron rejection"]
    rows = []
    for t in THRESHOLDS:
        eff = {kind: accepted(samples[kind], t).mean() for kind, _ in KINDS}
        rej = ["%.0f" % (1 / eff[k]) if eff[k] > 0 else "> %d" % events for k in ("jet", "ele")]
        rows.append([t] + ["%.3f" % eff[kind] for kind, _ in KINDS] + rej)
    out.append(table(header, rows))

    header = ["true E_T (GeV)"] + [name for _, name in KINDS]
    rows = []
    for low, high in BINS:
        row = ["%d to %d" % (low, high)]
        for kind, _ in KINDS:
            data = samples[kind]
            inside = (data[:, 0] >= low) & (data[:, 0] < high)
            row.append("%.3f" % accepted(data[inside], 20).mean())
        rows.append(row)
    out.append(table(header, rows))

    header = ["object", "seeded", "passes iso and emf", "E_T / true E_T (mean, rms)"]
    rows = []
    for kind, name in KINDS:
        data = samples[kind]
        found = data[:, 1] == 1
        ratio = data[found, 2] * 0.2 / data[found, 0]
        rows.append([name, "%.3f" % found.mean(), "%.3f" % (found & (data[:, 5] == 1)).mean(),
                     "%.2f, %.2f" % (ratio.mean(), ratio.std())])
    out.append(table(header, rows))
    return "\n\n".join(out)


def pileup_bias(events, mu, seed, skip=20):
    """Core left after subtraction, before the clamp, on pileup-only events."""
    from . import geometry as geo
    options = gen.Options(events=events, seed=seed, mu=mu, objects=0)
    config, cells, _ = gen.generate(options)
    tags = np.repeat((np.arange(events) % 16)[:, None], cells.shape[1], axis=1)
    model, results = run_events(config, np.ones(tags.shape, dtype=bool),
                                encode_frames(tags, cells))
    residual = {0: [], 1: []}
    for r in results[skip:]:
        for eta in range(2, 14):
            for phi in range(2, 30):
                r.seeds = [(1, eta, phi, 0)]
                c = model.candidate(r.event, r, 0)
                region = geo.region_of(geo.EM2, eta, phi)
                for g in range(2):
                    rho = int(r.density[region, g])
                    residual[g].append(c["C"][g] - ((rho * c["n_core"][g]) >> 4))
    rows = [[name, "%.1f" % np.mean(residual[g]), "%.1f" % np.std(residual[g]),
             len(residual[g])] for g, name in ((0, "EM"), (1, "HAD"))]
    return table(["group", "mean residual (LSB)", "rms (LSB)", "windows"], rows)
