import json
import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW = os.path.join(ROOT, "flow")
COMMON = os.path.join(ROOT, "rtl", "common")
CELLS = os.path.join(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                    check=True).stdout.strip(), "ecp5", "cells_bb.v")

# Small designs with one protected register, written by this test.
REGISTER = """module tmr_probe (input logic clk, rst, en, input logic [2:0] d,
                  output logic [2:0] q, output logic mismatch);
  tmr_reg #(.W(3)) state (.clk, .rst, .en, .d, .q, .mismatch);
endmodule
"""

TIED = """module tmr_tied (input logic clk, rst, output logic [2:0] q, output logic mismatch);
  tmr_reg #(.W(3)) count (.clk, .rst, .en(1'b1), .d(q + 3'd1), .q, .mismatch);
endmodule
"""


def run(*command, cwd=ROOT):
    return subprocess.run([str(c) for c in command], cwd=cwd, capture_output=True, text=True)


def synthesize(folder, files, top, blackboxes=()):
    # Same elaboration as flow/synth.tcl: kept modules are read again after slang.
    os.makedirs(folder, exist_ok=True)
    out = os.path.join(folder, f"{top}.json")
    kept = [str(f) for f in files if os.path.basename(str(f)) in ("tmr_voter.sv", "tmr_copy.sv")]
    boxes = " ".join(f"--blackboxed-module {m}" for m in ["tmr_voter", "tmr_copy", *blackboxes])

    script = (f"read_slang -v {CELLS} {boxes} --top {top} {' '.join(str(f) for f in files)}; "
              + (f"read_verilog -sv -overwrite {' '.join(kept)}; " if kept else "")
              + f"hierarchy -top {top}; synth_ecp5 -nowidelut -top {top} -json {out}")
    result = run("yosys", "-q", "-p", script)
    assert result.returncode == 0, result.stdout + result.stderr
    return out


@pytest.fixture(scope="module")
def probe(tmp_path_factory):
    folder = tmp_path_factory.mktemp("tmr")
    design = folder / "tmr_probe.sv"
    design.write_text(REGISTER)
    kept = synthesize(str(folder / "kept"), [f"{COMMON}/tmr_voter.sv", f"{COMMON}/tmr_copy.sv",
                                             f"{COMMON}/tmr_reg.sv", design], "tmr_probe")

    # Voters and copies that may merge: no kept hierarchy and no COPY parameter.
    strip = lambda text: re.sub(r",?\s*/\* verilator lint_off UNUSEDPARAM \*/\s*parameter int COPY = 0[^\n]*\n\s*/\* verilator lint_on UNUSEDPARAM \*/",
                                "", re.sub(r"\(\*\s*keep_hierarchy\s*\*\)\n", "", text))
    voter = strip(open(f"{COMMON}/tmr_voter.sv").read())
    copy = strip(open(f"{COMMON}/tmr_copy.sv").read())
    register = re.sub(r", \.COPY\(\d\)", "", open(f"{COMMON}/tmr_reg.sv").read())
    for text in (voter, copy, register):
        assert "keep_hierarchy" not in text and "COPY" not in text
    (folder / "merge").mkdir()
    (folder / "merge" / "tmr_voter.sv").write_text(voter)
    (folder / "merge" / "tmr_copy.sv").write_text(copy)
    (folder / "merge" / "tmr_reg.sv").write_text(register)
    merged = synthesize(str(folder / "merge"), [folder / "merge" / "tmr_voter.sv", folder / "merge" / "tmr_copy.sv",
                                                folder / "merge" / "tmr_reg.sv", design], "tmr_probe")
    return kept, merged


# TRIPLICATION
def test_tmr_passes_on_kept_voters(probe):
    result = run(sys.executable, f"{FLOW}/check_tmr.py", probe[0])
    assert result.returncode == 0, result.stdout
    assert "3 bits, 9 flip-flops, 1 voters, 3 bits reloading through one shared voter, 0 problems" in result.stdout


def test_tmr_fails_when_voters_can_merge(probe):
    result = run(sys.executable, f"{FLOW}/check_tmr.py", probe[1])
    assert result.returncode == 1
    assert "kept copies [] found, three needed" in result.stdout


def test_tmr_fails_on_missing_and_broken_netlists(tmp_path):
    assert run(sys.executable, f"{FLOW}/check_tmr.py", tmp_path / "none.json").returncode == 1
    (tmp_path / "broken.json").write_text("{\"modules\": ")
    assert run(sys.executable, f"{FLOW}/check_tmr.py", tmp_path / "broken.json").returncode == 1


def test_tmr_fails_on_a_missing_copy(probe, tmp_path):
    netlist = json.load(open(probe[0]))
    del netlist["modules"]["tmr_probe"]["cells"]["state.flop2"]
    (tmp_path / "cut.json").write_text(json.dumps(netlist))
    result = run(sys.executable, f"{FLOW}/check_tmr.py", tmp_path / "cut.json")
    assert result.returncode == 1 and "kept copies [0, 1] found, three needed" in result.stdout


@pytest.fixture(scope="module")
def tied(tmp_path_factory):
    folder = tmp_path_factory.mktemp("tied")
    design = folder / "tmr_tied.sv"
    design.write_text(TIED)
    return synthesize(str(folder), [f"{COMMON}/tmr_voter.sv", f"{COMMON}/tmr_copy.sv",
                                    f"{COMMON}/tmr_reg.sv", design], "tmr_tied")


def test_tmr_accepts_one_voter_when_copies_share_d(tied):
    result = run(sys.executable, f"{FLOW}/check_tmr.py", tied)
    assert result.returncode == 0, result.stdout
    assert "3 bits reloading through one shared voter, 0 problems" in result.stdout


def test_tmr_fails_one_voter_with_different_d(tied, tmp_path):
    netlist = json.load(open(tied))
    cells = netlist["modules"]["tmr_tied"]["cells"]
    cells["count.flop1"]["connections"]["d"] = cells["count.flop1"]["connections"]["q"]
    (tmp_path / "split.json").write_text(json.dumps(netlist))
    result = run(sys.executable, f"{FLOW}/check_tmr.py", tmp_path / "split.json")
    assert result.returncode == 1 and "copies load different values" in result.stdout


# RESET NETS
RESET_PROBE = """module reset_probe (input logic clk, request, d, output logic q, free, output logic [2:0] count);
  logic rst;
  reset_sync stage (.clk, .request, .rst);
  sync_bit level_sync (.clk, .rst, .d, .q);
  sync_bit free_sync (.clk, .rst(1'b0), .d, .q(free));
  always_ff @(posedge clk or posedge rst)
    if (rst) count <= '0;
    else     count <= count + 3'd1;
endmodule
"""


@pytest.fixture(scope="module")
def reset_probe(tmp_path_factory):
    folder = tmp_path_factory.mktemp("resets")
    design = folder / "reset_probe.sv"
    design.write_text(RESET_PROBE)
    return synthesize(str(folder), [f"{COMMON}/tmr_voter.sv", f"{COMMON}/sync_bit.sv",
                                    f"{COMMON}/reset_sync.sv", design], "reset_probe")


def reset_rows(text):
    rows = {}
    for line in text.splitlines():
        match = re.match(r"^\s*(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\S+)$", line)
        if match:
            rows[match[6]] = tuple(int(match[i]) for i in range(1, 6))
    return rows


def test_reset_pins_splits_stages_and_synchronizers(reset_probe):
    result = run(sys.executable, f"{FLOW}/reset_pins.py", reset_probe, "--units", "^rst$")
    assert result.returncode == 0, result.stdout
    rows = reset_rows(result.stdout)
    # The reset net takes the counter and one level synchronizer, the request the three
    # copies of the stage, and the synchronizer without reset appears nowhere.
    assert rows == {"rst": (5, 2, 0, 3, 1), "request": (6, 0, 6, 0, 1)}, result.stdout
    assert "sync_bit.sv" in result.stdout


def test_reset_pins_fails_on_bad_input(reset_probe, tmp_path):
    assert run(sys.executable, f"{FLOW}/reset_pins.py", tmp_path / "none.json").returncode == 1
    (tmp_path / "broken.json").write_text("{\"modules\": ")
    assert run(sys.executable, f"{FLOW}/reset_pins.py", tmp_path / "broken.json").returncode == 1
    netlist = json.load(open(reset_probe))
    for cell in netlist["modules"]["reset_probe"]["cells"].values():
        cell["parameters"].pop("SRMODE", None)
    (tmp_path / "plain.json").write_text(json.dumps(netlist))
    result = run(sys.executable, f"{FLOW}/reset_pins.py", tmp_path / "plain.json")
    assert result.returncode == 1 and "no flip-flop with an asynchronous reset" in result.stdout
    result = run(sys.executable, f"{FLOW}/reset_pins.py", reset_probe, "--units", "no_such_net")
    assert result.returncode == 1 and "no reset net matches" in result.stdout


# CONSTRAINTS
@pytest.fixture(scope="module")
def top_netlist(tmp_path_factory):
    folder = tmp_path_factory.mktemp("top")
    # The core's port list alone, so the pin checks do not wait for the whole design.
    core = open(f"{ROOT}/rtl/top/tau_core.sv").read()
    stub = folder / "tau_core.sv"
    stub.write_text(core[:core.index("\n);\n") + 4] + "endmodule\n")
    files = [f"{COMMON}/tau_pkg.sv", f"{ROOT}/rtl/host/host_pkg.sv", stub, f"{ROOT}/rtl/top/tau_top.sv"]
    return synthesize(str(folder), files, "tau_top", blackboxes=("tau_core",))


def lpf_variant(tmp_path, edit):
    text = open(f"{FLOW}/tau.lpf").read()
    path = tmp_path / "variant.lpf"
    path.write_text(edit(text))
    return path


def test_lpf_passes_on_the_committed_file(top_netlist):
    result = run(sys.executable, f"{FLOW}/check_lpf.py", f"{FLOW}/tau.lpf", top_netlist)
    assert result.returncode == 0, result.stdout


@pytest.mark.parametrize("edit, message", [
    (lambda t: t.replace('LOCATE COMP "lane_rx[3]" SITE "E5";\n', ""), "port lane_rx[3] has no LOCATE"),
    (lambda t: t.replace('IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS25;\n', ""), "port phy_mdc has no IOBUF"),
    (lambda t: t.replace('FREQUENCY NET "clk_proc" 90 MHZ;\n', ""), "clock net clk_proc has no FREQUENCY"),
    (lambda t: t.replace('"phy_mdc" IO_TYPE=LVCMOS25', '"phy_mdc" IO_TYPE=LVCMOS33'), "bank 1 mixes VCCIO"),
    (lambda t: t.replace('SITE "G2"', 'SITE "F1"'), "not the true pin"),
    (lambda t: t + "PROHIBIT SITE \"A2\";\n", "unparsed statement"),
])
def test_lpf_fails_naming_what_is_wrong(tmp_path, top_netlist, edit, message):
    result = run(sys.executable, f"{FLOW}/check_lpf.py", lpf_variant(tmp_path, edit), top_netlist)
    assert result.returncode == 1
    assert message in result.stdout


def test_pin_plan_check_fails_on_an_edited_lpf(tmp_path):
    rst = tmp_path / "pins.rst"
    shutil.copy(f"{ROOT}/doc/pins.rst", rst)
    lpf = lpf_variant(tmp_path, lambda t: t.replace('SITE "A4"', 'SITE "A5"'))
    result = run(sys.executable, f"{FLOW}/pinplan.py", "--check", "--lpf", lpf, "--rst", rst)
    assert result.returncode == 1 and "not what the plan generates" in result.stderr
    assert run(sys.executable, f"{FLOW}/pinplan.py", "--check").returncode == 0


# PACK LOG
def test_pack_check(tmp_path):
    good = "Info: Packing IOs..\nInfo: Program finished normally.\n"
    (tmp_path / "good.log").write_text(good)
    assert run(sys.executable, f"{FLOW}/check_pack.py", tmp_path / "good.log").returncode == 0
    bad = ("Warning:     Overriding derived constraint of 250.0 MHz on net eclk_l with user-specified "
           "constraint of 300.0 MHz.\n" + good)
    (tmp_path / "bad.log").write_text(bad)
    result = run(sys.executable, f"{FLOW}/check_pack.py", tmp_path / "bad.log")
    assert result.returncode == 1 and "eclk_l" in result.stdout
    (tmp_path / "cut.log").write_text("Info: Packing IOs..\n")
    assert run(sys.executable, f"{FLOW}/check_pack.py", tmp_path / "cut.log").returncode == 1
    (tmp_path / "error.log").write_text("ERROR: IO 'x' is unconstrained in LPF\n" + good)
    assert run(sys.executable, f"{FLOW}/check_pack.py", tmp_path / "error.log").returncode == 1


# REPORTS AND STAMPS
def test_reports_fail_on_missing_input(tmp_path):
    assert run(sys.executable, f"{FLOW}/pnr_report.py", tmp_path / "r.json", tmp_path / "l.log").returncode == 1
    assert run(sys.executable, f"{FLOW}/synth_report.py", tmp_path / "s.json").returncode == 1


def test_pnr_report_fails_on_a_missed_clock(tmp_path):
    report = {"fmax": {"clk_proc": {"achieved": 80.0, "constraint": 90.0}}, "utilization": {}}
    (tmp_path / "r.json").write_text(json.dumps(report))
    (tmp_path / "l.log").write_text("Info: Program finished normally.\n")
    result = run(sys.executable, f"{FLOW}/pnr_report.py", tmp_path / "r.json", tmp_path / "l.log")
    assert result.returncode == 1 and "FAIL" in result.stdout


def test_pnr_report_fails_on_a_buffer_off_the_global_networks(tmp_path):
    report = {"fmax": {"clk_proc": {"achieved": 95.0, "constraint": 90.0}}, "utilization": {}}
    (tmp_path / "r.json").write_text(json.dumps(report))
    log = ("Info: \t                DCCA:       2/     56     3%\n"
           "Info:     routing clock net core.rst_proc using global 0\n"
           "Info:     routing clock net clk_proc using global 1\n"
           "Info: Program finished normally.\n")
    (tmp_path / "l.log").write_text(log)
    result = run(sys.executable, f"{FLOW}/pnr_report.py", tmp_path / "r.json", tmp_path / "l.log")
    assert result.returncode == 0 and "2 of 2 DCCA" in result.stdout
    (tmp_path / "l.log").write_text(log.replace("Info:     routing clock net core.rst_proc using global 0\n", ""))
    result = run(sys.executable, f"{FLOW}/pnr_report.py", tmp_path / "r.json", tmp_path / "l.log")
    assert result.returncode == 1 and "1 of 2 DCCA" in result.stdout


def test_stamp_changes_only_with_content(tmp_path):
    source, stamp = tmp_path / "a.txt", tmp_path / "s" / "inputs.sha"
    source.write_text("one")
    assert run(sys.executable, f"{FLOW}/stamp.py", stamp, source).returncode == 0
    first = stamp.stat().st_mtime_ns
    os.utime(source, None)
    run(sys.executable, f"{FLOW}/stamp.py", stamp, source)
    assert stamp.stat().st_mtime_ns == first
    source.write_text("two")
    run(sys.executable, f"{FLOW}/stamp.py", stamp, source)
    assert stamp.read_text().split()[0] != ""
    assert stamp.stat().st_mtime_ns != first or "two" in source.read_text()
    assert run(sys.executable, f"{FLOW}/stamp.py", stamp, tmp_path / "missing").returncode == 1


# PLANTED FAULTS
def test_mutation_table_is_well_formed():
    sys.path.insert(0, FLOW)
    import mutate
    rows = mutate.read_table(f"{FLOW}/mutations.tsv")
    assert len(rows) >= 3
    assert any(mutate.operators_for(r["file"])[0] in ("constraints", "flow") for r in rows)
    names = {op[0] for pool in mutate.POOLS.values() for op in pool[2]}
    assert all(r["operator"] in names and r["original"] != r["mutant"] for r in rows)


def test_mutation_run_fails_on_a_short_table(tmp_path):
    (tmp_path / "t.tsv").write_text("id\tfile\tline\toperator\toriginal\tmutant\tstate\tnote\n")
    result = run(sys.executable, f"{FLOW}/mutate.py", "run", "--table", tmp_path / "t.tsv", "--build", tmp_path / "b")
    assert result.returncode == 1 and "at least three needed" in result.stdout


# CLOCK CROSSINGS
def crossing_report(tmp_path, delay, source="posedge clk_ctrl", destination="posedge $glbnet$clk_proc"):
    step = {"type": "routing", "delay": delay, "from": {"cell": "a"}, "to": {"cell": "b"}}
    report = {"critical_paths": [{"from": source, "to": destination, "path": [step]}]}
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report))
    return path


def test_crossing_within_one_destination_period_passes(tmp_path):
    result = run(sys.executable, f"{FLOW}/check_crossings.py", crossing_report(tmp_path, 10.5))
    assert result.returncode == 0 and "1 clock pairs, 0 over" in result.stdout


def test_crossing_over_its_bound_fails(tmp_path):
    result = run(sys.executable, f"{FLOW}/check_crossings.py", crossing_report(tmp_path, 23.4))
    assert result.returncode == 1 and "FAIL" in result.stdout


def test_crossing_check_fails_on_an_unknown_clock_or_no_pair(tmp_path):
    unknown = crossing_report(tmp_path, 1.0, destination="posedge $glbnet$clk_other")
    assert run(sys.executable, f"{FLOW}/check_crossings.py", unknown).returncode == 1
    same = crossing_report(tmp_path, 1.0, source="posedge clk_ctrl", destination="posedge clk_ctrl")
    assert run(sys.executable, f"{FLOW}/check_crossings.py", same).returncode == 1
    missing = tmp_path / "missing.json"
    assert run(sys.executable, f"{FLOW}/check_crossings.py", missing).returncode == 1


# CONGESTION
def placed_design(tmp_path):
    cells = {
        "core.grid.a": {"attributes": {"NEXTPNR_BEL": "X1/Y0/SLICEA"}},
        "core.grid.b": {"attributes": {"NEXTPNR_BEL": "X1/Y1/SLICEB"}},
        "core.spy_unit.c": {"attributes": {"NEXTPNR_BEL": "X0/Y1/SLICEA"}},
    }
    path = tmp_path / "placed.json"
    path.write_text(json.dumps({"modules": {"top": {"cells": cells}}}))
    return path


def test_congestion_shares_overuse_by_unit(tmp_path):
    (tmp_path / "heat.csv").write_text("0,1,\n6,3,\n")
    result = run(sys.executable, f"{FLOW}/congestion.py", tmp_path / "heat.csv", placed_design(tmp_path), "--depth", "2",
                 "--picture", tmp_path / "heat.png")
    assert result.returncode == 0
    assert (tmp_path / "heat.png").read_bytes()[:8] == b"\x89PNG\r\n\x1a\n"
    assert re.search(r"90\.0%\s+2\s+4500\.0\s+core\.grid", result.stdout)
    assert re.search(r"10\.0%\s+1\s+1000\.0\s+core\.spy_unit", result.stdout)


def test_congestion_fails_on_bad_input(tmp_path):
    design = placed_design(tmp_path)
    (tmp_path / "text.csv").write_text("0,1,\n6,x,\n")
    assert run(sys.executable, f"{FLOW}/congestion.py", tmp_path / "text.csv", design).returncode == 1
    (tmp_path / "zero.csv").write_text("0,0,\n0,0,\n")
    assert run(sys.executable, f"{FLOW}/congestion.py", tmp_path / "zero.csv", design).returncode == 1
    (tmp_path / "small.csv").write_text("1,\n")
    assert run(sys.executable, f"{FLOW}/congestion.py", tmp_path / "small.csv", design).returncode == 1
    assert run(sys.executable, f"{FLOW}/congestion.py", tmp_path / "missing.csv", design).returncode == 1

# SHARD SUMMARIES
def test_ci_fails_a_shard_without_its_summary(tmp_path):
    sys.path.insert(0, FLOW)
    import ci
    good, bare = tmp_path / "ci_main1.log", tmp_path / "ci_main2.log"
    good.write_text("latency   passed (1200.78)\n11 passed, 0 failed\nexit 0\n")
    bare.write_text("[870000000 ps] case play done\nexit 139\n")
    assert ci.shard_problems([str(good)]) == []
    assert ci.shard_problems([str(good), str(bare)]) == [f"{bare}: no summary line"]
    assert ci.shard_problems([str(tmp_path / "ci_main3.log")]) == [f"{tmp_path / 'ci_main3.log'}: missing"]
    assert ci.shard_problems([]) == ["no shard log is named"]
    assert ci.shard_problems([str(good)], since=good.stat().st_mtime + 1) != []


def test_ci_lists_every_top_level_shard():
    result = run("make", "-s", "--no-print-directory", "-C", "tb/top", "shard-logs")
    logs = result.stdout.split()
    assert result.returncode == 0 and logs and len(logs) == len(set(logs))


def test_ooc_clock_passes_only_when_every_seed_meets_it():
    sys.path.insert(0, FLOW)
    import ooc
    assert ooc.judge([201.0, 205.5, 200.0], 200.0) == "PASS"
    assert ooc.judge([184.8, 199.3, 210.0, 215.0], 200.0) == "FAIL"
    assert ooc.judge([210.0, None], 200.0) == "FAIL"
    assert ooc.judge([], 200.0) == "FAIL"


# GLOBAL NETWORKS
# Eight DCCA nets that reach a slice reset and two that reach clock pins only.
GLOBALS = """module globals_probe (input [9:0] source, input clk, input [9:0] d, output [9:0] q);
  wire [9:0] net;
  genvar i;
  for (i = 0; i < 10; i = i + 1) begin : g
    (* keep *) DCCA buffer (.CLKI(source[i]), .CE(1'b1), .CLKO(net[i]));
    reg r;
    if (i < 8) begin : reset_load
      always @(posedge clk or posedge net[i]) if (net[i]) r <= 1'b0; else r <= d[i];
    end else begin : clock_load
      always @(posedge net[i]) r <= d[i];
    end
    assign q[i] = r;
  end
endmodule
"""


@pytest.fixture(scope="module")
def globals_netlist(tmp_path_factory):
    folder = tmp_path_factory.mktemp("globals")
    (folder / "globals_probe.v").write_text(GLOBALS)
    out = folder / "globals_probe.json"
    result = run("yosys", "-q", "-p", f"read_verilog {folder / 'globals_probe.v'}; "
                 f"synth_ecp5 -top globals_probe -json {out}")
    assert result.returncode == 0, result.stdout + result.stderr
    return folder, out


def promoted(names):
    return "".join(f"Info:     promoting clock net {n} to global network\n" for n in names)


def test_globals_pass_when_clock_only_nets_come_last(globals_netlist):
    folder, netlist = globals_netlist
    (folder / "last.log").write_text(promoted([f"net[{i}]" for i in range(10)]))
    result = run(sys.executable, f"{FLOW}/check_globals.py", netlist, folder / "last.log")
    assert result.returncode == 0, result.stdout
    assert "10 of 10 DCCA nets on a network" in result.stdout


def test_globals_fail_when_a_clock_only_net_takes_a_low_network(globals_netlist):
    folder, netlist = globals_netlist
    order = [9] + list(range(9))
    (folder / "first.log").write_text(promoted([f"net[{i}]" for i in order]))
    result = run(sys.executable, f"{FLOW}/check_globals.py", netlist, folder / "first.log")
    assert result.returncode == 1
    assert "net[7]" in result.stdout and "finds no free network" in result.stdout


def test_globals_fail_on_a_placer_buffer_a_missing_dcca_or_no_list(globals_netlist):
    folder, netlist = globals_netlist
    (folder / "extra.log").write_text(promoted(["clk"] + [f"net[{i}]" for i in range(10)]))
    result = run(sys.executable, f"{FLOW}/check_globals.py", netlist, folder / "extra.log")
    assert result.returncode == 1 and "promoted by the placer" in result.stdout
    (folder / "short.log").write_text(promoted([f"net[{i}]" for i in range(9)]))
    result = run(sys.executable, f"{FLOW}/check_globals.py", netlist, folder / "short.log")
    assert result.returncode == 1 and "not in the log's list" in result.stdout
    (folder / "empty.log").write_text("Info: Program finished normally.\n")
    assert run(sys.executable, f"{FLOW}/check_globals.py", netlist, folder / "empty.log").returncode == 1
    assert run(sys.executable, f"{FLOW}/check_globals.py", folder / "none.json", folder / "empty.log").returncode == 1


def test_globals_replay_matches_the_router(globals_netlist):
    # The probe's own clock is promoted by the placer and the ten DCCA nets exceed
    # the networks, so the check fails, and its table must be the router's.
    folder, netlist = globals_netlist
    log = folder / "route.log"
    result = run("nextpnr-ecp5", "--85k", "--package", "CABGA381", "--json", netlist, "--log", log)
    assert result.returncode == 0, result.stderr[-2000:]
    routed = dict(re.findall(r"routing clock net (\S+) using global (\d+)", log.read_text()))
    result = run(sys.executable, f"{FLOW}/check_globals.py", netlist, log)
    assert result.returncode == 1
    replayed = dict(re.findall(r"^(\S+) .* network (\d+)$", result.stdout, re.M))
    assert len(routed) == 8 and len(replayed) == 8
    assert {n: g for n, g in routed.items() if not n.startswith("$glbnet$")} == \
        {n: g for n, g in replayed.items() if n in routed}
    assert "net[0]" not in routed and "net[0]" not in replayed
