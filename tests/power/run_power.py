#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = ["toggle", "random_ready", "fill", "bypass_end", "lone", "reset", "merge_install", "end_sweep"]
PERIOD_NS = "0.868"

# every module of the old release that the compared units reach gets a suffix
RENAMED = ["pkg", "clock_gate", "ram_128x64", "spill", "bank"]
SUFFIX = "_r14"


def verilate(work, name, top, files, extra=()):
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "--timescale", "1ns/1ps",
               "--top-module", top, "-j", str(JOBS), "-Mdir", folder, "-o", top, *extra, *files]
    log = os.path.join(work, name + ".build.log")
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as text:
            sys.stdout.write("".join(text.readlines()[-20:]))
        sys.exit(f"build of {name} failed, see {log}")
    print(f"built {name} in {time.time() - start:.0f} s")
    return os.path.join(folder, top)


def run(binary, args, log):
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.run([binary, *args], stdout=out, stderr=subprocess.STDOUT).returncode
    with open(log) as text:
        lines = [line.rstrip("\n") for line in text if not line.startswith("- ")]
    return status, lines, time.time() - start


def rename_old(old, work):
    folder = os.path.join(work, "old")
    os.makedirs(folder, exist_ok=True)
    pattern = re.compile(r"\bvsf_(" + "|".join(RENAMED) + r")\b")
    files = {}
    for unit in RENAMED:
        with open(os.path.join(old, f"vsf_{unit}.sv")) as source:
            text = pattern.sub(lambda match: match.group(0) + SUFFIX, source.read())
        path = os.path.join(folder, f"vsf_{unit}{SUFFIX}.sv")
        with open(path, "w") as target:
            target.write(text)
        files[unit] = path
    return files


def unit_files(old_files, new, models, unit, new_unit_file=None):
    # package first, then the shared modules of each release
    return [old_files["pkg"], old_files["clock_gate"], old_files["ram_128x64"], old_files[unit],
            os.path.join(new, "vsf_pkg.sv"), os.path.join(new, "vsf_clock_gate.sv"),
            os.path.join(new, "vsf_ram_128x64.sv"),
            new_unit_file or os.path.join(new, f"vsf_{unit}.sv"),
            os.path.join(models, "ICGx2_ASAP7_75t_L.sv"), os.path.join(models, "fakeregfile_128x64.sv")]


def top_files(rtl, models, spill_file=None):
    names = sorted(name for name in os.listdir(rtl) if name.endswith(".sv") and name != "vsf_pkg.sv")
    files = [os.path.join(rtl, "vsf_pkg.sv")]
    for name in names:
        if name == "vsf_spill.sv" and spill_file:
            files.append(spill_file)
        else:
            files.append(os.path.join(rtl, name))
    files += sorted(os.path.join(models, name) for name in os.listdir(models) if name.endswith(".sv"))
    return files + [os.path.join(HERE, "vsf_power_tb.sv")]


def compare_runs(binary, label, seeds, work, extra=()):
    """One comparison run per seed; returns the number that passed and the first failure."""
    passed = 0
    first_fail = None
    for seed in seeds:
        log = os.path.join(work, f"{label}_seed{seed}.log")
        status, lines, seconds = run(binary, [f"+seed={seed}", *extra], log)
        verdict = [line for line in lines if line.startswith("COMPARE ")]
        ok = status == 0 and len(verdict) == 1 and verdict[0].startswith("COMPARE PASS")
        passed += ok
        if not ok and first_fail is None:
            first_fail = verdict[0] if verdict else f"no verdict (exit {status}), see {log}"
        print(f"{label} seed {seed} {'PASS' if ok else 'FAIL'} {seconds:5.1f} s  {verdict[-1] if verdict else log}")
    return passed, first_fail


def bench_runs(binary, label, work):
    """One side bench run per case; returns the number that passed and the first error line."""
    passed = 0
    first_fail = None
    for case in CASES:
        log = os.path.join(work, f"{label}_{case}.log")
        status, lines, seconds = run(binary, [f"+test={case}", f"+period_ns={PERIOD_NS}"], log)
        ok = status == 0 and bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines
        passed += ok
        errors = [line for line in lines if " ERROR " in line]
        if not ok and first_fail is None:
            first_fail = f"{case}: " + (errors[0] if errors else f"no BENCH PASS (exit {status}), see {log}")
        print(f"{label} {case:14s} {'PASS' if ok else 'FAIL'} {seconds:5.1f} s"
              + (f"  {errors[0]}" if errors else ""))
    return passed, first_fail


def main():
    global JOBS
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["run", "bad"])
    parser.add_argument("--old", required=True, help="rtl folder of release 1.4")
    parser.add_argument("--new", required=True, help="rtl folder of release 1.5")
    parser.add_argument("--models", required=True, help="folder with the macro and cell models")
    parser.add_argument("--model", help="folder with the reference model (default: beside --old)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seeds", default="1 2 3 4 5")
    args = parser.parse_args()

    JOBS = len(os.sched_getaffinity(0))
    seeds = args.seeds.split()
    model = args.model or os.path.join(os.path.dirname(os.path.abspath(args.old)), "model")
    for path in (args.old, args.new, args.models, model):
        if not os.path.isdir(path):
            sys.exit(f"no folder {path}")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    old_files = rename_old(args.old, work)
    results = []

    # the release against itself, then against 1.5, then the side bench
    spill_self = verilate(work, "spill_self", "spill_compare_tb",
                          unit_files(old_files, args.old, args.models, "spill") + [os.path.join(HERE, "spill_compare_tb.sv")])
    spill = verilate(work, "spill", "spill_compare_tb",
                     unit_files(old_files, args.new, args.models, "spill") + [os.path.join(HERE, "spill_compare_tb.sv")])
    bank_self = verilate(work, "bank_self", "bank_compare_tb",
                         unit_files(old_files, args.old, args.models, "bank") + [os.path.join(HERE, "bank_compare_tb.sv")])
    bank = verilate(work, "bank", "bank_compare_tb",
                    unit_files(old_files, args.new, args.models, "bank") + [os.path.join(HERE, "bank_compare_tb.sv")])
    bench = verilate(work, "bench", "vsf_power_tb", top_files(args.new, args.models), [f"-I{model}"])

    good = []
    good.append(("spill 1.4 against 1.4",) + compare_runs(spill_self, "spill_self", seeds[:1], work, ["+old_ending"]))
    good.append(("spill 1.4 against 1.5",) + compare_runs(spill, "spill", seeds, work))
    good.append(("bank 1.4 against 1.4",) + compare_runs(bank_self, "bank_self", seeds[:1], work))
    good.append(("bank 1.4 against 1.5",) + compare_runs(bank, "bank", seeds, work))
    good.append(("side bench on 1.5",) + bench_runs(bench, "bench", work))
    for name, passed, first_fail in good:
        results.append((name, first_fail is None, first_fail or f"{passed} runs passed"))

    if args.action == "bad":
        for kind in ["order", "tlast", "merge"]:
            unit = "bank" if kind == "merge" else "spill"
            path = os.path.join(work, f"bad_{kind}_vsf_{unit}.sv")
            subprocess.run([sys.executable, os.path.join(HERE, "bad_copy.py"), kind, args.new, path], check=True)
            binary = verilate(work, f"{unit}_bad_{kind}", f"{unit}_compare_tb",
                              unit_files(old_files, args.new, args.models, unit, path)
                              + [os.path.join(HERE, f"{unit}_compare_tb.sv")])
            passed, first_fail = compare_runs(binary, f"{unit}_bad_{kind}", seeds, work)
            results.append((f"{unit} comparison rejects bad copy {kind}", first_fail is not None,
                            first_fail or "every seed passed"))
            if unit == "spill":
                binary = verilate(work, f"bench_bad_{kind}", "vsf_power_tb",
                                  top_files(args.new, args.models, path), [f"-I{model}"])
                passed, first_fail = bench_runs(binary, f"bench_bad_{kind}", work)
                results.append((f"side bench rejects bad copy {kind}", first_fail is not None,
                                first_fail or "every case passed"))

    print()
    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    failed = sum(not ok for _, ok, _ in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
