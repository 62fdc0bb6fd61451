import hashlib
import json
import os
import stat
import subprocess
import time

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
COMMITTED_SEED = 3
PNR_SEEDS = (3, 6, 13, 14)

# Stand-ins for nextpnr, yosys and ecppack. nextpnr writes a report and log that pass or fail
# by the seed's entry in STUB_SEEDS (pass, timing, hold or crossing) and a textcfg that names its
# own call, and every tool call is appended to STUB_CALLS.
STUB = r'''#!/usr/bin/env python3
import json, os, re, sys, time, uuid

tool = os.path.basename(sys.argv[0])
args = sys.argv[1:]
calls = os.environ["STUB_CALLS"]


def value(name):
    return args[args.index(name) + 1] if name in args else None


def record(entry):
    with open(calls, "a") as handle:
        handle.write(json.dumps(entry) + "\n")


if tool == "yosys":
    if "-V" in args:
        print("Yosys stand-in")
        sys.exit(0)
    out, top = os.environ["OUT"], os.environ["TOP"]
    with open(os.path.join(out, top + ".json"), "w") as handle:
        handle.write("{}\n")
    record({"tool": "yosys", "top": top})
    sys.exit(0)

if tool == "ecppack":
    with open(value("--input")) as handle:
        content = handle.read()
    with open(value("--bit"), "w") as handle:
        handle.write("bitstream of " + content)
    record({"tool": "ecppack", "input": value("--input"), "content": content})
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
if verdict == "stall":
    time.sleep(120)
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
content = "textcfg of seed %d, call %s\n" % (seed, uuid.uuid4().hex)
with open(value("--textcfg"), "w") as handle:
    handle.write(content)
record({"tool": "nextpnr", "ooc": False, "seed": seed, "textcfg": value("--textcfg"), "content": content})
sys.exit(1 if verdict == "timing" else 0)
'''

# The checks before place and route are left out with make -o, so only the seed runs, the
# out-of-context step (one unit) and the bitstream run.
EARLIER = ("lint", "model-test", "unit", "sim", "synth", "tmr-check", "lpf-check", "pack")


def release(tmp_path, seeds, options=()):
    tools = tmp_path / "tools"
    tools.mkdir()
    for name in ("nextpnr-ecp5", "yosys", "ecppack"):
        path = tools / name
        path.write_text(STUB)
        path.chmod(path.stat().st_mode | stat.S_IXUSR)
    build = tmp_path / "build"
    calls = tmp_path / "calls.jsonl"
    env = dict(os.environ, PATH=f"{tools}{os.pathsep}{os.environ['PATH']}", STUB_CALLS=str(calls),
               STUB_SEEDS=json.dumps({str(s): v for s, v in seeds.items()}))
    env.pop("MAKEFLAGS", None)
    env.pop("MAKELEVEL", None)
    common = ["make", "--no-print-directory", f"BUILD={build}", "JOBS=2", "UNITS=cfg_sync"]

    # A netlist newer than its input stamp, so the seed runs take it as it is
    stamp = subprocess.run(common + [f"{build}/synth/inputs.sha"], cwd=ROOT, env=env, capture_output=True, text=True)
    assert stamp.returncode == 0, stamp.stdout + stamp.stderr
    netlist = build / "synth" / "tau_top.json"
    netlist.write_text("{}\n")
    later = time.time() + 60
    os.utime(netlist, (later, later))

    skipped = [f"-o{target}" for target in EARLIER]
    started = time.time()
    (build / "release.txt").write_text("left from an earlier release\n")
    result = subprocess.run(common + skipped + list(options) + ["release"], cwd=ROOT, env=env, capture_output=True, text=True,
                            timeout=300)
    entries = [json.loads(line) for line in calls.read_text().splitlines()] if calls.exists() else []
    return result, entries, time.time() - started


def record(tmp_path):
    path = tmp_path / "build" / "release.txt"
    return path.read_text() if path.exists() else None


def design_runs(entries, seed=None):
    return [e for e in entries if e["tool"] == "nextpnr" and not e["ooc"] and (seed is None or e["seed"] == seed)]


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
