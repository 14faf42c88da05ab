#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re

from layout_files import Unreadable, read_def, read_lefs
from verdicts import Verdicts

UTILIZATION_PCT = 58.0
# the taps are estimated before the rows exist and the core width is rounded
# to the site, so the floorplan may stray a little from the setting
UTILIZATION_TOLERANCE_PCT = 0.5
ASPECT = 1.5
# the core height is a whole number of 8-row steps (2.16 um) and the width
# follows from the area, which moves the aspect by up to 0.02
ASPECT_TOLERANCE = 0.02
# the outline frozen at the RTL freeze (Floorplan, Die and core), and the
# specification's goal on the die area
DIE_UM = (227.610, 151.200)
CORE_UM = (2.160, 2.160, 225.450, 149.040)
DIE_AREA_MAX_UM2 = 34450.0
MACRO_COUNT = 18
MIN_CHANNEL_UM = 14.0
# the chip's clock spine ends at the southwest corner, and 10 um along the
# edges from it counts as at the corner
CORNER_REACH_UM = 10.0
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
VIA_LAYERS = ("M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7")

PIN_SIDES = [
    ("points", ["s_pts_*"], "west"),
    ("voxels", ["m_vox_*"], "east"),
    ("spill", ["m_spl_*"], "north"),
    ("apb_test", ["apb_*", "pclk", "presetn", "scan_*"], "south"),
]
CORNER_PINS = ["clk", "rst_n"]


def flow_setting(path, name):
    text = pathlib.Path(path).read_text() if pathlib.Path(path).is_file() else ""
    found = re.findall(rf"^\s*set\s+{name}\s+([0-9.]+)\s*$", text, re.M)
    if len(found) != 1:
        raise Unreadable(f"{path}: expected one 'set {name}', found {len(found)}")
    return float(found[0])


def macro_box(design, item, lef):
    width, height = (round(size * design.units) for size in lef.macros[item.master].size)
    if item.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (item.x, item.y, item.x + width, item.y + height)


def check_utilization(verdicts, arguments, design, lef):
    setting = 100.0 * flow_setting(arguments.flow_script, "utilization")
    verdicts.check("utilization_setting_pct", f"{setting:g}", f"{UTILIZATION_PCT:g} in {arguments.flow_script}",
                   abs(setting - UTILIZATION_PCT) < 1e-6)

    core = design.core(lef)
    area = 0.0
    for item in design.components.values():
        macro = lef.macros.get(item.master)
        if macro is None:
            raise Unreadable(f"{arguments.floorplan_def}: {item.master} is in no LEF")
        area += macro.size[0] * macro.size[1]
    core_area = design.um(core[2] - core[0]) * design.um(core[3] - core[1])
    measured = 100.0 * area / core_area
    verdicts.check_or_waive("utilization_floorplan_pct", f"{measured:.2f}",
                            f"{UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE_PCT:g}, cells, taps and macros over "
                            f"{core_area:.0f} um2 of core", abs(measured - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                            arguments.utilization_waiver)

    die = design.die
    width, height = design.um(die[2] - die[0]), design.um(die[3] - die[1])
    verdicts.check("die_outline_um", f"{width:.3f} x {height:.3f}",
                   f"{DIE_UM[0]:.3f} x {DIE_UM[1]:.3f}, the frozen outline, from the origin",
                   die[0] == 0 and die[1] == 0 and (width, height) == DIE_UM)
    core_um = tuple(design.um(value) for value in core)
    verdicts.check("core_outline_um", " ".join(f"{value:.3f}" for value in core_um),
                   " ".join(f"{value:.3f}" for value in CORE_UM) + ", the frozen core",
                   all(abs(a - b) < 0.0005 for a, b in zip(core_um, CORE_UM)))
    verdicts.check("die_area_um2", f"{width * height:.1f}", f"at most {DIE_AREA_MAX_UM2:g}",
                   width * height <= DIE_AREA_MAX_UM2)
    aspect = width / height
    verdicts.check("die_aspect", f"{aspect:.3f}",
                   f"{ASPECT:g} +- {ASPECT_TOLERANCE:g}, {width:.3f} um east-west by {height:.3f} um",
                   abs(aspect - ASPECT) <= ASPECT_TOLERANCE and width > height)


def check_macros(verdicts, design, floorplan, lef):
    core = design.core(lef)
    macros = {name: item for name, item in design.components.items() if lef.macros[item.master].cls == "BLOCK"}
    verdicts.check("macro_count", len(macros), f"{MACRO_COUNT}", len(macros) == MACRO_COUNT)

    badly_turned = sorted(name for name, item in macros.items() if item.orient not in ("N", "FN"))
    unplaced = sorted(name for name, item in macros.items() if item.status not in ("PLACED", "FIXED"))
    verdicts.check("macro_orientation", f"{len(macros) - len(badly_turned)}/{len(macros)}",
                   "N or FN" + (f", not {badly_turned[0]} in {macros[badly_turned[0]].orient}" if badly_turned else ""),
                   not badly_turned and not unplaced)

    boxes = {name: macro_box(design, item, lef) for name, item in macros.items() if name not in unplaced}
    outside = sorted(name for name, box in boxes.items()
                     if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3])
    verdicts.check("macro_inside_core", f"{len(boxes) - len(outside)}/{len(macros)}",
                   "inside the core" + (f", not {outside[0]}" if outside else ""),
                   not outside and not unplaced)

    loose = sorted(name for name, box in boxes.items() if box[1] != core[1] and box[3] != core[3])
    verdicts.check("macro_flush_edge", f"{len(boxes) - len(loose)}/{len(macros)}",
                   "on the north or south core edge" + (f", not {loose[0]}" if loose else ""),
                   not loose and not unplaced)

    # a tile is the low and high macro of one wrapper's parent, the west one flipped
    tiles = {}
    for name in boxes:
        tiles.setdefault(name.rsplit(".", 2)[0], []).append(name)
    channels = []
    problems = []
    for parent, names in sorted(tiles.items()):
        if len(names) != 2:
            problems.append(f"{parent} has {len(names)} macros")
            continue
        west, east = sorted(names, key=lambda name: boxes[name][0])
        if macros[west].orient != "FN" or macros[east].orient != "N":
            problems.append(f"{parent} is {macros[west].orient} and {macros[east].orient} from west to east")
        if boxes[west][1] != boxes[east][1]:
            problems.append(f"{parent} macros stand at different heights")
        channel = design.um(boxes[east][0] - boxes[west][2])
        channels.append((channel, parent, boxes[west], boxes[east]))
    narrowest = min(channels) if channels else (0.0, "none")
    verdicts.check("tile_channel_min_um", f"{narrowest[0]:.3f}",
                   f"at least {MIN_CHANNEL_UM:g}, {len(channels)} tiles, narrowest {narrowest[1]}"
                   + (f", {problems[0]}" if problems else ""),
                   narrowest[0] >= MIN_CHANNEL_UM and not problems and len(channels) * 2 == len(macros))

    # every channel keeps other logic out from the floorplan on
    kept = 0
    for channel, parent, west, east in channels:
        for blockage in floorplan.blockages:
            if blockage["kind"] != "PLACEMENT":
                continue
            if any(rect[0] >= west[2] and rect[2] <= east[0] and rect[1] <= west[1] and rect[3] >= west[3]
                   for rect in blockage["rects"]):
                kept += 1
                break
    verdicts.check("tile_channel_keepouts", f"{kept}/{len(channels)}",
                   "a placement blockage over the full height of each channel in the floorplan",
                   bool(channels) and kept == len(channels))
    return boxes


def pin_sides(design, pin):
    die = design.die
    sides = set()
    for _, rect in pin.rects:
        if rect[0] <= die[0]:
            sides.add("west")
        if rect[2] >= die[2]:
            sides.add("east")
        if rect[1] <= die[1]:
            sides.add("south")
        if rect[3] >= die[3]:
            sides.add("north")
    return sides


def check_pins(verdicts, design, boxes):
    signal = {name: pin for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")}
    grouped = set()

    for label, patterns, side in PIN_SIDES:
        members = sorted(name for name in signal if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
        grouped.update(members)
        wrong = [name for name in members if pin_sides(design, signal[name]) != {side}]
        verdicts.check(f"pins_{label}_{side}", f"{len(members) - len(wrong)}/{len(members)}",
                       f"{' '.join(patterns)} on the {side} edge" + (f", not {wrong[0]}" if wrong else ""),
                       bool(members) and not wrong)

    # the plan puts the spill pins above the spill tile and the south group west of the bank row
    spill = [box for name, box in boxes.items() if name.startswith("u_spill.")]
    banks = [box for name, box in boxes.items() if not name.startswith("u_spill.")]
    if not spill or not banks:
        raise Unreadable(f"{design.path}: no spill or bank macros to place the pins against")
    low, high = min(box[0] for box in spill), max(box[2] for box in spill)
    members = [name for name in signal if name.startswith("m_spl_")]
    wrong = [name for name in members if not all(low <= rect[0] and rect[2] <= high for _, rect in signal[name].rects)]
    verdicts.check("pins_spill_over_tile", f"{len(members) - len(wrong)}/{len(members)}",
                   f"x from {design.um(low):.3f} to {design.um(high):.3f} um" + (f", not {wrong[0]}" if wrong else ""),
                   bool(members) and not wrong)
    bank_row = min(box[0] for box in banks)
    members = [name for name in signal if any(fnmatch.fnmatchcase(name, pattern) for pattern in PIN_SIDES[3][1])]
    wrong = [name for name in members if not all(rect[2] <= bank_row for _, rect in signal[name].rects)]
    verdicts.check("pins_apb_test_west_of_banks", f"{len(members) - len(wrong)}/{len(members)}",
                   f"west of the bank row at {design.um(bank_row):.3f} um" + (f", not {wrong[0]}" if wrong else ""),
                   bool(members) and not wrong)

    # distance along the edges from the southwest corner
    die = design.die
    reach = []
    for name in CORNER_PINS:
        pin = signal.get(name)
        if pin is None or not pin.rects:
            reach.append((float("inf"), name))
            continue
        grouped.add(name)
        distance = max(design.um(rect[0] - die[0]) + design.um(rect[1] - die[1]) for _, rect in pin.rects)
        sides = pin_sides(design, pin)
        reach.append((distance if sides & {"south", "west"} else float("inf"), name))
    farthest = max(reach)
    verdicts.check("pins_clock_reset_corner_um", f"{farthest[0]:.3f}",
                   f"at most {CORNER_REACH_UM:g} from the southwest corner, {' '.join(CORNER_PINS)}, farthest {farthest[1]}",
                   farthest[0] <= CORNER_REACH_UM)

    stray = sorted(set(signal) - grouped)
    unplaced = sorted(name for name, pin in signal.items() if pin.status not in ("PLACED", "FIXED") or not pin.rects)
    verdicts.check("pins_placed_and_grouped", f"{len(signal) - len(set(stray) | set(unplaced))}/{len(signal)}",
                   "every signal pin placed and in a group"
                   + (f", not {(stray + unplaced)[0]}" if stray or unplaced else ""),
                   not stray and not unplaced)


def check_routing(verdicts, arguments, lef):
    design = read_def(arguments.routed_def, ("NETS", "ROUTING"))
    via_layers = dict(lef.vias)
    via_layers.update(design.vias)
    wires = {}
    strays = []
    routed = 0
    for name, elements in design.routing.items():
        if elements:
            routed += 1
        for element in elements:
            if element["points"] >= 2 or element["rects"]:
                wires[element["layer"]] = wires.get(element["layer"], 0) + 1
                if element["layer"] not in SIGNAL_LAYERS:
                    strays.append(f"{name} on {element['layer']}")
            for via in element["vias"]:
                if via not in via_layers:
                    raise Unreadable(f"{arguments.routed_def}: net {name} uses via {via}, which no LEF or DEF defines")
                outside = via_layers[via] - set(VIA_LAYERS)
                if outside:
                    strays.append(f"{name} through {via} to {' '.join(sorted(outside))}")
    if routed == 0:
        raise Unreadable(f"{arguments.routed_def}: no net has routing")
    verdicts.check("signal_layers", len(strays), f"wires on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} only, "
                   f"{routed} routed nets" + (f", not {strays[0]}" if strays else ""), not strays)
    verdicts.note("signal wires by layer " + ", ".join(f"{layer} {wires[layer]}" for layer in sorted(wires)))


def main(verdicts):
    parser = argparse.ArgumentParser(description="floorplan, pin and routing-layer targets of the layout")
    parser.add_argument("--flow-script", required=True, help="the floorplan script that sets the utilization")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--routed-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization-waiver", help="the reason, where a frozen outline holds the utilization elsewhere")
    arguments = parser.parse_args()

    lef = read_lefs(arguments.lef)
    floorplan = read_def(arguments.floorplan_def, ("COMPONENTS", "BLOCKAGES"))
    check_utilization(verdicts, arguments, floorplan, lef)
    placed = read_def(arguments.placed_def, ("COMPONENTS", "PINS"))
    for item in placed.components.values():
        if item.master not in lef.macros:
            raise Unreadable(f"{arguments.placed_def}: {item.master} is in no LEF")
    boxes = check_macros(verdicts, placed, floorplan, lef)
    check_pins(verdicts, placed, boxes)
    check_routing(verdicts, arguments, lef)
    verdicts.note(f"floorplan {arguments.floorplan_def}, placement {arguments.placed_def}, "
                  f"routing {arguments.routed_def}")


if __name__ == "__main__":
    Verdicts("floorplan").run(main)
