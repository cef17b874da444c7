#!/usr/bin/env python3
"""Planted faults: draw rows into tests/mutations.tsv, then check that the
test groups named in each row catch the fault in a copy of the project.

Rows are only ever added. A row follows its original line text if the line
moves, and is reported (not dropped) if that text is gone. Lines of the table
that start with # are notes. A draw appends its rows, records its seed in
each, and numbers them after the highest id the table has ever named, notes
included, so a retired id is never given to another fault."""
import argparse
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutations.tsv"
HEADER = "id\tfile\tline\toperator\tgroups\toriginal\tmutated\tnote\tseed"

# fixed operator list: name, regex, replacement
RTL_OPERATORS = [
    ("eq_to_ne", r"==", "!="),
    ("ne_to_eq", r"!=", "=="),
    ("lt_to_le", r"(?<![<=])<(?![<=])", "<="),
    ("gt_to_ge", r"(?<![>=-])>(?![>=])", ">="),
    ("plus_to_minus", r"(?<=[\w\)\]] )\+(?= [\w\(])", "-"),
    ("minus_to_plus", r"(?<=[\w\)\]] )-(?= [\w\(])", "+"),
    ("and_to_or", r"&&", "||"),
    ("or_to_and", r"\|\|", "&&"),
    ("one_to_zero", r"1'b1", "1'b0"),
    ("zero_to_one", r"1'b0", "1'b1"),
    ("const_plus_one", r"(?<![\w'.])(\d+)(?![\w'.])", None),
]
LPF_OPERATORS = [
    ("lvds_to_lvcmos", r"IO_TYPE=LVDS25", "IO_TYPE=LVCMOS25"),
    ("lvcmos33_to_25", r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
    ("freq_halved", r"FREQUENCY (PORT|NET) \"?([\w\[\]]+)\"? ([\d.]+) MHZ", None),
]


def read_table():
    if not TABLE.exists():
        return []
    lines = TABLE.read_text().splitlines()
    header = [line for line in lines if line.strip() and not line.startswith("#")][:1]
    if header != [HEADER]:
        sys.exit(f"mutate: {TABLE} does not start with the header {HEADER!r}")
    rows = []
    for line in lines:
        if line.strip() and not line.startswith("#") and line != HEADER:
            fields = line.split("\t")
            if len(fields) != len(HEADER.split("\t")):
                sys.exit(f"mutate: {len(fields)} fields in row {fields[0]}")
            rows.append(dict(zip(HEADER.split("\t"), fields)))
    return rows


def next_number():
    used = [row["id"][1:] for row in read_table()]
    for line in TABLE.read_text().splitlines():
        if line.startswith("#"):
            used += re.findall(r"\bm(\d{3,})\b", line)
    return max((int(n) for n in used), default=0) + 1


def apply_operator(name, pattern, replacement, text):
    matches = list(re.finditer(pattern, text))
    if not matches:
        return None
    match = matches[0]
    if name == "const_plus_one":
        new = str(int(match.group(1)) + 1)
    elif name == "freq_halved":
        value = float(match.group(3)) / 2
        new = match.group(0).replace(match.group(3), f"{value:g}")
    else:
        new = replacement
    return text[:match.start()] + new + text[match.end():]


def draw(args):
    if not TABLE.exists():
        TABLE.write_text(HEADER + "\n")
    number_next = next_number()
    drawn = []
    rng = random.Random(args.seed)
    files = [p for p in args.files]
    added = 0
    attempts = 0
    while added < args.count and attempts < 10000:
        attempts += 1
        path = rng.choice(files)
        lines = (ROOT / path).read_text().splitlines()
        number = rng.randrange(len(lines))
        text = lines[number]
        stripped = text.strip()
        if not stripped or stripped.startswith("//") or stripped.startswith("#"):
            continue
        operators = LPF_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS
        name, pattern, replacement = rng.choice(operators)
        if re.search(r"\b(localparam|parameter|module|import|input|output|logic \[)", text) and name == "const_plus_one":
            continue
        mutated = apply_operator(name, pattern, replacement, text)
        if mutated is None or mutated == text:
            continue
        drawn.append({"id": f"m{number_next + added:03d}", "file": path, "line": str(number + 1),
                      "operator": name, "groups": args.groups, "original": text,
                      "mutated": mutated, "note": "", "seed": str(args.seed)})
        added += 1
    with open(TABLE, "a") as out:
        for row in drawn:
            out.write("\t".join(row[k] for k in HEADER.split("\t")) + "\n")
    print(f"drew {added} rows into {TABLE}")


def locate(lines, row):
    want = row["original"]
    hint = int(row["line"]) - 1
    hits = [i for i, line in enumerate(lines) if line == want]
    if not hits:
        return None
    return min(hits, key=lambda i: abs(i - hint))


def check(args):
    rows = read_table()
    if args.ids:
        rows = [r for r in rows if r["id"] in args.ids]
    if not rows:
        sys.exit("mutate: no rows to check")
    operators = {name for name, _, _ in RTL_OPERATORS + LPF_OPERATORS}
    caught = survived = 0
    for row in rows:
        if row["operator"] not in operators:
            print(f"{row['id']} FAIL: operator {row['operator']} is not in the fixed list")
            survived += 1
            continue
        if row["note"].startswith("equivalent"):
            print(f"{row['id']} listed as equivalent: {row['note']}")
            continue
        work = ROOT / "build" / "mutants" / row["id"]
        if work.exists():
            shutil.rmtree(work)
        subprocess.run(["git", "worktree", "prune"], cwd=ROOT, check=False)
        shutil.copytree(ROOT, work, ignore=shutil.ignore_patterns("build", ".git"))
        (work / "build").mkdir()
        target = work / row["file"]
        if not target.exists():
            print(f"{row['id']} FAIL: file {row['file']} is gone")
            survived += 1
            continue
        lines = target.read_text().splitlines()
        index = locate(lines, row)
        if index is None:
            print(f"{row['id']} FAIL: original line no longer found in {row['file']}")
            survived += 1
            continue
        lines[index] = row["mutated"]
        target.write_text("\n".join(lines) + "\n")
        groups = sum((["--group", g] for g in row["groups"].split(",")), [])
        result = subprocess.run([sys.executable, "tests/runner.py", *groups,
                                 "--jobs", os.environ.get("TEST_JOBS", "4")],
                                cwd=work, capture_output=True, text=True)
        if result.returncode != 0:
            caught += 1
            print(f"{row['id']} caught ({row['operator']} in {row['file']}:{index + 1})")
        else:
            survived += 1
            print(f"{row['id']} SURVIVED ({row['operator']} in {row['file']}:{index + 1}) groups {row['groups']}")
    print(f"planted faults: {caught} caught, {survived} survived")
    sys.exit(1 if survived else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p_draw = sub.add_parser("draw")
    p_draw.add_argument("--seed", type=int, required=True)
    p_draw.add_argument("--count", type=int, default=1)
    p_draw.add_argument("--groups", required=True)
    p_draw.add_argument("files", nargs="+")
    p_check = sub.add_parser("check")
    p_check.add_argument("ids", nargs="*")
    args = parser.parse_args()
    {"draw": draw, "check": check}[args.command](args)


if __name__ == "__main__":
    main()
