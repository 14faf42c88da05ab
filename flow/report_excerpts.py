#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
SUMMARY_CHECKS = ("slack", "ir", "power", "drc", "lvs", "routing", "clocks")


def fail(message):
    sys.exit(f"report_excerpts: {message}")


def worst_path(path):
    if not path.is_file():
        fail(f"{path}: no such report")
    text = path.read_text()
    paths = [block for block in re.split(r"(?m)^(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    if not paths:
        fail(f"{path}: no path")
    worst = None
    for block in paths:
        match = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not match:
            fail(f"{path}: a path without a slack line")
        slack = float(match.group(1))
        if worst is None or slack < worst[0]:
            worst = (slack, block.rstrip())
    return worst, len(paths)


def main():
    parser = argparse.ArgumentParser(description="short excerpts of a sign-off run's reports")
    parser.add_argument("--run", required=True, help="the sign-off output folder")
    parser.add_argument("--name", required=True, help="the run's name in the run records")
    parser.add_argument("--out", required=True)
    parser.add_argument("--checks", nargs="+", default=list(SUMMARY_CHECKS),
                        help="the checks of the summary, all of which the run must hold")
    arguments = parser.parse_args()

    run = pathlib.Path(arguments.run)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    header = f"# excerpt of sign-off run {arguments.name}, written by flow/report_excerpts.py from {run.name}/\n"

    for mode in MODES:
        for corner in CORNERS:
            lines = [header]
            for kind in ("setup", "hold"):
                (slack, block), count = worst_path(run / "timing" / mode / corner / f"{kind}.rpt")
                lines.append(f"\n# worst {kind} path of {count} in the report, mode {mode}, corner {corner}, "
                             f"slack {slack * 1000:.1f} ps\n\n{block}\n")
            (out / f"timing_{mode}_{corner.lower()}.txt").write_text("".join(lines))

    report_path = run / "report.json"
    if not report_path.is_file():
        fail(f"{report_path}: no such report")
    report = json.loads(report_path.read_text())
    checks = report.get("checks")
    if not isinstance(checks, dict):
        fail(f"{report_path}: no checks")
    lines = [header]
    for name in arguments.checks:
        if name not in checks:
            fail(f"{report_path}: no check {name}")
        check = checks[name]
        lines.append(f"\n{name}: {check['status']}\n")
        for item in check.get("items", []):
            lines.append(f"  {item['status']:6} {item['name']}: {item['text']}\n")
        for note in check.get("notes", []):
            lines.append(f"  note: {note}\n")
        figures = check.get("figures", {})
        if figures:
            shown = ", ".join(f"{key}={value['value']:g}" if isinstance(value.get("value"), (int, float))
                              else f"{key}={value.get('value')}" for key, value in figures.items())
            lines.append(f"  figures: {shown}\n")
    lines.append(f"\nverdict: {report.get('verdict', '(none)')}\n")
    (out / "summary.txt").write_text("".join(lines))
    print(f"report_excerpts: {len(MODES) * len(CORNERS)} timing excerpts and summary.txt in {out}")


if __name__ == "__main__":
    main()
