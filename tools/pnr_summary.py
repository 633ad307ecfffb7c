#!/usr/bin/env python3
"""Utilization and achieved frequency per clock for one or more nextpnr-ecp5 runs."""

import argparse
import json
import os
import re
import sys

UTILIZATION = re.compile(r"^Info: \t +([A-Z0-9_]+): +(\d+)/ +(\d+) +(\d+)%$")
FREQUENCY = re.compile(r"^(?:Info|ERROR): Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")
SHOWN = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC",
         "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA"]
DEFAULT_TARGET = 12.0
ARC = re.compile(r"^arc: (\S+) (\S+)$")


class SummaryError(Exception):
    pass


def clock_name(name):
    return name[len("$glbnet$"):] if name.startswith("$glbnet$") else name


def read_log(path):
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    if not any(line.startswith("Info: Program finished normally.") for line in lines):
        errors = [line for line in lines if line.startswith("ERROR")]
        raise SummaryError("%s: run did not finish (%s)" % (path, errors[-1] if errors else "no ERROR line"))

    # Last utilisation block and last set of clock lines are the routed figures
    starts = [index for index, line in enumerate(lines) if line == "Info: Device utilisation:"]
    if not starts:
        raise SummaryError("%s: no 'Device utilisation' section" % path)
    utilization = {}
    for line in lines[starts[-1] + 1:]:
        if line.strip() in ("", "Info:"):
            break
        match = UTILIZATION.match(line)
        if not match:
            raise SummaryError("%s: unparsed utilisation line %r" % (path, line))
        utilization[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    clocks = {}
    for line in lines:
        if "Max frequency for clock" in line:
            match = FREQUENCY.match(line)
            if not match:
                raise SummaryError("%s: unparsed clock line %r" % (path, line))
            clocks[clock_name(match.group(1))] = (float(match.group(2)), float(match.group(4)), match.group(3))
    if not clocks:
        raise SummaryError("%s: no 'Max frequency for clock' lines" % path)
    return utilization, clocks


def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    for section in ("utilization", "fmax", "critical_paths"):
        if section not in report:
            raise SummaryError("%s: no '%s' section" % (path, section))
    clocks = {}
    for name, entry in report["fmax"].items():
        clocks[clock_name(name)] = (float(entry["achieved"]), float(entry["constraint"]))
    endpoints = {}
    for path_entry in report["critical_paths"]:
        steps = path_entry.get("path", [])
        if not steps:
            continue
        source = steps[0]["from"]["cell"]
        sink = steps[-1]["to"]["cell"] + "." + steps[-1]["to"]["port"]
        delay = sum(step["delay"] for step in steps)
        endpoints[(path_entry["from"], path_entry["to"])] = (delay, source, sink)
    return report["utilization"], clocks, endpoints


def read_clock_arcs(path):
    # Edge clock inputs must come straight from a PCLK pin. One global buffer may be fed from fabric, the osc
    # domain's copy of the oscillator, whose pad is the PLL's own input pin and no PCLK pin.
    problems = []
    fabric_fed = []
    edge_inputs = 0
    with open(path) as handle:
        for line in handle:
            match = ARC.match(line.strip())
            if not match:
                continue
            sink, source = match.groups()
            if re.fullmatch(r"(\w+_)?J?ECLKI[01]", sink):
                edge_inputs += 1
                if not source.startswith("G_JPCLKT"):
                    problems.append("edge clock input %s fed from %s" % (sink, source))
            if re.fullmatch(r"G_[LRTB]DCC\d+CLKI", sink) and "CIB" in source:
                fabric_fed.append("%s (%s)" % (sink, source))
    if len(fabric_fed) > 1:
        problems.append("%d global buffers fed from fabric, only the osc copy may be: %s"
                        % (len(fabric_fed), ", ".join(fabric_fed)))
    return edge_inputs, problems


def summarize(run):
    utilization_log, clocks_log = read_log(os.path.join(run, "pnr.log"))
    utilization, clocks, endpoints = read_report(os.path.join(run, "report.json"))
    edge_inputs, problems = read_clock_arcs(os.path.join(run, "monitor_top.config"))
    for name, (achieved, constraint) in clocks.items():
        if name not in clocks_log:
            problems.append("clock %s in the report but not in the log" % name)
        if constraint == DEFAULT_TARGET:
            problems.append("clock %s has no FREQUENCY constraint" % name)
        if achieved < constraint:
            problems.append("clock %s: %.2f MHz, needs %.2f MHz" % (name, achieved, constraint))
    for name in clocks_log:
        if name not in clocks:
            problems.append("clock %s in the log but not in the report" % name)
    for cell, (used, available) in utilization_log.items():
        if cell in utilization and utilization[cell]["used"] != used:
            problems.append("%s: log says %d, report says %d" % (cell, used, utilization[cell]["used"]))
    return {"utilization": utilization, "clocks": clocks, "endpoints": endpoints, "problems": problems,
            "edge_inputs": edge_inputs}


def release_verdict(labels, failed, committed):
    """Problems that fail the release rule: the committed seed and one other must pass everything."""
    if committed not in labels:
        return ["committed seed %s has no run" % committed]
    problems = []
    if committed in failed:
        problems.append("committed seed %s failed" % committed)
    if not [label for label in labels if label != committed and label not in failed]:
        problems.append("no seed besides %s passed" % committed)
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="run directories holding pnr.log and report.json")
    parser.add_argument("--failed", action="append", default=[],
                        help="label of a run that failed a check outside this script (crossings, pins, packing)")
    parser.add_argument("--release", metavar="LABEL",
                        help="pass when run LABEL and at least one other pass, instead of every run")
    args = parser.parse_args()

    results = {}
    failed = False
    for run in args.runs:
        try:
            results[run] = summarize(run)
        except (OSError, ValueError, KeyError, SummaryError) as error:
            print("pnr_summary: %s: %s" % (run, error), file=sys.stderr)
            failed = True
    if not results:
        return 1

    runs = list(results)
    labels = [os.path.basename(os.path.normpath(run)) for run in runs]

    print("| Resource | Available | " + " | ".join(labels) + " |")
    print("|---|---|" + "---|" * len(runs))
    for cell in SHOWN:
        available = None
        cells = []
        for run in runs:
            entry = results[run]["utilization"].get(cell)
            if entry is None:
                cells.append("-")
                continue
            available = entry["available"]
            cells.append("%d (%.0f%%)" % (entry["used"], 100.0 * entry["used"] / max(entry["available"], 1)))
        print("| %s | %s | %s |" % (cell, available if available is not None else "-", " | ".join(cells)))

    names = sorted({name for run in runs for name in results[run]["clocks"]})
    print()
    print("| Clock | Target MHz | " + " | ".join(labels) + " |")
    print("|---|---|" + "---|" * len(runs))
    for name in names:
        target = None
        cells = []
        for run in runs:
            entry = results[run]["clocks"].get(name)
            if entry is None:
                cells.append("-")
                continue
            target = entry[1]
            cells.append("%.2f %s" % (entry[0], "PASS" if entry[0] >= entry[1] else "FAIL"))
        print("| %s | %s | %s |" % (name, "%.4g" % target if target else "-", " | ".join(cells)))
    print()
    print("Hold time: not analysed by nextpnr-ecp5, so no run above shows it.")
    for run, label in zip(runs, labels):
        print("Edge clock inputs checked, %s: %d" % (label, results[run]["edge_inputs"]))

    for run, label in zip(runs, labels):
        paths = sorted(results[run]["endpoints"].items(), key=lambda item: -item[1][0])
        print()
        print("Critical path per clock, %s:" % label)
        for (start, end), (delay, source, sink) in paths:
            if start == end:
                print("  %-40s %6.2f ns  %s -> %s" % (clock_name(start.split()[-1]), delay, source, sink))
        print("Longest cross-domain paths, %s:" % label)
        for (start, end), (delay, source, sink) in paths:
            if start != end:
                print("  %s -> %s  %.2f ns  %s -> %s" % (start, end, delay, source, sink))
        for problem in results[run]["problems"]:
            print("pnr_summary: %s: %s" % (label, problem), file=sys.stderr)
            failed = True

    failed_labels = set(args.failed) | {label for run, label in zip(runs, labels) if results[run]["problems"]}
    failed_labels |= {os.path.basename(os.path.normpath(run)) for run in args.runs if run not in results}
    print()
    print("Runs that failed a check: %s" % (", ".join(sorted(failed_labels)) or "none"))
    if args.release is None:
        return 1 if failed or failed_labels else 0
    problems = release_verdict([os.path.basename(os.path.normpath(run)) for run in args.runs], failed_labels,
                               args.release)
    for problem in problems:
        print("pnr_summary: release rule: %s" % problem, file=sys.stderr)
    print("Release rule (%s and one other pass): %s" % (args.release, "FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
