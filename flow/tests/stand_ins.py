import json
import os
import stat
import subprocess
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Stand-ins for nextpnr, yosys and ecppack, so that the real release target runs in seconds.
# A design run writes a report and log that pass or fail by the seed's entry in STUB_SEEDS
# (pass, timing, hold, crossing or stall), and every call is appended to STUB_CALLS.
#
# Without STUB_CONFIG the textcfg only names its own call. With STUB_CONFIG it is that routed
# configuration plus a comment line naming the seed and the call, which ecppack carries into the
# bitstream header. Marks stay under 30 characters, because flow/check_multiboot.py looks for the
# preamble in the first 64 bytes of each image, behind the header's comments.
STUB = r'''#!/usr/bin/env python3
import json, os, re, sys, time, uuid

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

# OUT-OF-CONTEXT RUN
if "--out-of-context" in args:
    with open(value("--pre-pack")) as handle:
        clocks = re.findall(r'addClock\("(\w+)", ([0-9.]+)\)', handle.read())
    with open(report, "w") as handle:
        json.dump({"fmax": {c: {"achieved": float(f) + 10, "constraint": float(f)} for c, f in clocks}}, handle)
    record({"tool": "nextpnr", "ooc": True, "seed": seed})
    sys.exit(0)

# DESIGN RUN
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

if "STUB_CONFIG" in os.environ:
    mark = "seed %d %s" % (seed, uuid.uuid4().hex[:12])
    with open(os.environ["STUB_CONFIG"]) as handle:
        content = handle.read() + ".comment " + mark + "\n"
else:
    mark = None
    content = "textcfg of seed %d, call %s\n" % (seed, uuid.uuid4().hex)
with open(value("--textcfg"), "w") as handle:
    handle.write(content)
record({"tool": "nextpnr", "ooc": False, "seed": seed, "textcfg": value("--textcfg"), "content": content,
        "mark": mark})
sys.exit(1 if verdict == "timing" else 0)
'''

# The checks before place and route are left out with make -o, so only the seed runs, the
# out-of-context step (one unit) and the bitstream run.
EARLIER = ("lint", "model-test", "unit", "sim", "synth", "tmr-check", "lpf-check", "pack")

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


# STAND-IN TOOLS

def install(folder, tools, **settings):
    bin_folder = folder / "tools"
    bin_folder.mkdir()
    for name in tools:
        path = bin_folder / name
        path.write_text(STUB)
        path.chmod(path.stat().st_mode | stat.S_IXUSR)
    env = dict(os.environ, PATH=f"{bin_folder}{os.pathsep}{os.environ['PATH']}",
               STUB_CALLS=str(folder / "calls.jsonl"), **settings)
    env.pop("MAKEFLAGS", None)
    env.pop("MAKELEVEL", None)
    return env


def calls(folder):
    path = folder / "calls.jsonl"
    return [json.loads(line) for line in path.read_text().splitlines()] if path.exists() else []


def design_runs(entries, seed=None):
    return [e for e in entries if e["tool"] == "nextpnr" and not e["ooc"] and (seed is None or e["seed"] == seed)]


# RELEASE TARGET

def seed_verdicts(seeds):
    return json.dumps({str(s): v for s, v in seeds.items()})


def release_make(build, env, *arguments, timeout=None):
    command = ["make", "--no-print-directory", f"BUILD={build}", "JOBS=2", "UNITS=cfg_sync", *arguments]
    return subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True, timeout=timeout)


def fresh_netlist(build, env, text):
    # A netlist newer than its input stamp, so the seed runs take it as it is
    stamp = release_make(build, env, f"{build}/synth/inputs.sha")
    assert stamp.returncode == 0, stamp.stdout + stamp.stderr
    netlist = build / "synth" / "tau_top.json"
    netlist.write_text(text)
    later = time.time() + 60
    os.utime(netlist, (later, later))


def run_release(build, env, options=(), timeout=None):
    skipped = [f"-o{target}" for target in EARLIER]
    return release_make(build, env, *skipped, *options, "release", timeout=timeout)


# ROUTED COUNTER

def route_counter(folder, env=None):
    (folder / "counter.v").write_text(COUNTER)
    (folder / "counter.lpf").write_text(PINS)
    result = subprocess.run(["yosys", "-q", "-p", f"synth_ecp5 -top counter -json {folder / 'counter.json'}",
                             str(folder / "counter.v")], cwd=ROOT, env=env, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
                             "--json", str(folder / "counter.json"), "--lpf", str(folder / "counter.lpf"),
                             "--textcfg", str(folder / "counter.config"), "--quiet"],
                            cwd=ROOT, env=env, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return folder / "counter.config"
