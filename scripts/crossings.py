#!/usr/bin/env python3
"""Clock crossings of a routed design, from nextpnr's detailed timing report.

nextpnr does not time paths between clocks it cannot relate, so this check
does. Every net whose driver and endpoint sit in different clock domains is
sorted into one of the crossing mechanisms of the clock and reset plan by the
driver's name, and its routed delay is held against that mechanism's bound.
Paths between phases of one PLL (the SRAM clock and its capture phase, and
at grade 7 the gearbox from clk_link to the 80 MHz clk_dp) are timed against
the phase difference. Each Gray pointer of the dual-clock FIFOs is also held
as a whole: the spread of its bits' routed delays into their synchronizer
must stay below one period of the faster of the FIFO's two clocks. Any
crossing that fits no mechanism, or that misses its bound, fails the check,
and so does a report without the frame store's packet-sent toggle and its
reset, without any bit of a Gray pointer, or at grade 7 without the gearbox,
which are looked for by name. The grade is taken from the report (a clk_link
net of its own) and must match --grade when that is given."""
import argparse
import json
import re
import sys

PERIODS = {8: {"clk_dp": 8.333, "clk_link": 8.333, "clk_link_q": 8.333, "clk_sram": 7.5,
               "clk_sram_cap": 7.5, "clk_sram_fwd": 7.5, "clk_bridge": 10.0, "clk_ctrl": 20.0,
               "clk_word": 8.333}}
PERIODS[7] = dict(PERIODS[8], clk_dp=12.5)
# launch-to-capture window between phases of PLL B (falling edge of clk_sram
# to the next clk_sram_cap edge, and clk_sram_cap to the next clk_sram edge)
SRAM_CAPTURE_PHASE = 0.375
RELATED = {("negedge clk_sram", "posedge clk_sram_cap"): 7.5 / 2 + SRAM_CAPTURE_PHASE,
           ("posedge clk_sram_cap", "posedge clk_sram"): 7.5 - SRAM_CAPTURE_PHASE}
CLOCK_TO_Q_AND_SETUP = 0.6

# Grade 7 gearbox, matched on "source>target driver>endpoint". The 80 MHz edge
# meets the clk_link edge that starts each slot. middle rises at the end of
# the slot's first link cycle and clk_dp samples it at the mid-slot edge
# 4.17 ns later. The payload is loaded at that same link edge and taken at the
# next slot boundary 16.67 ns later, but the gearbox only promises 8.33 ns
# (its hold side), so that is the window we hold it to.
GEARBOX_MIDDLE = "gearbox slot mark, sampled mid-slot"
GEARBOX_PAYLOAD = "gearbox payload, taken at the slot boundary"
GEARBOX_RESET = "gearbox datapath reset from rst_link"
GEARBOX = [
    (GEARBOX_MIDDLE, re.compile(r"^clk_link>clk_dp g_gearbox\.u_gearbox\.middle>"), 12.5 - 8.333),
    (GEARBOX_PAYLOAD, re.compile(r"^clk_link>clk_dp g_gearbox\.u_gearbox\.held_(data|count)>"), 8.333),
    (GEARBOX_RESET, re.compile(r"^clk_link>clk_dp .*>g_gearbox\.(rst_gearbox|u_rst_gearbox\.chain)$"), None),
]

# Mechanisms, matched on the driver and endpoint names with the suffixes that
# synthesis adds removed ("path" matches driver>endpoint). Bound in
# destination periods, None for an asynchronous reset or an asynchronous
# primitive input.
SYNC_INPUT = re.compile(r"\.meta$|(quarter|three_quarter)_sample$")
SENT_TOGGLE = "packet-sent toggle into its synchronizer"
SENT_RESET = "store reset of the packet-sent toggle"
MECHANISMS = [
    (SENT_TOGGLE, "path", re.compile(r"^u_store\.sent_toggle>u_store\.u_sent\.meta$"), 1.0),
    (SENT_RESET, "path", re.compile(r"rst_store>u_store\.u_store_rst\.chain$"), None),
    ("reset, asserted asynchronously", "driver", re.compile(r"(^|\.)rst_\w+$|\.arst$|_rst$|rst_store$|\.chain$"), None),
    ("delay and divider control", "driver", re.compile(r"u_align\.(delay_loadn|delay_move|div_reset|eclk_stop|word_slip)$"), None),
    ("into a two-flop synchronizer", "endpoint", SYNC_INPUT, 1.0),
    ("register request, decoded from the held data", "pair",
     re.compile(r"^clk_bridge>clk_ctrl$"), 2.0),
    ("handshake data, held two destination cycles", "endpoint",
     re.compile(r"\.dst_data$|\.capture$"), 2.0),
    ("handshake data, held two destination cycles", "driver",
     re.compile(r"\.hold$|\.dst_data$|u_regs\.\w+$|u_sync\.q$|u_link\.enable$|u_scanning\.d$"), 2.0),
    ("handshake data, held two destination cycles", "driver",
     re.compile(r"^u_cfg_\w+\.|u_reg_(req|rsp)\.|^u_bridge\.rq_in(_q)?$|\.u_req\.q$"), 2.0),
]

# Gray pointers: FIFO instance, its two clocks, and the bound on the spread
# between the bits of one pointer, one period of the faster clock
POINTERS = [("u_tables.u_fifo", "clk_bridge", "clk_dp"),
            ("u_acq.u_fifo", "clk_dp", "clk_sram"),
            ("u_store.u_pkt", "clk_sram", "clk_bridge"),
            ("u_store.u_rbk", "clk_sram", "clk_bridge")]
POINTERS += [(f"g_link[{k}].u_link.u_fifo", "clk_word", "clk_link") for k in range(4)]
# A pointer bit is known by its synchronizer, since synthesis may merge the
# top bit's register with the binary pointer's
POINTER_BIT = re.compile(r"^(?P<fifo>.+)\.u_(?P<pointer>wr_gray|rd_gray)\.meta$")


def pointer_bounds(grade):
    """Spread bound of every Gray pointer, keyed by FIFO and pointer name."""
    period = PERIODS[grade]
    bounds = {}
    for fifo, write_clock, read_clock in POINTERS:
        faster = min(period[write_clock], period[read_clock])
        for pointer in ("wr_gray", "rd_gray"):
            bounds[(fifo, pointer)] = faster
    return bounds


def strip(name):
    return re.sub(r"(_TRELLIS_FF_Q|_LUT4|_CCU2C|_TRELLIS_FF_DI|_TRELLIS_RAMW|\$).*", "", name)


def domain(event):
    if not event:
        return None
    match = re.match(r"(posedge|negedge) \$glbnet\$(.*)", event)
    if not match:
        return event
    name = match.group(2)
    name = re.sub(r"g_link\[\d\]\.u_link\.clk_word", "clk_word", name)
    return f"{match.group(1)} {name}"


# the tail report's samples of the usb_clk pin (clock and reset plan, Crossings)
PIN_SAMPLE = re.compile(r"clk_pin_(rise|fall)")
PIN_ROUTE = (0.4, 2.6)


def base(clock):
    return clock.split(" ", 1)[1] if clock and " " in clock else clock


def gearbox(source, target, driver, cell):
    subject = f"{base(source)}>{base(target)} {strip(driver)}>{strip(cell)}"
    for name, pattern, window in GEARBOX:
        if pattern.search(subject):
            return name, None if window is None else window - CLOCK_TO_Q_AND_SETUP
    return None


def clock_errors(report, grade):
    """Clocks whose frequency in the report differs from the grade's table."""
    errors = []
    for net, figures in sorted(report.get("fmax", {}).items()):
        clock = base(domain(f"posedge {net}"))
        period = PERIODS[grade].get(clock)
        if period and abs(1000.0 / figures["constraint"] - period) > 0.01 * period:
            errors.append(f"CLOCK {clock}: {figures['constraint']:.2f} MHz in the report, "
                          f"{1000.0 / period:.2f} MHz at grade {grade}")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Clock crossings of a routed run against their bounds")
    parser.add_argument("report", help="nextpnr report.json with --detailed-timing-report")
    parser.add_argument("--grade", type=int, choices=sorted(PERIODS), help="speed grade of the build")
    args = parser.parse_args()
    report = json.load(open(args.report))
    nets = report.get("detailed_net_timings")
    if not nets:
        sys.exit("crossings: no detailed_net_timings (run nextpnr with --detailed-timing-report)")

    # grade 7 is the FOLD 2 build, where clk_dp is its own 80 MHz net
    grade = 7 if any(base(domain(net.get("event"))) == "clk_link" for net in nets) else 8
    if args.grade is not None and args.grade != grade:
        sys.exit(f"crossings: --grade {args.grade}, but {args.report} is a grade {grade} build")
    period = PERIODS[grade]

    worst = {}
    unknown = []
    # routed delays of each Gray pointer bit into its synchronizer
    pointer_bits = {}
    for net in nets:
        source = domain(net.get("event"))
        for end in net["endpoints"]:
            target = domain(end.get("event"))
            if not source or not target or base(source) == base(target) and source == target:
                continue
            if "<async>" in (source, target):
                continue
            if base(source) == base(target) and base(source) != "clk_word":
                continue
            delay = end["delay"][1]
            pointer = POINTER_BIT.match(strip(end["cell"]))
            if pointer and end.get("port") in ("M", "DI"):
                bits = pointer_bits.setdefault((pointer.group("fifo"), pointer.group("pointer")), {})
                low, high = bits.get(net["driver"], (end["delay"][0], delay))
                bits[net["driver"]] = (min(low, end["delay"][0]), max(high, delay))
            pair = (source, target)
            geared = gearbox(source, target, net["driver"], end["cell"]) if grade == 7 else None
            if pair in RELATED:
                name, bound = "PLL B phases", RELATED[pair] - CLOCK_TO_Q_AND_SETUP
            elif geared:
                name, bound = geared
            else:
                for name, side, pattern, periods in MECHANISMS:
                    if side == "pair":
                        subject = f"{base(source)}>{base(target)}"
                    elif side == "path":
                        subject = f"{strip(net['driver'])}>{strip(end['cell'])}"
                    else:
                        subject = strip(net["driver"] if side == "driver" else end["cell"])
                    if pattern.search(subject):
                        break
                else:
                    unknown.append((net["driver"], end["cell"], source, target, delay))
                    continue
                bound = None if periods is None else periods * period.get(base(target), 8.333)
            key = (name, base(source), base(target))
            if key not in worst or delay > worst[key][0]:
                worst[key] = (delay, bound, net["driver"], end["cell"])
    failed = 0
    print(f"{'mechanism':44s} {'from':13s} {'to':13s} {'max ns':>7s} {'bound':>6s}")
    for (name, source, target), (delay, bound, driver, cell) in sorted(worst.items()):
        ok = bound is None or delay <= bound
        failed += not ok
        shown = "async" if bound is None else f"{bound:.2f}"
        print(f"{name[:44]:44s} {source[:13]:13s} {target[:13]:13s} {delay:7.2f} {shown:>6s} {'' if ok else 'MISSED ' + driver + ' -> ' + cell}")
    # Gray pointers: spread between the latest and the earliest bit, from the
    # slow corner of one to the fast corner of the other
    bounds = pointer_bounds(grade)
    pointers = 0
    print(f"\n{'Gray pointer':44s} {'bits':>4s} {'first':>6s} {'last':>6s} {'spread':>7s} {'bound':>6s}")
    for (fifo, pointer), bound in sorted(bounds.items()):
        bits = pointer_bits.get((fifo, pointer))
        name = f"{fifo}.{pointer}"
        if not bits or len(bits) < 2:
            print(f"MISSING Gray pointer: {name}, {len(bits or {})} bits into {fifo}.u_{pointer}.meta")
            failed += 1
            continue
        first = min(low for low, _ in bits.values())
        last = max(high for _, high in bits.values())
        spread = last - first
        ok = spread < bound
        failed += not ok
        latest = max(bits, key=lambda driver: bits[driver][1])
        print(f"{name[:44]:44s} {len(bits):4d} {first:6.2f} {last:6.2f} {spread:7.2f} {bound:6.2f} "
              f"{'' if ok else 'SPREAD MISSED, latest bit ' + latest}")
        pointers += 1
    for (fifo, pointer) in sorted(set(pointer_bits) - set(bounds)):
        print(f"UNKNOWN Gray pointer: {fifo}.{pointer}")
        failed += 1
    print(f"{pointers} of {len(bounds)} Gray pointers bounded\n")
    for driver, cell, source, target, delay in unknown[:40]:
        print(f"UNKNOWN crossing {source} -> {target} {delay:.2f} ns: {driver} -> {cell}")
    failed += len(unknown)
    # the pads' samples of the usb_clk pin, routed within 0.4 to 2.6 ns
    samples = {}
    for net in nets:
        for end in net["endpoints"]:
            match = PIN_SAMPLE.search(end["cell"])
            if match and end.get("port") in ("M", "DI"):
                samples[match.group(1)] = (net["driver"], end["delay"][0], end["delay"][1])
    print(f"\n{'usb_clk pin sample':44s} {'min ns':>7s} {'max ns':>7s} {'bounds':>10s}")
    for edge in ("rise", "fall"):
        if edge not in samples:
            print(f"MISSING usb_clk pin sample: clk_pin_{edge}")
            failed += 1
            continue
        driver, low, high = samples[edge]
        ok = PIN_ROUTE[0] <= low and high <= PIN_ROUTE[1] and "usb_clk" in driver
        failed += not ok
        print(f"{'clk_pin_' + edge + ' from ' + driver:44.44s} {low:7.2f} {high:7.2f} "
              f"{PIN_ROUTE[0]:4.1f} {PIN_ROUTE[1]:4.1f} {'' if ok else 'MISSED'}")
    errors = clock_errors(report, grade)
    for error in errors:
        print(error)
    failed += len(errors)
    # these crossings must exist, so a netlist that lost one fails
    found = {name for name, _, _ in worst}
    required = [SENT_TOGGLE, SENT_RESET]
    if grade == 7:
        required += [GEARBOX_MIDDLE, GEARBOX_PAYLOAD, GEARBOX_RESET]
    for name in required:
        if name not in found:
            print(f"MISSING crossing group: {name}")
            failed += 1
    print(f"{len(worst)} crossing groups bounded, {len(unknown)} unknown, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
