# nextpnr --pre-place script: binds the block RAMs of the link FIFOs to the sites nearest
# their pins before placement (doc/floorplan.rst, "Locked block RAMs").
#
# usage: nextpnr-ecp5 ... --pre-place flow/place_lock.py
#
# The placer would otherwise take any free site, and on some seeds it spread the user up
# link's four FIFO RAMs from x = 4 to x = 118, so that the link's lane_clk logic stretched
# from the far side of the die to its pins at the right edge (runs/full-11).
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
import crossings as cx  # noqa: E402

# FIFO RAMS AND TARGET TILES
# The user up link's lanes leave at x = 126, y = 11 to 35, the radio TX link's at y = 38
# to 92 (pin and bank plan).
GROUPS = [
    ("u_core.u_up_tx.u_fifo.g_ebr.u_ram.", (126, 22)),
    ("u_core.u_tx_link.u_fifo.g_ebr.u_ram.", (126, 70)),
]


def distance(loc, target):
    return abs(loc.x - target[0]) + abs(loc.y - target[1])


free = [bel for bel in cx.items(ctx.getBels()) if str(ctx.getBelType(bel)) == "DP16KD" and ctx.checkBelAvail(bel)]
bound = []

for prefix, target in GROUPS:
    cells = sorted(name for name, cell in cx.items(ctx.cells) if name.startswith(prefix) and str(cell.type) == "DP16KD")
    if not cells:
        raise SystemExit("place_lock: no block RAM named %s*" % prefix)
    free.sort(key=lambda bel: (distance(ctx.getBelLocation(bel), target), str(bel)))
    for name in cells:
        bel = free.pop(0)
        ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)
        loc = ctx.getBelLocation(bel)
        bound.append("%s -> X%d/Y%d/%d" % (name, loc.x, loc.y, loc.z))

for line in bound:
    print("place_lock: " + line)
