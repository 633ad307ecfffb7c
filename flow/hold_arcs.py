# nextpnr post-route hook: write the routed arc delays that tools/hold_check.py needs (to $HOLD_ARCS).
#
# getNetinfoRouteDelay gives only the slow figure, so we add up the pips of every routed arc
# ourselves, once with their min and once with their max delay. Clock nets also keep their whole
# wire tree, which the checker needs for the clock arrival at each register and the shared part.
import json
import os

output = os.environ.get("HOLD_ARCS")
if not output:
    raise SystemExit("hold_arcs: set HOLD_ARCS to the output file")

CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK", "SCLK", "ECLK", "CLKI", "PCLK"}


def net_tree(net):
    # A comprehension over net.wires fails in nextpnr's Python (its iterator is not iterable), so plain loops
    tree = {}
    for entry in net.wires:
        pip = entry.second.pip
        if pip is None:
            tree[str(entry.first)] = None
        else:
            delay = ctx.getPipDelay(pip)
            tree[str(entry.first)] = (str(ctx.getPipSrcWire(pip)), delay.minDelay(), delay.maxDelay())
    return tree


def walk(tree, source, sink, memo):
    # Sum of pip delays from the source wire to one sink wire, or the wire where the chain stops
    chain = []
    cursor = sink
    while cursor != source and cursor not in memo:
        step = tree.get(cursor)
        if step is None:
            break
        chain.append((cursor, step[1], step[2]))
        cursor = step[0]
    if cursor == source:
        base = (0, 0, None)
    elif cursor in memo:
        base = memo[cursor]
    else:
        base = (0, 0, cursor)
    low, high, stop = base
    for wire, step_low, step_high in reversed(chain):
        low += step_low
        high += step_high
        memo[wire] = (low, high, stop)
    return base if not chain else memo[chain[0][0]]


cells = {}
for name, cell in ctx.cells:
    entry = {"type": str(cell.type)}
    if cell.bel is not None:
        location = ctx.getBelLocation(cell.bel)
        entry["bel"] = str(cell.bel)
        entry["x"] = location.x
        entry["y"] = location.y
    cells[str(name)] = entry

nets = []
clock_trees = {}
broken = 0
for name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None or driver.cell.bel is None:
        continue
    users = []
    for user in net.users:
        users.append(user)
    if not users:
        continue

    tree = net_tree(net)
    source = str(ctx.getBelPinWire(driver.cell.bel, str(driver.port)))
    memo = {}
    arcs = []
    clocked = False
    for user in users:
        port = str(user.port)
        if port in CLOCK_PORTS:
            clocked = True
        if user.cell.bel is None:
            raise SystemExit("hold_arcs: cell %s is not placed" % user.cell.name)
        sink = str(ctx.getBelPinWire(user.cell.bel, port))
        low, high, stop = walk(tree, source, sink, memo)
        if stop is not None:
            broken += 1
        arcs.append([str(user.cell.name), port, low, high, sink, stop])
    nets.append({"name": str(name), "driver": [str(driver.cell.name), str(driver.port)], "source": source,
                 "users": arcs})
    if clocked:
        clock_trees[str(name)] = tree

with open(output, "w") as handle:
    json.dump({"format": "hold-arcs 1", "delay_unit_ns": ctx.getDelayNS(1000) / 1000.0, "cells": cells,
               "nets": nets, "clock_trees": clock_trees}, handle)
print("hold_arcs: %d nets, %d clock trees, %d arcs not traced to their source, written to %s"
      % (len(nets), len(clock_trees), broken, output))
