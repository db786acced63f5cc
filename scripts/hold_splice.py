#!/usr/bin/env python3
"""Splices the scratch route's wiring of the changed nets into the patched layout's DEF."""

import argparse
import re
import sys


def sections(path):
    """The DEF's lines, and its NETS entries by name with their line spans."""
    lines = open(path).read().split("\n")
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            inside = False
            continue
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match and start is None:
            start, name = index, match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index + 1)
            start = None
    if not entries:
        raise SystemExit(f"hold splice: FAIL: no NETS in {path}")
    return lines, entries


def special_names(path):
    names = set()
    inside = False
    for line in open(path):
        if line.startswith("SPECIALNETS "):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                names.add(match.group(1))
    return names


def connections(lines, span):
    text = " ".join(lines[span[0]:span[1]])
    head = re.split(r"\s\+\s", text, maxsplit=1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def layers(lines, span):
    text = " ".join(lines[span[0]:span[1]])
    return set(re.findall(r"(?:ROUTED|NEW) (\S+)", text)) | set(re.findall(r"\) (Via\d|TopVia\d)\S*", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="the start layout's DEF")
    parser.add_argument("--patched", required=True, help="the patched layout, changed nets without wires")
    parser.add_argument("--routed", required=True, help="the scratch route")
    parser.add_argument("--changed", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--layers", default="Metal1 Metal2 Metal3 Metal4", help="layers that changed nets may use")
    parser.add_argument("--out", required=True)
    parser.add_argument("--changed-out", required=True, help="every changed net, the moved neighbours included")
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.changed) if line.strip()]
    start_lines, start_entries = sections(args.start)
    patched_lines, patched_entries = sections(args.patched)
    routed_lines, routed_entries = sections(args.routed)
    allowed = set(args.layers.split())
    failures = []

    for name, span in patched_entries.items():
        if name in changed:
            continue
        if name not in start_entries:
            failures.append(f"net {name} is not in the start layout")
        elif patched_lines[span[0]:span[1]] != start_lines[slice(*start_entries[name])]:
            failures.append(f"net {name} differs from the start layout")
    for name in start_entries:
        if name not in patched_entries:
            failures.append(f"net {name} of the start layout is missing")

    vias = {"Via1": "Metal1", "Via2": "Metal2", "Via3": "Metal3"}
    out = list(patched_lines)
    replacements = []
    wire_layers = set()
    # Neighbours that the router moved to make way are changed nets too. Held nets stand in the scratch
    # route's SPECIALNETS, with only their connections left under NETS.
    held = special_names(args.routed)
    moved = []
    for name, span in routed_entries.items():
        if name in changed or name not in start_entries or name in held:
            continue
        if routed_lines[span[0]:span[1]] != start_lines[slice(*start_entries[name])]:
            moved.append(name)
    for name in moved:
        print(f"hold splice: neighbour {name} moved, and is a changed net")
    changed = changed + moved

    for name in changed:
        if name not in patched_entries or name not in routed_entries:
            failures.append(f"changed net {name} is missing from a layout")
            continue
        if connections(patched_lines, patched_entries[name]) != connections(routed_lines, routed_entries[name]):
            failures.append(f"changed net {name} has other connections in the scratch route")
            continue
        used = layers(routed_lines, routed_entries[name])
        wire_layers |= used
        for layer in used:
            if layer not in allowed and layer not in vias:
                failures.append(f"changed net {name} uses {layer}")
        replacements.append((patched_entries[name], routed_lines[slice(*routed_entries[name])]))
    for span, entry in sorted(replacements, reverse=True):
        out[span[0]:span[1]] = entry

    if failures:
        for failure in failures[:20]:
            print(f"hold splice: {failure}")
        print(f"hold splice: FAIL: {len(failures)} problems")
        return 1
    open(args.out, "w").write("\n".join(out))
    open(args.changed_out, "w").write("".join(f"{name}\n" for name in changed))
    print(f"hold splice: {len(replacements)} changed nets spliced ({len(moved)} of them neighbours that moved), on "
          f"{', '.join(sorted(wire_layers)) or 'no layer'}; {len(patched_entries) - len(changed)} other nets equal to "
          f"the start layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
