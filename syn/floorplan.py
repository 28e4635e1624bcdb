# nextpnr runs this file before placement and provides ctx.

# CHANNEL REGIONS
# Channel 0 takes the left half of the die and channel 1 the right, each beside the bank of its link.
regions = {
    "channels[0].": ("channel0", 2, 2, 62, 93),
    "channels[1].": ("channel1", 64, 2, 124, 93),
}

for prefix, (region, x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

placed = {region: 0 for region, *_ in regions.values()}
for name, cell in ctx.cells:
    for prefix, (region, *_) in regions.items():
        if name.startswith(prefix) and cell.type not in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA"):
            ctx.constrainCellToRegion(name, region)
            placed[region] += 1
            break

for region, count in placed.items():
    print(f"floorplan: {count} cells constrained to {region}")
