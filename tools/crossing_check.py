#!/usr/bin/env python3
"""Check every clock crossing of a routed design against the crossing list and the bound of its rule."""

import argparse
import json
import re
import sys
from pathlib import Path

# Crossings of the specification: source clock, destination clock, mechanisms with their rule.
# nextpnr reports one path per clock pair, so a pair is held to the strictest rule it carries.
#   gray       a Gray pointer, index or timebase: bit skew under the smaller of the two periods
#   handshake  data held by a request and acknowledge, or a toggle with its held qualifier:
#              under one destination period
#   level      single bits, reset levels and toggles: under one destination period
#   pins       to or from a pin without a clock: under the source period, at most 8 ns
OSC = r"(osc_clk|osc_in\$TRELLIS_IO_IN)"
RGMII = r"rgmii_rxc\$TRELLIS_IO_IN"
SCLK = r"gen_direction\[(\d)\]\.u_rx\.sclk"
CROSSINGS = [
    (SCLK, r"core_clk", [("decision FIFO Gray pointers", "gray"), ("reset handshake", "level")]),
    (r"core_clk", SCLK, [("Gray read pointer and timebase", "gray"), ("reset handshake", "level")]),
    (r"rx_clock_p\[(\d)\](\$TRELLIS_IO_IN)?", OSC, [("clock monitor divider, two-flop synchronizer", "level")]),
    (OSC, SCLK, [("receive reset sequence", "level")]),
    (OSC, r"(core|sram|host)_clk", [("reset synchronizers, reset toggles", "level"),
                                    ("register bridge acknowledge", "handshake")]),
    (r"(core|sram|host)_clk", OSC, [("DELAYF requests, register bridge request", "handshake"),
                                    ("reset levels", "level")]),
    (OSC, r"<async>", [("ECLKSYNCB stop, CLKDIVF reset, pins", "pins")]),
    (OSC, RGMII, [("receive reset synchronizer", "level")]),
    (RGMII, OSC, [("receive delay search burst counts", "gray"), ("clock monitor divider, line busy", "level")]),
    (r"core_clk", r"host_clk", [("log ring Gray write index, generation, Gray timebase", "gray"),
                                ("register bridge", "handshake")]),
    (r"host_clk", r"core_clk", [("log release follower", "gray"), ("register bridge", "handshake")]),
    (r"core_clk", r"sram_clk", [("capture FIFO Gray write pointer", "gray"), ("reset handshake", "level")]),
    (r"sram_clk", r"core_clk", [("capture FIFO Gray read pointer", "gray"), ("ring state, reset handshake", "level")]),
    (r"sram_clk", r"host_clk", [("readout FIFO write pointer, request FIFO read pointer", "gray"),
                                ("register bridge", "handshake")]),
    (r"host_clk", r"sram_clk", [("request FIFO write pointer, readout FIFO read pointer", "gray"),
                                ("register bridge", "handshake")]),
    (r"host_clk", RGMII, [("receive frame FIFO read pointer", "gray"), ("reset synchronizer", "level")]),
    (RGMII, r"host_clk", [("receive frame FIFO Gray counters", "gray")]),
    (r"<async>", r"(core|host|sram)_clk", [("pin synchronizers", "level")]),
    (r"<async>", OSC, [("alarm and PHY interrupt synchronizers", "level")]),
    (r"(core|host|sram)_clk", r"<async>", [("pins", "pins")]),
]
RULES = ("gray", "handshake", "level", "pins")


def rule_bound(rule, source_period, destination_period):
    if rule == "gray":
        if source_period is None or destination_period is None:
            return None
        return min(source_period, destination_period)
    if rule == "pins":
        return min(source_period, 1000.0 / 125.0) if source_period is not None else None
    return destination_period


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
        listed = [mechanisms for src, dst, mechanisms in CROSSINGS
                  if re.fullmatch(src, source) and re.fullmatch(dst, destination)]
        if not listed:
            problems.append(f"{report_path}: crossing {source} -> {destination} is not in the crossing list")
            continue
        bounds = []
        for mechanism, rule in listed[0]:
            if rule not in RULES:
                problems.append(f"{report_path}: {source} -> {destination}: unknown rule {rule}")
                continue
            bound = rule_bound(rule, periods.get(source), periods.get(destination))
            if bound is not None:
                bounds.append((bound, rule, mechanism))
        if not bounds:
            problems.append(f"{report_path}: no period for {source} -> {destination}")
            continue
        bound, rule, mechanism = min(bounds)
        verdict = "ok" if delay < bound else "FAIL"
        if delay >= bound:
            problems.append(f"{report_path}: {source} -> {destination} routes in {delay:.2f} ns, "
                            f"bound {bound:.2f} ns ({rule})")
        text = ", ".join(f"{name} ({kind})" for name, kind in listed[0])
        rows.append((source, destination, delay, bound, verdict, f"[{rule}] {text}"))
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
            print(f"  {source} -> {destination}  {delay:.2f} ns of {bound:.2f} ns  {verdict}  {mechanism}")
    for problem in problems:
        print(f"crossing_check: {problem}")
    if problems:
        print(f"crossing_check: FAIL, {len(problems)} problems")
        return 1
    print("crossing_check: every crossing listed and inside the bound of its strictest rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
