#!/usr/bin/env python3
"""Functional ECO patch: what a new synthesis adds to a routed netlist, at cut points.

Both netlists are simulated on the same random values of their common sources (ports, register outputs,
macro outputs), and every net gets a signature. A register whose next state differs between them is a
changed register; a register that only the new netlist has is a new one. For each, the new netlist's
fan-in cone is taken back to the first nets whose function the routed netlist already has, and only the
gates in between are copied. The registers named as cut registers keep their released cone: each takes a
2:1 multiplexer between its present D net and a data net, selected by a select gate. The routed cells that
no longer drive anything are swept.

The result is a patch table for the layout's ECO script, one command a line:

  add INST MASTER                new cell
  connect INST PIN NET           pin onto a net (a new net or one of the routed netlist's)
  near INST PIN NET NET..        pin onto whichever of these equal nets the layout finds nearest
  split INST PIN NET NET..       these equal nets are full: a buffer on the nearest takes over its load
                                 nearest to the pin, and drives both
  tie INST PIN VALUE             pin onto a tie net of that value near the cell
  clock INST FLOP..              clock pin onto a leaf net of the tree that clocks these routed flops
  scan INST FLOP..               new scan flop, stitched in beside one of these routed flops
  rewire INST PIN NET            routed cell's pin onto another net
  remove INST                    routed cell that no longer drives anything
  check NET SIGNATURE            (comment only) a cut point's agreement

Usage: eco_patch.py --old ROUTED.v --new SYNTH.v --liberty LIB --cut-registers PATTERN
                    --cut-data PATTERN --cut-select FLOP,FLOP --scan-map PLAIN=SCAN.. --out PATCH
"""

import argparse
import fnmatch
import random
import re
import sys

sys.setrecursionlimit(100000)

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1
# held as the equivalence check holds them: scan_en low; scan_mode stays free, since it selects the resets
HELD_LOW = ("scan_en",)
MACRO_OUTPUTS = ("A_DOUT", "B_DOUT")


class PatchError(Exception):
    pass


# Liberty
def group_body(text, start):
    """The text of a group whose opening brace ends just before start."""
    depth = 1
    position = start
    braces = re.compile(r"[{}]")
    while depth:
        brace = braces.search(text, position)
        if brace is None:
            raise PatchError("unbalanced braces in the Liberty")
        depth += 1 if brace.group(0) == "{" else -1
        position = brace.end()
    return text[start:position - 1]


def read_liberty(path):
    """Pins, directions and output functions of each cell; sequential and gating cells are marked."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        body = group_body(text, match.end())
        cell = {"inputs": [], "outputs": {}, "kind": "logic"}
        if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
            cell["kind"] = "state"
        if "is_macro_cell" in body or "memory" in body:
            cell["kind"] = "state"
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = group_body(body, pin.end())
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if not direction:
                continue
            if direction.group(1) == "input" and pin.group(1) not in cell["inputs"]:
                cell["inputs"].append(pin.group(1))
            elif direction.group(1) == "output":
                cell["outputs"][pin.group(1)] = function.group(1) if function else None
        cells[name] = cell
    return cells


def compile_function(function):
    """A Liberty function as a Python expression over the pin values (~ binds tightest, as ! does)."""
    if function.strip() in ("0", "1"):
        return compile("MASK" if function.strip() == "1" else "0", function, "eval")
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", expression)
    return compile(f"({expression}) & MASK", function, "eval")


# Netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bB][01]|\S")


def net_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, library):
    """Ports, and each instance's master and pin connections, from a flat structural netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    inputs, outputs = set(), set()
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if declaration:
            if declaration.group(1) in ("input", "output"):
                names = [net_name(n) for n in declaration.group(5).split(",")]
                for name in names:
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    (inputs if declaration.group(1) == "input" else outputs).update(bits)
            continue
        if statement.startswith("assign"):
            raise PatchError(f"{path}: assign statements are not read: {statement[:80]}")
        head = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not head:
            raise PatchError(f"{path}: unparsed statement: {statement[:80]}")
        master, name, pins = head.group(1), net_name(head.group(2)), head.group(3)
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins):
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = [net_name(b) for b in value[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin.group(1)}[{index}]"] = bit
            elif value:
                connections[pin.group(1)] = net_name(pin.group(2))
        instances[name] = (master, connections)
    return inputs, outputs, instances


class Netlist:
    def __init__(self, path, library):
        self.inputs, self.outputs, self.instances = read_netlist(path, library)
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.instances.items():
            cell = library.get(master)
            for pin, net in connections.items():
                if (cell and pin in cell["outputs"]) or (not cell and pin.split("[")[0] in MACRO_OUTPUTS):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}

    def cell(self, instance):
        return self.library.get(self.instances[instance][0])


def register_name(instance):
    """A register's name without the mapping suffix, which differs between syntheses."""
    return instance.split("$", 1)[0]


class Sources:
    """Random values of the common sources, the same for both netlists."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.values = {}

    def value(self, key):
        if key not in self.values:
            if any(key == ("port", held) for held in HELD_LOW):
                self.values[key] = 0
            else:
                word = 0
                chunk = 256
                for start in range(0, PATTERNS, chunk):
                    bias = self.random.choice((0.5,) * 6 + (0.1, 0.9))
                    bits = 0
                    for bit in range(chunk):
                        if self.random.random() < bias:
                            bits |= 1 << bit
                    word |= bits << start
                self.values[key] = word
        return self.values[key]


def simulate(netlist, sources):
    """Signature of every net: the value on each random pattern."""
    values = netlist.values

    def net_value(net):
        if net in values:
            return values[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        if net in netlist.inputs:
            values[net] = sources.value(("port", net))
            return values[net]
        if net not in netlist.driver:
            values[net] = sources.value(("undriven", net))
            return values[net]
        instance, pin = netlist.driver[net]
        master, connections = netlist.instances[instance]
        cell = netlist.library.get(master)
        if cell is None or cell["kind"] == "state" or cell["outputs"].get(pin) is None:
            if cell is not None and cell["kind"] == "state" and master.startswith("sg13g2_") and "df" in master:
                value = sources.value(("register", register_name(instance)))
                values[net] = MASK ^ value if pin.endswith("_N") else value
            else:
                values[net] = sources.value(("state", instance, pin))
            return values[net]
        code = compile_cache.setdefault((master, pin), compile_function(cell["outputs"][pin]))
        pins = {name: net_value(connections[name]) if name in connections else 0 for name in cell["inputs"]}
        values[net] = eval(code, {"MASK": MASK}, {"v": pins})
        return values[net]

    compile_cache = {}
    for net in list(netlist.driver) + list(netlist.loads):
        net_value(net)
    return net_value


def is_flop(netlist, instance):
    master = netlist.instances[instance][0]
    return master.startswith("sg13g2_") and re.match(r"sg13g2_s?dfr", master) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cut-registers", required=True, help="registers that keep their cone, glob")
    parser.add_argument("--cut-data", required=True, help="register whose bits feed the multiplexers, glob")
    parser.add_argument("--cut-select", required=True, help="the two registers whose AND selects the data")
    parser.add_argument("--mux", default="sg13g2_mux2_1")
    parser.add_argument("--and-gate", default="sg13g2_and2_1")
    parser.add_argument("--inverter", default="sg13g2_inv_1")
    parser.add_argument("--scan-map", nargs="+", default=["sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1",
                                                          "sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2"])
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--max-fanout", type=int, default=8, help="the kit's fanout limit")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    scan_map = dict(item.split("=") for item in arguments.scan_map)

    library = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    sources = Sources(arguments.seed)
    old_value = simulate(old, sources)
    new_value = simulate(new, sources)

    old_registers = {register_name(i): i for i in old.instances if is_flop(old, i)}
    new_registers = {register_name(i): i for i in new.instances if is_flop(new, i)}
    missing = sorted(set(old_registers) - set(new_registers))
    if missing:
        raise PatchError(f"registers of the routed netlist that the new one lacks: {missing[:10]}")

    # changed and new registers
    cut, changed, added = [], [], []
    for name, instance in sorted(new_registers.items()):
        new_d = new.instances[instance][1].get("D")
        if name not in old_registers:
            added.append(name)
            continue
        old_d = old.instances[old_registers[name]][1].get("D")
        if new_value(new_d) != old_value(old_d):
            if fnmatch.fnmatchcase(name, arguments.cut_registers):
                cut.append(name)
            else:
                changed.append(name)
    print(f"registers: {len(new_registers)} in the new netlist, {len(added)} new, {len(changed)} changed, "
          f"{len(cut)} kept at a cut point")
    for name in added:
        print(f"  new      {name}")
    for name in changed:
        print(f"  changed  {name}")
    for name in cut:
        print(f"  cut      {name}")

    # nets of the routed netlist by signature; clock nets and nets that only the chains read are left out
    by_signature = {}
    for net in old.driver:
        instance, pin = old.driver[net]
        master = old.instances[instance][0]
        if "slgcp" in master or master.startswith("sg13g2_fill") or master.startswith("sg13g2_antenna"):
            continue
        value = old_value(net)
        if value in (0, MASK) and "tie" not in master:
            continue
        by_signature.setdefault(value, []).append(net)
    for net in old.inputs:
        by_signature.setdefault(old_value(net), []).append(net)

    lines = []
    inverters = []
    copied = {}
    new_nets = {}

    uses = {}

    def room(net):
        loads = len(old.loads.get(net, []))
        return max(0, arguments.max_fanout - loads)

    def old_candidates_of(value):
        """Nets of the routed netlist with this function and room for a load, buffered copies first.
        A set whose room the patch has already taken up counts as none."""
        candidates = by_signature.get(value, [])
        driven = [c for c in candidates if c not in old.inputs]
        ports = [c for c in candidates if c in old.inputs]
        for group in (driven, ports):
            key = tuple(sorted(group))
            if group and sum(room(c) for c in group) > uses.get(key, 0):
                uses[key] = uses.get(key, 0) + 1
                return group
        return []

    def attach(value, split):
        """A net of the routed netlist with this function: an equal net with room for a load, else an
        inverter from a complemented one, else (with split) a buffer that takes over one load of the
        nearest equal net, which the layout chooses."""
        candidates = old_candidates_of(value)
        if candidates:
            return ("old", candidates)
        complement = [c for c in by_signature.get(MASK ^ value, []) if room(c) > 0]
        if complement:
            inverter = f"{arguments.prefix}inv_{len(inverters)}"
            inverters.append(inverter)
            lines.append(f"add {inverter} {arguments.inverter}")
            lines.append(f"near {inverter} A " + " ".join(complement))
            lines.append(f"connect {inverter} Y {inverter}_out")
            return ("new", f"{inverter}_out")
        if split and by_signature.get(value):
            return ("split", by_signature[value])
        return None

    def map_net(net):
        """The patch's name for a new netlist net: an existing net, or a copied one."""
        if net in new_nets:
            return new_nets[net]
        if net in new.driver:
            instance, pin = new.driver[net]
            if is_flop(new, instance) and register_name(instance) in added:
                new_nets[net] = ("new", net)
                return new_nets[net]
            master = new.instances[instance][0]
            if "tie" in master:
                new_nets[net] = ("tie", 1 if "hi" in master else 0)
                return new_nets[net]
        if new_value(net) not in (0, MASK):
            mapped = attach(new_value(net), split=False)
            if mapped:
                if mapped[0] == "new":
                    new_nets[net] = mapped
                return mapped
        if net not in new.driver or is_flop(new, new.driver[net][0]):
            mapped = attach(new_value(net), split=True)
            if mapped is None:
                raise PatchError(f"new net {net} has no equal in the routed netlist")
            return mapped
        instance, pin = new.driver[net]
        new_nets[net] = ("new", f"{arguments.prefix}net{net}")
        copy_cell(instance)
        return new_nets[net]

    def copy_cell(instance):
        if instance in copied:
            return
        master, connections = new.instances[instance]
        if is_flop(new, instance):
            raise PatchError(f"cone reaches register {instance}, whose output the routed netlist lacks")
        name = f"{arguments.prefix}{instance}"
        copied[instance] = name
        lines.append(f"add {name} {master}")
        for pin, net in sorted(connections.items()):
            if pin in library[master]["outputs"]:
                lines.append(f"connect {name} {pin} {arguments.prefix}net{net}")
            else:
                emit_connect(name, pin, map_net(net))

    def emit_connect(instance, pin, mapped):
        kind, value = mapped
        if kind == "new":
            lines.append(f"connect {instance} {pin} {value}")
        elif kind == "tie":
            lines.append(f"tie {instance} {pin} {value}")
        elif kind == "split":
            lines.append(f"split {instance} {pin} " + " ".join(value))
        else:
            lines.append(f"near {instance} {pin} " + " ".join(value))

    # new registers, as scan flops on the clock of their neighbours in the new netlist
    clock_groups = {}
    for instance in new_registers.values():
        clock = new.instances[instance][1].get("CLK")
        clock_groups.setdefault(clock, []).append(instance)
    for name in added:
        instance = new_registers[name]
        master, connections = new.instances[instance]
        if master not in scan_map:
            raise PatchError(f"no scan twin for {master}")
        lines.append(f"add {instance} {scan_map[master]}")
        lines.append(f"connect {instance} Q {connections['Q']}")
        references = [old_registers[register_name(i)] for i in clock_groups[connections["CLK"]]
                      if register_name(i) in old_registers]
        if not references:
            raise PatchError(f"{instance}: no routed flop shares its clock")
        lines.append(f"clock {instance} " + " ".join(references))
        lines.append(f"scan {instance} " + " ".join(references))
        for pin in ("D", "RESET_B"):
            emit_connect(instance, pin, map_net(connections[pin]))

    # changed registers take the new cone
    rewired_old_nets = []
    for name in changed:
        instance = new_registers[name]
        d = new.instances[instance][1]["D"]
        mapped = map_net(d)
        if mapped[0] != "new":
            raise PatchError(f"{name}: the new next state already exists in the routed netlist")
        old_instance = old_registers[name]
        rewired_old_nets.append((old.instances[old_instance][1]["D"], name))
        lines.append(f"rewire {old_instance} D {mapped[1]}")

    # cut registers: a multiplexer between the released D net and the data register's bit
    select_names = arguments.cut_select.split(",")
    select_nets = []
    for name in select_names:
        if name in new_registers and name in added:
            select_nets.append(("new", new.instances[new_registers[name]][1]["Q"]))
        elif name in old_registers:
            q = old.instances[old_registers[name]][1]["Q"]
            select_nets.append(attach(old_value(q), split=True))
        else:
            raise PatchError(f"cut select {name} is in neither netlist")
    data = {register_name(i).rsplit("[", 1)[-1]: i for n, i in old_registers.items()
            if fnmatch.fnmatchcase(n, arguments.cut_data)}
    select_value = MASK
    for kind, value in select_nets:
        select_value &= new_value(value) if kind == "new" else old_value(value[0])
    if cut:
        gate = f"{arguments.prefix}bypass_select"
        lines.append(f"add {gate} {arguments.and_gate}")
        for pin, mapped in zip(("A", "B"), select_nets):
            emit_connect(gate, pin, mapped)
        lines.append(f"connect {gate} X {gate}_out")
    for name in cut:
        bit = name.rsplit("[", 1)[-1]
        if bit not in data:
            raise PatchError(f"cut register {name} has no data bit [{bit}")
        old_instance = old_registers[name]
        old_d = old.instances[old_instance][1]["D"]
        data_net = old.instances[data[bit]][1]["Q"]
        muxed = (select_value & old_value(data_net)) | ((MASK ^ select_value) & old_value(old_d))
        wanted = new_value(new.instances[new_registers[name]][1]["D"])
        if muxed != wanted:
            raise PatchError(f"{name}: the multiplexer at the cut point does not give the new next state")
        mux = f"{arguments.prefix}bypass_mux_{bit.rstrip(']')}"
        lines.append(f"add {mux} {arguments.mux}")
        lines.append(f"near {mux} A0 {old_d}")
        emit_connect(mux, "A1", attach(old_value(data_net), split=True))
        lines.append(f"connect {mux} S {gate}_out")
        lines.append(f"connect {mux} X {mux}_out")
        lines.append(f"rewire {old_instance} D {mux}_out")
        lines.append(f"# check {name}: multiplexer agrees with the new next state on {PATTERNS} patterns")

    # sweep: routed cells whose outputs no longer reach anything
    remaining = {net: list(loads) for net, loads in old.loads.items()}
    for line in lines:
        if line.startswith("rewire"):
            _, instance, pin, _ = line.split()
            net = old.instances[instance][1][pin]
            remaining[net] = [load for load in remaining[net] if load != (instance, pin)]
        elif line.startswith("near"):
            pass
    used_old = set()
    for line in lines:
        if line.startswith("near") or line.startswith("split"):
            used_old.update(line.split()[3:])
    removed = []
    cone_of = {}
    pending = [(net, register) for net, register in rewired_old_nets]
    while pending:
        net, register = pending.pop()
        if remaining.get(net) or net in old.outputs or net in used_old or net not in old.driver:
            continue
        instance, pin = old.driver[net]
        master, connections = old.instances[instance]
        cell = library.get(master)
        if cell is None or cell["kind"] != "logic" or instance in removed:
            continue
        if any(remaining.get(n) or n in old.outputs or n in used_old
               for p, n in connections.items() if p in cell["outputs"]):
            continue
        removed.append(instance)
        cone_of[instance] = register
        for p, n in connections.items():
            if p in cell["inputs"]:
                remaining[n] = [load for load in remaining.get(n, []) if load != (instance, p)]
                pending.append((n, register))
    for instance in removed:
        lines.append(f"remove {instance}")

    with open(arguments.out, "w") as handle:
        handle.write(f"# Functional ECO patch, written by scripts/eco_patch.py from {arguments.old} and "
                     f"{arguments.new}\n")
        handle.write("\n".join(lines) + "\n")
    kinds = {}
    for line in lines:
        if line.startswith("add "):
            master = line.split()[2]
            kinds[master] = kinds.get(master, 0) + 1
    print(f"cells added: {sum(kinds.values())} ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))}); "
          f"cells removed: {len(removed)}")
    for instance in removed:
        print(f"  removed  {instance} ({old.instances[instance][0]}, old next state of {cone_of[instance]})")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco patch: {error}", file=sys.stderr)
        sys.exit(1)
