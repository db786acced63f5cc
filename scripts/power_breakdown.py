#!/usr/bin/env python3
"""Power of sign-off runs by group and by unit of the design."""

import argparse
import collections
import csv
import json
import math
import os
import re
import sys

GROUP_FIGURES = [
    ("power_mw", "total"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
    ("pad_power_mw", "pad"),
]
WORKLOAD_FIGURES = ["workload_ns", "workload_energy_nj"]
TOTAL_TOLERANCE = 0.01

UNITS = [
    "SRAMs",
    "window",
    "delay line",
    "direction units",
    "compare and select",
    "output stage",
    "line buffer logic",
    "clock tree",
    "AXI registers and framer",
    "spare cells",
    "other",
]

# Hierarchical instance names
NAME_PATTERNS = [
    (r"u_datapath\.u_window\.", "window"),
    (r"u_datapath\.u_delay_line\.", "delay line"),
    (r"u_datapath\.gen_direction\[\d+\]\.", "direction units"),
    (r"u_datapath\.u_(min|tap)_select\.", "compare and select"),
    (r"u_datapath\.(u_output_stage\.|(valid|sof|eol)_stage\[)", "output stage"),
    (r"u_line_buffer\.", "line buffer logic"),
    (r"(u_axi_regs|u_framer|u_status|u_core_reset_sync|u_axi_reset_sync|u_core_gate)\.", "AXI registers and framer"),
]
NAME_RULES = [(re.compile(pattern), unit) for pattern, unit in NAME_PATTERNS]

# Ports, for logic and buffers that end or start at the boundary
PORT_PATTERNS = [
    (r"m_axis_", "output stage"),
    (r"s_axis_|s_axi_|core_rst_n|axi_rst_n", "AXI registers and framer"),
    (r"scan_", "other"),
]
PORT_RULES = [(re.compile(pattern), unit) for pattern, unit in PORT_PATTERNS]

CLOCK_PORTS = ["core_clk", "axi_clk"]
MACRO_CELL = re.compile(r"RM_IHPSG13_[12]P_")
SYNTHESIS_NAME = re.compile(r"_\d+_$|remap\d+$")
HIERARCHICAL_NAME = re.compile(r"u_\w+(\[\d+\])?\.")
PIXEL_REGISTER = re.compile(r"u_datapath\.u_window\.(centre_)?pixel\[")


def fail(message):
    sys.exit(f"power_breakdown: {message}")


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|(?:[^\s(){};:,"\[\]]|\[[^\]]*\])+|[(){};:,]|\n')


def liberty_tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " ")
    return LIBERTY_TOKEN.findall(text)


def parse_liberty_group(tokens, position, path):
    """Statements up to the closing brace, as (name, arguments, value or child list)."""
    statements = []
    count = len(tokens)
    while position < count:
        name = tokens[position]
        if name == "\n" or name == ";":
            position += 1
            continue
        if name == "}":
            return statements, position + 1
        following = tokens[position + 1] if position + 1 < count else ""

        # Some kits end a simple attribute at the line end, without a semicolon.
        if following == ":":
            end = position + 2
            while end < count and tokens[end] not in (";", "\n"):
                if tokens[end] in ("{", "}"):
                    fail(f"{path}: attribute {name} is not closed")
                end += 1
            statements.append((name, [], " ".join(tokens[position + 2:end]).strip('"')))
            position = end + 1
        elif following == "(":
            end = position + 2
            arguments = []
            while end < count and tokens[end] != ")":
                if tokens[end] not in (",", "\n"):
                    arguments.append(tokens[end].strip('"'))
                end += 1
            position = end + 1
            while position < count and tokens[position] == "\n":
                position += 1
            if position < count and tokens[position] == "{":
                children, position = parse_liberty_group(tokens, position + 1, path)
                statements.append((name, arguments, children))
            else:
                statements.append((name, arguments, None))
        else:
            position += 1
    return statements, position


def merge_pin(pins, name, statements):
    """Direction and clock flag of a pin or bus, with those of the bits inside a bus."""
    pin = pins.setdefault(name, {"direction": "", "clock": False, "function": ""})
    for attribute, _, value in statements:
        if attribute == "direction" and isinstance(value, str):
            pin["direction"] = pin["direction"] or value
        elif attribute == "clock" and isinstance(value, str):
            pin["clock"] = pin["clock"] or value == "true"
        elif attribute == "function" and isinstance(value, str):
            pin["function"] = value.replace(" ", "")
        elif attribute == "pin" and value is not None:
            merge_pin(pins, name, value)


def read_liberty(paths):
    cells = {}
    for path in paths:
        statements, _ = parse_liberty_group(liberty_tokens(path), 0, path)
        libraries = [children for name, _, children in statements if name == "library" and children]
        if not libraries:
            fail(f"{path}: no library group")
        for name, arguments, children in libraries[0]:
            if name != "cell" or not children:
                continue
            pins = {}
            kinds = set()
            for child, child_arguments, grandchildren in children:
                if child in ("pin", "bus") and grandchildren is not None:
                    merge_pin(pins, re.sub(r"\[.*\]$", "", child_arguments[0]), grandchildren)
                elif child in ("ff", "latch", "statetable", "memory", "ff_bank", "latch_bank"):
                    kinds.add("sequential")
                elif child == "clock_gating_integrated_cell":
                    kinds.add("gate")
            cells[arguments[0]] = describe_cell(pins, kinds)
    return cells


def describe_cell(pins, kinds):
    outputs = [pin for pin, data in pins.items() if data["direction"] == "output"]
    inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
    clocks = {pin for pin, data in pins.items() if data["clock"]}
    if "gate" in kinds:
        kind = "gate"
    elif "sequential" in kinds:
        kind = "sequential"
    elif not outputs:
        kind = "physical"
    elif not inputs and all(pins[pin]["function"] in ("0", "1") for pin in outputs):
        kind = "tie"
    elif len(inputs) == 1 and len(outputs) == 1 and \
            pins[outputs[0]]["function"] in (inputs[0], f"({inputs[0]})", f"!{inputs[0]}", f"!({inputs[0]})"):
        kind = "pass"
    else:
        kind = "logic"
    return {"kind": kind, "outputs": set(outputs), "inputs": set(inputs), "clocks": clocks}


# Netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|"
                           r"\[\s*\d+\s*:\s*\d+\s*\]|//[^\n]*|/\*.*?\*/|\S", re.S)


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def read_netlist(path, cells):
    """Instances with their cell and pin nets, and the ports with their direction."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    try:
        return parse_netlist(tokens, path, cells)
    except IndexError:
        fail(f"{path} ends in the middle of a statement")


def parse_netlist(tokens, path, cells):
    instances = {}
    ports = {}
    position = 0
    in_module = False
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            if in_module:
                fail(f"{path}: more than one module, the final netlist must be flat")
            in_module = True
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            direction = token
            position += 1
            bits = [None]
            if re.fullmatch(r"\[\s*\d+\s*:\s*\d+\s*\]", tokens[position]):
                high, low = (int(value) for value in re.findall(r"\d+", tokens[position]))
                bits = range(min(high, low), max(high, low) + 1)
                position += 1
            while tokens[position] != ";":
                if tokens[position] != "," and direction != "wire":
                    base = net_name(tokens[position])
                    for bit in bits:
                        ports[base if bit is None else f"{base}[{bit}]"] = direction
                position += 1
            position += 1
        elif token == "assign":
            fail(f"{path}: assign statements are not supported, the final netlist has none")
        elif tokens[position + 2] == "(":
            cell = token
            name = net_name(tokens[position + 1])
            if cell not in cells:
                fail(f"{path}: cell {cell} of {name} is in no Liberty file given")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    if tokens[position + 2] != "(":
                        fail(f"{path}: cannot read the connection of {name}.{pin}")
                    position += 3
                    nets = []
                    while tokens[position] != ")":
                        if tokens[position] not in ("{", "}", ","):
                            if "'" in tokens[position]:
                                nets.append(None)
                            else:
                                nets.append(net_name(tokens[position]))
                        position += 1
                    pins[pin] = nets
                position += 1
            position += 1
            if tokens[position] != ";":
                fail(f"{path}: instance {name} is not closed by a semicolon")
            position += 1
            if name in instances:
                fail(f"{path}: instance {name} appears twice")
            instances[name] = {"cell": cell, "pins": pins}
        else:
            fail(f"{path}: cannot read the netlist near '{' '.join(tokens[position:position + 6])}'")
    if not instances:
        fail(f"{path}: no instance")
    return instances, ports


class Design:
    """Drivers and loads of every net of a flat netlist."""

    def __init__(self, instances, ports, cells):
        self.instances = instances
        self.ports = ports
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            elif direction == "output":
                self.loads[port].append(("port", port))
        for name, instance in instances.items():
            cell = cells[instance["cell"]]
            for pin, nets in instance["pins"].items():
                if pin not in cell["outputs"] and pin not in cell["inputs"]:
                    fail(f"cell {instance['cell']} has no signal pin {pin} (instance {name})")
                for net in nets:
                    if net is None:
                        continue
                    if pin in cell["outputs"]:
                        if net in self.driver:
                            fail(f"net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def kind(self, name):
        return self.cells[self.instances[name]["cell"]]["kind"]

    def output_nets(self, name):
        instance = self.instances[name]
        outputs = self.cells[instance["cell"]]["outputs"]
        return [net for pin, nets in instance["pins"].items() if pin in outputs for net in nets if net]

    def input_nets(self, name):
        instance = self.instances[name]
        inputs = self.cells[instance["cell"]]["inputs"]
        return [net for pin, nets in instance["pins"].items() if pin in inputs for net in nets if net]

    def clock_tree(self):
        """Cells between the clock ports and the clock pins of flops, latches and SRAMs."""
        reached = set()
        parents = collections.defaultdict(set)
        sinks = 0
        pending = [(port, None) for port in CLOCK_PORTS if port in self.ports]
        if len(pending) != len(CLOCK_PORTS):
            fail(f"the netlist lacks a clock port of {', '.join(CLOCK_PORTS)}")
        reaches_sink = set()
        while pending:
            net, source = pending.pop()
            for load, pin in self.loads.get(net, []):
                if load == "port":
                    continue
                cell = self.cells[self.instances[load]["cell"]]
                if cell["kind"] == "sequential":
                    if pin in cell["clocks"]:
                        sinks += 1
                        if source:
                            reaches_sink.add(source)
                    continue
                if cell["kind"] == "gate" and pin not in cell["clocks"]:
                    continue
                if cell["kind"] not in ("gate", "pass", "logic"):
                    continue
                if source:
                    parents[load].add(source)
                if load not in reached:
                    reached.add(load)
                    pending.extend((output, load) for output in self.output_nets(load))
        if not sinks:
            fail("no clock pin is reached from the clock ports")

        # A clock cell counts only when its output reaches a clock pin.
        kept = set()
        pending = list(reaches_sink)
        while pending:
            name = pending.pop()
            if name not in kept:
                kept.add(name)
                pending.extend(parents[name])
        return kept, sinks


# Attribution

def cone(start, edges, memo):
    """Items at the ends of the paths from start, through the cells that edges() steps to."""
    stack = [(start, False)]
    active = set()
    while stack:
        name, expanded = stack.pop()
        if name in memo:
            continue
        if not expanded:
            if name in active:
                fail(f"combinational loop through {name}")
            active.add(name)
            stack.append((name, True))
            stack.extend((node, False) for _, node in edges(name) if node is not None and node not in memo)
            continue
        reached = set()
        for item, node in edges(name):
            if node is None:
                reached.add(item)
            else:
                reached |= memo[node]
        memo[name] = frozenset(reached)
        active.discard(name)
    return memo[start]


def name_unit(name):
    for rule, unit in NAME_RULES:
        if rule.match(name):
            return unit
    return None


def port_unit(port):
    for rule, unit in PORT_RULES:
        if rule.match(port):
            return unit
    return "other"


def attribute(design, clock_cells):
    """Unit of every instance of the netlist, and the rule that gave it."""

    # Macros, clock cells, spares, ties and named cells
    units = {}
    reasons = {}
    for name, instance in design.instances.items():
        kind = design.kind(name)
        if MACRO_CELL.match(instance["cell"]):
            units[name], reasons[name] = "SRAMs", "macro"
        elif name in clock_cells:
            units[name], reasons[name] = "clock tree", "clock net"
        elif name.startswith("spare_"):
            units[name], reasons[name] = "spare cells", "name"
        elif kind in ("tie", "physical"):
            units[name], reasons[name] = "other", kind
        elif name_unit(name):
            units[name], reasons[name] = name_unit(name), "name"
        elif HIERARCHICAL_NAME.match(name):
            units[name], reasons[name] = "other", "unmatched name"
        elif kind in ("sequential", "gate"):
            units[name], reasons[name] = "other", "unnamed register"

    anchored = dict(units)

    def is_repair_buffer(name):
        return name not in anchored and design.kind(name) == "pass" and not SYNTHESIS_NAME.search(name)

    # Synthesis cells have generic names too. Each takes the unit that most of the registers, SRAM pins and
    # output ports at the end of its fan-out belong to, through logic and buffers.
    def endpoint_unit(load, pin):
        if load == "port":
            return port_unit(pin)
        if load in anchored:
            if anchored[load] in ("clock tree", "SRAMs"):
                return name_unit(load) or ("line buffer logic" if anchored[load] == "SRAMs" else "clock tree")
            return anchored[load]
        return None

    def forward(name):
        for net in design.output_nets(name):
            for load, pin in design.loads.get(net, []):
                unit = endpoint_unit(load, pin)
                if unit:
                    yield (unit, load, pin if load == "port" else None), None
                else:
                    yield None, load

    def backward(name):
        for net in design.input_nets(name):
            source = design.driver.get(net)
            if source is None:
                continue
            driver, pin = source
            if driver == "port":
                yield (port_unit(pin), pin), None
            elif driver in anchored:
                yield (anchored[driver], driver), None
            else:
                yield None, driver

    endpoints = {}
    for name in design.instances:
        if name in anchored or is_repair_buffer(name):
            continue
        votes = collections.Counter(unit for unit, _, _ in cone(name, forward, endpoints))
        if not votes:
            units[name], reasons[name] = "other", "drives nothing"
            continue
        if len(votes) > 1:
            votes.pop("other", None)
        best = max(votes.values())
        units[name] = next(unit for unit in UNITS if votes.get(unit) == best)
        reasons[name] = "fan-out"

    # The vertical border multiplexer reaches the window's pixel registers through the window's own
    # load multiplexers, so the fan-out rule gives it to the window. Logic that the line buffer feeds
    # and no window register does, and that reaches a window pixel register, is moved back.
    sources = {}
    for name, unit in list(units.items()):
        if reasons[name] != "fan-out" or unit != "window":
            continue
        if not any(PIXEL_REGISTER.match(load) for _, load, _ in endpoints[name]):
            continue
        feeding = {unit for unit, _ in cone(name, backward, sources)}
        if "line buffer logic" in feeding and "window" not in feeding:
            units[name], reasons[name] = "line buffer logic", "border multiplexer"

    # Buffers, inverters and delay cells that repair added have generic names. Each takes the unit of the
    # cell that drives its input net, through any chain of such buffers, and a chain from an input port
    # takes the unit of that port's interface.
    for name in design.instances:
        if name in units:
            continue
        chain = [name]
        while True:
            nets = design.input_nets(chain[-1])
            source = design.driver.get(nets[0]) if nets else None
            if source is None:
                unit, reason = "other", "undriven"
                break
            driver, pin = source
            if driver == "port":
                unit, reason = ("clock tree" if pin in CLOCK_PORTS else port_unit(pin)), "input port"
                break
            if driver in chain:
                fail(f"buffer loop through {driver}")
            if driver in units:
                unit, reason = units[driver], "driver"
                if reasons[driver] in ("input port", "undriven"):
                    reason = reasons[driver]
                if unit == "SRAMs":
                    unit = "line buffer logic"
                break
            chain.append(driver)
        for member in chain:
            units[member], reasons[member] = unit, reason
    return units, reasons


# Sign-off reports

def read_figures(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    values = {}
    for key in [key for key, _ in GROUP_FIGURES] + WORKLOAD_FIGURES:
        value = figures.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path}: figure {key} is missing or not a number")
        values[key] = float(value)
    return values


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    rows = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\r\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path}: the header must start with instance and cell and have total_w, it is {header}")
        columns = header[2:]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\r\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} columns where the header has {len(header)}")
            values = []
            for column, field in zip(columns, fields[2:]):
                try:
                    value = float(field)
                except ValueError:
                    fail(f"{path}:{number}: {column} '{field}' is not a number")
                if not math.isfinite(value):
                    fail(f"{path}:{number}: {column} '{field}' is not a finite number")
                values.append(value)
            if not fields[0]:
                fail(f"{path}:{number}: no instance name")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path} lists no instance")
    return columns, rows


def breakdown(folder, netlist, cells):
    figures = read_figures(folder)
    columns, rows = read_instances(folder)
    instances, ports = read_netlist(netlist, cells)
    design = Design(instances, ports, cells)
    clock_cells, clock_sinks = design.clock_tree()
    units, reasons = attribute(design, clock_cells)

    # The power run lists fill and antenna cells that the netlist leaves out.
    for name, (cell, _) in rows.items():
        if name in units:
            if instances[name]["cell"] != cell:
                fail(f"{name} is a {cell} in instances.tsv and a {instances[name]['cell']} in {netlist}")
            continue
        if cell not in cells:
            fail(f"{name} ({cell}) is in instances.tsv, not in {netlist}, and its cell is in no Liberty file")
        if cells[cell]["kind"] != "physical":
            fail(f"{name} ({cell}) is in instances.tsv but not in {netlist}")
        units[name], reasons[name] = "other", "physical"
    missing = [name for name in instances if name not in rows]
    if missing:
        fail(f"{len(missing)} instances of {netlist} are not in instances.tsv, for example {missing[0]}")

    total_index = columns.index("total_w")
    split = [column for column in columns if column != "total_w"]
    split_indices = [columns.index(column) for column in split]
    table = {unit: {"mw": 0.0, "count": 0, "split": [0.0] * len(split)} for unit in UNITS}
    other_kinds = collections.Counter()
    other_power = collections.Counter()
    for name, (cell, values) in rows.items():
        if units.get(name) not in table:
            fail(f"{name} has no unit")
        entry = table[units[name]]
        power = values[total_index] * 1e3
        entry["mw"] += power
        entry["count"] += 1
        for index, column_index in enumerate(split_indices):
            entry["split"][index] += values[column_index] * 1e3
        if units[name] == "other":
            other_kinds[reasons[name]] += 1
            other_power[reasons[name]] += power

    file_total = math.fsum(values[total_index] for _, values in rows.values()) * 1e3
    unit_total = sum(entry["mw"] for entry in table.values())
    if abs(unit_total - file_total) > 1e-9 * max(1.0, abs(file_total)):
        fail(f"the units add up to {unit_total:.6f} mW, instances.tsv to {file_total:.6f} mW")
    reported = figures["power_mw"]
    if abs(file_total - reported) > TOTAL_TOLERANCE * abs(reported):
        fail(f"instances.tsv adds up to {file_total:.3f} mW, report.json says {reported:.3f} mW (over 1% apart)")
    return {
        "folder": folder,
        "units": units,
        "rows": rows,
        "total_index": total_index,
        "reasons_by_name": reasons,
        "figures": figures,
        "split": split,
        "table": table,
        "total": file_total,
        "clock_cells": len(clock_cells),
        "clock_sinks": clock_sinks,
        "other_kinds": other_kinds,
        "other_power": other_power,
        "reasons": collections.Counter(reasons.values()),
    }


# Tables

def split_label(column):
    return column[:-2] if column.endswith("_w") else column


OTHER_TEXT = {
    "physical": "fill and antenna cells",
    "tie": "tie cells",
    "input port": "buffers from scan ports",
    "driver": "buffers driven by cells of other",
    "unnamed register": "registers without a unit name",
    "unmatched name": "cells whose hierarchy matches no unit",
    "undriven": "undriven buffers",
    "drives nothing": "logic that drives nothing",
}


def print_single(result):
    figures = result["figures"]
    print(f"Power groups of {result['folder']}")
    print(f"  {'group':<15} {'mW':>9}")
    for key, label in GROUP_FIGURES:
        print(f"  {label:<15} {figures[key]:9.3f}")
    print(f"  workload {figures['workload_ns']:.0f} ns, {figures['workload_energy_nj']:.1f} nJ")
    print()

    total = result["total"]
    deviation = 100.0 * (total - figures["power_mw"]) / figures["power_mw"]
    print(f"Power by unit, from power/instances.tsv: {total:.3f} mW ({deviation:+.2f}% from report.json)")
    labels = [split_label(column) for column in result["split"]]
    header = f"  {'unit':<26} {'mW':>9} {'share':>7} {'instances':>10}"
    header += "".join(f" {label:>10}" for label in labels)
    print(header)
    for unit in UNITS:
        entry = result["table"][unit]
        share = 100.0 * entry["mw"] / total if total else 0.0
        line = f"  {unit:<26} {entry['mw']:9.3f} {share:6.1f}% {entry['count']:10d}"
        line += "".join(f" {value:10.3f}" for value in entry["split"])
        print(line)
    print(f"  {'sum':<26} {total:9.3f} {100.0:6.1f}% {sum(e['count'] for e in result['table'].values()):10d}")
    print(f"  clock tree: {result['clock_cells']} cells from {' and '.join(CLOCK_PORTS)} "
          f"to {result['clock_sinks']} clock pins")
    print("  other holds:")
    for reason, count in sorted(result["other_kinds"].items()):
        print(f"    {count:7d} {OTHER_TEXT.get(reason, reason):<44} {result['other_power'][reason]:9.4f} mW")
    print("  instances by rule: " + ", ".join(f"{reason} {count}" for reason, count in sorted(result["reasons"].items())))


def difference_header(index, count):
    return "diff" if count == 2 else f"diff {index + 1}"


def print_compare(results, labels):
    width = max(10, *(len(label) for label in labels))
    print("Power groups (mW)")
    line = f"  {'group':<15}" + "".join(f" {label:>{width}}" for label in labels)
    line += "".join(f" {difference_header(index, len(results)):>9}" for index in range(1, len(results)))
    print(line)
    for key, label in GROUP_FIGURES:
        values = [result["figures"][key] for result in results]
        line = f"  {label:<15}" + "".join(f" {value:{width}.3f}" for value in values)
        line += "".join(f" {value - values[0]:+9.3f}" for value in values[1:])
        print(line)
    print()

    print("Power by unit (mW, share of the total, instances); differences against " + labels[0])
    line = f"  {'unit':<26}" + "".join(f" {label:>{width}} {'share':>6} {'inst':>7}" for label in labels)
    line += "".join(f" {difference_header(index, len(results)):>9} {'%':>7}" for index in range(1, len(results)))
    print(line)
    for unit in UNITS + ["sum"]:
        entries = []
        for result in results:
            if unit == "sum":
                entries.append((result["total"], sum(e["count"] for e in result["table"].values())))
            else:
                entries.append((result["table"][unit]["mw"], result["table"][unit]["count"]))
        line = f"  {unit:<26}"
        for (power, count), result in zip(entries, results):
            share = 100.0 * power / result["total"] if result["total"] else 0.0
            line += f" {power:{width}.3f} {share:5.1f}% {count:7d}"
        for power, _ in entries[1:]:
            difference = power - entries[0][0]
            relative = f"{100.0 * difference / entries[0][0]:+6.1f}%" if entries[0][0] else "      -"
            line += f" {difference:+9.3f} {relative:>7}"
        print(line)


def write_csv(path, results, labels):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        splits = sorted({column for result in results for column in result["split"]})
        writer.writerow(["report", "table", "name", "mw", "share_pct", "instances"]
                        + [split_label(column) + "_mw" for column in splits])
        for result, label in zip(results, labels):
            for key, name in GROUP_FIGURES:
                writer.writerow([label, "group", name, f"{result['figures'][key]:.6f}", "", ""] + [""] * len(splits))
            for unit in UNITS:
                entry = result["table"][unit]
                share = 100.0 * entry["mw"] / result["total"] if result["total"] else 0.0
                values = dict(zip(result["split"], entry["split"]))
                writer.writerow([label, "unit", unit, f"{entry['mw']:.6f}", f"{share:.3f}", entry["count"]]
                                + [f"{values[column]:.6f}" if column in values else "" for column in splits])


def write_instances(path, result):
    with open(path, "w") as handle:
        handle.write("instance\tcell\tunit\treason\ttotal_w\n")
        for name, (cell, values) in result["rows"].items():
            unit = result["units"][name]
            reason = result["reasons_by_name"][name]
            handle.write(f"{name}\t{cell}\t{unit}\t{reason}\t{values[result['total_index']]}\n")


def main():
    parser = argparse.ArgumentParser(description="Power of sign-off runs by group and by unit.")
    parser.add_argument("runs", nargs="+", metavar="REPORT NETLIST",
                        help="a sign-off report folder and the final netlist that it signed off, once per run")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty file of the cells and SRAMs (repeat for each)")
    parser.add_argument("--label", action="append", help="name of each run in the tables (default: its folder)")
    parser.add_argument("--csv", help="also write the tables to this CSV file")
    parser.add_argument("--instances", help="write the unit and the reason for it of every instance to this file "
                        "(of the first run)")
    arguments = parser.parse_args()
    if len(arguments.runs) % 2:
        parser.error("give a report folder and a netlist for each run")
    pairs = list(zip(arguments.runs[0::2], arguments.runs[1::2]))
    labels = arguments.label or [os.path.basename(os.path.normpath(folder)) for folder, _ in pairs]
    if len(labels) != len(pairs):
        parser.error("give one --label for each run")

    cells = read_liberty(arguments.liberty)
    results = [breakdown(folder, netlist, cells) for folder, netlist in pairs]
    if len(results) == 1:
        print_single(results[0])
    else:
        print_compare(results, labels)
    if arguments.instances:
        write_instances(arguments.instances, results[0])
    if arguments.csv:
        write_csv(arguments.csv, results, labels)
        print(f"tables written to {arguments.csv}")


if __name__ == "__main__":
    main()
