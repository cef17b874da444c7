# Region constraints, run by nextpnr-ecp5 with --pre-place (scripts/pnr.sh).
# Grid of the LFE5U-85F: X 0 to 125, Y 0 (top edge) to 94. Multiplier rows
# are at Y 10, 34 and 58, block RAM rows at Y 22, 46, 70 and 82.

# receive chains: the top band, one column band each, multiplier row 10
CHAIN_REGIONS = {
    0: (2, 1, 31, 30),
    1: (32, 1, 62, 30),
    2: (63, 1, 93, 30),
    3: (94, 1, 123, 30),
}

# beamformer: below the chain band, with multiplier rows 34 and 58 and block
# RAM rows 46, 70 and 82; its registered multipliers must not take row 10
BEAMFORMER_REGION = (0, 31, 125, 94)

counts = {}
ctx.createRectangularRegion("beamformer", *BEAMFORMER_REGION)
for name, cell in ctx.cells:
    if name.startswith("u_bf."):
        ctx.constrainCellToRegion(name, "beamformer")
        counts["beamformer"] = counts.get("beamformer", 0) + 1

for beam, (x0, y0, x1, y1) in CHAIN_REGIONS.items():
    region = f"chain{beam}"
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    prefix = f"g_chain[{beam}].u_chain."
    for name, cell in ctx.cells:
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            counts[region] = counts.get(region, 0) + 1

for region, count in sorted(counts.items()):
    print(f"floorplan: {count} cells in {region}")
if len(counts) != len(CHAIN_REGIONS) + 1:
    raise RuntimeError("floorplan: a region matched no cells")
