#!/usr/bin/env python3
"""Flip-flops on each reset net of a synthesized netlist (yosys JSON)."""

import argparse
import collections
import json
import re
import sys

RESET_NAME = re.compile(r"(^|[._\[])(rst|reset)", re.IGNORECASE)


def load(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"reset_fanout: cannot read {path}: {error}")
    modules = design.get("modules", {})
    tops = [name for name, module in modules.items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"reset_fanout: {path} has {len(tops)} top modules, expected one")
    return modules[tops[0]]


def bit_names(module):
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        bits = net["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                label = name if len(bits) == 1 else f"{name}[{index}]"
                names[bit].append((net.get("hide_name", 0), label))
    return names


GENERATED = re.compile(r"_(LUT4|TRELLIS_FF|PFUMX|CCU2C)_|\$")
GENERATED_TAIL = re.compile(r"_(LUT4|TRELLIS_FF|PFUMX|CCU2C)_.*$")


def best_name(candidates):
    # names from the RTL first, then the shallowest, then the shortest
    ranked = sorted(candidates, key=lambda x: (x[0], bool(GENERATED.search(x[1])),
                                               x[1].count("."), len(x[1]), x[1]))
    return ranked[0][1] if ranked else "?"


def source_file(cell):
    src = cell.get("attributes", {}).get("src", "")
    match = re.match(r"([^:|]+\.sv)", src)
    return match.group(1) if match else "?"


def fanout(module):
    cells = module["cells"]
    names = bit_names(module)

    driver = {}
    sinks = collections.defaultdict(list)
    for cell_name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            for bit in cell["connections"].get(port, []):
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    driver[bit] = (cell_name, cell)
                else:
                    sinks[bit].append((cell_name, cell, port))

    # reset nets: driven by a flip-flop and named as a reset
    resets = {}
    for bit, (cell_name, cell) in driver.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        labels = [label for _, label in names[bit]]
        if any(RESET_NAME.search(label.split(".")[-1]) for label in labels):
            resets[bit] = best_name(names[bit])

    rows = {}
    for bit, label in resets.items():
        row = {"net": label, "async": 0, "sync": 0, "logic": 0, "other": 0,
               "files": collections.Counter()}
        for cell_name, cell, port in sinks[bit]:
            if cell["type"] == "TRELLIS_FF" and port == "LSR":
                mode = cell["parameters"].get("SRMODE", "LSR_OVER_CE")
                row["async" if mode == "ASYNC" else "sync"] += 1
                row["files"][source_file(cell)] += 1
            elif cell["type"] in ("LUT4", "PFUMX", "L6MUX21"):
                # flip-flops whose LSR is a LUT that reads this reset
                out = cell["connections"].get("Z", [None])[0]
                lsr_loads = [c for _, c, p in sinks.get(out, [])
                             if c["type"] == "TRELLIS_FF" and p == "LSR"]
                if lsr_loads:
                    row["logic"] += len(lsr_loads)
                    for c in lsr_loads:
                        row["files"][source_file(c)] += 1
                else:
                    row["other"] += 1
            else:
                row["other"] += 1
        if not row["async"] + row["sync"] + row["logic"]:
            continue
        # A net with only a name made up by synthesis, such as the output of a
        # crossing's reset_sync named after the gate it feeds, gets that
        # name's stable part, and nets that share it are added up.
        if GENERATED.search(label):
            label = GENERATED_TAIL.sub("", label) + " (unnamed)"
            row["net"] = label
            if label in rows:
                for key in ("async", "sync", "logic", "other"):
                    rows[label][key] += row[key]
                rows[label]["files"].update(row["files"])
                continue
        rows[label] = row
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json", help="netlist of scripts/synth.sh")
    parser.add_argument("--before", help="earlier netlist to compare with")
    parser.add_argument("--files", action="store_true",
                        help="list the RTL files of each net's flip-flops")
    args = parser.parse_args()

    after = fanout(load(args.json))
    before = fanout(load(args.before)) if args.before else None
    if not after:
        sys.exit(f"reset_fanout: no reset net in {args.json}")

    def total(row):
        return row["async"] + row["sync"] + row["logic"]

    labels = sorted(set(after) | set(before or {}),
                    key=lambda label: (-total((before or after).get(label, after.get(label))), label))

    if before is None:
        print("| Reset net | FF async | FF sync | FF through logic | other loads |")
        print("| --- | --- | --- | --- | --- |")
        for label in labels:
            row = after[label]
            print(f"| {label} | {row['async']} | {row['sync']} | {row['logic']} | {row['other']} |")
    else:
        print("| Reset net | FF before | FF after | change |")
        print("| --- | --- | --- | --- |")
        for label in labels:
            old = total(before[label]) if label in before else None
            new = total(after[label]) if label in after else None
            change = "" if old is None or new is None else f"{new - old:+d}"
            print(f"| {label} | {'-' if old is None else old} | {'-' if new is None else new} | {change} |")

    old_sum = sum(total(row) for row in (before or {}).values())
    new_sum = sum(total(row) for row in after.values())
    print()
    if before is None:
        print(f"reset_fanout: {len(after)} reset nets, {new_sum} flip-flops on them")
    else:
        print(f"reset_fanout: {len(before)} reset nets, {old_sum} flip-flops before; "
              f"{len(after)} nets, {new_sum} after")

    if args.files:
        for label in labels:
            if label not in after:
                continue
            files = ", ".join(f"{name} {count}" for name, count in after[label]["files"].most_common())
            print(f"{label}: {files}")


if __name__ == "__main__":
    main()
