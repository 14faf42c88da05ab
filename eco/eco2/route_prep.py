#!/usr/bin/env python3
import argparse
import json
import re
import sys

from layout_def import CHANGEABLE_VIAS, Def, Element, Lef, connected, plain, segment_line

TAP_LAYERS = ("M2", "M3", "M4")
# terminals sit on a track of the layer that their via comes from and are
# long enough to land it, because shorter ones off track had no access point
TAP_HALF = {"M2": 18, "M3": 18, "M4": 24}
TAP_TRACKS = {"M2": ("M3", "X"), "M3": ("M4", "Y"), "M4": ("M3", "X")}

# a terminal keeps this clear of vias and wire ends, and half of it is cut
# from the held wire on each side
TAP_CLEAR = 120


def read_changes(path):
    nets = {}
    for line in open(path):
        m = re.match(r"net (\S+)\s+(new|changed)\s+gains \{(.*)\} loses \{(.*)\}", line)
        if m:
            split = lambda text: [tuple(plain(p).rsplit("/", 1)) for p in text.split()]
            nets[plain(m.group(1))] = {"status": m.group(2), "gains": split(m.group(3)), "loses": split(m.group(4))}
    if not nets:
        sys.exit(f"route_prep: no changed nets in {path}")
    return nets


# cut leaf by leaf on wire ends and vias, as the wiring check reads the net,
# because a cut by metal overlap opened the tie nets
def prune(elements, pin_shapes):
    nodes = {}

    def node(layer, x, y):
        return nodes.setdefault((layer, x, y), len(nodes))

    edges = []
    for index, e in enumerate(elements):
        if e.via:
            bottom, top = {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3"), "VIA34": ("M3", "M4"),
                           "VIA45": ("M4", "M5"), "VIA56": ("M5", "M6"), "VIA67": ("M6", "M7")}[e.via]
            x, y, _ = e.points[-1]
            edges.append([index, node(bottom, x, y), node(top, x, y)])
        elif e.patch:
            x, y, _ = e.points[0]
            edges.append([index, node(e.layer, x, y), None])
        else:
            (x1, y1, _), (x2, y2, _) = e.points[0], e.points[1]
            node(e.layer, x1, y1)
            node(e.layer, x2, y2)
    # segments split at every node on their centre line
    pieces = {}
    for index, e in enumerate(elements):
        if e.kind() != "segment":
            continue
        (x1, y1, _), (x2, y2, _) = e.points[0], e.points[1]
        on = sorted({(x, y) for (layer, x, y) in nodes if layer == e.layer and
                     min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and
                     (x == x1 if x1 == x2 else y == y1)})
        pieces[index] = []
        for a, b in zip(on, on[1:]):
            edges.append([index, nodes[(e.layer, *a)], nodes[(e.layer, *b)]])
            pieces[index].append(len(edges) - 1)
        if len(on) == 1:
            edges.append([index, nodes[(e.layer, *on[0])], None])
            pieces[index].append(len(edges) - 1)

    # pins on every layer end the cut, since a VIA23 lands on the M2 shape of
    # the spare flip-flop's D pin. A wire that joins a held one stays, so that
    # the held metal keeps its area.
    terminal = set()
    for (layer, x, y), n in nodes.items():
        if any(l == layer and r[0] <= x <= r[2] and r[1] <= y <= r[3] for l, r in pin_shapes):
            terminal.add(n)
    protected = set()
    for k, (index, a, b) in enumerate(edges):
        if elements[index].held():
            protected.add(k)
            terminal |= {a, b} - {None}
    for k, (index, a, b) in enumerate(edges):
        if (a in terminal or b in terminal) and any(elements[edges[h][0]].held() and {a, b} & {edges[h][1], edges[h][2]}
                                                   for h in protected):
            protected.add(k)

    alive = set(range(len(edges)))
    changed = True
    while changed:
        changed = False
        degree = {}
        for k in alive:
            _, a, b = edges[k]
            if b is None:
                continue
            degree[a] = degree.get(a, 0) + 1
            degree[b] = degree.get(b, 0) + 1
        for k in sorted(alive):
            index, a, b = edges[k]
            if k in protected or b is None:
                continue
            for end in (a, b):
                if degree.get(end, 0) == 1 and end not in terminal:
                    alive.discard(k)
                    changed = True
                    break
        # patches and points left without a wire
        for k in sorted(alive):
            index, a, b = edges[k]
            if b is None and k not in protected and not any(
                    edges[h][2] is not None and a in (edges[h][1], edges[h][2]) for h in alive):
                if a not in terminal:
                    alive.discard(k)
                    changed = True

    kept = []
    for index, e in enumerate(elements):
        mine = [k for k in range(len(edges)) if edges[k][0] == index]
        live = [k for k in mine if k in alive]
        if not live:
            continue
        if e.kind() != "segment" or len(live) == len(mine):
            kept.append(e)
            continue
        # the segment shortened to its live pieces, between node positions
        points = []
        for k in live:
            for n in edges[k][1:]:
                if n is not None:
                    points.append(next(key for key, value in nodes.items() if value == n)[1:])
        (x1, y1, e1), (x2, y2, e2) = e.points[0], e.points[1]
        if x1 == x2:
            lo, hi = min(p[1] for p in points), max(p[1] for p in points)
            p1, p2 = (x1, lo, None), (x1, hi, None)
        else:
            lo, hi = min(p[0] for p in points), max(p[0] for p in points)
            p1, p2 = (lo, y1, None), (hi, y1, None)
        line = segment_line(e.layer, e.taper, p1, p2, False)
        kept.append(Element(line, LEF, None if e.taper else {e.layer: e.width}))
    return kept


def tap_for(elements, targets):
    best = None
    vias = [e.points[-1][:2] for e in elements if e.via]
    for e in elements:
        if e.kind() != "segment" or e.layer not in TAP_LAYERS:
            continue
        (x1, y1, _), (x2, y2, _) = e.points[0], e.points[1]
        vertical = x1 == x2
        lo, hi = (min(y1, y2), max(y1, y2)) if vertical else (min(x1, x2), max(x1, x2))
        fixed = x1 if vertical else y1
        blocked = [v[1] if vertical else v[0] for v in vias if (v[0] if vertical else v[1]) == fixed
                   and lo - TAP_CLEAR <= (v[1] if vertical else v[0]) <= hi + TAP_CLEAR]
        start, step = TRACKS[TAP_TRACKS[e.layer]]
        reach = TAP_CLEAR + TAP_HALF[e.layer]
        position = lo + reach
        position += (start - position) % step
        while position <= hi - reach:
            if all(abs(position - b) >= reach for b in blocked):
                x, y = (fixed, position) if vertical else (position, fixed)
                cost = sum(abs(x - tx) + abs(y - ty) for tx, ty in targets)
                if best is None or cost < best[0]:
                    best = (cost, e, x, y, vertical)
            position += step
    if best is None:
        return None
    cost, e, x, y, vertical = best
    half = e.width // 2
    length = TAP_HALF[e.layer]
    if vertical:
        pin = (x - half, y - length, x + half, y + length)
        cut = (y - length - TAP_CLEAR // 2, y + length + TAP_CLEAR // 2)
    else:
        pin = (x - length, y - half, x + length, y + half)
        cut = (x - length - TAP_CLEAR // 2, x + length + TAP_CLEAR // 2)
    return {"layer": e.layer, "x": x, "y": y, "pin": pin, "segment": e.text, "cut": cut, "vertical": vertical,
            "cost_dbu": cost}


# end extensions written out, so that the held wire keeps its exact metal
def special_lines(elements, cut_segment=None, cut=None):
    lines = []
    for e in elements:
        if e.via:
            x, y, _ = e.points[-1]
            lines.append(f"{e.layer} 0 ( {x} {y} ) {e.via}")
        if e.patch:
            for layer, r in e.shapes[:1]:
                lines.append(f"RECT {layer} ( {r[0]} {r[1]} ) ( {r[2]} {r[3]} )")
        if len(e.points) >= 2:
            (x1, y1, e1), (x2, y2, e2) = e.points[0], e.points[1]
            half = e.width // 2
            e1 = half if e1 is None else e1
            e2 = half if e2 is None else e2
            pieces = [((x1, y1, e1), (x2, y2, e2))]
            if cut_segment is not None and e.text == cut_segment:
                vertical = x1 == x2
                a, b = ((x1, y1, e1), (x2, y2, e2)) if (y1 <= y2 if vertical else x1 <= x2) else \
                    ((x2, y2, e2), (x1, y1, e1))
                pieces = []
                if vertical:
                    pieces.append((a, (a[0], cut[0], 0)))
                    pieces.append(((a[0], cut[1], 0), b))
                else:
                    pieces.append((a, (cut[0], a[1], 0)))
                    pieces.append(((cut[1], a[1], 0), b))
            for p, q in pieces:
                lines.append(f"{e.layer} {e.width} ( {p[0]} {p[1]} {p[2]} ) ( {q[0]} {q[1]} {q[2]} )")
    return lines


def main():
    parser = argparse.ArgumentParser(description="scratch layout and splice plan of the metal-only ECO")
    parser.add_argument("--def", dest="def_file", required=True, help="the patched DEF")
    parser.add_argument("--changes", required=True, help="the change list of the patch stage")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scratch", required=True, help="the scratch DEF to write")
    parser.add_argument("--plan", required=True, help="the splice plan to write (JSON)")
    arguments = parser.parse_args()

    global LEF, TRACKS
    LEF = Lef(arguments.lef)
    layout = Def(arguments.def_file)
    TRACKS = {}
    for line in layout.lines[:layout.sections["COMPONENTS"][0]]:
        m = re.match(r"TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+)", line)
        if m and (m.group(4), m.group(1)) not in TRACKS:
            TRACKS[(m.group(4), m.group(1))] = (int(m.group(2)), int(m.group(3)))
    changes = read_changes(arguments.changes)

    plan = {}
    route_nets = []
    pins_section = []
    kept = {}
    cut = {}
    for name, change in sorted(changes.items()):
        header, elements, pins = layout.net_parts(name, LEF)
        pin_shapes = []
        for inst, pin in pins:
            if inst == "PIN" and change["loses"]:
                sys.exit(f"route_prep: {name} loses a load and has a port; the pruning does not handle ports")
            pin_shapes += layout.pin_shapes(inst, pin, LEF)
        held_layers = sorted({layer for e in elements for layer in e.layers() if e.held()})
        base_layers = sorted({layer for e in elements for layer in e.layers()}, key=lambda l: (len(l), l))
        print(f"route_prep: layers of {name} in the start: {' '.join(base_layers) or 'none'}")
        if change["status"] == "new":
            plan[name] = {"action": "route", "reason": "new net"}
            route_nets.append((name, pins, None))
            continue
        remaining = elements
        if change["loses"]:
            remaining = prune(elements, pin_shapes)
        segments = [e for e in remaining if e.kind() == "segment" and not e.held()]
        gains = change["gains"]
        if not gains:
            plan[name] = {"action": "keep", "reason": "lost loads only", "elements": [e.text for e in remaining],
                          "pruned": len(elements) - len(remaining) if change["loses"] else 0}
            kept[name] = remaining
            continue
        if not segments and not any(e.held() for e in remaining):
            plan[name] = {"action": "route", "reason": "no wire is left that serves a kept pin",
                          "dropped": len(elements)}
            route_nets.append((name, pins, None))
            continue
        targets = []
        for inst, pin in gains:
            shapes = layout.pin_shapes(inst, pin, LEF)
            r = shapes[0][1]
            targets.append(((r[0] + r[2]) // 2, (r[1] + r[3]) // 2))
        tap = tap_for(remaining, targets)
        if tap is None:
            sys.exit(f"route_prep: {name} has no M2 to M4 wire to branch from (held layers {held_layers})")
        branch = f"eco2_branch_{len(route_nets)}"
        plan[name] = {"action": "branch", "reason": "gains a load", "branch": branch, "tap": tap,
                      "elements": [e.text for e in remaining],
                      "pruned": len(elements) - len(remaining) if change["loses"] else 0,
                      "held_layers": held_layers}
        kept[name] = remaining
        cut[name] = tap
        gain_pins = [(inst, pin) for inst, pin in gains]
        route_nets.append((branch, gain_pins, name))
        r = tap["pin"]
        x, y = tap["x"], tap["y"]
        pins_section.append(f"    - {branch} + NET {branch} + DIRECTION INPUT + USE SIGNAL")
        pins_section.append(f"      + PORT")
        pins_section.append(f"        + LAYER {tap['layer']} ( {r[0] - x} {r[1] - y} ) ( {r[2] - x} {r[3] - y} )")
        pins_section.append(f"        + FIXED ( {x} {y} ) N ;")

    # each kept net is held as its own special net under its escaped DEF name,
    # because one held net for all of them met the pins of every net left out
    routed = {name for name, _, _ in route_nets}
    held = []
    held_count = 0
    for name in layout.net_order:
        if name in routed and name not in kept:
            continue
        header, elements, pins = layout.net_parts(name, LEF)
        if name in kept:
            elements = kept[name]
        gains = set(changes[name]["gains"]) if name in changes else set()
        pins = [(inst, pin) for inst, pin in pins if (plain(inst), pin) not in gains]
        use = re.search(r"\+ USE (\S+)", " ".join(header))
        tap = cut.get(name)
        wiring = special_lines(elements, tap["segment"] if tap else None, tap["cut"] if tap else None)
        connections = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
        held.append(f"    - {layout.raw_names[name]} {connections} + USE {use.group(1) if use else 'SIGNAL'}")
        routed_lines = [l for l in wiring if not l.startswith("RECT")]
        for index, line in enumerate(routed_lines):
            held.append(("      + ROUTED " if index == 0 else "      NEW ") + line)
        held += ["      + " + line for line in wiring if line.startswith("RECT")]
        held.append("    ;")
        held_count += 1

    # scratch DEF
    out = []
    lines = layout.lines
    first = min(start for start, _ in layout.sections.values())
    out += lines[:first]
    for section in ("VIAS", "NONDEFAULTRULES", "COMPONENTS"):
        if section in layout.sections:
            start, end = layout.sections[section]
            out += lines[start:end + 1]
    start, end = layout.sections["PINS"]
    count = int(lines[start].split()[1])
    out.append(f"PINS {count + len(pins_section) // 4} ;")
    out += lines[start + 1:end]
    out += pins_section
    out.append("END PINS")
    start, end = layout.sections["SPECIALNETS"]
    count = int(lines[start].split()[1])
    out.append(f"SPECIALNETS {count + held_count} ;")
    out += lines[start + 1:end]
    out += held
    out.append("END SPECIALNETS")
    out.append(f"NETS {len(route_nets)} ;")
    for name, pins, _ in route_nets:
        connections = " ".join(f"( {inst} {pin} )" if inst != "PIN" else f"( PIN {pin} )"
                               for inst, pin in pins)
        if name.startswith("eco2_branch_"):
            connections += f" ( PIN {name} )"
        raw = layout.raw_names.get(name, name)
        out.append(f"    - {raw} {escape_pins(connections)} + USE SIGNAL ;")
    out.append("END NETS")
    out.append("END DESIGN")
    open(arguments.scratch, "w").write("\n".join(out) + "\n")
    plan["_route_nets"] = [name for name, _, _ in route_nets]
    json.dump(plan, open(arguments.plan, "w"), indent=1)
    for name, entry in sorted(plan.items()):
        if name.startswith("_"):
            continue
        extra = f" pruned {entry['pruned']}" if entry.get("pruned") else ""
        extra += f" tap {entry['tap']['layer']} at {entry['tap']['x']} {entry['tap']['y']}" if "tap" in entry else ""
        print(f"route_prep: {name} {entry['action']} ({entry['reason']}){extra}")
    print(f"route_prep: {len(route_nets)} nets to route, {held_count} nets held")


def escape(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def escape_pins(text):
    return re.sub(r"\( (\S+) (\S+) \)", lambda m: f"( {escape(m.group(1))} {m.group(2)} )", text)


if __name__ == "__main__":
    main()
