#!/usr/bin/env python3
"""Checks the chain lengths of a scan shift run against the netlist's scan flops and the flow's report."""

import argparse
import re
import sys

from scan_chain_order import Chains, TraceError, add_cell_options, load, matches, spare_counts

MEASURED = re.compile(r"^CHAIN (\d+) LENGTH (\d+)$")
BROKEN = re.compile(r"^CHAIN (\d+) (BROKEN|INVERTED)")
REPORTED = re.compile(r"Chain (\d+): (\d+) flops")
SHOWN = 5


def netlist_cells(args):
    """Scan flops and flops without scan, apart from the unused spare flops, which the chain trace sorts out
    and which are only counted. A spare flop in use, or one on a chain, counts as any other flop."""
    chains = Chains(load(args), args)
    unchained = [text for text in chains.trace_all() if "are on no chain" in text]
    scan, plain = 0, []
    for name, (cell, _) in chains.netlist.instances.items():
        if name in chains.spares:
            continue
        if matches(cell, args.scan_cells):
            scan += 1
        elif matches(cell, args.plain_flops):
            plain.append(name)
    return scan, plain, chains, unchained


def read_log(path):
    measured, broken, done = {}, set(), None
    with open(path) as handle:
        for text in handle:
            text = text.strip()
            match = MEASURED.match(text)
            if match:
                measured[int(match.group(1))] = int(match.group(2))
            match = BROKEN.match(text)
            if match:
                broken.add(int(match.group(1)))
            if text in ("SCAN SHIFT DONE", "SCAN SHIFT FAIL"):
                done = text
    return measured, broken, done


def read_reports(paths):
    reported = {}
    for path in paths:
        with open(path) as handle:
            for text in handle:
                match = REPORTED.search(text)
                if match:
                    reported[int(match.group(1))] = int(match.group(2))
    return reported


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("log", nargs="?", help="log of the scan shift run")
    parser.add_argument("--count", action="store_true", help="print the number of scan flops and stop")
    parser.add_argument("--chain-report", action="append", default=[],
                        help="a flow log with 'Chain N: M flops' lines, once for each log")
    add_cell_options(parser)
    args = parser.parse_args()

    try:
        scan, plain, chains, unchained = netlist_cells(args)
        if args.count:
            print(scan)
            return 0 if scan > 0 else 1
        if args.log is None:
            parser.error("a log is needed unless --count is given")
        measured, broken, done = read_log(args.log)
        reported = read_reports(args.chain_report)
    except (OSError, TraceError) as error:
        print(f"CHECK FAIL: {error}", file=sys.stderr if args.count else sys.stdout)
        return 2

    problems = []
    # A chain that does not trace leaves a spare flop on it unsorted.
    if chains.spares or chains.used_spares:
        for chain in chains.untraced:
            problems.append(f"chain {chain} does not trace in the netlist, so the spare flops can't be sorted")
    if done is None:
        problems.append("the run did not finish: no closing line in its log")
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {', '.join(plain[:SHOWN])}")
    if args.chain_report and not reported:
        problems.append(f"no 'Chain N: M flops' line in {', '.join(args.chain_report)}")

    print(f"{'chain':>5} {'measured':>9} {'reported':>9}")
    for chain in range(args.chains):
        length = measured.get(chain)
        report = reported.get(chain)
        shown = "broken" if chain in broken else ("-" if length is None else str(length))
        print(f"{chain:>5} {shown:>9} {'-' if report is None else report:>9}")
        if length is None:
            problems.append(f"chain {chain} gave no length")
        elif reported and report != length:
            problems.append(f"chain {chain} shifts through {length} flops, the flow reports {report}")

    total = sum(measured.values())
    print(spare_counts(chains))
    print(f"scan flops: {scan} in the netlist, {total} on the measured chains")
    if len(measured) == args.chains and total != scan:
        found = "".join(f"; by the netlist's trace, {text}" for text in unchained)
        problems.append(f"the chains hold {total} flops, the netlist {scan}{found}")
    if not args.chain_report:
        print("no chain report given, so the lengths were not compared with the flow's")

    for text in problems:
        print(f"  {text}")
    print("CHECK FAIL" if problems else "CHECK PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
