#!/usr/bin/env python3
"""Changed points and their witnesses from a failed equivalence report."""

import argparse
import json
import sys

PINS = {"data": "D"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--witnesses", required=True)
    parser.add_argument("--inputs", nargs="*", default=[], help="top-level inputs, which witnesses name bare")
    args = parser.parse_args()

    report = json.load(open(args.report))
    if report.get("verdict") != "NOT-EQUIVALENT":
        sys.exit(f"equiv_points: the verdict is {report.get('verdict')}, not a list of differences")
    failing = report.get("diagnosis", {}).get("failing", [])
    if not failing:
        sys.exit("equiv_points: the report lists no failing point")

    points = []
    witnesses = []
    for entry in failing:
        instance, _, kind = entry["golden"].rpartition(":")
        if kind not in PINS or not instance:
            sys.exit(f"equiv_points: cannot read the point {entry['golden']}")
        point = f"{instance}/{PINS[kind]}"
        leaves = {}
        for name, value in entry["leaves"].items():
            source, _, pin = name.rpartition(":")
            if pin == "q" and source:
                leaves[f"reg:{source}"] = value
            elif ":" not in name:
                leaves[f"port:{name}"] = value
            else:
                sys.exit(f"equiv_points: cannot read the leaf {name}")
        if point not in points:
            points.append(point)
            witnesses.append({"point": point, "leaves": leaves})

    with open(args.points, "w") as output:
        output.write("".join(point + "\n" for point in points))
    json.dump(witnesses, open(args.witnesses, "w"), indent=1)
    print(f"equiv_points: {len(points)} changed points")


if __name__ == "__main__":
    main()
