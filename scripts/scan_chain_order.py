#!/usr/bin/env python3
"""Traces the scan chains of a flat netlist and writes their order as an include for the capture bench, or
writes copies of the netlist and its DEF with one functional flop, and one spare flop in use, taken off its
chain, on which the scan checks must fail."""

import argparse
import fnmatch
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH]")
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire\s+|reg\s+)?"
                         r"(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);")
MODULE = re.compile(r"\bmodule\s+([A-Za-z_][\w$]*)(.*?)\bendmodule\b", re.S)
SHOWN = 5
TIED_HIGH = "1'b1"
DEF_NET = re.compile(r"^\s*-\s+(\S+)")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\b(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)\s*")


class TraceError(Exception):
    pass


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def matches(cell, patterns):
    """Whether a cell name matches one of the comma-separated patterns."""
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns.split(","))


def is_spare(instance, args):
    return matches(plain_name(instance), args.spares)


def on_tie(netlist, net, args):
    """Whether a net is driven by a tie cell, through any assigns."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return False
        if driver[0] == "pin":
            return matches(netlist.instances[driver[1]][0], args.tie_cells)
        net = driver[1]
    return False


def is_unused_spare(netlist, instance, args):
    """A spare flop is unused while its D is on a tie net or open. A D on a constant counts as in use, so that
    such a flop must be on a chain."""
    if not is_spare(instance, args):
        return False
    bits = netlist.instances[instance][1].get("D")
    return not bits or on_tie(netlist, bits[0], args)


def spare_counts(chains):
    return (f"{len(chains.spares)} unused spare flops ({chains.args.spares}, D on a tie net or open) left out "
            f"by name, {len(chains.used_spares)} spare flops in use counted as scan flops")


def read_models(paths):
    """Pin directions and widths of every cell model, from the kit's Verilog."""
    cells = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = COMMENT.sub("", handle.read())
        for module in MODULE.finditer(text):
            pins = {}
            for match in DECLARATION.finditer(module.group(2)):
                direction, _, msb, lsb, names = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                for name in names.split(","):
                    name = name.strip()
                    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
                        pins[name] = (direction, width, int(msb) if msb is not None else 0,
                                      int(lsb) if lsb is not None else 0)
            cells[module.group(1)] = pins
    return cells


class Netlist:
    """One flat module: ports, instances, and the driver and sinks of every net bit."""

    def __init__(self, path, cells, top=None):
        with open(path, errors="replace") as handle:
            self.tokens = TOKEN.findall(COMMENT.sub("", handle.read()))
        self.cells = cells
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.order = []
        self.driver = {}
        self.sinks = {}
        self.position = 0
        self.parse(top)
        self.connect()

    # Tokens
    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise TraceError(f"netlist: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    # Module body
    def parse(self, top):
        while self.peek() is not None:
            if self.take() == "module":
                name = self.take()
                if top is None or plain_name(name) == top:
                    self.skip_statement()
                    self.parse_body()
                    return
        raise TraceError(f"netlist: no module {top or ''}")

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def parse_body(self):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                if self.peek() in ("wire", "reg", "logic"):
                    self.take()
                bits = self.parse_range()
                while True:
                    name = plain_name(self.take())
                    if bits is not None:
                        self.buses[name] = bits
                    if token != "wire":
                        self.ports[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                target = self.parse_expression()
                self.take("=")
                source = self.parse_expression()
                self.take(";")
                if len(target) != len(source):
                    raise TraceError(f"netlist: assign of {len(source)} bits to {len(target)}")
                self.order.append(("assign", target, source))
            else:
                self.parse_instance(token)

    def parse_instance(self, cell):
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        name = plain_name(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.parse_expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)
        self.order.append(("instance", name))

    def parse_expression(self):
        """Net bits, most significant first; a constant bit is given as '1'b0' or '1'b1'."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.parse_expression())
                if self.take() == "}":
                    return bits
        if CONSTANT.match(token) or token.isdigit():
            if token.isdigit() and self.peek() and self.peek().startswith("'"):
                token += self.take()
            width, _, value = token.partition("'")
            digits = value[1:].replace("_", "")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            size = int(width) if width else 32
            if re.search(r"[xXzZ?]", digits):
                return [f"1'b{digits[-1].lower()}"] * size
            number = int(digits, base)
            return [f"1'b{(number >> k) & 1}" for k in reversed(range(size))]
        name = plain_name(token)
        if self.peek() == "[":
            bits = self.parse_range_select()
            return [f"{name}[{k}]" for k in bits]
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{k}]" for k in range(msb, lsb + step, step)]
        return [name]

    def parse_range_select(self):
        self.take("[")
        first = int(self.take())
        last = first
        if self.peek() == ":":
            self.take(":")
            last = int(self.take())
        self.take("]")
        step = -1 if first >= last else 1
        return list(range(first, last + step, step))

    # Connectivity
    def pin_bits(self, cell, pin, bits):
        """Pin name of each bit that a connection gives, most significant first."""
        model = self.cells.get(cell, {}).get(pin)
        if model is None:
            raise TraceError(f"netlist: cell {cell} has no model with pin {pin}")
        direction, width, msb, lsb = model
        if width == 1:
            return direction, [pin] * len(bits)
        step = -1 if msb >= lsb else 1
        names = [f"{pin}[{k}]" for k in range(msb, lsb + step, step)]
        return direction, names[len(names) - len(bits):]

    def connect(self):
        for name, direction in self.ports.items():
            if name in self.buses:
                msb, lsb = self.buses[name]
                step = -1 if msb >= lsb else 1
                bits = [f"{name}[{k}]" for k in range(msb, lsb + step, step)]
            else:
                bits = [name]
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.sinks.setdefault(bit, []).append(("port", bit))
        for entry in self.order:
            if entry[0] == "assign":
                for target, source in zip(entry[1], entry[2]):
                    self.set_driver(target, ("assign", source))
                    self.sinks.setdefault(source, []).append(("assign", target))
                continue
            name = entry[1]
            cell, pins = self.instances[name]
            for pin, bits in pins.items():
                direction, names = self.pin_bits(cell, pin, bits)
                for net, pin_bit in zip(bits, names):
                    if direction == "output":
                        self.set_driver(net, ("pin", name, pin_bit))
                    else:
                        self.sinks.setdefault(net, []).append(("pin", name, pin_bit))

    def set_driver(self, net, driver):
        if net in self.driver:
            raise TraceError(f"netlist: net {net} has two drivers")
        self.driver[net] = driver

    def net_of(self, instance, pin):
        bits = self.instances[instance][1].get(pin)
        if not bits:
            raise TraceError(f"{instance} has nothing on pin {pin}")
        return bits[0]


class Chains:
    """Cell roles by name pattern, and the chains traced back from every scan_out bit."""

    def __init__(self, netlist, args):
        self.netlist = netlist
        self.args = args
        self.chains = []
        self.clock_of = {}
        self.untraced = []
        self.spares = []
        self.used_spares = []

    def is_flop(self, cell):
        return matches(cell, self.args.scan_cells) or matches(cell, self.args.plain_flops)

    def is_latch(self, cell):
        return matches(cell, self.args.lockup_latches)

    def trace(self, chain):
        netlist = self.netlist
        net = f"{self.args.scan_out}[{chain}]"
        if netlist.ports.get(net.split("[")[0]) != "output":
            raise TraceError(f"chain {chain}: no output port {net}")
        elements = []
        inverted = False
        seen = set()
        while True:
            if net in seen:
                raise TraceError(f"chain {chain}: loop at net {net}")
            seen.add(net)
            driver = netlist.driver.get(net)
            if driver is None:
                raise TraceError(f"chain {chain}: net {net} has no driver")
            if driver[0] == "port":
                if driver[1] != f"{self.args.scan_in}[{chain}]":
                    raise TraceError(f"chain {chain}: starts at port {driver[1]}, "
                                     f"not {self.args.scan_in}[{chain}]")
                break
            if driver[0] == "assign":
                if driver[1].startswith("1'b"):
                    raise TraceError(f"chain {chain}: net {net} is tied to {driver[1]}")
                net = driver[1]
                continue
            _, instance, pin = driver
            cell = netlist.instances[instance][0]
            if matches(cell, self.args.buffers):
                net = netlist.net_of(instance, "A")
            elif matches(cell, self.args.inverters):
                inverted = not inverted
                net = netlist.net_of(instance, "A")
            elif matches(cell, self.args.lockup_latches) and pin == "Q":
                elements.append(("latch", instance, cell, inverted))
                net = netlist.net_of(instance, "D")
            elif matches(cell, self.args.scan_cells) and pin in ("Q", "Q_N"):
                inverted ^= pin == "Q_N"
                elements.append(("flop", instance, cell, inverted))
                net = netlist.net_of(instance, "SCD")
            else:
                raise TraceError(f"chain {chain}: net {net} is driven by pin {pin} of {cell} {instance}, "
                                 f"which is no buffer, inverter, lockup latch or scan flop")
        elements.reverse()

        # The stored value of each element reaches scan_out with unload_inverted, and a bit from scan_in
        # reaches it with the rest of the chain's inversion.
        return [{"kind": kind, "instance": instance, "cell": cell, "unload_inverted": unload,
                 "load_inverted": inverted ^ unload} for kind, instance, cell, unload in elements]

    def clock_root(self, instance, pin):
        """Clock port behind a clock pin, and the clock gates on the way, through buffers and inverters."""
        netlist = self.netlist
        net = netlist.net_of(instance, pin)
        path = []
        while True:
            if net in self.clock_of:
                root, gates = self.clock_of[net]
                break
            driver = netlist.driver.get(net)
            if driver is None:
                root, gates = "undriven", ()
                break
            if driver[0] == "port":
                root, gates = driver[1], ()
                break
            if driver[0] == "assign":
                path.append((net, None))
                net = driver[1]
                continue
            cell = netlist.instances[driver[1]][0]
            if matches(cell, self.args.buffers) or matches(cell, self.args.inverters):
                path.append((net, None))
                net = netlist.net_of(driver[1], "A")
            elif matches(cell, self.args.clock_gates):
                path.append((net, driver[1]))
                net = netlist.net_of(driver[1], "CLK")
            else:
                root, gates = f"{cell} {driver[1]}", ()
                break
        for step, gate in reversed(path):
            if gate is not None:
                gates = (gate,) + gates
            self.clock_of[step] = (root, gates)
        return root, gates

    def trace_all(self):
        problems = []
        for chain in range(self.args.chains):
            try:
                self.chains.append(self.trace(chain))
            except TraceError as error:
                problems.append(str(error))
                self.chains.append([])
                self.untraced.append(chain)
        on_chain = {}
        for chain, elements in enumerate(self.chains):
            for element in elements:
                if element["instance"] in on_chain:
                    problems.append(f"{element['instance']} is on chains {on_chain[element['instance']]} "
                                    f"and {chain}")
                on_chain[element["instance"]] = chain
                if element["kind"] == "flop":
                    element["clock"], element["gates"] = self.clock_root(element["instance"], "CLK")

        # Unused spare flops are outside full scan, so they are left out by name. A spare flop in use, or one
        # found on a chain, is a scan flop like any other.
        spares = sorted(name for name, (cell, _) in self.netlist.instances.items()
                        if self.is_flop(cell) and is_spare(name, self.args))
        self.spares = [name for name in spares if name not in on_chain
                       and is_unused_spare(self.netlist, name, self.args)]
        self.used_spares = [name for name in spares if name not in self.spares]
        for kind, role in (("flops", self.is_flop), ("latches", self.is_latch)):
            missing = sorted(name for name, (cell, _) in self.netlist.instances.items()
                             if role(cell) and name not in on_chain)
            if kind == "flops":
                missing = [name for name in missing if name not in self.spares]
            if missing:
                problems.append(f"{len(missing)} {kind} are on no chain, such as {', '.join(missing[:SHOWN])}")
        return problems

    def flops(self, chain):
        return [element for element in self.chains[chain] if element["kind"] == "flop"]


def places(count):
    return f"{count} place" if count == 1 else f"{count} places"


def offset_order(flops, offset):
    """Each position takes the flop that lies OFFSET places further along, to show the check failing."""
    if not flops or offset == 0:
        return flops
    return flops[offset % len(flops):] + flops[:offset % len(flops)]


def summary(chains):
    lines = []
    for chain, elements in enumerate(chains.chains):
        flops = chains.flops(chain)
        clocks = {}
        for flop in flops:
            clocks[flop["clock"]] = clocks.get(flop["clock"], 0) + 1
        shown = ", ".join(f"{count} {clock}" for clock, count in clocks.items())
        lines.append(f"chain {chain}: {len(flops)} flops ({shown})" if flops else f"chain {chain}: not traced")
        count = 0
        for element in elements:
            if element["kind"] == "flop":
                count += 1
            else:
                lines.append(f"  {element['cell']} {plain_name(element['instance'])} after flop {count}")
        inverted = sum(flop["load_inverted"] for flop in flops)
        if inverted:
            lines.append(f"  {inverted} flops load inverted")
    return lines


def macro_outputs(netlist, args):
    """Outputs of macros and latches, whose unknown values the bench reports as sources."""
    sources = []
    for name, (cell, pins) in netlist.instances.items():
        if not (cell.startswith(args.macro_prefix) or matches(cell, args.lockup_latches)):
            continue
        for pin, bits in pins.items():
            direction, names = netlist.pin_bits(cell, pin, bits)
            if direction != "output":
                continue
            for net, pin_bit in zip(bits, names):
                if netlist.sinks.get(net):
                    sources.append((name, pin_bit))
    return sources


def reference(instance, pin):
    """Hierarchical name of an instance pin below the bench's dut."""
    return f"dut.\\{plain_name(instance)} .{pin}"


def write_include(path, chains, sources, args):
    flops = []
    starts = []
    for chain in range(args.chains):
        starts.append(len(flops))
        flops.extend(offset_order(chains.flops(chain), args.offset))
    lengths = [len(chains.flops(chain)) for chain in range(args.chains)]
    gates = sorted({flop["gates"][0] for flop in flops if flop["gates"]})
    gate_index = {gate: index for index, gate in enumerate(gates)}
    with open(path, "w") as handle:
        out = handle.write
        out(f"// Generated by scripts/scan_chain_order.py from {args.netlist}, with the chain order traced there")
        if args.offset:
            out(f", shifted by {places(args.offset)} on purpose")
        out("\n\n")
        out(f"  localparam int CHAIN_COUNT = {args.chains};\n")
        out(f"  localparam int FLOP_COUNT = {len(flops)};\n")
        out(f"  localparam int SOURCE_COUNT = {max(len(sources), 1)};\n")
        out(f"  localparam int LONGEST_CHAIN = {max(lengths)};\n")
        out(f"  localparam int GATE_COUNT = {max(len(gates), 1)};\n")
        out(f"  localparam int CHAIN_START [CHAIN_COUNT] = '{{{', '.join(map(str, starts))}}};\n")
        out(f"  localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n\n")

        def bits(name, values):
            out(f"  localparam bit [FLOP_COUNT-1:0] {name} = ")
            if any(values):
                out(f"{len(values)}'b" + "".join("1" if value else "0" for value in reversed(values)))
            else:
                out("'0")
            out(";\n")

        bits("LOAD_INVERTED", [flop["load_inverted"] for flop in flops])
        bits("UNLOAD_INVERTED", [flop["unload_inverted"] for flop in flops])
        out("\n")

        # nearest clock gate of each flop, -1 for none
        out("  localparam int FLOP_GATE [FLOP_COUNT] = '{\n")
        numbers = [str(gate_index[flop["gates"][0]]) if flop["gates"] else "-1" for flop in flops]
        out(",\n".join("    " + ", ".join(numbers[k:k + 32]) for k in range(0, len(numbers), 32)))
        out("\n  };\n\n")

        out("  wire [FLOP_COUNT-1:0] flop_q;\n")
        out("  wire [FLOP_COUNT-1:0] flop_d;\n")
        out("  wire [FLOP_COUNT-1:0] flop_scan_enable;\n")
        out("  wire [FLOP_COUNT-1:0] flop_reset_n;\n")
        out("  wire [FLOP_COUNT-1:0] flop_clock;\n")
        out("  wire [SOURCE_COUNT-1:0] source_value;\n\n")
        for index, flop in enumerate(flops):
            instance = flop["instance"]
            pins = chains.netlist.instances[instance][1]
            out(f"  assign flop_q[{index}] = {reference(instance, 'Q')};\n")
            out(f"  assign flop_d[{index}] = {reference(instance, 'D')};\n")
            out(f"  assign flop_scan_enable[{index}] = {reference(instance, 'SCE')};\n")
            clears = " & ".join(reference(instance, pin) for pin in ("RESET_B", "SET_B") if pin in pins)
            out(f"  assign flop_reset_n[{index}] = {clears or TIED_HIGH};\n")
            out(f"  assign flop_clock[{index}] = {reference(instance, 'CLK')};\n")
        if not sources:
            out("  assign source_value[0] = 1'b0;\n")
        for index, (instance, pin) in enumerate(sources):
            out(f"  assign source_value[{index}] = {reference(instance, pin)};\n")
        out("\n")

        out("  string flop_name [FLOP_COUNT] = '{\n")
        out(",\n".join(f"    \"{plain_name(flop['instance'])}\"" for flop in flops))
        out("\n  };\n\n")
        out("  string source_name [SOURCE_COUNT] = '{\n")
        names = [f"{plain_name(instance)} {pin}" for instance, pin in sources] or ["none"]
        out(",\n".join(f"    \"{name}\"" for name in names))
        out("\n  };\n\n")
        out("  string gate_name [GATE_COUNT] = '{\n")
        names = [plain_name(gate) for gate in gates] or ["none"]
        out(",\n".join(f"    \"{name}\"" for name in names))
        out("\n  };\n")


# Copies with a flop taken off its chain
def verilog_name(netlist, net):
    match = re.fullmatch(r"(.*)\[(\d+)\]", net)
    if match and match.group(1) in netlist.buses:
        base = match.group(1)
        base = base if re.fullmatch(r"[A-Za-z_][\w$]*", base) else f"\\{base} "
        return f"{base}[{match.group(2)}]"
    return net if re.fullmatch(r"[A-Za-z_][\w$]*", net) else f"\\{net} "


def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def choose_flop(netlist, chains, args):
    """A functional flop near the middle of a chain whose Q feeds the next flop's SCD directly, and whose D is
    driven by a cell."""
    for chain, elements in enumerate(chains.chains):
        middle = len(elements) // 2
        for index in sorted(range(1, len(elements) - 1), key=lambda index: abs(index - middle)):
            element, following = elements[index], elements[index + 1]
            flop = element["instance"]
            if element["kind"] != "flop" or following["kind"] != "flop" or is_spare(flop, args):
                continue
            link = netlist.net_of(flop, "Q")
            if netlist.net_of(following["instance"], "SCD") != link or netlist.driver.get(link) != ("pin", flop, "Q"):
                continue
            data = netlist.driver.get(netlist.net_of(flop, "D"))
            if data is None or data[0] != "pin":
                continue
            return chain, index, flop, following["instance"]
    raise TraceError("no flop of a chain feeds the next flop's SCD directly")


def read_def_positions(path):
    positions = {}
    with open(path) as handle:
        inside = False
        for text in handle:
            if text.startswith("COMPONENTS"):
                inside = True
            elif text.startswith("END COMPONENTS"):
                break
            elif inside:
                match = DEF_COMPONENT.match(text)
                if match:
                    positions[def_name(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    return positions


def choose_tie(netlist, flop, positions, args):
    """Net of the tie-low cell nearest to the flop that can take one more sink within the fanout limit."""
    flop_x, flop_y = positions.get(plain_name(flop), (0, 0))
    found = []
    for name, (cell, pins) in netlist.instances.items():
        if not matches(cell, args.tie_low) or is_spare(name, args):
            continue
        outputs = [bits[0] for pin, bits in pins.items() if bits and netlist.pin_bits(cell, pin, bits)[0] == "output"]
        if len(outputs) != 1 or len(netlist.sinks.get(outputs[0], [])) >= args.fanout_limit:
            continue
        x, y = positions.get(plain_name(name), (0, 0))
        found.append((abs(x - flop_x) + abs(y - flop_y), plain_name(name), outputs[0]))
    if not found:
        raise TraceError(f"no tie-low cell ({args.tie_low}) with fewer than {args.fanout_limit} sinks")
    return min(found)[1:]


def edit_verilog(path, netlist, changes):
    """Text of a netlist with each (instance, pin, new net) moved, or left open where the net is None."""
    with open(path) as handle:
        text = handle.read()
    for instance, pin, net in changes:
        cell = netlist.instances[instance][0]
        spelled = re.escape(verilog_name(netlist, plain_name(instance)).rstrip()) + r"\s*\("
        match = re.search(r"(?m)^\s*" + re.escape(cell) + r"\s+" + spelled, text)
        if match is None:
            raise TraceError(f"netlist: no instance {plain_name(instance)} to change")
        end = text.index(";", match.end())
        connection = f".{pin}({verilog_name(netlist, net) if net else ''})"
        statement, count = re.subn(r"\." + pin + r"\s*\(\s*(?:\\\S+\s|[^()\s]+)?\s*\)", lambda _: connection,
                                   text[match.start():end])
        if count != 1:
            raise TraceError(f"netlist: {plain_name(instance)} has {count} connections of pin {pin}")
        text = text[:match.start()] + statement + text[end:]
    return text


def edit_def(path, changes):
    """Lines of a DEF with each (instance, pin, old net, new net) moved in its NETS section, or left open where
    the new net is None. Wires are left as they are, so the copy is for logical checks only."""
    removals = {(plain_name(old), plain_name(instance), pin) for instance, pin, old, _ in changes}
    additions = {}
    for instance, pin, _, new in changes:
        if new:
            additions.setdefault(plain_name(new), []).append((plain_name(instance), pin))
    removed = set()

    def drop(net, connection):
        key = (net, def_name(connection.group(1)), connection.group(2))
        if key not in removals:
            return connection.group(0)
        removed.add(key)
        return ""

    spelling = {}
    lines = []
    inside = False
    net = None
    header = False
    added = set()
    with open(path) as handle:
        for text in handle:
            if text.startswith("COMPONENTS"):
                inside = "components"
            elif text.startswith("NETS"):
                inside = "nets"
            elif text.startswith("END "):
                inside = False
            elif inside == "components":
                match = DEF_NET.match(text)
                if match:
                    spelling[def_name(match.group(1))] = match.group(1)
            elif inside == "nets":
                match = DEF_NET.match(text)
                if match:
                    net = def_name(match.group(1))
                    header = True
                    for instance, pin in additions.get(net, []):
                        if instance not in spelling:
                            raise TraceError(f"DEF: no component {instance}")
                        text = text[:match.end()] + f" ( {spelling[instance]} {pin} )" + text[match.end():]
                        added.add((net, instance, pin))
                if header:
                    connections, plus, rest = text.partition("+")
                    connections = DEF_CONNECTION.sub(lambda connection: drop(net, connection), connections)
                    text = connections + plus + rest
                    header = not plus and ";" not in text
            lines.append(text)
    wanted = {(target, *item) for target, items in additions.items() for item in items}
    missing = (removals - removed) | (wanted - added)
    if missing:
        raise TraceError(f"DEF: connections not found: {sorted(missing)}")
    return lines


def choose_spare(netlist, chains, args):
    """A spare flop in use on a chain with a flop or latch after it, and that element's scan input pin."""
    for chain, elements in enumerate(chains.chains):
        for index, element in enumerate(elements[:-1]):
            flop = element["instance"]
            if element["kind"] != "flop" or not is_spare(flop, args) or is_unused_spare(netlist, flop, args):
                continue
            following = elements[index + 1]
            return chain, index, flop, following["instance"], "SCD" if following["kind"] == "flop" else "D"
    return None


def write_copies(netlist, chains, args):
    chain, index, flop, following = choose_flop(netlist, chains, args)
    positions = read_def_positions(args.def_file)
    tie, low = choose_tie(netlist, flop, positions, args)
    link = netlist.net_of(flop, "SCD")
    data = netlist.net_of(flop, "D")
    own = netlist.net_of(flop, "Q")
    # The timer takes a pin on a tie-low net as a constant, not as an unconstrained endpoint, so the copy for
    # the setup check leaves the flop's D open instead.
    copies = {
        "off_chain": [(following, "SCD", own, link), (flop, "SCD", link, low)],
        "open_data": [(flop, "D", data, None)],
    }
    unchained = {"off_chain": flop}
    print(f"flop {plain_name(flop)}, chain {chain}, element {index}, on tie-low net {low} of {tie}")
    print(f"off_chain: {plain_name(following)} SCD takes {link} from the flop's SCD, which takes {low}")
    print(f"open_data: the flop's D is taken off {data} and left open")

    # Spare flop in use
    # A spare with its D open counts as unused, and its endpoints pass the setup check by name, so the setup
    # copy leaves the spare's SCD open instead and keeps its D.
    spare = choose_spare(netlist, chains, args)
    if spare is not None:
        chain, index, flop, following, pin = spare
        tie, low = choose_tie(netlist, flop, positions, args)
        link = netlist.net_of(flop, "SCD")
        after = netlist.net_of(following, pin)
        copies["spare_off_chain"] = [(following, pin, after, link), (flop, "SCD", link, low)]
        copies["spare_open_scan"] = [(flop, "SCD", link, None)]
        unchained["spare_off_chain"] = flop
        print(f"spare flop {plain_name(flop)}, in use with D on {netlist.net_of(flop, 'D')}, chain {chain}, "
              f"element {index}, on tie-low net {low} of {tie}")
        print(f"spare_off_chain: {plain_name(following)} {pin} takes {link} from the spare's SCD, which takes {low}")
        print(f"spare_open_scan: the spare's SCD is taken off {link} and left open")

    pathlib.Path(args.unchain).mkdir(parents=True, exist_ok=True)
    for name, changes in copies.items():
        moves = [(instance, pin, new) for instance, pin, _, new in changes]
        with open(f"{args.unchain}/{name}.v", "w") as handle:
            handle.write(edit_verilog(args.netlist, netlist, moves))
        with open(f"{args.unchain}/{name}.def", "w") as handle:
            handle.writelines(edit_def(args.def_file, changes))

    # Each copy off its chain must trace with its flop alone off its chain.
    for name, instance in unchained.items():
        copy = Chains(Netlist(f"{args.unchain}/{name}.v", netlist.cells, args.top), args)
        problems = copy.trace_all()
        wanted = [f"1 flops are on no chain, such as {instance}"]
        if problems != wanted:
            raise TraceError(f"{name}.v traces with {problems or 'no problem'}, not with {wanted[0]}")
    print(f"copies written to {args.unchain}: " + ", ".join(f"{name}.v, {name}.def" for name in copies))
    if spare is None:
        print(f"CHECK FAIL: no spare flop in use has a flop or latch after it on a chain of {args.netlist}, so the "
              f"copies with a used spare off its chain (spare_off_chain, spare_open_scan) can't be made")
        return 3
    return 0


def add_cell_options(parser):
    parser.add_argument("--models", action="append", default=[], help="Verilog cell models, for pin directions")
    parser.add_argument("--top", default=None)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-cells", default="sg13g2_sdf*")
    parser.add_argument("--plain-flops", default="sg13g2_df*")
    parser.add_argument("--buffers", default="sg13g2_buf_*,sg13g2_dlygate*")
    parser.add_argument("--inverters", default="sg13g2_inv_*")
    parser.add_argument("--lockup-latches", default="sg13g2_dll*,sg13g2_dlh*")
    parser.add_argument("--clock-gates", default="sg13g2_*lgcp*")
    parser.add_argument("--macro-prefix", default="RM_")
    parser.add_argument("--spares", default="spare_*", help="instance names of spare cells")
    parser.add_argument("--tie-cells", default="sg13g2_tielo,sg13g2_tiehi",
                        help="cells that drive tie nets; a spare flop with its D on one, or open, is unused")


def load(args):
    cells = read_models(args.models)
    if not cells:
        raise TraceError("no cell models given")
    return Netlist(args.netlist, cells, args.top)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("include", nargs="?", help="SystemVerilog include to write")
    parser.add_argument("--listing", help="text file with every chain's flops in order")
    parser.add_argument("--offset", type=int, default=0,
                        help="shift every chain's order by this many places, for the bad run")
    parser.add_argument("--unchain", metavar="FOLDER",
                        help="write into FOLDER copies of the netlist and of --def with one flop off its chain "
                             "(off_chain), and with its D open (open_data), and the same for a spare flop in use "
                             "(spare_off_chain, and spare_open_scan with its SCD open), and stop; exit 3 if no "
                             "spare flop is in use")
    parser.add_argument("--def", dest="def_file", help="the netlist's layout, for --unchain")
    parser.add_argument("--tie-low", default="sg13g2_tielo", help="cells whose output ties a pin low")
    parser.add_argument("--fanout-limit", type=int, default=8)
    add_cell_options(parser)
    args = parser.parse_args()
    if args.unchain and not args.def_file:
        parser.error("--unchain needs --def")
    if not args.unchain and not args.include:
        parser.error("give an include to write, or --unchain")

    try:
        netlist = load(args)
        chains = Chains(netlist, args)
        problems = chains.trace_all()
        if args.unchain and not problems:
            return write_copies(netlist, chains, args)
    except (OSError, TraceError) as error:
        print(f"CHECK FAIL: {error}")
        return 2

    for text in summary(chains):
        print(text)
    print(spare_counts(chains))
    if problems:
        for text in problems:
            print(f"  {text}")
        print("CHECK FAIL: the chains do not trace")
        return 1

    sources = macro_outputs(netlist, args)
    write_include(args.include, chains, sources, args)
    if args.listing:
        with open(args.listing, "w") as handle:
            handle.write(f"# chain, position from scan_in, flop, clock, clock gate; traced from {args.netlist}\n")
            for chain in range(args.chains):
                for position, flop in enumerate(chains.flops(chain)):
                    gate = plain_name(flop["gates"][0]) if flop["gates"] else "-"
                    handle.write(f"{chain} {position} {plain_name(flop['instance'])} {flop['clock']} {gate}\n")
    total = sum(len(chains.flops(chain)) for chain in range(args.chains))
    print(f"{total} flops on {args.chains} chains, {len(sources)} macro and latch outputs watched")
    if args.offset:
        print(f"chain order shifted by {places(args.offset)} on purpose")
    return 0


if __name__ == "__main__":
    sys.exit(main())
