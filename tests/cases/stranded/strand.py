# Test pre-route hook: move the flop that drives stage[8] far from the rest of the chain
import os

target = None
for name, cell in ctx.cells:
    for entry in cell.ports:
        if str(entry.first) == "Q" and entry.second.net is not None and str(entry.second.net.name) == "stage[8]":
            target = cell
if target is None:
    raise RuntimeError("strand: no flop drives stage[8]")

here = ctx.getBelLocation(target.bel)
shift = int(os.environ.get("STRAND_SHIFT", "60"))
old_bel = target.bel
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) != "TRELLIS_FF" or not ctx.checkBelAvail(bel):
        continue
    location = ctx.getBelLocation(bel)
    if abs(location.x - here.x) + abs(location.y - here.y) < shift:
        continue
    ctx.unbindBel(old_bel)
    ctx.bindBel(bel, target, STRENGTH_LOCKED)
    if ctx.isBelLocationValid(bel, False):
        print("strand: moved %s from (%d, %d) to (%d, %d)" % (target.name, here.x, here.y, location.x, location.y))
        break
    ctx.unbindBel(bel)
    ctx.bindBel(old_bel, target, STRENGTH_LOCKED)
else:
    raise RuntimeError("strand: no free bel far enough")
