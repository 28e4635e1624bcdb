# nextpnr runs this file before placement and provides ctx.

# CHANNEL REGIONS
# Channel 0 takes the left half of the die and channel 1 the right, each beside the bank of its link.
channels = {
    "channels[0].": ("channel0", 2, 2, 62, 93),
    "channels[1].": ("channel1", 64, 2, 124, 93),
}

# FLATTENER REGIONS
# Each flattener gets a rectangle of its own, centred in its channel's region, grown row and column in
# turn until its logic cells fill FLATTENER_FILL of the logic cells inside and it holds twice the block
# RAMs that the flattener needs. The channel's region still covers the rectangle, so the rest of the
# channel can use what the flattener leaves, its block RAMs included.
FLATTENER = "flattening."
FLATTENER_FILL = 0.75
RAM_SPARE = 2
SKIPPED = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA")

bels = {"TRELLIS_COMB": {}, "DP16KD": {}, "MULT18X18D": {}}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in bels:
        loc = ctx.getBelLocation(bel)
        bels[kind][(loc.x, loc.y)] = bels[kind].get((loc.x, loc.y), 0) + 1


def capacity(x0, y0, x1, y1, kind="TRELLIS_COMB"):
    return sum(count for (x, y), count in bels[kind].items() if x0 <= x <= x1 and y0 <= y <= y1)


needed = {prefix: {kind: 0 for kind in bels} for prefix in channels}
for name, cell in ctx.cells:
    for prefix in channels:
        if name.startswith(prefix + FLATTENER) and cell.type in bels:
            needed[prefix][cell.type] += 1

regions = {}
for prefix, (channel, x0, y0, x1, y1) in channels.items():
    ctx.createRectangularRegion(channel, x0, y0, x1, y1)
    centre_x, centre_y = (x0 + x1) // 2, (y0 + y1) // 2
    left, right, bottom, top = centre_x, centre_x, centre_y, centre_y
    grow_wide = True
    while ((capacity(left, bottom, right, top) * FLATTENER_FILL < needed[prefix]["TRELLIS_COMB"]
            or capacity(left, bottom, right, top, "DP16KD") < RAM_SPARE * needed[prefix]["DP16KD"])
           and (left > x0 or right < x1 or bottom > y0 or top < y1)):
        if grow_wide and (left > x0 or right < x1):
            left, right = max(x0, left - 1), min(x1, right + 1)
        elif bottom > y0 or top < y1:
            bottom, top = max(y0, bottom - 1), min(y1, top + 1)
        grow_wide = not grow_wide
    flattener = channel + "_flattener"
    ctx.createRectangularRegion(flattener, left, bottom, right, top)
    regions[prefix] = (channel, flattener, (left, bottom, right, top))

constrained = {}
for name, cell in ctx.cells:
    if cell.type in SKIPPED:
        continue
    for prefix, (channel, flattener, _) in regions.items():
        if name.startswith(prefix):
            region = flattener if name.startswith(prefix + FLATTENER) else channel
            ctx.constrainCellToRegion(name, region)
            constrained[region] = constrained.get(region, 0) + 1
            break

for prefix, (channel, flattener, box) in regions.items():
    print(f"floorplan: {constrained.get(channel, 0)} cells constrained to {channel}")
    print(f"floorplan: {constrained.get(flattener, 0)} cells constrained to {flattener}, x {box[0]} to {box[2]}, "
          f"y {box[1]} to {box[3]}")
    for kind in bels:
        print(f"floorplan:   {kind} {needed[prefix][kind]} of {capacity(*box, kind)}")
