#!/usr/bin/env python3
"""Line coverage per RTL file from verilator_coverage --annotate output."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("annotated")
parser.add_argument("--min", type=float, default=0.0, help="fail below this percentage")
args = parser.parse_args()

root = pathlib.Path(args.annotated)
repo = pathlib.Path(__file__).resolve().parent.parent
rtl_names = {p.name for p in (repo / "rtl").rglob("*.sv")}
total_hit = total_lines = 0
rows = []
for path in sorted(root.rglob("*.sv")):
    text = path.read_text(errors="replace").splitlines()
    hit = lines = 0
    for line in text:
        match = re.match(r"^([ %~]?)(\d+)\s", line)
        if not match:
            continue
        lines += 1
        if match.group(1) != "%":
            hit += 1
    if path.name not in rtl_names or lines == 0:
        continue
    rows.append((str(path.relative_to(root)), hit, lines))
    total_hit += hit
    total_lines += lines
if total_lines == 0:
    sys.exit("coverage_summary: no annotated RTL lines")
for name, hit, lines in rows:
    print(f"{100 * hit / lines:6.1f}%  {hit:5d}/{lines:<5d} {name}")
# Generated ROM includes stay out: Verilator turns their case into a lookup
# and never counts the items, although the function runs.
for path in sorted(root.rglob("*.svh")):
    if any((repo / "rtl").rglob(path.name)):
        print(f"left out: {path.name} (generated table include)")
percent = 100 * total_hit / total_lines
print(f"RTL line coverage: {percent:.1f}% ({total_hit} of {total_lines} points)")
if percent < args.min:
    sys.exit(f"coverage_summary: {percent:.1f}% is below {args.min:g}%")
