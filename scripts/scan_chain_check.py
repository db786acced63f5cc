#!/usr/bin/env python3
"""Checks the chain lengths of a scan shift run against the netlist's scan flops and the flow's report."""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MEASURED = re.compile(r"^CHAIN (\d+) LENGTH (\d+)$")
BROKEN = re.compile(r"^CHAIN (\d+) (BROKEN|INVERTED)")
REPORTED = re.compile(r"Chain (\d+): (\d+) flops")
SHOWN = 5


def netlist_cells(path, scan_pattern, plain_pattern, spare_pattern):
    """Scan flops and flops without scan, apart from spare flops, which are on no chain and only counted."""
    scan, plain, spares = 0, [], 0
    with open(path) as handle:
        for text in handle:
            match = INSTANCE.match(text)
            if not match:
                continue
            cell, name = match.groups()
            flop = fnmatch.fnmatchcase(cell, scan_pattern) or fnmatch.fnmatchcase(cell, plain_pattern)
            if flop and fnmatch.fnmatchcase(name.lstrip("\\"), spare_pattern):
                spares += 1
            elif fnmatch.fnmatchcase(cell, scan_pattern):
                scan += 1
            elif fnmatch.fnmatchcase(cell, plain_pattern):
                plain.append(name)
    return scan, plain, spares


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
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-cells", default="sg13g2_sdf*", help="cell names of scan flops")
    parser.add_argument("--plain-flops", default="sg13g2_df*", help="cell names of flops without scan")
    parser.add_argument("--spares", default="spare_*", help="instance names of spare cells, which are on no chain")
    parser.add_argument("--chain-report", action="append", default=[],
                        help="a flow log with 'Chain N: M flops' lines, once for each log")
    args = parser.parse_args()

    try:
        scan, plain, spares = netlist_cells(args.netlist, args.scan_cells, args.plain_flops, args.spares)
        if args.count:
            print(scan)
            return 0 if scan > 0 else 1
        if args.log is None:
            parser.error("a log is needed unless --count is given")
        measured, broken, done = read_log(args.log)
        reported = read_reports(args.chain_report)
    except OSError as error:
        print(f"CHECK FAIL: {error}")
        return 2

    problems = []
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
    print(f"{spares} spare flops ({args.spares}) left out by name")
    print(f"scan flops: {scan} in the netlist, {total} on the measured chains")
    if len(measured) == args.chains and total != scan:
        problems.append(f"the chains hold {total} flops, the netlist {scan}")
    if not args.chain_report:
        print("no chain report given, so the lengths were not compared with the flow's")

    for text in problems:
        print(f"  {text}")
    print("CHECK FAIL" if problems else "CHECK PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
