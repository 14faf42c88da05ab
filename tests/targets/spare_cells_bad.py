#!/usr/bin/env python3
"""The spare check on bad inputs: each copy of a good DEF, report or list has
one fault, and the check must fail on the verdict that the fault breaks.
The good inputs must pass."""
import argparse
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent


def run(arguments, def_file, floorplan, spare_list):
    command = [sys.executable, str(HERE / "spare_cells.py"), "--def", str(def_file),
               "--spares-report", arguments.spares_report, "--floorplan-report", str(floorplan)]
    for lef in arguments.lef:
        command += ["--lef", lef]
    if spare_list:
        command += ["--list", str(spare_list)]
    result = subprocess.run(command, capture_output=True, text=True)
    failed = {line.split()[0] for line in result.stdout.splitlines() if line.endswith(" FAIL")}
    return result.returncode, failed, result.stdout


def one_substitution(text, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"spare_cells_bad: the good DEF has no {what}")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares-report", required=True)
    parser.add_argument("--floorplan-report", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    good = pathlib.Path(arguments.def_file).read_text()
    floorplan = pathlib.Path(arguments.floorplan_report)
    spare_list = pathlib.Path(arguments.list)

    cases = []
    # a cluster's XOR2x1 became an XNOR2x1
    cases.append(("kind", one_substitution(good, r"^(\s+- spare_0_xor20 )XOR2x1_", r"\1XNOR2x1_", "spare_0_xor20"),
                  floorplan, None, "spare_count_by_kind"))
    # a NAND2 input left its tie net
    cases.append(("untied", one_substitution(good, r"^(\s+- spare_0_tie .*?) \( spare_0_nand20 A \)", r"\1", "tie net of spare_0"),
                  floorplan, None, "spare_inputs_tied"))
    # an inverter output drives the tie net of its cluster
    cases.append(("driving", one_substitution(good, r"^(\s+- spare_0_tie \( spare_0_tielo0 L \))", r"\1 ( spare_0_inv0 Y )",
                                              "tie net of spare_0"), floorplan, None, "spare_outputs_open"))
    # a spare flip-flop's SI left its chain
    cases.append(("unchained", one_substitution(good, r" \( spare_5_sdfh0 SI \)", "", "SI of spare_5_sdfh0"),
                  floorplan, None, "spare_flops_chained"))
    # every cell of cluster 40 stands 60 um to the west, out of reach
    moved = good
    moved, count = re.subn(r"^(\s+- spare_40_\w+ \S+ \+ FIXED \( )(\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) - 60000}",
                           moved, flags=re.M)
    if count == 0:
        sys.exit("spare_cells_bad: the good DEF has no cluster 40")
    cases.append(("far", moved, floorplan, None, "spare_cluster_distance_um"))
    # the floorplan reports another starting utilization
    bad_floorplan = work / "floorplan_bad.rpt"
    bad_floorplan.write_text(re.sub(r"^utilization_pct .*$", "utilization_pct 59.10", floorplan.read_text(), flags=re.M))
    cases.append(("utilization", good, bad_floorplan, None, "spare_utilization"))
    # the hand-off list gives one spare another place
    lines = spare_list.read_text().splitlines()
    index = next(i for i, line in enumerate(lines) if line.startswith("spare_7_"))
    words = lines[index].split()
    words[2] = f"{float(words[2]) + 1.0:.3f}"
    lines[index] = " ".join(words)
    bad_list = work / "spares_bad.txt"
    bad_list.write_text("\n".join(lines) + "\n")
    cases.append(("list", good, floorplan, bad_list, "spare_list"))

    failures = []
    good_def = work / "good.def"
    good_def.write_text(good)
    status, failed, output = run(arguments, good_def, floorplan, spare_list)
    print(f"spare_cells_bad good inputs: exit {status}, failed {sorted(failed) or 'none'} "
          f"{'PASS' if status == 0 and not failed else 'FAIL'}")
    if status != 0 or failed:
        failures.append("good")
    for name, text, report, listed, key in cases:
        path = work / f"{name}.def"
        path.write_text(text)
        status, failed, output = run(arguments, path, report, listed or spare_list)
        ok = status == 1 and key in failed
        print(f"spare_cells_bad {name}: exit {status}, failed {sorted(failed) or 'none'}, expected {key} "
              f"{'PASS' if ok else 'FAIL'}")
        if not ok:
            failures.append(name)
        path.unlink()
    good_def.unlink()
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
