#!/usr/bin/env python3
"""Pin and bank plan for the LFE5U-85F in CABGA756, written as constraints/pins.lpf."""

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"
VCCIO = "2.5"
DIRECTION_BANKS = {0: 7, 1: 6, 2: 2, 3: 3}
LANES = 8
SRAM_SIDE_BANKS = (6, 3)

# Board-level expectation per bank, used to catch a database or plan mismatch
EXPECTED_USE = {0: 22, 1: 16, 2: 18, 3: 56, 4: 24, 6: 56, 7: 18}


class PlanError(Exception):
    pass


def load_pins(path):
    with open(path) as handle:
        database = json.load(handle)
    sites = {}
    for site, place in database["packages"][PACKAGE].items():
        sites[(place["row"], place["col"], place["pio"])] = site
    pins = []
    for entry in database["pio_metadata"]:
        key = (entry["row"], entry["col"], entry["pio"])
        if key not in sites:
            continue
        pins.append({
            "site": sites[key], "bank": entry["bank"], "row": entry["row"], "col": entry["col"],
            "pio": entry["pio"], "function": entry.get("function", ""),
        })
    return pins


class Allocator:
    def __init__(self, pins):
        self.pins = pins
        self.by_site = {pin["site"]: pin for pin in pins}
        self.taken = {}
        self.ports = []
        self.notes = []

    def bank(self, bank):
        return [pin for pin in self.pins if pin["bank"] == bank]

    def partner(self, pin):
        for other in self.pins:
            if (other["row"], other["col"]) == (pin["row"], pin["col"]) and other["pio"] == "B":
                return other
        raise PlanError("no B pin beside %s" % pin["site"])

    def take(self, port, pin, standard, extra="", group=""):
        if pin["site"] in self.taken:
            raise PlanError("%s wanted by %s and %s" % (pin["site"], self.taken[pin["site"]], port))
        self.taken[pin["site"]] = port
        if standard == "LVDS":
            complement = self.partner(pin)
            if complement["site"] in self.taken:
                raise PlanError("%s (n side of %s) already used" % (complement["site"], port))
            self.taken[complement["site"]] = port + " (n)"
        self.ports.append((group, port, pin, standard, extra))


def side_rows(allocator, bank):
    rows = sorted({pin["row"] for pin in allocator.bank(bank)})
    return rows


def pin_at(allocator, bank, row, pio):
    for pin in allocator.bank(bank):
        if pin["row"] == row and pin["pio"] == pio:
            return pin
    raise PlanError("bank %d has no pin %s in row %d" % (bank, pio, row))


def plan_directions(allocator):
    used_rows = {}
    for direction, bank in DIRECTION_BANKS.items():
        group = "Receive direction %d, bank %d" % (direction, bank)
        clock = [pin for pin in allocator.bank(bank)
                 if pin["pio"] == "A" and re.fullmatch(r"PCLKT%d_\d" % bank, pin["function"])]
        if not clock:
            raise PlanError("bank %d has no PCLK input on an A/B pair" % bank)
        clock = clock[0]
        allocator.take("rx_clock_p[%d]" % direction, clock, "LVDS", group=group)

        # Data pairs on the A/B pairs nearest the clock, skipping dedicated PLL inputs
        candidates = [pin for pin in allocator.bank(bank)
                      if pin["pio"] == "A" and pin["row"] != clock["row"] and "GPLL" not in pin["function"]]
        candidates.sort(key=lambda pin: abs(pin["row"] - clock["row"]))
        if len(candidates) < LANES:
            raise PlanError("bank %d has %d free A/B pairs, %d needed" % (bank, len(candidates), LANES))
        rows = [clock["row"]]
        for lane, pin in enumerate(candidates[:LANES]):
            allocator.take("rx_data_p[%d]" % (LANES * direction + lane), pin, "LVDS", group=group)
            rows.append(pin["row"])
        used_rows[bank] = rows
    return used_rows


def plan_sram(allocator, lvds_rows):
    group = "SRAM"
    outputs = "SLEWRATE=FAST"
    bottom = sorted(allocator.bank(4), key=lambda pin: (pin["col"], pin["pio"]))
    bottom_ports = ["sram_address[%d]" % bit for bit in range(21)] + ["sram_ce_n", "sram_we_n", "sram_adv_ld"]
    if len(bottom) != len(bottom_ports):
        raise PlanError("bank 4 has %d pins, the plan puts %d there" % (len(bottom), len(bottom_ports)))
    for port, pin in zip(bottom_ports, bottom):
        allocator.take(port, pin, "LVCMOS25", outputs, group + ", bank 4")

    side_ports = {
        6: ["sram_clock[0]"] + ["sram_dq[%d]" % bit for bit in range(36)] + ["sram_zz"],
        3: ["sram_clock[1]"] + ["sram_dq[%d]" % bit for bit in range(36, 72)] + ["sram_oe_n"],
    }
    for bank in SRAM_SIDE_BANKS:
        # Whole rows from the bottom of the bank up, then the C/D pins of the lowest LVDS rows
        rows = sorted(side_rows(allocator, bank), reverse=True)
        free_rows = [row for row in rows if row not in lvds_rows[bank]]
        order = []
        for row in free_rows:
            order += [pin_at(allocator, bank, row, pio) for pio in "ABCD"]
        for row in sorted(lvds_rows[bank], reverse=True):
            order += [pin_at(allocator, bank, row, pio) for pio in "CD"]
        ports = side_ports[bank]
        if len(order) < len(ports):
            raise PlanError("bank %d has %d pins left for %d SRAM signals" % (bank, len(order), len(ports)))
        for port, pin in zip(ports, order):
            allocator.take(port, pin, "LVCMOS25", outputs, group + ", bank %d" % bank)
        shared = sum(1 for pin in order[:len(ports)] if pin["row"] in lvds_rows[bank])
        allocator.notes.append("bank %d: %d SRAM pins below the LVDS rows, %d on C/D pins of LVDS rows"
                               % (bank, len(ports) - shared, shared))


def plan_host(allocator):
    group = "RGMII and PHY management, bank 1"
    pins = sorted(allocator.bank(1), key=lambda pin: (pin["col"], pin["pio"]))
    clock = [pin for pin in pins if pin["function"] == "PCLKT1_0"]
    if not clock:
        raise PlanError("bank 1 has no PCLKT1_0 for rgmii_rxc")
    allocator.take("rgmii_rxc", clock[0], "LVCMOS25", group=group)
    rest = [pin for pin in pins if pin["site"] != clock[0]["site"]]
    fast = "SLEWRATE=FAST"
    signals = [
        ("rgmii_rx_ctl", ""), ("rgmii_rxd[0]", ""), ("rgmii_rxd[1]", ""), ("rgmii_rxd[2]", ""), ("rgmii_rxd[3]", ""),
        ("rgmii_txc", fast), ("rgmii_tx_ctl", fast), ("rgmii_txd[0]", fast), ("rgmii_txd[1]", fast),
        ("rgmii_txd[2]", fast), ("rgmii_txd[3]", fast),
        ("phy_mdc", ""), ("phy_mdio", "PULLMODE=UP"), ("phy_reset_n", ""), ("phy_interrupt_n", "PULLMODE=UP"),
    ]
    for (port, extra), pin in zip(signals, rest):
        allocator.take(port, pin, "LVCMOS25", extra, group)


def plan_management(allocator):
    group = "Oscillator, front-end management, trigger and LEDs, bank 0"
    pins = sorted(allocator.bank(0), key=lambda pin: -pin["col"] * 2 - (pin["pio"] == "A"))
    # The upper-left PLL's own input pin feeds the PLL without fabric routing
    oscillator = [pin for pin in pins if pin["function"] == "ULC_GPLL1T_IN"]
    if not oscillator:
        raise PlanError("bank 0 has no ULC_GPLL1T_IN for the oscillator")
    allocator.take("osc_in", oscillator[0], "LVCMOS25", group=group)

    # Leave the oscillator's complement pin unused so nothing toggles beside the reference clock
    quiet = {oscillator[0]["site"], allocator.partner(oscillator[0])["site"]}
    rest = [pin for pin in pins if pin["site"] not in quiet]
    signals = [("fe_spi_sck", ""), ("fe_spi_mosi", ""), ("fe_spi_miso", "PULLMODE=UP")]
    signals += [("fe_spi_cs_n[%d]" % index, "") for index in range(4)]
    signals += [("fe_reset_n[%d]" % index, "") for index in range(4)]
    signals += [("fe_alarm[%d]" % index, "") for index in range(4)]
    signals += [("trigger_in", ""), ("trigger_out", "")]
    signals += [("led[%d]" % index, "") for index in range(4)]
    for (port, extra), pin in zip(signals, rest):
        allocator.take(port, pin, "LVCMOS25", extra, group)


def summary(allocator):
    per_bank = Counter()
    for site in allocator.taken:
        per_bank[allocator.by_site[site]["bank"]] += 1
    size = Counter(pin["bank"] for pin in allocator.pins)
    lines = []
    problems = []
    for bank in sorted(size):
        lines.append("bank %d: %d of %d used" % (bank, per_bank[bank], size[bank]))
        if per_bank[bank] != EXPECTED_USE.get(bank, 0):
            problems.append("bank %d uses %d pins, the plan gives %d" % (bank, per_bank[bank], EXPECTED_USE.get(bank, 0)))
    lines.append("total: %d of %d" % (sum(per_bank.values()), len(allocator.pins)))
    return lines, problems


def write_lpf(allocator, path, database):
    banks = sorted({allocator.by_site[site]["bank"] for site in allocator.taken})
    lines = ["# Generated by tools/pinplan.py from the Trellis I/O database (LFE5U-85F, %s). Do not edit." % PACKAGE,
             "# nextpnr ignores the BANK lines, so tools/check_lpf.py checks every I/O standard against them.", ""]
    for bank in banks:
        lines.append("BANK %d VCCIO %s V;" % (bank, VCCIO))
    groups = defaultdict(list)
    order = []
    for group, port, pin, standard, extra in allocator.ports:
        if group not in groups:
            order.append(group)
        groups[group].append((port, pin, standard, extra))
    for group in order:
        lines += ["", "# %s" % group]
        for port, pin, standard, extra in groups[group]:
            attributes = "IO_TYPE=%s" % standard
            if standard == "LVDS":
                attributes += " DIFFRESISTOR=100"
            if extra:
                attributes += " " + extra
            lines.append('LOCATE COMP "%s" SITE "%s";' % (port, pin["site"]))
            lines.append('IOBUF PORT "%s" %s;' % (port, attributes))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", default=os.environ.get("TRELLIS_IODB", DATABASE))
    parser.add_argument("--output", default="constraints/pins.lpf")
    args = parser.parse_args()

    try:
        allocator = Allocator(load_pins(args.database))
        lvds_rows = plan_directions(allocator)
        plan_sram(allocator, lvds_rows)
        plan_host(allocator)
        plan_management(allocator)
    except (PlanError, OSError, KeyError) as error:
        print("pinplan: %s" % error, file=sys.stderr)
        return 1

    lines, problems = summary(allocator)
    print("\n".join(lines + allocator.notes))
    for problem in problems:
        print("pinplan: %s" % problem, file=sys.stderr)
    if problems:
        return 1
    write_lpf(allocator, args.output, args.database)
    return 0


if __name__ == "__main__":
    sys.exit(main())
