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

# Overflow buffer blocks, each group of four banks on 16 adjacent sites, groups 0 to 2 in block
# RAM row 22 and groups 3 to 5 in row 46. The placer otherwise scatters the four blocks of a bank
# over both rows, and the group's address, write data and read multiplexer cross the die.
BUFFER_ROWS = (22, 46)
BUFFER_GROUPS = 6
BANKS_PER_GROUP = 4
BLOCKS_PER_BANK = 4

sites = {row: [] for row in BUFFER_ROWS}
for bel in list(ctx.getBels()):
    if ctx.getBelType(bel) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        if loc.y in sites:
            sites[loc.y].append((loc.x, bel))

cells = {}
for name, cell in ctx.cells:
    cells[name] = cell

buffer_blocks = 0
core_cells = 0
for name, cell in cells.items():
    if name.startswith("core."):
        core_cells += 1
        if name.startswith("core.buffer.") and cell.type == "DP16KD":
            buffer_blocks += 1

# the small designs of the flow's own tests have a tx unit but no core
groups = BUFFER_GROUPS if core_cells else 0
if groups == 0:
    print("floorplan: no core in this design, no buffer blocks placed")

per_row = BUFFER_GROUPS // len(BUFFER_ROWS) * BANKS_PER_GROUP * BLOCKS_PER_BANK
placed = 0
for group in range(groups):
    row = sorted(sites[BUFFER_ROWS[group // 3]])
    # the row's middle sites, leaving its ends to the link and egress FIFOs
    margin = (len(row) - per_row) // 2
    for bank in range(BANKS_PER_GROUP):
        for block in range(BLOCKS_PER_BANK):
            name = f"core.buffer.group[{group}].bank[{bank}].mem.0.{block}"
            if name not in cells:
                raise SystemExit(f"floorplan: no buffer block {name}")
            index = margin + (group % 3) * BANKS_PER_GROUP * BLOCKS_PER_BANK + bank * BLOCKS_PER_BANK + block
            cells[name].setAttr("BEL", row[index][1])
            placed += 1

if core_cells:
    print(f"floorplan: {placed} buffer blocks on rows {BUFFER_ROWS[0]} and {BUFFER_ROWS[1]}")
if placed != buffer_blocks:
    raise SystemExit(f"floorplan: {buffer_blocks} buffer blocks in the design, {placed} placed")
