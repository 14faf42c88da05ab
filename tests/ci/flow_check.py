#!/usr/bin/env python3
import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--summary", required=True)
parser.add_argument("--drc", required=True)
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--name", default="vsf")
args = parser.parse_args()

pending = set()
path = pathlib.Path(args.pending)
if path.exists():
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.add(line.split()[0])

summary = pathlib.Path(args.summary)
drc = pathlib.Path(args.drc)
if not summary.is_file() or not drc.is_file():
    print(f"flow_check: missing {summary if not summary.is_file() else drc}")
    sys.exit(2)

figures = {}
for line in summary.read_text().splitlines():
    words = line.split()
    if len(words) == 2 and words[0].endswith("_ps"):
        figures[words[0]] = float(words[1])
wanted = ["setup_wns_slow_ps", "hold_wns_slow_ps", "setup_wns_fast_ps", "hold_wns_fast_ps"]
absent = [name for name in wanted if name not in figures]
if absent:
    print(f"flow_check: {summary} has no {', '.join(absent)}")
    sys.exit(2)

failed = False
for name in wanted:
    kind = "setup" if name.startswith("setup") else "hold"
    listed = f"{args.name}:slack:{kind}/*" in pending or f"{args.name}:slack" in pending
    verdict = "PASS" if figures[name] >= 0 else ("OPEN" if listed else "FAIL")
    failed |= verdict == "FAIL"
    print(f"{name} {figures[name]:.1f} {verdict}")

markers = sum(1 for line in drc.read_text().splitlines() if line.startswith("violation type:"))
listed = f"{args.name}:routing" in pending
verdict = "PASS" if markers == 0 else ("OPEN" if listed else "FAIL")
failed |= verdict == "FAIL"
print(f"router_violations {markers} {verdict}")
sys.exit(1 if failed else 0)
