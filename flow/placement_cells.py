# nextpnr pre-route or post-route hook: write every placed cell with its location (to $PLACEMENT_CELLS).
import os

output = os.environ.get("PLACEMENT_CELLS")
if not output:
    raise SystemExit("placement_cells: set PLACEMENT_CELLS to the output file")

# Device size from the bels, so that the picture shows the whole die
columns = rows = 0
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    columns = max(columns, location.x + 1)
    rows = max(rows, location.y + 1)

count = 0
with open(output, "w") as handle:
    handle.write("# grid %d %d\n" % (columns, rows))
    handle.write("cell\ttype\tx\ty\tz\n")
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        location = ctx.getBelLocation(cell.bel)
        handle.write("%s\t%s\t%d\t%d\t%d\n" % (name, cell.type, location.x, location.y, location.z))
        count += 1
print("placement_cells: %d placed cells written to %s" % (count, output))
