#!/usr/bin/env python3
"""Every register input of a routed run that misses setup within its own
clock, grouped by unit, from the run's SDF. nextpnr reports one path a clock;
this lists all of them, so one run can show every path to fix.
Usage: setup_paths.py RUNDIR [--clock clk_dp] [--margin NS] [--depth N]"""
import argparse
import collections
import json
import pathlib
import re
import sys

import hold_report as routed


def unit_of(instance, depth):
    parts = instance.split(".")
    return ".".join(parts[:depth]) if len(parts) > depth else ".".join(parts[:-1]) or instance


def source_of(netlist, instance):
    """First RTL file and line of a cell, since yosys names cells after nearby nets."""
    cell = netlist.cells.get(instance)
    text = cell.get("attributes", {}).get("src", "") if cell else ""
    match = re.search(r"(rtl/[^:|]+):(\d+)", text)
    return f"{match.group(1)}:{match.group(2)}" if match else "?"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--clock", action="append", help="capture clock names, default all")
    parser.add_argument("--margin", type=float, default=0.0, help="list inputs with slack below this (ns)")
    parser.add_argument("--depth", type=int, default=3, help="name levels that make a unit")
    parser.add_argument("--paths", type=int, default=3, help="worst paths shown per unit")
    parser.add_argument("--trace", action="store_true", help="show every pin of the worst path of each unit")
    args = parser.parse_args()
    run = pathlib.Path(args.run)

    try:
        report = json.loads((run / "report.json").read_text())
        netlist = routed.Netlist(run / "routed.json")
        grade = routed.run_grade(run, netlist)
        timing = routed.Timing(routed.write_sdf(run, grade))
        timing.classify(netlist, routed.iologic_figures(grade))
    except (routed.CheckError, OSError, KeyError, ValueError) as error:
        print(f"setup_paths: FAIL, {error}")
        return 1

    clocks = {}

    def clock_of(instance, pin):
        roots = timing.insertion(timing.node(instance, pin))
        if len(roots) != 1:
            return None
        root = next(iter(roots))
        if root not in clocks:
            clocks[root] = routed.describe_root(netlist, report, timing.nodes[root])
        return root

    # latest arrival from each register output, ideal clocks as in nextpnr
    arrival = collections.defaultdict(dict)
    latest = {(a[0], a[1], a[2]): a[4] for a in timing.cell_arcs}
    for instance, clock_pin, pin, clock_to_out in timing.launches:
        root = clock_of(instance, clock_pin)
        if root is None or clocks[root]["constant"]:
            continue
        if routed.register_edge(timing, instance, clock_pin) != "posedge":
            continue
        node = timing.node(instance, pin)
        high = max(clock_to_out, latest.get((instance, clock_pin, pin), clock_to_out))
        old = arrival[node].get(root)
        if old is None or high > old[0]:
            arrival[node][root] = (high, instance)

    successors = collections.defaultdict(list)
    indegree = collections.Counter()
    for source, sink, low, high in timing.net_arcs:
        successors[source].append((sink, high))
        indegree[sink] += 1
    for source, sink, low, high in timing.comb_arcs:
        successors[source].append((sink, high))
        indegree[sink] += 1
    before = {}
    ready = [node for node in range(len(timing.nodes)) if indegree[node] == 0]
    while ready:
        node = ready.pop()
        here = arrival.get(node)
        for sink, delay in successors.get(node, ()):
            if here:
                target = arrival[sink]
                for root, (value, start) in here.items():
                    old = target.get(root)
                    if old is None or value + delay > old[0]:
                        target[root] = (value + delay, start)
                        before[(sink, root)] = node
            indegree[sink] -= 1
            if indegree[sink] == 0:
                ready.append(sink)

    # setup at every register input, launch and capture on one clock
    units = collections.defaultdict(list)
    seen = set()
    checked = 0
    for instance, data_pin, clock_pin, edge, hold, setup in timing.checks:
        if (instance, data_pin) in seen or edge != "posedge":
            continue
        seen.add((instance, data_pin))
        root = clock_of(instance, clock_pin)
        if root is None or clocks[root]["constant"] or clocks[root]["period"] is None:
            continue
        name = clocks[root]["name"]
        if args.clock and name not in args.clock:
            continue
        entry = arrival.get(timing.node(instance, data_pin), {}).get(root)
        if entry is None:
            continue
        checked += 1
        value, start = entry
        slack = float(clocks[root]["period"]) - value - setup
        if slack < args.margin:
            units[(name, unit_of(instance, args.depth))].append(
                (slack, start, f"{instance}/{data_pin}", value, timing.node(instance, data_pin), root))

    if checked == 0:
        print("setup_paths: FAIL, no register input with a known clock period")
        return 1
    print(f"{checked} register inputs checked, {sum(len(v) for v in units.values())} below "
          f"{args.margin:.2f} ns slack")
    print(f"{'clock':12s} {'unit':48s} {'inputs':>7s} {'worst':>7s}")
    order = sorted(units.items(), key=lambda item: min(e[0] for e in item[1]))
    for (name, unit), entries in order:
        print(f"{name:12.12s} {unit:48.48s} {len(entries):7d} {min(e[0] for e in entries):7.3f}")
    print()
    for (name, unit), entries in order:
        print(f"{name} {unit}:")
        ranked = sorted(entries, key=lambda entry: entry[0])
        for slack, start, end, value, node, root in ranked[:args.paths]:
            print(f"  {slack:7.3f} ns  {routed.unescape(start)} -> {end} (arrival {value:.3f})")
            print(f"             {source_of(netlist, start)} -> {source_of(netlist, end.rsplit('/', 1)[0])}")
        if args.trace and ranked:
            _, _, _, _, node, root = ranked[0]
            chain = []
            while node is not None:
                chain.append(node)
                node = before.get((node, root))
            for node in reversed(chain):
                print(f"      {arrival[node][root][0]:7.3f}  {timing.nodes[node]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
