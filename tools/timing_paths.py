#!/usr/bin/env python3
"""Worst setup paths per clock of a routed nextpnr-ecp5 design, from flow/hold_arcs.py output and nextpnr's SDF."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import hold_check  # noqa: E402

FORMAT = "timing-paths 2"

# nextpnr's target when a clock has no FREQUENCY constraint, MHz
DEFAULT_TARGET = 12.0
SDF_HEADS = {"(DELAYFILE", "(SDFVERSION", "(DESIGN", "(DATE", "(VENDOR", "(PROGRAM", "(VERSION", "(DIVIDER",
             "(VOLTAGE", "(PROCESS", "(TEMPERATURE", "(TIMESCALE", "(CELL", "(CELLTYPE", "(INSTANCE", "(DELAY",
             "(ABSOLUTE", "(TIMINGCHECK", "(IOPATH", "(INTERCONNECT", "(SETUPHOLD"}
CHECK_VALUES = re.compile(r"^(\(SETUPHOLD .*) (\([^()]*\)) (\([^()]*\))\)$")
SHORT = re.compile(r"(_TRELLIS_FF_Q|_LUT4_|_LUT4$|_CCU2C_|_CCU2C$|_DPR16X4|_PFUMX|_L6MUX21|\$).*$")

# Ports that nextpnr-ecp5 times in its clockless domain (<async>). A path from an input pin starts
# at zero, and a path to an output pin or a clock control ends there with no setup time.
ASYNC = "<async>"
ASYNC_STARTS = {"TRELLIS_IO": ("O",)}
ASYNC_ENDS = {"TRELLIS_IO": ("I", "T"), "CLKDIVF": ("RST", "ALIGNWD"), "ECLKSYNCB": ("STOP",),
              "ECLKBRIDGECS": ("SEL",)}
# Cells whose unclocked ports nextpnr also times, which we do not trace
UNTRACED = ("DTR", "USRMCLK", "SEDGA", "GSR", "JTAGG", "DQSBUFM", "DDRDLL")


class PathError(hold_check.HoldError):
    pass


def setup_view(lines):
    # hold_check.parse_sdf keeps only the hold figure of a timing check, so each SETUPHOLD goes to it
    # with its two figures swapped and the setup figure comes back in the hold slot. One line out for
    # every line in keeps the parser's line numbers right.
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line == ")":
            yield line
            continue
        head = line.split(" ", 1)[0]
        if head not in SDF_HEADS:
            raise PathError("SDF line %d: cannot parse %r" % (number, line))
        if head == "(SETUPHOLD":
            match = CHECK_VALUES.match(line)
            if not match:
                raise PathError("SDF line %d: cannot parse %r" % (number, line))
            line = "%s %s %s)" % (match.group(1), match.group(3), match.group(2))
        yield line


def read_sdf(path):
    try:
        with open(path) as handle:
            return hold_check.parse_sdf(setup_view(handle))
    except OSError as error:
        raise PathError(str(error))


def read_periods(path):
    # Periods in ps, as nextpnr rounds them, from the constraints that nextpnr derived and reported
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise PathError("%s: %s" % (path, error))
    if not isinstance(report.get("fmax"), dict) or not report["fmax"]:
        raise PathError("%s: no 'fmax' section" % path)
    periods = {}
    for clock, figures in report["fmax"].items():
        constraint = figures.get("constraint") if isinstance(figures, dict) else None
        if not isinstance(constraint, (int, float)) or constraint <= 0:
            raise PathError("%s: clock %s has no constraint figure" % (path, clock))
        if abs(constraint - DEFAULT_TARGET) < 1e-6:
            raise PathError("%s: clock %s has no FREQUENCY constraint (nextpnr's default target)" % (path, clock))
        periods[clock] = round(1e6 / constraint)
    return periods, report


def propagate(graph):
    # The latest arrival is the earliest one with every delay negated, so the hold checker's walk
    # runs on a negated copy of the graph. Values and steps in its result come back negated.
    edges = {node: [(target, -high, -high) for target, _, high in targets]
             for node, targets in graph["edges"].items()}
    starts = [(cell, clock, output, -high, -high, edge) for cell, clock, output, _, high, edge in graph["starts"]]

    def clock_arrival(cell, port):
        timing = graph["clock_arrival"](cell, port)
        return None if timing is None else (timing[0], -timing[2], -timing[2])

    return hold_check.propagate({"edges": edges, "starts": starts, "clock_arrival": clock_arrival})


def short_name(name):
    return SHORT.sub("", name) or name


def describe(arrival, endpoint, domain, cells, sdf):
    # Steps from the launching register to the endpoint, split into logic and routing
    steps = []
    node = endpoint
    while node is not None:
        _, _, previous, step = arrival[node][domain]
        steps.append((node, -step, previous))
        node = previous
    steps.reverse()

    logic = routing = 0.0
    levels = 0
    names = []
    for node, step, previous in steps:
        through_cell = previous is not None and (previous[1], node[1]) in sdf.get(node[0], {}).get("iopath", {})
        if previous is None or through_cell:
            logic += step
            cell_type = cells.get(node[0], {}).get("type")
            if through_cell and cell_type == "TRELLIS_COMB" and previous[1] != "FCI":
                levels += 1
        else:
            routing += step
        short = short_name(node[0])
        if not names or names[-1] != short:
            names.append(short)
    return {"launch": steps[0][0], "steps": steps, "logic": logic, "routing": routing,
            "levels": levels, "cells": names}


def add_pins(graph, cells):
    # Input pins launch at zero in their own domain, and output pins and clock controls are endpoints
    untraced = sorted(name for name, cell in cells.items() if cell["type"] in UNTRACED)
    if untraced:
        name = untraced[0]
        raise PathError("%s (%s) has unclocked ports that are not traced here" % (name, cells[name]["type"]))
    clocked = graph["clock_arrival"]

    def clock_arrival(cell, port):
        if port == ASYNC:
            return ASYNC, 0.0, 0.0
        return clocked(cell, port)

    graph["clock_arrival"] = clock_arrival
    pin_ends = []
    for name, cell in sorted(cells.items()):
        for port in ASYNC_STARTS.get(cell["type"], ()):
            if (name, port) in graph["net_of"]:
                graph["starts"].append((name, ASYNC, port, 0.0, 0.0, ASYNC))
        for port in ASYNC_ENDS.get(cell["type"], ()):
            if (name, port) in graph["net_of"]:
                pin_ends.append((name, port))
    return pin_ends


def analyse(arcs, sdf, periods, nextpnr_model=False):
    graph = hold_check.build(arcs, sdf, nextpnr_model)
    pin_ends = add_pins(graph, arcs["cells"])
    arrival = propagate(graph)
    drivers = {net["name"]: tuple(net["driver"]) for net in arcs["nets"]}
    for (cell, port), (name, stop) in graph["broken"].items():
        if arrival.get(drivers[name]):
            raise PathError("net %s to %s.%s stops at %s, so its delay is unknown" % (name, cell, port, stop))
    if graph["missing"]:
        raise PathError("%d placed cells are not in the SDF (first: %s)" % (len(graph["missing"]), graph["missing"][0]))

    worst = {}
    crossings = defaultdict(dict)
    unreached = 0
    for cell, data, clock, edge, setup in graph["ends"]:
        timing = graph["clock_arrival"](cell, clock)
        if timing is None:
            continue
        net, early, late = timing
        reaching = arrival.get((cell, data), {})
        if not reaching:
            unreached += 1
        for (launch_net, launch_edge), (value, launch, _, _) in reaching.items():
            launch_late = graph["clock_arrival"](*launch)[2]
            data_delay = -value - launch_late
            if launch_net != net:
                known = crossings[(launch_net, net)].get((cell, data))
                if known is None or data_delay > known["data"]:
                    crossings[(launch_net, net)][(cell, data)] = {"data": data_delay, "setup": setup,
                                                                  "domain": (launch_net, launch_edge)}
                continue
            if net not in periods:
                raise PathError("clock %s has register paths but no period" % net)
            period = periods[net] if launch_edge == edge else periods[net] / 2.0

            # nextpnr adds a clock skew of the launch clock's slow route delay less the capture clock's,
            # with no credit for a shared part. On a promoted global that delay counts as zero (the
            # full-size critical paths add up to exactly 1/fmax with no clk-skew segment), so the
            # nextpnr model takes it from fabric-routed clock arcs only, as hold_check does.
            credit = 0.0
            if not nextpnr_model and net in graph["trees"]:
                tree = graph["trees"][net]
                credit = tree.common_credit(graph["sink_wire"][launch], graph["sink_wire"][(cell, clock)]) * \
                    arcs["delay_unit_ns"] * 1000.0
            skew = launch_late - early - credit
            slack = period - data_delay - setup - skew
            known = worst.get((cell, data, clock))
            if known is None or slack < known["slack"]:
                worst[(cell, data, clock)] = {"clock": net, "slack": slack, "endpoint": (cell, data),
                                              "clock_port": clock, "setup": setup, "data": data_delay,
                                              "skew": skew, "period": period, "edge": edge,
                                              "domain": (launch_net, launch_edge)}

    pins_unreached = 0
    for cell, port in pin_ends:
        reaching = arrival.get((cell, port), {})
        if not reaching:
            pins_unreached += 1
        for (launch_net, launch_edge), (value, launch, _, _) in reaching.items():
            data_delay = -value - graph["clock_arrival"](*launch)[2]
            known = crossings[(launch_net, ASYNC)].get((cell, port))
            if known is None or data_delay > known["data"]:
                crossings[(launch_net, ASYNC)][(cell, port)] = {"data": data_delay, "setup": 0.0,
                                                               "domain": (launch_net, launch_edge)}
    graph["pins_unreached"] = pins_unreached
    return worst, crossings, unreached, arrival, graph


def collect(worst, crossings, arrival, cells, sdf, periods, count):
    per_clock = defaultdict(list)
    for result in worst.values():
        per_clock[result["clock"]].append(result)

    clocks = {}
    for name in sorted(periods):
        results = sorted(per_clock.get(name, []), key=lambda entry: (entry["slack"], entry["endpoint"]))
        paths = []
        seen = set()
        for result in results:
            if result["endpoint"] in seen:
                continue
            seen.add(result["endpoint"])
            detail = describe(arrival, result["endpoint"], result["domain"], cells, sdf)
            paths.append(dict(result, **detail))
            if len(paths) == count:
                break
        clocks[name] = {"period": periods[name], "endpoints": len({entry["endpoint"] for entry in results}),
                        "paths": paths}

    # Every endpoint of every pair, longest first, so that the crossing check can name each one
    crossing_list = []
    for (launch, capture), endpoints in sorted(crossings.items()):
        ordered = sorted(endpoints.items(), key=lambda item: (-item[1]["data"], item[0]))
        crossing_list.append({"launch_clock": launch, "capture_clock": capture,
                              "paths": [{"endpoint": endpoint, "data": entry["data"], "setup": entry["setup"],
                                         "launch": describe(arrival, endpoint, entry["domain"], cells, sdf)["launch"]}
                                        for endpoint, entry in ordered]})
    return clocks, crossing_list


def compare(report, clocks, worst, crossing_list, tolerance):
    # The worst endpoint of each clock against nextpnr's own critical path. Endpoints that tie in
    # slack are ordered differently by nextpnr (four quarters of one LUT RAM on a shared WRE net, for
    # example), so a tie within 1 ps counts as the same endpoint.
    lines = []
    problems = []
    by_endpoint = {}
    for result in worst.values():
        known = by_endpoint.get((result["clock"], result["endpoint"]))
        if known is None or result["slack"] < known["slack"]:
            by_endpoint[(result["clock"], result["endpoint"])] = result
    for path in report.get("critical_paths", []):
        launch, capture = path.get("from", ""), path.get("to", "")
        if launch != capture or " " not in launch or not path.get("path"):
            continue
        clock = launch.split(" ", 1)[1]
        segments = path["path"]
        total = sum(segment["delay"] for segment in segments) * 1000.0
        last = segments[-1]["to"]
        endpoint = (last["cell"], last["port"])
        if clock not in clocks or not clocks[clock]["paths"]:
            problems.append("clock %s: nextpnr has a critical path, we have none" % clock)
            continue
        ours = clocks[clock]["paths"][0]
        ours_total = ours["period"] - ours["slack"]
        at_endpoint = by_endpoint.get((clock, endpoint))
        lines.append("nextpnr agreement on %s: nextpnr %.3f ns to %s.%s, ours %.3f ns to %s.%s"
                     % (clock, total / 1000.0, endpoint[0], endpoint[1], ours_total / 1000.0,
                        ours["endpoint"][0], ours["endpoint"][1]))
        if at_endpoint is None:
            problems.append("clock %s: nextpnr's endpoint %s.%s is not timed here" % (clock, endpoint[0], endpoint[1]))
        elif at_endpoint["endpoint"] != ours["endpoint"] and at_endpoint["slack"] - ours["slack"] > 1.0:
            problems.append("clock %s: worst endpoint %s.%s, nextpnr's is %s.%s at %.3f ns more slack"
                            % (clock, ours["endpoint"][0], ours["endpoint"][1], endpoint[0], endpoint[1],
                               (at_endpoint["slack"] - ours["slack"]) / 1000.0))
        if abs(ours_total - total) > tolerance:
            problems.append("clock %s: worst path %.3f ns, nextpnr %.3f ns" % (clock, ours_total / 1000.0,
                                                                               total / 1000.0))
    if not lines:
        problems.append("no critical path of one clock in nextpnr's report")
    pin_lines, pin_problems = compare_pins(report, crossing_list, tolerance)
    return lines + pin_lines, problems + pin_problems


def clock_net(name):
    return name.split(" ", 1)[1] if " " in name else name


def compare_pins(report, crossing_list, tolerance):
    # The longest path of every pin pair against nextpnr's path of that pair. nextpnr gives a pin
    # path no clock delay and a pin endpoint no setup time, as we do.
    lines = []
    problems = []
    ours = {(crossing["launch_clock"], crossing["capture_clock"]): crossing for crossing in crossing_list
            if ASYNC in (crossing["launch_clock"], crossing["capture_clock"])}
    theirs = {}
    for path in report.get("critical_paths", []):
        pair = (clock_net(path.get("from", "")), clock_net(path.get("to", "")))
        if ASYNC not in pair:
            continue
        if not path.get("path"):
            problems.append("pin pair %s -> %s: nextpnr's path has no segments" % pair)
            continue
        total = sum(segment["delay"] for segment in path["path"]) * 1000.0
        last = path["path"][-1]["to"]
        if pair not in theirs or total > theirs[pair][0]:
            theirs[pair] = (total, (last["cell"], last["port"]))
    for pair in sorted(set(ours) | set(theirs)):
        if pair not in theirs:
            problems.append("pin pair %s -> %s: nextpnr reports no path" % pair)
            continue
        if pair not in ours:
            problems.append("pin pair %s -> %s: nextpnr has a path, we have none" % pair)
            continue
        total, endpoint = theirs[pair]
        entries = {entry["endpoint"]: entry["data"] + entry["setup"] for entry in ours[pair]["paths"]}
        longest = ours[pair]["paths"][0]
        ours_total = longest["data"] + longest["setup"]
        lines.append("nextpnr agreement on %s -> %s: nextpnr %.3f ns to %s.%s, ours %.3f ns to %s.%s"
                     % (pair[0], pair[1], total / 1000.0, endpoint[0], endpoint[1], ours_total / 1000.0,
                        longest["endpoint"][0], longest["endpoint"][1]))
        if endpoint not in entries:
            problems.append("pin pair %s -> %s: nextpnr's endpoint %s.%s is not reached here"
                            % (pair[0], pair[1], endpoint[0], endpoint[1]))
        elif entries[endpoint] < ours_total - 1.0:
            problems.append("pin pair %s -> %s: longest path to %s.%s, nextpnr's is %s.%s at %.3f ns less"
                            % (pair[0], pair[1], longest["endpoint"][0], longest["endpoint"][1], endpoint[0],
                               endpoint[1], (ours_total - entries[endpoint]) / 1000.0))
        if abs(ours_total - total) > tolerance:
            problems.append("pin pair %s -> %s: longest path %.3f ns, nextpnr %.3f ns"
                            % (pair[0], pair[1], ours_total / 1000.0, total / 1000.0))
    return lines, problems


def write_text(clocks, crossing_list, unreached, graph, model, count, out):
    out.write("Setup slack per clock (ns), %s clock model:\n" % model)
    width = max([len(name) for name in clocks] + [5])
    for name, clock in clocks.items():
        if clock["paths"]:
            worst = clock["paths"][0]
            out.write("  %-*s  period %6.3f  worst %7.3f  over %d endpoints, worst at %s.%s\n"
                      % (width, name, clock["period"] / 1000.0, worst["slack"] / 1000.0, clock["endpoints"],
                         worst["endpoint"][0], worst["endpoint"][1]))
        else:
            out.write("  %-*s  period %6.3f  no register-to-register path\n" % (width, name, clock["period"] / 1000.0))
    for name, clock in clocks.items():
        if clock["paths"]:
            out.write("setup slack worst %.3f ns on clock %s\n" % (clock["paths"][0]["slack"] / 1000.0, name))

    for name, clock in clocks.items():
        if not clock["paths"]:
            continue
        out.write("\nClock %s, %d worst endpoints (slack, data = logic + routing, clock skew, levels):\n"
                  % (name, len(clock["paths"])))
        for rank, path in enumerate(clock["paths"], 1):
            out.write("  %2d %7.3f  data %6.3f = %6.3f + %6.3f  skew %6.3f  levels %2d  %s.%s -> %s.%s\n"
                      % (rank, path["slack"] / 1000.0, (path["data"] + path["setup"]) / 1000.0,
                         (path["logic"] + path["setup"]) / 1000.0, path["routing"] / 1000.0, path["skew"] / 1000.0,
                         path["levels"], path["launch"][0], path["launch"][1], path["endpoint"][0],
                         path["endpoint"][1]))
            out.write("       through %s\n" % " > ".join(path["cells"]))

    # The JSON output lists every crossing endpoint, and this report only the longest of each pair
    if crossing_list:
        out.write("\nEndpoints launched from another clock or a pin, not timed here (longest data delay, ns):\n")
        for crossing in crossing_list:
            shown = crossing["paths"][:count]
            out.write("  %s -> %s: %d endpoints%s\n"
                      % (crossing["launch_clock"], crossing["capture_clock"], len(crossing["paths"]),
                         ", the longest %d shown" % len(shown) if len(shown) < len(crossing["paths"]) else ""))
            for entry in shown:
                out.write("    %6.3f  %s.%s -> %s.%s\n" % (entry["data"] / 1000.0, entry["launch"][0],
                                                           entry["launch"][1], entry["endpoint"][0],
                                                           entry["endpoint"][1]))
    if graph["untimed"]:
        out.write("\nClocked cells that nextpnr gives no register timing, not timed:\n")
        for kind, number in sorted(graph["untimed"].items()):
            out.write("  %s: %d clock pins\n" % (kind, number))
    out.write("\n%d timed endpoints reached by no register\n" % unreached)
    out.write("%d pin endpoints reached by no register or pin\n" % graph["pins_unreached"])
    for name, sinks in sorted(graph["unrouted"].items()):
        out.write("clock net %s is not routed, so its %d clock pins get no clock and are not timed\n" % (name, sinks))


def to_json(clocks, crossing_list, unreached, model):
    def ns(value):
        return round(value / 1000.0, 4)

    result = {"format": FORMAT, "clock_model": model, "unreached_endpoints": unreached, "clocks": {},
              "crossings": []}
    for name, clock in clocks.items():
        paths = []
        for path in clock["paths"]:
            paths.append({"slack": ns(path["slack"]), "start": "%s.%s" % path["launch"],
                          "end": "%s.%s" % path["endpoint"], "levels": path["levels"],
                          "data": ns(path["data"] + path["setup"]), "logic": ns(path["logic"] + path["setup"]),
                          "routing": ns(path["routing"]), "setup": ns(path["setup"]), "skew": ns(path["skew"]),
                          "period": ns(path["period"]), "cells": path["cells"],
                          "steps": [{"port": "%s.%s" % node, "delay": ns(step)}
                                    for node, step, _ in path["steps"]]})
        result["clocks"][name] = {"period": ns(clock["period"]), "endpoints": clock["endpoints"], "paths": paths}
    for crossing in crossing_list:
        result["crossings"].append({"launch_clock": crossing["launch_clock"], "capture_clock": crossing["capture_clock"],
                                    "endpoints": len(crossing["paths"]),
                                    "paths": [{"data": ns(entry["data"]), "start": "%s.%s" % entry["launch"],
                                               "end": "%s.%s" % entry["endpoint"]} for entry in crossing["paths"]]})
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arcs", help="JSON from the flow/hold_arcs.py post-route hook")
    parser.add_argument("sdf", help="SDF written by nextpnr in the same run (--sdf)")
    parser.add_argument("report", help="nextpnr's --report JSON of the same run, for the clock periods")
    parser.add_argument("--paths", type=int, default=20,
                        help="worst distinct endpoints to list per clock, and longest per crossing in the text report")
    parser.add_argument("--json", help="write the paths as JSON to this file")
    parser.add_argument("--clock-tree", action="store_true",
                        help="clock arrival from the routed clock tree (late launch, early capture, shared part "
                             "credited) instead of nextpnr's own model")
    args = parser.parse_args(argv)

    model = "clock-tree" if args.clock_tree else "nextpnr"
    try:
        periods, report = read_periods(args.report)
        arcs = hold_check.read_arcs(args.arcs)
        sdf = read_sdf(args.sdf)
        worst, crossings, unreached, arrival, graph = analyse(arcs, sdf, periods, not args.clock_tree)
        if not worst:
            if graph["unrouted"]:
                raise PathError("clock nets not routed: %s" % ", ".join(sorted(graph["unrouted"])))
            raise PathError("no register-to-register path of one clock found")
        clocks, crossing_list = collect(worst, crossings, arrival, arcs["cells"], sdf, periods, args.paths)
        write_text(clocks, crossing_list, unreached, graph, model, args.paths, sys.stdout)
        agreement = []
        if not args.clock_tree:
            agreement, problems = compare(report, clocks, worst, crossing_list, 50.0)
            sys.stdout.write("\n" + "".join(line + "\n" for line in agreement))
            if problems:
                raise PathError("disagrees with nextpnr: " + "; ".join(problems))
        if args.json:
            with open(args.json, "w") as handle:
                json.dump(to_json(clocks, crossing_list, unreached, model), handle, indent=1)
    except hold_check.HoldError as error:
        sys.stderr.write("timing_paths: %s\n" % error)
        return 2
    except OSError as error:
        sys.stderr.write("timing_paths: %s\n" % error)
        return 2

    if graph["unrouted"]:
        sys.stderr.write("timing_paths: clock nets not routed: %s\n" % ", ".join(sorted(graph["unrouted"])))
        return 2
    failing = [name for name, clock in clocks.items() if clock["paths"] and clock["paths"][0]["slack"] < 0]
    if failing:
        sys.stderr.write("timing_paths: negative setup slack on %s\n" % ", ".join(sorted(failing)))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
