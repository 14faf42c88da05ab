#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import hashlib
import pathlib
import re
import statistics
import subprocess
import sys

TARGETS = pathlib.Path(__file__).resolve().parent.parent / "targets"
sys.path.insert(0, str(TARGETS))

import klayout.db  # noqa: E402

from floorplan import CORNER_PINS, CORNER_REACH_UM, PIN_SIDES  # noqa: E402
from layout_files import Unreadable, open_text, read_def  # noqa: E402
from verdicts import Verdicts  # noqa: E402

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
OBSTRUCTED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
REMOVED_LAYERS = ("M8", "M9", "V7", "V8")
# Floorplan, Pins: horizontal pins on M4 and vertical ones on M5
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
SUPPLY_LAYER = "M7"
# a sourced file, or the procs of the helper that the project's constraints
# source for their port budgets
OUTSIDE = re.compile(r"^source\b|\[\s*source\b|\b(at_mean_arrival|mean_clock_arrival)\b|\bclock_arrival::")


def digest(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable(f"{path} is missing or empty")
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# abstract

class Abstract:
    def __init__(self):
        self.name = None
        self.cls = None
        self.size = None
        self.pins = {}
        self.obstructions = {}


def numbers(words):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise Unreadable(f"LEF: unreadable figures in '{' '.join(words)}'")


def read_abstract(path):
    with open_text(path) as handle:
        lines = [line.replace(";", " ; ").split() for line in handle]
    abstract = Abstract()
    pin = None
    layer = None
    in_obs = False
    for words in lines:
        if not words or words[0].startswith("#"):
            continue
        head = words[0]
        if head == "MACRO":
            if abstract.name is not None:
                raise Unreadable(f"{path}: more than one MACRO")
            abstract.name = words[1]
        elif abstract.name is None:
            continue
        elif head == "CLASS" and pin is None and not in_obs:
            abstract.cls = " ".join(word for word in words[1:] if word != ";")
        elif head == "SIZE" and pin is None:
            abstract.size = (numbers([words[1]])[0], numbers([words[3]])[0])
        elif head == "PIN":
            pin = words[1]
            abstract.pins[pin] = {"direction": None, "use": "SIGNAL", "rects": []}
            layer = None
        elif head == "OBS":
            in_obs = True
            layer = None
        elif head == "DIRECTION" and pin:
            abstract.pins[pin]["direction"] = words[1]
        elif head == "USE" and pin:
            abstract.pins[pin]["use"] = words[1]
        elif head == "LAYER" and (pin or in_obs):
            layer = words[1]
        elif head == "RECT" and (pin or in_obs):
            if layer is None:
                raise Unreadable(f"{path}: a RECT with no LAYER")
            values = [word for word in words[1:] if word not in (";", "MASK")]
            box = tuple(numbers(values[-4:]))
            if pin:
                abstract.pins[pin]["rects"].append((layer, box))
            else:
                abstract.obstructions.setdefault(layer, []).append(box)
        elif head in ("POLYGON", "VIA") and (pin or in_obs):
            raise Unreadable(f"{path}: {head} shapes are not read")
        elif head == "END" and len(words) > 1 and pin and words[1] == pin:
            pin = None
        elif head == "END" and in_obs and len(words) in (1, 2) and words[1:] in ([], [";"]):
            in_obs = False
        elif head == "END" and len(words) > 1 and words[1] == abstract.name:
            break
    if abstract.name is None or abstract.cls is None or abstract.size is None:
        raise Unreadable(f"{path}: no MACRO with a CLASS and a SIZE")
    if not abstract.pins:
        raise Unreadable(f"{path}: the macro has no pins")
    return abstract


def edges(box, size):
    found = set()
    if box[0] <= 0:
        found.add("west")
    if box[2] >= size[0]:
        found.add("east")
    if box[1] <= 0:
        found.add("south")
    if box[3] >= size[1]:
        found.add("north")
    return found


def check_abstract(verdicts, arguments, ports):
    abstract = read_abstract(pathlib.Path(arguments.views) / "vsf.lef")
    layout = read_def(arguments.routed_def, ("PINS",))
    die = tuple(layout.um(value) for value in layout.die)
    verdicts.check("lef_macro", f"{abstract.name} {abstract.cls} {abstract.size[0]:.3f} x {abstract.size[1]:.3f}",
                   f"vsf, CLASS BLOCK, the die of {die[2]:.3f} x {die[3]:.3f} um",
                   abstract.name == "vsf" and abstract.cls == "BLOCK" and die[:2] == (0, 0)
                   and abs(abstract.size[0] - die[2]) < 5e-4 and abs(abstract.size[1] - die[3]) < 5e-4)

    signal = {name: pin for name, pin in abstract.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    unshaped = sorted(name for name, pin in signal.items() if not pin["rects"])
    if unshaped:
        raise Unreadable(f"vsf.lef: pin {unshaped[0]} has no shape")

    names = set(signal)
    directions = {name: pin["direction"] for name, pin in signal.items()}
    wrong = sorted(name for name in names & set(ports) if directions[name] != ports[name].upper())
    missing = sorted(set(ports) - names)
    extra = sorted(names - set(ports))
    verdicts.check("lef_pins_ports", f"{len(names)}/{len(ports)}",
                   "the netlist's ports with their directions"
                   + (f", not {(missing + extra + wrong)[0]}" if missing or extra or wrong else ""),
                   not missing and not extra and not wrong)

    # sides and layers
    grouped = set()
    for label, patterns, side in PIN_SIDES:
        members = sorted(name for name in signal if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
        grouped.update(members)
        off_side = [name for name in members
                    if any(edges(box, abstract.size) != {side} for _, box in signal[name].get("rects"))]
        verdicts.check(f"lef_pins_{label}_{side}", f"{len(members) - len(off_side)}/{len(members)}",
                       f"{' '.join(patterns)} on the {side} edge" + (f", not {off_side[0]}" if off_side else ""),
                       bool(members) and not off_side)

    reach = []
    for name in CORNER_PINS:
        grouped.add(name)
        rects = signal.get(name, {}).get("rects", [])
        sides = set().union(*(edges(box, abstract.size) for _, box in rects)) if rects else set()
        distance = max((box[0] + box[1] for _, box in rects), default=float("inf"))
        reach.append((distance if sides and sides <= {"south", "west"} else float("inf"), name))
    farthest = max(reach)
    verdicts.check("lef_pins_clock_reset_corner_um", f"{farthest[0]:.3f}",
                   f"at most {CORNER_REACH_UM:g} from the southwest corner, {' '.join(CORNER_PINS)}, "
                   f"farthest {farthest[1]}", farthest[0] <= CORNER_REACH_UM)
    stray = sorted(names - grouped)
    verdicts.check("lef_pins_grouped", f"{len(names) - len(stray)}/{len(names)}",
                   "every signal pin in a group" + (f", not {stray[0]}" if stray else ""), not stray)

    off_layer = []
    for name, pin in sorted(signal.items()):
        for layer, box in pin["rects"]:
            sides = edges(box, abstract.size)
            expected = {EDGE_LAYERS[side] for side in sides}
            if len(expected) != 1 or layer not in expected:
                off_layer.append(f"{name} on {layer}")
    verdicts.check("lef_pin_layers", f"{len(signal) - len(off_layer)}/{len(signal)}",
                   "west and east pins on M4, north and south pins on M5"
                   + (f", not {off_layer[0]}" if off_layer else ""), not off_layer)

    # each signal pin exactly where the routed layout has it
    moved = []
    for name, pin in sorted(signal.items()):
        placed = layout.pins.get(name)
        if placed is None:
            moved.append(f"{name} not in the layout")
            continue
        ours = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in pin["rects"])
        theirs = sorted((layer, tuple(round(layout.um(value), 3) for value in box)) for layer, box in placed.rects)
        if ours != theirs:
            moved.append(name)
    verdicts.check("lef_pins_as_routed", f"{len(signal) - len(moved)}/{len(signal)}",
                   f"layer and shape as in {pathlib.Path(arguments.routed_def).name}"
                   + (f", not {moved[0]}" if moved else ""), not moved)

    # obstructions
    covered = {layer: boxes for layer, boxes in abstract.obstructions.items() if boxes}
    missing = [layer for layer in OBSTRUCTED_LAYERS if layer not in covered]
    verdicts.check("lef_obstructions", " ".join(layer for layer in OBSTRUCTED_LAYERS if layer in covered) or "none",
                   "on each of M1 to M7", not missing)
    pin_layers = {layer for pin in abstract.pins.values() for layer, _ in pin["rects"]}
    above = sorted((set(covered) | pin_layers) & set(REMOVED_LAYERS))
    verdicts.check("lef_removed_layers", " ".join(above) or "none",
                   f"no obstruction or pin on {' '.join(REMOVED_LAYERS)}", not above)
    others = sorted(set(covered) - set(OBSTRUCTED_LAYERS))
    if others:
        verdicts.note(f"the abstract also obstructs {' '.join(others)}")

    check_supplies(verdicts, arguments, abstract)


def read_sources(path):
    text = open_text(path).read()
    found = {}
    for net, body in re.findall(r"^sources\.(\w+)\s*=\s*\[(.*)\]\s*$", text, re.M):
        points = re.findall(r'\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]', body)
        found[net] = [(layer, float(x), float(y)) for layer, x, y in points]
    if not found or not all(found.values()):
        raise Unreadable(f"{path}: no feed points")
    return found


def check_supplies(verdicts, arguments, abstract):
    sources = read_sources(arguments.sources)
    uses = {"VDD": "POWER", "VSS": "GROUND"}
    for net, use in uses.items():
        pin = abstract.pins.get(net)
        rects = pin["rects"] if pin else []
        layers = sorted({layer for layer, _ in rects})
        spans = sorted(box[3] - box[1] for _, box in rects)
        full = sum(1 for span in spans if span > 0.9 * abstract.size[1])
        verdicts.check(f"lef_supply_{net}", f"{len(rects)} shapes on {' '.join(layers) or 'no layer'}",
                       f"USE {use}, on {SUPPLY_LAYER} only",
                       pin is not None and pin["use"] == use and layers == [SUPPLY_LAYER])
        if rects:
            verdicts.note(f"{net} pins are {full} of {len(rects)} whole {SUPPLY_LAYER} straps "
                          f"({spans[0]:.3f} to {spans[-1]:.3f} um long), not shapes at the feed points")

        other = abstract.pins.get("VSS" if net == "VDD" else "VDD", {"rects": []})["rects"]
        points = sources.get(net, [])
        off = []
        for layer, x, y in points:
            inside = [box for pin_layer, box in rects
                      if pin_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            shorted = [box for pin_layer, box in other
                       if pin_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if not inside or shorted:
                off.append(f"({x:.3f}, {y:.3f})")
        verdicts.check(f"lef_feed_points_{net}", f"{len(points) - len(off)}/{len(points)}",
                       f"each {net} feed point on a {net} pin shape of its layer and on no other net's"
                       + (f", not {off[0]}" if off else ""), bool(points) and not off)


# netlist

def read_ports(path, module="vsf"):
    text = open_text(path).read()
    start = re.search(rf"^\s*module\s+{module}\b", text, re.M)
    if not start:
        raise Unreadable(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end if end > 0 else len(text)]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise Unreadable(f"{path}: module {module} has no ports")
    return ports


def check_netlist(verdicts, arguments):
    view = pathlib.Path(arguments.views) / "vsf.v"
    same = digest(view) == digest(arguments.proved_netlist)
    verdicts.check("netlist_proved", "same" if same else "differs",
                   f"byte for byte the netlist that the equivalence check proves ({arguments.proved_netlist})", same)
    return read_ports(view)


# liberty

def read_liberty(path):
    pins = {}
    header = {}
    stack = []
    with open_text(path) as handle:
        for line in handle:
            stripped = line.strip()
            group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', stripped)
            if group:
                stack.append((group.group(1), group.group(2)))
                if group.group(1) == "cell":
                    header["cell"] = group.group(2)
                elif group.group(1) == "pin":
                    pins[group.group(2)] = None
                continue
            if stripped.startswith("}"):
                if not stack:
                    raise Unreadable(f"{path}: unbalanced braces")
                stack.pop()
                continue
            attribute = re.match(r"(\w+)\s*:\s*([^;]+);", stripped)
            if not attribute or not stack:
                continue
            key, value = attribute.group(1), attribute.group(2).strip().strip('"')
            kind, name = stack[-1]
            if kind == "library" and key in ("nom_voltage", "nom_temperature"):
                header[key] = float(value)
            elif kind == "pin" and key == "direction":
                pins[name] = value
    if stack:
        raise Unreadable(f"{path}: the file ends inside {stack[-1][0]} {stack[-1][1]}")
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return header, pins


def first_delays(path):
    # the first entry of each clock-to-output table, rise and fall
    text = open_text(path).read()
    values = []
    for block in re.findall(r"timing_type\s*:\s*rising_edge\s*;(.*?)\n\s*\}\s*\n\s*\}", text, re.S):
        for table in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([-0-9.eE]+)", block):
            values.append(float(table))
    if not values:
        raise Unreadable(f"{path}: no clock-to-output table")
    return values


def kit_conditions(directory, corner):
    found = glob.glob(str(pathlib.Path(directory) / f"asap7sc7p5t_INVBUF_LVT_{corner.upper()}_nldm_*.lib*"))
    if len(found) != 1:
        raise Unreadable(f"{directory}: expected one INVBUF LVT library for {corner.upper()}, found {len(found)}")
    conditions = {}
    with open_text(found[0]) as handle:
        for line in handle:
            match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-0-9.]+)", line)
            if match:
                conditions[match.group(1)] = float(match.group(2))
            if len(conditions) == 2:
                break
    if len(conditions) != 2:
        raise Unreadable(f"{found[0]}: no nominal voltage and temperature")
    return conditions


def check_liberty(verdicts, arguments, ports):
    medians = {}
    for corner in CORNERS:
        path = pathlib.Path(arguments.views) / f"vsf_{corner}.lib"
        header, pins = read_liberty(path)
        named = set(pins)
        wrong = sorted(name for name in named & set(ports) if pins[name] != ports[name])
        missing = sorted(set(ports) - named)
        extra = sorted(named - set(ports))
        verdicts.check(f"liberty_{corner}_pins", f"{len(named)}/{len(ports)}",
                       f"cell {header.get('cell')}, the netlist's ports with their directions"
                       + (f", not {(missing + extra + wrong)[0]}" if missing or extra or wrong else ""),
                       header.get("cell") == "vsf" and not missing and not extra and not wrong)

        kit = kit_conditions(arguments.kit_libraries, corner)
        own = (header.get("nom_voltage"), header.get("nom_temperature"))
        verdicts.check(f"liberty_{corner}_conditions", f"{own[0]} V {own[1]} C",
                       f"the kit's {corner.upper()} cells, {kit['nom_voltage']} V {kit['nom_temperature']} C",
                       own == (kit["nom_voltage"], kit["nom_temperature"]))
        medians[corner] = statistics.median(first_delays(path))

    # a view written with another corner loaded takes the slowest delays
    order = " > ".join(f"{corner} {medians[corner]:.1f}" for corner in CORNERS)
    verdicts.check("liberty_corner_order_ps", order, "median clock-to-output, slow above typical above fast",
                   medians["ss"] > medians["tt"] > medians["ff"])


# constraints, parasitics, layout

def check_constraints(verdicts, arguments):
    for mode in MODES:
        path = pathlib.Path(arguments.views) / f"vsf_{mode}.sdc"
        with open_text(path) as handle:
            lines = [line.strip() for line in handle]
        commands = [line for line in lines if line and not line.startswith("#")]
        found = [line for line in commands if OUTSIDE.search(line)]
        clocks = sum(1 for line in commands if line.startswith("create_clock"))
        verdicts.check(f"sdc_{mode}_self_contained", f"{len(found)} lines",
                       f"no source or budget helper among {len(commands)} commands, {clocks} clocks"
                       + (f", not '{found[0][:60]}'" if found else ""), not found and clocks == 2)


def check_parasitics(verdicts, arguments, ports):
    path = pathlib.Path(arguments.views) / "vsf.spef"
    design = None
    nets = 0
    named = {}
    in_ports = False
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*PORTS"):
                in_ports = True
            elif line.startswith("*D_NET"):
                in_ports = False
                nets += 1
            elif in_ports and line.strip() and not line.startswith("*"):
                words = line.split()
                named[words[0].replace("\\", "")] = words[1]
    directions = {"input": "I", "output": "O", "inout": "B"}
    wrong = sorted(name for name in set(named) & set(ports) if named[name] != directions[ports[name]])
    missing = sorted(set(ports) ^ set(named))
    verdicts.check("spef_ports", f"{design} {len(named)}/{len(ports)} ports {nets} nets",
                   "design vsf, the netlist's ports with their directions, and extracted nets"
                   + (f", not {(missing + wrong)[0]}" if missing or wrong else ""),
                   design == "vsf" and nets > 0 and not missing and not wrong)


def check_layout(verdicts, arguments):
    view = pathlib.Path(arguments.views) / "vsf.gds"
    same = digest(view) == digest(arguments.flow_gds)
    verdicts.check("gds_flow_copy", "same" if same else "differs", f"byte for byte {arguments.flow_gds}", same)

    # the project's own layer check, run as it is
    script = TARGETS / "gds_layers.py"
    run = subprocess.run([sys.executable, str(script), "--gds", str(view), "--layer-map", arguments.layer_map],
                         capture_output=True, text=True)
    for line in run.stdout.splitlines():
        print(f"  {line}")
    verdicts.check("gds_layers", f"exit {run.returncode}", f"{script.name} passes on the view", run.returncode == 0)

    # every standard cell that the netlist places has its shapes in the GDS;
    # the kit has no layout for the macro, which stays a black box
    layout = klayout.db.Layout()
    try:
        layout.read(str(view))
    except RuntimeError as error:
        raise Unreadable(f"{view}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    drawn = {cell.name for cell in layout.each_cell()
             if any(not cell.shapes(index).is_empty() for index in layout.layer_indexes())}
    masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", open_text(pathlib.Path(arguments.views) / "vsf.v").read(),
                             re.M))
    empty = sorted(masters - drawn)
    verdicts.check("gds_cells_merged", f"{len(masters) - len(empty)}/{len(masters)}",
                   f"top {' '.join(tops)}, every standard cell of the netlist drawn"
                   + (f", not {' '.join(empty[:3])}" if empty else ""),
                   tops == ["vsf"] and bool(masters) and not empty)
    black_boxes = sorted(cell.name for cell in layout.each_cell() if cell.name.startswith("fakeregfile"))
    verdicts.note(f"macro cells kept as black boxes: {' '.join(black_boxes) or 'none'}")


def main(verdicts):
    parser = argparse.ArgumentParser(description="the hand-off views of the block")
    parser.add_argument("--views", required=True)
    parser.add_argument("--routed-def", required=True, help="the final DEF, for the pin shapes")
    parser.add_argument("--sources", required=True, help="the feed points written by the power grid step")
    parser.add_argument("--proved-netlist", required=True, help="the netlist that the equivalence check proves")
    parser.add_argument("--flow-gds", required=True)
    parser.add_argument("--layer-map", required=True, help="the derived technology's KLayout file")
    parser.add_argument("--kit-libraries", required=True, help="the cell libraries of every corner")
    arguments = parser.parse_args()

    ports = check_netlist(verdicts, arguments)
    check_abstract(verdicts, arguments, ports)
    check_liberty(verdicts, arguments, ports)
    check_constraints(verdicts, arguments)
    check_parasitics(verdicts, arguments, ports)
    check_layout(verdicts, arguments)


if __name__ == "__main__":
    Verdicts("check_views").run(main)
