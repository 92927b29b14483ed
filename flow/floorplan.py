# tx domain beside the egress pins of bank 3 (right edge, rows 38 to 92), with block RAM rows 70
# and 82 inside for the egress FIFO. Without it the placer pulls the egress line and the tx
# counters towards the register block at the top of the die.
TX_REGION = "tx_domain"
TX_UNITS = ("tx_path.", "tx_counters.", "tx_error_stretch.")

ctx.createRectangularRegion(TX_REGION, 92, 56, 125, 94)

constrained = 0
for name, cell in ctx.cells:
    if name.startswith(TX_UNITS):
        ctx.constrainCellToRegion(name, TX_REGION)
        constrained += 1

print(f"floorplan: {constrained} cells of the tx domain in region {TX_REGION}")
if constrained == 0:
    raise SystemExit("floorplan: no tx cell found")
