#!/usr/bin/env python3
import argparse
import json
import sys

from layout_def import CHANGEABLE_METALS, CHANGEABLE_VIAS, Def, Element, Lef, connected, plain


# separate pieces of metal under the pins
def pieces(elements, pins):
    nodes = [e.metal_shapes() for e in elements] + pins
    parent = list(range(len(nodes)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i in range(len(nodes)):
        for j in range(i + 1, len(nodes)):
            if connected(nodes[i], nodes[j]):
                parent[find(i)] = find(j)
    return len({find(len(elements) + k) for k in range(len(pins))})


def main():
    parser = argparse.ArgumentParser(description="splice the scratch wiring into the patched DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the patched DEF")
    parser.add_argument("--routed", required=True, help="the scratch DEF after routing")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lef = Lef(arguments.lef)
    layout = Def(arguments.def_file)
    routed = Def(arguments.routed)
    plan = json.load(open(arguments.plan))
    failures = []
    report = []

    def scratch_elements(name):
        if plain(name) not in routed.nets:
            failures.append(f"{name}: not in the scratch result")
            return []
        _, elements, _ = routed.net_parts(name, lef)
        if not elements:
            failures.append(f"{name}: the router left it unrouted")
        for e in elements:
            bad = (e.layer not in CHANGEABLE_METALS) or (e.via and e.via not in CHANGEABLE_VIAS)
            if bad:
                failures.append(f"{name}: new wiring on a held layer: {e.text}")
        return elements

    new_wiring = {}
    for name, entry in plan.items():
        if name.startswith("_"):
            continue
        header, old, pins = layout.net_parts(name, lef)
        if entry["action"] == "route":
            elements = scratch_elements(name)
            added = elements
        elif entry["action"] == "keep":
            elements = [Element(text, lef, None) for text in entry["elements"]]
            keep_ndr = {e.text: e for e in old}
            elements = [keep_ndr.get(e.text, e) for e in elements]
            added = []
        else:
            kept = [Element(text, lef, None) for text in entry["elements"]]
            keep_ndr = {e.text: e for e in old}
            kept = [keep_ndr.get(e.text, e) for e in kept]
            added = scratch_elements(entry["branch"])
            # the router's stub and patches on a terminal lie inside the net's
            # own wire and are left out, since the wiring check reads them as
            # overlaps. The via onto the terminal stays.
            covered = []
            for e in added:
                if e.via:
                    continue
                inside = all(any(layer == l and r[0] >= q[0] and r[1] >= q[1] and r[2] <= q[2] and r[3] <= q[3]
                                 for k in kept for l, q in k.metal_shapes())
                             for layer, r in e.metal_shapes())
                if inside:
                    covered.append(e)
            added = [e for e in added if e not in covered]
            elements = kept + added
        new_wiring[name] = elements

        # every pin of the net on one piece of metal
        pin_shapes = [layout.pin_shapes(inst, pin, lef) for inst, pin in pins]
        count = pieces(elements, [shapes for shapes in pin_shapes if shapes])
        joined = count == 1
        if not joined:
            failures.append(f"{name}: its pins are on {count} separate pieces of metal")
        report.append(f"{name:32s} {entry['action']:6s} elements {len(old):4d} -> {len(elements):4d}, "
                      f"new {len(added):3d}, pins {len(pins)} {'joined' if joined else 'OPEN'}")

    # the patched DEF with the changed nets' wiring replaced
    out = []
    start, end = layout.sections["NETS"]
    replace = {layout.nets[plain(name)][0]: name for name in new_wiring}
    index = 0
    lines = layout.lines
    while index < len(lines):
        if index in replace:
            name = replace[index]
            first, last = layout.nets[plain(name)]
            header = []
            for line in lines[first:last + 1]:
                s = line.strip()
                if s.startswith("+ ROUTED") or s.startswith("NEW "):
                    break
                header.append(line.rstrip().rstrip(";").rstrip() if s.endswith(";") else line.rstrip())
            out += header
            elements = new_wiring[name]
            for k, e in enumerate(elements):
                out.append("      " + e.as_line(k == 0))
            out[-1] += " ;"
            index = last + 1
            continue
        out.append(lines[index])
        index += 1
    open(arguments.out, "w").write("\n".join(out) + "\n")

    report.append(f"splice: {len(new_wiring)} nets changed, "
                  f"{sum(1 for e in plan.values() if isinstance(e, dict) and e.get('action') == 'route')} routed whole, "
                  f"{sum(1 for e in plan.values() if isinstance(e, dict) and e.get('action') == 'branch')} branched, "
                  f"{sum(1 for e in plan.values() if isinstance(e, dict) and e.get('action') == 'keep')} pruned")
    report += [f"FAIL {f}" for f in failures]
    report.append("splice: FAIL" if failures else "splice: PASS")
    open(arguments.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
