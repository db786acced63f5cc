#!/usr/bin/env python3
"""Plan of the HOLD register's metal-only change: spares, nets and pins found by query on the start layout."""

import argparse
import collections
import itertools
import random
import re
import sys

FANOUT_LIMIT = 8
PATTERN_BITS = 1536
LONG_NET_UM = 400.0
CLUSTER_USE = 9
SELECT_GROUP = 4

SPARE_KIND = {"flop": "sg13g2_sdfrbpq_1", "mux": "sg13g2_mux2_1", "nand": "sg13g2_nand2_1",
              "nor": "sg13g2_nor2_1", "xor": "sg13g2_xor2_1", "aoi": "sg13g2_a21oi_1",
              "oai": "sg13g2_o21ai_1", "inv": "sg13g2_inv_1", "buf": "sg13g2_buf_2"}
CELL_INPUTS = {"mux": ["A0", "A1", "S"], "nand": ["A", "B"], "nor": ["A", "B"], "aoi": ["A1", "A2", "B1"],
               "oai": ["A1", "A2", "B1"], "inv": ["A"], "buf": ["A"]}
CELL_OUTPUT = {"mux": "X", "nand": "Y", "nor": "Y", "aoi": "Y", "oai": "Y", "inv": "Y", "buf": "X", "flop": "Q"}
COPY_REGISTERS = r"u_framer\.(line_length_shadow|frame_lines_shadow|gain_shadow|bypass_shadow)"
CLOCK_PASS_CELLS = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)\w*$")


class PlanError(Exception):
    pass


# Library and layout
def read_liberty(path):
    cells = {}
    cell = None
    groups = []
    for line in open(path):
        text = line.strip()
        match = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
        if match:
            kind, name = match.groups()
            groups.append((kind, name))
            if kind == "cell":
                cell = {"pins": {}, "function": {}, "sequential": False}
                cells[name] = cell
            elif kind in ("ff", "latch", "statetable") and cell is not None:
                cell["sequential"] = True
            if text.endswith("}"):
                groups.pop()
            continue
        if text.startswith("}"):
            if groups:
                groups.pop()
            continue
        if groups and groups[-1][0] == "pin" and cell is not None:
            pin = groups[-1][1]
            match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
            if match:
                cell["pins"][pin] = match.group(1)
            match = re.match(r'function\s*:\s*"([^"]*)"', text)
            if match:
                cell["function"][pin] = match.group(1)
    if not cells:
        raise PlanError(f"no cells in {path}")
    return cells


def read_def(path):
    instances, nets, ports, high = {}, {}, {}, set()
    section = None
    statement = ""
    units = None
    for line in open(path):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = int(text.split()[3])
        for name in ("COMPONENTS", "NETS", "PINS"):
            if text.startswith(name + " "):
                section = name
                break
            if text.startswith("END " + name):
                section = None
                break
        else:
            if section is None:
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            statement, done = "", statement.strip()
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", done)
                if match:
                    instances[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "NETS":
                match = re.match(r"- (\S+)(.*)", done)
                if match:
                    head = match.group(2).split(" + ")[0]
                    nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
                    if re.search(r"\b(Metal5|TopMetal\d|Via4\w*|TopVia\d\w*)\b", match.group(2)):
                        high.add(match.group(1))
            elif section == "PINS":
                match = re.match(r"- (\S+) \+ NET (\S+) .*?\+ DIRECTION (\w+)", done)
                if match:
                    ports[match.group(1)] = (match.group(2), match.group(3))
    if not instances or not nets or units is None:
        raise PlanError(f"{path} has no components, nets or units")
    return instances, nets, ports, units, high


class Layout:
    def __init__(self, liberty, def_path):
        self.cells = read_liberty(liberty)
        self.instances, self.nets, self.ports, self.units, self.high = read_def(def_path)
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if self.ports.get(pin, (None, "OUTPUT"))[1] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.pins[instance][pin] = net
                if self.direction(instance, pin) == "output":
                    self.driver[net] = (instance, pin)
        self.port_pins = {port: [(i, p) for n in [net] for i, p in self.nets.get(n, [])]
                          for port, (net, _) in self.ports.items()}

    def master(self, instance):
        return self.instances[instance][0]

    def direction(self, instance, pin):
        cell = self.cells.get(self.master(instance))
        if cell is None:
            return "output" if re.match(r"[AB]_DOUT", pin) else "input"
        return cell["pins"].get(pin, "input")

    def location(self, instance):
        _, x, y = self.instances[instance]
        return x / self.units, y / self.units

    def loads(self, net):
        return [(i, p) for i, p in self.nets[net] if i != "PIN" and (i, p) != self.driver.get(net)]

    def fanout(self, net):
        return len(self.loads(net)) + sum(1 for i, p in self.nets[net]
                                          if i == "PIN" and self.ports.get(p, ("", ""))[1] == "OUTPUT")

    def is_source(self, net):
        driver = self.driver.get(net)
        if driver is None or driver[0] == "PIN":
            return True
        cell = self.cells.get(self.master(driver[0]))
        if cell is None or cell["sequential"]:
            return True
        function = cell["function"].get(driver[1])
        return function is None or "GATE" in function or function in ("0", "1")


# Bit-parallel simulation with random sources
def liberty_expression(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def biased_bits(generator):
    """Random source bits, a third of them fair, a third mostly 0 and a third mostly 1, so that rare
    minterms such as a ten-bit register at 1 are seen."""
    third = PATTERN_BITS // 3
    fair = generator.getrandbits(third)
    low = high = 0
    for bit in range(third):
        if generator.random() < 0.08:
            low |= 1 << bit
        if generator.random() < 0.92:
            high |= 1 << bit
    return fair | (low << third) | (high << (2 * third))


class Simulation:
    def __init__(self, layout, seed=1):
        self.layout = layout
        self.mask = (1 << PATTERN_BITS) - 1
        generator = random.Random(seed)
        self.value = {}
        for net in layout.driver:
            if layout.is_source(net):
                driver = layout.driver[net]
                function = None
                if driver[0] != "PIN":
                    function = layout.cells.get(layout.master(driver[0]), {}).get("function", {}).get(driver[1])
                if function == "0":
                    self.value[net] = 0
                elif function == "1":
                    self.value[net] = self.mask
                else:
                    self.value[net] = biased_bits(generator)
        sys.setrecursionlimit(200000)
        for net in layout.driver:
            self.evaluate(net)
        self.by_value = collections.defaultdict(list)
        for net, value in self.value.items():
            self.by_value[value].append(net)

    def evaluate(self, net):
        if net in self.value:
            return self.value[net]
        instance, pin = self.layout.driver[net]
        expression = liberty_expression(self.layout.cells[self.layout.master(instance)]["function"][pin])
        names = {}
        for name in set(re.findall(r"[A-Za-z_]\w*", expression)):
            source = self.layout.pins[instance].get(name)
            names[name] = self.evaluate(source) if source else 0
        self.value[net] = eval(expression, {}, names) & self.mask
        return self.value[net]

    def equal_nets(self, value):
        """Nets that carry the value, and nets that carry its complement."""
        return self.by_value.get(value, []), self.by_value.get(~value & self.mask, [])


# The plan
class Planner:
    def __init__(self, layout, simulation, log, avoid=()):
        self.avoid = set(avoid)
        self.branches = {}
        self.layout = layout
        self.simulation = simulation
        self.log = log
        self.connections = []
        self.new_nets = []
        self.used = {}
        self.position = {}
        self.net_position = {}
        self.added_loads = collections.Counter()
        self.spares = collections.defaultdict(list)
        for instance, (master, _, _) in layout.instances.items():
            match = re.match(r"spare_(c\d+r\d+)_([a-z]+)\d+$", instance)
            if match and match.group(2) in SPARE_KIND:
                if master != SPARE_KIND[match.group(2)]:
                    raise PlanError(f"spare {instance} is a {master}, not a {SPARE_KIND[match.group(2)]}")
                self.spares[match.group(2)].append(instance)
        if not self.spares:
            raise PlanError("the layout has no spare cells (spare_<cluster>_<kind><n>)")

    # registers and signals
    def register(self, name):
        """Q net of a register bit and whether it holds the bit inverted (a register that resets to 1)."""
        pattern = re.compile(re.escape(name.replace("[", "\\[").replace("]", "\\]")) + r"(\$_DFFE?_PP([01])P?_)?")
        found = [i for i in self.layout.instances if pattern.fullmatch(i) and "Q" in self.layout.pins[i]]
        if len(found) != 1:
            raise PlanError(f"register {name}: {len(found)} flops found")
        instance = found[0]
        inverted = pattern.fullmatch(instance).group(2) == "1"
        return instance, self.layout.pins[instance]["Q"], inverted

    def register_value(self, name):
        _, net, inverted = self.register(name)
        value = self.simulation.value[net]
        return ~value & self.simulation.mask if inverted else value

    def port_value(self, port):
        if port not in self.layout.ports:
            raise PlanError(f"no port {port}")
        return self.simulation.value[self.layout.ports[port][0]]

    def source(self, label, value, polarity, near, exclude=()):
        """A net that carries value (polarity +) or its complement (-) with room for one more load, nearest
        to near; an inverter from the other polarity if none has room."""
        true_nets, complement_nets = self.simulation.equal_nets(value)
        wanted, other = (true_nets, complement_nets) if polarity == "+" else (complement_nets, true_nets)

        def usable(net):
            driver = self.layout.driver.get(net)
            if driver is None or net in exclude or net in self.layout.high:
                return False
            if driver[0] != "PIN" and re.match(r"spare_", driver[0]):
                return False
            if driver[0] != "PIN" and re.match(r"sg13g2_tie", self.layout.master(driver[0])):
                return False
            if driver[0] == "PIN":
                return False
            return self.layout.fanout(net) + self.added_loads[net] < FANOUT_LIMIT

        def distance(net):
            return manhattan(self.net_centre(net), near)

        candidates = sorted((n for n in wanted if usable(n)), key=distance)
        if candidates:
            chosen = candidates[0]
            self.log(f"  {label}: {chosen} ({polarity}), {distance(chosen):.0f} um away, "
                     f"fanout {self.layout.fanout(chosen) + self.added_loads[chosen]}")
            return chosen
        candidates = sorted((n for n in other if usable(n)), key=distance)
        if candidates:
            self.log(f"  {label}: only the other polarity has room, {candidates[0]}, behind a spare inverter")
            return self.gate("inv", f"{label}_inverted", {"A": candidates[0]}, near)

        # a full net is split: a spare buffer takes over its load nearest to the buffer
        full = sorted((n for n in wanted if self.layout.driver.get(n, ("PIN", ""))[0] != "PIN"
                       and n not in exclude and n not in self.layout.high and self.added_loads[n] == 0),
                      key=distance)
        if not full:
            raise PlanError(f"{label}: no net carries it in either polarity")
        return self.split(full[0], label, near)

    def split(self, full, label, near):
        """A spare buffer on a net at its fanout limit, which takes over the net's load nearest to it."""
        label = re.sub(r"_+", "_", re.sub(r"\W+", "_", label)).strip("_")
        spare = self.take_spare("buf", near, f"{label}_split")
        place = self.layout.location(spare)
        moved = min(self.layout.loads(full), key=lambda load: manhattan(self.layout.location(load[0]), place))
        net = f"hold_eco_{label}_split"
        self.new_nets.append(net)
        self.net_position[net] = place
        self.connect(spare, "A", full)
        self.connect(spare, "X", net)
        self.connect(moved[0], moved[1], net)
        self.added_loads[full] -= 1
        self.log(f"  {label}: {full} is full, so {spare} at ({place[0]:.0f}, {place[1]:.0f}) splits it and "
                 f"takes over {moved[0]}/{moved[1]} -> {net}")
        return net

    def net_centre(self, net):
        if net in self.net_position:
            return self.net_position[net]
        points = [self.layout.location(i) for i, p in self.layout.nets.get(net, []) if i != "PIN"]
        if not points:
            return (0.0, 0.0)
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # spares
    def cluster_room(self, spare):
        """Whether the spare's cluster can take another used cell. Each takes only a few, because their
        pins crowd the cluster's routing, which the router must reach on Metal1 to Metal4 alone."""
        cluster = spare.split("_")[1]
        if cluster in self.avoid and not spare.endswith("_flop0"):
            return False
        return sum(1 for used in self.used if used.split("_")[1] == cluster) < CLUSTER_USE

    def take_spare(self, kind, near, role):
        free = [s for s in self.spares[kind] if s not in self.used and self.cluster_room(s)]
        if not free:
            raise PlanError(f"no free spare {kind} left for {role}")
        chosen = min(free, key=lambda s: manhattan(self.layout.location(s), near))
        self.used[chosen] = role
        self.position[chosen] = self.layout.location(chosen)
        return chosen

    def connect(self, instance, pin, net):
        """A pin onto a net. Nets with wiring above Metal4 stay as they are, so a change to their pins is refused."""
        old = self.layout.pins[instance].get(pin)
        for touched in (old, net):
            if touched in self.layout.high:
                raise PlanError(f"{instance}/{pin}: net {touched} has wiring above Metal4, which must not change")
        self.connections.append((instance, pin, net, old))
        if self.layout.direction(instance, pin) == "input":
            self.added_loads[net] += 1
            if old is not None:
                self.added_loads[old] -= 1

    def branch(self, net, near):
        """The net, or a spare buffer of it with room, once the net itself is near its fanout limit."""
        family = [net] + self.branches.get(net, [])
        with_room = [member for member in family if self.added_loads[member] < FANOUT_LIMIT - 1]
        if with_room:
            return min(with_room, key=lambda member: manhattan(self.net_centre(member), near))
        parent = next((member for member in family if self.added_loads[member] < FANOUT_LIMIT), None)
        if parent is None:
            raise PlanError(f"{net}: no room for another buffer")
        spare = self.take_spare("buf", near, f"{net}_branch")
        branch = f"{net}_branch_{len(family)}"
        self.new_nets.append(branch)
        self.net_position[branch] = self.layout.location(spare)
        self.connect(spare, "A", parent)
        self.connect(spare, "X", branch)
        self.branches.setdefault(net, []).append(branch)
        self.log(f"  {net} has {FANOUT_LIMIT - 1} loads, so {spare} gives it a branch -> {branch}")
        return branch

    def gate(self, kind, role, inputs, near):
        inputs = {pin: self.branch(net, near) if net in self.new_nets else net for pin, net in inputs.items()}
        points = [self.net_centre(net) for net in inputs.values()]
        near = centroid([near, centroid(points)]) if points else near

        # A two-input NAND or NOR may also be made of an and-or-invert cell, with its spare input left on
        # the tie-low net, where that cell lies nearer than a free spare of the kind itself.
        options = [(kind, inputs)]
        if kind == "nand":
            options += [("aoi", {"A1": inputs["A"], "A2": inputs["B"]}), ("oai", {"A1": inputs["A"], "B1": inputs["B"]})]
        elif kind == "nor":
            options += [("aoi", {"A1": inputs["A"], "A2": inputs["A"], "B1": inputs["B"]})]
        free = [(manhattan(self.layout.location(spare), near), spare, option, pins)
                for option, pins in options for spare in self.spares[option]
                if spare not in self.used and self.cluster_room(spare)]
        if not free:
            raise PlanError(f"no free spare for {role}")
        _, spare, kind, inputs = min(free)
        role = re.sub(r"_+", "_", re.sub(r"\W+", "_", role)).strip("_")
        self.used[spare] = role
        self.position[spare] = self.layout.location(spare)
        net = f"hold_eco_{role}"
        self.new_nets.append(net)
        self.net_position[net] = self.layout.location(spare)
        for pin, input_net in inputs.items():
            if pin not in CELL_INPUTS[kind]:
                raise PlanError(f"{role}: {kind} has no input {pin}")
            self.connect(spare, pin, input_net)
        self.connect(spare, CELL_OUTPUT[kind], net)
        self.log(f"  {role}: {spare} ({self.layout.master(spare)}) at "
                 f"({self.position[spare][0]:.0f}, {self.position[spare][1]:.0f}) -> {net}")
        return net

    def move_loads(self, loads, net, role):
        for instance, pin in loads:
            self.connect(instance, pin, net)
        self.log(f"  {role}: {len(loads)} pins moved to {net}")



def proximity_groups(layout, pins, size):
    """Pins in groups of at most size, each grown from the pin furthest out with its nearest neighbours."""
    left = list(pins)
    groups = []
    while left:
        centre = centroid([layout.location(instance) for instance, _ in left])
        seed = max(left, key=lambda pin: manhattan(layout.location(pin[0]), centre))
        group = sorted(left, key=lambda pin: manhattan(layout.location(pin[0]), layout.location(seed[0])))[:size]
        groups.append(group)
        left = [pin for pin in left if pin not in group]
    return groups


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def clock_path(layout, instance):
    """The clock pin's path to its root, as (cell, master) pairs, and the root port or the cell that stopped it."""
    net = layout.pins[instance].get("CLK")
    path = []
    while net is not None:
        driver = layout.driver.get(net)
        if driver is None:
            return path, None, f"net {net} has no driver"
        if driver[0] == "PIN":
            return path, driver[1], None
        master = layout.master(driver[0])
        path.append((driver[0], master))
        if not CLOCK_PASS_CELLS.match(master):
            return path, None, f"{driver[0]} ({master}) lies on the way"
        net = layout.pins[driver[0]].get("A")
    return path, None, "open clock pin"


def exclusive_to(layout, instance, targets, memo):
    """Whether every path from the cell's outputs ends at a D pin of the target flops."""
    if instance in memo:
        return memo[instance]
    memo[instance] = False
    cell = layout.cells.get(layout.master(instance))
    if cell is None or cell["sequential"] or not cell["function"]:
        return False
    result = True
    for pin, net in layout.pins[instance].items():
        if layout.direction(instance, pin) != "output":
            continue
        loads = layout.loads(net)
        if not loads or layout.fanout(net) != len(loads):
            result = False
        for load, load_pin in loads:
            if load in targets:
                result = result and load_pin == "D"
            else:
                result = result and exclusive_to(layout, load, targets, memo)
    memo[instance] = result
    return result


def copy_register(flop):
    """The AXI register and bit that a copy register copies."""
    match = re.match(r"u_framer\.(\w+)_shadow(?:\\\[(\d+)\\\])?", flop)
    if match.group(1) == "bypass":
        return "bypass", None
    return match.group(1), int(match.group(2))


def copies_fed(layout, instance, targets):
    """Target flops that the cell's outputs reach."""
    found = set()
    for pin, net in layout.pins[instance].items():
        if layout.direction(instance, pin) != "output":
            continue
        for load, load_pin in layout.loads(net):
            if load in targets:
                found.add(load)
            else:
                found |= copies_fed(layout, load, targets)
    return found


def exclusive_cone(layout, flop, targets, memo):
    """Cells of the flop's D cone that serve only the copies."""
    cone = set()
    nets = [layout.pins[flop]["D"]]
    while nets:
        driver = layout.driver.get(nets.pop())
        if driver is None or driver[0] == "PIN" or driver[0] in cone:
            continue
        if not exclusive_to(layout, driver[0], targets, memo):
            continue
        cone.add(driver[0])
        nets += [net for pin, net in layout.pins[driver[0]].items() if layout.direction(driver[0], pin) == "input"]
    return cone


def below(layout, instance):
    """Nets of a buffer tree from the cell's output down."""
    nets = set()
    for pin, net in layout.pins[instance].items():
        if layout.direction(instance, pin) == "output":
            nets.add(net)
            for load, _ in layout.loads(net):
                if re.match(r"sg13g2_(buf|inv)_", layout.master(load)):
                    nets |= below(layout, load)
    return nets


def plan(layout, log, avoid):
    simulation = Simulation(layout)
    planner = Planner(layout, simulation, log, avoid)
    if avoid:
        log(f"clusters whose gates are left alone: {', '.join(sorted(avoid))}")
    mask = simulation.mask

    # signals of the AXI slave and the framer
    start = planner.port_value("s_axis_tvalid") & planner.port_value("s_axis_tuser")
    write_accept = (planner.register_value("u_axi_regs.write_ready") & planner.port_value("s_axi_awvalid")
                    & planner.port_value("s_axi_wvalid"))
    read_accept = planner.register_value("u_axi_regs.read_ready") & planner.port_value("s_axi_arvalid")
    copies = [i for i in layout.instances if re.match(COPY_REGISTERS, i)]
    if len(copies) != 28:
        raise PlanError(f"{len(copies)} copy registers found, not 28")
    framer_centre = centroid([layout.location(i) for i in copies])
    bresp = planner.register("u_axi_regs.s_axi_bresp[1]")[0]
    rresp = planner.register("u_axi_regs.s_axi_rresp[1]")[0]
    rdata = planner.register("u_axi_regs.s_axi_rdata[0]")[0]
    gain = planner.register("u_axi_regs.gain[0]")[0]
    axi_centre = centroid([layout.location(i) for i in (bresp, rresp, rdata)])
    log(f"copy registers: 28 in u_framer, centre ({framer_centre[0]:.0f}, {framer_centre[1]:.0f})")
    log(f"AXI response flops: {bresp}, {rresp}, {rdata}, centre ({axi_centre[0]:.0f}, {axi_centre[1]:.0f})")

    # spare flops, each traced to its clock root
    log("spare flops by clock (traced from the clock pin to the root):")
    free_clocks = collections.defaultdict(list)
    for flop in planner.spares["flop"]:
        path, root, stop = clock_path(layout, flop)
        if root is not None:
            free_clocks[root].append(flop)
    for root in sorted(free_clocks):
        log(f"  {root}, no gate on the way: {len(free_clocks[root])} spare flops")

    def pick_flop(root, near, role):
        candidates = sorted(free_clocks.get(root, []), key=lambda f: manhattan(layout.location(f), near))
        if not candidates:
            raise PlanError(f"{role}: no spare flop on free {root}; the change is not metal-only for this layout")
        flop = candidates[0]
        path, found_root, stop = clock_path(layout, flop)
        log(f"  {role}: {flop} at ({layout.location(flop)[0]:.0f}, {layout.location(flop)[1]:.0f}), "
            f"{manhattan(layout.location(flop), near):.0f} um from its logic")
        log(f"    clock path: {flop}/CLK <- " + " <- ".join(f"{cell} ({master})" for cell, master in path)
            + f" <- port {found_root}")
        planner.used[flop] = role
        planner.position[flop] = layout.location(flop)
        return flop

    log("chosen flops:")
    hold_flop = pick_flop("axi_clk", axi_centre, "hold")
    copied_flop = pick_flop("core_clk", framer_centre, "settings_copied")
    for flop in (hold_flop, copied_flop):
        if "Q" in layout.pins[flop]:
            raise PlanError(f"{flop} drives {layout.pins[flop]['Q']} already")
        planner.new_nets.append(f"hold_eco_{planner.used[flop]}")
        planner.connect(flop, "Q", f"hold_eco_{planner.used[flop]}")
        layout.pins[flop]["Q"] = f"hold_eco_{planner.used[flop]}"
    hold_q = layout.pins[hold_flop]["Q"]
    copied_q = layout.pins[copied_flop]["Q"]
    planner.net_position[hold_q] = layout.location(hold_flop)
    planner.net_position[copied_q] = layout.location(copied_flop)
    hold_place = layout.location(hold_flop)
    copied_place = layout.location(copied_flop)

    # AXI slave: decode of offset 0x18 for writes and reads
    log("AXI slave:")

    def index_six_hit_n(prefix, address, accept):
        """NOT (accept AND offset 0x18), from the fewest address nets that cover it, existing decodes first."""
        literals = address_cover(layout, planner, address, log)
        terms = [(planner.source(f"{prefix} accept", accept, "+", axi_centre), "+")]
        for net, polarity in literals:
            terms.append((net, polarity))
            planner.added_loads[net] += 1
        return and_tree(planner, f"{prefix}_hit", terms, axi_centre)

    write_hit_n = index_six_hit_n("write", "awaddr", write_accept)
    bresp_d = layout.pins[bresp]["D"]
    bresp_ok_n = planner.gate("nand", "bresp_ok_n", {"A": bresp_d, "B": write_hit_n}, layout.location(bresp))
    bresp_next = planner.gate("inv", "bresp_next", {"A": bresp_ok_n}, layout.location(bresp))
    planner.connect(bresp, "D", bresp_next)
    strobe_n = planner.source("wstrb[0] (-)", planner.port_value("s_axi_wstrb[0]"), "-", hold_place)
    hold_enable = planner.gate("nor", "hold_enable", {"A": write_hit_n, "B": strobe_n}, hold_place)
    wdata = planner.source("wdata[0]", planner.port_value("s_axi_wdata[0]"), "+", hold_place)
    hold_next = planner.gate("mux", "hold_next", {"A0": hold_q, "A1": wdata, "S": hold_enable}, hold_place)
    planner.connect(hold_flop, "D", hold_next)

    read_hit_n = index_six_hit_n("read", "araddr", read_accept)
    read_hit = planner.gate("inv", "read_hit", {"A": read_hit_n}, axi_centre)
    rresp_d = layout.pins[rresp]["D"]
    rresp_ok_n = planner.gate("nand", "rresp_ok_n", {"A": rresp_d, "B": read_hit_n}, layout.location(rresp))
    rresp_next = planner.gate("inv", "rresp_next", {"A": rresp_ok_n}, layout.location(rresp))
    planner.connect(rresp, "D", rresp_next)
    rdata_d = layout.pins[rdata]["D"]
    rdata_n = planner.gate("aoi", "rdata_hold_n", {"A1": read_hit, "A2": hold_q, "B1": rdata_d},
                           layout.location(rdata))
    rdata_next = planner.gate("inv", "rdata_next", {"A": rdata_n}, layout.location(rdata))
    planner.connect(rdata, "D", rdata_next)

    # nets of the start of frame, and the copy registers' select pins on them
    log("start of frame:")
    start_nets, nstart_nets = simulation.equal_nets(start)
    memo = {}
    targets = set(copies)
    select_pins = {"+": [], "-": []}
    moved_trees = {"+": [], "-": []}
    stuck = set()

    def collect(net, polarity):
        """Copy select pins on the net and below it. A buffer that serves only the copies moves as a whole,
        unless its input net has wiring above Metal4; its own loads move then."""
        for load, pin in layout.loads(net):
            master = layout.master(load)
            output = next((n for p, n in layout.pins[load].items() if layout.direction(load, p) == "output"), None)
            if re.match(r"sg13g2_(buf|inv)_", master) and output in start_nets + nstart_nets:
                if exclusive_to(layout, load, targets, memo) and net not in layout.high:
                    moved_trees[polarity].append((load, pin))
                else:
                    collect(output, "+" if output in start_nets else "-")
            elif load in targets:
                raise PlanError(f"{load} takes the start of frame at {pin}")
            elif exclusive_to(layout, load, targets, memo):
                if net in layout.high:
                    stuck.add(load)
                select_pins[polarity].append((load, pin))

    roots = [n for n in start_nets + nstart_nets
             if layout.driver.get(n, ("PIN", ""))[0] != "PIN"
             and not re.match(r"sg13g2_(buf|inv)_", layout.master(layout.driver[n][0]))]
    if not roots:
        raise PlanError("start of frame: no net carries it")
    for root in roots:
        root_polarity = "+" if root in start_nets else "-"
        log(f"  decoded at {layout.driver[root][0]} ({layout.master(layout.driver[root][0])}), "
            f"net {root} ({root_polarity})")
        collect(root, root_polarity)
    # A copy whose select sits on a net with wiring above Metal4 keeps its select, and a multiplexer at its
    # D pin holds it instead.
    held_copies = sorted({flop for cell in stuck for flop in copies_fed(layout, cell, targets)})
    held_cells = {cell for flop in held_copies for cell in exclusive_cone(layout, flop, targets, memo)}
    for polarity in "+-":
        select_pins[polarity] = [pin for pin in select_pins[polarity] if pin[0] not in held_cells]
        moved_trees[polarity] = [pin for pin in moved_trees[polarity] if pin[0] not in held_cells]
        log(f"  copy selects on start ({polarity}): {len(select_pins[polarity])} pins, "
            f"{len(moved_trees[polarity])} buffers that serve only the copies")
    for flop in held_copies:
        log(f"  {flop} keeps its select, which sits on a net with wiring above Metal4, and is held at its register data input")
    covered = set()
    for polarity in "+-":
        for instance, _ in select_pins[polarity] + moved_trees[polarity]:
            covered.add(instance)
    moved_nets = set()
    for polarity in "+-":
        for instance, _ in moved_trees[polarity]:
            moved_nets |= below(layout, instance)
    nstart = planner.source("start of frame (-)", start, "-", framer_centre, exclude=moved_nets)

    # framer: the copies' load enable and the flop set by the first start of frame
    log("framer:")
    hold_to_framer = hold_q
    if manhattan(hold_place, framer_centre) > LONG_NET_UM:
        hold_to_framer = planner.gate("buf", "hold_far", {"A": hold_q}, centroid([hold_place, framer_centre]))
    copied_to_framer = copied_q
    if manhattan(copied_place, framer_centre) > LONG_NET_UM:
        copied_to_framer = planner.gate("buf", "copied_far", {"A": copied_q}, centroid([copied_place, framer_centre]))
    copied_inverted = planner.gate("inv", "copied_n", {"A": copied_to_framer}, framer_centre)
    copied_next = planner.gate("nand", "copied_next", {"A": nstart, "B": copied_inverted}, framer_centre)
    if manhattan(copied_place, framer_centre) > LONG_NET_UM:
        copied_next = planner.gate("buf", "copied_next_far", {"A": copied_next}, centroid([copied_place, framer_centre]))
    planner.connect(copied_flop, "D", copied_next)
    # Each group of copy selects takes a gate of its own beside it, with the start of frame on one input
    # and the early held term on the other, so that the late start of frame passes one gate only.
    held_n = planner.gate("nand", "held_n", {"A": hold_to_framer, "B": copied_to_framer}, framer_centre)
    held = planner.gate("inv", "held", {"A": held_n}, framer_centre)
    for polarity in "+-":
        pins = select_pins[polarity] + moved_trees[polarity]
        groups = proximity_groups(layout, pins, SELECT_GROUP)
        for index, group in enumerate(groups):
            centre = centroid([layout.location(instance) for instance, _ in group])
            if polarity == "+":
                source = planner.source("start of frame (-)", start, "-", centre, exclude=moved_nets)
                out = planner.gate("nor", f"load_{index}", {"A": source, "B": held}, centre)
            else:
                source = planner.source("start of frame (+)", start, "+", centre, exclude=moved_nets)
                out = planner.gate("nand", f"load_n_{index}", {"A": source, "B": held_n}, centre)
            planner.move_loads(group, out, f"load{'' if polarity == '+' else '_n'}_{index}")

    # The register's data input of each such copy takes the copy itself while the settings are held, so the
    # late start of frame keeps its path.
    for index, flop in enumerate(held_copies):
        register, bit = copy_register(flop)
        register_value = planner.register_value(f"u_axi_regs.{register}[{bit}]" if bit is not None
                                                else f"u_axi_regs.{register}")
        kept_value = simulation.value[layout.pins[flop]["Q"]]
        found = None
        for cell in exclusive_cone(layout, flop, targets, memo):
            for pin, net in layout.pins[cell].items():
                if layout.direction(cell, pin) != "input" or net in start_nets + nstart_nets:
                    continue
                value = simulation.value.get(net)
                if value == register_value:
                    found = (cell, pin, net, "+")
                elif value == ~register_value & mask:
                    found = (cell, pin, net, "-")
        if found is None:
            raise PlanError(f"{flop}: no input of its select cells carries the register")
        cell, pin, net, polarity = found
        if net in layout.high:
            raise PlanError(f"{flop}: the register's net {net} has wiring above Metal4")
        kept = planner.source(f"{flop} kept ({polarity})", kept_value, polarity, layout.location(cell))
        out = planner.gate("mux", f"copy_held_{index}", {"A0": net, "A1": kept, "S": held}, layout.location(cell))
        planner.connect(cell, pin, out)
        log(f"  {flop}: {cell}/{pin} takes {out} in place of {net}")

    # single-pixel line: the kept line length decides it while the settings are held
    log("single-pixel line test:")
    kept = [planner.register_value(f"u_framer.line_length_shadow[{b}]") for b in range(10)]
    single = exhaustive_single(layout, planner)
    if single is None:
        raise PlanError("no net decodes LINE_LENGTH == 1")
    single_net, single_polarity = single
    single_loads = layout.loads(single_net)
    log(f"  LINE_LENGTH == 1 is net {single_net} ({single_polarity}), loads {single_loads}")
    shadow_centre = centroid([layout.location(planner.register(f"u_framer.line_length_shadow[{b}]")[0])
                              for b in range(10)])

    def kept_bit(bit, polarity):
        return planner.source(f"line_length_shadow[{bit}] ({polarity})", kept[bit], polarity, shadow_centre)

    pairs = [planner.gate("nor", "kept_zero_1_2", {"A": kept_bit(1, "+"), "B": kept_bit(2, "+")}, shadow_centre),
             planner.gate("nor", "kept_zero_3_4", {"A": kept_bit(3, "+"), "B": kept_bit(4, "+")}, shadow_centre),
             planner.gate("nor", "kept_zero_5_6", {"A": kept_bit(5, "+"), "B": kept_bit(6, "+")}, shadow_centre),
             planner.gate("nor", "kept_zero_7_8", {"A": kept_bit(7, "+"), "B": kept_bit(8, "+")}, shadow_centre),
             planner.gate("nor", "kept_zero_9_one_0", {"A": kept_bit(9, "+"), "B": kept_bit(0, "-")},
                          shadow_centre)]
    low = planner.gate("nand", "kept_low", {"A": pairs[0], "B": pairs[1]}, shadow_centre)
    high = planner.gate("nand", "kept_high", {"A": pairs[2], "B": pairs[3]}, shadow_centre)
    middle_zero = planner.gate("nor", "kept_zero_1_8", {"A": low, "B": high}, shadow_centre)
    kept_not_one = planner.gate("nand", "kept_not_one", {"A": middle_zero, "B": pairs[4]}, shadow_centre)
    kept_single = kept_not_one
    if single_polarity == "+":
        kept_single = planner.gate("inv", "kept_one", {"A": kept_not_one}, shadow_centre)
    single_centre = centroid([layout.location(i) for i, _ in single_loads])
    chosen_single = planner.gate("mux", "single_column", {"A0": kept_single, "A1": single_net, "S": held_n},
                                 single_centre)
    planner.move_loads(single_loads, chosen_single, "single_column_loads")

    # resets: HOLD on the AXI reset that the registers take, the framer's flop on the core reset
    log("resets:")
    axi_reset = simulation.value[layout.pins[gain]["RESET_B"]]
    core_reset = simulation.value[layout.pins[copies[0]]["RESET_B"]]
    planner.connect(hold_flop, "RESET_B", planner.source("AXI reset", axi_reset, "+", hold_place))
    planner.connect(copied_flop, "RESET_B", planner.source("core reset", core_reset, "+", copied_place))

    # scan: each flop joins a chain of its own clock
    log("scan:")
    for flop, root_port in ((hold_flop, "axi_clk"), (copied_flop, "core_clk")):
        join_chain(layout, planner, flop, root_port, log)

    if planner.used.keys() & covered:
        raise PlanError("a spare is both moved and used")
    return planner


def address_cover(layout, planner, address, log):
    """Nets that, ANDed in the polarity given, decode index 6 of address bits 7:2 and nothing else. Nets that
    decode the address already are taken first, so that fewer of the input buffers' nets are routed again."""
    bits = [layout.ports[f"s_axi_{address}[{b}]"][0] for b in range(2, 8)]
    values = {net: sum(1 << k for k in range(64) if (k >> bit) & 1) for bit, net in enumerate(bits)}
    mask = (1 << 64) - 1

    def evaluate(net):
        if net in values:
            return values[net]
        if layout.is_source(net):
            return None
        instance, pin = layout.driver[net]
        expression = liberty_expression(layout.cells[layout.master(instance)]["function"][pin])
        names = {}
        for name in set(re.findall(r"[A-Za-z_]\w*", expression)):
            value = evaluate(layout.pins[instance][name])
            if value is None:
                values[net] = None
                return None
            names[name] = value
        values[net] = eval(expression, {}, names) & mask
        return values[net]

    candidates = []
    for net in layout.driver:
        if layout.driver[net][0] == "PIN" or layout.driver[net][0].startswith("spare_") or net in layout.high:
            continue
        value = evaluate(net)
        if value is None or value in (0, mask):
            continue
        full = layout.fanout(net) + planner.added_loads[net] >= FANOUT_LIMIT
        for polarity, ones in (("+", value), ("-", ~value & mask)):
            if (ones >> 6) & 1:
                buffer = re.match(r"sg13g2_buf_", layout.master(layout.driver[net][0])) is not None
                candidates.append((net, polarity, ones, buffer, full))
    # the smallest set, then the fewest input buffers' nets, then the fewest nets at their fanout limit
    best_of_mask = {}
    for candidate in candidates:
        key = (candidate[1], candidate[2])
        rank = (candidate[3], candidate[4], layout.fanout(candidate[0]))
        if key not in best_of_mask or rank < best_of_mask[key][0]:
            best_of_mask[key] = (rank, candidate)
    distinct = [entry[1] for entry in best_of_mask.values()]
    chosen = None
    for size in range(1, 7):
        found = []
        for group in itertools.combinations(distinct, size):
            if len({c[0] for c in group}) < size:
                continue
            ones = mask
            for candidate in group:
                ones &= candidate[2]
            if ones == 1 << 6:
                found.append((sum(c[3] for c in group), sum(c[4] for c in group), group))
        if found:
            chosen = [(c[0], c[1]) for c in min(found, key=lambda f: (f[0], f[1]))[2]]
            break
    if chosen is None:
        raise PlanError(f"{address}: no nets decode index 6")
    nets = []
    for net, polarity in chosen:
        ones = [k for k in range(64) if (values[net] >> k) & 1 == (1 if polarity == "+" else 0)]
        driver = layout.driver[net][0]
        log(f"  {address} index 6: {net} ({polarity}) from {driver} ({layout.master(driver)}), "
            f"true for {len(ones)} of 64 indices, fanout {layout.fanout(net)}")
        if layout.fanout(net) + planner.added_loads[net] >= FANOUT_LIMIT:
            net = planner.split(net, f"{address}_{net}", planner.net_centre(net))
        nets.append((net, polarity))
    return nets


def and_tree(planner, role, terms, near):
    """NOT of the AND of the terms, where a term (net, +) is the net and (net, -) its complement. Pairs of
    like terms take a NAND or a NOR; a mixed pair takes a multiplexer whose other data input stays tied low."""
    level = 0
    while len(terms) > 1 or terms[0][1] == "+":
        if len(terms) == 1:
            net, _ = terms[0]
            return planner.gate("inv", f"{role}_n", {"A": net}, near)
        terms.sort(key=lambda term: term[1])
        positives = [t for t in terms if t[1] == "+"]
        negatives = [t for t in terms if t[1] == "-"]
        merged = []
        index = 0
        while len(positives) >= 2:
            a, b = positives.pop(), positives.pop()
            out = planner.gate("nand", f"{role}_{level}_{index}", {"A": a[0], "B": b[0]}, near)
            merged.append((out, "-"))
            index += 1
        while len(negatives) >= 2:
            a, b = negatives.pop(), negatives.pop()
            out = planner.gate("nor", f"{role}_{level}_{index}", {"A": a[0], "B": b[0]}, near)
            merged.append((out, "+"))
            index += 1
        if positives and negatives:
            a, b = positives.pop(), negatives.pop()
            out = planner.gate("mux", f"{role}_{level}_{index}", {"A0": a[0], "S": b[0]}, near)
            merged.append((out, "+"))
            index += 1
        merged += positives + negatives
        if len(merged) == len(terms) and len(terms) == 1:
            break
        terms = merged
        level += 1
    net, polarity = terms[0]
    return net


def exhaustive_single(layout, planner):
    """The net that decodes LINE_LENGTH == 1, over every value of the register's ten bits."""
    bits = [planner.register(f"u_axi_regs.line_length[{b}]") for b in range(10)]
    sources = {net: inverted for _, net, inverted in bits}
    support_memo = {}

    def support(net):
        if net in support_memo:
            return support_memo[net]
        if layout.is_source(net):
            support_memo[net] = frozenset([net])
            return support_memo[net]
        instance, pin = layout.driver[net]
        found = set()
        for input_pin, input_net in layout.pins[instance].items():
            if input_net != net and layout.direction(instance, input_pin) == "input":
                found |= support(input_net)
        support_memo[net] = frozenset(found)
        return support_memo[net]

    wanted = frozenset(sources)
    count = 1 << 10
    mask = (1 << count) - 1
    values = {}
    for bit, (_, net, inverted) in enumerate(bits):
        value = sum(1 << k for k in range(count) if (k >> bit) & 1)
        values[net] = value ^ (mask if inverted else 0)

    def evaluate(net):
        if net in values:
            return values[net]
        instance, pin = layout.driver[net]
        expression = liberty_expression(layout.cells[layout.master(instance)]["function"][pin])
        names = {name: evaluate(layout.pins[instance][name]) for name in set(re.findall(r"[A-Za-z_]\w*", expression))}
        values[net] = eval(expression, {}, names) & mask
        return values[net]

    one = 1 << 1
    for net in layout.driver:
        if layout.is_source(net) or support(net) != wanted:
            continue
        value = evaluate(net)
        if value == one:
            return net, "+"
        if value == ~one & mask:
            return net, "-"
    return None


def join_chain(layout, planner, flop, root_port, log):
    """Puts the flop after the nearest chained flop of the same clock root, on the same scan enable net."""
    near = layout.location(flop)
    best = None
    for instance in layout.instances:
        if instance.startswith("spare_") or instance in planner.used:
            continue
        pins = layout.pins.get(instance, {})
        if "SCD" not in pins or "Q" not in pins or not re.match(r"sg13g2_sdf", layout.master(instance)):
            continue
        path, root, _ = clock_path(layout, instance)
        if root != root_port:
            continue
        q = pins["Q"]
        followers = [(i, p) for i, p in layout.loads(q) if p == "SCD" and re.match(r"sg13g2_sdf", layout.master(i))]
        if len(followers) != 1 or followers[0][0].startswith("spare_"):
            continue
        follower = followers[0][0]
        if clock_path(layout, follower)[1] != root_port:
            continue
        if layout.fanout(q) + planner.added_loads[q] >= FANOUT_LIMIT:
            continue
        enable = pins.get("SCE")
        if enable is None or layout.fanout(enable) + planner.added_loads[enable] >= FANOUT_LIMIT:
            continue
        distance = manhattan(layout.location(instance), near) + manhattan(layout.location(follower), near)
        if best is None or distance < best[0]:
            best = (distance, instance, follower, q, enable)
    if best is None:
        raise PlanError(f"{flop}: no chained flop of {root_port} with room to follow")
    _, before, after, before_q, enable = best
    planner.connect(flop, "SCD", before_q)
    planner.connect(flop, "SCE", enable)
    planner.connect(after, "SCD", layout.pins[flop]["Q"])
    log(f"  {flop} joins the chain between {before} and {after}, scan enable {enable}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True, help="the cells' Liberty, for pin directions and functions")
    parser.add_argument("--def", dest="def_path", required=True, help="the start layout")
    parser.add_argument("--plan", required=True, help="connections for the layout script")
    parser.add_argument("--used", required=True, help="used spares and what each now does")
    parser.add_argument("--avoid", default="", help="clusters whose gates are not used, by name (c07r00 ...)")
    args = parser.parse_args()
    lines = []

    def log(text):
        print(text)
        lines.append(text)

    try:
        layout = Layout(args.liberty, args.def_path)
        planner = plan(layout, log, args.avoid.split())
    except PlanError as error:
        print(f"hold plan: FAIL: {error}")
        return 1
    changed = set()
    with open(args.plan, "w") as out:
        out.write(f"# Connections of the HOLD change, written by scripts/hold_eco_plan.py from {args.def_path}\n")
        for net in planner.new_nets:
            out.write(f"net {net}\n")
        for instance, pin, net, old in planner.connections:
            out.write(f"connect {instance} {pin} {net}\n")
            changed.add(net)
            if old:
                changed.add(old)
    with open(args.used, "w") as out:
        out.write("# Spares used by the HOLD change, written by scripts/hold_eco_plan.py: spare, role, output net\n")
        for spare, role in sorted(planner.used.items()):
            output = next((net for instance, pin, net, _ in planner.connections
                           if instance == spare and pin in ("Q", "X", "Y")), "-")
            out.write(f"{spare} {role} {output}\n")
    kinds = collections.Counter(re.match(r"spare_c\d+r\d+_([a-z]+)", s).group(1) for s in planner.used)
    print(f"hold plan: {len(planner.used)} spares used ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))}), "
          f"{len(planner.new_nets)} new nets, {len(planner.connections)} pins connected, {len(changed)} nets changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
