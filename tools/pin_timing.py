#!/usr/bin/env python3
"""Timing margins at the pins of one routed seed, from the routed design, the Trellis timing database and assumed figures."""

import argparse
import json
import re
import shutil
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
SPEED_GRADE = 8
DATABASE = Path("share/trellis/database/ECP5/timing/speed_%d/cells.json" % SPEED_GRADE)
SCAN_STEP = 0.001

# Cells a clock passes on its way from the pad or PLL, with the ports it takes
PASS_THROUGH = {"DCCA": ("CLKI", "CLKO"), "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO"),
                "CLKDIVF": ("CLKI", "CDIVX")}
EDGE_CLOCK = ("ECLKSYNCB", "TRELLIS_ECLKBUF")
IO_REGISTERS = ("IOLOGIC", "SIOLOGIC")
BANK_SOURCE = re.compile(r"^X0/Y0/G_BANK\d+ECLK(\d+)$")
BANK_WIRE = re.compile(r"^X\d+/Y\d+/BNK_ECLK(\d+)$")
FEEDS = re.compile(r"^Info: (\S+) feeds TRELLIS_IO (\S+), removing")
CONSTRAINED = re.compile(r"^Info: pin '([^']+)' constrained to Bel '([^']+)'")
IO_TYPE = re.compile(r'^\s*IOBUF\s+PORT\s+"([^"]+)"\s.*\bIO_TYPE=(\w+)')

SETTINGS = {
    "lvds_taps": ("rtl/rx/rx_frontend.sv", r"parameter int DELAY_TAPS = (\d+)"),
    "sram_taps": ("rtl/sram/sram_controller.sv", r"parameter int SRAM_DQ_DELAY = (\d+)"),
    "sram_latency": ("rtl/sram/sram_controller.sv", r"parameter int SRAM_READ_LATENCY = (\d+)"),
    "rgmii_taps": ("rtl/host/host_network.sv", r"localparam int RX_DELAY_TAPS = (\d+)"),
    "rgmii_step": ("rtl/host/rgmii_delay_search.sv", r"parameter int STEP = (\d+)"),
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
            if "low" in entry and float(entry["low"]) > float(entry["high"]):
                raise PinError("%s: %s.%s has low above high" % (path, section, name))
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

    def range(self, section, name):
        value = self(section, name)
        if not isinstance(value, tuple):
            raise PinError("budget: %s.%s must be a range (low, high)" % (section, name))
        return value


def installed_database():
    tool = shutil.which("ecppack")
    if tool is None:
        raise PinError("ecppack not on PATH, so the Trellis database cannot be found (give --database)")
    return Path(tool).resolve().parents[1] / DATABASE


class Database:
    """Cell figures of the Trellis timing database for one speed grade, in ns, and the ones we took."""

    def __init__(self, path):
        self.path = Path(path)
        try:
            with open(self.path) as handle:
                self.cells = json.load(handle)
        except (OSError, ValueError) as error:
            raise PinError("Trellis timing database %s: %s" % (self.path, error))
        if not isinstance(self.cells, dict):
            raise PinError("Trellis timing database %s: not a table of cells" % self.path)
        self.used = {}

    def entries(self, cell):
        entries = self.cells.get(cell)
        if not isinstance(entries, list):
            raise PinError("%s: no %s" % (self.path, cell))
        return entries

    def delay(self, cell, source, target):
        for entry in self.entries(cell):
            if entry.get("type") == "IOPath" and entry.get("from_pin") == source and entry.get("to_pin") == target:
                try:
                    values = [float(value) for value in entry["rising"] + entry["falling"]]
                except (KeyError, TypeError, ValueError):
                    raise PinError("%s: %s %s to %s is malformed" % (self.path, cell, source, target))
                figure = (min(values) / 1000.0, max(values) / 1000.0)
                self.used["%s %s->%s" % (cell, source, target)] = ns_span(figure)
                return figure
        raise PinError("%s: %s has no %s to %s delay" % (self.path, cell, source, target))

    def window(self, cell, pin, clock):
        for entry in self.entries(cell):
            if entry.get("type") == "SetupHold" and entry.get("pin") == pin and entry.get("clock") == ["posedge", clock]:
                try:
                    setup = max(float(value) for value in entry["setup"]) / 1000.0
                    hold = max(float(value) for value in entry["hold"]) / 1000.0
                except (KeyError, TypeError, ValueError):
                    raise PinError("%s: %s %s to %s check is malformed" % (self.path, cell, pin, clock))
                self.used["%s %s to %s setup, hold" % (cell, pin, clock)] = "%s, %s" % (ns(setup), ns(hold))
                return setup, hold
        raise PinError("%s: %s has no setup and hold of %s to %s" % (self.path, cell, pin, clock))


def read_io_types(root):
    path = root / "constraints" / "pins.lpf"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise PinError(str(error))
    types = {}
    for line in lines:
        match = IO_TYPE.match(line)
        if match:
            types[match.group(1)] = match.group(2)
    if not types:
        raise PinError("%s: no IOBUF line with an IO_TYPE" % path)
    return types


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
    """Ports, routed arcs and clock arrivals of one seed, in ns, with the database figures of its I/O cells."""

    def __init__(self, arcs, sdf, log_lines, database, io_types):
        self.cells = arcs["cells"]
        self.unit = arcs["delay_unit_ns"]
        self.sdf = sdf
        self.database = database
        self.io_types = io_types
        self.clock_trees = arcs["clock_trees"]
        self.nets = {net["name"]: net for net in arcs["nets"]}
        self.into = {}
        self.out_of = defaultdict(list)
        self.ports = defaultdict(set)
        for net in arcs["nets"]:
            self.out_of[tuple(net["driver"])].append(net["name"])
            self.ports[net["driver"][0]].add(net["driver"][1])
            for user in net["users"]:
                self.into[(user[0], user[1])] = (net["name"], user)
                self.ports[user[0]].add(user[1])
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
        self.port_of_pad = {cell: port for port, cell in self.pads.items()}

    def pad(self, port):
        cell = self.pads.get(port, port + "$tr_io")
        if self.cells.get(cell, {}).get("type") != "TRELLIS_IO":
            raise PinError("port %s: no pad cell in the routed design" % port)
        return cell

    def pio(self, port):
        if port not in self.io_types:
            raise PinError("port %s: no IO_TYPE in the constraints" % port)
        return "PIO:IOTYPE=%s" % self.io_types[port]

    def pad_port(self, cell):
        if cell in self.port_of_pad:
            return self.port_of_pad[cell]
        if cell.endswith("$tr_io"):
            return cell[:-len("$tr_io")]
        raise PinError("pad %s: no port name" % cell)

    def input_mode(self, cell):
        # The database keys the I/O logic by mode, which the routed design shows in the ports it uses
        ports = self.ports[cell]
        if ports & {"RXDATA2", "RXDATA3"}:
            return "IOLOGIC:MODE=IDDRX2F"
        if ports & {"RXDATA0", "RXDATA1"}:
            return "IOLOGIC:MODE=IDDRX1F"
        if "INFF" in ports:
            return "IOLOGIC:MODE=IREG"
        raise PinError("%s: no input register mode in its connected ports" % cell)

    def output_mode(self, cell):
        ports = self.ports[cell]
        if ports & {"TXDATA2", "TXDATA3"}:
            raise PinError("%s: ODDRX2F outputs are not timed here" % cell)
        if "TXDATA1" in ports:
            return "IOLOGIC:MODE=ODDRX1F"
        if "TXDATA0" in ports:
            return "IOLOGIC:MODE=OREG"
        raise PinError("%s: no output register mode in its connected ports" % cell)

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

    def clock(self, cell, port, insertion):
        # Arrival at a clock pin from its pad or PLL, with the routed figure beside it. The routed
        # network is a count of flat pips, so the assumed insertion of the primary or edge clock
        # network stands in for all of it, and the database gives the pad's input buffer.
        routed = fixed(0.0)
        passed = set()
        while True:
            (driver, driver_port), delay = self.arc(cell, port)
            routed = add(routed, delay)
            kind = self.kind(driver)
            if kind in ("TRELLIS_IO", "EHXPLLL"):
                break
            if kind not in PASS_THROUGH:
                raise PinError("clock of %s.%s comes from %s (%s), not a pad or PLL" % (cell, port, driver, kind))
            passed.add(kind)
            cell, port = driver, PASS_THROUGH[kind][0]

        network = "edge" if passed & set(EDGE_CLOCK) else "primary" if "DCCA" in passed else None
        if network is None:
            raise PinError("clock from %s.%s passes no DCC or edge clock buffer" % (driver, driver_port))
        if network not in insertion:
            raise PinError("clock from %s.%s: no %s clock insertion given" % (driver, driver_port, network))
        arrival = fixed(insertion[network])
        if kind == "TRELLIS_IO":
            arrival = add(arrival, self.database.delay(self.pio(self.pad_port(driver)), "PAD", "PADDI"))
        return arrival, (driver, driver_port), routed

    def input(self, port):
        # Pad to the register that takes it: the I/O logic (PADDI, then its DI) or a fabric flop
        pad = self.pad(port)
        buffer = self.database.delay(self.pio(port), "PAD", "PADDI")
        sinks = self.users(pad, "O")
        if len(sinks) != 1:
            raise PinError("port %s: pad drives %d cells, expected one register" % (port, len(sinks)))
        cell, cell_port = sinks[0]
        _, delay = self.arc(cell, cell_port)
        if cell_port == "PADDI" and self.kind(cell) in IO_REGISTERS:
            _, inner = self.arc(cell, "DI")
            clock = "ECLK" if self.input_mode(cell).endswith("IDDRX2F") else "CLK"
            return cell, clock, add(buffer, delay, inner)
        if self.kind(cell) == "TRELLIS_FF":
            return cell, cell_port, add(buffer, delay)
        raise PinError("port %s: pad feeds %s.%s, not a register" % (port, cell, cell_port))

    def window(self, cell):
        # Setup and hold of an input register of the I/O logic
        mode = self.input_mode(cell)
        return self.database.window(mode, "DI", "ECLK" if mode.endswith("IDDRX2F") else "CLK")

    def output(self, port):
        # Register that drives a pad and its path to the pad, clock to out and output buffer included
        pad = self.pad(port)
        buffer = self.database.delay(self.pio(port), "PADDO", "PAD")
        pad_port = "IOLDO" if (pad, "IOLDO") in self.into else "I"
        (cell, cell_port), delay = self.arc(pad, pad_port)
        if self.kind(cell) in IO_REGISTERS:
            clock_to_out = self.database.delay(self.output_mode(cell), "CLK", "IOLDO")
            return cell, add(clock_to_out, delay, buffer)
        if self.kind(cell) == "TRELLIS_FF" and cell_port == "Q":
            clock_to_out = self.cell_delay(cell, "CLK", "Q")
            if clock_to_out is None:
                raise PinError("port %s: flop %s has no clock to out in the SDF" % (port, cell))
            return cell, add(clock_to_out, delay, buffer)
        raise PinError("port %s: driven by %s (%s), not a register" % (port, cell, self.kind(cell)))

    def launch(self, port, insertion, origin=None):
        # Clock arrival plus path to the pad for an output pin
        register, path = self.output(port)
        arrival, source, _ = self.clock(register, "CLK", insertion)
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


def ends(figure):
    # Both ends of the assumed clock insertion, for the primary and the edge clock networks alike
    primary = figure.range("device", "primary_clock")
    edge = figure.range("lvds", "edge_clock")
    return [("low", {"primary": primary[0], "edge": edge[0]}), ("high", {"primary": primary[1], "edge": edge[1]})]


def worst_of(entries):
    # Smallest margin of (margin, where) pairs
    return min(entries, key=lambda entry: entry[0])


def lvds(routed, figure, settings, report):
    tap = figure("device", "tap")
    edge = figure.range("lvds", "edge_clock")
    static = figure("lvds", "front_end_static_skew") + figure("lvds", "board_static_skew")
    reach = MAX_TAPS * tap
    dynamic = (figure("lvds", "front_end_jitter") + figure("lvds", "front_end_clock_jitter")
               + figure("lvds", "front_end_skew_drift") + figure("lvds", "board_skew_drift")
               + figure("lvds", "edge_clock_jitter") + tap + figure("lvds", "tap_drift"))
    steps = max(1, int(round((edge[1] - edge[0]) / SCAN_STEP)))
    scan = [edge[0] + index * (edge[1] - edge[0]) / steps for index in range(steps + 1)]

    def room(need):
        # Margin to both DELAYF ends in the best UI, and that UI
        return max((min(need[0] + shift * UI, reach - need[1] - shift * UI), shift) for shift in range(-1, 3))

    report.line("LVDS receive, UI %.3f ns, DELAYF reach %.3f ns (%d taps), edge clock insertion %s to %s ns (ASSUMED)"
                % (UI, reach, MAX_TAPS, ns(edge[0]), ns(edge[1])))
    rows = []
    centres = []
    for direction in range(4):
        clock_pad = routed.pad("rx_clock_p[%d]" % direction)
        low = high = None
        spread = 0.0
        window = 0.0
        routed_clocks = []
        data_paths = []
        for lane in range(8):
            register, clock_port, data = routed.input("rx_data_p[%d]" % (8 * direction + lane))
            if clock_port != "ECLK":
                raise PinError("lane %d of direction %d: %s is not an IDDRX2F" % (lane, direction, register))
            clock, source, routed_clock = routed.clock(register, clock_port, {"edge": 0.0})
            if source[0] != clock_pad:
                raise PinError("lane %d of direction %d: edge clock from %s, not its clock pad" %
                               (lane, direction, source[0]))
            window = max(window, sum(routed.window(register)))
            routed_clocks.append(routed_clock)
            data_paths.append(data)
            skew = (clock[0] - data[1], clock[1] - data[0])
            low = skew[0] - static if low is None else min(low, skew[0] - static)
            high = skew[1] + static if high is None else max(high, skew[1] + static)
            spread = max(spread, (clock[1] - clock[0]) + (data[1] - data[0]))

        # The needed delay moves one for one with the edge clock insertion. Every lane of a direction
        # must centre in the same UI, or its bits slip against the others.
        needs = [(low + insertion, high + insertion) for insertion in edge]
        rooms = [room(need) for need in needs]
        worst = min((room((low + insertion, high + insertion))[0], insertion) for insertion in scan)
        middle = sum(edge) / 2
        centre = (low + high) / 2 + middle + room((low + middle, high + middle))[1] * UI
        centres.append(centre)
        left = UI - dynamic - window - spread
        rows.append([direction, ns_span((min(c[0] for c in routed_clocks), max(c[1] for c in routed_clocks))),
                     ns_span((min(d[0] for d in data_paths), max(d[1] for d in data_paths))),
                     "%s to %s" % (ns(needs[0][0]), ns(needs[0][1])), rooms[0][1], ns(rooms[0][0]),
                     "%s to %s" % (ns(needs[1][0]), ns(needs[1][1])), rooms[1][1], ns(rooms[1][0]),
                     "%s at %s" % (ns(worst[0]), ns(worst[1])), ns(left), round(centre / tap)])
        report.margin("LVDS", "direction %d DELAYF reach" % direction, worst[0], "edge clock %s ns" % ns(worst[1]))
        report.margin("LVDS", "direction %d dynamic, each side" % direction, left / 2, "after calibration")
    report.table(["dir", "routed clock ns", "data ns", "needed, low end", "UI", "margin", "needed, high end", "UI",
                  "margin", "worst in range", "dynamic margin", "centre taps"], rows)
    taps = round(sum(centres) / len(centres) / tap)
    report.line("  IDDRX2F setup and hold window %s ns. DELAYF reload in the RTL %d taps, centre of the needed delay "
                "at mid-range %d taps" % (ns(window), settings["lvds_taps"], taps))
    report.line()
    return {"lvds_taps": taps}


def end_rows(check, values):
    # One table row from (end, margin, where) per end, naming the pin of the worse
    worst = min(values, key=lambda value: value[1])
    if max(value[1] for value in values) - worst[1] < 5e-4:
        worst = ("either", worst[1], worst[2])
    return [check] + [ns(value[1]) for value in values] + [worst[2]], worst


def sram_read(figure, case, latency, taps):
    period = SRAM_PERIOD
    uncertain = figure("sram", "output_skew") + figure("sram", "flight_spread")
    delay = figure("sram", "flight") + taps * figure("device", "tap")
    setup = hold = None
    for chip, pins in enumerate(case["chips"]):
        edge = case["clocks"][chip]
        for port, path, capture, window in pins:
            start = add(edge, fixed(2 * period + figure("sram", "clock_to_output") + delay), path)
            end = add(edge, fixed(3 * period + figure("sram", "output_hold") + delay), path)
            here_setup = latency * period + capture[0] - (start[1] + uncertain) - window[0]
            here_hold = end[0] - uncertain - (latency * period + capture[1]) - window[1]
            setup = min(setup or (here_setup, port), (here_setup, port))
            hold = min(hold or (here_hold, port), (here_hold, port))
    return setup, hold


def sram(routed, figure, settings, report):
    period = SRAM_PERIOD
    flight = figure("sram", "flight")
    uncertain = figure("sram", "output_skew") + figure("sram", "flight_spread")
    shared = ["sram_address[%d]" % bit for bit in range(21)] + ["sram_ce_n", "sram_we_n", "sram_adv_ld",
                                                                 "sram_oe_n", "sram_zz"]
    data = [["sram_dq[%d]" % bit for bit in range(36 * chip, 36 * chip + 36)] for chip in range(2)]

    cases = []
    for end, insertion in ends(figure):
        # Forwarded clocks, rising at the chips half a period after the launching edge
        clocks = []
        origin = None
        for chip in range(2):
            launch, origin = routed.launch("sram_clock[%d]" % chip, insertion, origin)
            clocks.append(add(launch, fixed(period / 2 + flight)))

        setup = hold = None
        for chip in range(2):
            for port in shared + data[chip]:
                launch, _ = routed.launch(port, insertion, origin)
                arrive = add(launch, fixed(flight))
                here_setup = clocks[chip][0] - (arrive[1] + uncertain) - figure("sram", "setup")
                here_hold = arrive[0] - uncertain + period - clocks[chip][1] - figure("sram", "hold")
                setup = min(setup or (here_setup, port, chip), (here_setup, port, chip))
                hold = min(hold or (here_hold, port, chip), (here_hold, port, chip))

        # Read data into the DQ input registers, which share the I/O cell and its clock with the write data
        chips = []
        for chip in range(2):
            pins = []
            for port in data[chip]:
                register, clock_port, path = routed.input(port)
                capture, source, _ = routed.clock(register, clock_port, insertion)
                if source != origin:
                    raise PinError("port %s: input register clocked from %s, expected %s" % (port, source, origin))
                pins.append((port, path, capture, routed.window(register)))
            chips.append(pins)
        cases.append({"end": end, "clocks": clocks, "chips": chips, "setup": setup, "hold": hold, "origin": origin})

    def read(latency, taps):
        results = [sram_read(figure, case, latency, taps) for case in cases]
        return ([(case["end"], result[0][0], result[0][1]) for case, result in zip(cases, results)],
                [(case["end"], result[1][0], result[1][1]) for case, result in zip(cases, results)])

    best = None
    for latency in LATENCIES:
        for taps in range(MAX_TAPS + 1):
            setups, holds = read(latency, taps)
            score = min(value[1] for value in setups + holds)
            if best is None or score > best[0] + 1e-9:
                best = (score, latency, taps)

    report.line("SRAM at %.3f ns, forwarded clocks launched from %s.%s, primary clock insertion at each end (ASSUMED)"
                % (period, cases[0]["origin"][0], cases[0]["origin"][1]))
    rows = []
    worst = {}
    for name, key in (("write and address setup", "setup"), ("write and address hold", "hold")):
        row, worst[name] = end_rows(name, [(case["end"], case[key][0], "%s at chip %d" % case[key][1:])
                                           for case in cases])
        rows.append(row)
    current = read(settings["sram_latency"], settings["sram_taps"])
    for name, values in (("read setup", current[0]), ("read hold", current[1])):
        row, worst[name] = end_rows("%s, latency %d, DELAYG %d" % (name, settings["sram_latency"],
                                                                    settings["sram_taps"]), values)
        rows.append(row)
    proposed = read(best[1], best[2])
    for name, values in (("read setup", proposed[0]), ("read hold", proposed[1])):
        rows.append(end_rows("%s, best: latency %d, DELAYG %d" % (name, best[1], best[2]), values)[0])
    report.table(["check", "low end", "high end", "worst pin"], rows)
    report.line()
    for name, (end, value, where) in worst.items():
        report.margin("SRAM", name, value, "%s, %s end" % (where.split(" at ")[0], end))
    return {"sram_latency": best[1], "sram_taps": best[2]}


def rgmii(routed, figure, settings, report):
    tap = figure("device", "tap")
    primary = figure.range("device", "primary_clock")
    clock_pad = routed.pad("rgmii_rxc")
    valid = figure("rgmii", "valid") - figure("rgmii", "board_skew")
    step = settings["rgmii_step"]
    if not 0 < step <= MAX_TAPS:
        raise PinError("RGMII search step of %d taps" % step)
    top = MAX_TAPS // step * step
    reach = top * tap
    loss = step * tap + figure("rgmii", "tap_drift") + figure("rgmii", "clock_drift")

    # Receive: the data reach the IDDRX1F straight from the pad, RXC through the primary network
    pins = []
    routed_clocks = []
    for port in ["rgmii_rxd[%d]" % bit for bit in range(4)] + ["rgmii_rx_ctl"]:
        register, clock_port, data = routed.input(port)
        clock, source, routed_clock = routed.clock(register, clock_port, {"primary": 0.0})
        if source[0] != clock_pad:
            raise PinError("port %s: input register clocked from %s, not rgmii_rxc" % (port, source[0]))
        routed_clocks.append(routed_clock)
        pins.append((port, clock, data, routed.window(register)))

    def margins(taps):
        # (end, margin, pin) of the worst setup and the worst hold at each end of the RXC insertion
        setups = []
        holds = []
        for end, insertion in ends(figure):
            shift = insertion["primary"]
            setup = worst_of([(valid + clock[0] + shift - (data[1] + taps * tap) - window[0], port)
                              for port, clock, data, window in pins])
            hold = worst_of([(valid + data[0] + taps * tap - clock[1] - shift - window[1], port)
                             for port, clock, data, window in pins])
            setups.append((end, setup[0], setup[1]))
            holds.append((end, hold[0], hold[1]))
        return setups, holds

    def needed(insertion):
        # Data delay range in which every pin meets setup and hold, at one RXC insertion
        low = max(clock[1] + insertion + window[1] - valid - data[0] for _, clock, data, window in pins)
        high = min(valid + clock[0] + insertion - data[1] - window[0] for _, clock, data, window in pins)
        return low, high

    def score(taps):
        setups, holds = margins(taps)
        return round(min(value[1] for value in setups + holds), 9)

    best = max(range(MAX_TAPS + 1), key=lambda taps: (score(taps), -taps))
    reload = margins(settings["rgmii_taps"])

    # The search settles in the centre of the good probes, which lies within half a step of the
    # centre of the part of the needed range that the probes reach. Tap and clock drift after it
    # come off the window as well.
    steps = max(1, int(round((primary[1] - primary[0]) / SCAN_STEP)))
    reach_worst = window_worst = None
    for index in range(steps + 1):
        insertion = primary[0] + index * (primary[1] - primary[0]) / steps
        low, high = needed(insertion)
        centre = (low + high) / 2
        here = (min(centre, reach - centre), insertion)
        reach_worst = min(reach_worst or here, here)
        here = ((min(high, reach) - max(low, 0.0) - loss) / 2, insertion)
        window_worst = min(window_worst or here, here)
    rows_needed = []
    for end, insertion in zip(("low", "high"), primary):
        low, high = needed(insertion)
        rows_needed.append([end, ns(insertion), "%s to %s" % (ns(low), ns(high)), ns(high - low),
                            round((low + high) / 2 / tap), ns((min(high, reach) - max(low, 0.0) - loss) / 2)])

    # Transmit: TXC leaves through an ODDRX1F beside the data, so the PHY sees the skew between the two
    transmit = None
    for end, insertion in ends(figure):
        txc, origin = routed.launch("rgmii_txc", insertion)
        for port in ["rgmii_txd[%d]" % bit for bit in range(4)] + ["rgmii_tx_ctl"]:
            launch, _ = routed.launch(port, insertion, origin)
            apart = max(abs(launch[1] - txc[0]), abs(launch[0] - txc[1]))
            here = (figure("rgmii", "transmit_window") - figure("device", "output_skew")
                    - figure("rgmii", "board_skew") - apart)
            transmit = min(transmit or (here, port, end), (here, port, end))

    report.line("RGMII, RXC path %s ns routed, RXD path %s ns, RXC insertion %s to %s ns (ASSUMED); DELAYF probes every "
                "%d taps from 0 to %d (%s ns)" % (
                    ns_span((min(c[0] for c in routed_clocks), max(c[1] for c in routed_clocks))),
                    ns_span((min(pin[2][0] for pin in pins), max(pin[2][1] for pin in pins))),
                    ns(primary[0]), ns(primary[1]), step, top, ns(reach)))
    report.table(["end", "RXC insertion", "needed delay", "width", "centre taps", "left each side"], rows_needed)
    report.line("  Left each side is half the needed range within the probes, less %s ns for a step of %d taps, the "
                "tap drift and the clock drift (ASSUMED)" % (ns(loss), step))
    rows = []
    for label, (setups, holds) in (("reload %d" % settings["rgmii_taps"], reload),
                                   ("best fixed: %d" % best, margins(best))):
        rows.append(end_rows("receive setup, DELAYF " + label, setups)[0])
        rows.append(end_rows("receive hold, DELAYF " + label, holds)[0])
    rows.append(["transmit, each side of TXC", ns(transmit[0]), ns(transmit[0]), transmit[1]])
    report.table(["check", "low end", "high end", "worst pin"], rows)
    report.line("  The reload value holds only until the search has run, so its margins are not checked")
    report.line()
    report.margin("RGMII", "receive DELAYF reach", reach_worst[0], "RXC insertion %s ns" % ns(reach_worst[1]))
    report.margin("RGMII", "receive window after the search, each side", window_worst[0],
                  "RXC insertion %s ns" % ns(window_worst[1]))
    report.margin("RGMII", "transmit", transmit[0], transmit[1])
    return {"rgmii_taps": best}


def mdio(routed, figure, setups, report):
    period = HOST_PERIOD
    flight = figure("mdio", "flight")
    skew = 2 * figure("device", "output_skew")
    half = MDC_HALF_CYCLES * period
    register, register_port, path = routed.input("phy_mdio")

    margins = defaultdict(list)
    for end, insertion in ends(figure):
        mdc, origin = routed.launch("phy_mdc", insertion)
        data, _ = routed.launch("phy_mdio", insertion, origin)

        # MDIO changes with MDC falling, through I/O registers on one edge, and the PHY samples at the rise
        margins["setup at the PHY"].append(half + mdc[0] - data[1] - skew - figure("mdio", "setup"))
        margins["hold at the PHY"].append(half + data[0] - mdc[1] - skew - figure("mdio", "hold"))

        # Read: MDC rises at the pin one host cycle after the master samples, which is an MDC period later
        sample, source, _ = routed.clock(register, "CLK", insertion)
        if source != origin:
            raise PinError("port phy_mdio: sampled on %s, not the MDC clock %s" % (source, origin))
        rise = add(mdc, fixed(period + flight))
        arrive = add(rise, fixed(figure("mdio", "output_delay") + flight), path)
        margins["read setup"].append(2 * half + sample[0] - arrive[1] - setup_of(setups, register, register_port))
        margins["read hold"].append(rise[0] + flight + path[0] - sample[1] - routed.sdf_hold(register, register_port))

    report.line("MDIO, MDC period %.0f ns, read data sampled by %s" % (2 * half, register))
    names = ["setup at the PHY", "hold at the PHY", "read setup", "read hold"]
    report.table(["check", "low end", "high end"], [[name] + [ns(value) for value in margins[name]] for name in names])
    report.line()
    for name in names:
        report.margin("MDIO", name, min(margins[name]), "")


def spi(routed, figure, setups, report):
    period = OSC_PERIOD
    flight = figure("spi", "flight")
    skew = 2 * figure("device", "output_skew")
    register, register_port, path = routed.input("fe_spi_miso")

    margins = defaultdict(list)
    for end, insertion in ends(figure):
        sck, origin = routed.launch("fe_spi_sck", insertion)
        sck = add(sck, fixed(flight))

        # MOSI and the selects change with SCK falling and SCK rises two osc cycles later
        setup = hold = None
        for port in ["fe_spi_mosi"] + ["fe_spi_cs_n[%d]" % index for index in range(4)]:
            launch, _ = routed.launch(port, insertion, origin)
            arrive = add(launch, fixed(flight))
            here_setup = 2 * period + sck[0] - arrive[1] - skew - figure("spi", "setup")
            here_hold = 2 * period + arrive[0] - sck[1] - skew - figure("spi", "hold")
            setup = min(setup or (here_setup, port), (here_setup, port))
            hold = min(hold or (here_hold, port), (here_hold, port))
        margins["MOSI and select setup"].append(setup)
        margins["MOSI and select hold"].append(hold)

        # MISO is sampled on the edge that takes SCK low again, a whole SCK period after the fall it follows
        sample, source, _ = routed.clock(register, "CLK", insertion)
        if source != origin:
            raise PinError("port fe_spi_miso: sampled on %s, not the SCK clock %s" % (source, origin))
        arrive = add(sck, fixed(figure("spi", "output_delay") + flight), path)
        margins["MISO setup"].append((SCK_CYCLES * period + sample[0] - arrive[1]
                                      - setup_of(setups, register, register_port), "fe_spi_miso"))
        margins["MISO hold"].append((sck[0] + flight + path[0] - sample[1] - routed.sdf_hold(register, register_port),
                                     "fe_spi_miso"))

    report.line("Front-end SPI, SCK period %.0f ns, MISO sampled by %s" % (SCK_CYCLES * period, register))
    names = ["MOSI and select setup", "MOSI and select hold", "MISO setup", "MISO hold"]
    rows = []
    for name in names:
        rows.append([name] + [ns(value[0]) for value in margins[name]] + [worst_of(margins[name])[1]])
    report.table(["check", "low end", "high end", "worst pin"], rows)
    report.line()
    for name in names:
        value, where = worst_of(margins[name])
        report.margin("SPI", name, value, where)


def io_model_note(routed, report):
    # The I/O registers carry nextpnr's fixed figures, which the database replaces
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


def run(seed, budget_path, root, database_path, out):
    seed = Path(seed)
    arcs_path = seed / "hold_arcs.json"
    sdf_path = seed / "monitor_top.sdf"
    log_path = seed / "pnr.log"
    for path in (arcs_path, sdf_path, log_path):
        if not path.is_file():
            raise PinError("%s: missing" % path)
    figure = Figures(read_budget(budget_path))
    database = Database(database_path or installed_database())
    settings = read_settings(root)
    io_types = read_io_types(root)
    try:
        arcs = hold_check.read_arcs(str(arcs_path))
        with open(sdf_path) as handle:
            sdf = hold_check.parse_sdf(handle)
    except hold_check.HoldError as error:
        raise PinError(str(error))
    with open(log_path) as handle:
        routed = Routed(arcs, sdf, handle, database, io_types)

    samplers = [routed.input("phy_mdio")[0], routed.input("fe_spi_miso")[0]]
    with open(sdf_path) as handle:
        setups = read_setups(handle, samplers)
    for name in samplers:
        if name not in setups:
            raise PinError("SDF: no setup check of %s" % name)

    report = Report(out)
    report.line("Pin timing of %s (ns), settings from the RTL: DELAYF reload %d, SRAM DELAYG %d, read latency %d, "
                "RGMII DELAYF reload %d and search step %d" % (seed, settings["lvds_taps"], settings["sram_taps"],
                                                               settings["sram_latency"], settings["rgmii_taps"],
                                                               settings["rgmii_step"]))
    io_model_note(routed, report)
    primary = figure.range("device", "primary_clock")
    edge = figure.range("lvds", "edge_clock")
    report.line("Clock insertion from the pad's input buffer or the PLL (ASSUMED, both ends timed): primary network "
                "%s to %s ns, edge clock %s to %s ns" % (ns(primary[0]), ns(primary[1]), ns(edge[0]), ns(edge[1])))
    report.line()
    proposal = {}
    proposal.update(lvds(routed, figure, settings, report))
    proposal.update(sram(routed, figure, settings, report))
    proposal.update(rgmii(routed, figure, settings, report))
    mdio(routed, figure, setups, report)
    spi(routed, figure, setups, report)

    report.line("Figures of the Trellis timing database, speed grade %d (%s), SIOLOGIC taking the IOLOGIC ones:"
                % (SPEED_GRADE, database.path))
    report.table(["cell and path", "ns"], [[name, value] for name, value in sorted(database.used.items())])
    report.line()
    report.line("Worst margin per check:")
    report.table(["interface", "check", "margin ns", "at"],
                 [[interface, check, ns(value), where] for interface, check, value, where in report.margins])
    report.line("proposed settings: DELAYF reload %(lvds_taps)d, SRAM DELAYG %(sram_taps)d with read latency "
                "%(sram_latency)d, RGMII DELAYF reload %(rgmii_taps)d" % proposal)
    return [entry for entry in report.margins if entry[2] < 0]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("seed", help="routed seed folder with hold_arcs.json, monitor_top.sdf and pnr.log")
    parser.add_argument("--budget", default=str(ROOT / "constraints" / "interface_budget.toml"),
                        help="assumed figures")
    parser.add_argument("--root", default=str(ROOT),
                        help="checkout whose RTL and constraints give the delay, latency and I/O type settings")
    parser.add_argument("--database", help="cells.json of the Trellis timing database (default: the installed one, "
                                           "speed grade %d)" % SPEED_GRADE)
    args = parser.parse_args(argv)
    try:
        negative = run(args.seed, args.budget, Path(args.root), args.database, sys.stdout)
    except PinError as error:
        sys.stdout.flush()
        sys.stderr.write("pin_timing: %s\n" % error)
        return 2
    sys.stdout.flush()
    if negative:
        for interface, check, value, where in negative:
            sys.stderr.write("pin_timing: negative margin %.3f ns, %s %s %s\n" % (value, interface, check, where))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
