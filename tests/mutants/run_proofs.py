#!/usr/bin/env python3
"""Proofs that survivors 0, 28 and 108 of the mutant check change nothing.

Each proof task must end in a proof by k-induction, each bad task (the same
property on a reachable instance of the mutant) must fail on its own
assertion, and each cover task must reach every cover statement. A task that
errors, times out or ends otherwise fails the run.
"""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent

# (sby file, task, expectation, names)
TASKS = [
    ("window.sby", "proof", "proved", []),
    ("window.sby", "bad0", "fails", ["vsf_window_proof.survivor_0"]),
    ("window.sby", "bad28", "fails", ["vsf_window_proof.survivor_28"]),
    ("window.sby", "cover", "covered", ["key_at_ten", "four_spilled"]),
    ("spill.sby", "proof", "proved", []),
    ("spill.sby", "bad", "fails", ["vsf_spill_proof.survivor_108"]),
    ("spill.sby", "cover", "covered", ["three_held"]),
]


def run(out, sby, task, timeout):
    name = f"{pathlib.Path(sby).stem}_{task}"
    log = out / f"{name}.log"
    cmd = ["sby", "-f", "-d", str(out / name), str(HERE / sby), task]
    try:
        with open(log, "w") as handle:
            proc = subprocess.run(cmd, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        rc = proc.returncode
    except subprocess.TimeoutExpired:
        rc = None
    return name, rc, log.read_text(errors="replace")


def judge(expect, names, rc, text):
    if rc is None:
        return "timed out"
    done = re.search(r"DONE \((\w+), rc=(\d+)\)", text)
    if not done:
        return f"no verdict in the log (exit {rc})"
    verdict = done.group(1)
    if expect == "proved":
        if rc == 0 and verdict == "PASS" and "successful proof by k-induction" in text:
            return None
        return f"not proved: {verdict}, exit {rc}"
    if expect == "fails":
        failed = set(re.findall(r"failed assertion (\S+) at", text))
        if rc == 2 and verdict == "FAIL" and set(names) <= failed:
            return None
        return f"expected to fail on {', '.join(names)}: {verdict}, exit {rc}, failed {sorted(failed) or 'none'}"
    reached = set(re.findall(r"reached cover statement \S+\.(\w+) at", text))
    missing = [n for n in names if n not in reached]
    if rc == 0 and verdict == "PASS" and not missing:
        return None
    return f"cover: {verdict}, exit {rc}, not reached {missing or 'none'}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=2400)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {pool.submit(run, args.out, sby, task, args.timeout): (expect, names)
                for sby, task, expect, names in TASKS}
        results = {}
        for job in concurrent.futures.as_completed(jobs):
            name, rc, text = job.result()
            results[name] = (jobs[job], rc, text)
    for sby, task, expect, names in TASKS:
        name = f"{pathlib.Path(sby).stem}_{task}"
        (expect, names), rc, text = results[name]
        problem = judge(expect, names, rc, text)
        elapsed = re.search(r"Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", text)
        seconds = f"{elapsed.group(1)} s" if elapsed else "-"
        print(f"{name:14s} {expect:8s} {seconds:>7s}  {'PASS' if problem is None else 'FAIL: ' + problem}")
        if problem is not None:
            failures.append(name)
    if failures:
        print(f"mutant-proofs failed: {' '.join(failures)}")
        return 1
    print("mutant-proofs: every proof held, every bad case failed, every cover was reached")
    return 0


if __name__ == "__main__":
    sys.exit(main())
