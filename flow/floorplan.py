# Pre-place hook: the floorplan of the specification as nextpnr regions
# Directions 0 and 1 (receive banks on the left edge) are held in the left 70 tile columns and
# directions 2 and 3 in the right 70, so each slice lies between its receive bank and the middle,
# and the two halves overlap by 15 columns for the log and capture path. The log, capture, SRAM and
# host units stay free. A region for each unit, as the specification draws it, stalled the static
# placer's strict legalisation, so only the halves are kept. Tile columns run 0 to 126.
#
# The static placer leaves some region cells a column or two outside their region. When the
# annealer's window has shrunk to one tile, it looks for a new bel only within one tile of the
# region edge and never gives up, so every bel type of a region must have bels in the two columns
# or rows inside each edge beyond which it has bels. Column 56 and 57 hold no block RAM, and a right
# region starting there hung nextpnr 0.11.1 with a slice block RAM left of it; 55 holds block RAM.
REGIONS = [
    ("gen_direction[0].", "left", (1, 1, 70, 94)),
    ("gen_direction[1].", "left", (1, 1, 70, 94)),
    ("gen_direction[2].", "right", (55, 1, 125, 94)),
    ("gen_direction[3].", "right", (55, 1, 125, 94)),
]
FREE_TYPES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF",
              "DELAYF", "DELAYG", "DCSC", "DQSBUFM")

for region, (x0, y0, x1, y1) in sorted({(name, box) for _, name, box in REGIONS}):
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

counts = [0] * len(REGIONS)
region_types = {}
for name, cell in ctx.cells:
    if str(cell.type) in FREE_TYPES:
        continue
    for index, (prefix, region, box) in enumerate(REGIONS):
        if str(name).startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            counts[index] += 1
            region_types.setdefault((region, box), set()).add(str(cell.type))
            break

# Bel columns and rows of each constrained type
places = {}
wanted = set().union(*region_types.values())
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind in wanted:
        location = ctx.getBelLocation(bel)
        places.setdefault(kind, set()).add((location.x, location.y))

# Edge check
for (region, (x0, y0, x1, y1)), kinds in sorted(region_types.items()):
    for kind in sorted(kinds):
        columns = {x for x, _ in places.get(kind, ())}
        rows = {y for _, y in places.get(kind, ())}
        edges = [("left", columns, x0, (x0, x0 + 1), min(columns, default=x0) < x0),
                 ("right", columns, x1, (x1 - 1, x1), max(columns, default=x1) > x1),
                 ("lower", rows, y0, (y0, y0 + 1), min(rows, default=y0) < y0),
                 ("upper", rows, y1, (y1 - 1, y1), max(rows, default=y1) > y1)]
        for side, present, edge, band, beyond in edges:
            if beyond and not present.intersection(band):
                raise RuntimeError("floorplan: %s region %s edge %d has no %s bel within one tile inside"
                                   % (region, side, edge, kind))

for (prefix, region, box), count in zip(REGIONS, counts):
    print("floorplan: %s %d cells in the %s region %s" % (prefix, count, region, box))
if min(counts) == 0:
    raise RuntimeError("floorplan: a direction matched no cell")
