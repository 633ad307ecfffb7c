"""Pin timing on a small hand-made routed design with every monitor port, and the inputs it must refuse."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "pin_timing.py"

BUDGET = {
    "device": {"tap": 0.025, "input_buffer": 1.0, "output_delay": 3.0, "input_setup": 0.3, "input_hold": 0.3,
               "output_skew": 0.2},
    "lvds": {"front_end_jitter": 0.25, "front_end_clock_jitter": 0.1, "front_end_skew_drift": 0.1,
             "board_skew_drift": 0.05, "register_window": 0.45, "tap_drift": 0.1, "front_end_static_skew": 0.2,
             "board_static_skew": 0.05, "edge_clock_buffers": (0.0, 0.5)},
    "sram": {"output_skew": 0.3, "flight": 1.0, "flight_spread": 0.1, "clock_to_output": 2.6, "output_hold": 1.0,
             "setup": 1.2, "hold": 0.3},
    "rgmii": {"valid": 1.0, "board_skew": 0.1, "clock_variation": 0.3, "transmit_window": 0.5},
    "mdio": {"output_delay": 300.0, "setup": 10.0, "hold": 10.0, "flight": 1.0},
    "spi": {"output_delay": 30.0, "setup": 5.0, "hold": 5.0, "flight": 1.0},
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

    def io_input(self, port, clock=None, kind="IOLOGIC"):
        pad = self.pad(port)
        register = pad + "$IOL"
        self.cell(register, kind, IO_SDF)
        self.connect((pad, "O"), (register, "PADDI"), 50)
        self.connect((register, "INDD"), (register, "DI"), 100)
        if clock:
            self.connect(clock, (register, "CLK"), 300)
        return register

    def io_output(self, port, clock, pad=None):
        pad = self.pad(port, pad)
        register = pad + "$IOL"
        if register not in self.cells:
            self.cell(register, "SIOLOGIC", IO_SDF)
            self.connect(clock, (register, "CLK"), 300)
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
            register = design.io_input(port)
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
        design.io_output("sram_clock[%d]" % chip, sram_clock)
    for port in (["sram_address[%d]" % bit for bit in range(21)]
                 + ["sram_ce_n", "sram_we_n", "sram_adv_ld", "sram_oe_n", "sram_zz"]):
        design.io_output(port, sram_clock)
    for bit in range(72):
        register = design.io_input("sram_dq[%d]" % bit, sram_clock)
        design.connect((register, "IOLDO"), ("sram_dq[%d]$tr_io" % bit, "IOLDO"), 100)

    # RGMII
    rxc = design.buffer("gbuf_rxc", (design.pad("rgmii_rxc"), "O"), 250)
    for port in ["rgmii_rxd[%d]" % bit for bit in range(4)] + ["rgmii_rx_ctl"]:
        if port != skip:
            design.io_input(port, rxc, "SIOLOGIC")
    for port in ["rgmii_txc", "rgmii_tx_ctl"] + ["rgmii_txd[%d]" % bit for bit in range(4)]:
        design.io_output(port, host_clock)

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


def checkout(folder, rgmii_taps=16, sram_taps=0, latency=4, lvds_taps=0):
    files = {"rtl/rx/rx_frontend.sv": "  parameter int DELAY_TAPS = %d\n" % lvds_taps,
             "rtl/sram/sram_controller.sv": "  parameter int SRAM_READ_LATENCY = %d,\n  parameter int SRAM_DQ_DELAY = %d\n"
             % (latency, sram_taps),
             "rtl/top/rgmii_io.sv": "  localparam int RX_DELAY_TAPS = %d;\n" % rgmii_taps}
    for name, text in files.items():
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        (folder / name).write_text(text)
    return folder


def run(tmp_path, design=None, budget=None, **settings):
    seed = tmp_path / "seed1"
    (design or monitor()).write(seed)
    budget_path = tmp_path / "budget.toml"
    budget_path.write_text(budget or budget_text(BUDGET))
    root = checkout(tmp_path / "checkout", **settings)
    return subprocess.run([sys.executable, str(TOOL), str(seed), "--budget", str(budget_path), "--root", str(root)],
                          capture_output=True, text=True)


def margin(stdout, interface, check):
    for line in stdout.splitlines():
        fields = line.split()
        if fields[:1] == [interface] and " ".join(fields[1:]).startswith(check + " "):
            return float(line[len("  %s" % interface):].split(check, 1)[1].split()[0])
    raise AssertionError("no %s %s in\n%s" % (interface, check, stdout))


def test_margins_from_routed_paths(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr

    # RGMII: RXC 250 + 300 ps, RXD 50 + 100 ps, 16 taps of 25 ps; setup 0.9 + 0.55 - 0.3 - 0.55 - 0.3
    assert margin(result.stdout, "RGMII", "receive setup") == 0.3
    assert margin(result.stdout, "RGMII", "receive hold") == 0.3

    # SRAM read: the chip clock edge at 3.333 + 0.55 + 4.0, data from 2T + 2.6 + 2.0 + 0.15 + 0.4 later,
    # captured at 4T + 0.45
    assert margin(result.stdout, "SRAM", "read setup") == 0.45
    assert margin(result.stdout, "SRAM", "write and address setup") == 1.733

    # LVDS: clock 0.45 ns, data 0.15 ns, buffers 0 to 0.5 ns, static +-0.25 ns
    assert margin(result.stdout, "LVDS", "direction 2 DELAYF reach") == 0.05
    assert "DELAYF reload in the RTL 0 taps, centre of the needed delay 22 taps" in result.stdout
    assert margin(result.stdout, "MDIO", "setup at the PHY") == 245.6
    assert "proposed settings: DELAYF reload 22, SRAM DELAYG 0 with read latency 4, RGMII DELAYG 16" in result.stdout


def test_negative_margin_fails(tmp_path):
    result = run(tmp_path, rgmii_taps=40)
    assert result.returncode == 1
    assert "negative margin -0.300 ns, RGMII receive setup" in result.stderr
    assert "receive setup, centred: DELAYG 16" in result.stdout


def test_latency_that_misses_the_window_fails(tmp_path):
    result = run(tmp_path, latency=5)
    assert result.returncode == 1
    assert "SRAM read hold" in result.stderr
    assert "best: latency 4, DELAYG 0" in result.stdout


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


def test_clock_from_the_wrong_pad_fails(tmp_path):
    design = monitor()
    design.nets["rx_clock_p[1]$tr_io.O"]["users"] = []
    design.connect(("rx_clock_p[0]$tr_io", "O"), ("eclk_gate1", "ECLKI"), 250)
    result = run(tmp_path, design=design)
    assert result.returncode == 2
    assert "edge clock from rx_clock_p[0]$tr_io" in result.stderr
