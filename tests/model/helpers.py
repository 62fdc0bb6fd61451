import numpy as np

from taumodel import geometry as geo
from taumodel.config import Config
from taumodel.frame import encode_frames
from taumodel.model import run_events


def unit_config():
    config = Config()
    config.gain[:] = 1024
    return config


def run_cells(config, cells, tags=None, missing=()):
    """Run events given cells [event][lane][c]; missing holds (event, lane) pairs."""
    n_events = cells.shape[0]
    if tags is None:
        tags = np.repeat((np.arange(n_events) % 16)[:, None], geo.N_LANES, axis=1)
    frames = encode_frames(tags, cells)
    present = np.ones((n_events, geo.N_LANES), dtype=bool)
    for n, lane in missing:
        present[n, lane] = False
        frames[n, lane] = 0
    return run_events(config, present, frames)
