#!/usr/bin/env python3
"""Pin and bank plan of the tau finder, read from the Trellis package database."""

import argparse
import json
import os
import sys

DATABASE = os.environ.get(
    "TRELLIS_DB", "/usr/local/share/trellis/database") + "/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

# CLOCKS
# Every clock net of tau_top with its frequency in MHz. clk_mon is constrained
# at the oscillator's nominal 310 MHz / 5, the value nextpnr derives, so that
# the pack check can compare every derived clock with its constraint.
CLOCKS = [
    ("PORT", "clk_bc", 40.0),
    ("NET", "clk_bc_global", 40.0),
    ("NET", "pll_lane_l_out", 300.0),
    ("NET", "pll_lane_r_out", 300.0),
    ("NET", "pll_ctrl_out", 40.0),
    ("NET", "div_lane_l", 150.0),
    ("NET", "clk_lane_l", 150.0),
    ("NET", "div_lane_r", 150.0),
    ("NET", "clk_lane_r", 150.0),
    ("NET", "eclk_l", 300.0),
    ("NET", "eclk_r", 300.0),
    ("NET", "pll_proc_out", 90.0),
    ("NET", "clk_proc", 90.0),
    ("NET", "clk_ctrl", 40.0),
    ("PORT", "phy_clk125", 125.0),
    ("NET", "pll_eth_out", 125.0),
    ("NET", "clk_eth", 125.0),
    ("NET", "pll_eth_tx90_out", 125.0),
    ("NET", "clk_eth_tx90", 125.0),
    ("PORT", "rgmii_rxc", 125.0),
    ("NET", "clk_eth_rx", 125.0),
    ("NET", "osc_mon_out", 62.0),
    ("NET", "clk_mon", 62.0),
    # The flash clock is clk_ctrl / 4 from a flip-flop, and only USRMCLK reads it.
    ("NET", "spi_clk", 10.0),
]

# BANKS
VCCIO = {0: 2.5, 1: 2.5, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5, 8: 3.3}
IO_VOLTAGE = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS33": 3.3}
SIDE_BANKS = {"left": (7, 6), "right": (2, 3)}


def load(path):
    try:
        with open(path) as handle:
            database = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"pinplan: cannot read {path}: {error}")
    package = database["packages"][PACKAGE]
    meta = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for ball, loc in package.items():
        m = meta.get((loc["row"], loc["col"], loc["pio"]))
        if m is None:
            continue
        pins[ball] = dict(ball=ball, row=loc["row"], col=loc["col"], pio=loc["pio"],
                          bank=m["bank"], function=m.get("function", ""), dqs=m.get("dqs", ""))
    return pins


def site(pins, row, col, pio):
    for p in pins.values():
        if (p["row"], p["col"], p["pio"]) == (row, col, pio):
            return p
    return None


def pairs(pins, bank, true_pio):
    """Complete pairs of a side bank, true pin first, in row order."""
    complement = {"A": "B", "C": "D"}[true_pio]
    result = []
    for p in sorted(pins.values(), key=lambda p: p["row"]):
        if p["bank"] != bank or p["pio"] != true_pio:
            continue
        n = site(pins, p["row"], p["col"], complement)
        if n is not None:
            result.append((p, n))
    return result


def by_function(pins, function):
    hits = [p for p in pins.values() if p["function"] == function]
    if len(hits) != 1:
        sys.exit(f"pinplan: function {function} found {len(hits)} times")
    return hits[0]


def plan(pins):
    rows = []  # (interface, port, ball, complement ball or "", io_type, note)

    # BUNCH CLOCK
    # The left lane PLL (upper left) takes clk_bc from its own dedicated input.
    clock_pin = by_function(pins, "ULC_GPLL0T_IN")
    used = {clock_pin["ball"], site(pins, clock_pin["row"], clock_pin["col"], "B")["ball"]}
    rows.append(("bunch clock", "clk_bc", clock_pin["ball"], "", "LVCMOS25", clock_pin["function"]))

    # LVDS LANES
    # Inputs take the C/D pairs, so every A/B pair stays free for a true LVDS driver.
    for side, first_lane, first_out in (("left", 0, 0), ("right", 16, 4)):
        inputs = [pair for bank in SIDE_BANKS[side] for pair in pairs(pins, bank, "C")]
        inputs = [pair for pair in inputs if pair[0]["ball"] not in used and pair[1]["ball"] not in used]
        if len(inputs) < 16:
            sys.exit(f"pinplan: {side} side has {len(inputs)} C/D pairs, 16 needed")
        for lane, (p, n) in enumerate(inputs[:16], start=first_lane):
            rows.append((f"lane inputs {side}", f"lane_rx[{lane}]", p["ball"], n["ball"], "LVDS", p["dqs"]))
            used |= {p["ball"], n["ball"]}
        outputs = []
        for bank in SIDE_BANKS[side]:
            free = [(p, n) for p, n in pairs(pins, bank, "A")
                    if p["ball"] not in used and n["ball"] not in used
                    and not p["function"].endswith("_IN")]
            outputs += free[:2]
        if len(outputs) < 4:
            sys.exit(f"pinplan: {side} side has {len(outputs)} free A/B pairs, 4 needed")
        for out, (p, n) in enumerate(outputs, start=first_out):
            rows.append((f"lane outputs {side}", f"lane_tx[{out}]", p["ball"], n["ball"], "LVDS", p["dqs"]))
            used |= {p["ball"], n["ball"]}

    # ETHERNET
    # Receive group on bank 0 around its clock, transmit group and management on bank 1.
    rxc = by_function(pins, "PCLKT0_0")
    ref = by_function(pins, "PCLKT1_0")
    rows.append(("RGMII receive", "rgmii_rxc", rxc["ball"], "", "LVCMOS25", rxc["function"]))
    rows.append(("PHY", "phy_clk125", ref["ball"], "", "LVCMOS25", ref["function"]))
    used |= {rxc["ball"], ref["ball"]}

    def plain(bank):
        return [p for p in sorted(pins.values(), key=lambda p: (-p["col"] if bank == 0 else p["col"], p["pio"]))
                if p["bank"] == bank and not p["function"] and p["ball"] not in used]

    bank0 = plain(0)
    for i, name in enumerate(["rgmii_rxd[0]", "rgmii_rxd[1]", "rgmii_rxd[2]", "rgmii_rxd[3]", "rgmii_rx_ctl"]):
        rows.append(("RGMII receive", name, bank0[i]["ball"], "", "LVCMOS25", ""))
        used.add(bank0[i]["ball"])
    bank1 = plain(1)
    names = ["rgmii_txc", "rgmii_txd[0]", "rgmii_txd[1]", "rgmii_txd[2]", "rgmii_txd[3]", "rgmii_tx_ctl",
             "phy_mdc", "phy_mdio", "phy_rst_n"]
    for i, name in enumerate(names):
        interface = "RGMII transmit" if name.startswith("rgmii") else "PHY"
        rows.append((interface, name, bank1[i]["ball"], "", "LVCMOS25", ""))
        used.add(bank1[i]["ball"])

    # SPI FLASH
    # MCLK is the dedicated configuration clock and is reached through USRMCLK.
    for name, function in (("spi_cs_n", "HOLDN/DI/BUSY/CSSPIN/CEN"), ("spi_mosi", "D0/MOSI/IO0"),
                           ("spi_miso", "D1/MISO/IO1")):
        p = by_function(pins, function)
        rows.append(("SPI flash", name, p["ball"], "", "LVCMOS33", function))
        used.add(p["ball"])
    return rows


def check_banks(pins, rows):
    errors = []
    for interface, port, ball, complement, io_type, _ in rows:
        bank = pins[ball]["bank"]
        if bank not in VCCIO:
            errors.append(f"{port} on {ball} in bank {bank}, which has no VCCIO in the plan")
        elif IO_VOLTAGE[io_type] != VCCIO[bank]:
            errors.append(f"{port} is {io_type} in bank {bank} at {VCCIO[bank]} V")
        if io_type == "LVDS" and pins[ball]["bank"] not in (2, 3, 6, 7):
            errors.append(f"{port} is LVDS outside the side banks")
        if port.startswith("lane_tx") and pins[ball]["pio"] != "A":
            errors.append(f"{port} is not on a true LVDS A/B pair")
        if complement and pins[complement]["bank"] != bank:
            errors.append(f"{port} pair straddles two banks")
    balls = [r[2] for r in rows] + [r[3] for r in rows if r[3]]
    if len(balls) != len(set(balls)):
        errors.append("a ball is used twice")
    return errors


def write_lpf(rows):
    out = ["# Generated by flow/pinplan.py (make pins) from the Trellis package database; edit the script, not this file.",
           "BLOCK RESETPATHS;", "BLOCK ASYNCPATHS;", "", "# CLOCKS"]
    for kind, name, mhz in CLOCKS:
        out.append(f'FREQUENCY {kind} "{name}" {mhz:g} MHZ;')
    interface = None
    for row in rows:
        if row[0] != interface:
            interface = row[0]
            out += ["", f"# {interface.upper()}"]
        _, port, ball, _, io_type, _ = row
        out.append(f'LOCATE COMP "{port}" SITE "{ball}";')
        extra = " SLEWRATE=FAST" if port.startswith(("rgmii_tx", "rgmii_txc")) else ""
        out.append(f'IOBUF PORT "{port}" IO_TYPE={io_type}{extra};')
    return "\n".join(out) + "\n"


def table(header, body):
    widths = [max(len(str(x)) for x in col) for col in zip(header, *body)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip() for r in body]
    return "\n".join(lines + [rule])


def write_rst(pins, rows):
    text = [".. Generated by flow/pinplan.py (make pins) from the Trellis package database; edit the script, not this file.",
            "",
            "Pin and bank plan",
            "=================",
            "",
            f"The tau finder uses {sum(2 if r[3] else 1 for r in rows)} balls of the {PACKAGE} package. "
            "The LVDS lanes sit on the side banks and Ethernet on the top banks, as the board is routed. "
            "Lane inputs use the C/D pairs, so every output can take an A/B pair with a true LVDS driver. "
            "Only the true pin of a differential pair is a top-level port, and the complement is listed beside it. "
            "The LVDS type is the 2.5 V standard (LVDS25).",
            "",
            "Banks",
            "-----",
            ""]
    body = []
    for bank in sorted(VCCIO):
        used = [r for r in rows if pins[r[2]]["bank"] == bank]
        types = sorted({r[4] for r in used})
        balls = sum(2 if r[3] else 1 for r in used)
        total = sum(1 for p in pins.values() if p["bank"] == bank)
        body.append((bank, f"{VCCIO[bank]:.1f} V", ", ".join(types) or "none", f"{balls} of {total}"))
    text += [table(("Bank", "VCCIO", "I/O types", "Balls used"), body), ""]
    text += ["Bank 8 holds the configuration pins. Its VCCIO follows the SPI flash supply (3.3 V), "
             "and the flash clock is the dedicated MCLK pin, which the fabric drives through USRMCLK.", ""]
    interface = None
    for row in rows:
        if row[0] != interface:
            interface = row[0]
            group = [r for r in rows if r[0] == interface]
            title = interface[0].upper() + interface[1:]
            text += [title, "-" * len(title), ""]
            body = [(r[1], r[2], r[3] or "", pins[r[2]]["bank"], r[4], r[5] or "") for r in group]
            text += [table(("Port", "Ball", "Complement", "Bank", "I/O type", "Function or DQS group"), body), ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", default="flow/tau.lpf")
    parser.add_argument("--rst", default="doc/pins.rst")
    parser.add_argument("--check", action="store_true", help="fail if the committed files differ")
    args = parser.parse_args()

    pins = load(DATABASE)
    rows = plan(pins)
    order = list(dict.fromkeys(r[0] for r in rows))
    rows.sort(key=lambda r: order.index(r[0]))
    errors = check_banks(pins, rows)
    for error in errors:
        print(f"pinplan: {error}", file=sys.stderr)
    if errors:
        return 1

    outputs = {args.lpf: write_lpf(rows), args.rst: write_rst(pins, rows)}
    stale = []
    for path, text in outputs.items():
        if args.check:
            try:
                with open(path) as handle:
                    if handle.read() != text:
                        stale.append(path)
            except OSError:
                stale.append(path)
        else:
            with open(path, "w") as handle:
                handle.write(text)
    for path in stale:
        print(f"pinplan: {path} is not what the plan generates", file=sys.stderr)
    print(f"pinplan: {len(rows)} ports, {len(errors) + len(stale)} problems")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
