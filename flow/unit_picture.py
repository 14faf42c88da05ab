#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# unit, instance name patterns, colour
UNITS = [
    ("lanes and input slice", (r"g_lane\[", r"u_in_slice\b"), 0xE6194B),
    ("banks", (r"g_bank\[",), 0x3CB44B),
    ("crossbar", (r"u_crossbar\b",), 0x4363D8),
    ("eviction collector", (r"u_evict_collect\b",), 0xF58231),
    ("averaging", (r"g_average\[",), 0x911EB4),
    ("beat merge and sorter", (r"u_beat_merge\b", r"u_sorter\b"), 0x42D4F4),
    ("window", (r"u_window\b",), 0xF032E6),
    ("output slice", (r"u_out_slice\b",), 0xBFEF45),
    ("spill", (r"u_spill\b",), 0xFABED4),
    ("APB registers and crossings", (r"u_apb_regs\b", r"u_config_cdc\b", r"u_frame_ctrl\b",
                                     r"u_core_reset\b", r"u_apb_reset\b"), 0x469990),
    ("spare clusters (release 1.3)", (r"spare_\d+_",), 0x000000),
]
OTHER = ("clock tree, repair and top", 0xA9A9A9)
MACRO_COLOUR = 0x404040


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    units = 1000
    die = None
    components = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if match:
        units = int(match.group(1))
    match = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    if not match:
        sys.exit(f"unit_picture: {path} has no DIEAREA")
    die = [int(value) / units for value in match.groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"unit_picture: {path} has no COMPONENTS")
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, components


def main():
    parser = argparse.ArgumentParser(description="placement picture with each unit's cells in a colour")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, components = read_components(arguments.def_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("vsf")
    layers = []
    for index, (name, _, colour) in enumerate(UNITS + [(OTHER[0], (), OTHER[1])]):
        layers.append((layout.layer(index + 1, 0), name, colour))
    macro_layer = layout.layer(100, 0)
    die_layer = layout.layer(101, 0)
    patterns = [re.compile("|".join(expressions)) for _, expressions, _ in UNITS]

    counts = [0] * len(layers)
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"unit_picture: {master} is in no LEF")
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith("fakeregfile"):
            top.shapes(macro_layer).insert(box)
            continue
        unit = next((index for index, pattern in enumerate(patterns) if pattern.match(name)), len(UNITS))
        counts[unit] += 1
        top.shapes(layers[unit][0]).insert(box)
    top.shapes(die_layer).insert(db.DBox(*die))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    handle = view.load_layout_from_layout(layout) if hasattr(view, "load_layout_from_layout") else None
    if handle is None:
        view.show_layout(layout, False)
    view.clear_layers()

    def add(layer_index, colour, fill=True):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer_index).layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if fill else 1
        properties.width = 0 if fill else 2
        view.insert_layer(view.end_layers(), properties)

    add(die_layer, 0x000000, fill=False)
    add(macro_layer, MACRO_COLOUR)
    for layer_index, _, colour in layers:
        add(layer_index, colour)

    view.max_hier()
    margin = 2.0
    view.zoom_box(db.DBox(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin))
    height = round(arguments.width * (die[3] - die[1] + 2 * margin) / (die[2] - die[0] + 2 * margin))
    view.save_image(arguments.png, arguments.width, height)

    for (layer_index, name, colour), count in zip(layers, counts):
        print(f"unit_picture: #{colour:06x} {name} {count} cells")
    print(f"unit_picture: #{MACRO_COLOUR:06x} macros, {arguments.png}")


if __name__ == "__main__":
    main()
