#!/usr/bin/env python3
"""Hold slack per clock of a routed nextpnr-ecp5 design, from flow/hold_arcs.py output and nextpnr's SDF."""

import argparse
import heapq
import json
import re
import sys
from collections import defaultdict, deque

CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK", "SCLK", "ECLK", "CLKI", "PCLK"}
TIMESCALES = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}

TRIPLE = r"\((-?[0-9.]*):?(-?[0-9.]*):?(-?[0-9.]*)\)"
PORT = r"(?:\((posedge|negedge) )?([^\s()]+)\)?"
CELLTYPE = re.compile(r'^\(CELLTYPE "([^"]*)"\)$')
INSTANCE = re.compile(r"^\(INSTANCE ?(.*)\)$")
IOPATH = re.compile(r"^\(IOPATH " + PORT + " " + PORT + r" " + TRIPLE + r"(?: " + TRIPLE + r")?\)$")
SETUPHOLD = re.compile(r"^\(SETUPHOLD " + PORT + " " + PORT + r" " + TRIPLE + r" " + TRIPLE + r"\)$")
HOLD = re.compile(r"^\(HOLD " + PORT + " " + PORT + r" " + TRIPLE + r"\)$")
TIMESCALE = re.compile(r"^\(TIMESCALE (\S+)\)$")
GLOBAL = re.compile(r"^X(\d+)/Y(\d+)/(G|L|R)_(HPBX|VPTX|HPRX)(\d+)$")
QUADRANT = re.compile(r"^X0/Y0/G_(UL|UR|LL|LR)PCLK(\d+)$")


class HoldError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def triple_range(groups, scale):
    values = [float(value) * scale for value in groups if value not in ("", None)]
    if not values:
        return None
    return min(values), max(values)


def parse_sdf(lines):
    # One construct a line, as nextpnr writes it. Delays come back in ps as (least, greatest).
    cells = {}
    scale = None
    current = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line == ")" or line.startswith("(INTERCONNECT"):
            continue
        match = TIMESCALE.match(line)
        if match:
            if match.group(1) not in TIMESCALES:
                raise HoldError("SDF line %d: unsupported timescale %s" % (number, match.group(1)))
            scale = TIMESCALES[match.group(1)]
            continue
        match = CELLTYPE.match(line)
        if match:
            current = {"type": match.group(1), "name": None, "iopath": {}, "hold": {}}
            continue
        match = INSTANCE.match(line)
        if match:
            if current is None:
                raise HoldError("SDF line %d: INSTANCE outside a CELL" % number)
            current["name"] = unescape(match.group(1).strip())
            if current["type"] != "top" or current["name"]:
                cells[current["name"]] = current
            continue
        if scale is None and (line.startswith("(IOPATH") or line.startswith("(SETUPHOLD")):
            raise HoldError("SDF line %d: delays before the TIMESCALE line" % number)
        match = IOPATH.match(line)
        if match:
            if current is None or current["name"] is None:
                raise HoldError("SDF line %d: IOPATH outside a named CELL" % number)
            delays = [triple_range(match.group(5, 6, 7), scale), triple_range(match.group(8, 9, 10), scale)]
            delays = [delay for delay in delays if delay]
            if not delays:
                raise HoldError("SDF line %d: IOPATH without a delay" % number)
            key = (match.group(2), match.group(4))
            current["iopath"][key] = (min(d[0] for d in delays), max(d[1] for d in delays), match.group(1))
            continue
        match = SETUPHOLD.match(line) or HOLD.match(line)
        if match:
            if current is None or current["name"] is None:
                raise HoldError("SDF line %d: timing check outside a named CELL" % number)
            hold_groups = match.group(8, 9, 10) if line.startswith("(SETUPHOLD") else match.group(5, 6, 7)
            hold = triple_range(hold_groups, scale)
            if hold is None:
                raise HoldError("SDF line %d: timing check without a hold value" % number)
            key = (match.group(2), match.group(4))
            edge = match.group(3) or "posedge"
            known = current["hold"].get(key)
            if known and known[0] != edge:
                raise HoldError("SDF line %d: %s checked on both clock edges" % (number, key))
            worst = max(hold[1], known[2]) if known else hold[1]
            least = min(hold[0], known[1]) if known else hold[0]
            current["hold"][key] = (edge, least, worst)
            continue
        if line.startswith("(IOPATH") or line.startswith("(SETUPHOLD") or line.startswith("(HOLD"):
            raise HoldError("SDF line %d: cannot parse %r" % (number, line))
    if scale is None:
        raise HoldError("SDF: no TIMESCALE line")
    if not cells:
        raise HoldError("SDF: no cells")
    return cells


def read_arcs(path):
    try:
        with open(path) as handle:
            arcs = json.load(handle)
    except (OSError, ValueError) as error:
        raise HoldError("%s: %s" % (path, error))
    if arcs.get("format") != "hold-arcs 1":
        raise HoldError("%s: not a hold-arcs file" % path)
    for key in ("cells", "nets", "clock_trees", "delay_unit_ns"):
        if key not in arcs:
            raise HoldError("%s: no '%s'" % (path, key))
    if not arcs["nets"]:
        raise HoldError("%s: no nets" % path)
    return arcs


class ClockTree:
    """Arrival of one clock net at its sinks, with the wires each path shares."""

    def __init__(self, name, source, tree):
        self.name = name
        self.source = source
        self.tree = tree
        self.levels = defaultdict(list)
        for wire, step in tree.items():
            if step is None:
                continue
            match = GLOBAL.match(wire)
            if match:
                self.levels[(match.group(4), match.group(5))].append(
                    (int(match.group(1)), int(match.group(2)), match.group(3), wire))
            match = QUADRANT.match(wire)
            if match:
                self.levels[("PCLK", int(match.group(2)))].append((0, 0, match.group(1), wire))
        self.memo = {}

    def resolve(self, wire):
        # The primary clock network reaches a tile through wires that nextpnr binds with no pip,
        # because one physical wire has a name in every tile it passes. We continue from the driver
        # that the network structure gives: the branch tap of the row (R_ to the left or L_ to the
        # right), the column tap wire, or the quadrant clock.
        match = GLOBAL.match(wire)
        if not match:
            return None
        column, row, kind, index = int(match.group(1)), int(match.group(2)), match.group(4), match.group(5)
        if kind == "HPBX":
            candidates = [entry for entry in self.levels[("HPBX", index)] if entry[1] == row and entry[2] != "G"]
            fitting = [entry for entry in candidates
                       if (entry[2] == "R" and entry[0] <= column) or (entry[2] == "L" and entry[0] >= column)]
            candidates = fitting or candidates
            if candidates:
                return min(candidates, key=lambda entry: abs(entry[0] - column))[3]
            return None
        if kind == "VPTX":
            candidates = [entry for entry in self.levels[("VPTX", index)] if abs(entry[0] - column) <= 1]
            if candidates:
                return min(candidates, key=lambda entry: abs(entry[0] - column))[3]
            return None
        quadrants = sorted(entry[3] for entry in self.levels[("PCLK", int(index) // 100)])
        if not quadrants:
            return None
        # Quadrant clocks all carry the same delay, so any will do. A difference would need the quadrant map.
        arrivals = {self.arrival_of_wire(quadrant) for quadrant in quadrants}
        if len(arrivals) != 1:
            raise HoldError("clock %s: quadrant clocks of %s differ in delay %s" % (self.name, wire, sorted(arrivals)))
        return quadrants[0]

    def arrival_of_wire(self, wire):
        steps = self.path(wire)
        return sum(step[1] for step in steps), sum(step[2] for step in steps)

    def path(self, sink):
        # Wires from the sink back to the source, with (least, greatest) pip delay into each
        if sink in self.memo:
            return self.memo[sink]
        steps = []
        cursor = sink
        seen = set()
        while cursor != self.source:
            if cursor in seen:
                raise HoldError("clock %s: routing loop at %s" % (self.name, cursor))
            seen.add(cursor)
            step = self.tree.get(cursor)
            if step is None:
                root = self.resolve(cursor)
                if root is None:
                    raise HoldError("clock %s: cannot trace %s back to the clock source" % (self.name, cursor))
                steps.append((cursor, 0, 0))
                cursor = root
                continue
            steps.append((cursor, step[1], step[2]))
            cursor = step[0]
        steps.reverse()
        self.memo[sink] = steps
        return steps

    def arrival(self, sink):
        return self.arrival_of_wire(sink)

    def common_credit(self, first, second):
        # Spread of the shared part, counted once early and once late otherwise
        credit = 0
        for one, other in zip(self.path(first), self.path(second)):
            if one[0] != other[0]:
                break
            credit += one[2] - one[1]
        return credit


def build(arcs, sdf, nextpnr_model):
    cells = arcs["cells"]
    unit = arcs["delay_unit_ns"] * 1000.0
    missing = [name for name in cells if cells[name]["type"] not in ("GND", "VCC") and name not in sdf
               and cells[name]["type"] != "top"]

    # Port to net, clock trees and sink wires
    net_of = {}
    sink_wire = {}
    sink_arc = {}
    trees = {}
    nets = {net["name"]: net for net in arcs["nets"]}
    for net in arcs["nets"]:
        net_of[tuple(net["driver"])] = net["name"]
        for user in net["users"]:
            net_of[(user[0], user[1])] = net["name"]
            sink_wire[(user[0], user[1])] = user[4]
            sink_arc[(user[0], user[1])] = user
        if net["name"] in arcs["clock_trees"]:
            trees[net["name"]] = ClockTree(net["name"], net["source"], arcs["clock_trees"][net["name"]])

    # A clock net with no wire bound at all is left out by the router, so its registers get no clock
    unrouted = {name: len(net["users"]) for name, net in nets.items()
                if name in trees and not arcs["clock_trees"][name]}

    def clock_arrival(cell, port):
        net = net_of.get((cell, port))
        if net is None or net in unrouted:
            return None
        if nextpnr_model:
            # nextpnr takes the slow route delay, and none at all on a promoted global
            user = sink_arc[(cell, port)]
            late = 0 if user[5] is not None else user[3] * unit
            return net, late, late
        if net not in trees:
            raise HoldError("clock net %s of %s.%s has no routed tree" % (net, cell, port))
        low, high = trees[net].arrival(sink_wire[(cell, port)])
        return net, low * unit, high * unit

    # Timing arcs of the cells
    edges = defaultdict(list)
    starts = []
    ends = []
    clocked_cells = set()
    for name, cell in sdf.items():
        clocks = {clock for (_, clock) in cell["hold"]}
        clocks |= {port for (port, _) in cell["iopath"] if port in CLOCK_PORTS and (name, port) in net_of}
        for (source, target), (low, high, edge) in cell["iopath"].items():
            if (name, target) not in net_of:
                continue
            if source in clocks:
                clocked_cells.add(name)
                if (name, source) not in net_of:
                    continue
                launch_edge = edge or next((check[0] for (port, clock), check in cell["hold"].items()
                                            if clock == source), "posedge")
                starts.append((name, source, target, low, high, launch_edge))
            elif (name, source) in net_of:
                edges[(name, source)].append(((name, target), low, high))
        for (data, clock), (edge, least, worst) in cell["hold"].items():
            clocked_cells.add(name)
            if (name, data) in net_of and (name, clock) in net_of:
                ends.append((name, data, clock, edge, worst))

    # Routed arcs
    broken = {}
    for net in arcs["nets"]:
        if net["name"] in trees:
            continue
        driver = tuple(net["driver"])
        for cell, port, low, high, wire, stop in net["users"]:
            if stop is not None:
                broken[(cell, port)] = (net["name"], stop)
                continue
            route = (high if nextpnr_model else low) * unit
            edges[driver].append(((cell, port), route, high * unit))

    # Cells on a clock net that nextpnr gives no clocked timing
    untimed = defaultdict(int)
    for (cell, port), net in net_of.items():
        if port in CLOCK_PORTS and net in trees and cell not in clocked_cells and cell in cells:
            untimed[cells[cell]["type"]] += 1
    return {"edges": edges, "starts": starts, "ends": ends, "clock_arrival": clock_arrival, "trees": trees,
            "sink_wire": sink_wire, "net_of": net_of, "broken": broken, "missing": missing, "untimed": untimed,
            "unrouted": unrouted}


def propagate(graph):
    # Earliest arrival at every port, per launching clock and edge, in topological order
    edges = graph["edges"]
    indegree = defaultdict(int)
    nodes = set(edges)
    for source, targets in edges.items():
        for target, _, _ in targets:
            indegree[target] += 1
            nodes.add(target)
    arrival = defaultdict(dict)
    for cell, clock, output, low, high, edge in graph["starts"]:
        timing = graph["clock_arrival"](cell, clock)
        if timing is None:
            continue
        net, early, late = timing
        domain = (net, edge)
        value = early + low
        known = arrival[(cell, output)].get(domain)
        if known is None or value < known[0]:
            arrival[(cell, output)][domain] = (value, (cell, clock), None, low)

    queue = deque(node for node in nodes if indegree[node] == 0)
    done = 0
    while queue:
        node = queue.popleft()
        done += 1
        here = arrival.get(node)
        for target, low, high in edges.get(node, ()):
            if here:
                slot = arrival[target]
                for domain, (value, launch, _, _) in here.items():
                    reached = value + low
                    known = slot.get(domain)
                    if known is None or reached < known[0]:
                        slot[domain] = (reached, launch, node, low)
            indegree[target] -= 1
            if indegree[target] == 0:
                queue.append(target)
    if done != len(nodes):
        raise HoldError("combinational loop: %d ports never reached" % (len(nodes) - done))
    return arrival


def trace(arrival, node, domain):
    steps = []
    while node is not None:
        value, launch, previous, low = arrival[node][domain]
        steps.append((node, value, low))
        node = previous
    steps.reverse()
    return launch, steps


def check(arcs, sdf, nextpnr_model=False):
    graph = build(arcs, sdf, nextpnr_model)
    arrival = propagate(graph)
    unit = arcs["delay_unit_ns"] * 1000.0

    results = []
    crossings = defaultdict(int)
    unreached = 0
    for cell, data, clock, edge, hold in graph["ends"]:
        timing = graph["clock_arrival"](cell, clock)
        if timing is None:
            continue
        net, early, late = timing
        reaching = arrival.get((cell, data), {})
        if not reaching:
            unreached += 1
        for (launch_net, launch_edge), (value, launch, _, _) in reaching.items():
            if launch_net != net:
                crossings[(launch_net, net)] += 1
                continue
            credit = 0
            if not nextpnr_model and net in graph["trees"]:
                tree = graph["trees"][net]
                credit = tree.common_credit(graph["sink_wire"][launch], graph["sink_wire"][(cell, clock)]) * unit
            slack = value - late - hold + credit
            results.append({"clock": net, "edge": edge, "launch_edge": launch_edge, "slack": slack,
                            "endpoint": (cell, data), "clock_port": clock, "launch": launch, "hold": hold,
                            "capture_clock": late, "credit": credit,
                            "domain": (launch_net, launch_edge)})
    drivers = {net["name"]: tuple(net["driver"]) for net in arcs["nets"]}
    for (cell, port), (name, stop) in graph["broken"].items():
        if arrival.get(drivers[name]):
            raise HoldError("net %s to %s.%s stops at %s, so its delay is unknown" % (name, cell, port, stop))
    if graph["missing"]:
        raise HoldError("%d placed cells are not in the SDF (first: %s)" % (len(graph["missing"]),
                                                                             graph["missing"][0]))
    return results, arrival, crossings, unreached, graph


def report(results, arrival, crossings, unreached, graph, count, out):
    per_clock = {}
    for result in results:
        best = per_clock.get(result["clock"])
        if best is None or result["slack"] < best[0]["slack"]:
            per_clock[result["clock"]] = [result, 0]
    for result in results:
        per_clock[result["clock"]][1] += 1

    out.write("Hold slack per clock (ns):\n")
    width = max([len(name) for name in per_clock] + [5])
    for name in sorted(per_clock):
        worst, checked = per_clock[name]
        out.write("  %-*s  worst %7.3f  over %d checks, worst at %s.%s\n"
                  % (width, name, worst["slack"] / 1000.0, checked, worst["endpoint"][0], worst["endpoint"][1]))
    for name in sorted(per_clock):
        out.write("hold slack worst %.3f ns on clock %s\n" % (per_clock[name][0]["slack"] / 1000.0, name))

    if count > 0:
        out.write("\n%d worst paths:\n" % count)
    for result in heapq.nsmallest(count, results, key=lambda entry: entry["slack"]):
        launch, steps = trace(arrival, result["endpoint"], result["domain"])
        out.write("\n  slack %.3f ns, clock %s (%s -> %s)\n" % (result["slack"] / 1000.0, result["clock"],
                                                             result["launch_edge"], result["edge"]))
        early = graph["clock_arrival"](*launch)[1]
        out.write("    %8.3f  launch clock at %s.%s\n" % (early / 1000.0, launch[0], launch[1]))
        for node, value, low in steps:
            out.write("    %8.3f  %s.%s (+%.3f)\n" % (value / 1000.0, node[0], node[1], low / 1000.0))
        out.write("    %8.3f  capture clock at %s.%s\n" % (result["capture_clock"] / 1000.0, result["endpoint"][0],
                                                         result["clock_port"]))
        out.write("    %8.3f  hold time\n" % (result["hold"] / 1000.0))
        if result["credit"]:
            out.write("    %8.3f  shared clock path credit\n" % (result["credit"] / 1000.0))

    if crossings:
        out.write("\nPaths between different clock nets, not checked here (clock crossings):\n")
        for (launch, capture), number in sorted(crossings.items()):
            out.write("  %s -> %s: %d endpoints\n" % (launch, capture, number))
    if graph["untimed"]:
        out.write("\nClocked cells that nextpnr gives no register timing, not checked:\n")
        for kind, number in sorted(graph["untimed"].items()):
            out.write("  %s: %d clock pins\n" % (kind, number))
    out.write("\n%d checked endpoints reached by no register\n" % unreached)
    for name, sinks in sorted(graph["unrouted"].items()):
        out.write("clock net %s is not routed, so its %d clock pins get no clock and are not checked\n"
                  % (name, sinks))
    return per_clock


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arcs", help="JSON from the flow/hold_arcs.py post-route hook")
    parser.add_argument("sdf", help="SDF written by nextpnr in the same run (--sdf)")
    parser.add_argument("--paths", type=int, default=10, help="worst paths to list")
    parser.add_argument("--nextpnr-model", action="store_true",
                        help="slow route delays and no global clock delay, as nextpnr's own check")
    args = parser.parse_args(argv)

    try:
        arcs = read_arcs(args.arcs)
        try:
            with open(args.sdf) as handle:
                sdf = parse_sdf(handle)
        except OSError as error:
            raise HoldError(str(error))
        results, arrival, crossings, unreached, graph = check(arcs, sdf, args.nextpnr_model)
        if not results:
            if graph["unrouted"]:
                raise HoldError("clock nets not routed: %s" % ", ".join(sorted(graph["unrouted"])))
            raise HoldError("no register-to-register path of one clock found")
        per_clock = report(results, arrival, crossings, unreached, graph, args.paths, sys.stdout)
    except HoldError as error:
        sys.stderr.write("hold_check: %s\n" % error)
        return 2

    failing = [name for name, (worst, _) in per_clock.items() if worst["slack"] < 0]
    if failing:
        sys.stderr.write("hold_check: negative hold slack on %s\n" % ", ".join(sorted(failing)))
    if graph["unrouted"]:
        sys.stderr.write("hold_check: clock nets not routed: %s\n" % ", ".join(sorted(graph["unrouted"])))
        return 2
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
