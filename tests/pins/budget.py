#!/usr/bin/env python3
"""Interface timing budgets of the pin plan at speed grades 8 and 7.

FPGA figures come from the Trellis speed-grade data at run time; board, part and clock
tree figures are the assumed ones listed in ASSUMED. Prints one table per interface and
fails if a margin the plan relies on is negative, or if the bridge phase is off the PLL C
or an SRAM phase is off its PLL grid. With --search it scans the PLL B phase grid for
the forward and capture phases with the largest smallest margin, and with
--search-bridge the PLL C output phase for the bridge, each at every VCO frequency
that gives the clock and stays inside the VCO range at the reference tolerance. --turnaround sets the
deselected cycles between a read and a write in either order (the controller's 1; 0
shows the overlap that it removes).
"""

import argparse
import json
import os
import sys

TRELLIS = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")

# assumed figures, ns
ASSUMED = {
    "skew_top": 0.2,         # clock tree, two I/O cells of one top or bottom edge, or two PLL B outputs
    "skew_edges": 0.4,       # clock tree, a top-bank I/O cell against a bottom-bank one
    "flight_min": 0.2,       # board trace, any signal
    "flight_max": 0.5,
    "sram_ts": 1.5,          # 1M x 36 pipelined no-bus-latency SRAM
    "sram_th": 0.5,
    "sram_tco": 3.5,
    "sram_tdoh": 1.5,
    "sram_tchz": 3.5,
    "sram_tclz": 1.5,
    "bridge_tco_min": 1.0,   # 245-style synchronous FIFO bridge, 100 MHz
    "bridge_tco_max": 7.0,
    "bridge_tsu": 1.0,
    "bridge_th": 0.0,
    "pll_c_error": 0.5,      # PLL C static phase error and tree skew, I/O cells against the fed-back clock
    "insertion_min": 2.5,    # primary clock tree from a PCLK pin to an I/O cell, no PLL
    "insertion_max": 5.7,
    "tx_tco_min": 1.0,       # transmit controller, LINE_SYNC and FRAME_SYNC after its encode edge
    "tx_tco_max": 6.0,
    "tx_flight_max": 1.0,
    "adc_skew": 0.2,         # converter: data against DCO, either way
    "adc_jitter": 0.1,       # converter and DCO jitter, peak to peak
    "lane_mismatch": 0.1,    # board, pair to pair within one converter
    "eclk_skew": 0.1,        # edge clock, lanes of one bank, or a lane in the partner bank
    "drift": 0.25,           # lane against DCO over temperature after training, either way
    "delay_step": 0.025,     # DELAYF step
}

PERIOD_SRAM = 7.5
PERIOD_BRIDGE = 10.0
PERIOD_ENCODE = 25.0
PERIOD_LINK = 25.0 / 3
UI = 1000.0 / 480.0

# EHXPLLL VCO range, MHz, and the tolerance of the board clocks it must hold at
VCO_RANGE = (400.0, 800.0)
REFERENCE_TOLERANCE = 200e-6

# PLL B: 40 MHz / 3 x 10 x CLKOP_DIV 5, one FPHASE step is an eighth of a VCO period
VCO_SRAM = 40.0 / 3 * 10 * 5
STEP = 1000.0 / VCO_SRAM / 8

# chosen PLL B phases against clk_sram, ns
PHASE_FWD = 24 * STEP
PHASE_CAP = 2 * STEP

# PLL C: usb_clk pin to CLKI on the dedicated route and the wires between pad and
# I/O cell (routed figures of the I/O plan proof build), the phase step at VCO
# 700 MHz and the phase of clk_bridge (CLKOS) against the fed-back CLKOP as
# clock_reset sets it
PLL_C_INPUT = 0.25
PAD_WIRE_IN = 0.05
PAD_WIRE_OUT = 0.10
VCO_BRIDGE = 700.0
STEP_BRIDGE = 1000.0 / VCO_BRIDGE / 8
PHASE_BRIDGE = -6 * STEP_BRIDGE


def vco_inside(vco):
    """The VCO stays inside its range with the reference off by the tolerance either way."""
    return (vco * (1 - REFERENCE_TOLERANCE) >= VCO_RANGE[0]
            and vco * (1 + REFERENCE_TOLERANCE) <= VCO_RANGE[1])


def fpga(speed):
    with open(os.path.join(TRELLIS, "ECP5", "timing", f"speed_{speed}", "cells.json")) as handle:
        cells = json.load(handle)

    def path(cell, to_pin):
        for e in cells[cell]:
            if e.get("type") == "IOPath" and e.get("to_pin") == to_pin:
                return e["rising"][0] / 1000.0, e["rising"][-1] / 1000.0
        raise KeyError(f"{cell} {to_pin}")

    def setup_hold(cell, pin):
        for e in cells[cell]:
            if e.get("type") == "SetupHold" and e.get("pin") == pin:
                return e["setup"][-1] / 1000.0, e["hold"][-1] / 1000.0
        raise KeyError(f"{cell} {pin}")

    f = {}
    f["oreg"] = path("IOLOGIC:MODE=OREG", "IOLDO")
    f["tsreg"] = path("IOLOGIC:MODE=TSREG", "IOLTO")
    f["oddr"] = path("IOLOGIC:MODE=ODDRX1F", "IOLDO")
    f["obuf33"] = path("PIO:IOTYPE=LVCMOS33", "PAD")
    f["ibuf33"] = path("PIO:IOTYPE=LVCMOS33", "PADDI")
    f["ibuf25"] = path("PIO:IOTYPE=LVCMOS25", "PADDI")
    for e in cells["PIO:IOTYPE=LVCMOS33"]:
        if e.get("from_pin") == "PADDT":
            f["tbuf33"] = (e["rising"][0] / 1000.0, e["rising"][-1] / 1000.0)
    f["ireg"] = setup_hold("IOLOGIC:MODE=IREG", "DI")
    f["iddr"] = setup_hold("IOLOGIC:MODE=IDDRX2F", "DI")
    return f


def sram(f, fwd, cap, a=ASSUMED, turnaround=1):
    """Margins of the SRAM interface, times from the clk_sram edge at the I/O cells."""
    s, sb = a["skew_top"], a["skew_edges"]
    out_min = f["oreg"][0] + f["obuf33"][0] + a["flight_min"]
    out_max = f["oreg"][1] + f["obuf33"][1] + a["flight_max"]
    clk_min = fwd + f["oddr"][0] + f["obuf33"][0] + a["flight_min"]
    clk_max = fwd + f["oddr"][1] + f["obuf33"][1] + a["flight_max"]
    rows = []
    # address and controls on clk_sram, sampled on the forwarded edge of the same cycle;
    # bits 19:16 sit on the bottom edge
    rows.append(("address setup, top pins", clk_min - s - (out_max + s) - a["sram_ts"]))
    rows.append(("address hold, top pins", PERIOD_SRAM + out_min - s - (clk_max + s) - a["sram_th"]))
    rows.append(("address setup, bits 19:16", clk_min - s - (out_max + sb) - a["sram_ts"]))
    rows.append(("address hold, bits 19:16", PERIOD_SRAM + out_min - sb - (clk_max + s) - a["sram_th"]))
    # write data on clk_sram_cap, launched at cap edge j for SRAM edge j
    rows.append(("write data setup", clk_min - s - (cap + out_max + s) - a["sram_ts"]))
    rows.append(("write data hold", PERIOD_SRAM + cap + out_min - s - (clk_max + s) - a["sram_th"]))
    # read data driven after SRAM edge k, captured on cap edge k + 2
    valid_from = clk_max + s + a["sram_tco"] + a["flight_max"] + f["ibuf33"][1]
    valid_to = PERIOD_SRAM + clk_min - s + a["sram_tdoh"] + a["flight_min"] + f["ibuf33"][0]
    capture = 2 * PERIOD_SRAM + cap
    rows.append(("read capture setup", capture - s - valid_from - f["ireg"][0]))
    rows.append(("read capture hold", valid_to - (capture + s) - f["ireg"][1]))
    # Bus turnaround: negative is an overlap of the two drivers at the SRAM pins.
    # A read's data leave the bus tCHZ after the forwarded edge that ends them,
    # and a write one cycle later drives from the next capture edge; each
    # deselected cycle between them moves the second command a period later.
    gap = turnaround * PERIOD_SRAM
    fpga_on = PERIOD_SRAM + cap + f["tsreg"][0] + f["tbuf33"][0] + a["flight_min"] - s
    sram_off = clk_max + s + a["sram_tchz"]
    fpga_off = PERIOD_SRAM + cap + f["tsreg"][1] + f["tbuf33"][1] + a["flight_max"] + s
    sram_on = clk_min - s + a["sram_tclz"]
    rows.append(("read to write, SRAM off before FPGA on", fpga_on + gap - sram_off))
    rows.append(("write to read, FPGA off before SRAM on", sram_on + gap - fpga_off))
    return rows


def bridge_margins(f, where, clock, route_in=(0.0, 0.0), route_out=(0.0, 0.0), a=ASSUMED):
    """Margins of one group of bridge pins. clock is the earliest and latest edge at
    their I/O cells after the usb_clk edge at its pin; route_in and route_out are the
    pad to I/O cell wires, which only a routed run gives."""
    early, late = clock
    arrive_max = a["bridge_tco_max"] + a["flight_max"] - a["flight_min"] + f["ibuf33"][1] + route_in[1]
    arrive_min = a["bridge_tco_min"] + a["flight_min"] - a["flight_max"] + f["ibuf33"][0] + route_in[0]
    out_max = late + f["oreg"][1] + route_out[1] + f["obuf33"][1] + 2 * a["flight_max"]
    out_min = early + f["oreg"][0] + route_out[0] + f["obuf33"][0] + 2 * a["flight_min"]
    return [
        (f"input setup, {where}", PERIOD_BRIDGE + early - arrive_max - f["ireg"][0]),
        (f"input hold, {where}", arrive_min - late - f["ireg"][1]),
        (f"output setup, {where}", PERIOD_BRIDGE - out_max - a["bridge_tsu"]),
        (f"output hold, {where}", out_min - a["bridge_th"]),
    ]


def bridge_clock(f, phase, a=ASSUMED):
    """Window of the clock edge at the top and bottom I/O cells after the usb_clk pin edge.

    PLL C lines its fed-back output up with the clock at its CLKI input, which trails
    the pin by the input buffer and the dedicated route, so both stay in the window.
    phase moves the output that clocks the I/O cells against the fed-back one."""
    early = f["ibuf33"][0] + PLL_C_INPUT + phase
    late = f["ibuf33"][1] + PLL_C_INPUT + phase
    top = a["pll_c_error"]
    # an output other than the fed-back one runs on a clock tree of its own
    if phase != 0.0:
        top += a["skew_top"]
    bottom = top + a["skew_edges"]
    return {"top": (early - top, late + top), "bottom": (early - bottom, late + bottom)}


def bridge(f, phase=0.0, a=ASSUMED):
    rows = []
    wire_in, wire_out = (PAD_WIRE_IN, PAD_WIRE_IN), (PAD_WIRE_OUT, PAD_WIRE_OUT)
    for where, clock in bridge_clock(f, phase, a).items():
        rows += bridge_margins(f, where, clock, wire_in, wire_out, a=a)
    # the same capture on the primary clock tree alone, for comparison
    spread = a["insertion_max"] - a["insertion_min"] + a["skew_edges"]
    window = (PERIOD_BRIDGE - (a["bridge_tco_max"] + a["flight_max"] - a["flight_min"] + f["ibuf33"][1])
              - f["ireg"][0] + (a["bridge_tco_min"] + a["flight_min"] - a["flight_max"] + f["ibuf33"][0])
              - f["ireg"][1])
    rows.append(("without PLL C: window less tree spread", window - spread))
    return rows


def lvds(f, a=ASSUMED):
    setup, hold = f["iddr"]
    dynamic = a["adc_jitter"] + 2 * a["drift"] + a["delay_step"]
    static = 2 * (a["adc_skew"] + a["lane_mismatch"] + a["eclk_skew"])
    return [
        ("eye after capture window and dynamic terms", UI - setup - hold - dynamic),
        ("eye if the static terms were not trained out", UI - setup - hold - dynamic - static),
        ("DELAYF range against one bit period", 128 * a["delay_step"] - UI),
    ]


def sync(f, a=ASSUMED):
    # LINE_SYNC sampled on the link edge two thirds of a link period after enc_ref's edge
    setup_i, hold_i = f["ireg"]
    rows = []
    for ins in (a["insertion_min"], a["insertion_max"]):
        edge = ins + PERIOD_LINK / 2 + PERIOD_LINK
        arrive = a["tx_tco_max"] + a["tx_flight_max"] + f["ibuf25"][1]
        change = PERIOD_ENCODE + a["tx_tco_min"] + f["ibuf25"][0]
        rows.append((f"sync setup, tree {ins} ns", edge - arrive - setup_i))
        rows.append((f"sync hold, tree {ins} ns", change - edge - hold_i))
    return rows


def table(title, rows):
    width = max(len(r[0]) for r in rows)
    line = "=" * width + "  " + "=" * 10 + "  " + "=" * 10
    out = [title, "", line, f"{'Check':<{width}}  {'grade 8':>10}  {'grade 7':>10}", line]
    for name, m8, m7 in rows:
        out.append(f"{name:<{width}}  {m8:>10.2f}  {m7:>10.2f}")
    out += [line, ""]
    return "\n".join(out)


def search(f8, f7):
    """Phases with the largest smallest SRAM margin at both grades, for each VCO of PLL B
    (133.33 MHz times CLKOP_DIV) inside the range; ties go to the later grid point."""
    found = []
    for divider in range(1, 8):
        vco = 1000.0 / PERIOD_SRAM * divider
        if not vco_inside(vco):
            continue
        step = 1000.0 / vco / 8
        best = None
        for i in range(8 * divider):
            for j in range(8 * divider):
                fwd, cap = i * step, j * step
                low = min(r[1] for f in (f8, f7) for r in sram(f, fwd, cap))
                if best is None or low > best[0] + 1e-9:
                    best = (low, i, j)
        found.append((vco, step, best[1], best[2], best[0]))
    return found


def search_bridge(f8, f7):
    """Best phase for each VCO frequency of PLL C (100 MHz times CLKOP_DIV) inside the range."""
    found = []
    for divider in range(1, 9):
        vco = 100.0 * divider
        if not vco_inside(vco):
            continue
        step = 1000.0 / vco / 8
        best = None
        for steps in range(-8 * divider, 8 * divider + 1):
            low = min(r[1] for f in (f8, f7) for r in bridge(f, steps * step)[:-1])
            if best is None or low > best[0] + 1e-9:
                best = (low, steps)
        found.append((vco, step, best[1], best[0]))
    return found


def off_grid(phase, step):
    steps = phase / step
    return abs(steps - round(steps)) > 1e-6


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument("--search", action="store_true")
    ap.add_argument("--search-bridge", action="store_true", help="PLL C output phase with the largest smallest margin")
    ap.add_argument("--bridge-phase", type=float, default=PHASE_BRIDGE,
                    help="PLL C output against its fed-back clock, ns")
    ap.add_argument("--fwd", type=float, default=PHASE_FWD, help="forward phase, ns after clk_sram")
    ap.add_argument("--cap", type=float, default=PHASE_CAP, help="capture phase, ns after clk_sram")
    ap.add_argument("--turnaround", type=int, default=1, help="deselected cycles at a change of bus direction")
    args = ap.parse_args()
    f8, f7 = fpga(8), fpga(7)

    if args.search_bridge:
        found = search_bridge(f8, f7)
        for vco, step, steps, low in found:
            print(f"VCO {vco:.0f} MHz: PLL C output {steps * step:.4f} ns against the fed-back clock "
                  f"({steps} steps of {step:.4f} ns), smallest margin {low:.3f} ns")
        vco, step, steps, low = max(found, key=lambda row: (round(row[3], 9), row[0]))
        print(f"best: VCO {vco:.0f} MHz, {steps * step:.4f} ns ({steps} steps), smallest margin {low:.3f} ns")
        return 0

    if args.search:
        for vco, step, fwd, cap, low in search(f8, f7):
            print(f"VCO {vco:.2f} MHz: forward {fwd * step:.4f} ns ({fwd} steps of {step:.4f} ns), "
                  f"capture {cap * step:.4f} ns ({cap} steps), smallest margin {low:.3f} ns")
        return 0

    failures = []
    for title, fn in (("SRAM, forward %.3f ns, capture %.3f ns, %d turnaround cycle(s)"
                       % (args.fwd, args.cap, args.turnaround),
                       lambda f: sram(f, args.fwd, args.cap, turnaround=args.turnaround)),
                      ("Bridge, PLL C output %.3f ns from its fed-back clock" % args.bridge_phase,
                       lambda f: bridge(f, args.bridge_phase)),
                      ("Converter lanes, 480 Mb/s", lvds),
                      ("Line and frame sync in clk_link", sync)):
        r8, r7 = fn(f8), fn(f7)
        rows = [(a[0], a[1], b[1]) for a, b in zip(r8, r7)]
        print(table(title, rows))
        for name, m8, m7 in rows:
            # these two show why training and PLL C exist
            known = name.startswith(("eye if", "without PLL C"))
            if min(m8, m7) < 0 and not known:
                failures.append(f"{title}: {name} {min(m8, m7):.2f} ns")
    for f in failures:
        print(f"budget: negative margin, {f}")
    grid = []
    for name, phase, step, vco in (("bridge phase", args.bridge_phase, STEP_BRIDGE, VCO_BRIDGE),
                                   ("forward phase", args.fwd, STEP, VCO_SRAM),
                                   ("capture phase", args.cap, STEP, VCO_SRAM)):
        if off_grid(phase, step):
            grid.append(name)
            print(f"budget: {name} {phase} ns is not a whole number of {step:.5f} ns steps "
                  f"at VCO {vco:.2f} MHz")

    print(f"budget: {'FAIL' if failures or grid else 'ok'}")
    return 1 if failures or grid else 0


if __name__ == "__main__":
    sys.exit(main())
