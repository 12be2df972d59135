# Floorplan regions

# Run by nextpnr-ecp5 through --pre-place from the repository root. The
# LFE5U-85F grid is 126 columns by 95 rows. Bank 7 is the upper left edge,
# bank 6 the lower left, bank 2 the upper right and bank 3 the lower right.
# The block RAM rows are Y22, Y46, Y70 and Y82 and the multiplier rows Y10,
# Y34 and Y58.

import re

# Fix the spectra bank's block RAMs first
exec(open("flow/ram_placement.py").read())

# Each region is sized from the synthesized netlist for at most about half
# of its logic sites and 85 % of its free block RAM sites. The corner
# turn's block RAMs do not fit next to bank 6 beside the spectra bank, so
# they stay with the placer as in the RAM placement, and only its logic is
# bound. The read side of its download FIFO (read pointer, write pointer
# synchronizer, empty flag and storage) and the gates of the capture empty
# flag and read strobe go with the host region, because the parser decides
# on the empty flag every clk_usb cycle, while the write side only loads
# registers across the die. Each half of the download reset crossing goes
# with the logic of its own clock, and the reset request of each ADC with its
# edge region. The shared units of the centre are left free.
regions = [
    ("left_edge", 0, 0, 50, 55, r"^(probes\[[0-3]\]\.receive|adc_left|clocks\.adc_left_request(_stage)?)\.", True),
    ("right_edge", 76, 0, 126, 55, r"^(probes\[[4-7]\]\.receive|adc_right|clocks\.adc_right_request(_stage)?)\.", True),
    ("sdram", 0, 58, 44, 94, r"^memory\.(?!download_fifo\.|sdram_usb_reset\.(sync_b|join_b)\.|capture_empty_|capture_read_)", False),
    ("host", 88, 56, 126, 94, r"^((host|audio)\.|memory\.download_fifo\.(read_|empty|sync_write_ptr\.|storage\.)|memory\.capture_(empty|read)_|memory\.sdram_usb_reset\.(sync_b|join_b)\.)", True),
]

# Create the regions
for name, x0, y0, x1, y1, _, _ in regions:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# Count the sites of each region, the fixed block RAMs taken out
kinds = {"TRELLIS_COMB": "LUT", "TRELLIS_FF": "FF", "TRELLIS_RAMW": "RAMW", "DP16KD": "EBR", "MULT18X18D": "MUL"}
taken = set()
for name, cell in ctx.cells:
    if cell.type == "DP16KD" and "BEL" in cell.attrs:
        taken.add(str(cell.attrs["BEL"]))
sites = {name: dict.fromkeys(kinds.values(), 0) for name, *_ in regions}
for bel in ctx.getBels():
    kind = kinds.get(ctx.getBelType(bel))
    if kind is None or str(bel) in taken:
        continue
    location = ctx.getBelLocation(bel)
    for name, x0, y0, x1, y1, _, _ in regions:
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            sites[name][kind] += 1

# Bind cells by hierarchy name, block RAMs only where the region takes them
cells = {name: dict.fromkeys(kinds.values(), 0) for name, *_ in regions}
for cell_name, cell in ctx.cells:
    for name, _, _, _, _, pattern, with_rams in regions:
        if re.match(pattern, cell_name):
            if cell.type == "DP16KD" and not with_rams:
                break
            ctx.constrainCellToRegion(cell_name, name)
            kind = kinds.get(cell.type)
            if kind is not None:
                cells[name][kind] += 1
            break

# Report each region's fill and stop on one that cannot hold its cells
for name, *_ in regions:
    fill = ", ".join(f"{kind} {cells[name][kind]} of {sites[name][kind]}" for kind in kinds.values())
    print(f"floorplan: {name}: {fill}")
    for kind in kinds.values():
        if cells[name][kind] > sites[name][kind]:
            raise RuntimeError(f"floorplan: {name} has {cells[name][kind]} {kind} cells for {sites[name][kind]} sites")
