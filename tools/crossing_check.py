#!/usr/bin/env python3
"""Check every clock crossing of a routed design against the crossing list and one destination period."""

import argparse
import json
import re
import sys
from pathlib import Path

# Crossings of the specification: source clock, destination clock, mechanism
OSC = r"(osc_clk|osc_in\$TRELLIS_IO_IN)"
RGMII = r"rgmii_rxc\$TRELLIS_IO_IN"
SCLK = r"gen_direction\[(\d)\]\.u_rx\.sclk"
CROSSINGS = [
    (SCLK, r"core_clk", "decision FIFO Gray pointers, reset handshake"),
    (r"core_clk", SCLK, "Gray timebase, reset handshake"),
    (r"rx_clock_p\[(\d)\](\$TRELLIS_IO_IN)?", OSC, "clock monitor divider, two-flop synchronizer"),
    (OSC, SCLK, "receive reset sequence"),
    (OSC, r"(core|sram|host)_clk", "reset synchronizers, reset toggles, register bridge acknowledge"),
    (r"(core|sram|host)_clk", OSC, "DELAYF requests, register bridge request, reset levels"),
    (OSC, r"<async>", "ECLKSYNCB stop, CLKDIVF reset, pins"),
    (OSC, RGMII, "receive reset synchronizer"),
    (RGMII, OSC, "clock monitor divider"),
    (r"core_clk", r"host_clk", "log ring Gray write index, generation, Gray timebase, register bridge"),
    (r"host_clk", r"core_clk", "log release follower, register bridge"),
    (r"core_clk", r"sram_clk", "capture FIFO Gray write pointer and data, reset handshake"),
    (r"sram_clk", r"core_clk", "capture FIFO Gray read pointer, ring state, reset handshake"),
    (r"sram_clk", r"host_clk", "readout FIFO, request FIFO read pointer, register bridge"),
    (r"host_clk", r"sram_clk", "request FIFO, readout FIFO read pointer, register bridge"),
    (r"host_clk", RGMII, "receive frame FIFO read pointer, reset synchronizer"),
    (RGMII, r"host_clk", "receive frame FIFO Gray counters and data"),
    (r"<async>", r"(core|host|sram)_clk", "pin synchronizers"),
    (r"<async>", OSC, "alarm and PHY interrupt synchronizers"),
    (r"(core|host|sram)_clk", r"<async>", "pins"),
]


def clock_name(endpoint):
    name = endpoint.replace("posedge ", "").replace("negedge ", "")
    return name.replace("$glbnet$", "").replace("$earlynet$", "")


def check(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    if "critical_paths" not in report or "fmax" not in report:
        return [f"{report_path}: no critical_paths or fmax section"], []
    periods = {clock_name(name): 1000.0 / entry["constraint"] for name, entry in report["fmax"].items()}
    problems, rows = [], []
    for path in report["critical_paths"]:
        source, destination = clock_name(path["from"]), clock_name(path["to"])
        if source == destination:
            continue
        delay = sum(step["delay"] for step in path["path"])
        listed = [text for src, dst, text in CROSSINGS
                  if re.fullmatch(src, source) and re.fullmatch(dst, destination)]
        if not listed:
            problems.append(f"{report_path}: crossing {source} -> {destination} is not in the crossing list")
            continue
        bound = periods.get(destination)
        if bound is None:
            bound = min(periods[source], 1000.0 / 125.0) if source in periods else None
        if bound is None:
            problems.append(f"{report_path}: no period for {source} -> {destination}")
            continue
        verdict = "ok" if delay < bound else "FAIL"
        if delay >= bound:
            problems.append(f"{report_path}: {source} -> {destination} routes in {delay:.2f} ns, "
                            f"bound {bound:.2f} ns")
        rows.append((source, destination, delay, bound, verdict, listed[0]))
    return problems, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", type=Path)
    args = parser.parse_args()
    problems = []
    for report in args.reports:
        if not report.exists():
            problems.append(f"{report}: missing")
            continue
        found, rows = check(report)
        problems += found
        print(f"{report}:")
        for source, destination, delay, bound, verdict, mechanism in rows:
            print(f"  {source} -> {destination}  {delay:.2f} ns of {bound:.2f} ns  {verdict}  ({mechanism})")
    for problem in problems:
        print(f"crossing_check: {problem}")
    if problems:
        print(f"crossing_check: FAIL, {len(problems)} problems")
        return 1
    print("crossing_check: every crossing listed and shorter than one destination period")
    return 0


if __name__ == "__main__":
    sys.exit(main())
