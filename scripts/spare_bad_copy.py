"""Copies of a layout with one spare fault each, for the spare check to fail on (run in openroad -python)."""

import argparse
import re
import sys

import odb

EXPECTED = {
    "cluster": "^FAIL (cluster {cluster} is missing|[0-9]* clusters, not )",
    "open": "^FAIL {pin} is open$",
    "unlisted": "^FAIL {spare} is used but not listed",
}


def read_used(path):
    names = []
    with open(path) as used:
        for line in used:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                names.append(fields[0])
    return names


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def logic_net_near(block, spare):
    """The output net of the logic cell nearest the spare, leaving out clock nets and spares."""
    x, y = centre(spare)
    best = None
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.getName().startswith("spare_") or master.isBlock() or not inst.isPlaced():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isOutputSignal() or net is None or net.isSpecial() or net.getSigType() != "SIGNAL":
                continue
            if net.getName().startswith("clknet") or any(load.getMTerm().getName() == "CLK"
                                                          for load in net.getITerms() if load.isInputSignal()):
                continue
            inst_x, inst_y = centre(inst)
            distance = abs(inst_x - x) + abs(inst_y - y)
            if best is None or distance < best[0]:
                best = (distance, net)
    return None if best is None else best[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--fault", choices=sorted(EXPECTED), required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", required=True, help="file for the FAIL line that the check must print")
    parser.add_argument("--used", help="used spares of the layout, left alone by the cluster and open faults")
    parser.add_argument("--used-out", help="used list that goes with the copy")
    arguments = parser.parse_args()
    if bool(arguments.used) != bool(arguments.used_out):
        sys.exit("--used and --used-out go together")

    used_lines = []
    used = set()
    if arguments.used:
        with open(arguments.used) as used_file:
            used_lines = used_file.readlines()
        used = set(read_used(arguments.used))

    database = odb.dbDatabase.create()
    for lef in arguments.lef:
        odb.read_lef(database, lef)
    odb.read_def(database.getTech(), arguments.layout)
    block = database.getChip().getBlock()
    spares = sorted((inst for inst in block.getInsts() if inst.getName().startswith("spare_")),
                    key=lambda inst: inst.getName())
    if not spares:
        sys.exit(f"{arguments.layout} has no spare cells")
    unused = [inst for inst in spares if inst.getName() not in used and inst.getMaster().getName() != "sg13g2_tielo"]

    if arguments.fault == "cluster":
        taken = {re.match(r"spare_(c\d\dr\d\d)_", name).group(1) for name in used}
        clusters = sorted({re.match(r"spare_(c\d\dr\d\d)_", inst.getName()).group(1) for inst in spares} - taken)
        if not clusters:
            sys.exit("every cluster has a used spare")
        cluster = clusters[0]
        nets = set()
        for inst in spares:
            if not inst.getName().startswith(f"spare_{cluster}_"):
                continue
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is not None and net.getName().startswith(f"spare_{cluster}_"):
                    nets.add(net.getName())
            odb.dbInst.destroy(inst)
        for name in sorted(nets):
            odb.dbNet.destroy(block.findNet(name))
        print(f"cluster {cluster} removed, with {len(nets)} nets")
        expected = EXPECTED["cluster"].format(cluster=cluster)

    elif arguments.fault == "open":
        pin = None
        for inst in unused:
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and iterm.getMTerm().getName() != "CLK" and iterm.getNet() is not None:
                    iterm.disconnect()
                    pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                    print(f"{pin} disconnected")
                    break
            if pin:
                break
        if pin is None:
            sys.exit("no unused spare with a connected input")
        expected = EXPECTED["open"].format(pin=pin)

    else:
        # Where the layout has used spares, the copy is the layout itself and the used list loses its first
        # spare; otherwise an unused inverter takes its input from the nearest logic net.
        if used:
            spare = sorted(used)[0]
            used_lines = [line for line in used_lines if not line.split() or line.split()[0] != spare]
            print(f"{spare} left out of the used list")
        else:
            inverters = [inst for inst in unused if inst.getMaster().getName() == "sg13g2_inv_1"]
            if not inverters:
                sys.exit("no unused spare inverter")
            inverter = inverters[0]
            net = logic_net_near(block, inverter)
            if net is None:
                sys.exit(f"no logic net near {inverter.getName()}")
            iterm = inverter.findITerm("A")
            iterm.disconnect()
            iterm.connect(net)
            spare = inverter.getName()
            print(f"{spare}/A moved to logic net {net.getName()}")
        expected = EXPECTED["unlisted"].format(spare=spare)

    if odb.write_def(block, arguments.out) != 1:
        sys.exit(f"{arguments.out} could not be written")
    if arguments.used_out:
        with open(arguments.used_out, "w") as used_out:
            used_out.writelines(used_lines)
    with open(arguments.expect, "w") as expect:
        expect.write(expected + "\n")


if __name__ == "__main__":
    main()
