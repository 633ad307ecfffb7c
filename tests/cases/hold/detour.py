# nextpnr pre-route hook: route the capture flop's clock through a tile 30 columns away.
# The clock then reaches the capture flop about 1 ns after the launch flop, which breaks hold.
import heapq


def location(wire):
    x, y = str(wire).split("/")[0:2]
    return int(x[1:]), int(y[1:])


def distance(wire, goal):
    x, y = location(wire)
    return abs(x - goal[0]) + abs(y - goal[1])


def search(start, goal, finished):
    # Best-first search downhill over free wires, towards one tile
    frontier = [(distance(start, goal), str(start), start)]
    parent = {str(start): None}
    while frontier:
        _, _, wire = heapq.heappop(frontier)
        if finished(wire):
            path = []
            while parent[str(wire)] is not None:
                pip = parent[str(wire)]
                path.append(pip)
                wire = ctx.getPipSrcWire(pip)
            return list(reversed(path))
        if len(parent) > 400000:
            break
        for pip in ctx.getPipsDownhill(wire):
            target = ctx.getPipDstWire(pip)
            if str(target) in parent or not ctx.checkWireAvail(target) or not ctx.checkPipAvail(pip):
                continue
            parent[str(target)] = pip
            heapq.heappush(frontier, (distance(target, goal), str(target), target))
    raise SystemExit("detour: no route to tile %s" % (goal,))


clock = None
for name, net in ctx.nets:
    for user in net.users:
        if str(user.port) == "CLK" and str(user.cell.name).startswith("capture"):
            clock, sink_cell = net, user.cell
if clock is None:
    raise SystemExit("detour: no clock pin on the capture flop")

source = ctx.getBelPinWire(clock.driver.cell.bel, str(clock.driver.port))
sink = ctx.getBelPinWire(sink_cell.bel, "CLK")
column, row = location(sink)
waypoint = (column + 30, row + 10)

outward = search(source, waypoint, lambda wire: distance(wire, waypoint) == 0)
back = search(ctx.getPipDstWire(outward[-1]), (column, row), lambda wire: str(wire) == str(sink))
ctx.bindWire(source, clock, STRENGTH_LOCKED)
for pip in outward + back:
    ctx.bindPip(pip, clock, STRENGTH_LOCKED)
