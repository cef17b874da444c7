# Region constraints, run by nextpnr-ecp5 with --pre-place (scripts/pnr.sh).
# Grid of the LFE5U-85F: X 0 to 125, Y 0 (top edge) to 94. Multiplier rows
# are at Y 10, 34 and 58, block RAM rows at Y 22, 46, 70 and 82.
import re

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
# copies are not built.
SLOT_MID_UNITS_FOLD2 = (2, 3)

# The grade 7 gearbox's first load step for the right-hand links' payload.
# Left free, the placer put it beside its load enables at the right edge,
# 8.4 ns of routing from the slot timer (runs/pnr-g7-5.md).
GEARBOX_MID_LINKS = (2, 3)

# Pin-side logic of the bridge, the SRAM data pins and the converter links,
# each held beside its own pads. Every box lies inside the bounding box of
# its pads grown by PAD_REACH tiles (floorplan chapter). On run g7f the
# window logic of bridge data 31:25 sat at X 82 to 87, a die height from its
# pads, and missed clk_bridge by 1.70 ns (runs/pnr-g7-6.md).
PAD_REACH = 8

# A bridge group's first stage (release_q, txe_n_seen, wr_seen,
# next_valid_copy, offer_seen) takes the engine's decisions across the die
# and is not held at the pads. Held there, the engine's LUTs that feed all
# three groups were pulled into one corner, and clk_bridge fell to 33 MHz on
# run g7p1 (runs/pnr-g7-pin-1.md). Held halfway between the engine and the
# bottom pads, it pulled the engine's decision LUTs there, and clk_bridge
# fell to 66 to 82 MHz at grade 7 and 79 to 93 MHz at grade 8 (run g7m,
# runs/pnr-g7-10.md).
BRIDGE_GROUP_REGS = ("count", "place", "retry", "hold")
BRIDGE_PAD_REGS = ("window", "word_bit", "in_bit")
BRIDGE_STROBE_REGS = ("g_group[0].g_top.base", "tag_valid", "tag", "due_high_q", "due_low_q", "wr_sent_1",
                      "wr_sent_2", "sent_count", "txe_n_top", "refusals", "skip", "rd_n_pre", "oe_n_pre",
                      "clk_pin_rise", "clk_pin_fall")
SRAM_PIN_REGS = ("wdata_3", "wdata_neg", "write_3", "release_neg")
# The two samples of the word toggle (clk_link_q, one on each edge) are not
# held. Held as well, the static placer's strict legalisation did not end on
# two of two seeds, and with the samples alone on one of two, while every
# other subset ended in 15 to 31 s (runs/legalise-g7-1.md). Why was not found.
LINK_WORD_REGS = ("word_toggle", "u_fifo.wr_ptr", "u_fifo.wr_gray", "u_fifo.u_rd_gray.meta")


def bridge_group(group, bits, strobes=False):
    pads = [f"usb_data[{bit}]" for bit in bits]
    regs = [f"u_bridge.u_phy.g_group[{group}].{reg}" for reg in BRIDGE_GROUP_REGS]
    regs += [f"u_bridge.u_phy.g_pad[{bit}].{reg}" for bit in bits for reg in BRIDGE_PAD_REGS]
    if strobes:
        pads += ["usb_clk", "usb_txe_n", "usb_rxf_n", "usb_wr_n", "usb_rd_n", "usb_oe_n"]
        regs += [f"u_bridge.u_phy.{reg}" for reg in BRIDGE_STROBE_REGS]
    return pads, regs


def sram_data(bits):
    return [f"sram_dq[{bit}]" for bit in bits], [f"u_sram.{reg}[{bit}]" for bit in bits for reg in SRAM_PIN_REGS]


def link_word(link):
    pads = [f"adc_dco[{link}]", f"adc_fco[{link}]"] + [f"adc_data[{8 * link + lane}]" for lane in range(8)]
    return pads, [f"g_link[{link}].u_link.{reg}" for reg in LINK_WORD_REGS]


# region: (box, (pads, registers))
PIN_REGIONS = {
    "bridge_top":   ((66, 1, 99, 8), bridge_group(0, range(0, 11), strobes=True)),
    "bridge_right": ((104, 87, 124, 94), bridge_group(1, range(11, 25))),
    "bridge_left":  ((2, 87, 18, 94), bridge_group(2, range(25, 32))),
    "sram_dq_left": ((2, 1, 23, 6), sram_data(range(0, 16))),
    "sram_dq_mid":  ((46, 1, 68, 6), sram_data(range(16, 32))),
    "sram_dq_right": ((114, 1, 124, 6), sram_data(range(32, 36))),
    "link0_word":   ((1, 18, 8, 49), link_word(0)),
    "link1_word":   ((1, 45, 8, 76), link_word(1)),
    "link2_word":   ((118, 18, 125, 49), link_word(2)),
    "link3_word":   ((118, 45, 125, 76), link_word(3)),
}

# logic tiles of the grid; the I/O ring lies outside
GRID = (1, 1, 125, 94)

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


def drives_lut(cell, net_names):
    """LUT whose output is one of the named nets."""
    if cell.type not in ("TRELLIS_COMB", "LUT4"):
        return False
    for port_name, port in cell.ports:
        if port_name in ("F", "Z") and port.net is not None and port.net.name in net_names:
            return True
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

    # The gearbox's load marks take phase_zero_next, one LUT of slot timer
    # registers. Left free, the LUT sat between the slot timer and the far
    # marks and the path took two long hops (run g7n, runs/pnr-g7-11.md), so
    # it is held beside the slot timer and the path takes one
    # (runs/pnr-g7-12.md). The right-hand links' load steps take their own
    # copy, phase_zero_far, held with them in slot_mid, so that each LUT
    # pairs with a load step in its own region and every path takes one hop
    # (runs/pnr-spread-g7-2.md).
    for net, region in (("phase_zero_next", "enc_ref_sync"), ("phase_zero_far", "slot_mid")):
        names = (net, f"u_slot.{net}", f"g_gearbox.u_gearbox.{net}")
        held = [name for name, cell in cells.items() if drives_lut(cell, names)]
        if len(held) != 1:
            raise RuntimeError(f"floorplan: {net} has {len(held)} driving LUTs, not 1")
        region_of[held[0]] = region


# The packer pairs a LUT with the flip-flop that takes its output on DI, and
# the pair is placed as one. A pair held in two regions never legalises: the
# static placer searches forever and the heap placer gives up on the LUT.
# That happened on every grade 7 seed when the phase_zero_next LUT's DI
# partner was a gearbox load step held in slot_mid (runs/pnr-spread-g7-1.md),
# so the LUT follows a held partner and a free partner follows the LUT.
def di_partners(cell):
    for port_name, port in cell.ports:
        if port_name not in ("F", "Z") or port.net is None:
            continue
        for user in port.net.users:
            if user.cell.type == "TRELLIS_FF" and user.port == "DI":
                yield user.cell.name


for name in sorted(region_of):
    cell = cells[name]
    if cell.type != "TRELLIS_COMB":
        continue
    for partner in di_partners(cell):
        if partner not in region_of:
            region_of[partner] = region_of[name]
            print(f"floorplan: {partner} joins its LUT in {region_of[name]}")
        elif region_of[partner] != region_of[name]:
            print(f"floorplan: {name} joins its DI partner in {region_of[partner]}")
            region_of[name] = region_of[partner]


def pad_tiles():
    """Tile of every constrained pad, from the BEL that the LPF gave its I/O
    buffer, keyed by the top-level port on the buffer's pad pin."""
    tiles = {}
    for name, cell in cells.items():
        if cell.type != "TRELLIS_IO":
            continue
        bel = None
        for key, value in cell.attrs:
            if key == "BEL":
                bel = value.as_string() if hasattr(value, "as_string") else str(value)
        match = re.match(r"X(\d+)/Y(\d+)/", bel or "")
        if not match:
            continue
        for port_name, port in cell.ports:
            if port_name == "B" and port.net is not None:
                tiles[port.net.name] = (int(match.group(1)), int(match.group(2)))
    return tiles


def check_pin_region(region, box, pads, tiles, held):
    """A pin-side region must lie in the logic grid and inside the bounding
    box of its pads grown by PAD_REACH, and leave every second flip-flop
    site of its tiles free."""
    x0, y0, x1, y1 = box
    if not (GRID[0] <= x0 <= x1 <= GRID[2] and GRID[1] <= y0 <= y1 <= GRID[3]):
        raise RuntimeError(f"floorplan: region {region} {box} leaves the logic grid {GRID}")
    missing = [pad for pad in pads if pad not in tiles]
    if missing:
        raise RuntimeError(f"floorplan: region {region} has no placed pad for {', '.join(missing)}")
    xs = [tiles[pad][0] for pad in pads]
    ys = [tiles[pad][1] for pad in pads]
    reach = (min(xs) - PAD_REACH, min(ys) - PAD_REACH, max(xs) + PAD_REACH, max(ys) + PAD_REACH)
    if x0 < reach[0] or y0 < reach[1] or x1 > reach[2] or y1 > reach[3]:
        raise RuntimeError(f"floorplan: region {region} {box} lies outside its pads' reach {reach}")
    sites = (x1 - x0 + 1) * (y1 - y0 + 1) * 8
    if held * 2 > sites:
        raise RuntimeError(f"floorplan: region {region} {box} is too small for {held} registers")


# Flip-flops by register name: the Q net, the Q net up to each index, and
# the register that yosys named the cell after. One pass over the netlist,
# since a pass for every listed register took minutes.
ff_by_base = {}
for name, cell in cells.items():
    if cell.type != "TRELLIS_FF":
        continue
    keys = set()
    for port_name, port in cell.ports:
        if port_name == "Q" and port.net is not None:
            net = port.net.name
            keys.add(net)
            keys.update(net[:i] for i, ch in enumerate(net) if ch == "[")
    match = re.fullmatch(r"(.*)_TRELLIS_FF_Q(_\d+)?", name)
    if match:
        keys.add(match.group(1))
    for key in keys:
        ff_by_base.setdefault(key, set()).add(name)

tiles = pad_tiles()
for region, (box, (pads, bases)) in PIN_REGIONS.items():
    held = sorted({name for base in bases for name in ff_by_base.get(base, ())})
    named = {base for base in bases if base in ff_by_base}
    if named != set(bases):
        raise RuntimeError(f"floorplan: region {region} finds no register for {sorted(set(bases) - named)[:4]}")
    check_pin_region(region, box, pads, tiles, len(held))
    ctx.createRectangularRegion(region, *box)
    for name in held:
        region_of[name] = region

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
if len(counts) != len(units) + 1 + len(PIN_REGIONS):
    raise RuntimeError("floorplan: a region matched no cells")
