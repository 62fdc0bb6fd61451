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
COPIES = 3
REQUEST_CELL = re.compile(r"^core\.lanes\.g_lane\[(\d+)\]\.receiver\.g_request\[(\d+)\]\.level")
PAIRED_LINE = re.compile(r"^floorplan: lane +(\d+) copy (\d+) request flip-flop paired with its driving LUT, not bound$", re.M)
SUMMARY_LINE = re.compile(r"^floorplan: (\d+) reset request flip-flops placed beside their pins$", re.M)
PROBE_LINE = re.compile(r"^probe: (ff \S+ \d+ \d+ \d+|die \d+ \d+|logic columns \d+ \d+|held \S+|bound \S+ \S+ \w+|ram \S+ \S+)$")
REPORT_LINES = (PAIRED_LINE, SUMMARY_LINE, PROBE_LINE)
USER_STRENGTH = 6                # STRENGTH_USER, with which the script binds
PAIRED_LANE, PAIRED_COPY = 7, 1
SCRIPT_ERROR = "Error occurred while executing Python script"

# Runs just ahead of the script and only reads, so the sites it lists are those the
# script finds free. Every flip-flop bel counts for the logic columns, free or not.
PROBE = """last_x = last_y = 0
columns = set()
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    kind = ctx.getBelType(bel)
    last_x, last_y = max(last_x, loc.x), max(last_y, loc.y)
    if kind == "TRELLIS_FF":
        columns.add(loc.x)
        if bel.endswith("/SLICEA.FF0") and ctx.checkBelAvail(bel):
            print(f"probe: ff {bel} {loc.x} {loc.y} {loc.z}")
print(f"probe: die {last_x} {last_y}")
print(f"probe: logic columns {min(columns)} {max(columns)}")
for name, cell in ctx.cells:
    if cell.bel is not None:
        print(f"probe: held {name}")
"""

# Runs just after the script. The placer moves a bound flip-flop that the packer
# paired with a LUT into the LUT's slice and drops its strength, so only this shows
# what the script bound. Every block RAM is listed, bound or not, so that a missing
# list cannot pass for one without bindings.
BOUND = """for name, cell in ctx.cells:
    if cell.bel is not None:
        print(f"probe: bound {name} {cell.bel} {cell.belStrength.name}")
    if cell.type == "DP16KD":
        print(f"probe: ram {name} {cell.bel or 'free'}")
"""


# A placer that stalls in legalisation fails the test through the time-out.
def run(*command, cwd=ROOT, timeout=180):
    return subprocess.run([str(c) for c in command], cwd=cwd, capture_output=True, text=True, timeout=timeout)


def location(bel):
    match = re.match(r"^X(\d+)/Y(\d+)/", bel)
    assert match, f"bel {bel} has no location"
    return int(match[1]), int(match[2])


def pin_lines(missing_pin=None):
    # The real constraints of the lane inputs, the bunch clock and three PHY pins.
    ports = [f"lane_rx[{n}]" for n in range(LANES) if n != missing_pin]
    ports += ["clk_bc", "phy_clk125", "phy_mdio", "phy_rst_n"]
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
    return (f"module short_top ({ports}input clk_bc, input phy_clk125, input phy_mdio, output phy_rst_n);\n"
            f"  core core (.clk(clk_bc), .clk_mon(phy_clk125), .request(phy_mdio), .rx({{{bits}}}),\n"
            f"             .result(phy_rst_n));\nendmodule\n")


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
    open(os.path.join(folder, "bound.py"), "w").write(BOUND)
    options = [o for line in open(f"{FLOW}/nextpnr.opts") if not line.startswith("#") for o in line.split()]
    placed = os.path.join(folder, "placed.json")
    result = run("nextpnr-ecp5", *options, "--threads", "1", "--json", netlist, "--lpf", os.path.join(folder, "pins.lpf"),
                 "--pre-place", os.path.join(folder, "probe.py"), "--pre-place", f"{FLOW}/floorplan.py",
                 "--pre-place", os.path.join(folder, "bound.py"),
                 "--no-route", "--write", placed)
    cells = json.load(open(netlist))["modules"][top]["cells"]
    return result, placed, cells


def unknown_lines(stdout):
    return [line for line in stdout.splitlines() if line.startswith(("floorplan:", "probe:"))
            and not any(pattern.match(line) for pattern in REPORT_LINES)]


# PLACED STAND-IN
# The paired variant gives copy 1 of one lane a LUT of its own in front of the
# flip-flop, which the script must leave unbound.
Placement = collections.namedtuple("Placement", "stdout last flops columns cells built reported bound others rams")


def placement(folder, defines=(), built=()):
    result, placed, _ = place(folder, defines)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    stdout = result.stdout

    die = re.findall(r"^probe: die (\d+) (\d+)$", stdout, re.M)
    columns = re.findall(r"^probe: logic columns (\d+) (\d+)$", stdout, re.M)
    assert len(die) == 1 and len(columns) == 1, stdout[-3000:]

    flops = {}
    for bel, x, y, z in re.findall(r"^probe: ff (\S+) (\d+) (\d+) (\d+)$", stdout, re.M):
        assert z == "1", f"{bel} at z {z}"
        assert (int(x), int(y)) not in flops, f"two first flip-flops in tile {bel}"
        flops[int(x), int(y)] = bel
    assert len(flops) > 1000, f"{len(flops)} free first flip-flops listed"

    modules = json.load(open(placed))["modules"]
    assert len(modules) == 1
    cells = next(iter(modules.values()))["cells"]
    reported = [(int(lane), int(copy)) for lane, copy in PAIRED_LINE.findall(stdout)]

    # Bindings the script made, split into request flip-flops and any other cell
    held = set(re.findall(r"^probe: held (\S+)$", stdout, re.M))
    assert held, "no cell bound ahead of the script, the pins should be"
    bound, others = {}, []
    for name, bel, strength in re.findall(r"^probe: bound (\S+) (\S+) (\w+)$", stdout, re.M):
        if name in held:
            continue
        match = REQUEST_CELL.match(name)
        if not match:
            others.append(f"{name} on {bel}")
            continue
        key = int(match[1]), int(match[2])
        assert key not in bound, f"lane {key[0]} copy {key[1]} bound twice"
        bound[key] = (bel, strength)

    rams = {}
    for name, bel in re.findall(r"^probe: ram (\S+) (\S+)$", stdout, re.M):
        assert name not in rams, f"{name} listed twice"
        rams[name] = bel
    return Placement(stdout, tuple(int(v) for v in die[0]), flops, tuple(int(v) for v in columns[0]),
                     cells, sorted(built), reported, bound, others, rams)


@pytest.fixture(scope="module")
def plain(tmp_path_factory):
    return placement(str(tmp_path_factory.mktemp("plain")))


@pytest.fixture(scope="module")
def paired(tmp_path_factory):
    return placement(str(tmp_path_factory.mktemp("paired")), [f"PAIRED_REQUEST={PAIRED_LANE}"],
                     [(PAIRED_LANE, PAIRED_COPY)])


@pytest.fixture(scope="module", params=["plain", "paired"])
def floorplan(request):
    return request.getfixturevalue(request.param)


def request_flops(cells):
    flops = {}
    for name, cell in cells.items():
        match = REQUEST_CELL.match(name)
        if match and cell["type"] == "TRELLIS_FF":
            key = int(match[1]), int(match[2])
            assert key not in flops, f"lane {key[0]} copy {key[1]} twice"
            flops[key] = cell
    return flops


def expected_requests(placement):
    # Each lane takes the free first flip-flops of its edge column nearest its pin row,
    # lower row first on a tie, for its unpaired copies in copy order. Neighbouring
    # lanes want some of the same rows, so the lanes go in lane order, as the script
    # takes them.
    free = dict(placement.flops)
    expected = {}
    for lane in range(LANES):
        pin_x, pin_y = location(placement.cells[f"lane_rx[{lane}]$tr_io"]["attributes"]["NEXTPNR_BEL"])
        assert pin_x in (0, placement.last[0]), f"lane {lane} pin not at a side edge"
        x = placement.columns[0] if pin_x == 0 else placement.columns[1]
        rows = sorted((abs(y - pin_y), y) for column, y in free if column == x)
        copies = [copy for copy in range(COPIES) if (lane, copy) not in placement.built]
        assert len(rows) >= len(copies), f"lane {lane} short of free rows"
        for row, copy in zip(rows, copies):
            expected[lane, copy] = free.pop((x, row[1]))
    return expected


def test_every_report_line_is_known(floorplan):
    unparsed = unknown_lines(floorplan.stdout)
    assert not unparsed, "\n".join(unparsed[:5])


# The deskew RAMs are left to the placer. Bound beside the pins they made routing
# several times slower, so a binding of any of them is a fault of the script.
def test_script_binds_no_block_ram(floorplan):
    lanes = sorted(int(re.search(r"\bg_lane\[(\d+)\]\.deskew_ram\.", name)[1]) for name in floorplan.rams)
    assert lanes == list(range(LANES)), f"{len(lanes)} deskew RAMs listed after the script"
    bound = [f"{name} on {bel}" for name, bel in sorted(floorplan.rams.items()) if bel != "free"]
    assert not bound, "\n".join(bound[:5])

    rams = {name: cell for name, cell in floorplan.cells.items() if cell["type"] == "DP16KD"}
    assert sorted(rams) == sorted(floorplan.rams)
    for name, cell in rams.items():
        assert "NEXTPNR_BEL" in cell["attributes"], f"{name} not placed"
        assert int(cell["attributes"]["BEL_STRENGTH"], 2) < USER_STRENGTH, f"{name} held at user strength"


def test_script_binds_nothing_else(floorplan):
    assert not floorplan.others, "\n".join(floorplan.others[:5])


def test_script_binds_each_unpaired_request_flip_flop(floorplan):
    expected = expected_requests(floorplan)
    wrong = [f"lane {lane} copy {copy} bound to {floorplan.bound.get((lane, copy))}, expected {bel}"
             for (lane, copy), bel in sorted(expected.items()) if floorplan.bound.get((lane, copy)) != (bel, "STRENGTH_USER")]
    assert not wrong, "\n".join(wrong[:20])
    assert sorted(floorplan.bound) == sorted(expected)


def test_request_flip_flops_sit_beside_their_pins(floorplan):
    flops = request_flops(floorplan.cells)
    placed = {key: cell["attributes"]["NEXTPNR_BEL"] for key, cell in flops.items()}

    expected = expected_requests(floorplan)
    wrong = [f"lane {lane} copy {copy} on {placed.get((lane, copy))}, expected {bel}"
             for (lane, copy), bel in sorted(expected.items()) if placed.get((lane, copy)) != bel]
    assert not wrong, "\n".join(wrong[:20])
    assert sorted(placed) == sorted(list(expected) + floorplan.built)
    for key in expected:
        assert int(flops[key]["attributes"]["BEL_STRENGTH"], 2) == USER_STRENGTH, f"lane {key[0]} copy {key[1]}"


def test_request_report_lines(floorplan):
    lines = [line for line in floorplan.stdout.splitlines() if "reset request" in line]
    assert lines == [f"floorplan: {LANES * COPIES - len(floorplan.built)} reset request flip-flops placed beside their pins"]
    assert floorplan.reported == floorplan.built


# A paired flip-flop keeps the DI pin of the LUT output, every other one takes M.
def test_reported_pairs_are_those_packed(floorplan):
    flops = request_flops(floorplan.cells)
    assert len(flops) == LANES * COPIES
    on_lut = sorted(key for key, cell in flops.items() if "DI" in cell["connections"])
    assert on_lut == floorplan.built
    assert all("M" in cell["connections"] for key, cell in flops.items() if key not in on_lut)


def test_paired_flip_flop_stays_with_its_lut(paired):
    bound = paired.bound.get((PAIRED_LANE, PAIRED_COPY))
    assert bound is None, f"paired flip-flop bound to {bound[0]} before placement"
    flop = request_flops(paired.cells)[PAIRED_LANE, PAIRED_COPY]

    net = flop["connections"]["DI"]
    drivers = [cell for cell in paired.cells.values() if cell["type"] == "TRELLIS_COMB" and cell["connections"].get("F") == net]
    assert len(drivers) == 1, f"{len(drivers)} LUTs drive the paired flip-flop"
    flop_bel = flop["attributes"]["NEXTPNR_BEL"]
    lut_bel = drivers[0]["attributes"]["NEXTPNR_BEL"]
    flop_site = re.match(r"^(X\d+/Y\d+/SLICE[A-D])\.FF([01])$", flop_bel)
    lut_site = re.match(r"^(X\d+/Y\d+/SLICE[A-D])\.K([01])$", lut_bel)
    assert flop_site and lut_site and flop_site.groups() == lut_site.groups(), f"flip-flop on {flop_bel}, its LUT on {lut_bel}"


def test_unknown_report_line_fails():
    paired_line = f"floorplan: lane  {PAIRED_LANE} copy {PAIRED_COPY} request flip-flop paired with its driving LUT, not bound"
    assert unknown_lines(paired_line) == []
    for line in ["floorplan: lane  7 copy 1 request flip-flop bound twice", "floorplan: 95 reset request flip-flops",
                 "floorplan: lane  7 pin (0, 47) deskew RAM X4/Y46/EBR1 at 5 tiles", "probe: ram X4/Y46/EBR1"]:
        assert unknown_lines(f"{paired_line}\n{line}") == [line]


# BAD DESIGNS
# Each must stop nextpnr on its own check in the script, not on a later fault.
@pytest.mark.parametrize("case, defines, missing_pin, message", [
    ("no_pin", [], 7, r"found 31 lane inputs, expected 32$"),
    ("no_request", ["NO_REQUEST=7"], None, r"found 95 reset request flip-flops, expected 96$"),
    ("wide_request", ["WIDE_REQUEST=7"], None, r"two request flip-flops for lane 7 copy [0-2]\b"),
])
def test_bad_design_stops_nextpnr(tmp_path, case, defines, missing_pin, message):
    result, _, cells = place(str(tmp_path / case), defines, missing_pin)

    # The variant must be built as meant, or the error could have another cause.
    requests = [n for n, c in cells.items() if c["type"] == "TRELLIS_FF" and REQUEST_CELL.match(n)]
    assert len([n for n in requests if n.startswith("core.lanes.g_lane[7].")]) == \
        {"no_request": 2, "wide_request": 6}.get(case, COPIES)
    assert len(requests) == LANES * COPIES + {"no_request": -1, "wide_request": COPIES}.get(case, 0)

    assert result.returncode != 0
    assert re.search(rf"^ERROR: {SCRIPT_ERROR} \S*floorplan\.py$", result.stderr, re.M), result.stderr[-3000:]
    assert re.search(rf"^RuntimeError: floorplan: .*{message}", result.stderr, re.M), result.stderr[-3000:]
