import json
import os
import re
import stat
import subprocess
import time
import uuid

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
GOLDEN = 0x400000
PAD = 256
HEADER = 1024

with open(os.path.join(ROOT, "Makefile")) as handle:
    MAKEFILE = handle.read()
SEED = int(re.search(r"^SEED\s*\?=\s*(\d+)", MAKEFILE, re.M).group(1))
PNR_SEEDS = [int(s) for s in re.search(r"^PNR_SEEDS\s*\?=\s*([\d ]+)$", MAKEFILE, re.M).group(1).split()]
OTHERS = [s for s in PNR_SEEDS if s != SEED]

COUNTER = """module counter (input clk, output reg led);
  reg [3:0] count;
  always @(posedge clk) begin
    count <= count + 4'd1;
    led <= count[3];
  end
endmodule
"""

PINS = """LOCATE COMP "clk" SITE "A4";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
LOCATE COMP "led" SITE "A14";
IOBUF PORT "led" IO_TYPE=LVCMOS25;
"""

# Stand-ins for nextpnr and yosys, so that the real release target runs in seconds. A design
# run writes the counter's routed configuration with a comment line that names the seed and
# the call, and ecppack carries that comment into the bitstream header, where the flash image
# shows which configuration each slot was packed from. Reports and logs pass or fail by the
# seed's entry in STUB_SEEDS (pass, timing, hold or crossing). Every call is appended to STUB_CALLS.
# Marks stay under 30 characters, because flow/check_multiboot.py looks for the preamble in
# the first 64 bytes of each image, behind the header's comments.
STUB = r'''#!/usr/bin/env python3
import json, os, re, sys, uuid

tool = os.path.basename(sys.argv[0])
args = sys.argv[1:]


def value(name):
    return args[args.index(name) + 1] if name in args else None


def record(entry):
    with open(os.environ["STUB_CALLS"], "a") as handle:
        handle.write(json.dumps(entry) + "\n")


if tool == "yosys":
    if "-V" in args:
        print("Yosys stand-in")
        sys.exit(0)
    with open(os.path.join(os.environ["OUT"], os.environ["TOP"] + ".json"), "w") as handle:
        handle.write("{}\n")
    record({"tool": "yosys"})
    sys.exit(0)

if "--version" in args:
    print("nextpnr-ecp5 stand-in")
    sys.exit(0)
seed = int(value("--seed"))
report = value("--report")
if "--out-of-context" in args:
    with open(value("--pre-pack")) as handle:
        clocks = re.findall(r'addClock\("(\w+)", ([0-9.]+)\)', handle.read())
    with open(report, "w") as handle:
        json.dump({"fmax": {c: {"achieved": float(f) + 10, "constraint": float(f)} for c, f in clocks}}, handle)
    record({"tool": "nextpnr", "ooc": True, "seed": seed})
    sys.exit(0)

verdict = json.loads(os.environ["STUB_SEEDS"]).get(str(seed), "pass")
achieved = 80.0 if verdict == "timing" else 95.0
delay = 15.0 if verdict == "crossing" else 5.0
with open(report, "w") as handle:
    json.dump({
        "fmax": {"clk_proc": {"achieved": achieved, "constraint": 90.0},
                 "clk_ctrl": {"achieved": 60.0, "constraint": 40.0}},
        "utilization": {"TRELLIS_COMB": {"used": 1, "available": 83640}},
        "critical_paths": [{"from": "posedge clk_ctrl", "to": "posedge clk_proc",
                            "path": [{"delay": delay, "from": {"cell": "a"}, "to": {"cell": "b"}}]}],
    }, handle)
lines = ["Info: DCCA: 1/56", "Info: routing clock net clk_proc using global 0"]
if verdict == "hold":
    lines.append("Warning: Hold/min time violation for path a -> b")
if verdict == "timing":
    lines.append("ERROR: Max frequency for clock 'clk_proc': 80.00 MHz (FAIL at 90.00 MHz)")
else:
    lines.append("Info: Program finished normally.")
with open(value("--log"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
mark = "seed %d %s" % (seed, uuid.uuid4().hex[:12])
with open(os.environ["STUB_CONFIG"]) as handle:
    content = handle.read()
with open(value("--textcfg"), "w") as handle:
    handle.write(content + ".comment " + mark + "\n")
record({"tool": "nextpnr", "ooc": False, "seed": seed, "mark": mark})
sys.exit(1 if verdict == "timing" else 0)
'''

EARLIER = ("lint", "model-test", "unit", "sim", "synth", "tmr-check", "lpf-check", "pack")


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    folder = tmp_path_factory.mktemp("counter")
    (folder / "counter.v").write_text(COUNTER)
    (folder / "counter.lpf").write_text(PINS)
    result = subprocess.run(["yosys", "-q", "-p", f"synth_ecp5 -top counter -json {folder / 'counter.json'}",
                             str(folder / "counter.v")], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
                             "--json", str(folder / "counter.json"), "--lpf", str(folder / "counter.lpf"),
                             "--textcfg", str(folder / "counter.config"), "--quiet"], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return folder / "counter.config"


class Workspace:
    def __init__(self, folder, config):
        self.build = folder / "build"
        self.build.mkdir()
        self.config = config
        self.calls = folder / "calls.jsonl"
        tools = folder / "tools"
        tools.mkdir()
        for name in ("nextpnr-ecp5", "yosys"):
            path = tools / name
            path.write_text(STUB)
            path.chmod(path.stat().st_mode | stat.S_IXUSR)
        self.env = dict(os.environ, PATH=f"{tools}{os.pathsep}{os.environ['PATH']}", TMPDIR="/tmp",
                        STUB_CALLS=str(self.calls), STUB_CONFIG=str(config))
        self.env.pop("MAKEFLAGS", None)
        self.env.pop("MAKELEVEL", None)

    def entries(self):
        if not self.calls.exists():
            return []
        return [json.loads(line) for line in self.calls.read_text().splitlines()]

    def routes(self, seed=None):
        return [e for e in self.entries() if e["tool"] == "nextpnr" and not e["ooc"]
                and (seed is None or e["seed"] == seed)]

    def release(self, seeds):
        # The checks ahead of place and route are left out with make -o, and a netlist newer
        # than its stamp is taken as it is, so only the seed runs, one unit out of context and
        # the bitstream run.
        env = dict(self.env, STUB_SEEDS=json.dumps({str(s): v for s, v in seeds.items()}))
        common = ["make", "--no-print-directory", f"BUILD={self.build}", "JOBS=2", "UNITS=cfg_sync"]
        stamp = subprocess.run(common + [f"{self.build}/synth/inputs.sha"], cwd=ROOT, env=env,
                               capture_output=True, text=True)
        assert stamp.returncode == 0, stamp.stdout + stamp.stderr
        netlist = self.build / "synth" / "tau_top.json"
        netlist.write_text(json.dumps({"netlist": uuid.uuid4().hex}) + "\n")
        later = time.time() + 60
        os.utime(netlist, (later, later))
        skipped = [f"-o{target}" for target in EARLIER]
        return subprocess.run(common + skipped + ["release"], cwd=ROOT, env=env, capture_output=True, text=True,
                              timeout=600)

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
