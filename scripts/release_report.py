#!/usr/bin/env python3
"""Summary table of a release run: release_report.py RELEASE_DIR GRADE [--seed N] [--seeds "A B C D"]"""
import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SEEDS = [1, 2, 3, 4]  # set from --seeds
CLOCKS = {
    "8": ["clk_dp", "clk_link_q", "clk_sram", "clk_bridge", "clk_ctrl"]
         + [f"g_link[{k}].u_link.clk_word" for k in range(4)],
    "7": ["clk_dp", "clk_link", "clk_link_q", "clk_sram", "clk_bridge", "clk_ctrl"]
         + [f"g_link[{k}].u_link.clk_word" for k in range(4)],
}
# each must have a line in tools.txt, as release.sh writes it
PREREQUISITES = ["program yosys", "program nextpnr-ecp5", "program ecppack", "program verilator ",
                 "program verilator_coverage", "program iverilog", "program vvp", "program rumur",
                 "yosys read_slang", "yosys ECP5 cells", "Trellis database", "module numpy of", "module pytest of", "module docutils of",
                 "module numpy of python3 ", "disk "]
# A clock that still missed at a grade after three well-founded attempts,
# each with its run record, is released with its best figure and cause in
# the README, as the grade 7 port allows. Its rows read MISS, stated, and
# name the known issue; the closure row then asks every other clock to meet
# on the committed seed and one other. None is stated since grade 7's
# clk_link met (runs/pnr-g7-13.md).
STATED_MISSES = {}
WINDOW_LOAD_LIMIT = 70.0
COVERAGE_MINIMUM = 90.0


class Report:
    def __init__(self, out):
        self.out = out
        self.rows = []

    def add(self, check, result, figure, log, gating=True):
        self.rows.append((check, result, figure, log, gating))
        return result

    def status(self, name):
        """Exit status and seconds of one check, None if it never ran."""
        path = self.out / "logs" / f"{name}.status"
        if not path.exists():
            return None
        fields = path.read_text().split()
        if len(fields) != 3:
            return ("unparsed", 0, 0)
        return (fields[0], int(fields[1]), int(fields[2]))

    def log(self, name):
        return self.out / "logs" / f"{name}.log"

    def text(self, name):
        path = self.log(name)
        return path.read_text(errors="replace") if path.exists() else ""

    def relative(self, path):
        try:
            return str(pathlib.Path(path).relative_to(self.out))
        except ValueError:
            return str(path)

    def simple(self, check, name, pattern, figure_of, extra=None):
        """A check whose log must hold one line matching pattern and exit 0."""
        log = self.relative(self.log(name))
        status = self.status(name)
        if status is None:
            return self.add(check, "MISSING", "no result (not run or not finished)", log)
        code, seconds, limit = status
        if code == "timeout":
            return self.add(check, "FAIL", f"timed out after {seconds} s", log)
        text = self.text(name)
        match = re.search(pattern, text, re.M)
        if code != "0":
            return self.add(check, "FAIL", f"exit {code}: {last_line(text)}", log)
        if not match:
            return self.add(check, "FAIL", f"no line matching '{pattern}'", log)
        problem = extra(match, text) if extra else None
        if problem:
            return self.add(check, "FAIL", problem, log)
        return self.add(check, "PASS", figure_of(match, text, seconds), log)


def last_line(text):
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    return lines[-1][:160] if lines else "empty log"


def minutes(seconds):
    return f"{seconds / 60:.1f} min"


def prerequisites(report):
    path = report.out / "tools.txt"
    log = report.relative(path)
    label = "programs, Trellis database, Python modules and disk space"
    if not path.exists():
        return report.add(label, "FAIL", "no tools.txt", log)
    lines = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    missing = [line[:-len(" MISSING")] for line in lines if line.endswith(" MISSING")]
    unlisted = [need for need in PREREQUISITES if not any(line.startswith(need) for line in lines)]
    if unlisted:
        return report.add(label, "FAIL", f"not looked up: {', '.join(need.strip() for need in unlisted)}", log)
    if missing:
        return report.add(label, "FAIL", f"missing: {', '.join(missing)}; no other check was started", log)
    return report.add(label, "PASS", f"{len(lines)} found", log)


def synthesis(report):
    stat = report.out / "synth" / "stat.txt"

    def figure(match, text, seconds):
        counts = {}
        for cell in ("LUT4", "TRELLIS_FF", "CCU2C", "DP16KD", "MULT18X18D"):
            found = re.search(rf"^\s+(\d+)\s+{cell}\s*$", stat.read_text(), re.M)
            counts[cell] = int(found.group(1)) if found else None
        if None in counts.values():
            return None
        return (f"{counts['LUT4']:,} LUT4, {counts['CCU2C']:,} CCU2C, {counts['TRELLIS_FF']:,} FF, "
                f"{counts['DP16KD']} DP16KD, {counts['MULT18X18D']} MULT18X18D, {minutes(seconds)}")

    def cells(match, text):
        if not stat.exists():
            return f"no {report.relative(stat)}"
        return None if figure(match, text, 0) else f"cell counts not found in {report.relative(stat)}"

    report.simple("synthesis", "synth", r"^synth: grade \d fold \d done", figure, cells)


def place_and_route(report, grade, committed):
    clean = {}
    for seed in SEEDS:
        name = f"pnr-s{seed}"
        run = report.out / name
        log = report.relative(run / "pnr.log")
        label = f"place and route seed {seed}" + (" (committed)" if seed == committed else "")
        gating = seed == committed
        status = report.status(name)
        clean[seed] = False
        if status is None:
            report.add(label, "MISSING", "no result (not run or not finished)", log)
            continue
        code, seconds, _ = status
        text = (run / "pnr.log").read_text(errors="replace") if (run / "pnr.log").exists() else ""
        summary = (run / "summary.txt").read_text() if (run / "summary.txt").exists() else ""
        if code == "timeout":
            report.add(label, "FAIL", f"timed out after {seconds} s", log)
            continue
        if "explore=0" not in summary:
            report.add(label, "FAIL", "no summary.txt with explore=0 (allow-fail run or no run)", log)
            continue
        errors = [line for line in text.splitlines()
                  if line.startswith("ERROR:") and "Max frequency for clock" not in line]
        if errors:
            report.add(label, "FAIL", f"nextpnr error: {errors[0][:150]}", log)
            continue
        if "Program finished normally" not in text or not (run / "report.json").exists():
            detail = last_line(report.text(name)) if report.text(name) else last_line(text)
            report.add(label, "FAIL", f"did not finish (exit {code}): {detail}", log)
            continue
        try:
            fmax = json.loads((run / "report.json").read_text())["fmax"]
        except (ValueError, KeyError) as error:
            report.add(label, "FAIL", f"report.json unreadable: {error}", log)
            continue
        achieved = {name.replace("$glbnet$", ""): figures for name, figures in fmax.items()}
        stated = STATED_MISSES.get(grade, {})
        met = True
        missed_stated = False
        for clock in CLOCKS[grade] + sorted(set(achieved) - set(CLOCKS[grade])):
            if clock not in achieved:
                met = False
                report.add(f"{label}, {clock}", "MISSING", "no Fmax in report.json", log, gating)
                continue
            value = achieved[clock]["achieved"]
            target = achieved[clock]["constraint"]
            ok = value >= target
            figure = f"{value:.2f} MHz (target {target:.2f} MHz)"
            if not ok and clock in stated:
                missed_stated = True
                report.add(f"{label}, {clock}", "MISS", f"{figure}, stated miss ({stated[clock]})", log, False)
                continue
            met &= ok
            report.add(f"{label}, {clock}", "PASS" if ok else "FAIL", figure, log, gating)
        if met and code != "0" and not missed_stated:
            report.add(label, "FAIL", f"exit {code} with every clock met: {last_line(text)}", log)
            continue
        report.add(f"{label}, run", "PASS",
                   f"routed in {minutes(seconds)}, exit {code}"
                   + ("" if met and not missed_stated else " (clocks missed)"), log, False)
        clean[seed] = met
    others = [seed for seed in SEEDS if seed != committed and clean[seed]]
    ok = clean[committed] and bool(others)
    every = "every clock" if not STATED_MISSES.get(grade) else \
        "every clock but the stated " + ", ".join(sorted(STATED_MISSES[grade]))
    figure = (f"committed seed {committed} {'meets' if clean[committed] else 'misses'}; "
              f"other seeds meeting {every}: {', '.join(map(str, others)) or 'none'}")
    report.add("timing closure (committed seed and one other)", "PASS" if ok else "FAIL", figure,
               "rows above")


def routed_checks(report):
    for seed in SEEDS:
        run = report.out / f"pnr-s{seed}"
        bit = run / "rx_top.bit"

        def packed(match, text, seconds, bit=bit):
            return f"{bit.stat().st_size:,} bytes"

        def has_bit(match, text, bit=bit):
            return None if bit.exists() and bit.stat().st_size > 0 else "no bitstream written"

        report.simple(f"bitstream packs, seed {seed}", f"bitstream-s{seed}", r"\A", packed, has_bit)

        report.simple(f"routed clock crossings, seed {seed}", f"crossings-s{seed}",
                      r"^(\d+) crossing groups bounded, (\d+) unknown, (\d+) failed$",
                      lambda m, t, s: f"{m.group(1)} groups bounded, {m.group(2)} unknown, {m.group(3)} failed",
                      lambda m, t: None if m.group(2) == m.group(3) == "0" else "unknown or failed crossings")

        # hold at larger tree skews, for information
        skews = re.findall(r"^skew ([\d.]+) ns within one clock, ([\d.]+) ns between two outputs of one PLL "
                           r"\(for information, not the verdict\): (\d+) register inputs below zero in "
                           r"(\d+ clock pairs?)(?:, worst (-[\d.]+) ns)?", report.text(f"hold-s{seed}"), re.M)
        shown = "; ".join(f"{float(one):.1f} ns: {int(count):,} inputs in {pairs}"
                          + (f", worst {worst} ns" if worst else "")
                          for one, two, count, pairs, worst in skews)
        report.add(f"hold at larger clock tree skews, seed {seed}", "INFO",
                   shown or "no skew table in the hold log", report.relative(report.log(f"hold-s{seed}")), False)

        for name, script, label in (("hold", "hold_report.py", "hold"),
                                    ("io", "io_placement.py", "I/O register placement")):
            check = f"{label}, seed {seed}"
            if not (ROOT / "scripts" / script).exists():
                report.add(check, "MISSING", f"scripts/{script} not in this checkout",
                           report.relative(report.log(f"{name}-s{seed}")))
                continue
            report.simple(check, f"{name}-s{seed}", r"\S",
                          lambda m, t, s: last_line(t))


def full_length(report, grade):
    def top_run(check, name, folder, readback):
        manifest_path = report.out / folder / "vectors" / "manifest.json"

        def figure(match, text, seconds):
            frames = re.findall(r"frame packet \S+ compared, (\d+) words", text)
            compared = int(match.group(1))
            words = compared - sum(map(int, frames))
            wall = re.search(r"walltime ([\d.]+) s", text)
            shown = f"{len(frames)} frame{'s' if len(frames) != 1 else ''}, {compared:,} words bit-exact"
            if readback:
                shown += f" ({words:,} I/Q readback words)"
            if wall:
                shown += f", simulated in {minutes(float(wall.group(1)))}"
            return shown

        def problems(match, text):
            if not manifest_path.exists():
                return f"no {report.relative(manifest_path)}"
            manifest = json.loads(manifest_path.read_text())
            expected = sum(1 for frame in manifest["frames"] if frame["completed"])
            frames = re.findall(r"frame packet \S+ compared, (\d+) words", text)
            if len(frames) != expected:
                return f"{len(frames)} of {expected} frames compared"
            errors = re.search(r"host errors (\d+), sram errors (\d+)", text)
            if not errors:
                return "no SRAM and host error count"
            if errors.group(1) != "0" or errors.group(2) != "0":
                return f"host errors {errors.group(1)}, SRAM errors {errors.group(2)}"
            if readback and int(match.group(1)) - sum(map(int, frames)) <= 0:
                return "no I/Q readback compared"
            return None

        return report.simple(check, name, r"^TOP PASS: (\d+) words compared", figure, problems)

    top_run("full-length frame with I/Q readback", "full-frame", "top-full", True)
    top_run("full-size frames at 125 us, host pause", "full-pause", "top-full-pause", False)

    # what the pause run was given
    log = report.relative(report.out / "top-full-pause" / "plan.txt")
    manifest_path = report.out / "top-full-pause" / "vectors" / "manifest.json"
    plan_path = report.out / "top-full-pause" / "plan.txt"
    if not manifest_path.exists() or not plan_path.exists():
        report.add("full-pause settings (period, pause, averaging)", "MISSING", "no plan or manifest", log)
    else:
        manifest = json.loads(manifest_path.read_text())
        weights = [frame["registers"].get("AVG_WEIGHT", 16) or 16 for frame in manifest["frames"]]
        plan = plan_path.read_text()
        geometry = re.search(r"^geometry (\d+) (\d+)$", plan, re.M)
        pause = re.search(r"^host_pause (\d+)$", plan, re.M)
        averaged = any(weight < 16 for weight in weights[1:])
        problems = []
        if not geometry or int(geometry.group(2)) != 5000:
            problems.append("transmit period not 5,000 encode cycles")
        if not pause:
            problems.append("no host pause")
        if not averaged:
            problems.append("averaging off")
        if len(weights) < 3:
            problems.append(f"{len(weights)} frames")
        figure = (f"{len(weights)} frames, period {geometry.group(2) if geometry else '?'} encode cycles, "
                  f"host pause {pause.group(1) if pause else 'none'} us, AVG_WEIGHT {'/'.join(map(str, weights))}")
        report.add("full-pause settings (period, pause, averaging)", "FAIL" if problems else "PASS",
                   figure + ("; " + ", ".join(problems) if problems else ""), log)

    log = report.relative(report.log("full-pause"))
    text = report.text("full-pause")
    load = re.search(r"^sram window load: worst ([\d.]+)% average ([\d.]+)%", text, re.M)
    if report.status("full-pause") is None:
        report.add("SRAM receive-window load", "MISSING", "no full-pause result", log)
    elif not load:
        report.add("SRAM receive-window load", "MISSING", "no 'sram window load' line", log)
    else:
        worst = float(load.group(1))
        report.add("SRAM receive-window load", "PASS" if worst <= WINDOW_LOAD_LIMIT else "FAIL",
                   f"worst {worst:.1f}% average {float(load.group(2)):.1f}% (limit {WINDOW_LOAD_LIMIT:.0f}%)", log)


def coverage(report, grade):
    fold = "2" if grade == "7" else "3"
    for this in ("3", "2") if fold == "3" else ("2", "3"):

        def figure(match, text, seconds):
            cases = re.search(r"^FOLD \d, (\d+) cases merged, (\d+) failed", text, re.M)
            left = len(re.findall(r"is a known failure, left out", text))
            shown = f"{match.group(1)}% ({match.group(2)} of {match.group(3)} points), "
            shown += f"{cases.group(1)} cases" if cases else "case count not found"
            if left:
                shown += f", {left} known failures left out"
            return shown

        # both folds must reach the minimum
        def problems(match, text):
            if not re.search(r"^FOLD \d, (\d+) cases merged, 0 failed", text, re.M):
                return "case count line missing or a case failed"
            if float(match.group(1)) < COVERAGE_MINIMUM:
                return f"{match.group(1)}% is below {COVERAGE_MINIMUM:.0f}%"
            return None

        report.simple(f"line coverage, FOLD {this}", f"coverage-f{this}",
                      r"^RTL line coverage: ([\d.]+)% \((\d+) of (\d+) points\)", figure, problems)


def simulations(report):
    def build_minutes(match, text, seconds):
        built = re.search(r"Walltime ([\d.]+) s", (report.out / "netlist-smoke" / "build.log").read_text(errors="replace")
                          if (report.out / "netlist-smoke" / "build.log").exists() else "")
        shown = f"{match.group(1)} checks"
        return shown + (f", build {minutes(float(built.group(1)))}" if built else "")

    report.simple("netlist smoke test", "netlist-smoke", r"^FOURSTATE PASS: (\d+) checks", build_minutes)
    report.simple("four-state run (Icarus)", "fourstate", r"^FOURSTATE PASS: (\d+) checks",
                  lambda m, t, s: f"{m.group(1)} checks, no unknown control output")

    def states(match, text, seconds):
        found = re.findall(r"^(ownership_\w+): PASS \((\d+) states", text, re.M)
        return ", ".join(f"{name} {int(count):,} states" for name, count in found)

    report.simple("Murphi models", "model", r"^ownership_msg: PASS", states,
                  lambda m, t: None if re.search(r"^ownership_pipe: PASS", t, re.M) else "ownership_pipe did not pass")

    def tests(match, text, seconds):
        known = re.search(r"^(\d+) known failures", text, re.M)
        return (f"{match.group(1)} passed, {match.group(2)} failed, "
                f"{known.group(1) if known else 'unknown number of'} known failures, {minutes(seconds)}")

    report.simple("test suite (make test)", "test", r"^(\d+) passed, (\d+) failed$", tests,
                  lambda m, t: None if m.group(2) == "0" else f"{m.group(2)} failed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release_dir")
    parser.add_argument("grade", choices=sorted(CLOCKS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seeds", default="1 2 3 4", help="the four seeds placed and routed")
    args = parser.parse_args()
    try:
        SEEDS[:] = [int(seed) for seed in args.seeds.split()]
    except ValueError:
        sys.exit(f"release_report: seeds '{args.seeds}' are not numbers")
    if len(set(SEEDS)) != 4 or args.seed not in SEEDS:
        sys.exit(f"release_report: need four seeds holding the committed seed {args.seed}, got '{args.seeds}'")
    out = pathlib.Path(args.release_dir).resolve()
    if not (out / "logs").is_dir():
        sys.exit(f"release_report: no logs in {out}")
    report = Report(out)

    prerequisites(report)
    synthesis(report)
    place_and_route(report, args.grade, args.seed)
    routed_checks(report)
    full_length(report, args.grade)
    coverage(report, args.grade)
    simulations(report)

    commit = (out / "commit.txt").read_text().strip() if (out / "commit.txt").exists() else "unknown"
    dirty = (out / "dirty.txt").exists() and (out / "dirty.txt").read_text().strip()
    seconds = (out / "seconds.txt").read_text().strip() if (out / "seconds.txt").exists() else None

    failed = [row for row in report.rows if row[4] and row[1] != "PASS"]
    lines = [f"# Release checks, grade {args.grade}", "",
             f"Commit {commit}{' with uncommitted changes' if dirty else ''}, committed seed {args.seed} "
             f"of seeds {', '.join(map(str, SEEDS))}, "
             f"wall time {minutes(int(seconds)) if seconds else 'not recorded'}. "
             f"Logs are named relative to {out}."]
    lines += ["", "| Check | Result | Figure | Source log |", "| --- | --- | --- | --- |"]
    for check, result, figure, log, gating in report.rows:
        shown = result if gating or result == "PASS" else f"{result} (counted in the closure row)"
        if result == "INFO":
            shown = "INFO (not gating)"
        if result == "MISS":
            shown = "MISS (stated, not gating)"
        figure = figure.replace("|", "/")
        lines.append(f"| {check} | {shown} | {figure} | {log} |")
    counts = {result: sum(1 for row in report.rows if row[1] == result)
              for result in ("PASS", "FAIL", "MISSING", "INFO", "MISS")}
    stated = sorted({row[0].split(", ")[-1] for row in report.rows if row[1] == "MISS"})
    lines += ["", f"{len(report.rows)} rows: {counts['PASS']} PASS, {counts['FAIL']} FAIL, "
              f"{counts['MISSING']} MISSING, {counts['INFO']} INFO, {counts['MISS']} MISS (stated). "
              f"Release {'FAILED' if failed else 'PASSED'}: {len(failed)} gating rows not passed"
              + (f"; stated misses: {', '.join(stated)}." if stated else ".")]
    text = "\n".join(lines) + "\n"
    (out / "summary.md").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
