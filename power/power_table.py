#!/usr/bin/env python3
"""Power by unit and by kind from sign-off's per-instance power (power/instances.tsv).

Sign-off leaves out the fixed power that the specification adds to each macro,
so the macro rows here are the macros' own port and leakage power; the total
line adds the fixed part back when --macro-mw is given.
"""

import argparse
import csv
import json
import re
import sys

UNITS = [
    (r"g_lane\[", "lanes"),
    (r"u_in_slice\.|u_beat_merge\.", "input slice and beat merge"),
    (r"u_crossbar\.", "crossbar"),
    (r"g_bank\[(\d)\]\.", "bank {0}"),
    (r"u_evict_collect\.", "collector"),
    (r"g_average\[", "averaging"),
    (r"u_sorter\.", "sorter"),
    (r"u_window\.", "window"),
    (r"u_out_slice\.", "output slice"),
    (r"u_spill\.", "spill"),
    (r"u_frame_ctrl\.", "frame control"),
    (r"u_apb_regs\.|u_config_cdc\.|u_apb_reset\.", "APB and configuration"),
    (r"u_core_reset\.", "core reset"),
    (r"spare_", "spares"),
    (r"clkbuf_|clk_macro|clk_trunk|clkload", "clock tree"),
]

KINDS = ["macro ports", "registers", "clock gates", "clock buffers", "logic"]


def unit_of(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return "top-level buffers"


def kind_of(name, cell):
    if cell.startswith("fakeregfile"):
        return "macro ports"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "registers"
    if re.match(r"clkbuf_|clk_macro|clk_trunk|clkload", name):
        return "clock buffers"
    return "logic"


def read(path):
    table = {}
    total = 0.0
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        need = {"instance", "cell", "total_w"}
        if not reader.fieldnames or not need <= set(reader.fieldnames):
            sys.exit(f"power_table: {path} lacks the columns {sorted(need)}")
        for row in reader:
            try:
                watts = float(row["total_w"])
            except ValueError:
                sys.exit(f"power_table: unreadable power on line {reader.line_num} of {path}")
            key = (unit_of(row["instance"]), kind_of(row["instance"], row["cell"]))
            table[key] = table.get(key, 0.0) + watts * 1e3
            total += watts * 1e3
            rows += 1
    if rows == 0:
        sys.exit(f"power_table: {path} holds no instance")
    return table, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, nargs="+", help="instances.tsv, one or more runs")
    parser.add_argument("--names", nargs="+", help="a column name for each run")
    parser.add_argument("--macro-mw", type=float, default=0.0, help="fixed power of each macro")
    parser.add_argument("--macros", type=int, default=18)
    parser.add_argument("--registers", type=int, default=0, help="list the N costliest register groups of the first run")
    parser.add_argument("--reports", nargs="+", help="sign-off's report.json of each run, for its groups and drop")
    args = parser.parse_args()
    names = args.names or [f"run {index + 1}" for index in range(len(args.instances))]
    if len(names) != len(args.instances):
        sys.exit("power_table: give one name for each run")

    runs = [read(path) for path in args.instances]
    if args.reports:
        if len(args.reports) != len(args.instances):
            sys.exit("power_table: give one report for each run")
        print_groups(args.reports, names)
    units = []
    for table, _ in runs:
        for unit, _ in table:
            if unit not in units:
                units.append(unit)
    order = [label.format(b) for _, label in UNITS for b in (range(8) if "{0}" in label else [None])]
    order.append("top-level buffers")
    units.sort(key=lambda unit: order.index(unit) if unit in order else len(order))

    width = max(len(name) for name in names) + 2
    print("power in mW at TT on the workload, sign-off's per-instance power")
    print()
    print("by unit".ljust(28) + "".join(name.rjust(max(width, 10)) for name in names))
    for unit in units:
        values = [sum(v for (u, _), v in table.items() if u == unit) for table, _ in runs]
        print(unit.ljust(28) + "".join(f"{value:.2f}".rjust(max(width, 10)) for value in values))
    print()
    print("by kind".ljust(28) + "".join(name.rjust(max(width, 10)) for name in names))
    for kind in KINDS:
        values = [sum(v for (_, k), v in table.items() if k == kind) for table, _ in runs]
        print(kind.ljust(28) + "".join(f"{value:.2f}".rjust(max(width, 10)) for value in values))
    print()
    print("instances".ljust(28) + "".join(f"{total:.2f}".rjust(max(width, 10)) for _, total in runs))
    fixed = args.macro_mw * args.macros
    if fixed:
        print(f"with {args.macros} x {args.macro_mw} mW".ljust(28)
              + "".join(f"{total + fixed:.2f}".rjust(max(width, 10)) for _, total in runs))
    print()
    print("spill and banks by kind".ljust(28) + "".join(name.rjust(max(width, 10)) for name in names))
    for unit in ["spill"] + [f"bank {b}" for b in range(8)]:
        for kind in KINDS:
            values = [table.get((unit, kind), 0.0) for table, _ in runs]
            if any(value >= 0.005 for value in values):
                print(f"{unit}, {kind}".ljust(28) + "".join(f"{value:.2f}".rjust(max(width, 10)) for value in values))

    if args.registers:
        print()
        print("register groups of " + names[0] + ", the banks and lanes folded")
        for group, bits, value in register_groups(args.instances[0])[:args.registers]:
            print(f"{group:52s} {bits:5d} bits {value:6.2f} mW {value / bits * 1e3:5.2f} uW a bit")


GROUPS = [
    ("macros", "macro_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("clock tree", "clock_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("total", "power_mw"),
    ("of it leakage", "leakage_power_mw"),
]


def print_groups(paths, names):
    figures = []
    drops = []
    for path in paths:
        with open(path) as handle:
            report = json.load(handle)
        try:
            figures.append({key: report["figures"][key] for _, key in GROUPS})
            items = report["checks"]["ir"]["items"]
        except KeyError as missing:
            sys.exit(f"power_table: {path} has no {missing}")
        drop = {}
        for item in items:
            match = re.match(r"drop/(\S+)$", item["name"])
            value = re.match(r"([0-9.]+) %", item["text"])
            if not match or not value:
                sys.exit(f"power_table: unread drop item in {path}: {item}")
            drop[match.group(1)] = float(value.group(1))
        drops.append(drop)
    width = max(max(len(name) for name in names) + 2, 10)
    print("sign-off's groups, mW".ljust(28) + "".join(name.rjust(width) for name in names))
    for label, key in GROUPS:
        print(label.ljust(28) + "".join(f"{figure[key]:.2f}".rjust(width) for figure in figures))
    for net in sorted(drops[0]):
        print(f"static drop {net}, %".ljust(28) + "".join(f"{drop[net]:.2f}".rjust(width) for drop in drops))
    print()


def register_groups(path):
    groups = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if not re.match(r"(DFF|SDF|DHL|DLL)", row["cell"]):
                continue
            name = re.sub(r"\$.*", "", row["instance"])
            name = re.sub(r"(\[\d+\])+$", "", name)
            name = re.sub(r"g_(bank|lane|average)\[\d\]", r"g_\1[*]", name)
            bits, value = groups.get(name, (0, 0.0))
            groups[name] = (bits + 1, value + float(row["total_w"]) * 1e3)
    return sorted(((name, bits, value) for name, (bits, value) in groups.items()), key=lambda item: -item[2])


if __name__ == "__main__":
    main()
