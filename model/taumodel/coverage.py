import os

from .config import parse_config
from .model import read_lanes, run_events

RULES = (
    "seed plateau tie-break",
    "seed equal-G order",
    "seed overflow past 16",
    "saturation flag",
    "saturated core cell",
    "disabled lane",
    "CRC error",
    "missing frame",
    "status word missing",
    "tag error",
    "tag counter reload",
    "relock after 3 frames",
    "unlock after 4 bad frames",
    "stale cells of a bad lane",
    "quiet-ceiling exclusion",
    "region not pushed",
    "cut et_min failing alone",
    "cut iso_max failing alone",
    "cut emf_min failing alone",
    "cut emf_max failing alone",
    "core=0 ratios",
    "candidate sent",
)


def rule_hits(case_dirs):
    """Events exercising each rule, as {rule: [(case, event), ...]}."""
    hits = {rule: [] for rule in RULES}
    for case_dir in case_dirs:
        config = parse_config(os.path.join(case_dir, "config.txt"))
        present, frames = read_lanes(os.path.join(case_dir, "lanes.txt"))
        model, _ = run_events(config, present, frames)
        for rule, events in model.hits.items():
            if rule not in hits:
                raise KeyError("model reports a rule missing from the list: %s" % rule)
            hits[rule] += [(os.path.basename(case_dir.rstrip("/")), n) for n in events]
    return hits


def missing_rules(case_dirs):
    hits = rule_hits(case_dirs)
    return [rule for rule in RULES if not hits[rule]], hits
