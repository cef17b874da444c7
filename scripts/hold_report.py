#!/usr/bin/env python3
"""Hold check of a routed run (scripts/pnr.sh output folder)."""
import argparse
import collections
import json
import os
import pathlib
import re
import subprocess
import sys
from fractions import Fraction

import crossings

TRELLIS = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
ROOT = pathlib.Path(__file__).resolve().parent.parent

# assumed figures, ns
SKEW_ONE_CLOCK = 0.2       # two sinks of one primary clock, ideal in nextpnr's model
SKEW_PLL_OUTPUTS = 0.2     # two outputs of one PLL, on top of the tree skew
SKEW_TWO_OUTPUTS = SKEW_ONE_CLOCK + SKEW_PLL_OUTPUTS

# EHXPLLL VCO range, MHz, held with the board clocks off by the tolerance
VCO_RANGE = (400, 800)
REFERENCE_TOLERANCE = Fraction(200, 1000000)

# clock plan bound: enc_ref at its first register at most this long after
# clk_link reaches that register's clock pin
ENC_REF = "enc_ref"
ENC_REF_ROUTE = 2.0

REGISTER_CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "CLK0", "CLK1", "CLK2", "CLK3", "SCLK"}
CONSTANT_DRIVERS = ("$PACKER_GND", "$PACKER_VCC")
PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    match = re.match(r"^(.*[^\\])/([^/]+)$", text)
    if not match:
        raise CheckError(f"cannot split instance and pin in '{text}'")
    return unescape(match.group(1)), match.group(2)


# nextpnr's own min-delay check

def engine_check(log_path):
    if not log_path.is_file():
        raise CheckError(f"missing {log_path}")
    text = log_path.read_text(errors="replace")
    if "Routing complete" not in text:
        raise CheckError(f"{log_path}: no 'Routing complete', the run did not route")
    # the last timing report follows the last routing pass
    tail = text[text.rindex("Routing complete"):]
    if not re.search(r"Max frequency for clock|No Fmax available", tail):
        raise CheckError(f"{log_path}: no timing summary after routing")
    counts = [int(m) for m in re.findall(r"^Info: (\d+) Hold/min time violations", tail, re.M)]
    paths = re.findall(r"^(?:ERROR|Warning): Hold/min time violation for (?:clock|path) (.*?):?$", tail, re.M)
    mentions = len(re.findall(r"Hold/min time", tail))
    if mentions != len(counts) + len(paths):
        raise CheckError(f"{log_path}: a hold line that this check does not parse")
    reported = sum(counts)
    if paths and not counts:
        raise CheckError(f"{log_path}: hold violations without their count line")
    return reported, paths


# routed delays through nextpnr's SDF writer

def write_sdf(run, grade):
    sdf = run / "routed.sdf"
    routed = run / "routed.json"
    if not routed.is_file():
        raise CheckError(f"missing {routed}")
    if sdf.is_file() and sdf.stat().st_mtime >= routed.stat().st_mtime:
        return sdf
    # The routed netlist is loaded back with its placement and routing and
    # nothing else is done to it, so the SDF carries the run's own routes.
    part = f"{sdf}.{os.getpid()}.part"
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", str(grade),
               "--json", str(routed), "--no-pack", "--no-place", "--no-route",
               "--sdf", part, "-l", str(run / "routed_sdf.log"), "--quiet"]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(part):
        raise CheckError("nextpnr could not reload the routed netlist:\n" + result.stdout[-2000:])
    os.replace(part, sdf)
    return sdf


class Timing:
    """Cells, arcs and checks of an SDF file, delays in ns as (min, max)."""

    def __init__(self, path):
        self.node_index = {}
        self.nodes = []
        self.cell_type = {}
        self.net_arcs = []
        self.cell_arcs = []
        self.checks = []
        self.parse(path)

    def node(self, instance, pin):
        key = (instance, pin)
        index = self.node_index.get(key)
        if index is None:
            index = len(self.nodes)
            self.node_index[key] = index
            self.nodes.append(key)
        return index

    def classify(self, netlist, iologic):
        """Split cell arcs into clock-to-output arcs, which start paths, and the others."""
        self.iologic = iologic
        clock_pins = collections.defaultdict(set)
        self.checks_by_instance = collections.defaultdict(list)
        for entry in self.checks:
            clock_pins[entry[0]].add(entry[2])
            self.checks_by_instance[entry[0]].append(entry)
        self.clock_pins = clock_pins
        self.launches = []
        self.comb_arcs = []
        for instance, source, sink, low, high in self.cell_arcs:
            cell_type = self.cell_type.get(instance)
            if source in clock_pins[instance] or (source in REGISTER_CLOCK_PINS and cell_type != "DCCA"):
                if cell_type in ("IOLOGIC", "SIOLOGIC"):
                    # nextpnr writes a flat 0.5 ns for every I/O register
                    mode = iologic_mode(netlist.cells[instance], sink)
                    if mode is None:
                        continue
                    low = iologic[(mode, sink)]
                self.launches.append((instance, source, sink, low))
            else:
                self.comb_arcs.append((self.node(instance, source), self.node(instance, sink), low, high))
        self.driver = {}
        for source, sink, low, high in self.net_arcs:
            self.driver[sink] = (source, low, high)
        self.fanin = collections.defaultdict(list)
        for source, sink, low, high in self.comb_arcs:
            self.fanin[sink].append((source, low, high))
        self.insertion_memo = {}

    def insertion(self, node, depth=0):
        """Sources of the clock at a pin, each with its (min, max) delay and whether it passed a LUT."""
        if node in self.insertion_memo:
            return self.insertion_memo[node]
        if depth > 200:
            raise CheckError(f"clock path through {self.nodes[node]} does not end")
        result = {}
        if node in self.driver:
            source, low, high = self.driver[node]
            for root, (root_low, root_high, fabric) in self.insertion(source, depth + 1).items():
                result[root] = (root_low + low, root_high + high, fabric)
        elif self.fanin.get(node):
            through_lut = self.cell_type.get(self.nodes[node][0]) == "TRELLIS_COMB"
            for source, low, high in self.fanin[node]:
                for root, (root_low, root_high, fabric) in self.insertion(source, depth + 1).items():
                    old = result.get(root)
                    entry = (root_low + low, root_high + high, fabric or through_lut)
                    result[root] = entry if old is None else (min(old[0], entry[0]), max(old[1], entry[1]), entry[2])
        else:
            result[node] = (0.0, 0.0, False)
        self.insertion_memo[node] = result
        return result

    def clock_path(self, node):
        """Pins from the clock source to a clock pin with the delay up to each, or None if it forks."""
        chain = [(node, 0.0, 0.0)]
        while True:
            current = chain[-1][0]
            if current in self.driver:
                source, low, high = self.driver[current]
            elif len(self.fanin.get(current, ())) == 1:
                source, low, high = self.fanin[current][0]
            elif not self.fanin.get(current):
                break
            else:
                return None
            chain.append((source, low, high))
            if len(chain) > 200:
                raise CheckError(f"clock path through {self.nodes[node]} does not end")
        path, low, high = [], 0.0, 0.0
        for index in range(len(chain) - 1, -1, -1):
            path.append((chain[index][0], low, high))
            low += chain[index][1]
            high += chain[index][2]
        return path

    def common_pessimism(self, launch_clock, capture_clock):
        """Spread of the clock path that launch and capture share, counted once in each."""
        first, second = self.clock_path(launch_clock), self.clock_path(capture_clock)
        if not first or not second:
            return 0.0
        shared = 0.0
        for (node_a, low, high), (node_b, _, _) in zip(first, second):
            if node_a != node_b:
                break
            shared = high - low
        return shared

    def parse(self, path):
        number = r"\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)"
        interconnect = re.compile(rf"^\(INTERCONNECT (\S+) (\S+) {number} {number}\)$")
        iopath = re.compile(rf"^\(IOPATH (\S+) (\S+) {number} {number}\)$")
        check = re.compile(rf"^\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) {number} {number}\)$")
        structure = re.compile(r'^(\(DELAYFILE|\(SDFVERSION ".*"\)|\(DESIGN ".*"\)|\(VENDOR ".*"\)|\(PROGRAM ".*"\)'
                               r'|\(DIVIDER /\)|\(TIMESCALE 1ps\)|\(CELL|\(DELAY|\(ABSOLUTE|\(TIMINGCHECK|\)+)$')
        celltype = re.compile(r'^\(CELLTYPE "(\w+)"\)$')
        instance_line = re.compile(r"^\(INSTANCE ?(.*)\)$")
        current_type = None
        current = None
        with open(path) as handle:
            for number_line, raw in enumerate(handle, 1):
                line = raw.strip()
                if not line:
                    continue
                match = interconnect.match(line)
                if match:
                    source, sink = split_pin(match.group(1)), split_pin(match.group(2))
                    low, high = float(match.group(3)) / 1000, float(match.group(5)) / 1000
                    self.net_arcs.append((self.node(*source), self.node(*sink), low, high))
                    continue
                match = iopath.match(line)
                if match:
                    low, high = float(match.group(3)) / 1000, float(match.group(5)) / 1000
                    self.cell_arcs.append((current, match.group(1), match.group(2), low, high))
                    continue
                match = check.match(line)
                if match:
                    setup, hold = float(match.group(7)) / 1000, float(match.group(10)) / 1000
                    self.checks.append((current, match.group(2), match.group(4), match.group(3), hold, setup))
                    continue
                match = celltype.match(line)
                if match:
                    current_type = match.group(1)
                    continue
                match = instance_line.match(line)
                if match:
                    current = unescape(match.group(1))
                    self.cell_type[current] = current_type
                    continue
                if structure.match(line):
                    continue
                raise CheckError(f"{path}:{number_line}: unparsed line: {line[:120]}")
        if not self.net_arcs:
            raise CheckError(f"{path}: no interconnect delays")


# register timing that nextpnr's SDF leaves at its defaults

def iologic_figures(grade):
    with open(os.path.join(TRELLIS, "ECP5", "timing", f"speed_{grade}", "cells.json")) as handle:
        cells = json.load(handle)
    figures = {}
    for mode in ("IREG", "IDDRX1F", "IDDRX2F", "OREG", "TSREG"):
        for entry in cells[f"IOLOGIC:MODE={mode}"]:
            if entry.get("type") == "IOPath" and entry.get("from_pin") == "CLK":
                figures[(mode, entry["to_pin"])] = entry["rising"][0] / 1000
            if entry.get("type") == "SetupHold" and entry.get("pin") == "CE":
                figures[(mode, "CE")] = entry["hold"][-1] / 1000
    return figures


class Netlist:
    """Cells, parameters and net names of the routed JSON."""

    def __init__(self, path):
        with open(path) as handle:
            design = json.load(handle)
        module = design["modules"]["top"]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.settings = module.get("settings", {})
        self.net_name = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.net_name or name.startswith("$glbnet$")):
                    self.net_name[bit] = name
        self.users = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.users[bit].append((name, port))

    def output_net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def clock_name(self, cell, port):
        bit = self.output_net(cell, port)
        if bit is None:
            return f"{cell}.{port}"
        for user, user_port in self.users.get(bit, []):
            if self.cells[user]["type"] == "DCCA" and user_port == "CLKI":
                bit = self.output_net(user, "CLKO")
                break
        return self.net_name.get(bit, f"{cell}.{port}").replace("$glbnet$", "")


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name)
    if value is None:
        return default
    value = value.strip()
    return int(value, 2) if re.fullmatch(r"[01]{8,}", value) else int(value)


def pll_input(netlist, name):
    """Input frequency of a PLL in MHz, from its attribute or from the LPF of its input pin."""
    cell = netlist.cells[name]
    frequency = cell["attributes"].get("FREQUENCY_PIN_CLKI")
    if frequency is not None:
        return Fraction(frequency.strip())
    bits = cell["connections"].get("CLKI", [])
    pad = None
    for other, other_cell in netlist.cells.items():
        if other_cell["type"] == "TRELLIS_IO" and other_cell["connections"].get("O") == bits:
            pad = other_cell["connections"].get("B", [None])[0]
    port = next((p for p, v in netlist.ports.items() if pad is not None and pad in v["bits"]), None)
    for lpf in netlist.settings.get("input/lpf", "").split(";"):
        path = pathlib.Path(lpf) if pathlib.Path(lpf).is_absolute() else ROOT / lpf
        if port and lpf and path.is_file():
            match = re.search(rf'FREQUENCY\s+PORT\s+"{re.escape(port)}"\s+([\d.]+)\s*MHZ', path.read_text(), re.I)
            if match:
                return Fraction(match.group(1))
    raise CheckError(f"{name}: no input frequency, neither FREQUENCY_PIN_CLKI nor an LPF FREQUENCY for its pin")


def pll_vco(netlist, name):
    """VCO frequency of a PLL in MHz."""
    cell = netlist.cells[name]
    frequency = pll_input(netlist, name)
    feedback = cell["parameters"].get("FEEDBK_PATH", "CLKOP").strip()
    feedback_output = {"CLKOP": "CLKOP", "INT_OP": "CLKOP", "CLKOS": "CLKOS", "INT_OS": "CLKOS",
                       "CLKOS2": "CLKOS2", "INT_OS2": "CLKOS2", "CLKOS3": "CLKOS3", "INT_OS3": "CLKOS3"}
    if feedback not in feedback_output:
        raise CheckError(f"PLL feedback path {feedback} is not handled")
    return (frequency / parameter(cell, "CLKI_DIV", 1) * parameter(cell, "CLKFB_DIV", 1)
            * parameter(cell, feedback_output[feedback] + "_DIV", 1))


def pll_clock(netlist, name, port):
    """Period and phase of a PLL output in ns, phase counted from CPHASE = DIV - 1."""
    cell = netlist.cells[name]
    vco_period = Fraction(1000) / pll_vco(netlist, name)
    divider = parameter(cell, port + "_DIV", 1)
    steps = parameter(cell, port + "_CPHASE") - (divider - 1) + Fraction(parameter(cell, port + "_FPHASE"), 8)
    period = divider * vco_period
    return period, (steps * vco_period) % period


def hold_offset(launch, capture):
    """Time from the launch edge to the capture edge that must not see its data, worst case."""
    (launch_period, launch_phase), (capture_period, capture_phase) = launch, capture
    repeats = 1
    while (repeats * launch_period / capture_period).denominator != 1:
        repeats += 1
        if repeats > 256:
            raise CheckError("clock periods without a common multiple below 256 cycles")
    worst = None
    for index in range(repeats):
        edge = launch_phase + index * launch_period
        cycles = (edge - capture_phase) // capture_period + 1
        setup_edge = capture_phase + cycles * capture_period
        offset = edge - (setup_edge - capture_period)
        worst = offset if worst is None else min(worst, offset)
    return worst


def analyse(grade, netlist, timing, report):
    timing.classify(netlist, iologic_figures(grade))
    iologic = timing.iologic
    launches, comb_arcs, driver = timing.launches, timing.comb_arcs, timing.driver
    insertion = timing.insertion

    clocks = {}
    fabric_clocks = set()

    def clock_of(instance, pin):
        node = timing.node(instance, pin)
        roots = insertion(node)
        if len(roots) != 1:
            names = ", ".join("/".join(timing.nodes[r]) for r in roots)
            raise CheckError(f"clock pin {instance}/{pin} has {len(roots)} sources: {names}")
        root, (low, high, fabric) = next(iter(roots.items()))
        if root not in clocks:
            clocks[root] = describe_root(netlist, report, timing.nodes[root])
        if fabric:
            fabric_clocks.add(clocks[root]["name"])
        return root, low, high

    # launch points: registers, PLL outputs sampled as data, and pins
    arrival = collections.defaultdict(dict)
    for instance, clock_pin, pin, clock_to_out in launches:
        root, low, high = clock_of(instance, clock_pin)
        if clocks[root]["constant"]:
            continue
        edge = register_edge(timing, instance, clock_pin)
        node = timing.node(instance, pin)
        value = low + clock_to_out
        old = arrival[node].get((root, edge))
        if old is None or value < old[0]:
            arrival[node][(root, edge)] = (value, (instance, clock_pin))
    for node, (instance, pin) in enumerate(list(timing.nodes)):
        cell_type = timing.cell_type.get(instance)
        if cell_type == "EHXPLLL" and pin in PLL_OUTPUTS and node not in driver:
            if node not in clocks:
                clocks[node] = describe_root(netlist, report, (instance, pin))
            arrival[node][(node, "sampled")] = (0.0, (instance, pin))
        elif cell_type == "TRELLIS_IO" and pin == "O":
            arrival[node][(node, "pin")] = (0.0, (instance, pin))

    # minimum arrival at every pin, in topological order
    successors = collections.defaultdict(list)
    indegree = collections.Counter()
    for source, sink, low, high in timing.net_arcs:
        successors[source].append((sink, low))
        indegree[sink] += 1
    for source, sink, low, high in comb_arcs:
        successors[source].append((sink, low))
        indegree[sink] += 1
    ready = [node for node in range(len(timing.nodes)) if indegree[node] == 0]
    visited = 0
    while ready:
        node = ready.pop()
        visited += 1
        here = arrival.get(node)
        for sink, low in successors.get(node, ()):
            if here:
                target = arrival[sink]
                for key, (value, start) in here.items():
                    old = target.get(key)
                    if old is None or value + low < old[0]:
                        target[key] = (value + low, start)
            indegree[sink] -= 1
            if indegree[sink] == 0:
                ready.append(sink)
    if visited != len(timing.nodes):
        raise CheckError(f"{len(timing.nodes) - visited} pins lie on combinational loops")

    # hold at every register input
    groups = {}
    inputs = []
    skipped = collections.Counter()
    seen = set()
    for instance, data_pin, clock_pin, edge, hold, setup in timing.checks:
        if (instance, data_pin) in seen:
            continue
        seen.add((instance, data_pin))
        node = timing.node(instance, data_pin)
        if timing.cell_type.get(instance) in ("IOLOGIC", "SIOLOGIC") and data_pin == "CE":
            mode = iologic_mode(netlist.cells[instance], "CE")
            hold = max(hold, iologic.get((mode, "CE"), 0.0))
        capture_root, capture_low, capture_high = clock_of(instance, clock_pin)
        if clocks[capture_root]["constant"]:
            continue
        capture = clocks[capture_root]
        if not arrival.get(node):
            skipped["driven by constants only"] += 1
            continue
        for (launch_root, launch_edge), (value, start) in arrival[node].items():
            if launch_edge == "pin":
                skipped["fed from pins (interface budgets)"] += 1
                continue
            launch = clocks[launch_root]
            if launch_edge == "sampled":
                kind, skew = "sampled", SKEW_TWO_OUTPUTS
            elif launch_root == capture_root:
                kind, skew = "one clock", SKEW_ONE_CLOCK
            elif launch["group"] is not None and launch["group"] == capture["group"]:
                kind, skew = "one PLL", SKEW_TWO_OUTPUTS
                if crossing_block(start[0], instance):
                    kind = "crossing"
            else:
                skipped["between unrelated clocks (crossing check)"] += 1
                continue
            if launch_edge == "sampled" and launch["group"] != capture["group"]:
                skipped["between unrelated clocks (crossing check)"] += 1
                continue
            offset = hold_offset(edge_time(launch, launch_edge), edge_time(capture, edge))
            slack = float(offset) + value - (capture_high + hold) - skew
            if launch_root == capture_root and capture_high > capture_low:
                slack += timing.common_pessimism(timing.node(*start), timing.node(instance, clock_pin))
            inputs.append((slack, skew, kind, launch["name"], launch_edge, capture["name"], edge,
                           start[0], f"{instance}/{data_pin}", value))
            group_key = (launch["name"], launch_edge, capture["name"], edge, kind)
            entry = groups.setdefault(group_key, {"kind": kind, "offset": float(offset), "count": 0,
                                                  "slack": None, "path": None})
            entry["count"] += 1
            if entry["slack"] is None or slack < entry["slack"]:
                entry["slack"] = slack
                shown = "/".join(start) if launch_edge == "sampled" else start[0]
                entry["path"] = (shown, f"{instance}/{data_pin}", value, capture_high, hold)
    # A PLL output sampled as data is timed by nothing else, so its setup to
    # the capture edge is bounded here too.
    sampled = []
    check_at = {(entry[0], entry[1]): entry for entry in timing.checks}
    for source, sink, low, high in timing.net_arcs:
        instance, pin = timing.nodes[source]
        if not (timing.cell_type.get(instance) == "EHXPLLL" and pin in PLL_OUTPUTS):
            continue
        entry = check_at.get(timing.nodes[sink])
        if entry is None:
            sink_instance, sink_pin = timing.nodes[sink]
            clock_input = (sink_pin in timing.clock_pins[sink_instance] or sink_pin in REGISTER_CLOCK_PINS
                           or timing.cell_type.get(sink_instance) in ("DCCA", "EHXPLLL", "CLKDIVF", "ECLKSYNCB"))
            if not clock_input:
                sampled.append((clocks[source]["name"], "/".join(timing.nodes[sink]), low, high, None, None, None))
            continue
        capture_root, capture_low, capture_high = clock_of(entry[0], entry[2])
        launch, capture = clocks[source], clocks[capture_root]
        if capture["group"] != launch["group"]:
            sampled.append((launch["name"], "/".join(timing.nodes[sink]), low, high, None, None, None))
            continue
        period, phase = edge_time(capture, entry[3])
        cycles = (launch["phase"] - phase) // period + 1
        window = phase + cycles * period - launch["phase"]
        slack = float(window) + capture_low - (high + entry[5]) - SKEW_TWO_OUTPUTS
        sampled.append((launch["name"], "/".join(timing.nodes[sink]), low, high, slack,
                        high - capture_low, capture["name"]))
    return groups, skipped, fabric_clocks, clocks, sampled, inputs


def crossing_block(start, end):
    """A path into a synchronizer or a handshake register, by the crossing check's names."""
    for name, side, pattern, periods in crossings.MECHANISMS:
        subject = {"driver": start, "endpoint": end}.get(side)
        if subject is not None and pattern.search(crossings.strip(subject)):
            return True
    return False


def iologic_mode(cell, pin):
    parameters = cell["parameters"]
    mode = parameters.get("MODE", "").strip()
    if pin == "INFF":
        return "IREG"
    if pin.startswith("RXDATA"):
        return "IDDRX2F" if parameters.get("IDDRXN.MODE", "").strip() == "IDDRX2" else "IDDRX1F"
    if pin == "CE":
        return "IREG" if mode == "IREG_OREG" else None
    return None


def register_edge(timing, instance, clock_pin):
    for check_instance, data_pin, pin, edge, hold, setup in timing.checks_by_instance.get(instance, ()):
        if pin == clock_pin:
            return edge
    return "posedge"


def edge_time(clock, edge):
    # A PLL output sampled as data is timed from its rising edge only: the
    # receiving logic looks for rises, and the falling edge of enc_ref lands
    # on a clk_link edge by design.
    period, phase = clock["period"], clock["phase"]
    if edge == "negedge":
        if period is None:
            raise CheckError(f"clock {clock['name']} has no known period for its falling edge")
        phase = (phase + period / 2) % period
    return (period if period is not None else Fraction(1)), phase


def describe_root(netlist, report, root):
    instance, pin = root
    if instance.startswith(CONSTANT_DRIVERS) or instance not in netlist.cells:
        return {"name": instance, "constant": True, "group": None, "period": None, "phase": Fraction(0)}
    cell = netlist.cells[instance]
    if cell["port_directions"].get(pin) == "input":
        return {"name": f"{instance}/{pin}", "constant": True, "group": None, "period": None, "phase": Fraction(0)}
    name = netlist.clock_name(instance, pin)
    if cell["type"] == "EHXPLLL" and pin in PLL_OUTPUTS:
        period, phase = pll_clock(netlist, instance, pin)
        return {"name": name, "constant": False, "group": instance, "period": period, "phase": phase}
    period = None
    for clock, figures in report.get("fmax", {}).items():
        if clock.replace("$glbnet$", "") == name:
            period = Fraction(1000) / Fraction(str(figures["constraint"]))
    return {"name": name, "constant": False, "group": None, "period": period, "phase": Fraction(0)}


def routing_agrees(report, timing):
    """The reloaded routes must give the routed delays of the run's own report."""
    compared = 0
    index = {}
    for source, sink, low, high in timing.net_arcs:
        index[(timing.nodes[source], timing.nodes[sink])] = high
    for path in report.get("critical_paths", []):
        for step in path["path"]:
            if step["type"] != "routing":
                continue
            key = ((step["from"]["cell"], step["from"]["port"]), (step["to"]["cell"], step["to"]["port"]))
            if key not in index:
                continue
            compared += 1
            if abs(index[key] - step["delay"]) > 0.002:
                raise CheckError(f"routed delay of {key[0]} -> {key[1]} is {index[key]:.3f} ns in the SDF "
                                 f"and {step['delay']:.3f} ns in the run's report")
    return compared


def run_grade(run, netlist):
    """Speed grade of the routed netlist, which must agree with the run's summary."""
    speed = netlist.settings.get("arch.speed", "").strip()
    if speed not in ("6", "7", "8"):
        raise CheckError(f"{run}/routed.json names no speed grade")
    summary = run / "summary.txt"
    if summary.is_file():
        match = re.search(r"grade=(\d)", summary.read_text())
        if match and match.group(1) != speed:
            raise CheckError(f"{summary} says grade {match.group(1)}, the routed netlist speed {speed}")
    return int(speed)


def main():
    parser = argparse.ArgumentParser(description="Hold check of a routed run")
    parser.add_argument("run", help="place and route output folder (pnr.log, routed.json, report.json)")
    parser.add_argument("--enc-ref", action="store_true",
                        help=f"the run must sample {ENC_REF} in a register, within {ENC_REF_ROUTE} ns of its clock")
    parser.add_argument("--skew-list", default="", metavar="NS,NS",
                        help="also list the inputs that would fail at these skews within one clock "
                             "(for information, the verdict keeps the assumed figures)")
    args = parser.parse_args()
    run = pathlib.Path(args.run)

    try:
        skews = skew_list(args.skew_list)
        reported, engine_paths = engine_check(run / "pnr.log")
        print(f"nextpnr hold check: {reported} violations reported")
        for path in engine_paths[:10]:
            print(f"  {path}")

        if not (run / "report.json").is_file():
            raise CheckError(f"missing {run}/report.json")
        report = json.loads((run / "report.json").read_text())
        if not (run / "routed.json").is_file():
            raise CheckError(f"missing {run}/routed.json")
        netlist = Netlist(run / "routed.json")
        grade = run_grade(run, netlist)
        sdf = write_sdf(run, grade)
        timing = Timing(sdf)
        compared = routing_agrees(report, timing)
        groups, skipped, fabric_clocks, clocks, sampled, inputs = analyse(grade, netlist, timing, report)
        vcos = {name: pll_vco(netlist, name) for name, cell in netlist.cells.items() if cell["type"] == "EHXPLLL"}
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"hold_report: FAIL, {error}")
        return 1

    print(f"routed delays: {len(timing.net_arcs)} net arcs from {sdf.name}, "
          f"{compared} report steps compared and equal")
    print(f"assumed clock skew: {SKEW_ONE_CLOCK} ns within one clock, {SKEW_TWO_OUTPUTS} ns between "
          f"two outputs of one PLL")
    print()
    print(f"{'clock':26s} {'source':32s} {'period':>7s} {'phase':>7s}")
    for root, clock in sorted(clocks.items(), key=lambda x: x[1]["name"]):
        if clock["constant"]:
            continue
        period = f"{float(clock['period']):7.3f}" if clock["period"] is not None else "      -"
        print(f"{clock['name']:26.26s} {'/'.join(timing.nodes[root]):32.32s} {period} {float(clock['phase']):7.3f}")
    print()
    failed = 0
    for name, vco in sorted(vcos.items()):
        low, high = vco * (1 - REFERENCE_TOLERANCE), vco * (1 + REFERENCE_TOLERANCE)
        bad = low < VCO_RANGE[0] or high > VCO_RANGE[1]
        failed += bad
        print(f"PLL {name}: VCO {float(vco):.3f} MHz, {float(low):.3f} to {float(high):.3f} MHz with the reference "
              f"{float(REFERENCE_TOLERANCE) * 1e6:.0f} ppm off, range {VCO_RANGE[0]} to {VCO_RANGE[1]} MHz"
              f"{'  OUT OF RANGE' if bad else ''}")
    print()
    print(f"{'launch':26s} {'capture':26s} {'kind':9s} {'inputs':>7s} {'offset':>7s} {'slack':>7s}  worst path")
    for (launch, launch_edge, capture, capture_edge, kind), entry in sorted(groups.items(), key=lambda x: x[1]["slack"]):
        start, end, value, capture_high, hold = entry["path"]
        bad = entry["slack"] < 0 and entry["kind"] != "crossing"
        failed += bad
        flag = "  VIOLATED" if bad else ""
        if entry["kind"] == "crossing" and entry["slack"] < 0:
            flag = "  (into a synchronizer or handshake register, bounded by the crossing check)"
        print(f"{edge_mark(launch_edge) + launch:26.26s} {edge_mark(capture_edge) + capture:26.26s} "
              f"{entry['kind']:9s} {entry['count']:7d} {entry['offset']:7.3f} {entry['slack']:7.3f}  "
              f"{start} -> {end} (data {value:.3f}, clock {capture_high:.3f}, hold {hold:.3f}){flag}")
    print()
    for reason, count in sorted(skipped.items()):
        print(f"not checked here: {count} register inputs {reason}")
    print("not checked here: clock tree skew, which nextpnr takes as zero; the assumed figures stand in")
    print("not checked here: asynchronous assertion of the domain resets")
    for name in sorted(fabric_clocks):
        print(f"clock through fabric logic: {name}")
    enc_ref_seen = 0
    for name, pin, low, high, slack, route, capture in sampled:
        if slack is None:
            failed += 1
            print(f"PLL output {name} reaches {pin}, which no check bounds  NOT BOUNDED")
            continue
        bad = slack < 0
        failed += bad
        print(f"PLL output sampled as data: {name} reaches {pin} in {low:.3f} to {high:.3f} ns, "
              f"setup slack to its capture edge {slack:.3f} ns{'  VIOLATED' if bad else ''}")
        if name == ENC_REF or name.endswith("." + ENC_REF):
            enc_ref_seen += 1
            late = route > ENC_REF_ROUTE
            failed += late
            print(f"{ENC_REF} at {pin} {route:.3f} ns after {capture}, bound {ENC_REF_ROUTE:.1f} ns"
                  f"{'  VIOLATED' if late else ''}")
    if args.enc_ref and not enc_ref_seen:
        failed += 1
        print(f"{ENC_REF} is sampled by no register of its own PLL  MISSING")
    for one_clock in skews:
        print()
        print_skew_table(inputs, one_clock)
    print()
    total = failed + (1 if reported else 0)
    if reported:
        print("hold_report: FAIL, nextpnr reports hold violations")
    if failed:
        print(f"hold_report: FAIL, {failed} PLLs out of range, clock pairs with negative slack or sampled clocks "
              f"out of bound")
    if not total:
        print(f"hold_report: ok, {sum(e['count'] for e in groups.values())} register inputs in "
              f"{len(groups)} clock pairs")
    return 1 if total else 0


def skew_list(text):
    try:
        values = [float(item) for item in text.split(",") if item.strip()]
    except ValueError:
        raise CheckError(f"--skew-list '{text}' is not a list of skews in ns")
    if any(value < 0 or value > 5 for value in values):
        raise CheckError(f"--skew-list '{text}': skews must lie between 0 and 5 ns")
    return values


def print_skew_table(inputs, one_clock):
    """Inputs below zero with one_clock in place of the assumed skew within one clock."""
    two_outputs = one_clock + SKEW_PLL_OUTPUTS
    shifted = []
    for slack, skew, kind, launch, launch_edge, capture, capture_edge, start, end, value in inputs:
        new_skew = one_clock if kind == "one clock" else two_outputs
        shifted.append((slack + skew - new_skew, kind, launch, launch_edge, capture, capture_edge,
                        start, end, value))
    failing = sorted(entry for entry in shifted if entry[0] < 0 and entry[1] != "crossing")
    crossing = sum(1 for entry in shifted if entry[0] < 0 and entry[1] == "crossing")
    pairs = collections.Counter((edge_mark(entry[3]) + entry[2], edge_mark(entry[5]) + entry[4], entry[1])
                                for entry in failing)
    pair_count = f"{len(pairs)} clock pair" + ("" if len(pairs) == 1 else "s")
    worst = f", worst {failing[0][0]:.3f} ns" if failing else ""
    print(f"skew {one_clock:.3f} ns within one clock, {two_outputs:.3f} ns between two outputs of one PLL "
          f"(for information, not the verdict): {len(failing)} register inputs below zero in "
          f"{pair_count}{worst}, {crossing} more into synchronizers or handshake registers")
    if not failing:
        return
    print(f"  {'launch':26s} {'capture':26s} {'kind':9s} {'inputs':>7s}")
    for (launch, capture, kind), count in sorted(pairs.items(), key=lambda item: -item[1]):
        print(f"  {launch:26.26s} {capture:26.26s} {kind:9s} {count:7d}")
    print(f"  {'slack':>7s} {'data':>6s}  launch register -> capture input")
    for slack, kind, launch, launch_edge, capture, capture_edge, start, end, value in failing:
        print(f"  {slack:7.3f} {value:6.3f}  {start} -> {end}")


def edge_mark(edge):
    return {"posedge": "", "negedge": "neg ", "sampled": "data "}[edge]


if __name__ == "__main__":
    sys.exit(main())
