import collections
import json
import os
import re
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW = os.path.join(ROOT, "flow")
DESIGN = os.path.join(ROOT, "tests", "cases", "floorplan", "lane_array.v")

LANES = 32
WIDTH = 28
MARGIN = 10
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
LANE_CELL = re.compile(r"^core\.lanes\.g_lane\[(\d+)\]\.")
LANE_LINE = re.compile(r"^floorplan: lane +(\d+) pin \((\d+), (\d+)\) deskew RAM (\S+) at (\d+) tiles$", re.M)
TOTAL_LINE = re.compile(r"^floorplan: (\d+) lane cells kept in their regions, (\d+) to (\d+) per lane$", re.M)
SCRIPT_ERROR = "Error occurred while executing Python script"

# Runs ahead of the packer and only reads, so the sites are those the script finds free.
PROBE = """last_x = last_y = 0
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    last_x, last_y = max(last_x, loc.x), max(last_y, loc.y)
    if ctx.getBelType(bel) == "DP16KD":
        print(f"probe: ram {bel} {loc.x} {loc.y}")
print(f"probe: die {last_x} {last_y}")
"""


# A placer that stalls in legalisation fails the test through the time-out.
def run(*command, cwd=ROOT, timeout=180):
    return subprocess.run([str(c) for c in command], cwd=cwd, capture_output=True, text=True, timeout=timeout)


def location(bel):
    match = re.match(r"^X(\d+)/Y(\d+)/", bel)
    assert match, f"bel {bel} has no location"
    return int(match[1]), int(match[2])


def pin_lines(missing_pin=None):
    # The real constraints of the lane inputs, the bunch clock and one output.
    ports = [f"lane_rx[{n}]" for n in range(LANES) if n != missing_pin] + ["clk_bc", "phy_rst_n"]
    lines = []
    for line in open(f"{FLOW}/tau.lpf"):
        match = re.match(r'^(LOCATE COMP|IOBUF PORT) "([^"]+)"', line)
        if match and match[2] in ports:
            lines.append(line)
    assert len(lines) == 2 * len(ports), f"{len(lines)} constraint lines for {len(ports)} ports"
    return "".join(lines)


def short_top(missing_pin):
    # A bit cannot be left out of a vector port, so this top has scalar ports of the
    # same names. The lane without its pin takes the next lane's input.
    ports = "".join(f"input \\lane_rx[{n}] , " for n in range(LANES) if n != missing_pin)
    bits = ", ".join(f"\\lane_rx[{(n + 1) % LANES if n == missing_pin else n}] " for n in reversed(range(LANES)))
    return (f"module short_top ({ports}input clk_bc, output phy_rst_n);\n"
            f"  core core (.clk(clk_bc), .rx({{{bits}}}), .result(phy_rst_n));\nendmodule\n")


def place(folder, defines=(), missing_pin=None):
    os.makedirs(folder, exist_ok=True)
    files, top = [DESIGN], "stand_in"
    if missing_pin is not None:
        top = "short_top"
        files.append(os.path.join(folder, "short_top.v"))
        open(files[-1], "w").write(short_top(missing_pin))
    netlist = os.path.join(folder, "stand_in.json")
    flags = " ".join(f"-D{d}" for d in defines)
    result = run("yosys", "-q", "-p", f"read_verilog {flags} {' '.join(files)}; synth_ecp5 -top {top} -json {netlist}")
    assert result.returncode == 0, result.stdout + result.stderr

    open(os.path.join(folder, "pins.lpf"), "w").write(pin_lines(missing_pin))
    open(os.path.join(folder, "probe.py"), "w").write(PROBE)
    options = [o for line in open(f"{FLOW}/nextpnr.opts") if not line.startswith("#") for o in line.split()]
    placed = os.path.join(folder, "placed.json")
    result = run("nextpnr-ecp5", *options, "--threads", "1", "--json", netlist, "--lpf", os.path.join(folder, "pins.lpf"),
                 "--pre-pack", os.path.join(folder, "probe.py"), "--pre-place", f"{FLOW}/floorplan.py",
                 "--no-route", "--write", placed)
    cells = json.load(open(netlist))["modules"][top]["cells"]
    return result, placed, cells


# PLACED STAND-IN
@pytest.fixture(scope="module")
def floorplan(tmp_path_factory):
    result, placed, _ = place(str(tmp_path_factory.mktemp("floorplan")))
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]

    die = re.findall(r"^probe: die (\d+) (\d+)$", result.stdout, re.M)
    assert len(die) == 1, result.stdout[-3000:]
    last = tuple(int(v) for v in die[0])
    sites = {bel: (int(x), int(y)) for bel, x, y in re.findall(r"^probe: ram (\S+) (\d+) (\d+)$", result.stdout, re.M)}
    assert len(sites) >= LANES

    unparsed = [line for line in result.stdout.splitlines() if line.startswith(("floorplan:", "probe:"))
                and not re.match(rf"{LANE_LINE.pattern}|{TOTAL_LINE.pattern}|^probe: (ram \S+|die) \d+ \d+$", line)]
    assert not unparsed, unparsed[:5]

    lanes = {}
    for lane, x, y, bel, distance in LANE_LINE.findall(result.stdout):
        assert int(lane) not in lanes, f"lane {lane} reported twice"
        lanes[int(lane)] = ((int(x), int(y)), bel, int(distance))
    modules = json.load(open(placed))["modules"]
    assert len(modules) == 1
    cells = next(iter(modules.values()))["cells"]
    return result.stdout, last, sites, lanes, cells


def test_every_lane_is_reported(floorplan):
    _, last, _, lanes, cells = floorplan
    assert sorted(lanes) == list(range(LANES))
    for lane, (pin, _, _) in lanes.items():
        assert location(cells[f"lane_rx[{lane}]$tr_io"]["attributes"]["NEXTPNR_BEL"]) == pin
        assert pin[0] == (0 if lane < 16 else last[0]), f"lane {lane} pin {pin} not at its die edge"


def test_each_ram_sits_on_its_reported_site(floorplan):
    _, _, sites, lanes, cells = floorplan
    assert len({bel for _, bel, _ in lanes.values()}) == LANES
    for lane, (pin, bel, distance) in lanes.items():
        ram = cells[f"core.lanes.g_lane[{lane}].deskew_ram.block.ram"]
        assert ram["type"] == "DP16KD"
        assert ram["attributes"]["NEXTPNR_BEL"] == bel
        x, y = sites[bel]
        assert distance == abs(x - pin[0]) + abs(y - pin[1]), f"lane {lane}"


def test_pairs_are_taken_shortest_first(floorplan):
    # Greedy choice with any order among equal distances: a site nearer to a lane than
    # its own RAM must have gone to a lane whose RAM is no farther than that.
    _, _, sites, lanes, _ = floorplan
    owner = {bel: lane for lane, (_, bel, _) in lanes.items()}
    for lane, (pin, _, distance) in lanes.items():
        for bel, (x, y) in sites.items():
            nearer = abs(x - pin[0]) + abs(y - pin[1])
            if nearer < distance:
                assert bel in owner and lanes[owner[bel]][2] <= nearer, \
                    f"lane {lane} at {distance} tiles passed over free {bel} at {nearer}"


def test_lane_cells_stay_in_their_boxes(floorplan):
    stdout, last, sites, lanes, cells = floorplan
    boxes = {}
    for lane, (pin, bel, _) in lanes.items():
        ram = sites[bel]
        columns = (0, WIDTH) if lane < 16 else (last[0] - WIDTH, last[0])
        rows = (max(min(pin[1], ram[1]) - MARGIN, 0), min(max(pin[1], ram[1]) + MARGIN, last[1]))
        boxes[lane] = columns, rows

    counts = collections.Counter()
    kinds = collections.Counter()
    outside = []
    for name, cell in cells.items():
        match = LANE_CELL.match(name)
        if not match or cell["type"] not in LOGIC:
            continue
        lane = int(match[1])
        counts[lane] += 1
        kinds[cell["type"]] += 1
        (x0, x1), (y0, y1) = boxes[lane]
        x, y = location(cell["attributes"]["NEXTPNR_BEL"])
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            outside.append(f"{name} at ({x}, {y}), box {boxes[lane]}")
    assert not outside, "\n".join(outside[:20])
    assert set(kinds) == set(LOGIC) and sorted(counts) == list(range(LANES))

    totals = TOTAL_LINE.findall(stdout)
    assert totals == [(str(sum(counts.values())), str(min(counts.values())), str(max(counts.values())))]
    assert any(name.startswith("core.decoders.g_lane[") and cell["type"] in LOGIC for name, cell in cells.items())


# BAD DESIGNS
@pytest.mark.parametrize("case, defines, missing_pin", [
    ("no_ram", ["NO_RAM=7"], None),
    ("two_rams", ["TWO_RAMS=7"], None),
    ("no_pin", [], 7),
    ("no_logic", ["NO_LOGIC=7"], None),
])
def test_bad_design_stops_nextpnr(tmp_path, case, defines, missing_pin):
    result, _, cells = place(str(tmp_path / case), defines, missing_pin)

    # The variant must be built as meant, or the error could have another cause.
    rams = [n for n, c in cells.items() if c["type"] == "DP16KD" and "g_lane[7]." in n]
    lane_logic = [n for n, c in cells.items() if n.startswith("core.lanes.g_lane[7].")
                  and c["type"] != "DP16KD" and not c["type"].startswith("$")]
    assert len(rams) == {"no_ram": 0, "two_rams": 2}.get(case, 1)
    assert bool(lane_logic) == (case != "no_logic")

    assert result.returncode != 0
    assert re.search(rf"^ERROR: {SCRIPT_ERROR} \S*floorplan\.py$", result.stderr, re.M), result.stderr[-3000:]
