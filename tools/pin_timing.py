#!/usr/bin/env python3
"""Timing margins at the pins of one routed seed, from its routed arcs and SDF and the assumed external figures."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import hold_check

ROOT = Path(__file__).resolve().parents[1]

UI = 1000.0 / 468.75
SRAM_PERIOD = 1000.0 / 150.0
HOST_PERIOD = 8.0
OSC_PERIOD = 40.0
MAX_TAPS = 127
MDC_HALF_CYCLES = 32
SCK_CYCLES = 4
LATENCIES = range(3, 8)

# Cells a clock passes on its way from the pad or PLL, with the ports it takes
PASS_THROUGH = {"DCCA": ("CLKI", "CLKO"), "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO"),
                "CLKDIVF": ("CLKI", "CDIVX")}
IO_REGISTERS = ("IOLOGIC", "SIOLOGIC")
BANK_SOURCE = re.compile(r"^X0/Y0/G_BANK\d+ECLK(\d+)$")
BANK_WIRE = re.compile(r"^X\d+/Y\d+/BNK_ECLK(\d+)$")
FEEDS = re.compile(r"^Info: (\S+) feeds TRELLIS_IO (\S+), removing")
CONSTRAINED = re.compile(r"^Info: pin '([^']+)' constrained to Bel '([^']+)'")

SETTINGS = {
    "lvds_taps": ("rtl/rx/rx_frontend.sv", r"parameter int DELAY_TAPS = (\d+)"),
    "sram_taps": ("rtl/sram/sram_controller.sv", r"parameter int SRAM_DQ_DELAY = (\d+)"),
    "sram_latency": ("rtl/sram/sram_controller.sv", r"parameter int SRAM_READ_LATENCY = (\d+)"),
    "rgmii_taps": ("rtl/top/rgmii_io.sv", r"localparam int RX_DELAY_TAPS = (\d+)"),
}


class PinError(Exception):
    pass


class ClockNetwork(hold_check.ClockTree):
    """A clock tree that also follows the bank edge clocks, named in every tile like the globals."""

    def resolve(self, wire):
        bank = BANK_WIRE.match(wire)
        source = BANK_SOURCE.match(self.source)
        if bank and source and bank.group(1) == source.group(1):
            return self.source
        return super().resolve(wire)


def span(low, high):
    return (min(low, high), max(low, high))


def add(*spans):
    return (sum(part[0] for part in spans), sum(part[1] for part in spans))


def fixed(value):
    return (value, value)


def read_budget(path):
    try:
        with open(path, "rb") as handle:
            budget = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise PinError("%s: %s" % (path, error))
    for section in ("device", "lvds", "sram", "rgmii", "mdio", "spi"):
        if section not in budget:
            raise PinError("%s: no [%s] section" % (path, section))
        for name, entry in budget[section].items():
            if not isinstance(entry, dict) or not entry.get("assumed"):
                raise PinError("%s: %s.%s does not say what it stands for" % (path, section, name))
            if "ns" not in entry and not ("low" in entry and "high" in entry):
                raise PinError("%s: %s.%s has no value" % (path, section, name))
    return budget


class Figures:
    """Assumed figures by section and name, which fails on a name that the budget lacks."""

    def __init__(self, budget):
        self.budget = budget

    def __call__(self, section, name):
        entry = self.budget[section].get(name)
        if entry is None:
            raise PinError("budget: no %s.%s" % (section, name))
        if "ns" in entry:
            return float(entry["ns"])
        return (float(entry["low"]), float(entry["high"]))


def read_settings(root):
    settings = {}
    for key, (name, pattern) in SETTINGS.items():
        try:
            text = (root / name).read_text()
        except OSError as error:
            raise PinError(str(error))
        found = re.findall(pattern, text)
        if len(found) != 1:
            raise PinError("%s: expected one line matching %r, found %d" % (name, pattern, len(found)))
        settings[key] = int(found[0])
    return settings


def read_setups(lines, names):
    # hold_check keeps only the hold half of a SETUPHOLD, so we collect the setup half of a few cells here
    wanted = set(names)
    setups = defaultdict(dict)
    scale = None
    current = None
    for raw in lines:
        line = raw.strip()
        match = hold_check.TIMESCALE.match(line)
        if match:
            scale = hold_check.TIMESCALES[match.group(1)]
            continue
        match = hold_check.INSTANCE.match(line)
        if match:
            current = hold_check.unescape(match.group(1).strip())
            continue
        if current in wanted:
            match = hold_check.SETUPHOLD.match(line)
            if match:
                setup = hold_check.triple_range(match.group(5, 6, 7), scale)
                key = match.group(2)
                setups[current][key] = max(setup[1], setups[current].get(key, setup[1]))
    return setups


def setup_of(setups, cell, port):
    if port not in setups.get(cell, {}):
        raise PinError("%s.%s: no setup check in the SDF" % (cell, port))
    return setups[cell][port] / 1000.0


class Routed:
    """Ports, routed arcs and clock arrivals of one seed, in ns."""

    def __init__(self, arcs, sdf, log_lines):
        self.cells = arcs["cells"]
        self.unit = arcs["delay_unit_ns"]
        self.sdf = sdf
        self.clock_trees = arcs["clock_trees"]
        self.nets = {net["name"]: net for net in arcs["nets"]}
        self.into = {}
        self.out_of = defaultdict(list)
        for net in arcs["nets"]:
            self.out_of[tuple(net["driver"])].append(net["name"])
            for user in net["users"]:
                self.into[(user[0], user[1])] = (net["name"], user)
        self.networks = {}

        self.pads = {}
        placed = 0
        for line in log_lines:
            match = FEEDS.match(line)
            if match:
                self.pads[match.group(1)] = match.group(2)
            if CONSTRAINED.match(line):
                placed += 1
        if not placed:
            raise PinError("pnr.log: no pin placement lines ('constrained to Bel')")

    def pad(self, port):
        cell = self.pads.get(port, port + "$tr_io")
        if self.cells.get(cell, {}).get("type") != "TRELLIS_IO":
            raise PinError("port %s: no pad cell in the routed design" % port)
        return cell

    def arc(self, cell, port):
        # Delay of the routed net into one cell port, and that net's driver
        if (cell, port) not in self.into:
            raise PinError("%s.%s: not connected in the routed design" % (cell, port))
        name, user = self.into[(cell, port)]
        net = self.nets[name]
        if user[5] is None:
            delay = span(user[2] * self.unit, user[3] * self.unit)
        elif name in self.clock_trees:
            if name not in self.networks:
                self.networks[name] = ClockNetwork(name, net["source"], self.clock_trees[name])
            try:
                low, high = self.networks[name].arrival(user[4])
            except hold_check.HoldError as error:
                raise PinError(str(error))
            delay = span(low * self.unit, high * self.unit)
        else:
            raise PinError("net %s to %s.%s stops at %s" % (name, cell, port, user[5]))
        return tuple(net["driver"]), delay

    def users(self, cell, port):
        found = []
        for name in self.out_of.get((cell, port), ()):
            found.extend((user[0], user[1]) for user in self.nets[name]["users"])
        return found

    def kind(self, cell):
        return self.cells[cell]["type"]

    def cell_delay(self, cell, source, target):
        entry = self.sdf.get(cell)
        if entry is None or (source, target) not in entry["iopath"]:
            return None
        low, high, _ = entry["iopath"][(source, target)]
        return span(low / 1000.0, high / 1000.0)

    def clock(self, cell, port):
        # Arrival at a clock pin from its pad or PLL output, through buffers and dividers
        total = fixed(0.0)
        unmodelled = []
        while True:
            (driver, driver_port), delay = self.arc(cell, port)
            total = add(total, delay)
            kind = self.kind(driver)
            if kind in ("TRELLIS_IO", "EHXPLLL"):
                return total, (driver, driver_port), unmodelled
            if kind not in PASS_THROUGH:
                raise PinError("clock of %s.%s comes from %s (%s), not a pad or PLL" % (cell, port, driver, kind))
            source, target = PASS_THROUGH[kind]
            inside = self.cell_delay(driver, source, target)
            if inside is None:
                unmodelled.append(kind)
            else:
                total = add(total, inside)
            cell, port = driver, source

    def input(self, port):
        # Pad to the register that takes it: the I/O logic (PADDI, then its DI) or a fabric flop
        pad = self.pad(port)
        sinks = self.users(pad, "O")
        if len(sinks) != 1:
            raise PinError("port %s: pad drives %d cells, expected one register" % (port, len(sinks)))
        cell, cell_port = sinks[0]
        _, delay = self.arc(cell, cell_port)
        if cell_port == "PADDI" and self.kind(cell) in IO_REGISTERS:
            _, inner = self.arc(cell, "DI")
            return cell, "CLK", add(delay, inner)
        if self.kind(cell) == "TRELLIS_FF":
            return cell, cell_port, delay
        raise PinError("port %s: pad feeds %s.%s, not a register" % (port, cell, cell_port))

    def output(self, port):
        # Register that drives a pad and the routed path to it, clock to out included for a fabric flop
        pad = self.pad(port)
        pad_port = "IOLDO" if (pad, "IOLDO") in self.into else "I"
        (cell, cell_port), delay = self.arc(pad, pad_port)
        if self.kind(cell) in IO_REGISTERS:
            return cell, delay
        if self.kind(cell) == "TRELLIS_FF" and cell_port == "Q":
            clock_to_out = self.cell_delay(cell, "CLK", "Q")
            if clock_to_out is None:
                raise PinError("port %s: flop %s has no clock to out in the SDF" % (port, cell))
            return cell, add(delay, clock_to_out)
        raise PinError("port %s: driven by %s (%s), not a register" % (port, cell, self.kind(cell)))

    def launch(self, port, origin=None):
        # Clock arrival plus path to the pad for an output pin
        register, path = self.output(port)
        arrival, source, _ = self.clock(register, "CLK")
        if origin is not None and source != origin:
            raise PinError("port %s: register clocked from %s, expected %s" % (port, source, origin))
        return add(arrival, path), source

    def sdf_hold(self, cell, port):
        for (data, clock), (_, _, worst) in self.sdf.get(cell, {}).get("hold", {}).items():
            if data == port:
                return worst / 1000.0
        raise PinError("%s.%s: no hold check in the SDF" % (cell, port))


class Report:
    def __init__(self, out):
        self.out = out
        self.margins = []
        self.notes = []

    def line(self, text=""):
        self.out.write(text + "\n")

    def table(self, header, rows):
        widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
        for row in [header] + rows:
            self.line("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())

    def margin(self, interface, check, value, where):
        self.margins.append((interface, check, value, where))


def ns(value):
    return "%.3f" % value


def ns_span(pair):
    return "%.3f" % pair[0] if abs(pair[1] - pair[0]) < 5e-4 else "%.3f-%.3f" % pair


def centre_taps(setup, hold, tap, current):
    # Taps that balance setup (falling with delay) and hold (rising with delay), within the range
    taps = current + round((setup - hold) / (2 * tap))
    return max(0, min(MAX_TAPS, taps))


def lvds(routed, figure, settings, report):
    tap = figure("device", "tap")
    buffers = figure("lvds", "edge_clock_buffers")
    static = figure("lvds", "front_end_static_skew") + figure("lvds", "board_static_skew")
    reach = MAX_TAPS * tap
    dynamic = (figure("lvds", "front_end_jitter") + figure("lvds", "front_end_clock_jitter")
               + figure("lvds", "front_end_skew_drift") + figure("lvds", "board_skew_drift")
               + figure("lvds", "register_window") + tap + figure("lvds", "tap_drift"))

    report.line("LVDS receive, UI %.3f ns, DELAYF reach %.3f ns (%d taps)" % (UI, reach, MAX_TAPS))
    rows = []
    centres = []
    for direction in range(4):
        clock_pad = routed.pad("rx_clock_p[%d]" % direction)
        low = high = None
        spread = 0.0
        unmodelled = set()
        clock_paths = []
        data_paths = []
        for lane in range(8):
            register, _, data = routed.input("rx_data_p[%d]" % (8 * direction + lane))
            clock, source, missing = routed.clock(register, "ECLK")
            if source[0] != clock_pad:
                raise PinError("lane %d of direction %d: edge clock from %s, not its clock pad" %
                               (lane, direction, source[0]))
            unmodelled.update(missing)
            clock_paths.append(clock)
            data_paths.append(data)
            skew = (clock[0] - data[1], clock[1] - data[0])
            need = (skew[0] + buffers[0] - static, skew[1] + buffers[1] + static)
            low = need[0] if low is None else min(low, need[0])
            high = need[1] if high is None else max(high, need[1])
            spread = max(spread, (clock[1] - clock[0]) + (data[1] - data[0]))

        # Every lane of a direction must centre in the same UI, or its bits slip against the others
        best = max(range(-1, 3), key=lambda k: min(low + k * UI, reach - high - k * UI))
        room = min(low + best * UI, reach - high - best * UI)
        centre = (low + high) / 2 + best * UI
        centres.append(centre)
        left = UI - dynamic - spread
        rows.append([direction, ns_span((min(c[0] for c in clock_paths), max(c[1] for c in clock_paths))),
                     ns_span((min(d[0] for d in data_paths), max(d[1] for d in data_paths))),
                     "%s to %s" % (ns(low), ns(high)), best, ns(room), ns(left), round(centre / tap),
                     ",".join(sorted(unmodelled)) or "-"])
        report.margin("LVDS", "direction %d DELAYF reach" % direction, room, "UI %d" % best)
        report.margin("LVDS", "direction %d dynamic, each side" % direction, left / 2, "after calibration")
    report.table(["dir", "clock ns", "data ns", "delay needed ns", "UI", "reach margin", "dynamic margin",
                  "centre taps", "no model figure"], rows)
    taps = round(sum(centres) / len(centres) / tap)
    report.line("  DELAYF reload in the RTL %d taps, centre of the needed delay %d taps" % (settings["lvds_taps"], taps))
    report.line()
    return {"lvds_taps": taps}


def sram_read(routed, figure, clocks, chips, latency, taps):
    period = SRAM_PERIOD
    tap = figure("device", "tap")
    uncertain = figure("sram", "output_skew") + figure("sram", "flight_spread")
    path = (figure("sram", "flight") + figure("device", "input_buffer"))
    results = []
    for chip, pins in enumerate(chips):
        for port, register, data_path, capture in pins:
            edge = clocks[chip]
            start = add(edge, fixed(2 * period + figure("sram", "clock_to_output") + path + taps * tap), data_path)
            end = add(edge, fixed(3 * period + figure("sram", "output_hold") + path + taps * tap), data_path)
            setup = latency * period + capture[0] - (start[1] + uncertain) - figure("device", "input_setup")
            hold = end[0] - uncertain - (latency * period + capture[1]) - figure("device", "input_hold")
            results.append((port, setup, hold))
    return results


def sram(routed, figure, settings, report):
    period = SRAM_PERIOD
    out = figure("device", "output_delay") + figure("sram", "flight")
    uncertain = figure("sram", "output_skew") + figure("sram", "flight_spread")

    # Forwarded clocks, rising at the chips half a period after the launching edge
    clocks = []
    origin = None
    for chip in range(2):
        launch, origin_here = routed.launch("sram_clock[%d]" % chip, origin)
        origin = origin_here
        clocks.append(add(launch, fixed(period / 2 + out)))

    shared = ["sram_address[%d]" % bit for bit in range(21)] + ["sram_ce_n", "sram_we_n", "sram_adv_ld",
                                                                 "sram_oe_n", "sram_zz"]
    data = [["sram_dq[%d]" % bit for bit in range(36 * chip, 36 * chip + 36)] for chip in range(2)]

    write_rows = []
    worst_setup = worst_hold = None
    for chip in range(2):
        for port in shared + data[chip]:
            launch, _ = routed.launch(port, origin)
            arrive = add(launch, fixed(out))
            setup = clocks[chip][0] - (arrive[1] + uncertain) - figure("sram", "setup")
            hold = arrive[0] - uncertain + period - clocks[chip][1] - figure("sram", "hold")
            if worst_setup is None or setup < worst_setup[0]:
                worst_setup = (setup, port, chip)
            if worst_hold is None or hold < worst_hold[0]:
                worst_hold = (hold, port, chip)
    write_rows.append(["write and address setup", ns(worst_setup[0]), "%s at chip %d" % worst_setup[1:]])
    write_rows.append(["write and address hold", ns(worst_hold[0]), "%s at chip %d" % worst_hold[1:]])
    report.margin("SRAM", "write and address setup", worst_setup[0], worst_setup[1])
    report.margin("SRAM", "write and address hold", worst_hold[0], worst_hold[1])

    # Read data into the DQ input registers, which share the I/O cell and its clock with the write data
    chips = []
    for chip in range(2):
        pins = []
        for port in data[chip]:
            register, _, path = routed.input(port)
            capture, source, _ = routed.clock(register, "CLK")
            if source != origin:
                raise PinError("port %s: input register clocked from %s, expected %s" % (port, source, origin))
            pins.append((port, register, path, capture))
        chips.append(pins)

    def worst(results):
        setup = min(results, key=lambda entry: entry[1])
        hold = min(results, key=lambda entry: entry[2])
        return setup, hold

    current = worst(sram_read(routed, figure, clocks, chips, settings["sram_latency"], settings["sram_taps"]))
    best = None
    for latency in LATENCIES:
        for taps in range(MAX_TAPS + 1):
            setup, hold = worst(sram_read(routed, figure, clocks, chips, latency, taps))
            score = min(setup[1], hold[2])
            if best is None or score > best[0] + 1e-9:
                best = (score, latency, taps, setup, hold)

    report.line("SRAM at %.3f ns, forwarded clocks launched at %s ns and %s ns from %s.%s" %
                (period, ns_span(add(clocks[0], fixed(-period / 2 - out))),
                 ns_span(add(clocks[1], fixed(-period / 2 - out))), origin[0], origin[1]))
    write_rows.append(["read setup, latency %d, DELAYG %d" % (settings["sram_latency"], settings["sram_taps"]),
                       ns(current[0][1]), current[0][0]])
    write_rows.append(["read hold, latency %d, DELAYG %d" % (settings["sram_latency"], settings["sram_taps"]),
                       ns(current[1][2]), current[1][0]])
    write_rows.append(["read setup, best: latency %d, DELAYG %d" % best[1:3], ns(best[3][1]), best[3][0]])
    write_rows.append(["read hold, best: latency %d, DELAYG %d" % best[1:3], ns(best[4][2]), best[4][0]])
    report.table(["check", "margin ns", "worst pin"], write_rows)
    report.line()
    report.margin("SRAM", "read setup", current[0][1], current[0][0])
    report.margin("SRAM", "read hold", current[1][2], current[1][0])
    return {"sram_latency": best[1], "sram_taps": best[2]}


def rgmii(routed, figure, settings, report):
    tap = figure("device", "tap")
    clock_pad = routed.pad("rgmii_rxc")
    valid = figure("rgmii", "valid") - figure("rgmii", "board_skew")
    variation = figure("rgmii", "clock_variation")

    # Receive: RXC and the data share the LVCMOS25 input buffer type, so only the routed paths differ
    pins = []
    for port in ["rgmii_rxd[%d]" % bit for bit in range(4)] + ["rgmii_rx_ctl"]:
        register, _, data = routed.input(port)
        clock, source, _ = routed.clock(register, "CLK")
        if source[0] != clock_pad:
            raise PinError("port %s: input register clocked from %s, not rgmii_rxc" % (port, source[0]))
        pins.append((port, clock, data))

    def margins(taps):
        worst_setup = worst_hold = None
        for port, clock, data in pins:
            setup = valid + clock[0] - variation - (data[1] + taps * tap) - figure("device", "input_setup")
            hold = valid + data[0] + taps * tap - (clock[1] + variation) - figure("device", "input_hold")
            worst_setup = min(worst_setup or (setup, port), (setup, port))
            worst_hold = min(worst_hold or (hold, port), (hold, port))
        return worst_setup, worst_hold

    setup, hold = margins(settings["rgmii_taps"])
    best = centre_taps(setup[0], hold[0], tap, settings["rgmii_taps"])
    best_setup, best_hold = margins(best)

    # Transmit: TXC leaves through an ODDRX1F beside the data, so the PHY sees the skew between the two
    txc, origin = routed.launch("rgmii_txc")
    skew = 0.0
    skew_port = None
    for port in ["rgmii_txd[%d]" % bit for bit in range(4)] + ["rgmii_tx_ctl"]:
        launch, _ = routed.launch(port, origin)
        apart = max(abs(launch[1] - txc[0]), abs(launch[0] - txc[1]))
        if skew_port is None or apart > skew:
            skew, skew_port = apart, port
    transmit = (figure("rgmii", "transmit_window") - figure("device", "output_skew")
                - figure("rgmii", "board_skew") - skew)

    clock_paths = [pin[1] for pin in pins]
    data_paths = [pin[2] for pin in pins]
    report.line("RGMII, RXC path %s ns, RXD path %s ns, TXD to TXC routed skew %s ns" %
                (ns_span((min(c[0] for c in clock_paths), max(c[1] for c in clock_paths))),
                 ns_span((min(d[0] for d in data_paths), max(d[1] for d in data_paths))), ns(skew)))
    report.table(["check", "margin ns", "worst pin"], [
        ["receive setup, DELAYG %d" % settings["rgmii_taps"], ns(setup[0]), setup[1]],
        ["receive hold, DELAYG %d" % settings["rgmii_taps"], ns(hold[0]), hold[1]],
        ["receive setup, centred: DELAYG %d" % best, ns(best_setup[0]), best_setup[1]],
        ["receive hold, centred: DELAYG %d" % best, ns(best_hold[0]), best_hold[1]],
        ["transmit, each side of TXC", ns(transmit), skew_port]])
    report.line()
    report.margin("RGMII", "receive setup", setup[0], setup[1])
    report.margin("RGMII", "receive hold", hold[0], hold[1])
    report.margin("RGMII", "transmit", transmit, skew_port)
    return {"rgmii_taps": best}


def mdio(routed, figure, setups, report):
    period = HOST_PERIOD
    out = figure("device", "output_delay") + figure("mdio", "flight")
    skew = 2 * figure("device", "output_skew")
    mdc, origin = routed.launch("phy_mdc")
    data, _ = routed.launch("phy_mdio", origin)

    # MDIO changes with MDC falling, through I/O registers on one edge, and the PHY samples at the rise
    half = MDC_HALF_CYCLES * period
    setup = half + mdc[0] - data[1] - skew - figure("mdio", "setup")
    hold = half + data[0] - mdc[1] - skew - figure("mdio", "hold")

    # Read: MDC rises at the pin one host cycle after the master samples, which is an MDC period later
    register, register_port, path = routed.input("phy_mdio")
    sample, source, _ = routed.clock(register, "CLK")
    if source != origin:
        raise PinError("port phy_mdio: sampled on %s, not the MDC clock %s" % (source, origin))
    rise = add(mdc, fixed(period + out))
    arrive = add(rise, fixed(figure("mdio", "output_delay") + figure("mdio", "flight") + figure("device", "input_buffer")),
                 path)
    read_setup = 2 * half + sample[0] - arrive[1] - setup_of(setups, register, register_port)
    read_hold = (rise[0] + figure("mdio", "flight") + figure("device", "input_buffer") + path[0] - sample[1]
                 - routed.sdf_hold(register, register_port))

    report.line("MDIO, MDC period %.0f ns, read data sampled by %s" % (2 * half, register))
    report.table(["check", "margin ns"], [["MDIO setup at the PHY", ns(setup)], ["MDIO hold at the PHY", ns(hold)],
                                          ["read data setup", ns(read_setup)], ["read data hold", ns(read_hold)]])
    report.line()
    for name, value in (("setup at the PHY", setup), ("hold at the PHY", hold), ("read setup", read_setup),
                        ("read hold", read_hold)):
        report.margin("MDIO", name, value, "")


def spi(routed, figure, setups, report):
    period = OSC_PERIOD
    out = figure("device", "output_delay") + figure("spi", "flight")
    skew = 2 * figure("device", "output_skew")
    sck, origin = routed.launch("fe_spi_sck")
    sck = add(sck, fixed(out))

    # MOSI and the selects change with SCK falling and SCK rises two osc cycles later
    setup = hold = None
    for port in ["fe_spi_mosi"] + ["fe_spi_cs_n[%d]" % index for index in range(4)]:
        launch, _ = routed.launch(port, origin)
        arrive = add(launch, fixed(out))
        here_setup = 2 * period + sck[0] - arrive[1] - skew - figure("spi", "setup")
        here_hold = 2 * period + arrive[0] - sck[1] - skew - figure("spi", "hold")
        setup = min(setup or (here_setup, port), (here_setup, port))
        hold = min(hold or (here_hold, port), (here_hold, port))

    # MISO is sampled on the edge that takes SCK low again, a whole SCK period after the fall it follows
    register, register_port, path = routed.input("fe_spi_miso")
    sample, source, _ = routed.clock(register, "CLK")
    if source != origin:
        raise PinError("port fe_spi_miso: sampled on %s, not the SCK clock %s" % (source, origin))
    back = figure("spi", "flight") + figure("device", "input_buffer")
    arrive = add(sck, fixed(figure("spi", "output_delay") + back), path)
    read_setup = SCK_CYCLES * period + sample[0] - arrive[1] - setup_of(setups, register, register_port)
    read_hold = sck[0] + back + path[0] - sample[1] - routed.sdf_hold(register, register_port)

    report.line("Front-end SPI, SCK period %.0f ns, MISO sampled by %s" % (SCK_CYCLES * period, register))
    report.table(["check", "margin ns", "worst pin"], [
        ["MOSI and select setup at the front end", ns(setup[0]), setup[1]],
        ["MOSI and select hold at the front end", ns(hold[0]), hold[1]],
        ["MISO setup", ns(read_setup), "fe_spi_miso"], ["MISO hold", ns(read_hold), "fe_spi_miso"]])
    report.line()
    report.margin("SPI", "MOSI and select setup", setup[0], setup[1])
    report.margin("SPI", "MOSI and select hold", hold[0], hold[1])
    report.margin("SPI", "MISO setup", read_setup, "fe_spi_miso")
    report.margin("SPI", "MISO hold", read_hold, "fe_spi_miso")


def io_model_note(routed, report):
    # The I/O registers carry nextpnr's fixed figures, which the budget does not use
    figures = set()
    for name, cell in routed.sdf.items():
        if cell["type"] not in IO_REGISTERS:
            continue
        for (source, _), (low, high, _) in cell["iopath"].items():
            figures.add(("clock to out", high))
        for (_, _), (_, _, worst) in cell["hold"].items():
            figures.add(("hold", worst))
    if not figures:
        raise PinError("SDF: no IOLOGIC or SIOLOGIC cells")
    text = ", ".join("%s %.3f ns" % (name, value / 1000.0) for name, value in sorted(figures))
    report.line("I/O register figures in the SDF (not used, the same for every I/O register): %s" % text)


def run(seed, budget_path, root, out):
    seed = Path(seed)
    arcs_path = seed / "hold_arcs.json"
    sdf_path = seed / "monitor_top.sdf"
    log_path = seed / "pnr.log"
    for path in (arcs_path, sdf_path, log_path):
        if not path.is_file():
            raise PinError("%s: missing" % path)
    figure = Figures(read_budget(budget_path))
    settings = read_settings(root)
    try:
        arcs = hold_check.read_arcs(str(arcs_path))
        with open(sdf_path) as handle:
            sdf = hold_check.parse_sdf(handle)
    except hold_check.HoldError as error:
        raise PinError(str(error))
    with open(log_path) as handle:
        routed = Routed(arcs, sdf, handle)

    samplers = [routed.input("phy_mdio")[0], routed.input("fe_spi_miso")[0]]
    with open(sdf_path) as handle:
        setups = read_setups(handle, samplers)
    for name in samplers:
        if name not in setups:
            raise PinError("SDF: no setup check of %s" % name)

    report = Report(out)
    report.line("Pin timing of %s (ns), settings from the RTL: DELAYF reload %d, SRAM DELAYG %d, read latency %d, "
                "RGMII DELAYG %d" % (seed, settings["lvds_taps"], settings["sram_taps"], settings["sram_latency"],
                                     settings["rgmii_taps"]))
    io_model_note(routed, report)
    report.line()
    proposal = {}
    proposal.update(lvds(routed, figure, settings, report))
    proposal.update(sram(routed, figure, settings, report))
    proposal.update(rgmii(routed, figure, settings, report))
    mdio(routed, figure, setups, report)
    spi(routed, figure, setups, report)

    report.line("Worst margin per check:")
    report.table(["interface", "check", "margin ns", "at"],
                 [[interface, check, ns(value), where] for interface, check, value, where in report.margins])
    report.line("proposed settings: DELAYF reload %(lvds_taps)d, SRAM DELAYG %(sram_taps)d with read latency "
                "%(sram_latency)d, RGMII DELAYG %(rgmii_taps)d" % proposal)
    return [entry for entry in report.margins if entry[2] < 0]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("seed", help="routed seed folder with hold_arcs.json, monitor_top.sdf and pnr.log")
    parser.add_argument("--budget", default=str(ROOT / "constraints" / "interface_budget.toml"),
                        help="assumed figures")
    parser.add_argument("--root", default=str(ROOT), help="checkout whose RTL gives the delay and latency settings")
    args = parser.parse_args(argv)
    try:
        negative = run(args.seed, args.budget, Path(args.root), sys.stdout)
    except PinError as error:
        sys.stderr.write("pin_timing: %s\n" % error)
        return 2
    if negative:
        for interface, check, value, where in negative:
            sys.stderr.write("pin_timing: negative margin %.3f ns, %s %s %s\n" % (value, interface, check, where))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
