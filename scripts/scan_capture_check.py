#!/usr/bin/env python3
"""Judges a scan capture run and lists its masked flops by the unknown macro or latch output behind them."""

import argparse
import re
import sys

from scan_chain_order import TraceError, add_cell_options, load, matches, plain_name

LOAD = re.compile(r"^load: (\d+) flops in (\d+) patterns, (\d+) differ")
CAPTURE = re.compile(r"^capture: (\d+) next states changed, (\d+) unknown and masked, (\d+) flops differ")
PINS = re.compile(r"^capture pins: (\d+) scan enables not low, (\d+) resets not high, (\d+) clock faults")
UNLOAD = re.compile(r"^unload: (\d+) next states compared, (\d+) differ")
MASKED = re.compile(r"^MASKED (\d+) (\S+)$")
SOURCE = re.compile(r"^UNKNOWN SOURCE (\d+) (\S+) (\S+)$")
GATE = re.compile(r"^gate (\S+) open in (\d+) of (\d+) patterns$")
CLOSING = ("SCAN CAPTURE DONE", "SCAN CAPTURE FAIL")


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
    found = {"errors": [], "masked": {}, "sources": {}, "gates": [], "closing": None, "last": None}
    with open(path, errors="replace") as handle:
        for text in handle:
            text = text.rstrip("\n")
            if text.strip():
                found["last"] = text.strip()
            for name, pattern in (("load", LOAD), ("capture", CAPTURE), ("pins", PINS), ("unload", UNLOAD)):
                match = pattern.match(text)
                if match:
                    found[name] = [int(value) for value in match.groups()]
            match = MASKED.match(text)
            if match:
                found["masked"].setdefault(match.group(2), set()).add(int(match.group(1)))
            match = SOURCE.match(text)
            if match:
                found["sources"].setdefault(int(match.group(1)), set()).add((match.group(2), match.group(3)))
            match = GATE.match(text)
            if match:
                found["gates"].append((match.group(1), int(match.group(2)), int(match.group(3))))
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

    def leaves(self, instance):
        netlist = self.netlist
        found = set()
        stack = [netlist.net_of(instance, "D")]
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("log", help="log of the capture run")
    parser.add_argument("--masks", help="text file that takes the list of masked flops")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the run ended and found load and unload errors")
    add_cell_options(parser)
    args = parser.parse_args()

    try:
        found = read_log(args.log)
        netlist = load(args)
    except (OSError, TraceError) as error:
        print(f"CHECK FAIL: {error}")
        return 2
    scan_flops = sum(1 for cell, _ in netlist.instances.values() if matches(cell, args.scan_cells))

    problems = []
    if found["closing"] is None or found["last"] not in CLOSING:
        problems.append("the run did not end cleanly: no closing line at the end of its log")
    for name in ("load", "capture", "pins", "unload"):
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
    print(f"{'step':<8} {'checked':>9} {'differ':>7}")
    print(f"{'load':<8} {flops * patterns:>9} {load_errors:>7}")
    print(f"{'capture':<8} {flops * patterns - masked:>9} {capture_errors:>7}")
    print(f"{'unload':<8} {compared:>9} {unload_errors:>7}")
    print(f"{patterns} patterns, {changed} next states changed, {masked} masked as unknown")
    for gate, opened, total in found["gates"]:
        print(f"clock gate {gate}: open in {opened} of {total} patterns")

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
                        ("scan enable", enables), ("reset", resets), ("clock", clocks)):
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
        seen = found["closing"] == "SCAN CAPTURE FAIL" and load_errors > 0 and unload_errors > 0
        print("CHECK PASS: the wrong chain order fails the capture check" if seen else
              "CHECK FAIL: the wrong chain order was not caught by both the load and the unload check")
        return 0 if seen else 1
    print("CHECK FAIL" if problems else "CHECK PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
