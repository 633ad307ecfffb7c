"""Pin timing on a small hand-made routed design with every monitor port, and the inputs it must refuse."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "pin_timing.py"

BUDGET = {
    "device": {"tap": 0.025, "output_skew": 0.2, "primary_clock": (0.6, 2.8)},
    "lvds": {"front_end_jitter": 0.25, "front_end_clock_jitter": 0.1, "front_end_skew_drift": 0.1,
             "board_skew_drift": 0.05, "edge_clock_jitter": 0.07, "tap_drift": 0.1, "front_end_static_skew": 0.2,
             "board_static_skew": 0.05, "edge_clock": (0.5, 2.25)},
    "sram": {"output_skew": 0.3, "flight": 1.0, "flight_spread": 0.1, "clock_to_output": 2.6, "output_hold": 1.0,
             "setup": 1.2, "hold": 0.3},
    "rgmii": {"valid": 1.0, "board_skew": 0.1, "transmit_window": 0.5, "tap_drift": 0.1, "clock_drift": 0.3},
    "mdio": {"output_delay": 300.0, "setup": 10.0, "hold": 10.0, "flight": 1.0},
    "spi": {"output_delay": 30.0, "setup": 5.0, "hold": 5.0, "flight": 1.0},
}

# Speed grade 8 figures of the Trellis timing database, typed in for the cells that the monitor's pins use
DATABASE = {
    "PIO:IOTYPE=LVCMOS25": [
        {"type": "IOPath", "from_pin": "PAD", "to_pin": "PADDI", "rising": [826, 851, 876], "falling": [826, 851, 876]},
        {"type": "IOPath", "from_pin": "PADDO", "to_pin": "PAD", "rising": [1736, 1751, 1766],
         "falling": [1736, 1751, 1766]}],
    "PIO:IOTYPE=LVDS": [
        {"type": "IOPath", "from_pin": "PAD", "to_pin": "PADDI", "rising": [437, 437, 437], "falling": [437, 437, 437]}],
    "IOLOGIC:MODE=IDDRX1F": [
        {"type": "SetupHold", "clock": ["posedge", "CLK"], "pin": "DI", "setup": [305, 305, 305], "hold": [197, 197, 197]}],
    "IOLOGIC:MODE=IDDRX2F": [
        {"type": "SetupHold", "clock": ["posedge", "ECLK"], "pin": "DI", "setup": [284, 284, 284], "hold": [98, 98, 98]}],
    "IOLOGIC:MODE=IREG": [
        {"type": "SetupHold", "clock": ["posedge", "CLK"], "pin": "DI", "setup": [317, 317, 317], "hold": [258, 258, 258]}],
    "IOLOGIC:MODE=ODDRX1F": [
        {"type": "IOPath", "from_pin": "CLK", "to_pin": "IOLDO", "rising": [739, 741, 743], "falling": [739, 741, 743]}],
    "IOLOGIC:MODE=OREG": [
        {"type": "IOPath", "from_pin": "CLK", "to_pin": "IOLDO", "rising": [1018, 1018, 1018],
         "falling": [1018, 1018, 1018]}],
}


def budget_text(budget, drop=None):
    lines = []
    for section, entries in budget.items():
        lines.append("[%s]" % section)
        for name, value in entries.items():
            note = "" if name == drop else ', assumed = "test figure"'
            if isinstance(value, tuple):
                lines.append("%s = { low = %s, high = %s%s }" % (name, value[0], value[1], note))
            else:
                lines.append("%s = { ns = %s%s }" % (name, value, note))
    return "\n".join(lines) + "\n"


class Design:
    """Cells, nets and SDF of a routed design whose I/O paths carry nextpnr's flat 50 ps per pip."""

    def __init__(self):
        self.cells = {}
        self.nets = {}
        self.trees = {}
        self.sdf = []
        self.log = []

    def cell(self, name, kind, sdf=""):
        self.cells[name] = {"type": kind}
        if sdf is not None:
            self.sdf.append('  (CELL\n    (CELLTYPE "%s")\n    (INSTANCE %s)\n%s    )\n'
                            % (kind, name.replace("$", "\\$").replace("[", "\\[").replace("]", "\\]"), sdf))

    def connect(self, driver, sink, delay, wire="w", stop=None):
        name = "%s.%s" % driver
        net = self.nets.setdefault(name, {"name": name, "driver": list(driver), "source": "src", "users": []})
        net["users"].append([sink[0], sink[1], delay, delay, wire, stop])
        return net

    def pad(self, port, cell=None):
        cell = cell or port + "$tr_io"
        if cell != port + "$tr_io":
            self.log.append("Info: %s feeds TRELLIS_IO %s, removing $nextpnr_iobuf %s." % (port, cell, port))
        self.log.append("Info: pin '%s' constrained to Bel 'X0/Y0/PIOA'." % cell)
        self.cell(cell, "TRELLIS_IO")
        return cell

    def io_input(self, port, clock=None, kind="IOLOGIC", outputs=("RXDATA0", "RXDATA1")):
        pad = self.pad(port)
        register = pad + "$IOL"
        self.cell(register, kind, IO_SDF)
        self.connect((pad, "O"), (register, "PADDI"), 50)
        self.connect((register, "INDD"), (register, "DI"), 100)
        for output in outputs:
            self.connect((register, output), (register + "_sample", "M"), 200)
        if clock:
            self.connect(clock, (register, "CLK"), 300)
        return register

    def io_output(self, port, clock, pad=None, ddr=False):
        pad = self.pad(port, pad)
        register = pad + "$IOL"
        if register not in self.cells:
            self.cell(register, "SIOLOGIC", IO_SDF)
            self.connect(clock, (register, "CLK"), 300)
        for data in ("TXDATA0", "TXDATA1") if ddr else ("TXDATA0",):
            self.connect((register + "_data", "Q"), (register, data), 200)
        self.connect((register, "IOLDO"), (pad, "IOLDO"), 100)
        return register

    def flop(self, name, clock):
        self.cell(name, "TRELLIS_FF", FLOP_SDF)
        self.connect(clock, (name, "CLK"), 130)

    def buffer(self, name, driver, delay):
        self.cell(name, "DCCA", DCCA_SDF)
        self.connect(driver, (name, "CLKI"), delay)
        return (name, "CLKO")

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        arcs = {"format": "hold-arcs 1", "delay_unit_ns": 0.001, "cells": self.cells,
                "nets": list(self.nets.values()), "clock_trees": self.trees}
        (folder / "hold_arcs.json").write_text(json.dumps(arcs))
        (folder / "monitor_top.sdf").write_text('(DELAYFILE\n  (SDFVERSION "3.0")\n  (TIMESCALE 1ps)\n'
                                                + "".join(self.sdf) + ")\n")
        (folder / "pnr.log").write_text("\n".join(self.log) + "\n")


IO_SDF = """    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (100:100:100) (0:0:0))
    )
"""
FLOP_SDF = """    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
"""
DCCA_SDF = """    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
"""


def monitor(skip=None):
    design = Design()
    design.cell("pll", "EHXPLLL")
    sram_clock = design.buffer("gbuf_sram", ("pll", "CLKOP"), 150)
    host_clock = design.buffer("gbuf_host", ("pll", "CLKOS2"), 150)

    # Receive directions on edge clocks, traced through bank edge clock wires as routed
    for direction in range(4):
        clock_pad = design.pad("rx_clock_p[%d]" % direction)
        design.cell("eclk_gate%d" % direction, "ECLKSYNCB")
        design.cell("eclk_buffer%d" % direction, "TRELLIS_ECLKBUF")
        design.connect((clock_pad, "O"), ("eclk_gate%d" % direction, "ECLKI"), 250)
        design.connect(("eclk_gate%d" % direction, "ECLKO"), ("eclk_buffer%d" % direction, "ECLKI"), 100)
        tree = {}
        for lane in range(8):
            port = "rx_data_p[%d]" % (8 * direction + lane)
            if port == skip:
                continue
            register = design.io_input(port, outputs=("RXDATA0", "RXDATA1", "RXDATA2", "RXDATA3"))
            row = 10 * direction + lane
            sink = "X0/Y%d/ECLKA_IOLOGIC" % row
            tree[sink] = ["X0/Y%d/ECLKA" % row, 50, 50]
            tree["X0/Y%d/ECLKA" % row] = ["X0/Y%d/BNK_ECLK0" % row, 50, 50]
            net = design.connect(("eclk_buffer%d" % direction, "ECLKO"), (register, "ECLK"), 100, sink,
                                 "X0/Y%d/BNK_ECLK0" % row)
            net["source"] = "X0/Y0/G_BANK7ECLK0"
        design.trees["eclk_buffer%d.ECLKO" % direction] = tree

    # SRAM, every pin in an I/O register on the sram clock
    for chip in range(2):
        design.io_output("sram_clock[%d]" % chip, sram_clock, ddr=True)
    for port in (["sram_address[%d]" % bit for bit in range(21)]
                 + ["sram_ce_n", "sram_we_n", "sram_adv_ld", "sram_oe_n", "sram_zz"]):
        design.io_output(port, sram_clock)
    for bit in range(72):
        register = design.io_input("sram_dq[%d]" % bit, sram_clock, outputs=("INFF",))
        design.connect((register + "_data", "Q"), (register, "TXDATA0"), 200)
        design.connect((register, "IOLDO"), ("sram_dq[%d]$tr_io" % bit, "IOLDO"), 100)

    # RGMII
    rxc = design.buffer("gbuf_rxc", (design.pad("rgmii_rxc"), "O"), 250)
    for port in ["rgmii_rxd[%d]" % bit for bit in range(4)] + ["rgmii_rx_ctl"]:
        if port != skip:
            design.io_input(port, rxc, "SIOLOGIC")
    for port in ["rgmii_txc", "rgmii_tx_ctl"] + ["rgmii_txd[%d]" % bit for bit in range(4)]:
        design.io_output(port, host_clock, ddr=True)

    # MDIO: MDC and MDIO out through I/O registers, MDIO in straight to a fabric flop
    design.io_output("phy_mdc", host_clock)
    design.io_output("phy_mdio", host_clock, "u_mdio_pad")
    design.flop("mdio_sample", host_clock)
    design.connect(("u_mdio_pad", "O"), ("mdio_sample", "M"), 4000)

    # Front-end SPI from fabric flops on the osc clock
    osc = design.buffer("osc_buffer", (design.pad("osc_in"), "O"), 3000)
    for port in ["fe_spi_sck", "fe_spi_mosi"] + ["fe_spi_cs_n[%d]" % index for index in range(4)]:
        design.flop(port + "_reg", osc)
        design.connect((port + "_reg", "Q"), (design.pad(port), "I"), 3000)
    design.flop("miso_sample", osc)
    design.connect((design.pad("fe_spi_miso"), "O"), ("miso_sample", "M"), 3000)
    return design


def checkout(folder, rgmii_taps=60, rgmii_step=8, sram_taps=0, latency=4, lvds_taps=0, untyped=None):
    files = {"rtl/rx/rx_frontend.sv": "  parameter int DELAY_TAPS = %d\n" % lvds_taps,
             "rtl/sram/sram_controller.sv": "  parameter int SRAM_READ_LATENCY = %d,\n  parameter int SRAM_DQ_DELAY = %d\n"
             % (latency, sram_taps),
             "rtl/host/host_network.sv": "  localparam int RX_DELAY_TAPS = %d;\n" % rgmii_taps,
             "rtl/host/rgmii_delay_search.sv": "  parameter int STEP = %d,\n" % rgmii_step,
             "constraints/pins.lpf": io_types(untyped)}
    for name, text in files.items():
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        (folder / name).write_text(text)
    return folder


def io_types(untyped=None):
    ports = (["rx_clock_p[%d]" % direction for direction in range(4)] + ["rx_data_p[%d]" % lane for lane in range(32)])
    lines = ['IOBUF PORT "%s" IO_TYPE=LVDS DIFFRESISTOR=100;' % port for port in ports]
    ports = (["sram_clock[0]", "sram_clock[1]", "sram_ce_n", "sram_we_n", "sram_adv_ld", "sram_oe_n", "sram_zz"]
             + ["sram_address[%d]" % bit for bit in range(21)] + ["sram_dq[%d]" % bit for bit in range(72)]
             + ["rgmii_rxc", "rgmii_rx_ctl", "rgmii_txc", "rgmii_tx_ctl"] + ["rgmii_rxd[%d]" % bit for bit in range(4)]
             + ["rgmii_txd[%d]" % bit for bit in range(4)] + ["phy_mdc", "phy_mdio", "osc_in", "fe_spi_sck",
                                                              "fe_spi_mosi", "fe_spi_miso"]
             + ["fe_spi_cs_n[%d]" % index for index in range(4)])
    lines += ['IOBUF PORT "%s" IO_TYPE=LVCMOS25 SLEWRATE=FAST;' % port for port in ports]
    return "\n".join(line for line in lines if '"%s"' % untyped not in line) + "\n"


def run(tmp_path, design=None, budget=None, database=None, **settings):
    seed = tmp_path / "seed1"
    (design or monitor()).write(seed)
    budget_path = tmp_path / "budget.toml"
    budget_path.write_text(budget or budget_text(BUDGET))
    database_path = database if isinstance(database, Path) else tmp_path / "cells.json"
    if database_path != database:
        database_path.write_text(json.dumps(DATABASE if database is None else database))
    root = checkout(tmp_path / "checkout", **settings)
    return subprocess.run([sys.executable, str(TOOL), str(seed), "--budget", str(budget_path), "--root", str(root),
                           "--database", str(database_path)], capture_output=True, text=True)


def margin(stdout, interface, check):
    for line in stdout.splitlines():
        fields = line.split()
        if fields[:1] == [interface] and " ".join(fields[1:]).startswith(check + " "):
            return float(line[len("  %s" % interface):].split(check, 1)[1].split()[0])
    raise AssertionError("no %s %s in\n%s" % (interface, check, stdout))


def row(stdout, check):
    for line in stdout.splitlines():
        if line.strip().startswith(check + "  "):
            return line.strip()[len(check):].split()
    raise AssertionError("no row %s in\n%s" % (check, stdout))


def narrow():
    budget = {section: dict(entries) for section, entries in BUDGET.items()}
    budget["device"]["primary_clock"] = (1.0, 2.0)
    return budget_text(budget)


def test_margins_from_routed_paths(tmp_path):
    result = run(tmp_path, budget=narrow())
    assert result.returncode == 0, result.stderr

    # RGMII, RXC buffer 0.826-0.876 plus 1.0 to 2.0 ns, RXD buffer plus 0.15 ns: every pin meets setup
    # and hold for a data delay from e - 0.803 to e + 0.395. At e = 1.0 that is 0.197 to 1.395 ns, whose
    # centre 0.796 ns lies 0.796 ns inside the reach, and half of 1.198 less 0.2 + 0.1 + 0.3 leaves 0.299.
    assert margin(result.stdout, "RGMII", "receive DELAYF reach") == 0.796
    assert margin(result.stdout, "RGMII", "receive window after the search, each side") == 0.299
    assert row(result.stdout, "receive setup, DELAYF best fixed: 52")[:2] == ["0.095", "1.095"]
    assert row(result.stdout, "low")[:4] == ["1.000", "0.197", "to", "1.395"]

    # SRAM read: the chip clock edge at e + 2.609 + 3.333 + 1.0, data 2T + 2.6 + 1.0 + 1.026 later,
    # captured at 4T + e behind a 0.317 ns setup, whatever the insertion e
    assert margin(result.stdout, "SRAM", "read setup") == 1.048
    assert row(result.stdout, "read setup, latency 4, DELAYG 0")[:2] == ["1.048", "1.048"]
    assert margin(result.stdout, "SRAM", "write and address setup") == 1.424

    # LVDS: need 0.1 below to 0.4 above the edge clock insertion, worst where UI 0 and UI 1 cross
    assert margin(result.stdout, "LVDS", "direction 2 DELAYF reach") == 0.271
    assert "edge clock 0.671 ns" in result.stdout
    assert margin(result.stdout, "LVDS", "direction 2 dynamic, each side") == 0.528
    assert margin(result.stdout, "MDIO", "setup at the PHY") == 245.57
    assert "proposed settings: DELAYF reload 49, SRAM DELAYG 0 with read latency 4, RGMII DELAYF reload 52" in result.stdout


def test_rgmii_search_covers_the_whole_insertion_range(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr

    # 0.6 to 2.8 ns of RXC insertion: the needed range runs from -0.203 to 0.995 ns at the low end,
    # which the probes reach from 0 only, so 0.995 less 0.6 leaves 0.198 each side. At the high end it
    # runs from 1.997 to 3.195 ns and the probes stop at 120 taps (3.0 ns).
    assert margin(result.stdout, "RGMII", "receive window after the search, each side") == 0.198
    assert any("window after the search" in line and line.endswith("RXC insertion 0.600 ns")
               for line in result.stdout.splitlines())
    assert margin(result.stdout, "RGMII", "receive DELAYF reach") == 0.396
    assert row(result.stdout, "high")[:4] == ["2.800", "1.997", "to", "3.195"]

    # The fixed reload value of 60 fails at both ends, which the search makes harmless
    assert row(result.stdout, "receive setup, DELAYF reload 60")[:2] == ["-0.505", "1.695"]
    assert row(result.stdout, "receive hold, DELAYF reload 60")[:2] == ["1.703", "-0.497"]
    assert "RGMII DELAYF reload 60" in result.stdout


def test_rgmii_insertion_beyond_the_reach_fails(tmp_path):
    budget = {section: dict(entries) for section, entries in BUDGET.items()}
    budget["device"]["primary_clock"] = (0.6, 3.6)
    result = run(tmp_path, budget=budget_text(budget))
    assert result.returncode == 1

    # At 3.6 ns the centre of the needed range lies at 3.396 ns, past the top probe at 3.0 ns
    assert "negative margin -0.396 ns, RGMII receive DELAYF reach RXC insertion 3.600 ns" in result.stderr
    assert "RGMII receive window after the search" in result.stderr


def test_rgmii_coarse_search_step_fails(tmp_path):
    result = run(tmp_path, rgmii_step=24)
    assert result.returncode == 1

    # Probes every 24 taps (0.6 ns) stop at 120 and lose up to 0.3 ns on one side
    assert "RGMII receive window after the search, each side RXC insertion 0.600 ns" in result.stderr
    assert "RGMII receive DELAYF reach" not in result.stderr


def test_rgmii_search_step_out_of_range_fails(tmp_path):
    result = run(tmp_path, rgmii_step=0)
    assert result.returncode == 2
    assert "RGMII search step of 0 taps" in result.stderr


def test_latency_that_misses_the_window_fails(tmp_path):
    result = run(tmp_path, budget=narrow(), latency=5)
    assert result.returncode == 1
    assert "SRAM read hold" in result.stderr
    assert "best: latency 4, DELAYG 0" in result.stdout


def test_missing_database_entry_fails(tmp_path):
    database = dict(DATABASE)
    del database["IOLOGIC:MODE=IDDRX1F"]
    result = run(tmp_path, budget=narrow(), database=database)
    assert result.returncode == 2
    assert "cells.json: no IOLOGIC:MODE=IDDRX1F" in result.stderr


def test_database_without_a_path_fails(tmp_path):
    database = dict(DATABASE)
    database["PIO:IOTYPE=LVCMOS25"] = DATABASE["PIO:IOTYPE=LVCMOS25"][:1]
    result = run(tmp_path, budget=narrow(), database=database)
    assert result.returncode == 2
    assert "PIO:IOTYPE=LVCMOS25 has no PADDO to PAD delay" in result.stderr


def test_missing_database_fails(tmp_path):
    result = run(tmp_path, budget=narrow(), database=tmp_path / "none" / "cells.json")
    assert result.returncode == 2
    assert "Trellis timing database" in result.stderr


def test_port_without_io_type_fails(tmp_path):
    result = run(tmp_path, budget=narrow(), untyped="rgmii_rxc")
    assert result.returncode == 2
    assert "port rgmii_rxc: no IO_TYPE" in result.stderr


def test_missing_port_fails(tmp_path):
    result = run(tmp_path, design=monitor(skip="rgmii_rxd[2]"))
    assert result.returncode == 2
    assert "port rgmii_rxd[2]: no pad cell" in result.stderr


def test_missing_lane_fails(tmp_path):
    result = run(tmp_path, design=monitor(skip="rx_data_p[13]"))
    assert result.returncode == 2
    assert "rx_data_p[13]" in result.stderr


def test_missing_file_fails(tmp_path):
    design = monitor()
    seed = tmp_path / "seed1"
    design.write(seed)
    (seed / "monitor_top.sdf").unlink()
    budget = tmp_path / "budget.toml"
    budget.write_text(budget_text(BUDGET))
    result = subprocess.run([sys.executable, str(TOOL), str(seed), "--budget", str(budget),
                             "--root", str(checkout(tmp_path / "checkout"))], capture_output=True, text=True)
    assert result.returncode == 2
    assert "monitor_top.sdf: missing" in result.stderr


def test_log_without_pin_placement_fails(tmp_path):
    design = monitor()
    design.log = [line for line in design.log if "constrained to Bel" not in line]
    result = run(tmp_path, design=design)
    assert result.returncode == 2
    assert "no pin placement lines" in result.stderr


def test_budget_figure_without_its_meaning_fails(tmp_path):
    result = run(tmp_path, budget=budget_text(BUDGET, drop="flight_spread"))
    assert result.returncode == 2
    assert "sram.flight_spread does not say what it stands for" in result.stderr


def test_budget_without_a_section_fails(tmp_path):
    budget = dict(BUDGET)
    del budget["spi"]
    result = run(tmp_path, budget=budget_text(budget))
    assert result.returncode == 2
    assert "no [spi] section" in result.stderr


def test_clock_range_given_as_one_figure_fails(tmp_path):
    budget = {section: dict(entries) for section, entries in BUDGET.items()}
    budget["device"]["primary_clock"] = 1.5
    result = run(tmp_path, budget=budget_text(budget))
    assert result.returncode == 2
    assert "device.primary_clock must be a range" in result.stderr


def test_clock_from_the_wrong_pad_fails(tmp_path):
    design = monitor()
    design.nets["rx_clock_p[1]$tr_io.O"]["users"] = []
    design.connect(("rx_clock_p[0]$tr_io", "O"), ("eclk_gate1", "ECLKI"), 250)
    result = run(tmp_path, design=design)
    assert result.returncode == 2
    assert "edge clock from rx_clock_p[0]$tr_io" in result.stderr
