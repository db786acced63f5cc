"""Manhattan distance from every logic cell to the nearest spare of each kind."""

import sys

import numpy

KINDS = ("flop", "mux", "nand", "nor", "xor", "aoi", "oai", "inv", "buf")


def read_table(path):
    logic_names, logic_places = [], []
    spares = {kind: ([], []) for kind in KINDS}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if len(fields) != 6 or fields[0] not in ("logic", "spare"):
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            role, kind, cluster, x, y, name = fields
            try:
                place = (float(x), float(y))
            except ValueError:
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            if role == "logic":
                logic_names.append(name)
                logic_places.append(place)
            elif kind in spares:
                spares[kind][0].append(cluster)
                spares[kind][1].append(place)
            else:
                sys.exit(f"{path}:{number}: unknown spare kind {kind}")
    return logic_names, numpy.array(logic_places), spares


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spare_reach.py TABLE AIM_UM")
    path, aim = sys.argv[1], float(sys.argv[2])
    logic_names, logic_places, spares = read_table(path)
    if not logic_names:
        sys.exit("no logic cell")
    missing = [kind for kind in KINDS if not spares[kind][0]]
    if missing:
        sys.exit("no spare of kind " + ", ".join(missing))

    # Nearest spare of each kind for every logic cell, in blocks to bound the memory
    distances = numpy.empty((len(KINDS), len(logic_names)))
    nearest = numpy.empty((len(KINDS), len(logic_names)), dtype=int)
    for row, kind in enumerate(KINDS):
        places = numpy.array(spares[kind][1])
        for start in range(0, len(logic_names), 4096):
            block = logic_places[start:start + 4096]
            span = (numpy.abs(block[:, None, 0] - places[None, :, 0])
                    + numpy.abs(block[:, None, 1] - places[None, :, 1]))
            nearest[row, start:start + 4096] = span.argmin(axis=1)
            distances[row, start:start + 4096] = span.min(axis=1)

    print(f"reach: {len(logic_names)} logic cells, {sum(len(spares[kind][0]) for kind in KINDS)} spares, "
          f"aim {aim:g} um")
    for row, kind in enumerate(KINDS):
        worst = int(distances[row].argmax())
        cluster = spares[kind][0][nearest[row, worst]]
        print(f"  {kind:5s} {distances[row, worst]:7.1f} um  from {logic_names[worst]} to cluster {cluster}"
              f"  ({len(spares[kind][0])} spares)")

    # One warning for each cell beyond the aim, at its farthest kind
    farthest_kind = distances.argmax(axis=0)
    farthest = distances.max(axis=0)
    beyond = [index for index in range(len(logic_names)) if farthest[index] > aim]
    beyond.sort(key=lambda index: (-round(farthest[index], 3), logic_names[index]))
    if beyond:
        print(f"WARN {len(beyond)} logic cells are farther than {aim:g} um from a spare of some kind")
    for index in beyond:
        kind = KINDS[farthest_kind[index]]
        cluster = spares[kind][0][nearest[farthest_kind[index], index]]
        print(f"WARN {logic_names[index]} is {farthest[index]:.1f} um from the nearest {kind} spare"
              f" (cluster {cluster})")
    print(f"reach: all kinds within {distances.max():.1f} um, {len(beyond)} cells beyond {aim:g} um")


if __name__ == "__main__":
    main()
