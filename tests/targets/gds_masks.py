#!/usr/bin/env python3
"""Masks that a metal-only change alters: the GDS of the new release against
that of its start, layer by layer, with the same cells at the same places."""
import argparse
import collections
import pathlib
import re
import time

import klayout.db

from layout_files import Unreadable
from verdicts import Verdicts

# the masks that a change in M1 to M4 may touch; M1 changes only where a new
# V1 lands on a pin
METAL_MASKS = ("M1", "V1", "M2", "V2", "M3", "V3", "M4")

# The derived map names only the layers that the DEF is written on. The
# library cells' own layers are named here as in the kit's layer properties
# (asap7.lyp), and 21/1 and 21/2, which those properties lack, by what the
# cells with an M2 pin hold there: the pin's name as text, and copies of the
# pin's V1 cuts.
CELL_LAYERS = {
    (1, 0): "WELL", (1, 251): "WELL.PIN", (2, 0): "FIN", (3, 251): "PSUB.PIN", (8, 0): "DUMMY",
    (10, 0): "GCUT", (11, 0): "ACTIVE", (12, 0): "NSELECT", (13, 0): "PSELECT", (16, 0): "LIG",
    (17, 0): "LISD", (21, 1): "V1.TEXT", (21, 2): "V1.PINCUT", (88, 0): "SDT", (97, 0): "SLVT",
    (98, 0): "LVT", (99, 0): "SRAMDRC", (110, 0): "SRAMVT",
}
VIA_CELL = re.compile(r"^VIA_")


def layer_names(path):
    file = pathlib.Path(path)
    text = file.read_text() if file.is_file() else ""
    names = {(int(layer), int(datatype)): name for name, layer, datatype in re.findall(r"'([^':]+) : (\d+)/(\d+)'", text)}
    if not names:
        raise Unreadable(f"{path}: no layer map")
    for key, name in CELL_LAYERS.items():
        names.setdefault(key, name)
    return names


def read_gds(path, top_name):
    file = pathlib.Path(path)
    if not file.is_file() or file.stat().st_size == 0:
        raise Unreadable(f"{file} is missing or empty")
    layout = klayout.db.Layout()
    try:
        layout.read(str(file))
    except RuntimeError as error:
        raise Unreadable(f"{file}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if top_name not in tops:
        raise Unreadable(f"{file}: no top cell {top_name}, top cells {tops or 'none'}")
    return layout


def layer_index(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        index = layout.layer(*key)
    return index


def placements(layout, top):
    # library cells placed in the top cell, by master and transformation
    found = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if VIA_CELL.match(name):
            continue
        if instance.is_regular_array():
            for a in range(instance.na):
                for b in range(instance.nb):
                    shift = klayout.db.ICplxTrans(1.0, 0.0, False, instance.a * a + instance.b * b)
                    found[(name, str(shift * instance.cplx_trans))] += 1
        else:
            found[(name, str(instance.cplx_trans))] += 1
    return found


def texts(top, index):
    found = collections.Counter()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = klayout.db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def has_texts(layout, index):
    return any(next(cell.shapes(index).each(klayout.db.Shapes.STexts), None) is not None for cell in layout.each_cell())


def main(verdicts):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="GDS of the released layout")
    parser.add_argument("--new", required=True, help="GDS of the metal-only change")
    parser.add_argument("--layer-map", required=True, help="the derived technology's KLayout file")
    parser.add_argument("--top", default="vsf")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=50.0)
    parser.add_argument("--out", required=True, help="report of the layer table and the changed masks")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.unlink(missing_ok=True)
    names = layer_names(arguments.layer_map)
    start = read_gds(arguments.start, arguments.top)
    new = read_gds(arguments.new, arguments.top)
    if abs(start.dbu - new.dbu) > 1e-12:
        raise Unreadable(f"database units differ: {start.dbu} and {new.dbu}")
    tops = {start: start.cell(arguments.top), new: new.cell(arguments.top)}

    # the same cells at the same places
    start_cells = {cell.name for cell in start.each_cell() if not VIA_CELL.match(cell.name)}
    new_cells = {cell.name for cell in new.each_cell() if not VIA_CELL.match(cell.name)}
    only = [f"{name} only in the start" for name in sorted(start_cells - new_cells)]
    only += [f"{name} only in the new layout" for name in sorted(new_cells - start_cells)]
    for label, layout in (("start", start), ("new layout", new)):
        only += [f"{cell.name} is another top cell of the {label}" for cell in layout.top_cells()
                 if cell.name != arguments.top]
    verdicts.check("gds_cells", f"{len(start_cells)}/{len(new_cells)}",
                   f"the same library cells in both under the one top cell {arguments.top}, via cells aside"
                   + (f"; {only[0]}" if only else ""), not only)
    start_places = placements(start, tops[start])
    new_places = placements(new, tops[new])
    moved = sorted((start_places - new_places).items()) + sorted((new_places - start_places).items())
    moved_text = ""
    if moved:
        (cell, place), _ = moved[0]
        side = "start" if (cell, place) in start_places else "new layout"
        moved_text = f"; {cell} at {place} only in the {side}"
    verdicts.check("gds_placements", sum((start_places - new_places).values()) + sum((new_places - start_places).values()),
                   f"no instance of the {sum(start_places.values())} library cells added, removed or moved" + moved_text,
                   not moved)

    keys = sorted({(info.layer, info.datatype) for layout in (start, new)
                   for index in layout.layer_indexes() for info in [layout.get_info(index)]})
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    verdicts.check("gds_layer_names", len(unnamed),
                   "every layer of both files named by the layer map or the script's table"
                   + (f"; no name for {' '.join(unnamed)}" if unnamed else ""), not unnamed)

    # flat XOR of every layer, in tiles
    processor = klayout.db.TilingProcessor()
    processor.threads = arguments.threads
    processor.dbu = start.dbu
    processor.tile_size(arguments.tile_um, arguments.tile_um)
    differences = {}
    script = []
    for number, key in enumerate(keys):
        processor.input(f"a{number}", start, tops[start].cell_index(), layer_index(start, key))
        processor.input(f"b{number}", new, tops[new].cell_index(), layer_index(new, key))
        differences[key] = klayout.db.Region()
        processor.output(f"x{number}", differences[key])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    began = time.time()
    processor.execute("gds_masks")
    verdicts.note(f"XOR of {len(keys)} layers in {arguments.tile_um:g} um tiles on {arguments.threads} threads, "
                  f"{time.time() - began:.0f} s")

    # texts, which a region leaves out
    text_changes = {}
    text_count = 0
    for key in keys:
        start_index, new_index = layer_index(start, key), layer_index(new, key)
        if has_texts(start, start_index) or has_texts(new, new_index):
            start_texts, new_texts = texts(tops[start], start_index), texts(tops[new], new_index)
            text_changes[key] = sum((start_texts - new_texts).values()) + sum((new_texts - start_texts).values())
            text_count += sum(start_texts.values())
    verdicts.note(f"{text_count} texts of the start on {len(text_changes)} layers compared by string and place")

    lines = []
    changed = []
    for key in keys:
        name = names.get(key, f"unnamed_{key[0]}_{key[1]}")
        difference = differences[key].merged()
        area = difference.area() * start.dbu * start.dbu
        moved_texts = text_changes.get(key, 0)
        differs = not difference.is_empty() or moved_texts > 0
        allowed = key[1] == 0 and name in METAL_MASKS
        if differs and allowed:
            changed.append(name)
        figure = f"{key[0]}/{key[1]} {area:.4f} um2 {'DIFFERS' if differs else 'SAME'}"
        if moved_texts:
            figure += f" ({moved_texts} texts differ)"
        lines.append(f"{name} {figure}")
        verdicts.check(f"mask_{name.replace('.', '_')}", figure, "may differ" if allowed else "must be the same", allowed or not differs)

    # each M1 difference against the V1 cuts of both layouts; a via's M1 end
    # cap may only abut its cut, so a cut that touches counts
    m1_notes = []
    m1_key = next((key for key, name in names.items() if name == "M1"), None)
    v1_key = next((key for key, name in names.items() if name == "V1"), None)
    if m1_key in differences and not differences[m1_key].is_empty():
        for polygon in differences[m1_key].merged().each():
            piece = klayout.db.Region(polygon)
            search = polygon.bbox().enlarged(klayout.db.Vector(4, 4))
            where = []
            for label, layout in (("the new layout", new), ("the start", start)):
                cuts = klayout.db.Region(tops[layout].begin_shapes_rec_touching(layer_index(layout, v1_key), search))
                if not piece.interacting(cuts).is_empty():
                    where.append(label)
            box = polygon.bbox().to_dtype(start.dbu)
            place = f"M1 difference at ({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f}) " \
                    f"{piece.area() * start.dbu * start.dbu:.4f} um2"
            m1_notes.append(place + (f" at a V1 of {' and of '.join(where)}" if where else " at no V1 of either layout"))
    for text in m1_notes:
        verdicts.note(text)

    verdicts.note(f"changed masks: {' '.join(changed) or 'none'}")
    report = [f"# {arguments.new} against {arguments.start}", "# layer layer/datatype xor_um2 verdict"] + lines
    report += [f"# {text}" for text in m1_notes]
    report.append(f"changed_masks {' '.join(changed) or 'none'}")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(report) + "\n")


if __name__ == "__main__":
    Verdicts("gds_masks").run(main)
