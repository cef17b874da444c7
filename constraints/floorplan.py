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

# Row 10 holds 52 multipliers, 13, 14, 13 and 12 in the bands above. At FOLD
# 2 a chain takes 13, so the grade 7 build splits the row 13 to a band. The
# static placer's strict legalisation never ended with chain 3 one short.
CHAIN_REGIONS_FOLD2 = {
    0: (2, 1, 31, 30),
    1: (32, 1, 60, 30),
    2: (61, 1, 91, 30),
    3: (92, 1, 123, 30),
}

# Beamformer multipliers and block RAM: below the chain band, with multiplier
# rows 34 and 58 and block RAM rows 46, 70 and 82, so its registered
# multipliers leave row 10 to the chains.
BEAMFORMER_REGION = (0, 31, 125, 94)

# Only multipliers and block RAM are held in regions, and the logic follows
# them. With the logic held too (5,760 cells a chain, 36,000 in the
# beamformer) the static placer's strict legalisation took from 6 to over 27
# minutes, because its random search starts from a solver position that
# ignores regions (runs/pnr-g8-8.md).
BLOCKS = ("MULT18X18D", "DP16KD")

# The encode phase reference (PLL A's CLKOS) is sampled as data by a
# synchronizer in clk_link half a link cycle after its edge. Left free, the
# synchronizer sat mid-die and the route from PLL A took 3.8 to 4.2 ns of the
# 4.17 ns, so it sits beside PLL A (X 1, Y 4).
ENC_REF_REGION = (2, 1, 6, 8)

# Middle stage of the slot phase copies for the units away from PLL A's
# corner: links 2 and 3 on the right edge, the beamformer and the sequencer.
# Left free, the placer put all three stages at the unit, and the first hop
# from the slot timer crossed the die in 8.4 ns (runs/pnr-g8-17.md).
SLOT_MID_REGION = (56, 24, 84, 44)
SLOT_MID_UNITS = (2, 3, 4, 5)

# At FOLD 2 the beamformer and sequencer take the gearbox's phase, and their
# copies are removed in synthesis.
SLOT_MID_UNITS_FOLD2 = (2, 3)

# The grade 7 gearbox's first load step for the right-hand links' payload.
# Left free, the placer put it beside its load enables at the right edge,
# 8.4 ns of routing from the slot timer (runs/pnr-g7-5.md).
GEARBOX_MID_LINKS = (2, 3)

# ctx.cells gives a one-pass iterator, which a comprehension cannot take
cells = {}
for name, cell in ctx.cells:
    cells[name] = cell

chain_multipliers = 0
for name, cell in cells.items():
    if name.startswith("g_chain[0].u_chain.") and cell.type == "MULT18X18D":
        chain_multipliers += 1
chain_regions = CHAIN_REGIONS_FOLD2 if chain_multipliers > 12 else CHAIN_REGIONS

# unit prefix, region, cell types (None for all)
units = [("u_bf.", "beamformer", BEAMFORMER_REGION, BLOCKS)]
units += [(f"g_chain[{beam}].u_chain.", f"chain{beam}", box, BLOCKS) for beam, box in chain_regions.items()]
units += [("u_slot.u_ref.", "enc_ref_sync", ENC_REF_REGION, None)]

region_of = {}


def drives(cell, base):
    """Flip-flop whose Q net is the named register, since cell names can come
    from the D net and yosys names other nets after this one."""
    if cell.type != "TRELLIS_FF":
        return False
    for port_name, port in cell.ports:
        if port_name == "Q" and port.net is not None:
            net = port.net.name
            return net == base or net.startswith(base + "[")
    return False


# The sequencer's copy carries the phase only.
ctx.createRectangularRegion("slot_mid", *SLOT_MID_REGION)
for unit in SLOT_MID_UNITS_FOLD2 if chain_multipliers > 12 else SLOT_MID_UNITS:
    held = [name for name, cell in cells.items()
            if drives(cell, f"g_slot_copy[{unit}].mid_phase") or drives(cell, f"g_slot_copy[{unit}].g_first.mid_first")]
    expected = 2 if unit == 5 else 3
    if len(held) != expected:
        raise RuntimeError(f"floorplan: slot copy {unit} has {len(held)} middle stage registers, not {expected}")
    for name in held:
        region_of[name] = "slot_mid"

if chain_multipliers > 12:
    for link in GEARBOX_MID_LINKS:
        held = [name for name, cell in cells.items() if drives(cell, f"g_gearbox.u_gearbox.zero_data[{link}]")]
        if len(held) != 1:
            raise RuntimeError(f"floorplan: gearbox load step of link {link} has {len(held)} registers, not 1")
        region_of[held[0]] = "slot_mid"

for prefix, region, box, types in units:
    ctx.createRectangularRegion(region, *box)
    for name, cell in cells.items():
        if name.startswith(prefix) and (types is None or cell.type in types):
            region_of[name] = region

# The packer adds carry cells of its own ($nextpnr_CCU2C_*) at the ends of a
# split chain. They join the chain's cluster but match no prefix, and a
# cluster with one member outside the region never legalises (the static
# placer searches forever), so they take the region of their carry peers.
CARRY_PORTS = ("FCI", "FCO")


def carry_peers(cell):
    for port_name, port in cell.ports:
        net = port.net
        if port_name not in CARRY_PORTS or net is None:
            continue
        if net.driver.cell is not None:
            yield net.driver.cell.name
        for user in net.users:
            yield user.cell.name


added = 0
changed = True
while changed:
    changed = False
    for name, cell in cells.items():
        if name in region_of or not name.startswith("$nextpnr_CCU2C"):
            continue
        regions = {region_of[peer] for peer in carry_peers(cell) if peer in region_of}
        if len(regions) > 1:
            raise RuntimeError(f"floorplan: carry cell {name} joins regions {sorted(regions)}")
        if regions:
            region_of[name] = regions.pop()
            added += 1
            changed = True

# every carry link stays inside one region or outside all of them
for name, cell in cells.items():
    for peer in carry_peers(cell):
        if region_of.get(peer) != region_of.get(name):
            raise RuntimeError(f"floorplan: carry link {name} -> {peer} leaves its region")

counts = {}
for name, region in region_of.items():
    ctx.constrainCellToRegion(name, region)
    counts[region] = counts.get(region, 0) + 1

for region, count in sorted(counts.items()):
    print(f"floorplan: {count} cells in {region}")
print(f"floorplan: {added} packer carry cells follow their chains")
if len(counts) != len(units) + 1:
    raise RuntimeError("floorplan: a region matched no cells")
