import numpy as np

from . import geometry as geo
from .config import configs_per_event
from .model import Model, grid_energy, run_events

LAST_CELL = geo.N_CELLS - 1


def quiet_ceilings(cfg):
    return np.where(geo.INDEX_GROUP == geo.GROUP_EM, cfg.ceiling_em, cfg.ceiling_had)


def cell_weights(cfg):
    return np.asarray(cfg.weight, dtype=np.int64)[geo.INDEX_LAYER]


# CHANGE TAKEN A CLOCK OFF
# One clock late, the reader gives cell 0 of the change event the old ceilings and enables in
# its quiet entry. One clock early, the decoders and the pileup quiet copies give cell 47 of
# the event before it the new weights and enables. Every other use is unchanged, because the
# other units have slack on both sides of the swap.
class SkewedModel(Model):
    def __init__(self, config, event, old, new, skew):
        super().__init__(config)
        self.event = event
        self.old = old
        self.new = new
        self.skew = skew

    def decode(self, n, cells):
        grid = super().decode(n, cells)
        if self.skew < 0 and n == self.event - 1:
            early = grid_energy(cells, self.new.gain, self.new.weight, self.new.lane_enable)
            grid[:, LAST_CELL] = early[:, LAST_CELL]
        return grid

    def quiet_sums(self, n, cells, ceiling=None, weight=None, enabled=None):
        cfg = self.config
        ceiling = quiet_ceilings(cfg)
        weight = cell_weights(cfg)
        enabled = np.repeat(self.enabled[:, None], geo.N_CELLS, axis=1)
        if self.skew < 0 and n == self.event - 1:
            weight[LAST_CELL] = cell_weights(self.new)[LAST_CELL]
            enabled[:, LAST_CELL] = self.enable_mask(self.new.lane_enable)
        if self.skew > 0 and n == self.event:
            ceiling[0] = quiet_ceilings(self.old)[0]
            enabled[:, 0] = self.enable_mask(self.old.lane_enable)
        return super().quiet_sums(n, cells, ceiling, weight, enabled)


def run_skewed(config, present, frames, changes, skew):
    """Results of a case whose single staged change is taken a clock early (-1) or late (+1)."""
    (event,) = changes
    configs = configs_per_event(config, changes, frames.shape[0])
    model = SkewedModel(config, event, configs[event - 1], configs[event], skew)
    return run_events(config, present, frames, changes, model)


def differing_events(config, present, frames, changes):
    """Events whose output words differ from the model's, for the change a clock early and late."""
    _, exact = run_events(config, present, frames, changes)
    differ = {}
    for skew in (-1, 1):
        _, results = run_skewed(config, present, frames, changes, skew)
        differ[skew] = [r.event for r, e in zip(results, exact) if r.words != e.words]
    return differ
