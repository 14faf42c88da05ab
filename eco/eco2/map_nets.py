#!/usr/bin/env python3
"""Find the nets of a gate-level patch in another netlist of the same RTL.

Both flat netlists are simulated on the same random values at the ports and
at the outputs of registers, macros and clock gates, which keep their names
from the RTL. A combinational net of the new netlist whose values equal those
of a net named in the patch computes the same function of that state.
"""

import argparse
import gzip
import random
import re
import sys

# the bias of each round, as (ANDs, ORs) of random words: a half, then
# towards one and towards zero, so that wide ANDs and ORs do not look constant
BIASES = [(0, 0)] * 4 + [(0, n) for n in range(1, 7)] + [(n, 0) for n in range(1, 7)]
ROUNDS = len(BIASES)
ROUND_WIDTH = 256
WIDTH = ROUNDS * ROUND_WIDTH
MASK = (1 << WIDTH) - 1


def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            cell = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", chunk)
                nested = chunk.find("pin (")
                if function and nested >= 0 and function.start() > nested:
                    function = None
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                outputs = {}
            functions[cell] = outputs
    return functions


def to_python(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = text[text.find("module "):]
    ports = []
    for match in re.finditer(r"^\s*input\s+(\[[^\]]+\]\s*)?([^;]+);", module, re.M):
        bus = match.group(1)
        for name in match.group(2).split(","):
            name = name.strip()
            if bus:
                high, low = [int(x) for x in bus.strip()[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.append(f"{name}[{bit}]")
            else:
                ports.append(name)
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+\s|[A-Za-z0-9_$\[\].]+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(module):
        cell, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances.append((cell, name, pins))
    assigns = []
    for match in re.finditer(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", module, re.M):
        assigns.append((match.group(1).strip().lstrip("\\"), match.group(2).strip().lstrip("\\")))
    return ports, instances, assigns


def state_key(name):
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)


def simulate(netlist, functions, seed):
    ports, instances, assigns = netlist
    values = {"1'b0": 0, "1'b1": MASK}

    def fresh(key):
        generator = random.Random(f"{seed}:{key}")
        word = 0
        for ands, ors in BIASES:
            bits = generator.getrandbits(ROUND_WIDTH)
            for _ in range(ands):
                bits &= generator.getrandbits(ROUND_WIDTH)
            for _ in range(ors):
                bits |= generator.getrandbits(ROUND_WIDTH)
            word = (word << ROUND_WIDTH) | bits
        return word

    for port in ports:
        values[port] = fresh("port:" + port)
    drivers = {}
    for cell, name, pins in instances:
        base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)
        outputs = functions.get(cell)
        if outputs is None and not any(pins.values()):
            continue
        if outputs is None:
            sys.exit(f"map_nets: no Liberty view of {cell}")
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs:
                inputs = {other: source for other, source in pins.items() if other not in outputs and source}
                drivers[net] = (to_python(outputs[pin]), inputs)
            elif not outputs and pin in ("Q", "QN", "GCLK", "CON", "SN") or cell.startswith("fakeregfile") and pin.startswith("rdata"):
                values[net] = fresh(f"state:{state_key(name)}:{pin}:{base}")
    for target, source in assigns:
        drivers[target] = ("v['A']", {"A": source})

    def value(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in drivers:
                values[top] = fresh("open:" + top)
                stack.pop()
                continue
            expression, pins = drivers[top]
            waiting = [source for source in pins.values() if source not in values]
            if waiting:
                if len(stack) > 200000:
                    sys.exit(f"map_nets: a loop through {top}")
                stack.extend(waiting)
                continue
            inputs = {pin: values[source] for pin, source in pins.items()}
            values[top] = eval(expression, {}, {"v": inputs}) & MASK
            stack.pop()
        return values[net]

    return value, drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--net", nargs="+", required=True)
    parser.add_argument("--seed", default="vsf")
    args = parser.parse_args()

    functions = read_liberty(args.lib)
    old_value, _ = simulate(read_netlist(args.old), functions, args.seed)
    new_netlist = read_netlist(args.new)
    new_value, new_drivers = simulate(new_netlist, functions, args.seed)
    loads = {}
    for cell, name, pins in new_netlist[1]:
        for pin, net in pins.items():
            if net in new_drivers and pin in functions.get(cell, {}):
                continue
            loads.setdefault(net, []).append(f"{name}/{pin}")
    signatures = {}
    for net in new_drivers:
        signatures.setdefault(new_value(net), []).append(net)

    failed = False
    for net in args.net:
        signature = old_value(net)
        same = signatures.get(signature, [])
        inverted = signatures.get(~signature & MASK, [])
        if not same:
            failed = True
        print(f"{net}: {' '.join(same[:8]) or 'NONE'}{' ...' if len(same) > 8 else ''}")
        for match in same[:4]:
            print(f"  loads of {match}: {' '.join(sorted(loads.get(match, [])))}")
        if inverted:
            print(f"  inverted: {' '.join(inverted[:6])}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
