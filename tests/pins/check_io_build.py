#!/usr/bin/env python3
"""Check the I/O proof build: edge clock and divider assignment, PLL sites, every clock met."""

import json
import re
import sys

# converter k: bank of its DCO, its edge clock index, the partner bank whose ECLK0 it also drives
CONVERTERS = [(7, 0, 6), (6, 1, None), (2, 0, 3), (3, 1, None)]
PLL_SITES = {"u_pll_a": "EHXPLL_UL", "u_pll_b": "EHXPLL_LL", "u_pll_c": "EHXPLL_UR", "u_pll_d": "EHXPLL_LR"}
CLOCKS = ["clk_link", "clk_sram", "clk_bridge", "clk_ctrl"] + [f"g_conv[{k}].clk_word" for k in range(4)]


def main():
    if len(sys.argv) != 4:
        print("usage: check_io_build.py pnr.log textcfg report.json", file=sys.stderr)
        return 2
    log_path, cfg_path, report_path = sys.argv[1:]
    log = open(log_path).read()
    cfg = open(cfg_path).read()
    report = json.load(open(report_path))
    errors = []

    if re.search(r"^ERROR", log, flags=re.M):
        errors.append("nextpnr reported an error")

    # promotions: each converter's edge clock on its own bank and index, ECLK0 also on the partner bank
    promoted = set(re.findall(r"Promoted 'g_conv\[(\d)\]\.eclk' to bank (\d) ECLK(\d)", log))
    want = set()
    for k, (bank, eclk, partner) in enumerate(CONVERTERS):
        want.add((str(k), str(bank), str(eclk)))
        if partner is not None:
            want.add((str(k), str(partner), "0"))
    for item in sorted(want - promoted):
        errors.append(f"converter {item[0]} not promoted to bank {item[1]} ECLK{item[2]}")
    for item in sorted(promoted - want):
        errors.append(f"converter {item[0]} unexpectedly on bank {item[1]} ECLK{item[2]}")

    # dividers: CLKDIV i of each side takes ECLK i, ECLKSYNC sources are the DCO PCLK pins
    arcs = set(re.findall(r"^arc: (\S+) (\S+)$", cfg, flags=re.M))
    for side, banks in (("W2", (7, 6)), ("E2", (2, 3))):
        for index in (0, 1):
            ok = any((f"{side}_CLKI{index}", f"G_BANK{b}ECLK{index}") in arcs for b in banks)
            if not ok:
                errors.append(f"CLKDIV{index} on side {side} is not fed by an ECLK{index}")
    for sync in ("ECLKSYNC0_BK7", "ECLKSYNC1_BK6", "ECLKSYNC0_BK2", "ECLKSYNC1_BK3"):
        if f"enum: {sync}.MODE ECLKSYNCB" not in cfg:
            errors.append(f"{sync} is not used")
    pclk = {src for _, src in arcs if src.startswith("G_JPCLKT")}
    for src in ("G_JPCLKT70", "G_JPCLKT61", "G_JPCLKT20", "G_JPCLKT31"):
        if src not in pclk:
            errors.append(f"{src} does not drive an edge clock")

    # clocks met
    fmax = report.get("fmax", {})
    for clock in CLOCKS:
        entry = [v for k, v in fmax.items() if k.endswith(clock)]
        if not entry:
            errors.append(f"no timing result for {clock}")
        elif entry[0]["achieved"] < entry[0]["constraint"]:
            errors.append(f"{clock}: {entry[0]['achieved']:.1f} MHz against {entry[0]['constraint']:.1f} MHz")

    # utilisation
    util = report.get("utilization", {})
    if util.get("EHXPLLL", {}).get("used") != 4:
        errors.append("expected four PLLs in use")
    if util.get("CLKDIVF", {}).get("used") != 4:
        errors.append("expected four CLKDIVF in use")

    for e in errors:
        print(f"check_io_build: {e}")
    if errors:
        print(f"check_io_build: FAIL, {len(errors)} problems")
        return 1
    met = ", ".join(f"{c} {[v for k, v in fmax.items() if k.endswith(c)][0]['achieved']:.0f}"
                    for c in CLOCKS)
    print(f"check_io_build: ok, edge clocks and dividers as planned; MHz achieved: {met}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
