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
    (RGMII, r"host_clk", [("receive frame FIFO Gray counters", "gray"),
                          ("receive frame FIFO published pointer and its toggle", "handshake")]),
    (r"<async>", r"(core|host|sram)_clk", [("pin synchronizers", "level")]),
    (r"<async>", OSC, [("alarm and PHY interrupt synchronizers", "level")]),
    (r"(core|host|sram)_clk", r"<async>", [("pins", "pins")]),
]
RULES = ("gray", "handshake", "level", "pins", "reset")

# With the setup path report of the same seed, each endpoint of a pair is held to its own rule: a
# reset synchronizer's asynchronous set to two destination periods (its release is synchronized), a
# Gray synchronizer to the smaller period, anything else to the pair's other rule.
RESET_ENDPOINT = re.compile(r"(reset_sync\.|_rst|rst\.|_clear|clear_request|clear)[^.]*\.LSR$")
GRAY_ENDPOINT = re.compile(r"(pointer_sync|index_sync|generation_sync|timebase_sync|time_sync|release_sync|"
                           r"count_sync|status_sync)\.stage")


def rule_bound(rule, source_period, destination_period):
    if rule == "gray":
        if source_period is None or destination_period is None:
            return None
        return min(source_period, destination_period)
    if rule == "pins":
        return min(source_period, 1000.0 / 125.0) if source_period is not None else None
    if rule == "reset":
        return 2 * destination_period if destination_period is not None else None
    return destination_period


def endpoint_rule(endpoint, mechanisms):
    rules = {rule for _, rule in mechanisms}
    if RESET_ENDPOINT.search(endpoint):
        return "reset"
    if GRAY_ENDPOINT.search(endpoint) and "gray" in rules:
        return "gray"
    others = sorted(rules - {"gray"})
    return others[0] if others else "gray"


def check_endpoints(paths_path, periods, problems):
    # Every clock-to-clock pair from the setup path report, one row per rule met in the pair
    with open(paths_path) as handle:
        paths = json.load(handle)
    if "crossings" not in paths:
        problems.append(f"{paths_path}: no crossings section")
        return [], set()
    rows, seen = [], set()
    for crossing in paths["crossings"]:
        source, destination = clock_name(crossing["launch_clock"]), clock_name(crossing["capture_clock"])
        seen.add((source, destination))
        listed = [mechanisms for src, dst, mechanisms in CROSSINGS
                  if re.fullmatch(src, source) and re.fullmatch(dst, destination)]
        if not listed:
            problems.append(f"{paths_path}: crossing {source} -> {destination} is not in the crossing list")
            continue
        mechanisms = listed[0]
        worst = {}
        for entry in crossing["longest"]:
            rule = endpoint_rule(entry["end"], mechanisms)
            bound = rule_bound(rule, periods.get(source), periods.get(destination))
            if bound is None:
                problems.append(f"{paths_path}: no period for {source} -> {destination}")
                continue
            if entry["data"] >= bound:
                problems.append(f"{paths_path}: {source} -> {destination} reaches {entry['end']} in "
                                f"{entry['data']:.2f} ns, bound {bound:.2f} ns ({rule})")
            if rule not in worst or entry["data"] > worst[rule][0]:
                worst[rule] = (entry["data"], bound, entry["end"])
        # Endpoints beyond the listed ones arrive no later than the last listed, and must meet the
        # strictest rule of the pair
        if crossing["endpoints"] > len(crossing["longest"]) and crossing["longest"]:
            floor = min(entry["data"] for entry in crossing["longest"])
            strictest = min(rule_bound(rule, periods.get(source), periods.get(destination)) or float("inf")
                            for _, rule in mechanisms)
            if floor >= strictest:
                problems.append(f"{paths_path}: {source} -> {destination}: {crossing['endpoints']} endpoints, "
                                f"the unlisted ones are only known to be under {floor:.2f} ns")
        for rule, (delay, bound, end) in sorted(worst.items()):
            verdict = "ok" if delay < bound else "FAIL"
            rows.append((source, destination, delay, bound, verdict, f"[{rule}] {end}"))
    return rows, seen


def clock_name(endpoint):
    name = endpoint.replace("posedge ", "").replace("negedge ", "")
    return name.replace("$glbnet$", "").replace("$earlynet$", "")


def check(report_path, paths_path=None):
    with open(report_path) as handle:
        report = json.load(handle)
    if "critical_paths" not in report or "fmax" not in report:
        return [f"{report_path}: no critical_paths or fmax section"], []
    periods = {clock_name(name): 1000.0 / entry["constraint"] for name, entry in report["fmax"].items()}
    problems, rows = [], []
    timed = set()
    if paths_path is not None:
        rows, timed = check_endpoints(paths_path, periods, problems)
    for path in report["critical_paths"]:
        source, destination = clock_name(path["from"]), clock_name(path["to"])
        if source == destination or (source, destination) in timed:
            continue
        if paths_path is not None and "<async>" not in (source, destination):
            problems.append(f"{paths_path}: {source} -> {destination} is in the nextpnr report but not in the setup "
                            f"path report")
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
        paths = report.parent / "paths.json"
        found, rows = check(report, paths if paths.exists() else None)
        if not paths.exists():
            print(f"{report}: no paths.json beside it, each clock pair held to its strictest rule")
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
