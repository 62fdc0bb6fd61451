import copy
import os
import subprocess

import pytest

from conftest import REPO
from taumodel.__main__ import main
from taumodel.config import parse_changes, parse_config
from taumodel.model import read_lanes, run_events
from taumodel.skew import differing_events
from test_cases import body, generator_command

CASE_DIR = os.path.join(REPO, "tests", "cases", "config_change")
BOUNDARY_DIR = os.path.join(REPO, "tests", "cases", "config_change_boundary")
DISTANCES_DIR = os.path.join(REPO, "tests", "cases", "config_change_distances")


def load(case_dir=CASE_DIR):
    config = parse_config(os.path.join(case_dir, "config.txt"))
    changes = parse_changes(os.path.join(case_dir, "changes.txt"))
    present, frames = read_lanes(os.path.join(case_dir, "lanes.txt"))
    return config, changes, present, frames


@pytest.mark.parametrize("case_dir", [CASE_DIR, BOUNDARY_DIR], ids=["config_change", "config_change_boundary"])
def test_case_is_current(case_dir, tmp_path):
    args = generator_command(case_dir)
    assert args[0] == "gen" and args[1] == os.path.relpath(case_dir, REPO)
    args[1] = str(tmp_path)
    assert main(args) == 0
    for name in ("config.txt", "changes.txt", "lanes.txt", "expected.txt", "events.txt"):
        assert body(os.path.join(case_dir, name)) == body(tmp_path / name), name


def test_distances_case_is_current(tmp_path):
    subprocess.run(["sh", os.path.join(DISTANCES_DIR, "generate.sh"), str(tmp_path)], check=True, capture_output=True)
    for name in ("config.txt", "lanes.txt", "expected.txt", "events.txt"):
        assert body(os.path.join(DISTANCES_DIR, name)) == body(tmp_path / name), name
    with open(os.path.join(DISTANCES_DIR, "changes.txt")) as committed, open(tmp_path / "changes.txt") as written:
        assert committed.read() == written.read()


@pytest.mark.parametrize("case_dir,least", [(CASE_DIR, 3), (DISTANCES_DIR, 1)], ids=["config_change", "config_change_distances"])
def test_change_applies_whole_at_its_event(case_dir, least):
    config, changes, present, frames = load(case_dir)
    (event, writes), = changes.items()
    new_config = copy.deepcopy(config)
    for addr, data in writes:
        new_config.write(addr, data)
    _, changed = run_events(config, present, frames, changes)
    _, old = run_events(config, present, frames)
    _, new = run_events(new_config, present, frames)
    # Cuts, pileup factors and distances do not reach the history, so every event is either run's
    for n, r in enumerate(changed):
        assert r.words == (old if n < event else new)[n].words, "event %d" % n
    differ = [n for n in range(event, len(changed)) if old[n].words != new[n].words]
    assert len(differ) >= least, "the change shows in too few events: %s" % differ


# The top-level test loads this case over the smoke case, so it must write no table word
def test_boundary_case_has_the_smoke_tables():
    smoke = parse_config(os.path.join(REPO, "tests", "cases", "smoke", "config.txt"))
    config, _, _, _ = load(BOUNDARY_DIR)
    assert smoke.writes() == config.writes()


def test_boundary_case_shows_a_swap_one_clock_off():
    config, changes, present, frames = load(BOUNDARY_DIR)
    differ = differing_events(config, present, frames, changes)
    assert differ[-1], "no event differs with the swap one clock early"
    assert differ[1], "no event differs with the swap one clock late"


def test_lane_enable_change_reaches_the_status_before_it():
    config, _, present, frames = load()
    present = present.copy()
    present[9, 5] = False
    changes = {10: [(0x100, 0xFFFFFFDF)]}
    _, results = run_events(config, present, frames, changes)
    _, plain = run_events(config, present, frames)
    assert plain[9].bad_event and not results[9].bad_event
    assert (results[9].grid == plain[9].grid).all()


def test_bad_changes_are_refused(tmp_path):
    path = tmp_path / "changes.txt"
    path.write_text("4 00010000 00000400\n")
    with pytest.raises(ValueError):
        parse_changes(str(path))
    path.write_text("4 00000128\n")
    with pytest.raises(ValueError):
        parse_changes(str(path))
    with pytest.raises(SystemExit):
        main(["gen", str(tmp_path / "case"), "--events", "8", "--config-change", "8", "--no-run"])
