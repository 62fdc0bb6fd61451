import hashlib
import time

import pytest

from stand_ins import calls, design_runs, fresh_netlist, install, run_release, seed_verdicts

COMMITTED_SEED = 3
PNR_SEEDS = (3, 6, 13, 14)


def release(tmp_path, seeds, options=()):
    env = install(tmp_path, ("nextpnr-ecp5", "yosys", "ecppack"), STUB_SEEDS=seed_verdicts(seeds))
    build = tmp_path / "build"
    fresh_netlist(build, env, "{}\n")

    started = time.time()
    (build / "release.txt").write_text("left from an earlier release\n")
    result = run_release(build, env, options, timeout=300)
    return result, calls(tmp_path), time.time() - started


def record(tmp_path):
    path = tmp_path / "build" / "release.txt"
    return path.read_text() if path.exists() else None


@pytest.mark.parametrize("seeds", [
    {3: "timing", 6: "pass", 13: "pass", 14: "pass"},
    {3: "hold", 6: "pass", 13: "pass", 14: "pass"},
    {3: "crossing", 6: "pass", 13: "pass", 14: "pass"},
    {3: "timing", 6: "timing", 13: "crossing", 14: "hold"},
    {3: "pass", 6: "timing", 13: "crossing", 14: "hold"},
], ids=["committed_timing", "committed_hold", "committed_crossing", "all_fail", "only_committed"])
def test_release_fails_without_the_committed_seed_and_one_other(tmp_path, seeds):
    result, entries, _ = release(tmp_path, seeds)
    assert set(PNR_SEEDS) <= {e["seed"] for e in design_runs(entries)}, "not every seed was routed"
    assert result.returncode != 0, "release passed with seeds %s:\n%s" % (seeds, result.stdout[-3000:])
    assert record(tmp_path) is None, "a failed release left a release record"


def test_release_packs_the_committed_seed_of_the_side_by_side_run(tmp_path):
    result, entries, seconds = release(tmp_path, {3: "pass", 6: "timing", 13: "pass", 14: "crossing"})
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    assert seconds < 120
    runs = design_runs(entries)
    assert sorted(e["seed"] for e in runs) == sorted(PNR_SEEDS), "seeds routed: %s" % [e["seed"] for e in runs]
    committed, = design_runs(entries, COMMITTED_SEED)
    packed = [e for e in entries if e["tool"] == "ecppack"]
    assert len(packed) == 1, "ecppack ran %d times" % len(packed)
    assert packed[0]["content"] == committed["content"], "the bitstream is not packed from the committed seed's run"
    digest = hashlib.sha256(committed["content"].encode()).hexdigest()
    assert record(tmp_path) == f"seed {COMMITTED_SEED}\nconfig pnr-seed{COMMITTED_SEED}/tau_top.config\nsha256 {digest}\n"


def test_release_stops_a_stalled_seed(tmp_path):
    result, entries, seconds = release(tmp_path, {3: "stall", 6: "pass", 13: "pass", 14: "pass"}, ["PNR_TIMEOUT=5"])
    assert result.returncode != 0, "release passed with the committed seed stopped:\n" + result.stdout[-3000:]
    assert seconds < 100, "the stalled seed was not stopped (%.0f s)" % seconds
    assert not design_runs(entries, COMMITTED_SEED), "the stalled seed ended on its own"
    assert record(tmp_path) is None, "a release with a stopped seed left a release record"
