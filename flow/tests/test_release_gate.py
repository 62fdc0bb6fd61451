import hashlib
import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
GATE = os.path.join(ROOT, "flow", "release_gate.py")
SEEDS = "3 6 13 14"


def routed_seed(build, seed, clock=95.0, crossing=10.5, hold=0, nextpnr=0, run=0, config=True):
    # One seed folder as the pnr target leaves it, with the release's own run status beside it.
    folder = build / f"pnr-seed{seed}"
    folder.mkdir(parents=True)
    step = {"type": "routing", "delay": crossing, "from": {"cell": "a"}, "to": {"cell": "b"}}
    report = {
        "fmax": {"clk_proc": {"achieved": clock, "constraint": 90.0}},
        "utilization": {},
        "critical_paths": [{"from": "posedge clk_ctrl", "to": "posedge $glbnet$clk_proc", "path": [step]}],
    }
    (folder / "report.json").write_text(json.dumps(report))
    log = ("Info: \t                DCCA:       1/     56     1%\n"
           "Info:     routing clock net clk_proc using global 0\n"
           + "Warning: Hold/min time violation for path a -> b\n" * hold
           + "Info: Program finished normally.\n")
    (folder / "nextpnr.log").write_text(log)
    (folder / "nextpnr.rc").write_text(f"{nextpnr}\n")
    if config:
        (folder / "tau_top.config").write_text(".device LFE5U-85F\n")
    if run is not None:
        (build / f"pnr-seed{seed}.rc").write_text(f"{run}\n")


def gate(build, committed="3", seeds=SEEDS, record=None):
    options = ["--record", str(record)] if record else []
    return subprocess.run([sys.executable, GATE, "--build", str(build), "--committed", committed, "--seeds", seeds]
                          + options, capture_output=True, text=True)


def test_gate_passes_with_the_committed_seed_and_one_other(tmp_path):
    routed_seed(tmp_path, 3)
    routed_seed(tmp_path, 6, clock=85.0, nextpnr=1, config=False, run=2)
    routed_seed(tmp_path, 13, crossing=23.4, config=False, run=2)
    routed_seed(tmp_path, 14)
    result = gate(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "committed seed 3 passes, 1 of 3 other seeds pass" in result.stdout
    assert all(f"seed {seed}\n" in result.stdout for seed in SEEDS.split())


@pytest.mark.parametrize("spoil", [
    {"clock": 85.0},
    {"hold": 2},
    {"crossing": 23.4},
    {"nextpnr": 1},
    {"run": 2},
    {"run": None},
    {"config": False},
])
def test_gate_fails_when_the_committed_seed_fails(tmp_path, spoil):
    routed_seed(tmp_path, 3, **spoil)
    for seed in (6, 13, 14):
        routed_seed(tmp_path, seed)
    result = gate(tmp_path)
    assert result.returncode == 1, result.stdout
    assert "the committed seed 3 fails" in result.stdout


def test_gate_fails_when_every_other_seed_fails(tmp_path):
    routed_seed(tmp_path, 3)
    routed_seed(tmp_path, 6, clock=85.0)
    routed_seed(tmp_path, 13, hold=1)
    result = gate(tmp_path)
    assert result.returncode == 1, result.stdout
    assert "no other seed passes" in result.stdout and "3 other seeds pass" in result.stdout


def test_gate_fails_on_too_few_seeds_or_a_committed_seed_outside_them(tmp_path):
    for seed in (3, 6, 13, 14):
        routed_seed(tmp_path, seed)
    assert gate(tmp_path).returncode == 0
    result = gate(tmp_path, seeds="3 6 13")
    assert result.returncode == 1 and "2 other seeds run, three needed" in result.stdout
    result = gate(tmp_path, committed="5")
    assert result.returncode == 1 and "not among the seeds" in result.stdout


def test_gate_records_the_committed_configuration_only_when_it_passes(tmp_path):
    for seed in (3, 6, 13, 14):
        routed_seed(tmp_path, seed)
    (tmp_path / "pnr-seed3" / "tau_top.config").write_text(".device LFE5U-85F\n.comment seed 3\n")
    record = tmp_path / "release.txt"
    result = gate(tmp_path, record=record)
    assert result.returncode == 0, result.stdout
    digest = hashlib.sha256((tmp_path / "pnr-seed3" / "tau_top.config").read_bytes()).hexdigest()
    assert record.read_text() == f"seed 3\nconfig pnr-seed3/tau_top.config\nsha256 {digest}\n"

    (tmp_path / "pnr-seed3.rc").write_text("2\n")
    result = gate(tmp_path, record=record)
    assert result.returncode == 1, result.stdout
    assert not record.exists(), "a failing gate left the record of an earlier pass"
