# Pre-place hook: the floorplan of the specification as nextpnr regions
# Directions 0 and 1 (receive banks on the left edge) are held in the left 70 tile columns and
# directions 2 and 3 in the right 70, so each slice lies between its receive bank and the middle,
# and the two halves overlap by 15 columns for the log and capture path. The log, capture, SRAM and
# host units stay free. A region for each unit, as the specification draws it, stalled the static
# placer's strict legalisation, so only the halves are kept. Tile columns run 0 to 126.
REGIONS = [
    ("gen_direction[0].", "left", (1, 1, 70, 94)),
    ("gen_direction[1].", "left", (1, 1, 70, 94)),
    ("gen_direction[2].", "right", (56, 1, 125, 94)),
    ("gen_direction[3].", "right", (56, 1, 125, 94)),
]
FREE_TYPES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF",
              "DELAYF", "DELAYG", "DCSC", "DQSBUFM")

for region, (x0, y0, x1, y1) in sorted({(name, box) for _, name, box in REGIONS}):
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

counts = [0] * len(REGIONS)
for name, cell in ctx.cells:
    if str(cell.type) in FREE_TYPES:
        continue
    for index, (prefix, region, _) in enumerate(REGIONS):
        if str(name).startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            counts[index] += 1
            break

for (prefix, region, box), count in zip(REGIONS, counts):
    print("floorplan: %s %d cells in the %s region %s" % (prefix, count, region, box))
if min(counts) == 0:
    raise RuntimeError("floorplan: a direction matched no cell")
