#!/usr/bin/env python3
"""Check that every unit of every direction survived synthesis, from the cell counts of the netlist."""

import argparse
import collections
import json
import re
import sys

# Each unit must keep at least half the cells of the first full-size netlist (runs/2026-12-21-full-1)
MINIMUM_CELLS = {
    "u_rx": 340,
    "u_slice.u_align": 1500,
    "u_slice.u_rs": 5000,
    "u_slice.u_blocks": 1400,
    "u_slice.u_oam": 500,
    "u_slice.u_counters": 500,
    "u_slice.u_result": 450,
}
DIRECTIONS = 4
# Shared units, about half the cells of the first whole-image netlist (runs/2026-12-21-full-3)
SHARED_MINIMUM_CELLS = {
    "u_event_log": 2400,
    "u_capture": 1600,
    "u_sram_controller": 1500,
    "u_core_registers": 3500,
    "u_osc_registers": 400,
    "u_host_network": 1100,
    "u_host_protocol": 2800,
    "u_mdio": 50,
    "u_clock_reset": 270,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="monitor_top")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    if args.top not in modules:
        print(f"synth_check: no module {args.top} in {args.netlist}")
        return 1
    counts = collections.Counter()
    shared = collections.Counter()
    pattern = re.compile(r"gen_direction\[(\d)\]\.(u_rx|u_slice\.u_\w+)")
    for name, cell in modules[args.top]["cells"].items():
        hierarchy = cell.get("attributes", {}).get("hdlname", name).replace(" ", ".")
        match = pattern.match(hierarchy)
        if match:
            counts[(int(match.group(1)), match.group(2))] += 1
        shared[hierarchy.split(".")[0]] += 1
    problems = 0
    for direction in range(DIRECTIONS):
        for unit, minimum in MINIMUM_CELLS.items():
            found = counts[(direction, unit)]
            if found < minimum:
                print(f"synth_check: direction {direction} {unit} has {found} cells, at least {minimum} expected")
                problems += 1
    for unit, minimum in SHARED_MINIMUM_CELLS.items():
        if shared[unit] < minimum:
            print(f"synth_check: {unit} has {shared[unit]} cells, at least {minimum} expected")
            problems += 1
    total = sum(counts.values()) + sum(shared[unit] for unit in SHARED_MINIMUM_CELLS)
    if problems:
        print(f"synth_check: FAIL, {problems} units short")
        return 1
    print(f"synth_check: {DIRECTIONS} directions x {len(MINIMUM_CELLS)} units and {len(SHARED_MINIMUM_CELLS)} shared "
          f"units present, {total} cells")
    for unit in SHARED_MINIMUM_CELLS:
        print(f"synth_check: {unit} {shared[unit]} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
