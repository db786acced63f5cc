#!/usr/bin/env python3
"""Compares a dump of the output stream with the reference model's and reports the latency."""

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import eps_model as model  # noqa: E402

SHOWN = 10


def read_fields(path, tag, counts):
    rows = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split()
            if not fields or fields[0].startswith(("//", "#")):
                continue
            if tag is not None:
                if fields[0] != tag:
                    continue
                fields = fields[1:]
            if len(fields) not in counts:
                raise ValueError(f"{path}:{number}: {len(fields)} fields, expected {' or '.join(map(str, counts))}")
            rows.append([int(field) for field in fields])
    return rows


def read_beats(path, tag):
    beats = []
    for fields in read_fields(path, tag, (4, 7)):
        registers = tuple(fields[4:]) if len(fields) == 7 else None
        beats.append(model.Beat(*fields[:4], registers))
    return beats


def compare(expected, transferred):
    """Mismatch messages and the latency of every pixel present in both streams."""
    problems, latencies = [], []
    for index, (want, got) in enumerate(zip(expected, transferred)):
        cycle, row, column, data, tuser, tlast = got
        latencies.append(cycle - want.slot)
        wrong = [f"{name} {have} not {need}" for name, have, need in
                 (("row", row, want.row), ("column", column, want.column), ("data", data, want.data),
                  ("tuser", tuser, want.tuser), ("tlast", tlast, want.tlast)) if have != need]
        if wrong:
            problems.append(f"pixel {index} at cycle {cycle} (row {want.row} column {want.column}): {', '.join(wrong)}")
    if len(transferred) != len(expected):
        problems.append(f"{len(transferred)} pixels transferred, {len(expected)} expected")
    return problems, latencies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input", help="input beats: cycle data tuser tlast [line_length frame_lines gain]")
    parser.add_argument("output", help="output transfers: cycle row column data tuser tlast")
    parser.add_argument("--input-tag", help="take only input lines that start with this word")
    parser.add_argument("--output-tag", help="take only output lines that start with this word")
    parser.add_argument("--latency", type=int, default=model.LATENCY, help="expected latency in core cycles")
    parser.add_argument("--line-length", type=int, default=model.RESET_REGISTERS[0])
    parser.add_argument("--frame-lines", type=int, default=model.RESET_REGISTERS[1])
    parser.add_argument("--gain", type=int, default=model.RESET_REGISTERS[2])
    args = parser.parse_args()

    try:
        beats = read_beats(args.input, args.input_tag)
        transferred = read_fields(args.output, args.output_tag, (6,))
        expected, _ = model.expected_stream(beats, (args.line_length, args.frame_lines, args.gain))
    except (OSError, ValueError) as error:
        print(f"CHECK FAIL: {error}")
        return 2

    problems, latencies = compare(expected, transferred)
    print(f"pixels: {len(expected)} expected, {len(transferred)} transferred")
    if not expected:
        problems.append("the input produces no output pixel, so nothing was checked")

    histogram = Counter(latencies)
    if len(histogram) == 1:
        latency = latencies[0]
        print(f"latency: {latency} cycles for every pixel")
        if latency != args.latency:
            problems.append(f"latency {latency} cycles, expected {args.latency}")
    elif histogram:
        counts = ", ".join(f"{value} cycles for {count}" for value, count in sorted(histogram.items()))
        change = next(i for i, value in enumerate(latencies) if value != latencies[0])
        print(f"latency: not constant ({counts}), first change at pixel {change}")
        problems.append("latency is not constant")
    if histogram and max(histogram) > model.LATENCY_BOUND:
        problems.append(f"latency {max(histogram)} cycles is above the specification's {model.LATENCY_BOUND}")

    for text in problems[:SHOWN]:
        print(f"  {text}")
    if len(problems) > SHOWN:
        print(f"  ... and {len(problems) - SHOWN} more")
    print("CHECK FAIL" if problems else "CHECK PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
