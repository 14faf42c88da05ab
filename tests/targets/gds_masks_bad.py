#!/usr/bin/env python3
"""The mask comparison on bad inputs: each copy of a good GDS has one change,
and the check must fail on the verdict that the change breaks, or pass and
name the changed mask where the change is one that a metal-only release may
make."""
import argparse
import pathlib
import re
import subprocess
import sys

import klayout.db

HERE = pathlib.Path(__file__).resolve().parent


def run(arguments, new, out):
    command = [sys.executable, str(HERE / "gds_masks.py"), "--start", arguments.gds, "--new", str(new),
               "--layer-map", arguments.layer_map, "--top", arguments.top, "--threads", str(arguments.threads),
               "--out", str(out)]
    result = subprocess.run(command, capture_output=True, text=True)
    failed = {line.split()[0] for line in result.stdout.splitlines() if line.endswith(" FAIL")}
    changed = re.search(r"^note: changed masks: (.*)$", result.stdout, flags=re.M)
    notes = [line for line in result.stdout.splitlines() if line.startswith("note: M1 difference")]
    if changed:
        changed = [] if changed.group(1) == "none" else changed.group(1).split()
    return result.returncode, failed, changed, notes


def first_instance(layout, top, master):
    # the lowest, then leftmost, instance of a cell, so that every run picks the same one
    cell = layout.cell(master)
    if cell is None:
        sys.exit(f"gds_masks_bad: the good GDS has no cell {master}")
    found = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    if not found:
        sys.exit(f"gds_masks_bad: the good GDS places no {master}")
    return min(found, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))


def add_box(layout, top, key, box):
    top.shapes(layout.layer(*key)).insert(box)


def centre_box(top, width, height):
    centre = top.bbox().center()
    return klayout.db.Box(centre.x, centre.y, centre.x + width, centre.y + height)


def add_text(layout, top, key, string):
    top.shapes(layout.layer(*key)).insert(klayout.db.Text(string, klayout.db.Trans(top.bbox().center().to_v())))


def remove_cut(layout, top, key):
    # one via instance is flattened into the top cell without its cut
    via = first_instance(layout, top, "VIA_VIA45")
    cell = layout.cell(via.cell_index)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == key:
            continue
        for shape in cell.shapes(index).each():
            top.shapes(index).insert(shape, via.cplx_trans)
    via.delete()


def m1_at_via(layout, top):
    # M1 widened around the cut of one VIA12, as a new via landing on a pin
    # would widen it
    via = first_instance(layout, top, "VIA_VIA12")
    cut = layout.cell(via.cell_index).bbox_per_layer(layout.layer(21, 0)).transformed(via.cplx_trans)
    add_box(layout, top, (19, 0), cut.enlarged(klayout.db.Vector(40, 0)))


def move_cell(layout, top):
    instance = first_instance(layout, top, "INVx1_ASAP7_75t_L")
    top.transform(instance, klayout.db.Trans(klayout.db.Vector(216, 0)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the released GDS, compared with each copy")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--top", default="vsf")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # name, change, expected exit status, verdicts that must fail (for a layer
    # change, those alone), changed masks of a pass
    cases = [
        ("identical", None, 0, set(), []),
        ("m3_added", lambda layout, top: add_box(layout, top, (30, 0), centre_box(top, 72, 4000)), 0, set(), ["M3"]),
        ("m1_at_via", m1_at_via, 0, set(), ["M1"]),
        ("m5_added", lambda layout, top: add_box(layout, top, (50, 0), centre_box(top, 4000, 96)), 1, {"mask_M5"}, None),
        ("v4_removed", lambda layout, top: remove_cut(layout, top, (45, 0)), 1, {"mask_V4"}, None),
        ("m4_text_added", lambda layout, top: add_text(layout, top, (40, 2), "probe"), 1, {"mask_M4_LABEL"}, None),
        ("cell_moved", move_cell, 1, {"gds_placements"}, None),
        ("unnamed_layer", lambda layout, top: add_box(layout, top, (200, 0), centre_box(top, 400, 400)), 1,
         {"gds_layer_names"}, None),
        ("no_top", lambda layout, top: setattr(top, "name", "vsf_renamed"), 2, set(), None),
        ("truncated", None, 2, set(), None),
    ]

    failures = []
    for name, change, status_wanted, failed_wanted, changed_wanted in cases:
        path = work / f"{name}.gds"
        if name == "truncated":
            data = pathlib.Path(arguments.gds).read_bytes()
            path.write_bytes(data[:len(data) // 2])
        else:
            layout = klayout.db.Layout()
            layout.read(arguments.gds)
            top = layout.cell(arguments.top)
            if change:
                change(layout, top)
            layout.write(str(path))
        status, failed, changed, notes = run(arguments, path, work / f"{name}.rpt")
        if status_wanted == 0:
            ok = status == 0 and not failed and changed == changed_wanted
        elif name in ("m5_added", "v4_removed", "m4_text_added"):
            ok = status == 1 and failed == failed_wanted
        elif status_wanted == 1:
            ok = status == 1 and failed_wanted <= failed
        else:
            ok = status == 2
        if name == "m1_at_via":
            ok = ok and bool(notes) and all("at a V1 of the new layout" in note for note in notes)
        shown = f"changed {' '.join(changed) or 'none'}" if changed is not None else "no list of changed masks"
        print(f"gds_masks_bad {name}: exit {status}, failed {sorted(failed) or 'none'}, {shown} "
              f"{'PASS' if ok else 'FAIL'}", flush=True)
        for note in notes:
            print(f"  {note}", flush=True)
        if not ok:
            failures.append(name)
        path.unlink()
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
