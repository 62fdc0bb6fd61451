import json
import os
import re
import subprocess
import uuid

import pytest

from stand_ins import ROOT, calls, design_runs, fresh_netlist, install, route_counter, run_release, seed_verdicts

GOLDEN = 0x400000
PAD = 256
HEADER = 1024

with open(os.path.join(ROOT, "Makefile")) as handle:
    MAKEFILE = handle.read()
SEED = int(re.search(r"^SEED\s*\?=\s*(\d+)", MAKEFILE, re.M).group(1))
PNR_SEEDS = [int(s) for s in re.search(r"^PNR_SEEDS\s*\?=\s*([\d ]+)$", MAKEFILE, re.M).group(1).split()]
OTHERS = [s for s in PNR_SEEDS if s != SEED]


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    return route_counter(tmp_path_factory.mktemp("counter"))


class Workspace:
    def __init__(self, folder, config):
        self.folder = folder
        self.build = folder / "build"
        self.build.mkdir()
        self.config = config
        self.env = install(folder, ("nextpnr-ecp5", "yosys"), TMPDIR="/tmp", STUB_CONFIG=str(config))

    def routes(self, seed=None):
        return design_runs(calls(self.folder), seed)

    def release(self, seeds):
        env = dict(self.env, STUB_SEEDS=seed_verdicts(seeds))
        fresh_netlist(self.build, env, json.dumps({"netlist": uuid.uuid4().hex}) + "\n")
        return run_release(self.build, env, timeout=600)

    def stale(self):
        # What an older single-seed run (make pnr) leaves behind
        folder = self.build / "pnr"
        folder.mkdir(exist_ok=True)
        mark = "pnr " + uuid.uuid4().hex[:12]
        (folder / "tau_top.config").write_text(self.config.read_text() + ".comment " + mark + "\n")
        return mark

    def multiboot(self, *options):
        env = dict(self.env, STUB_SEEDS="{}")
        result = subprocess.run(["make", "--no-print-directory", "-f", "flow/multiboot.mk", "multiboot",
                                 f"BUILD={self.build}", *options], cwd=ROOT, env=env, capture_output=True,
                                text=True, timeout=900)
        result.text = (result.stdout + result.stderr).replace(str(self.build), "BUILD")
        return result

    def flash(self):
        found = sorted(self.build.rglob("flash.bin"))
        assert len(found) == 1, "flash images written: %s" % found
        return found[0].read_bytes()


def mark_of(config):
    marks = re.findall(r"^\.comment (seed \d+ \w+|pnr \w+)$", config.read_text(), re.M)
    assert len(marks) == 1, "%s carries %d marks" % (config, len(marks))
    return marks[0]


def slots(flash):
    # Each slot starts with 256 bytes of 0xFF, then the bitstream header with its comments
    return flash[PAD:PAD + HEADER], flash[GOLDEN + PAD:GOLDEN + PAD + HEADER]


def refused(result, workspace):
    assert result.returncode != 0, "multiboot packed an image:\n" + result.text[-3000:]
    assert not list(workspace.build.rglob("flash.bin")), "a flash image was written"
    # The message must name what is missing: the release result of the committed seed
    assert re.search(rf"seed-?\s?{SEED}\b|release", result.text, re.I), \
        "no message names the missing release result:\n" + result.text[-3000:]


@pytest.fixture
def workspace(tmp_path, routed):
    return Workspace(tmp_path, routed)


# RELEASE RESULT PACKED

def passing_release(workspace):
    verdicts = {seed: "pass" for seed in PNR_SEEDS}
    verdicts[OTHERS[0]] = "timing"
    result = workspace.release(verdicts)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    committed, = workspace.routes(SEED)
    assert mark_of(workspace.build / f"pnr-seed{SEED}" / "tau_top.config") == committed["mark"]
    return committed["mark"]


def test_release_result_packed_over_stale_single_seed_run(workspace):
    released = passing_release(workspace)
    stale = workspace.stale()
    routes = len(workspace.routes())

    result = workspace.multiboot()
    assert result.returncode == 0, result.text[-3000:]
    flash = workspace.flash()
    working, golden = slots(flash)
    assert stale.encode() not in flash, "the stale configuration of BUILD/pnr was packed"
    assert released.encode() in working, "the working image is not the release's committed seed"
    assert released.encode() in golden, "without GOLDEN the golden image is not the release's committed seed"
    for entry in workspace.routes():
        if entry["seed"] != SEED:
            assert entry["mark"].encode() not in flash, "seed %d was packed" % entry["seed"]
    assert len(workspace.routes()) == routes, "multiboot routed the design again"


def test_release_result_packed_with_given_golden_image(workspace, tmp_path):
    released = passing_release(workspace)
    workspace.stale()
    kept_mark = "kept " + uuid.uuid4().hex[:12]
    kept = tmp_path / "kept.config"
    kept.write_text(workspace.config.read_text() + ".comment " + kept_mark + "\n")

    result = workspace.multiboot(f"GOLDEN={kept}")
    assert result.returncode == 0, result.text[-3000:]
    working, golden = slots(workspace.flash())
    assert released.encode() in working, "the working image is not the release's committed seed"
    assert kept_mark.encode() in golden, "the golden image is not the one given"


# NO RELEASE RESULT

@pytest.mark.parametrize("stale", [True, False], ids=["stale_single_seed_run", "empty_build"])
def test_without_release_result_nothing_packed(workspace, stale):
    if stale:
        workspace.stale()
    refused(workspace.multiboot(), workspace)


# SEED FOLDERS THE GATE DID NOT PASS

def test_committed_seed_failed_by_later_release_refused(workspace):
    # A later release whose committed seed misses timing keeps the earlier seed folder's
    # configuration, because the pnr target replaces it only on success.
    passing_release(workspace)
    verdicts = {seed: "pass" for seed in PNR_SEEDS}
    verdicts[SEED] = "timing"
    result = workspace.release(verdicts)
    assert result.returncode != 0, "the release passed with the committed seed missing timing"
    workspace.stale()
    refused(workspace.multiboot(), workspace)


def test_committed_seed_failed_by_gate_refused(workspace):
    # Seed folders as the pnr target leaves them, judged by the gate as the release does,
    # with the committed seed's configuration written and its timing missed.
    for seed in PNR_SEEDS:
        folder = workspace.build / f"pnr-seed{seed}"
        folder.mkdir()
        clock = 85.0 if seed == SEED else 95.0
        report = {
            "fmax": {"clk_proc": {"achieved": clock, "constraint": 90.0}},
            "utilization": {},
            "critical_paths": [{"from": "posedge clk_ctrl", "to": "posedge clk_proc",
                                "path": [{"delay": 5.0, "from": {"cell": "a"}, "to": {"cell": "b"}}]}],
        }
        (folder / "report.json").write_text(json.dumps(report))
        (folder / "nextpnr.log").write_text("Info: DCCA: 1/56\nInfo: routing clock net clk_proc using global 0\n"
                                            "Info: Program finished normally.\n")
        (folder / "nextpnr.rc").write_text("0\n")
        (folder / "tau_top.config").write_text(workspace.config.read_text()
                                               + ".comment seed %d %s\n" % (seed, uuid.uuid4().hex[:12]))
        (workspace.build / f"pnr-seed{seed}.rc").write_text("0\n")
    gate = subprocess.run(["python3", "flow/release_gate.py", "--build", str(workspace.build), "--committed",
                           str(SEED), "--seeds", " ".join(map(str, PNR_SEEDS))], cwd=ROOT, capture_output=True,
                          text=True)
    assert gate.returncode == 1 and f"the committed seed {SEED} fails" in gate.stdout, gate.stdout
    workspace.stale()
    refused(workspace.multiboot(), workspace)


def test_release_failed_by_other_seeds_refused(workspace):
    # The committed seed meets everything, but no other seed does, so there is no release.
    verdicts = {seed: "timing" for seed in PNR_SEEDS}
    verdicts[SEED] = "pass"
    verdicts[OTHERS[-1]] = "crossing"
    result = workspace.release(verdicts)
    assert result.returncode != 0, "the release passed without a second seed"
    assert (workspace.build / f"pnr-seed{SEED}" / "tau_top.config").exists()
    workspace.stale()
    refused(workspace.multiboot(), workspace)
