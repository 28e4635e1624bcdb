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

# LINE 3 RECEIVE CLOCK
# The chip database has no wire from the E13 pad (PCLKT1_1) into its PCLK input, whose only other
# source is the pad's DLLDELD, and nextpnr does not take that cell. feed_rxc[3] therefore reaches
# its DCC through the fabric, by a way that changed with the seed. The DCC is moved to TDCC8 and the
# shortest way there is locked, so every seed has the same clock delay for line 3.
fixed_clock_routes = {
    "feed_rxc[3]": ("X67/Y0/TDCC8", [
        "X69/Y0/0_0_JPADDIA_PIO->0_0_JDIA",
        "X69/Y0/0_0_JDIA->0_1_JQ0",
        "X69/Y1/0_0_JQ0->0_0_H01W0100",
        "X68/Y1/1_0_H01W0100->-3_0_H06W0303",
        "X62/Y1/3_0_H06W0303->0_0_H01W0100",
        "X61/Y1/1_0_H01W0100->0_0_JD7",
        "X67/Y0/-6_1_JD7->-67_0_G_JTLQPCLKCIB0",
        "X68/Y0/-68_0_G_JTLQPCLKCIB0->-68_0_G_TDCC8CLKI",
        "X67/Y0/-67_0_G_TDCC8CLKI->-67_0_G_CLKI_TDCC8",
    ]),
}


def members(sequence):
    # The Python bindings return iterators without __iter__.
    iterator = sequence.__iter__()
    while True:
        try:
            yield iterator.__next__()
        except StopIteration:
            return


for port, (dcc_bel, pips) in fixed_clock_routes.items():
    pad = ctx.cells[f"{port}$tr_io"]
    net = pad.ports["O"].net
    loads = [user.cell for user in members(net.users)]
    if len(loads) != 1 or loads[0].type != "DCCA":
        raise RuntimeError(f"{port} must drive one DCCA and nothing else")
    buffer = loads[0]

    if buffer.bel != dcc_bel:
        if not ctx.checkBelAvail(dcc_bel):
            raise RuntimeError(f"{dcc_bel} is taken, so {port} cannot have its fixed route")
        ctx.unbindBel(buffer.bel)
        ctx.bindBel(dcc_bel, buffer, STRENGTH_LOCKED)

    start = ctx.getBelPinWire(pad.attrs["BEL"], "O")
    end = ctx.getBelPinWire(dcc_bel, "CLKI")
    wire = start
    for pip in pips:
        if ctx.getPipSrcWire(pip) != wire:
            raise RuntimeError(f"fixed route of {port} breaks at {pip}")
        wire = ctx.getPipDstWire(pip)
    if wire != end:
        raise RuntimeError(f"fixed route of {port} ends at {wire}, not at {end}")

    ctx.bindWire(start, net, STRENGTH_LOCKED)
    for pip in pips:
        ctx.bindPip(pip, net, STRENGTH_LOCKED)
    print(f"floorplan: {port} routed to {dcc_bel} through {len(pips)} fixed pips")
