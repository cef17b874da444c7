#!/usr/bin/env python3
"""Per-clock spread of a seed sweep: spread_report.py GRADE SPREAD_DIR
Reads pnr-sN/report.json, the routed crossing check pnr-sN/crossings.log and
the enc_ref line of the hold check pnr-sN/hold.log for seeds 1 to 12. A seed
without a report, a crossing verdict or an enc_ref figure, or a clock without
a figure, fails the report."""
import json
import pathlib
import re
import statistics
import sys

SEEDS = range(1, 13)
CROSSINGS = re.compile(r"^(\d+) crossing groups bounded, (\d+) unknown, (\d+) failed$")
ENC_REF = re.compile(r"^enc_ref at \S+ ([\d.]+) ns after \S+, bound ([\d.]+) ns(  VIOLATED)?$")
CLOCKS = {
    "8": ["clk_dp", "clk_sram", "clk_bridge", "clk_ctrl", "clk_link_q"],
    "7": ["clk_link", "clk_dp", "clk_sram", "clk_bridge", "clk_ctrl", "clk_link_q"],
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in CLOCKS:
        sys.exit(__doc__)
    grade, folder = sys.argv[1], pathlib.Path(sys.argv[2])
    clocks = CLOCKS[grade]
    figures, targets, errors = {}, {}, []
    for seed in SEEDS:
        report = folder / f"pnr-s{seed}" / "report.json"
        try:
            fmax = json.loads(report.read_text())["fmax"]
        except (OSError, ValueError, KeyError) as error:
            errors.append(f"seed {seed}: no timing report ({error})")
            continue
        named = {name.replace("$glbnet$", ""): value for name, value in fmax.items()}
        row = {}
        for clock in clocks:
            if clock not in named:
                errors.append(f"seed {seed}: no figure for {clock}")
                continue
            row[clock] = named[clock]["achieved"]
            targets[clock] = named[clock]["constraint"]
        words = [value for name, value in named.items() if "clk_word" in name]
        if not words:
            errors.append(f"seed {seed}: no word clock figures")
        else:
            row["word clocks"] = min(value["achieved"] for value in words)
            targets["word clocks"] = max(value["constraint"] for value in words)
        figures[seed] = row

        log = folder / f"pnr-s{seed}" / "crossings.log"
        verdicts = [m for m in map(CROSSINGS.match, log.read_text().splitlines()) if m] if log.exists() else []
        if not verdicts:
            errors.append(f"seed {seed}: no crossing verdict in {log}")
        else:
            unknown, failed = int(verdicts[-1].group(2)), int(verdicts[-1].group(3))
            row["crossings"] = "ok" if unknown == failed == 0 else f"{failed} failed, {unknown} unknown"

        log = folder / f"pnr-s{seed}" / "hold.log"
        routes = [m for m in map(ENC_REF.match, log.read_text().splitlines()) if m] if log.exists() else []
        if not routes:
            errors.append(f"seed {seed}: no enc_ref route in {log}")
        else:
            row["enc_ref"] = max(float(m.group(1)) for m in routes)
            row["enc_ref ok"] = not any(m.group(3) for m in routes)

    columns = clocks + ["word clocks"]
    commit = (folder / "commit.txt").read_text().strip() if (folder / "commit.txt").exists() else "unknown"
    netlist = (folder / "netlist.sha256").read_text().strip()[:16] if (folder / "netlist.sha256").exists() else "unknown"
    print(f"Grade {grade}, seeds 1 to 12, commit {commit}, netlist sha256 {netlist}")
    print()
    print("| Seed | " + " | ".join(f"{c} ({targets.get(c, 0):.2f})" for c in columns)
          + " | crossings | enc_ref route (2.0) | missed |")
    print("| --- " * (len(columns) + 4) + "|")
    meeting = []
    for seed in SEEDS:
        row = figures.get(seed)
        if row is None:
            print(f"| {seed} | " + " | ".join("no report" for _ in columns) + " | none | none | all |")
            continue
        missed = [c for c in columns if c not in row or row[c] < targets[c]]
        if row.get("crossings") != "ok":
            missed.append("crossings")
        if not row.get("enc_ref ok"):
            missed.append("enc_ref")
        if not missed:
            meeting.append(seed)
        cells = [f"{row[c]:.2f}" if c in row else "none" for c in columns]
        route = f"{row['enc_ref']:.2f}" if "enc_ref" in row else "none"
        print(f"| {seed} | " + " | ".join(cells) + f" | {row.get('crossings', 'none')} | {route} | "
              f"{', '.join(missed) or 'none'} |")
    print()
    print("| Clock | Target | Lowest | Median | Seeds meeting |")
    print("| --- | --- | --- | --- | --- |")
    for clock in columns:
        values = [row[clock] for row in figures.values() if clock in row]
        if not values:
            continue
        met = sum(value >= targets[clock] for value in values)
        print(f"| {clock} | {targets[clock]:.2f} | {min(values):.2f} | {statistics.median(values):.2f} | {met} of {len(SEEDS)} |")
    print()
    print(f"Seeds meeting every clock, crossing and enc_ref bound: {len(meeting)} of {len(SEEDS)} ({', '.join(map(str, meeting)) or 'none'})")
    for error in errors:
        print(f"spread_report: {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
