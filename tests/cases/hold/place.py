# nextpnr pre-place hook: launch and capture flop two tiles apart in one row
spots = {"launch": (20, 20), "capture": (22, 20)}

for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    for prefix, (x, y) in spots.items():
        if not str(name).startswith(prefix):
            continue
        for bel in ctx.getBels():
            location = ctx.getBelLocation(bel)
            if location.x == x and location.y == y and ctx.getBelType(bel) == "TRELLIS_FF":
                cell.setAttr("BEL", str(bel))
                break
