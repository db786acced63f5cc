#!/usr/bin/env python3
"""Writes the clock gate and hold multiplexer include of the scan capture bench, then judges its run and lists
the masked flops by the unknown macro or latch output behind them."""

import argparse
import re
import sys

from scan_chain_order import (Chains, TraceError, add_cell_options, load, matches, plain_name, reference,
                              spare_counts)

LOAD = re.compile(r"^load: (\d+) flops in (\d+) patterns, (\d+) differ")
CAPTURE = re.compile(r"^capture: (\d+) next states changed, (\d+) unknown and masked, (\d+) flops differ")
PINS = re.compile(r"^capture pins: (\d+) scan enables not low, (\d+) resets not high, (\d+) clock faults")
UNLOAD = re.compile(r"^unload: (\d+) next states compared, (\d+) differ")
FAULTS = re.compile(r"^gates and holds: (\d+) gate faults, (\d+) hold faults$")
MASKED = re.compile(r"^MASKED (\d+) (\S+)$")
SOURCE = re.compile(r"^UNKNOWN SOURCE (\d+) (\S+) (\S+)$")
GATE = re.compile(r"^gate (\S+) open in (\d+) and closed in (\d+) of (\d+) patterns$")
HOLD = re.compile(r"^hold (\S+) loading in (\d+) and holding in (\d+) of (\d+) patterns$")
CLOSING = ("SCAN CAPTURE DONE", "SCAN CAPTURE FAIL")
TIED_LOW = "1'b0"


def compact(names):
    """Names that differ only in one index, as one name with index ranges: a[3], a[2] and a[0] give a[3:2,0]."""
    groups = {}
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]([^\[]*)$", name)
        if match:
            groups.setdefault((match.group(1), match.group(3)), []).append(int(match.group(2)))
        else:
            groups.setdefault((name, None), [])
    shown = []
    for (stem, suffix), indices in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1] or "")):
        if suffix is None:
            shown.append(stem)
            continue
        runs = []
        for index in sorted(set(indices), reverse=True):
            if runs and runs[-1][1] == index + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        ranges = ",".join(f"{high}:{low}" if high != low else str(high) for high, low in runs)
        shown.append(f"{stem}[{ranges}]{suffix}")
    return shown


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_log(path):
    found = {"errors": [], "masked": {}, "sources": {}, "gates": {}, "holds": {}, "closing": None, "last": None}
    with open(path, errors="replace") as handle:
        for text in handle:
            text = text.rstrip("\n")
            if text.strip():
                found["last"] = text.strip()
            for name, pattern in (("load", LOAD), ("capture", CAPTURE), ("pins", PINS), ("unload", UNLOAD),
                                  ("faults", FAULTS)):
                match = pattern.match(text)
                if match:
                    found[name] = [int(value) for value in match.groups()]
            match = MASKED.match(text)
            if match:
                found["masked"].setdefault(match.group(2), set()).add(int(match.group(1)))
            match = SOURCE.match(text)
            if match:
                found["sources"].setdefault(int(match.group(1)), set()).add((match.group(2), match.group(3)))
            for name, pattern in (("gates", GATE), ("holds", HOLD)):
                match = pattern.match(text)
                if match:
                    found[name][match.group(1)] = [int(value) for value in match.groups()[1:]]
            if text.startswith("ERROR"):
                found["errors"].append(text)
            if text in CLOSING:
                found["closing"] = text
    return found


class Cones:
    """Macro and latch outputs in the combinational fan-in of a flop's D input."""

    def __init__(self, netlist, args):
        self.netlist = netlist
        self.args = args

    def stops(self, cell):
        args = self.args
        return (matches(cell, args.scan_cells) or matches(cell, args.plain_flops)
                or matches(cell, args.lockup_latches) or cell.startswith(args.macro_prefix))

    def leaves(self, instance, pin="D"):
        netlist = self.netlist
        found = set()
        stack = [netlist.net_of(instance, pin)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            if driver[0] == "assign":
                stack.append(driver[1])
                continue
            _, name, pin = driver
            cell, pins = netlist.instances[name]
            if self.stops(cell):
                found.add((name, pin))
                continue
            for input_pin, bits in pins.items():
                direction, _ = netlist.pin_bits(cell, input_pin, bits)
                if direction == "input":
                    stack.extend(bits)
        return found


def is_flop(cell, args):
    return matches(cell, args.scan_cells) or matches(cell, args.plain_flops)


def clock_gates(netlist, args):
    return sorted((name for name, (cell, _) in netlist.instances.items() if matches(cell, args.clock_gates)),
                  key=lambda name: natural(plain_name(name)))


def find_flop(netlist, name, args):
    """Flops named after an RTL register bit (u_axi_regs.bypass), with any suffix after '$' from synthesis."""
    pattern = re.compile(re.escape(name) + r"(\$\S*)?")
    return sorted(instance for instance, (cell, _) in netlist.instances.items()
                  if is_flop(cell, args) and pattern.fullmatch(plain_name(instance)))


def find_holds(netlist, args):
    """Flop of each named hold multiplexer, or the reason why there is none."""
    holds = []
    for name in args.hold:
        flops = find_flop(netlist, name, args)
        if len(flops) == 1:
            holds.append((name, flops[0], None))
        elif flops:
            holds.append((name, None, f"{len(flops)} flops match, such as {plain_name(flops[0])}"))
        else:
            holds.append((name, None, "no flop of that name in the netlist"))
    return holds


def net_reference(netlist, net):
    """Hierarchical name of a net of the dut, for force and release."""
    match = re.fullmatch(r"(.*)\[(\d+)\]", net)
    if match and match.group(1) in netlist.buses:
        base = match.group(1)
        base = base if re.fullmatch(r"[A-Za-z_][\w$]*", base) else f"\\{base} "
        return f"dut.{base}[{match.group(2)}]"
    return f"dut.\\{net} "


def string_array(out, name, size, values):
    out(f"  string {name} [{size}] = '{{\n")
    out(",\n".join(f"    \"{value}\"" for value in values))
    out("\n  };\n\n")


def write_include(path, netlist, args):
    """Pins of every clock gate and hold multiplexer flop, and the flops that feed the gate enables."""
    problems = []
    gates = clock_gates(netlist, args)
    if not gates:
        problems.append(f"no clock gate cells ({args.clock_gates}) in the netlist")
    cones = Cones(netlist, args)
    quiet = set()
    for gate in gates:
        leaves = cones.leaves(gate, "GATE")
        quiet |= {instance for instance, _ in leaves if is_flop(netlist.instances[instance][0], args)}
    write_ready = find_flop(netlist, args.write_ready, args)
    if len(write_ready) != 1:
        problems.append(f"{len(write_ready)} flops are named {args.write_ready}")
    holds = find_holds(netlist, args)
    present = [(name, flop) for name, flop, _ in holds if flop is not None]

    with open(path, "w") as handle:
        out = handle.write
        out(f"// Generated by scripts/scan_capture_check.py from {args.netlist}\n\n")
        out(f"  localparam int CLOCK_GATES = {max(len(gates), 1)};\n")
        out(f"  localparam int QUIET_FLOPS = {max(len(quiet), 1)};\n")
        out(f"  localparam int HOLDS = {len(present)};\n")
        out(f"  localparam int HOLD_SLOTS = {max(len(present), 1)};\n\n")

        out("  wire [CLOCK_GATES-1:0] gate_enable;\n")
        out("  wire [CLOCK_GATES-1:0] gate_test_enable;\n")
        out("  wire [CLOCK_GATES-1:0] gate_clock;\n")
        for index, gate in enumerate(gates):
            pins = netlist.instances[gate][1]
            out(f"  assign gate_enable[{index}] = {reference(gate, 'GATE')};\n")
            test_enable = reference(gate, "SCE") if "SCE" in pins else TIED_LOW
            out(f"  assign gate_test_enable[{index}] = {test_enable};\n")
            out(f"  assign gate_clock[{index}] = {reference(gate, 'GCLK')};\n")
        if not gates:
            for name in ("gate_enable", "gate_test_enable", "gate_clock"):
                out(f"  assign {name} = {TIED_LOW};\n")
        out("\n")
        string_array(out, "clock_gate_name", "CLOCK_GATES", [plain_name(gate) for gate in gates] or ["none"])
        string_array(out, "quiet_flop_name", "QUIET_FLOPS",
                     sorted((plain_name(flop) for flop in quiet), key=natural) or ["none"])
        shown = plain_name(write_ready[0]) if len(write_ready) == 1 else "none"
        out(f"  string write_ready_name = \"{shown}\";\n\n")

        out("  wire [HOLD_SLOTS-1:0] hold_d;\n")
        out("  wire [HOLD_SLOTS-1:0] hold_q;\n")
        for index, (_, flop) in enumerate(present):
            out(f"  assign hold_d[{index}] = {reference(flop, 'D')};\n")
            out(f"  assign hold_q[{index}] = {reference(flop, 'Q')};\n")
        if not present:
            out(f"  assign hold_d = {TIED_LOW};\n  assign hold_q = {TIED_LOW};\n")
        out("\n")
        string_array(out, "hold_name", "HOLD_SLOTS", [name for name, _ in present] or ["none"])

        # Force takes a constant here, so each flop and value has its own branch. The force goes on the net
        # that Q drives, because with a force on the cell's own pin a run of 48 patterns took 12 minutes
        # instead of half a minute.
        nets = [net_reference(netlist, netlist.net_of(flop, "Q")) for _, flop in present]
        out("  task automatic force_hold_q(int hold, bit value);\n")
        out("    case (hold)\n")
        for index, net in enumerate(nets):
            out(f"      {index}: if (value) force {net} = 1'b1; else force {net} = 1'b0;\n")
        out("      default: ;\n    endcase\n  endtask\n\n")
        out("  task automatic release_hold_q(int hold);\n")
        out("    case (hold)\n")
        for index, net in enumerate(nets):
            out(f"      {index}: release {net};\n")
        out("      default: ;\n    endcase\n  endtask\n")

    print(f"{len(gates)} clock gates, {len(quiet)} flops in their enable cones, write ready {args.write_ready}")
    for name, flop, reason in holds:
        print(f"hold multiplexer {name}: {plain_name(flop) if flop else reason}")
    if not holds:
        print("hold multiplexers: none named")
    return problems


def judge_enables(netlist, found, patterns, args):
    """Lines of the per-gate and per-hold counts, and the problems among them."""
    lines = []
    problems = []
    rows = []
    gates = [plain_name(gate) for gate in clock_gates(netlist, args)]
    if not gates:
        problems.append(f"no clock gate cells ({args.clock_gates}) in the netlist")
    for gate in gates:
        counts = found["gates"].get(gate)
        rows.append(("clock gate", gate, counts))
    for gate in sorted(set(found["gates"]) - set(gates)):
        problems.append(f"the log counts clock gate {gate}, which is not in the netlist")
    for name, flop, reason in find_holds(netlist, args):
        if flop is None:
            problems.append(f"required hold multiplexer {name}: {reason}")
            continue
        rows.append(("hold", name, found["holds"].get(name)))

    width = max([len(name) for _, name, _ in rows] + [6])
    lines.append(f"{'kind':<11} {'enable':<{width}} {'on':>4} {'off':>4} {'of':>4}")
    for kind, name, counts in rows:
        if counts is None:
            lines.append(f"{kind:<11} {name:<{width}} {'-':>4} {'-':>4} {'-':>4}")
            problems.append(f"the log gives no count for {kind} {name}")
            continue
        on, off, total = counts
        lines.append(f"{kind:<11} {name:<{width}} {on:>4} {off:>4} {total:>4}")
        if total != patterns:
            problems.append(f"{kind} {name} was counted in {total} of {patterns} patterns")
        if min(on, off) < args.minimum:
            states = ("open", "closed") if kind == "clock gate" else ("loading", "holding")
            problems.append(f"{kind} {name} was {states[0]} in {on} and {states[1]} in {off} patterns, "
                            f"fewer than {args.minimum}")
    lines.append("on: open gate or loading hold multiplexer, off: closed gate or holding multiplexer")
    if not args.hold:
        lines.append("hold multiplexers: none named, so none checked")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("log", nargs="?", help="log of the capture run")
    parser.add_argument("--include", help="write the bench's include of gates and hold multiplexers, and stop")
    parser.add_argument("--masks", help="text file that takes the list of masked flops")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the run ended and found load and unload errors")
    parser.add_argument("--hold", action="append", default=[],
                        help="flop with a hold multiplexer that must be seen loading and holding, by RTL name")
    parser.add_argument("--write-ready", default="u_axi_regs.write_ready",
                        help="flop that the bench loads with 1 in a pattern that writes a register")
    parser.add_argument("--minimum", type=int, default=8,
                        help="patterns in which each gate must be open and closed, and each hold multiplexer "
                             "loading and holding")
    add_cell_options(parser)
    args = parser.parse_args()
    if (args.include is None) == (args.log is None):
        parser.error("give either a log or --include")

    if args.include:
        try:
            problems = write_include(args.include, load(args), args)
        except (OSError, TraceError) as error:
            problems = [str(error)]
        for text in problems:
            print(f"  {text}")
        print("CHECK FAIL: no include for the capture bench" if problems else
              f"include written to {args.include}")
        return 1 if problems else 0

    try:
        found = read_log(args.log)
        netlist = load(args)
    except (OSError, TraceError) as error:
        print(f"CHECK FAIL: {error}")
        return 2

    # Unused spare flops are left out of the count as the chain trace sorts them. The trace's own problems
    # stopped the run already, when the chain order was written.
    chains = Chains(netlist, args)
    chains.trace_all()
    scan_flops = sum(1 for name, (cell, _) in netlist.instances.items()
                     if matches(cell, args.scan_cells) and name not in chains.spares)

    problems = []
    if found["closing"] is None or found["last"] not in CLOSING:
        problems.append("the run did not end cleanly: no closing line at the end of its log")
    for name in ("load", "capture", "pins", "unload", "faults"):
        if name not in found:
            problems.append(f"no {name} summary in the log")
    if problems:
        for text in problems:
            print(f"  {text}")
        print("CHECK FAIL")
        return 1

    flops, patterns, load_errors = found["load"]
    changed, masked, capture_errors = found["capture"]
    enables, resets, clocks = found["pins"]
    compared, unload_errors = found["unload"]
    gate_faults, hold_faults = found["faults"]
    print(f"{'step':<8} {'checked':>9} {'differ':>7}")
    print(f"{'load':<8} {flops * patterns:>9} {load_errors:>7}")
    print(f"{'capture':<8} {flops * patterns - masked:>9} {capture_errors:>7}")
    print(f"{'unload':<8} {compared:>9} {unload_errors:>7}")
    print(f"{patterns} patterns, {changed} next states changed, {masked} masked as unknown")
    print(spare_counts(chains))
    enable_lines, enable_problems = judge_enables(netlist, found, patterns, args)
    for text in enable_lines:
        print(text)

    # masked flops by source
    cones = Cones(netlist, args)
    by_source = {}
    by_flop = []
    for flop in sorted(found["masked"], key=natural):
        if flop not in netlist.instances:
            problems.append(f"masked flop {flop} is not in the netlist")
            continue
        leaves = cones.leaves(flop)
        sources = set()
        for pattern in found["masked"][flop]:
            sources |= {leaf for leaf in leaves if leaf in found["sources"].get(pattern, set())}
        if not sources:
            sources = {("no unknown macro or latch output in its cone", "")}
        for instance, pin in sources:
            key = (plain_name(instance), re.sub(r"\[\d+\]$", "", pin))
            by_source.setdefault(key, ([], []))
            by_source[key][0].append(pin)
            by_source[key][1].append(flop)
        named = ", ".join(sorted(f"{plain_name(instance)} {pin}".strip() for instance, pin in sources))
        by_flop.append(f"{flop}: masked in {len(found['masked'][flop])} of {patterns} patterns, from {named}")

    summary = [f"masked: {len(found['masked'])} flops, {masked} next states in {patterns} patterns"]
    for (instance, _), (pins, masked_flops) in sorted(by_source.items(), key=lambda item: natural(item[0][0])):
        summary.append(f"  {instance} {', '.join(compact(pins))}: {len(set(masked_flops))} flops, "
                       f"{', '.join(compact(masked_flops))}")
    for text in summary:
        print(text)
    if args.masks:
        with open(args.masks, "w") as handle:
            handle.write("\n".join(summary + ["", "By flop:"] + [f"  {line}" for line in by_flop]) + "\n")
        print(f"masked flops one by one in {args.masks}")

    if flops != scan_flops:
        problems.append(f"the bench checked {flops} flops, the netlist holds {scan_flops} scan flops")
    if found["closing"] != "SCAN CAPTURE DONE":
        problems.append("the bench closed with SCAN CAPTURE FAIL")
    for name, count in (("load", load_errors), ("capture", capture_errors), ("unload", unload_errors),
                        ("scan enable", enables), ("reset", resets), ("clock", clocks),
                        ("clock gate", gate_faults), ("hold multiplexer", hold_faults)):
        if count:
            problems.append(f"{count} {name} errors")
    if changed == 0 or compared == 0:
        problems.append("no next state was compared")
    if found["errors"]:
        problems.append(f"{len(found['errors'])} ERROR lines in the log")
    for text in found["errors"][:10]:
        print(f"  {text}")
    for text in problems:
        print(f"  {text}")

    if args.expect_fail:
        print("the gate and hold counts are not judged in this run")
        seen = found["closing"] == "SCAN CAPTURE FAIL" and load_errors > 0 and unload_errors > 0
        print("CHECK PASS: the wrong chain order fails the capture check" if seen else
              "CHECK FAIL: the wrong chain order was not caught by both the load and the unload check")
        return 0 if seen else 1
    for text in enable_problems:
        print(f"  {text}")
    problems += enable_problems
    print("CHECK FAIL" if problems else "CHECK PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
