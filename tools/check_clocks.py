#!/usr/bin/env python3
"""Check every FREQUENCY of the timing constraints against the clock table of the clock and reset plan."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DIRECTIONS = range(4)

# LPF target of each clock of the table, where the two names differ
TARGETS = {("PORT", "osc_in"): "osc_clk"}
FREQUENCY = re.compile(r'^FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHz;$')
ROW = re.compile(r"^\s*\* - (.*)$")
CELL = re.compile(r"^\s+- (.*)$")


class ClockError(Exception):
    pass


def clock_table(spec_text):
    # The first list-table after the Clocks heading, as (net, MHz) rows
    lines = spec_text.splitlines()
    try:
        start = next(i for i, text in enumerate(lines)
                     if text == "Clocks" and i + 1 < len(lines) and set(lines[i + 1]) == {"-"})
    except StopIteration:
        raise ClockError("clock table: no Clocks section")
    rows, current = [], None
    for text in lines[start + 2:]:
        if text and not text[0].isspace() and not text.startswith("..") and rows:
            break
        match = ROW.match(text)
        if match:
            current = [match.group(1).strip()]
            rows.append(current)
            continue
        match = CELL.match(text)
        if match and current is not None:
            current.append(match.group(1).strip())
    if len(rows) < 2 or not rows[0][0].startswith("Clock") or "Frequency" not in rows[0]:
        raise ClockError("clock table: no Clock and Frequency columns")
    column = rows[0].index("Frequency")
    table = {}
    for row in rows[1:]:
        name = re.match(r"``([^`]+)``", row[0])
        match = re.fullmatch(r"([0-9.]+) MHz", row[column]) if len(row) > column else None
        if not name or not match:
            raise ClockError(f"clock table: cannot read the row {row[0]!r}")
        net = name.group(1)
        nets = [net.replace("[d]", f"[{d}]") for d in DIRECTIONS] if "[d]" in net else [net]
        for each in nets:
            table[each] = float(match.group(1))
    return table


def check(lpf_text, spec_text):
    table = clock_table(spec_text)
    problems, seen = [], {}
    for number, raw in enumerate(lpf_text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line.startswith("FREQUENCY"):
            continue
        match = FREQUENCY.match(line)
        if not match:
            problems.append(f"line {number}: cannot parse {line!r}")
            continue
        kind, target, value = match.group(1), match.group(2), float(match.group(3))
        clock = TARGETS.get((kind, target), target)
        if clock in seen:
            problems.append(f"line {number}: {clock} constrained again (first on line {seen[clock]})")
            continue
        seen[clock] = number
        if clock not in table:
            problems.append(f"line {number}: {clock} is missing from the clock table")
        elif abs(table[clock] - value) > 1e-6:
            problems.append(f"line {number}: {clock} at {value:g} MHz, the clock table gives {table[clock]:g} MHz")
    for clock in sorted(set(table) - set(seen)):
        problems.append(f"{clock}: no FREQUENCY constraint")
    return problems, len(seen)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", type=Path, default=ROOT / "constraints" / "timing.lpf")
    parser.add_argument("--plan", type=Path, default=ROOT / "doc" / "clocks_and_resets.rst")
    args = parser.parse_args()
    try:
        problems, count = check(args.lpf.read_text(), args.plan.read_text())
    except (OSError, ClockError) as error:
        print(f"check_clocks: {error}")
        return 1
    for problem in problems:
        print(f"check_clocks: {args.lpf}: {problem}")
    if problems:
        print(f"check_clocks: FAIL, {len(problems)} problems")
        return 1
    print(f"check_clocks: {count} FREQUENCY constraints match the clock table of {args.plan.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
