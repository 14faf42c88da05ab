#!/usr/bin/env python3
"""The smallest patch that gives the frozen netlist the next state of the
resynthesized one at the points that an equivalence query found changed."""

import argparse
import gzip
import hashlib
import json
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# liberty
def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False
        self.next_state = None


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                character = text[index]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            if name in cells:
                continue
            cell = Cell(name)
            if re.search(r"\b(ff|latch|statetable|memory)\s*\(", body):
                cell.sequential = True
            state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", body)
            if state:
                cell.next_state = state.group(1)
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                pin_body = pin_body[:pin_body.find("timing") if "timing" in pin_body else len(pin_body)]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                    if re.search(r"clock\s*:\s*true", pin_body):
                        cell.clocks.add(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = body[bus.end():bus.end() + 600]
                direction = re.search(r"direction\s*:\s*(\w+)", bus_body)
                if direction and direction.group(1) == "output":
                    cell.outputs[bus.group(1)] = None
                elif direction:
                    cell.inputs.append(bus.group(1))
            if not cell.outputs and not cell.inputs:
                continue
            cells[name] = cell
    return cells


def to_python(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return expression.strip()


# netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:]")


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}
        self.statements = []
        self.statement_of = {}
        self.spelling = {}
        self.vector_bits = set()
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        head = text.index(";", text.index("module")) + 1
        self.head = text[:head]
        body = text[head:text.rindex("endmodule")]
        self.statements = body.split(";")
        for number, statement in enumerate(self.statements):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "wire", "inout"):
                width = 1
                rest = tokens[1:]
                if rest and rest[0] == "[":
                    width = abs(int(rest[1]) - int(rest[3])) + 1
                    rest = rest[5:]
                for name in rest:
                    if name == ",":
                        continue
                    name = name.lstrip("\\")
                    self.widths[name] = width
                    if tokens[0] == "input":
                        self.inputs.append(name)
                    elif tokens[0] == "output":
                        self.outputs.append(name)
                continue
            if tokens[0] == "assign":
                raise SystemExit(f"eco_cones: assign statements are not read: {statement.strip()[:80]}")
            master = tokens[0]
            name = tokens[1].lstrip("\\")
            instance = Instance(name, master)
            position = 3
            while position < len(tokens):
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    close = self.matching(tokens, position + 2)
                    instance.pins[pin] = self.bits(tokens[position + 3:close])
                    position = close + 1
                else:
                    position += 1
            self.instances[name] = instance
            self.statement_of[name] = number

    @staticmethod
    def matching(tokens, open_index):
        depth = 0
        for index in range(open_index, len(tokens)):
            if tokens[index] == "(":
                depth += 1
            elif tokens[index] == ")":
                depth -= 1
                if depth == 0:
                    return index
        raise SystemExit("eco_cones: unbalanced connection")

    def bits(self, tokens):
        tokens = [t for t in tokens if t not in ("{", "}")]
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == ",":
                index += 1
                continue
            if "'" in token:
                size, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                bits += [f"const:{(number >> k) & 1}" for k in reversed(range(int(size)))]
                index += 1
                continue
            name = token.lstrip("\\")
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                bit = f"{name}[{tokens[index + 2]}]"
                self.spelling[bit] = (token + " " if token.startswith("\\") else token) + f"[{tokens[index + 2]}]"
                self.vector_bits.add(bit)
                bits.append(bit)
                index += 4
                continue
            width = self.widths.get(name, 1)
            if width > 1:
                for k in reversed(range(width)):
                    self.vector_bits.add(f"{name}[{k}]")
                    self.spelling[f"{name}[{k}]"] = (token + " " if token.startswith("\\") else token) + f"[{k}]"
                    bits.append(f"{name}[{k}]")
            else:
                self.spelling[name] = token + " " if token.startswith("\\") else token
                bits.append(name)
            index += 1
        return bits


def port_bits(netlist, names):
    bits = []
    for name in names:
        width = netlist.widths[name]
        bits += [name] if width == 1 else [f"{name}[{k}]" for k in range(width)]
    return bits


def random_value(name):
    return int.from_bytes(hashlib.shake_256(name.encode()).digest(WIDTH // 8), "little")


# Rare conditions (a flag byte of zero, a code inside the box) are reached by
# rounds in which the bits of each register word lean towards 0 or 1 together.
ROUNDS = 64
ROUND_WIDTH = 1024


def word_of(name):
    base = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]$", "", base)


def biased_value(name):
    value = 0
    round_mask = (1 << ROUND_WIDTH) - 1
    for round_number in range(ROUNDS):
        words = [random_value(f"{name}:{round_number}:{k}") & round_mask for k in range(4)]
        weight = hashlib.shake_256(f"{word_of(name)}:{round_number}".encode()).digest(1)[0] % 3
        if round_number == 0 or weight == 0:
            word = words[0]
        elif weight == 1:
            word = words[0] & words[1] & words[2] & words[3]
        else:
            word = words[0] | words[1] | words[2] | words[3]
        value |= word << (round_number * ROUND_WIDTH)
    return value


# simulation
class Simulation:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.leaf = {}
        self.value = {"const:0": 0, "const:1": MASK}
        self.driver = {}
        self.loads = {}
        functions = {}
        gates = []
        for bit in port_bits(netlist, netlist.inputs):
            self.leaf[bit] = ("port:" + bit, False)
            self.value[bit] = random_value("port:" + bit)
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None and not instance.pins:
                continue
            if cell is None:
                raise SystemExit(f"eco_cones: no library cell {instance.master} for {instance.name}")
            for pin, nets in instance.pins.items():
                if pin in cell.outputs:
                    for k, net in enumerate(nets):
                        self.driver[net] = (instance, pin)
                else:
                    for net in nets:
                        self.loads.setdefault(net, []).append((instance, pin))
            if cell.sequential:
                self.start_state(instance, cell)
            elif cell.outputs:
                gates.append(instance)
                for pin, function in cell.outputs.items():
                    if function is None:
                        raise SystemExit(f"eco_cones: {cell.name}.{pin} has no function")
                    functions[(cell.name, pin)] = compile(to_python(function), cell.name, "eval")
        self.functions = functions
        self.order = self.sort(gates)
        for instance in self.order:
            cell = cells[instance.master]
            scope = {"MASK": MASK}
            for pin in cell.inputs:
                net = instance.pins.get(pin, [None])[0]
                if net is None:
                    continue
                scope[pin] = self.value[net]
            for pin in cell.outputs:
                if pin in instance.pins:
                    self.value[instance.pins[pin][0]] = eval(functions[(cell.name, pin)], scope) & MASK

    def start_state(self, instance, cell):
        for pin, nets in instance.pins.items():
            if pin not in cell.outputs:
                continue
            function = cell.outputs[pin]
            if function is not None and cell.next_state is not None:
                # flip-flops: the state is the last D, and QN its inverse
                if function != "IQN" or not cell.next_state.startswith(("!D", "(!D")):
                    raise SystemExit(f"eco_cones: unknown flip-flop form {cell.name}")
                self.leaf[nets[0]] = ("reg:" + instance.name, True)
                self.value[nets[0]] = ~random_value("reg:" + instance.name) & MASK
            else:
                for k, net in enumerate(nets):
                    key = f"out:{instance.name}:{pin}:{len(nets) - 1 - k}"
                    self.leaf[net] = (key, False)
                    self.value[net] = random_value(key)

    def sort(self, gates):
        pending = {}
        waiting = {}
        ready = []
        for instance in gates:
            cell = self.cells[instance.master]
            count = 0
            for pin in cell.inputs:
                for net in instance.pins.get(pin, []):
                    if net not in self.value:
                        count += 1
                        waiting.setdefault(net, []).append(instance)
            pending[instance.name] = count
            if count == 0:
                ready.append(instance)
        order = []
        known = set(self.value)
        while ready:
            instance = ready.pop()
            order.append(instance)
            for pin in self.cells[instance.master].outputs:
                for net in instance.pins.get(pin, []):
                    if net in known:
                        continue
                    known.add(net)
                    for load in waiting.get(net, []):
                        pending[load.name] -= 1
                        if pending[load.name] == 0:
                            ready.append(load)
        if len(order) != len(gates):
            stuck = [name for name, count in pending.items() if count][:5]
            raise SystemExit(f"eco_cones: loop or undriven input at {stuck}")
        return order

    def cone_gates(self, nets):
        """The gates in the transitive fan-in of nets, in evaluation order."""
        wanted = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            driver = self.driver.get(net)
            if driver is None or net in self.leaf:
                continue
            instance = driver[0]
            if instance.name in wanted:
                continue
            wanted.add(instance.name)
            for pin in self.cells[instance.master].inputs:
                stack.extend(instance.pins.get(pin, []))
        return [instance for instance in self.order if instance.name in wanted]

    def evaluate_biased(self, gates, leaf_value, full):
        """Values of a cone, with leaf_value(net, key, inverted) at its leaves."""
        value = {"const:0": 0, "const:1": full}

        def read(net):
            if net in value:
                return value[net]
            if net in self.leaf:
                key, inverted = self.leaf[net]
                value[net] = leaf_value(net, key, inverted)
            else:
                raise SystemExit(f"eco_cones: {net} is neither a leaf nor driven in the cone")
            return value[net]

        for instance in gates:
            cell = self.cells[instance.master]
            scope = {"MASK": full}
            for pin in cell.inputs:
                if pin in instance.pins:
                    scope[pin] = read(instance.pins[pin][0])
            for pin in cell.outputs:
                if pin in instance.pins:
                    value[instance.pins[pin][0]] = eval(self.functions[(cell.name, pin)], scope) & full
        return value, read

    def cone_leaves(self, nets):
        leaves = set()
        for instance in self.cone_gates(nets):
            for pin in self.cells[instance.master].inputs:
                for net in instance.pins.get(pin, []):
                    if net in self.leaf:
                        leaves.add(self.leaf[net][0])
        for net in nets:
            if net in self.leaf:
                leaves.add(self.leaf[net][0])
        return leaves


# the patch
FORMS = {
    # name: (master, pins in order of the operands, function of the operands)
    "and": ("AND2x2_ASAP7_75t_L", ["A", "B"], lambda old, g, h, full: old & g),
    "or": ("OR2x2_ASAP7_75t_L", ["A", "B"], lambda old, g, h, full: old | g),
    "or_and": ("AO21x1_ASAP7_75t_L", ["B", "A1", "A2"], lambda old, g, h, full: old | (g & h)),
    "and_or": ("OA21x2_ASAP7_75t_L", ["B", "A1", "A2"], lambda old, g, h, full: old & (g | h)),
}
INVERTER = ("INVx1_ASAP7_75t_L", "A", "Y")


def odb_name(netlist, net):
    if net in netlist.vector_bits:
        return net
    return net.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="the frozen database's netlist")
    parser.add_argument("--new", required=True, help="the resynthesized netlist")
    parser.add_argument("--changed", required=True, help="changed points, one INSTANCE/PIN a line")
    parser.add_argument("--witnesses", help="values of the leaves where the two netlists differ")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--netlist", required=True, help="the frozen netlist with the patch applied")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    frozen = Simulation(Netlist(args.frozen), cells)
    new = Simulation(Netlist(args.new), cells)
    print(f"eco_cones: frozen {len(frozen.netlist.instances)} cells, new {len(new.netlist.instances)} cells")

    # changed points, as found by the equivalence query
    changed = [line.strip() for line in open(args.changed) if line.strip()]
    if not changed:
        raise SystemExit("eco_cones: no changed point is listed")
    points = []
    for point in changed:
        instance_name, pin = point.rsplit("/", 1)
        if instance_name not in new.netlist.instances or instance_name not in frozen.netlist.instances:
            raise SystemExit(f"eco_cones: {point} is not a register of both netlists")
        new_net = new.netlist.instances[instance_name].pins[pin][0]
        old_net = frozen.netlist.instances[instance_name].pins[pin][0]
        points.append((point, instance_name, pin, new_net, old_net))
        print(f"changed {point}")

    # both cones on biased values; a net of the new cone is matched to a net
    # of the frozen cones, or to the frozen output of the same register or port
    new_gates = new.cone_gates([p[3] for p in points])
    frozen_gates = frozen.cone_gates([p[4] for p in points])
    # Rounds after the biased ones start from each difference that the query
    # found: the leaves of the frozen next state keep the values it gave, and
    # the leaves that only the new function reads run free.
    witnesses = []
    if args.witnesses:
        for witness in json.load(open(args.witnesses)):
            point = next((p for p in points if p[0] == witness["point"]), None)
            if point is None:
                raise SystemExit(f"eco_cones: a witness names {witness['point']}, which is not a changed point")
            free = new.cone_leaves([point[3]]) - frozen.cone_leaves([point[4]])
            fixed = {key: bit for key, bit in witness["leaves"].items() if key not in free}
            witnesses.append(fixed)
    total_rounds = ROUNDS + len(witnesses)
    full = (1 << (ROUND_WIDTH * total_rounds)) - 1
    round_mask = (1 << ROUND_WIDTH) - 1
    print(f"eco_cones: {ROUNDS} biased rounds and {len(witnesses)} rounds from witnesses")

    def leaf_value(net, key, inverted):
        state = biased_value(key)
        pin_value = (~state & ((1 << (ROUND_WIDTH * ROUNDS)) - 1)) if inverted else state
        for number, fixed in enumerate(witnesses):
            if key in fixed:
                word = round_mask if fixed[key] else 0
            else:
                word = random_value(f"{key}:witness:{number}") & round_mask
            pin_value |= word << (ROUND_WIDTH * (ROUNDS + number))
        return pin_value

    new_values, new_read = new.evaluate_biased(new_gates, leaf_value, full)
    frozen_values, frozen_read = frozen.evaluate_biased(frozen_gates, leaf_value, full)
    leaf_net = {key: net for net, (key, inverted) in frozen.leaf.items()}
    by_value = {}
    for net, value in frozen_values.items():
        if net.startswith("const:") or value in (0, full):
            continue
        by_value.setdefault(value, []).append(net)
    print(f"eco_cones: cones of {len(new_gates)} new and {len(frozen_gates)} frozen gates")

    def match(net):
        if net in new.leaf:
            return leaf_net.get(new.leaf[net][0])
        value = new_read(net)
        nets = by_value.get(value)
        if not nets or value in (0, full):
            return None
        return min(nets, key=lambda n: (len(frozen.loads.get(n, [])), n))

    # gates to copy for a net of the new netlist, down to matched nets
    copy_memo = {}

    def copy_set(net):
        if net in copy_memo:
            return copy_memo[net]
        if match(net) is not None:
            copy_memo[net] = frozenset()
            return copy_memo[net]
        driver = new.driver.get(net)
        if driver is None or cells[driver[0].master].sequential:
            raise SystemExit(f"eco_cones: {net} reaches a register or port that the frozen netlist lacks")
        instance = driver[0]
        gates = {instance.name}
        for pin in cells[instance.master].inputs:
            for input_net in instance.pins.get(pin, []):
                if input_net.startswith("const:"):
                    raise SystemExit(f"eco_cones: constant input {instance.name}/{pin}")
                gates |= copy_set(input_net)
        copy_memo[net] = frozenset(gates)
        return copy_memo[net]

    # operands: nets of the new cones by biased value, with their copy cost
    operands = {}
    for instance in new_gates:
        for pin in cells[instance.master].outputs:
            net = instance.pins.get(pin, [None])[0]
            if net is None:
                continue
            value = new_read(net)
            if value in (0, full):
                continue
            cost = len(copy_set(net))
            for polarity, operand_value in ((False, value), (True, ~value & full)):
                extra = 1 if polarity else 0
                known = operands.get(operand_value)
                if known is None or cost + extra < known[2]:
                    operands[operand_value] = (net, polarity, cost + extra)

    # each point: the new cone, or the frozen next state with the difference
    plans = {}
    for point, instance_name, pin, new_net, old_net in points:
        cone_cost = len(copy_set(new_net))
        best = ("cone", cone_cost, None)
        old_value = frozen_read(old_net)
        target = new_read(new_net)
        others = [frozen_read(p[4]) for p in points if p[0] != point and p[1].rsplit(".", 1)[0] == instance_name.rsplit(".", 1)[0]]
        other_nets = [p[4] for p in points if p[0] != point and p[1].rsplit(".", 1)[0] == instance_name.rsplit(".", 1)[0]]
        for form in ("and", "or"):
            # the operand that the form needs, where the frozen next state leaves it free
            for operand_value, (net, polarity, cost) in operands.items():
                if FORMS[form][2](old_value, operand_value, None, full) == target and cost + 1 < best[1]:
                    best = (form, cost + 1, (net, polarity, None))
        for form in ("or_and", "and_or"):
            for other_net, other_value in zip(other_nets, others):
                for operand_value, (net, polarity, cost) in operands.items():
                    if FORMS[form][2](old_value, operand_value, other_value, full) == target and cost + 1 < best[1]:
                        best = (form, cost + 1, (net, polarity, other_net))
        plans[point] = best
        print(f"plan {point}: {best[0]}, {best[1]} cells (the whole cone: {cone_cost})")

    # build the patch
    new_cells = []
    new_nets = []
    net_of = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    def realize(net):
        """A net of the frozen design that carries the value of a new-netlist net."""
        if net in net_of:
            return net_of[net]
        twin = match(net)
        if twin is not None:
            net_of[net] = ("frozen", twin)
            return net_of[net]
        instance = new.driver[net][0]
        cell = cells[instance.master]
        pins = {}
        for pin in cell.inputs:
            if pin in instance.pins:
                pins[pin] = realize(instance.pins[pin][0])
        output = fresh("net")
        new_nets.append(output)
        for pin in cell.outputs:
            if pin in instance.pins:
                if instance.pins[pin][0] == net:
                    pins[pin] = ("new", output)
                else:
                    raise SystemExit(f"eco_cones: {instance.master} has several outputs")
        new_cells.append({"name": fresh("cell"), "master": instance.master, "pins": pins, "copy_of": instance.name})
        net_of[net] = ("new", output)
        return net_of[net]

    def inverted(reference):
        output = fresh("net")
        new_nets.append(output)
        master, input_pin, output_pin = INVERTER
        new_cells.append({"name": fresh("cell"), "master": master, "pins": {input_pin: reference, output_pin: ("new", output)}})
        return ("new", output)

    rewires = []
    for point, instance_name, pin, new_net, old_net in points:
        form, cost, operand = plans[point]
        if form == "cone":
            source = realize(new_net)
        else:
            net, polarity, other_net = operand
            operand_reference = realize(net)
            if polarity:
                operand_reference = inverted(operand_reference)
            master, pin_order, _ = FORMS[form]
            output = fresh("net")
            new_nets.append(output)
            connections = {pin_order[0]: ("frozen", old_net), pin_order[1]: operand_reference}
            if other_net is not None:
                connections[pin_order[2]] = ("frozen", other_net)
            connections["Y"] = ("new", output)
            new_cells.append({"name": fresh("cell"), "master": master, "pins": connections})
            source = ("new", output)
        rewires.append({"point": point, "instance": instance_name, "pin": pin, "old": old_net, "net": source})

    # gates of the frozen design that drive nothing once the points are rewired
    loads = {net: list(entries) for net, entries in frozen.loads.items()}
    for rewire in rewires:
        loads[rewire["old"]] = [entry for entry in loads[rewire["old"]]
                                if not (entry[0].name == rewire["instance"] and entry[1] == rewire["pin"])]
    for cell in new_cells:
        for pin, reference in cell["pins"].items():
            if reference[0] == "frozen" and pin in cells[cell["master"]].inputs:
                loads.setdefault(reference[1], []).append((None, pin))
    outputs = set(port_bits(frozen.netlist, frozen.netlist.outputs))
    swept = []
    candidates = [rewire["old"] for rewire in rewires]
    while candidates:
        net = candidates.pop()
        if loads.get(net) or net in outputs or net not in frozen.driver:
            continue
        instance = frozen.driver[net][0]
        cell = cells[instance.master]
        if cell.sequential or instance.name in swept:
            continue
        swept.append(instance.name)
        for pin in cell.inputs:
            for input_net in instance.pins.get(pin, []):
                loads[input_net] = [entry for entry in loads.get(input_net, []) if entry[0] is not instance]
                candidates.append(input_net)

    print(f"eco_cones: {len(new_cells)} cells added, {len(swept)} cells swept, {len(rewires)} pins rewired")
    report = {
        "changed": changed,
        "plans": {point: {"form": plan[0], "cells": plan[1]} for point, plan in plans.items()},
        "cells_added": [cell["name"] for cell in new_cells],
        "masters": {cell["name"]: cell["master"] for cell in new_cells},
        "cells_swept": swept,
        "rewired": [rewire["point"] for rewire in rewires],
    }
    json.dump(report, open(args.json, "w"), indent=2)
    write_netlist(frozen.netlist, new_cells, new_nets, rewires, swept, args.netlist)
    write_tcl(frozen.netlist, new_cells, new_nets, rewires, swept, args.tcl)


def spelled(netlist, reference):
    kind, net = reference
    if kind == "new":
        return net
    return netlist.spelling.get(net) or ("\\" + net + " " if not re.fullmatch(r"[A-Za-z_]\w*", net) else net)


def write_netlist(netlist, new_cells, new_nets, rewires, swept, path):
    statements = list(netlist.statements)
    for rewire in rewires:
        number = netlist.statement_of[rewire["instance"]]
        replacement = f".{rewire['pin']}({spelled(netlist, rewire['net'])})"
        text, count = re.subn(r"\.%s\s*\([^()]*\)" % re.escape(rewire["pin"]),
                              lambda found: replacement, statements[number])
        if count != 1:
            raise SystemExit(f"eco_cones: pin {rewire['point']} not found once in the netlist")
        statements[number] = text
    for name in swept:
        statements[netlist.statement_of[name]] = ""
    wires = "".join(f"\n  wire {net};" for net in new_nets)
    added = []
    for cell in new_cells:
        pins = ", ".join(f".{pin}({spelled(netlist, reference)})" for pin, reference in cell["pins"].items())
        added.append(f"\n  {cell['master']} {cell['name']} ({pins})")
    body = ";".join(statement for statement in statements if statement.strip() or statement == statements[-1])
    with open(path, "w") as output:
        output.write(netlist.head + wires + body.rstrip() + ";".join(added) + ";\nendmodule\n")


def write_tcl(netlist, new_cells, new_nets, rewires, swept, path):
    lines = [
        "set block [ord::get_db_block]",
        "set db [ord::get_db]",
        "set ::eco_rewired_nets {}",
        "proc eco_find {kind name} {",
        "  set object [$::block find$kind $name]",
        "  if {$object eq \"NULL\"} {",
        "    error \"eco: no $kind $name in the database\"",
        "  }",
        "  return $object",
        "}",
    ]

    def tcl_net(reference):
        kind, net = reference
        if kind == "new":
            return f"[eco_find Net {net}]"
        return "[eco_find Net {%s}]" % odb_name(netlist, net)

    for net in new_nets:
        lines.append(f"odb::dbNet_create $block {net}")
    for cell in new_cells:
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {cell['master']}] {cell['name']}]")
        for pin, reference in cell["pins"].items():
            lines.append(f"[$inst findITerm {pin}] connect {tcl_net(reference)}")
    for rewire in rewires:
        lines.append("set iterm [[eco_find Inst {%s}] findITerm %s]" % (odb_name(netlist, rewire["instance"]), rewire["pin"]))
        lines.append("lappend ::eco_rewired_nets [$iterm getNet]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect {tcl_net(rewire['net'])}")
    for name in swept:
        lines.append("set inst [eco_find Inst {%s}]" % odb_name(netlist, name))
        lines.append("foreach iterm [$inst getITerms] {")
        lines.append("  if {[$iterm getNet] ne \"NULL\" && [[$iterm getNet] getSigType] eq \"SIGNAL\"} {")
        lines.append("    lappend ::eco_rewired_nets [$iterm getNet]")
        lines.append("  }")
        lines.append("}")
        lines.append("odb::dbInst_destroy $inst")
    lines.append("set kept {}")
    lines.append("foreach net [lsort -unique $::eco_rewired_nets] {")
    lines.append("  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {")
    lines.append("    odb::dbNet_destroy $net")
    lines.append("  } else {")
    lines.append("    lappend kept $net")
    lines.append("  }")
    lines.append("}")
    lines.append("set ::eco_rewired_nets $kept")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
