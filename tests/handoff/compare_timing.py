#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "targets"))

from layout_files import Unreadable, open_text  # noqa: E402
from verdicts import Verdicts  # noqa: E402

ARCS = ("points_setup", "voxels_output", "spill_output", "apb_setup")
# The written constraints hold every figure to 0.001 ps, so the worst slacks
# read back from them match the project's to the reported digit.
SDC_TOLERANCE_PS = 0.001
# A view is read at the slew and load at its pins, where the flat block
# times each driver through the port's wires, and the clock pin's driver
# sees the view's pin capacitance. Both move an arc by a few ps.
ARC_TOLERANCE_PS = 5.0
# timer messages that a written constraint file must not raise
PROBLEM = re.compile(r"\[(WARNING|ERROR) STA-\d+\]|^Error")


def figures(path):
    found = {"arc": {}, "launch_ps": {}}
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "arc":
                    found["arc"][words[1]] = (words[2], float(words[3]))
                elif words[0] == "launch_ps":
                    found["launch_ps"][words[1]] = float(words[2])
                elif len(words) == 2:
                    found[words[0]] = float(words[1])
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise Unreadable(f"{path}: unread line '{line.strip()}'")
    return found


def needed(found, key, path):
    if key not in found:
        raise Unreadable(f"{path}: no {key}")
    return found[key]


def check_constraints(verdicts, folder, mode):
    project_path = folder / f"project_{mode}_ss.txt"
    written_path = folder / f"written_{mode}_ss.txt"
    project = figures(project_path)
    written = figures(written_path)
    for side in ("setup", "hold"):
        key = f"{side}_wns_ps"
        ours = needed(written, key, written_path)
        theirs = needed(project, key, project_path)
        verdicts.check(f"sdc_{mode}_{side}_ss_ps", f"{ours:.3f}",
                       f"the project's constraints give {theirs:.3f}, within {SDC_TOLERANCE_PS:g}",
                       abs(ours - theirs) <= SDC_TOLERANCE_PS)

    log = written_path.with_suffix(".log")
    with open_text(log) as handle:
        problems = [line.strip() for line in handle if PROBLEM.search(line)]
    verdicts.check(f"sdc_{mode}_read_back", f"{len(problems)} messages",
                   "no timer warning or error on reading the written file"
                   + (f", not '{problems[0][:70]}'" if problems else ""), not problems)


def check_arcs(verdicts, folder, corner, rows):
    block_path = folder / f"project_func_{corner}.txt"
    view_path = folder / f"view_{corner}.txt"
    block = figures(block_path)
    view = figures(view_path)
    for arc in ARCS:
        port, ours = needed(view["arc"], arc, view_path)
        block_port, theirs = needed(block["arc"], arc, block_path)
        difference = ours - theirs
        verdicts.check(f"view_{arc}_{corner}_ps", f"{difference:+.2f}",
                       f"{port} slack {ours:.2f} in the top against {theirs:.2f} in the block, "
                       f"within {ARC_TOLERANCE_PS:g}",
                       port == block_port and abs(difference) <= ARC_TOLERANCE_PS)
        rows.append((arc, corner.upper(), port, theirs, ours, difference))


def main(verdicts):
    parser = argparse.ArgumentParser(description="the written constraints and the views against the block's timing")
    parser.add_argument("--dir", required=True, help="the folder of the timing sessions' figures")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.dir)
    for mode in arguments.modes:
        check_constraints(verdicts, folder, mode)
    rows = []
    for corner in arguments.corners:
        check_arcs(verdicts, folder, corner, rows)

    print(f"{'arc':<15} {'corner':<6} {'port':<16} {'block':>9} {'view':>9} {'difference':>10}")
    for arc, corner, port, block, view, difference in rows:
        print(f"{arc:<15} {corner:<6} {port:<16} {block:>9.2f} {view:>9.2f} {difference:>+10.2f}")


if __name__ == "__main__":
    Verdicts("compare_timing").run(main)
