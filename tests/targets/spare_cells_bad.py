#!/usr/bin/env python3
"""The spare check on bad inputs: each copy of a good DEF, report, list,
list of used spares or file of marks has one fault, and the check must fail
on the verdict that the fault breaks. The good inputs must pass, and so must
a layout whose rewired spare is listed as used."""
import argparse
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent


def run(arguments, def_file, floorplan, spare_list, used=None, marks=None):
    command = [sys.executable, str(HERE / "spare_cells.py"), "--def", str(def_file),
               "--spares-report", arguments.spares_report, "--floorplan-report", str(floorplan)]
    for lef in arguments.lef:
        command += ["--lef", lef]
    if spare_list and used:
        # a list handed off with used spares names each spare's use
        gates = {}
        for line in pathlib.Path(used).read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                gates[words[0]] = words[2] if len(words) > 2 else "used"
        rows = [line if line.startswith("#") or not line.strip() else f"{line} {gates.get(line.split()[0], 'free')}"
                for line in pathlib.Path(spare_list).read_text().splitlines()]
        spare_list = write(pathlib.Path(str(used) + ".list"), rows)
    if spare_list:
        command += ["--list", str(spare_list)]
    if used:
        command += ["--used", str(used)]
    if marks:
        command += ["--marks", str(marks)]
    result = subprocess.run(command, capture_output=True, text=True)
    failed = {line.split()[0] for line in result.stdout.splitlines() if line.endswith(" FAIL")}
    return result.returncode, failed, result.stdout


def write(path, lines):
    path.write_text("\n".join(lines) + "\n")
    return path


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

    # used spares and dont_touch marks
    used = write(work / "used.txt", ["# used spares", "spare_0_nand20 rewired"])
    spare_names = re.findall(r"^\s+- (spare_\d+_(?!sdfh)\w+) \S+ \+", good, flags=re.M)
    tie_nets = re.findall(r"^\s+- (spare_\d+_tie) \(", good, flags=re.M)
    if not spare_names or not tie_nets:
        sys.exit("spare_cells_bad: the good DEF has no spares or no spare tie nets")
    mark_lines = [f"dont_touch instance {name} 1" for name in spare_names] + [f"dont_touch net {net} 1" for net in tie_nets]
    marks = write(work / "marks.rpt", mark_lines)
    # spare_0_nand20 rewired: A and Y on function nets, and listed as used
    rewired = one_substitution(good, r"^(\s+- spare_0_tie .*?) \( spare_0_nand20 A \)", r"\1", "tie net of spare_0")
    rewired = one_substitution(rewired, r"^(\s+- net\d+ \( (?!spare_)\S+ \S+ \))(?! \( spare_0_nand20)",
                               r"\1 ( spare_0_nand20 A )", "function net")
    rewired = one_substitution(rewired, r"^(\s+- net\d+ \( (?!spare_)\S+ \S+ \))(?! \( spare_0_nand20)",
                               r"\1 ( spare_0_nand20 Y )", "second function net")
    used_cases = [("used_rewired", rewired, used, marks, None)]
    # the same layout without the list of used spares
    used_cases.append(("rewired_unlisted", rewired, None, marks, "spare_inputs_tied"))
    # a used spare that the layout lacks
    used_cases.append(("used_missing", good, write(work / "used_missing.txt", ["spare_0_nand22"]), marks, "spare_used"))
    # a used spare moved one site to the east
    moved = one_substitution(good, r"^(\s+- spare_0_nand20 \S+ \+ FIXED \( )(\d+)",
                             lambda m: f"{m.group(1)}{int(m.group(2)) + 54}", "spare_0_nand20")
    used_cases.append(("used_moved", moved, used, marks, "spare_used"))
    # an unused spare with a connected input, beside a used one
    untied = one_substitution(good, r"^(\s+- spare_0_tie .*?) \( spare_0_inv1 A \)", r"\1", "tie net of spare_0")
    used_cases.append(("unused_untied", untied, used, marks, "spare_inputs_tied"))
    # one spare marked 0, one spare and one tie net missing, a line that is no mark
    lines = [line.replace(" 1", " 0") if line == "dont_touch instance spare_3_inv0 1" else line for line in mark_lines]
    used_cases.append(("marks_zero", good, used, write(work / "marks_zero.rpt", lines), "spare_dont_touch"))
    lines = [line for line in mark_lines if line != "dont_touch instance spare_5_xor20 1"]
    used_cases.append(("marks_missing", good, used, write(work / "marks_missing.rpt", lines), "spare_dont_touch"))
    lines = [line for line in mark_lines if line != "dont_touch net spare_7_tie 1"]
    used_cases.append(("marks_tie_missing", good, used, write(work / "marks_tie_missing.rpt", lines), "spare_dont_touch"))
    lines = mark_lines + ["dont_touch instance spare_9_inv0 yes"]
    used_cases.append(("marks_unread", good, used, write(work / "marks_unread.rpt", lines), "unreadable"))

    failures = []
    good_def = work / "good.def"
    good_def.write_text(good)
    for label, extra in (("good inputs", {}), ("good inputs with used spares and marks", {"used": used, "marks": marks})):
        status, failed, output = run(arguments, good_def, floorplan, spare_list, **extra)
        print(f"spare_cells_bad {label}: exit {status}, failed {sorted(failed) or 'none'} "
              f"{'PASS' if status == 0 and not failed else 'FAIL'}")
        if status != 0 or failed:
            failures.append(label)
    for name, text, report, listed, key in cases:
        path = work / f"{name}.def"
        path.write_text(text)
        status, failed, output = run(arguments, path, report, listed or spare_list)
        ok = status == 1 and key in failed
        print(f"spare_cells_bad {name}: exit {status}, failed {sorted(failed) or 'none'}, expected {key} "
              f"{'PASS' if ok else 'FAIL'}")
        for line in output.splitlines():
            if line.endswith(" FAIL"):
                print(f"  {line}")
        if not ok:
            failures.append(name)
        path.unlink()
    for name, text, used_list, mark_file, key in used_cases:
        path = work / f"{name}.def"
        path.write_text(text)
        status, failed, output = run(arguments, path, floorplan, spare_list, used_list, mark_file)
        if key is None:
            ok = status == 0 and not failed
        elif key == "unreadable":
            ok = status == 2 and "cannot read" in output
        else:
            ok = status == 1 and key in failed
        print(f"spare_cells_bad {name}: exit {status}, failed {sorted(failed) or 'none'}, expected {key or 'a pass'} "
              f"{'PASS' if ok else 'FAIL'}")
        for line in output.splitlines():
            if line.endswith(" FAIL") or line.startswith("note: used spare") or "cannot read" in line:
                print(f"  {line}")
        if not ok:
            failures.append(name)
        path.unlink()
    good_def.unlink()
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
