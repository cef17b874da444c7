#!/usr/bin/env python3
"""Clock crossings of a routed design, from nextpnr's detailed timing report.

nextpnr does not time paths between clocks it cannot relate, so this check
does. Every net whose driver and endpoint sit in different clock domains is
sorted into one of the crossing mechanisms of the clock and reset plan by the
driver's name, and its routed delay is held against that mechanism's bound.
Paths between phases of one PLL (the SRAM clock and its capture phase) are
timed against the phase difference. Any crossing that fits no mechanism, or
that misses its bound, fails the check, and so does a report without the
frame store's packet-sent toggle and its reset, which are looked for by name."""
import json
import re
import sys

PERIOD = {"clk_dp": 8.333, "clk_link": 8.333, "clk_link_q": 8.333, "clk_sram": 7.5,
          "clk_sram_cap": 7.5, "clk_sram_fwd": 7.5, "clk_bridge": 10.0, "clk_ctrl": 20.0,
          "clk_word": 8.333}
# launch-to-capture window between phases of PLL B (falling edge of clk_sram
# to the next clk_sram_cap edge, and clk_sram_cap to the next clk_sram edge)
RELATED = {("negedge clk_sram", "posedge clk_sram_cap"): 7.5 / 2 + 0.469,
           ("posedge clk_sram_cap", "posedge clk_sram"): 7.5 - 0.469}
CLOCK_TO_Q_AND_SETUP = 0.6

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


def base(clock):
    return clock.split(" ", 1)[1] if clock and " " in clock else clock


def main():
    report = json.load(open(sys.argv[1]))
    nets = report.get("detailed_net_timings")
    if not nets:
        sys.exit("crossings: no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    worst = {}
    unknown = []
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
            pair = (source, target)
            if pair in RELATED:
                name, bound = "PLL B phases", RELATED[pair] - CLOCK_TO_Q_AND_SETUP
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
                bound = None if periods is None else periods * PERIOD.get(base(target), 8.333)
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
    for driver, cell, source, target, delay in unknown[:40]:
        print(f"UNKNOWN crossing {source} -> {target} {delay:.2f} ns: {driver} -> {cell}")
    failed += len(unknown)
    # these crossings must exist, so a netlist that lost one fails
    found = {name for name, _, _ in worst}
    for name in (SENT_TOGGLE, SENT_RESET):
        if name not in found:
            print(f"MISSING crossing group: {name}")
            failed += 1
    print(f"{len(worst)} crossing groups bounded, {len(unknown)} unknown, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
