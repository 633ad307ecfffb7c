# nextpnr pre-route hook: move cells that the placer left far from every cell they connect to.
# At 86% of the logic cells the static placer's legalisation now and then puts a single flop or LUT
# tens of columns away from the group that it belongs to, and the refinement does not bring it back
# (a flop of the request stage 130 tiles from its users, the SRAM error register 80 columns away).
# Such a cell alone decides a seed. The hook looks at every flop fed through M and every logic LUT
# that feeds no flop's DI, with the cells it connects to over non-clock nets of at most FANOUT
# users. A cell is far when it lies at least FAR tiles (Manhattan) from the median place of those
# cells, and stranded when it is far and every one of those cells that is not far itself lies at
# least FAR tiles away, and those cells lie within FAR tiles of their median place (spread) as one
# group. A cell between two groups, with a neighbour close by or with its neighbours spread over
# the die (a copy stage between I/O registers and the fabric, a reset head stage), is therefore left
# alone, and two stranded cells side by side are both taken. A stranded cell moves to the nearest
# free bel of its type around the median place of its neighbours that are not far, at which the
# slice stays valid and which lies nearer to one of those neighbours than the cell does now. A free
# flop place is valid only beside flops of the same clock and reset, and in the dense middle of the
# die the first such place can lie more than 40 tiles out, so the search goes on up to
# SEARCH_RADIUS tiles. Carry, RAM and I/O cells and cells with a fixed bel stay where they are. The
# placer has locked every bel by then, and a moved cell is locked again. Each move is printed, and
# the hook fails if a move leaves the old slice invalid.
import os

FANOUT = 48
FAR = int(os.environ.get("STRANDED_FAR", "20"))
SEARCH_RADIUS = 100


def entries(mapping):
    for entry in mapping:
        yield str(entry.first), entry.second


def param(cell, key):
    for name, value in entries(cell.params):
        if name == key:
            return str(value)
    return None


def port_net(cell, port):
    for name, info in entries(cell.ports):
        if name == port:
            return info.net
    return None


def is_clock(net):
    name = str(net.name)
    if name.startswith("$glbnet$") or name.startswith("$earlynet$"):
        return True
    driver = net.driver.cell
    return driver is not None and str(driver.type) in ("DCCA", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF")


def movable(cell):
    kind = str(cell.type)
    if cell.bel is None:
        return False
    for name, _ in entries(cell.attrs):
        if name == "BEL":
            return False
    if kind == "TRELLIS_FF":
        return port_net(cell, "DI") is None
    if kind == "TRELLIS_COMB":
        if param(cell, "MODE") not in (None, "LOGIC"):
            return False
        output = port_net(cell, "F")
        if output is None:
            return False
        for user in output.users:
            if str(user.cell.type) == "TRELLIS_FF" and str(user.port) == "DI":
                return False
        for pin in ("OFX", "FXA", "FXB", "F1", "FCI", "FCO"):
            if port_net(cell, pin) is not None:
                return False
        return True
    return False


def neighbours(cell):
    found = []
    for _, info in entries(cell.ports):
        net = info.net
        if net is None or is_clock(net):
            continue
        users = list(net.users)
        if len(users) > FANOUT:
            continue
        others = [net.driver.cell] + [user.cell for user in users]
        for other in others:
            if other is None or other.name == cell.name or other.bel is None:
                continue
            found.append(other)
    return found


def median(values):
    ordered = sorted(values)
    return ordered[len(ordered) // 2]


# Free bels of the two movable types by tile
tiles = {}
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind in ("TRELLIS_FF", "TRELLIS_COMB"):
        location = ctx.getBelLocation(bel)
        tiles.setdefault((kind, location.x, location.y), []).append(bel)


def place_of(cell):
    location = ctx.getBelLocation(cell.bel)
    return location.x, location.y


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Far cells: at least FAR from the median place of their neighbours
found = {}
far = set()
for name, cell in ctx.cells:
    if not movable(cell):
        continue
    others = neighbours(cell)
    if len(others) < 2:
        continue
    places = [place_of(other) for other in others]
    centre = (median([x for x, _ in places]), median([y for _, y in places]))
    if distance(place_of(cell), centre) >= FAR:
        found[str(name)] = (cell, others)
        far.add(str(name))

# Stranded cells: far, and FAR or more from every neighbour that is not far itself
candidates = []
for name, (cell, others) in found.items():
    kept = [place_of(other) for other in others if str(other.name) not in far]
    if len(kept) < 2:
        continue
    here = place_of(cell)
    nearest = min(distance(here, place) for place in kept)
    if nearest >= FAR:
        centre = (median([x for x, _ in kept]), median([y for _, y in kept]))
        spread = median([distance(place, centre) for place in kept])
        if spread < FAR:
            candidates.append((nearest, name, cell, centre, spread, kept))

moved = 0
for nearest, name, cell, (centre_x, centre_y), spread, kept in sorted(candidates, key=lambda c: (-c[0], c[1])):
    kind = str(cell.type)
    old_bel = cell.bel
    old = ctx.getBelLocation(old_bel)
    placed = None
    for radius in range(SEARCH_RADIUS + 1):
        ring = [(centre_x + dx, centre_y + dy) for dx in range(-radius, radius + 1) for dy in range(-radius, radius + 1)
                if abs(dx) + abs(dy) == radius]
        for x, y in ring:
            bels = tiles.get((kind, x, y), ())
            if not bels or min(distance((x, y), place) for place in kept) >= nearest:
                continue
            for bel in bels:
                if not ctx.checkBelAvail(bel):
                    continue
                ctx.unbindBel(old_bel)
                ctx.bindBel(bel, cell, STRENGTH_LOCKED)
                if ctx.isBelLocationValid(bel, False):
                    placed = bel
                    break
                ctx.unbindBel(bel)
                ctx.bindBel(old_bel, cell, STRENGTH_LOCKED)
            if placed is not None:
                break
        if placed is not None:
            break
    if placed is None:
        print("stranded_cells: %s %s at (%d, %d), %d tiles from its nearest cell, median (%d, %d): no free valid bel within %d"
              % (kind, name, old.x, old.y, nearest, centre_x, centre_y, SEARCH_RADIUS))
        continue
    if not ctx.isBelLocationValid(old_bel, False):
        raise RuntimeError("stranded_cells: moving %s left its old slice invalid" % name)
    new = ctx.getBelLocation(placed)
    moved += 1
    print("stranded_cells: moved %s %s from (%d, %d) to (%d, %d), %d tiles from its nearest cell, median (%d, %d), spread %d"
          % (kind, name, old.x, old.y, new.x, new.y, nearest, centre_x, centre_y, spread))

print("stranded_cells: %d far, %d stranded, %d moved" % (len(far), len(candidates), moved))
