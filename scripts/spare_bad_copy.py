"""Copies of a layout with one spare fault each, for the spare check to fail on (run in openroad -python)."""

import argparse
import re
import sys

import odb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--fault", choices=("cluster", "open"), required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    for lef in arguments.lef:
        odb.read_lef(database, lef)
    odb.read_def(database.getTech(), arguments.layout)
    block = database.getChip().getBlock()
    spares = sorted((inst for inst in block.getInsts() if inst.getName().startswith("spare_")),
                    key=lambda inst: inst.getName())
    if not spares:
        sys.exit(f"{arguments.layout} has no spare cells")

    if arguments.fault == "cluster":
        cluster = re.match(r"spare_(c\d\dr\d\d)_", spares[0].getName()).group(1)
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
    else:
        for inst in spares:
            if inst.getMaster().getName() == "sg13g2_tielo":
                continue
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and iterm.getMTerm().getName() != "CLK" and iterm.getNet() is not None:
                    iterm.disconnect()
                    print(f"{inst.getName()}/{iterm.getMTerm().getName()} disconnected")
                    break
            else:
                continue
            break

    if odb.write_def(block, arguments.out) != 1:
        sys.exit(f"{arguments.out} could not be written")


if __name__ == "__main__":
    main()
