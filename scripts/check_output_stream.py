#!/usr/bin/env python3
"""Compares a dump of the output stream with the reference model's and reports the latency."""

import argparse
import bisect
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
    for fields in read_fields(path, tag, (4, 7, 8)):
        registers = tuple(fields[4:]) if len(fields) > 4 else None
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


def frame_starts(beats, registers):
    """Cycle and BYPASS copy of every start of frame."""
    starts = []
    for beat in beats:
        if beat.registers is not None:
            registers = tuple(beat.registers) + tuple(registers[len(beat.registers):])
        if beat.tuser:
            starts.append((beat.cycle, int(bool(registers[3]))))
    return starts


def framed_pixels(beats, registers):
    """Input pixel at each (row, column) of every frame, framed without the model.

    A pixel is dropped when no frame is open, after the frame's last line, or within the four border
    slots after a line, as the core does."""
    frames = []
    pixels, count, border_end = None, 0, None
    for beat in beats:
        if beat.registers is not None:
            registers = tuple(beat.registers) + tuple(registers[len(beat.registers):])
        if beat.tuser:
            pixels, count, border_end = {}, 0, None
            line_length, frame_lines = registers[0], registers[1]
            frames.append(pixels)
        elif pixels is None or count >= line_length * frame_lines:
            continue
        elif border_end is not None and beat.cycle <= border_end:
            continue
        pixels[divmod(count, line_length)] = beat.data
        if count % line_length == line_length - 1:
            border_end = beat.cycle + model.BORDER_SLOTS
        count += 1
    return frames


def latency_text(latencies):
    histogram = Counter(latencies)
    if len(histogram) == 1:
        return f"{latencies[0]} cycles for every pixel"
    counts = ", ".join(f"{value} cycles for {count}" for value, count in sorted(histogram.items()))
    return f"not constant ({counts})"


def check_bypass(beats, registers, expected, transferred, smoothed, wanted_latency):
    """Latency of smoothed and bypassed frames apart, and every bypassed pixel against its input pixel."""
    problems = []
    starts = frame_starts(beats, registers)
    cycles = [cycle for cycle, _ in starts]
    inputs = framed_pixels(beats, registers)
    smoothed_data = {(out.slot, out.row, out.column): out.data for out in smoothed}
    classes = {0: ([], set()), 1: ([], set())}
    frames = {}
    for want, got in zip(expected, transferred):
        frame = bisect.bisect_right(cycles, want.slot) - 1
        bypass = starts[frame][1]
        classes[bypass][0].append(got[0] - want.slot)
        classes[bypass][1].add(frame)
        if bypass:
            frames.setdefault(frame, []).append((want, got))

    for bypass, name in ((0, "smoothed"), (1, "bypassed")):
        latencies, members = classes[bypass]
        if not latencies:
            print(f"latency of {name} frames: no {name} frame")
            continue
        print(f"latency of {name} frames: {latency_text(latencies)} "
              f"({len(latencies)} pixels in {len(members)} frames)")
        wrong = sorted(set(latencies) - {wanted_latency})
        if wrong:
            problems.append(f"{name} frames: latency {', '.join(map(str, wrong))} cycles, expected {wanted_latency}")

    equal = unseen = 0
    for frame, pairs in sorted(frames.items()):
        differ = [(want, got) for want, got in pairs if got[3] != inputs[frame].get((want.row, want.column))]
        equal += len(pairs) - len(differ)
        if not differ:
            continue
        sof = starts[frame][0]
        if all(got[3] == smoothed_data.get((want.slot, want.row, want.column)) for want, got in pairs):
            unseen += 1
            problems.append(f"bypass was not seen in the frame that starts at cycle {sof}: its {len(pairs)} "
                            f"pixels are the smoothed ones, {len(differ)} of them not the input")
            continue
        for want, got in differ[:3]:
            have = inputs[frame].get((want.row, want.column))
            problems.append(f"bypassed frame at cycle {sof}: pixel (row {want.row} column {want.column}) is "
                            f"{got[3]}, input pixel {'none' if have is None else have}")
    if frames:
        total = sum(len(pairs) for pairs in frames.values())
        print(f"bypassed frames: {equal} of {total} pixels equal to their input pixels")
    if unseen:
        print(f"bypass was not seen: {unseen} of {len(frames)} bypassed frames came out smoothed")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input", help="input beats: cycle data tuser tlast [line_length frame_lines gain [bypass]]")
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
        registers = (args.line_length, args.frame_lines, args.gain, 0)
        expected, _ = model.expected_stream(beats, registers)
        plain = [beat._replace(registers=beat.registers[:3]) if beat.registers else beat for beat in beats]
        smoothed, _ = model.expected_stream(plain, registers)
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
    problems = check_bypass(beats, registers, expected, transferred, smoothed, args.latency) + problems

    for text in problems[:SHOWN]:
        print(f"  {text}")
    if len(problems) > SHOWN:
        print(f"  ... and {len(problems) - SHOWN} more")
    print("CHECK FAIL" if problems else "CHECK PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
