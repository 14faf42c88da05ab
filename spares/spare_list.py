#!/usr/bin/env python3
"""Writes the hand-off list of spare cells from the final DEF: instance, kind,
x and y of the placed corner in um, orientation, tie net and, for a spare
flip-flop, the scan chain that holds it; after a metal-only change, also the
gate that each used spare now is. Generated; do not edit the list."""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "tests" / "targets"))
from layout_files import read_def, read_lefs  # noqa: E402
from scan_chains import Netlist, trace  # noqa: E402

SPARE_NAME = re.compile(r"spare_(\d+)_\w+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="the spares that a metal-only change uses: instance kind gate")
    arguments = parser.parse_args()

    lef = read_lefs(arguments.lef)
    design = read_def(arguments.def_file, ("COMPONENTS", "PINS", "NETS"))
    netlist = Netlist(design, lef)

    spares = sorted((int(match.group(1)), name) for name in design.components
                    for match in [SPARE_NAME.fullmatch(name)] if match)
    if not spares:
        sys.exit(f"spare_list: no spare cells in {arguments.def_file}")
    tie_of = {}
    for cluster, name in spares:
        master = design.components[name].master
        if master.startswith("TIE"):
            for output in netlist.outputs(name):
                tie_of[cluster] = netlist.net_of.get(output, "-")
    chain_of = {}
    ports = sorted(int(match.group(1)) for name in design.pins for match in [re.fullmatch(r"scan_in\[(\d+)\]", name)] if match)
    for index in ports:
        for flop in trace(netlist, index, {})["flops"]:
            chain_of[flop] = index

    used = {}
    if arguments.used:
        for line in pathlib.Path(arguments.used).read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                if words[0] not in design.components:
                    sys.exit(f"spare_list: used spare {words[0]} is not in {arguments.def_file}")
                used[words[0]] = words[2]
        if not used:
            sys.exit(f"spare_list: no used spare in {arguments.used}")

    lines = [f"# spare cells of {pathlib.Path(arguments.def_file).name}, written by spare_list.py; do not edit",
             "# instance kind x_um y_um orient cluster tie_net chain" + (" use" if used else "")]
    for cluster, name in spares:
        item = design.components[name]
        kind = item.master.split("_ASAP7")[0]
        chain = chain_of.get(name, "-") if kind.startswith("SDF") else "-"
        lines.append(f"{name} {kind} {design.um(item.x):.3f} {design.um(item.y):.3f} {item.orient} {cluster} "
                     f"{tie_of.get(cluster, '-')} {chain}" + (f" {used.get(name, 'free')}" if used else ""))
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"spare_list: {len(spares)} spare cells in {len({cluster for cluster, _ in spares})} clusters to {arguments.out}")


if __name__ == "__main__":
    main()
