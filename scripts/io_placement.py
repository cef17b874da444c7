#!/usr/bin/env python3
"""I/O registers of a routed run (scripts/pnr.sh output folder) and the bridge and LVDS budgets."""
import argparse
import copy
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests" / "pins"))

import budget  # noqa: E402
import hold_report as routed  # noqa: E402
from hold_report import CheckError  # noqa: E402

# registered pins: port, width, registers in the I/O cell, clock of the I/O cell
PINS = [
    ("sram_dq", 36, ("input", "output", "tristate"), "clk_sram_cap"),
    ("sram_a", 20, ("output",), "clk_sram"),
    ("sram_ce_n", 1, ("output",), "clk_sram"),
    ("sram_we_n", 1, ("output",), "clk_sram"),
    ("sram_clk", 1, ("ddr output",), "clk_sram_fwd"),
    ("usb_data", 32, ("input", "output", "tristate"), "clk_bridge"),
    ("usb_txe_n", 1, ("input",), "clk_bridge"),
    ("usb_rxf_n", 1, ("input",), "clk_bridge"),
    ("usb_wr_n", 1, ("output",), "clk_bridge"),
    ("usb_rd_n", 1, ("output",), "clk_bridge"),
    ("usb_oe_n", 1, ("output",), "clk_bridge"),
    ("adc_data", 32, ("ddr input",), None),
    ("adc_fco", 4, ("ddr input",), None),
]
INTERFACE = {"sram": "SRAM", "usb": "bridge", "adc": "converters"}
UNCHECKED = [
    "SRAM margins, which tests/pins/budget.py gives from the plan (register sites and clocks are checked)",
    "bridge bus turnaround through the tristate registers",
    "clock tree delays and skew, which nextpnr takes as zero; the assumed figures stand in",
    "pad buffer delays, which are not in nextpnr's SDF; the database figures stand in",
]
IOLOGIC_MODES = ("IREG_OREG", "IDDRXN", "IDDRX1_ODDRX1")


def site(bel):
    match = re.fullmatch(r"X(\d+)/Y(\d+)/S?(?:PIO|IOLOGIC)([A-D])", bel or "")
    if not match:
        raise CheckError(f"unparsed I/O site '{bel}'")
    return int(match.group(1)), int(match.group(2)), match.group(3)


class Design(routed.Netlist):
    def __init__(self, path):
        super().__init__(path)
        self.driver = {}
        self.pad = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, int) and cell["port_directions"].get(port) == "output":
                        self.driver[bit] = (name, port)
            if cell["type"] == "TRELLIS_IO":
                bits = cell["connections"].get("B", [])
                if bits and isinstance(bits[0], int):
                    self.pad[bits[0]] = name

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def neighbours(self, cell):
        """Cells that share a net with this one."""
        found = set()
        for port, bits in self.cells[cell]["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if bit in self.driver:
                    found.add(self.driver[bit][0])
                found.update(user for user, _ in self.users.get(bit, []))
        found.discard(cell)
        return found

    def source(self, cell, port, through=()):
        """Driver of a cell input, passing cells of the listed types from their only input."""
        bit = self.net(cell, port)
        while bit is not None and bit in self.driver:
            name, out = self.driver[bit]
            kind = self.cells[name]["type"]
            if kind not in through:
                return name, out
            inputs = {"DCCA": "CLKI", "TRELLIS_ECLKBUF": "ECLKI"}
            bit = self.net(name, inputs[kind])
        return None


def iologic_functions(design, pio, iol):
    cell = design.cells[iol]
    parameters = cell["parameters"]
    mode = parameters.get("MODE", "").strip()
    if mode not in IOLOGIC_MODES:
        raise CheckError(f"{iol}: unparsed I/O logic mode '{mode}'")
    found = set()
    pad_in = design.net(pio, "O")
    if mode == "IREG_OREG":
        if parameters.get("FF.INREGMODE", "").strip() == "FF" and design.net(iol, "INFF") is not None \
                and design.net(iol, "PADDI") == pad_in:
            found.add("input")
        if parameters.get("OUTREG.OUTREGMODE", "").strip() == "FF" \
                and design.net(iol, "IOLDO") == design.net(pio, "IOLDO") is not None:
            found.add("output")
        if parameters.get("TSREG.OUTREGMODE", "").strip() == "FF" \
                and design.net(iol, "IOLTO") == design.net(pio, "IOLTO") is not None:
            found.add("tristate")
    elif mode == "IDDRXN":
        words = [design.net(iol, f"RXDATA{i}") for i in range(4)]
        if parameters.get("IDDRXN.MODE", "").strip() == "IDDRX2" and all(w is not None for w in words) \
                and design.net(iol, "PADDI") == pad_in:
            found.add("ddr input")
    elif mode == "IDDRX1_ODDRX1":
        if design.net(iol, "IOLDO") == design.net(pio, "IOLDO") is not None:
            found.add("ddr output")
    return found


def fabric_register(design, pio, function):
    """A slice flip-flop that takes the pin's place, with its site."""
    if function in ("input", "ddr input"):
        bit = design.net(pio, "O")
        for user, port in design.users.get(bit, []):
            if design.cells[user]["type"] == "TRELLIS_FF":
                return user
        return None
    port = {"output": "I", "ddr output": "I", "tristate": "T"}[function]
    bit = design.net(pio, port)
    if bit in design.driver and design.cells[design.driver[bit][0]]["type"] == "TRELLIS_FF":
        return design.driver[bit][0]
    return None


def check_placement(design):
    """Every registered pin has its registers in the I/O logic of its own site."""
    problems = []
    pins = []
    for port, width, functions, clock in PINS:
        if port not in design.ports:
            problems.append(f"{port}: port missing from the routed netlist")
            continue
        bits = design.ports[port]["bits"]
        if len(bits) != width:
            problems.append(f"{port}: {len(bits)} bits, expected {width}")
            continue
        for index, bit in enumerate(bits):
            name = f"{port}[{index}]" if width > 1 else port
            pio = design.pad.get(bit)
            if pio is None:
                problems.append(f"{name}: no I/O buffer")
                continue
            pio_site = site(design.cells[pio]["attributes"].get("NEXTPNR_BEL"))
            iols = [c for c in design.neighbours(pio) if design.cells[c]["type"] in ("IOLOGIC", "SIOLOGIC")]
            if len(iols) > 1:
                problems.append(f"{name}: {len(iols)} I/O logic cells on one pin")
                continue
            iol = iols[0] if iols else None
            found = iologic_functions(design, pio, iol) if iol else set()
            for function in functions:
                if function in found:
                    continue
                register = fabric_register(design, pio, function)
                if register:
                    where = design.cells[register]["attributes"].get("NEXTPNR_BEL", "unplaced")
                    problems.append(f"{name}: {function} register in the fabric, {register} at {where}")
                else:
                    problems.append(f"{name}: no {function} register in the I/O cell")
            if iol is None:
                continue
            iol_site = site(design.cells[iol]["attributes"].get("NEXTPNR_BEL"))
            if iol_site != pio_site:
                problems.append(f"{name}: I/O logic at X{iol_site[0]}/Y{iol_site[1]}/{iol_site[2]}, "
                                f"pin at X{pio_site[0]}/Y{pio_site[1]}/{pio_site[2]}")
            if clock is not None:
                bit_clock = design.net(iol, "CLK")
                clock_name = design.net_name.get(bit_clock, "").replace("$glbnet$", "")
                if clock_name != clock:
                    problems.append(f"{name}: I/O cell clocked by '{clock_name}', expected {clock}")
            pins.append((port, name, pio, iol, pio_site))
    return pins, problems


def lane_converter(port, index):
    return index // 8 if port == "adc_data" else index


def check_link_clocks(design, pins):
    """Each lane's edge clock comes from its own converter's DCO and its word clock divides it."""
    problems = []
    dco = {}
    for index, bit in enumerate(design.ports.get("adc_dco", {}).get("bits", [])):
        dco[index] = design.pad.get(bit)
    for port, name, pio, iol, pio_site in pins:
        if not port.startswith("adc"):
            continue
        k = lane_converter(port, int(re.search(r"\[(\d+)\]", name).group(1)))
        eclk = design.source(iol, "ECLK", through=("TRELLIS_ECLKBUF",))
        if eclk is None or design.cells[eclk[0]]["type"] != "ECLKSYNCB":
            problems.append(f"{name}: edge clock not from an ECLKSYNCB")
            continue
        pad = design.source(eclk[0], "ECLKI")
        if pad is None or pad[0] != dco.get(k):
            problems.append(f"{name}: edge clock from {pad}, expected the DCO of converter {k}")
        divider = design.source(iol, "CLK", through=("DCCA",))
        if divider is None or design.cells[divider[0]]["type"] != "CLKDIVF":
            problems.append(f"{name}: word clock not from a CLKDIVF")
            continue
        if design.source(divider[0], "CLKI", through=("TRELLIS_ECLKBUF",)) != eclk:
            problems.append(f"{name}: word clock divides another edge clock")
    return problems


def arc(timing, index, source, sink):
    key = (timing.node_index.get(source), timing.node_index.get(sink))
    if key not in index:
        raise CheckError(f"no routed delay from {'/'.join(source)} to {'/'.join(sink)}")
    return index[key]


def bridge_budget(design, timing, index, pins, figures):
    bridge = [p for p in pins if p[0].startswith("usb")]
    if not bridge:
        raise CheckError("no bridge pin has I/O logic")
    clocks = set()
    for port, name, pio, iol, pio_site in bridge:
        roots = timing.insertion(timing.node(iol, "CLK"))
        clocks.update(roots)
    if len(clocks) != 1:
        raise CheckError(f"bridge I/O cells on {len(clocks)} clock sources")
    root = next(iter(clocks))
    pll, output = timing.nodes[root]
    if design.cells.get(pll, {}).get("type") != "EHXPLLL":
        raise CheckError(f"bridge I/O cells clocked from {pll}/{output}, not a PLL output")
    cell = design.cells[pll]

    # clock path from the usb_clk pin
    clock_in = timing.driver.get(timing.node(pll, "CLKI"))
    if clock_in is None or timing.cell_type.get(timing.nodes[clock_in[0]][0]) != "TRELLIS_IO":
        raise CheckError(f"{pll} CLKI is not driven from a pin")
    pad_cell = timing.nodes[clock_in[0]][0]
    io_type = design.cells[pad_cell]["attributes"].get("IO_TYPE", "")
    if io_type != "LVCMOS33":
        raise CheckError(f"{pad_cell} is {io_type}, the budget knows LVCMOS33")
    buffer_low, buffer_high = figures["ibuf33"]
    pin_low, pin_high = clock_in[1], clock_in[2]

    # feedback
    feedback_output = {"CLKOP": "CLKOP", "INT_OP": "CLKOP", "CLKOS": "CLKOS", "INT_OS": "CLKOS",
                       "CLKOS2": "CLKOS2", "INT_OS2": "CLKOS2", "CLKOS3": "CLKOS3", "INT_OS3": "CLKOS3"}
    path = cell["parameters"].get("FEEDBK_PATH", "").strip()
    if path not in feedback_output:
        raise CheckError(f"{pll} feedback path '{path}' is not handled")
    fed_back = feedback_output[path]
    feedback_node = timing.node(pll, "CLKFB")
    feedback_source = timing.driver.get(feedback_node)
    iol_source = timing.driver.get(timing.node(bridge[0][3], "CLK"))
    internal = path.startswith("INT_")
    through_tree = (not internal and feedback_source is not None
                    and timing.cell_type.get(timing.nodes[feedback_source[0]][0]) == "DCCA")
    same_tree = through_tree and iol_source is not None and feedback_source[0] == iol_source[0]
    if internal:
        feedback_low = feedback_high = 0.0
        feedback_note = "internal feedback, no clock tree compensated"
    elif feedback_source is None:
        raise CheckError(f"{pll} CLKFB is not connected")
    else:
        roots = timing.insertion(feedback_node)
        fed_root = timing.node_index.get((pll, fed_back))
        if list(roots) != [fed_root]:
            raise CheckError(f"{pll} CLKFB is not fed from {fed_back} alone")
        feedback_low, feedback_high = roots[fed_root][:2]
        source_name = "/".join(timing.nodes[feedback_source[0]])
        feedback_note = f"CLKFB from {source_name}, " + (
            "the clock tree of the bridge I/O cells" if same_tree else
            "a primary clock tree of its own" if through_tree else "general routing, no clock tree")
    period, phase_out = routed.pll_clock(design, pll, output)
    _, phase_fed = routed.pll_clock(design, pll, fed_back)
    phase = float((phase_out - phase_fed) % period)
    if phase > float(period) / 2:
        phase -= float(period)

    # the tree to the I/O cells, which nextpnr takes as ideal, is compensated only
    # when the feedback runs through it
    assumed = budget.ASSUMED
    tree = (0.0, 0.0)
    if not through_tree:
        tree = (assumed["insertion_min"] - buffer_high, assumed["insertion_max"] - buffer_low)

    worst = {}
    lines = [f"bridge clock: {pad_cell} into {pll}/CLKI {pin_low:.3f} to {pin_high:.3f} ns, input buffer "
             f"{buffer_low:.3f} to {buffer_high:.3f} ns, I/O cells on {output}, {phase:+.3f} ns from the "
             f"fed-back {fed_back}",
             f"bridge feedback: {feedback_note}, {feedback_low:.3f} to {feedback_high:.3f} ns"]
    if not through_tree:
        lines.append(f"bridge feedback: clock tree to the I/O cells not compensated, taken as "
                     f"{tree[0]:.2f} to {tree[1]:.2f} ns from the assumed tree from a PCLK pin less its buffer")

    # the routed phase must be the one the pin plan's budget is worked at
    if abs(phase - budget.PHASE_BRIDGE) > 1e-6:
        worst["clock phase against the plan's"] = (phase - budget.PHASE_BRIDGE, f"{pll}/{output}")

    per_pin = []
    for port, name, pio, iol, pio_site in bridge:
        low, high = timing.insertion(timing.node(iol, "CLK"))[root][:2]
        where = "top" if pio_site[1] == 0 else "bottom"
        error = assumed["pll_c_error"] + (assumed["skew_edges"] if where == "bottom" else 0.0)
        if through_tree and not same_tree:
            error += assumed["skew_top"]
        early = buffer_low + pin_low + phase + low - feedback_high + tree[0] - error
        late = buffer_high + pin_high + phase + high - feedback_low + tree[1] + error
        route_in = route_out = (0.0, 0.0)
        if design.net(iol, "PADDI") is not None:
            route_in = arc(timing, index, (pio, "O"), (iol, "PADDI"))
        if design.net(iol, "IOLDO") is not None:
            route_out = arc(timing, index, (iol, "IOLDO"), (pio, "IOLDO"))
        rows = budget.bridge_margins(figures, where, (early, late), route_in, route_out)
        has_input = design.net(iol, "INFF") is not None
        has_output = design.net(iol, "IOLDO") is not None
        kept = {}
        for row, margin in rows:
            if (row.startswith("input") and not has_input) or (row.startswith("output") and not has_output):
                continue
            kept[row.split(",")[0]] = margin
            if row not in worst or margin < worst[row][0]:
                worst[row] = (margin, name)
        per_pin.append((name, where, route_in, kept))
    return lines, worst, per_pin


def pin_table(per_pin):
    """Every bridge pin's margins, in port order."""
    columns = ("input setup", "input hold", "output setup", "output hold")
    out = [f"{'bridge pin, routed':16s} {'edge':6s} {'pad wire':>13s}  " + "  ".join(f"{c:>12s}" for c in columns)]
    for name, where, route_in, margins in per_pin:
        wire = f"{route_in[0]:.3f}-{route_in[1]:.3f}" if route_in != (0.0, 0.0) else "-"
        cells = [f"{margins[c]:12.2f}" if c in margins else f"{'-':>12s}" for c in columns]
        out.append(f"{name:16s} {where:6s} {wire:>13s}  " + "  ".join(cells))
    return out


def link_budget(design, timing, index, pins, figures):
    """Edge clock and lane spread of each converter from the routed wires."""
    converters = {}
    for port, name, pio, iol, pio_site in pins:
        if not port.startswith("adc"):
            continue
        k = lane_converter(port, int(re.search(r"\[(\d+)\]", name).group(1)))
        data = arc(timing, index, (pio, "O"), (iol, "PADDI"))
        inner = arc(timing, index, (iol, "INDD"), (iol, "DI"))
        clock = [0.0, 0.0]
        cell, pin = iol, "ECLK"
        while True:
            source = timing.driver.get(timing.node(cell, pin))
            if source is None:
                break
            clock[0] += source[1]
            clock[1] += source[2]
            cell = timing.nodes[source[0]][0]
            kind = timing.cell_type.get(cell)
            pin = {"TRELLIS_ECLKBUF": "ECLKI", "ECLKSYNCB": "ECLKI"}.get(kind)
            if pin is None:
                break
        lane = converters.setdefault(k, [])
        lane.append((name, data[0] + inner[0], data[1] + inner[1], clock[0], clock[1]))
    lines = []
    spread = 0.0
    for k, lanes in sorted(converters.items()):
        data_spread = max(l[2] for l in lanes) - min(l[1] for l in lanes)
        clock_spread = max(l[4] for l in lanes) - min(l[3] for l in lanes)
        offset = (min(l[1] - l[4] for l in lanes), max(l[2] - l[3] for l in lanes))
        spread = max(spread, data_spread + clock_spread)
        lines.append(f"converter {k}: {len(lanes)} lanes, pin to IDDRX2F {min(l[1] for l in lanes):.3f} to "
                     f"{max(l[2] for l in lanes):.3f} ns, DCO pin to edge clock {min(l[3] for l in lanes):.3f} to "
                     f"{max(l[4] for l in lanes):.3f} ns, lane against edge clock {offset[0]:+.3f} to "
                     f"{offset[1]:+.3f} ns, spread {data_spread + clock_spread:.3f} ns")
    assumed = copy.deepcopy(budget.ASSUMED)
    if spread > assumed["eclk_skew"]:
        assumed["eclk_skew"] = spread
    return lines, budget.lvds(figures, assumed), spread


def main():
    parser = argparse.ArgumentParser(description="I/O registers and interface budgets of a routed run")
    parser.add_argument("run", help="place and route output folder (routed.json, report.json, summary.txt)")
    args = parser.parse_args()
    run = pathlib.Path(args.run)

    # placement
    try:
        if not (run / "routed.json").is_file():
            raise CheckError(f"missing {run}/routed.json")
        design = Design(run / "routed.json")
        grade = routed.run_grade(run, design)
        pins, problems = check_placement(design)
        problems += check_link_clocks(design, pins)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"io_placement: FAIL, {error}")
        return 1
    counts = {}
    for port, width, functions, clock in PINS:
        group = INTERFACE[port.split("_")[0]]
        counts[group] = counts.get(group, 0) + width
    print(f"grade {grade}, registered pins: " + ", ".join(f"{count} {group}" for group, count in counts.items()))
    for problem in problems:
        print(f"PLACEMENT {problem}")
    if not problems:
        print(f"every register of these {sum(counts.values())} pins sits in the I/O logic of its own pin, "
              "on its planned clock")
    failed = len(problems)

    # budgets with the routed wires
    try:
        timing = routed.Timing(routed.write_sdf(run, grade))
        timing.classify(design, routed.iologic_figures(grade))
        index = {}
        for source, sink, low, high in timing.net_arcs:
            index[(source, sink)] = (low, high)
        figures = budget.fpga(grade)
        bridge_lines, bridge_rows, bridge_pins = bridge_budget(design, timing, index, pins, figures)
        link_lines, link_rows, spread = link_budget(design, timing, index, pins, figures)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"io_placement: FAIL, {error}")
        return 1

    print()
    for line in bridge_lines:
        print(line)
    print(f"\n{'bridge margin, routed':36s} {'ns':>7s}  worst pin")
    for row, (margin, name) in bridge_rows.items():
        bad = margin < 0 or row.startswith("clock phase")
        failed += bad
        print(f"{row:36s} {margin:7.2f}  {name}{'  NOT MET' if bad else ''}")
    print()
    for line in pin_table(bridge_pins):
        print(line)

    print()
    for line in link_lines:
        print(line)
    print(f"\n{'converter margin, routed':44s} {'ns':>7s}")
    for row, margin in link_rows:
        # with the static terms not trained out the eye is closed by design
        bad = margin < 0 and not row.startswith("eye if")
        failed += bad
        print(f"{row:44s} {margin:7.2f}{'  NOT MET' if bad else ''}")
    print(f"(static spread in the eye rows: {max(spread, budget.ASSUMED['eclk_skew']):.3f} ns, routed "
          f"{spread:.3f} ns against {budget.ASSUMED['eclk_skew']} ns assumed)")

    print()
    for line in UNCHECKED:
        print(f"not checked here: {line}")
    print(f"\nio_placement: {'FAIL' if failed else 'ok'}" + (f", {failed} problems" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
