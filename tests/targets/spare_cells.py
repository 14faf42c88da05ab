#!/usr/bin/env python3
"""Spare cells of a layout against the plan (Floorplan, Spare cells): the
count by kind, tied inputs and open outputs, the spare flip-flops on the
chains and on clk, the distance from every function cell to the spares, and
the spares' area beside the function's starting utilization. After an ECO,
the spares that it used keep their master and place and are exempt from the
tied and open rule, and every spare keeps its dont_touch mark."""
import argparse
import collections
import re

import numpy

from layout_files import Unreadable, read_def, read_lefs, unescape
from scan_chains import Netlist, clock_root, trace
from verdicts import Verdicts

# one cluster of the plan; the tie cell may be either kind
CLUSTER = {"INVx1": 2, "NAND2x1": 2, "NOR2x1": 2, "AND2x2": 1, "AND4x1": 1, "OR2x2": 1, "AO21x1": 1,
           "OAI21x1": 1, "AOI22x1": 1, "XOR2x1": 1, "BUFx2": 1, "SDFHx1": 1, "TIE": 1}
TIES = ("TIELOx1", "TIEHIx1")
SPARE_NAME = re.compile(r"spare_(\d+)_\w+$")
# a cluster's members by row, in their order from the cluster's origin
CLUSTER_ROWS = (("sdfh0", "SDFHx1"), ("inv0", "INVx1"), ("inv1", "INVx1"), ("buf0", "BUFx2")), \
    (("nand20", "NAND2x1"), ("nand21", "NAND2x1"), ("tielo0", "TIELOx1"), ("nor20", "NOR2x1"), ("nor21", "NOR2x1"),
     ("and20", "AND2x2"), ("and40", "AND4x1")), \
    (("or20", "OR2x2"), ("ao210", "AO21x1"), ("oai210", "OAI21x1"), ("aoi220", "AOI22x1"), ("xor20", "XOR2x1"))
MARK = re.compile(r"dont_touch (instance|net) (\S+) ([01])")
NOT_FUNCTION = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def kind_of(master):
    kind = master.split("_ASAP7")[0]
    return "TIE" if kind in TIES else kind


def read_report(path, keys):
    values = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for line in lines:
        words = line.split()
        if words and words[0] in keys:
            values[words[0]] = words[1:]
    missing = [key for key in keys if key not in values]
    if missing:
        raise Unreadable(f"{path}: no line {missing[0]}")
    return values


def read_names(path):
    # the first word of every line that is not a comment
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    names = [line.split()[0] for line in lines if line.strip() and not line.lstrip().startswith("#")]
    if not names:
        raise Unreadable(f"{path}: no used spare listed")
    return names


def read_marks(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    marks = {}
    for line in lines:
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = MARK.fullmatch(line.strip())
        if not match:
            raise Unreadable(f"{path}: unread line '{line}'")
        key = (match.group(1), unescape(match.group(2)))
        if marks.get(key, match.group(3)) != match.group(3):
            raise Unreadable(f"{path}: {key[0]} {key[1]} is listed with 0 and with 1")
        marks[key] = match.group(3)
    if not marks:
        raise Unreadable(f"{path}: no marks")
    return marks


def planned_places(report, lef, cluster, row_height):
    # each member's master, and its place from the cluster's reported origin
    origin = next((line.split()[3:5] for line in report if line.split()[:2] == ["cluster", f"spare_{cluster}"]), None)
    if origin is None:
        return {}
    places = {}
    for row, members in enumerate(CLUSTER_ROWS):
        x = float(origin[0])
        for short, kind in members:
            master = f"{kind}_ASAP7_75t_L"
            if master not in lef.macros:
                raise Unreadable(f"LEF: no {master}")
            places[f"spare_{cluster}_{short}"] = (master, round(x, 3), round(float(origin[1]) + row * row_height, 3))
            x += lef.macros[master].size[0]
    return places


def centre(design, lef, name):
    item = design.components[name]
    width, height = lef.macros[item.master].size
    if item.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return design.um(item.x) + width / 2, design.um(item.y) + height / 2


def main(verdicts):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares-report", required=True, help="the flow's report of the clusters it placed")
    parser.add_argument("--floorplan-report", required=True, help="the floorplan's report of the starting utilization")
    parser.add_argument("--max-distance", type=float, default=20.0)
    parser.add_argument("--list", help="the hand-off list of spares, checked against the DEF")
    parser.add_argument("--used", help="the spares that an ECO used, one instance name first on a line")
    parser.add_argument("--marks", help="the ECO stage's report of dont_touch marks")
    parser.add_argument("--utilization-waiver", help="the reason, where a frozen outline holds the utilization elsewhere")
    arguments = parser.parse_args()

    lef = read_lefs(arguments.lef)
    design = read_def(arguments.def_file, ("COMPONENTS", "PINS", "NETS"))
    netlist = Netlist(design, lef)
    planned = int(read_report(arguments.spares_report, ["clusters"])["clusters"][0])
    floorplan = read_report(arguments.floorplan_report, ["utilization_pct", "core_um"])

    clusters = collections.defaultdict(list)
    for name in design.components:
        match = SPARE_NAME.fullmatch(name)
        if match:
            clusters[int(match.group(1))].append(name)
    if not clusters:
        raise Unreadable(f"{arguments.def_file}: no spare cells (instances named spare_N_*)")
    spares = {name for members in clusters.values() for name in members}
    used = list(dict.fromkeys(read_names(arguments.used))) if arguments.used else []

    # 1. the count by kind: every cluster holds the plan's mix, and the
    # layout holds the clusters that the flow placed
    wrong = []
    by_kind = collections.Counter()
    for index, members in sorted(clusters.items()):
        kinds = collections.Counter(kind_of(design.components[name].master) for name in members)
        by_kind.update(kinds)
        if kinds != collections.Counter(CLUSTER):
            wrong.append(f"cluster {index} holds {dict(kinds - collections.Counter(CLUSTER))} more and "
                         f"{dict(collections.Counter(CLUSTER) - kinds)} fewer than planned")
    expected = {kind: count * planned for kind, count in CLUSTER.items()}
    unfixed = sorted(name for name in spares if design.components[name].status != "FIXED")
    verdicts.check("spare_count_by_kind",
                   f"{len(clusters)} clusters, {len(spares)} cells, " + ", ".join(f"{kind} {by_kind[kind]}" for kind in CLUSTER),
                   f"{planned} clusters as placed, each {sum(CLUSTER.values())} cells of the plan's kinds, at fixed places"
                   + (f"; {wrong[0]}" if wrong else "") + (f"; {unfixed[0]} is not fixed" if unfixed else ""),
                   not wrong and not unfixed and len(clusters) == planned and dict(by_kind) == expected)

    # 2. inputs on the cluster's own tie net, outputs open, used spares aside
    untied = []
    driving = []
    for index, members in sorted(clusters.items()):
        ties = [name for name in members if kind_of(design.components[name].master) == "TIE"]
        tie_nets = {netlist.net_of.get(output) for tie in ties for output in netlist.outputs(tie)}
        tie_nets.discard(None)
        for net in tie_nets:
            strangers = [link for link in design.connections.get(net, [])
                         if link[0] == "PIN" or link[0] not in members]
            # a used tie cell may feed function cells
            if strangers and not any(tie in used for tie in ties):
                untied.append(f"tie net {net} of cluster {index} reaches {strangers[0]}")
        for name in members:
            master = design.components[name].master
            if kind_of(master) == "TIE" or name in used:
                continue
            pins = lef.signal_inputs(master)
            if kind_of(master) == "SDFHx1":
                pins = ["D"]
            for pin in pins:
                if netlist.net_of.get((name, pin)) not in tie_nets:
                    untied.append(f"{name}/{pin} is on {netlist.net_of.get((name, pin))}, not on its cluster's tie net")
            if kind_of(master) == "SDFHx1":
                continue
            for output in netlist.outputs(name):
                net = netlist.net_of.get(output)
                others = [link for link in design.connections.get(net, []) if link != output] if net else []
                if others:
                    driving.append(f"{name}/{output[1]} drives {others[0]}")
    aside = f", {len(used)} used spare{'s' if len(used) > 1 else ''} aside" if used else ""
    verdicts.check("spare_inputs_tied", len(untied),
                   "every spare gate input and spare flip-flop D on its cluster's tie net, which reaches no other cell"
                   + aside + (f"; {untied[0]}" if untied else ""), not untied)
    verdicts.check("spare_outputs_open", len(driving),
                   "no spare gate output drives anything" + aside + (f"; {driving[0]}" if driving else ""), not driving)

    # 3. spare flip-flops on a chain, clocked by clk, shifted by scan_en
    flops = sorted(name for name in spares if kind_of(design.components[name].master) == "SDFHx1")
    ports = sorted(int(match.group(1)) for name in design.pins for match in [re.fullmatch(r"scan_in\[(\d+)\]", name)] if match)
    if not ports:
        raise Unreadable(f"{arguments.def_file}: no scan_in ports")
    clock_cache = {}
    chain_of = collections.defaultdict(list)
    per_chain = collections.Counter()
    for index in ports:
        chain = trace(netlist, index, clock_cache)
        for flop in chain["flops"]:
            chain_of[flop].append(index)
            if flop in spares:
                per_chain[index] += 1
    enable_cache = {}
    problems = []
    for flop in flops:
        if len(chain_of.get(flop, [])) != 1:
            problems.append(f"{flop} is on {len(chain_of.get(flop, []))} chains")
        clock = clock_root(netlist, netlist.net_of.get((flop, "CLK")), clock_cache)
        if clock != "clk":
            problems.append(f"{flop} is clocked by {clock}")
        enable = clock_root(netlist, netlist.net_of.get((flop, "SE")), enable_cache)
        if enable != "scan_en":
            problems.append(f"{flop} shifts on {enable}")
    verdicts.check("spare_flops_chained", f"{len(flops) - len({p.split()[0] for p in problems})}/{len(flops)}",
                   "every spare flip-flop on exactly one chain, clocked by clk, SE on scan_en; per chain "
                   + ", ".join(f"{index}: {per_chain[index]}" for index in ports)
                   + (f"; {problems[0]}" if problems else ""), bool(flops) and not problems)

    # 4. distance from every function cell to the nearest cluster and to the
    # nearest spare of each kind
    function = [name for name, item in design.components.items()
                if name not in spares and not NOT_FUNCTION.match(item.master)
                and lef.macros[item.master].cls.split()[0] == "CORE"]
    if not function:
        raise Unreadable(f"{arguments.def_file}: no function cells")
    cells = numpy.array([centre(design, lef, name) for name in function])

    def farthest(points):
        nearest = numpy.full(len(cells), numpy.inf)
        for point in points:
            nearest = numpy.minimum(nearest, numpy.abs(cells[:, 0] - point[0]) + numpy.abs(cells[:, 1] - point[1]))
        worst = int(numpy.argmax(nearest))
        return float(nearest[worst]), function[worst]

    cluster_centres = [numpy.mean([centre(design, lef, name) for name in members], axis=0) for members in clusters.values()]
    distance, cell = farthest(cluster_centres)
    verdicts.check("spare_cluster_distance_um", f"{distance:.2f}",
                   f"at most {arguments.max_distance:g} from any of {len(function)} function cells to a cluster's centre, "
                   f"farthest {cell}", distance <= arguments.max_distance)
    worst = (0.0, None, None)
    for kind in CLUSTER:
        if kind == "TIE":
            continue
        points = [centre(design, lef, name) for name in spares if kind_of(design.components[name].master) == kind]
        distance, cell = farthest(points)
        if distance > worst[0]:
            worst = (distance, kind, cell)
    verdicts.check("spare_kind_distance_um", f"{worst[0]:.2f}",
                   f"at most {arguments.max_distance:g} from any function cell to the nearest spare of each kind, "
                   f"farthest {worst[2]} from a {worst[1]}", worst[0] <= arguments.max_distance)

    # 5. the function's starting utilization as before, the spares' area beside it
    utilization = float(floorplan["utilization_pct"][0])
    core_width, core_height = (float(value) for value in floorplan["core_um"][:2])
    area = sum(lef.macros[design.components[name].master].size[0] * lef.macros[design.components[name].master].size[1]
               for name in spares)
    verdicts.check_or_waive("spare_utilization", f"{utilization:.2f}% + {area:.1f} um2 of spares ({100 * area / (core_width * core_height):.2f}% of the core)",
                            "the function's starting utilization 58 +/- 0.5% at the floorplan, the spares' area beside it",
                            abs(utilization - 58.0) <= 0.5 and area > 0,
                            arguments.utilization_waiver if area > 0 else None)

    # 6. the hand-off list names every spare with its kind, place, tie net and chain
    if arguments.list:
        try:
            rows = [line.split() for line in open(arguments.list).read().splitlines() if line and not line.startswith("#")]
        except OSError as error:
            raise Unreadable(f"{arguments.list}: {error}")
        differ = []
        listed = {}
        # after a metal-only change the list adds each spare's use: the gate
        # that the used file names for it, else free
        gate_of = {}
        if arguments.used:
            for line in open(arguments.used).read().splitlines():
                words = line.split()
                if words and not words[0].startswith("#"):
                    gate_of[words[0]] = words[2] if len(words) > 2 else "used"
        columns = 9 if arguments.used else 8
        for row in rows:
            if len(row) != columns:
                raise Unreadable(f"{arguments.list}: unread line '{' '.join(row)}'")
            listed[row[0]] = row
        for index, members in sorted(clusters.items()):
            tie_net = next((netlist.net_of.get(output) for name in members
                            if kind_of(design.components[name].master) == "TIE" for output in netlist.outputs(name)), None)
            for name in members:
                item = design.components[name]
                chain = str(chain_of[name][0]) if name in chain_of and len(chain_of[name]) == 1 else "-"
                wanted = [name, item.master.split("_ASAP7")[0], f"{design.um(item.x):.3f}", f"{design.um(item.y):.3f}",
                          item.orient, str(index), str(tie_net), chain]
                if arguments.used:
                    wanted.append(gate_of.get(name, "free"))
                if listed.get(name) != wanted:
                    differ.append(f"{name} is listed as {listed.get(name)}, the layout has {wanted}")
        differ += [f"{name} is listed but is no spare of the layout" for name in sorted(set(listed) - spares)]
        verdicts.check("spare_list", f"{len(listed)}/{len(spares)}",
                       f"{arguments.list} lists every spare with its kind, place, cluster, tie net and chain"
                       + (f"; {differ[0]}" if differ else ""), not differ and len(listed) == len(spares))

    # 7. used spares still stand as placed, with their master
    if used:
        report = open(arguments.spares_report).read().splitlines()
        if not design.rows or design.rows[0]["site"] not in lef.sites:
            raise Unreadable(f"{arguments.def_file}: no row whose site a LEF defines")
        row_height = lef.sites[design.rows[0]["site"]][1]
        problems = []
        for name in used:
            match = SPARE_NAME.fullmatch(name)
            item = design.components.get(name)
            if not match or item is None or name not in spares:
                problems.append(f"{name} is no spare of the layout")
                continue
            planned = planned_places(report, lef, int(match.group(1)), row_height).get(name)
            place = (item.master, round(design.um(item.x), 3), round(design.um(item.y), 3))
            row_orients = {design.components[other].orient for other in clusters[int(match.group(1))]
                           if design.components[other].y == item.y}
            if planned is None:
                problems.append(f"{name} has no planned place in its cluster")
            elif place != planned or item.status != "FIXED":
                problems.append(f"{name} is a {item.status} {place[0]} at ({place[1]:.3f}, {place[2]:.3f}), "
                                f"planned a FIXED {planned[0]} at ({planned[1]:.3f}, {planned[2]:.3f})")
            elif len(row_orients) != 1:
                problems.append(f"{name} is placed {item.orient}, its row holds {' '.join(sorted(row_orients))}")
            pins = [pin for pin, info in lef.macros[item.master].pins.items() if info["use"] not in ("POWER", "GROUND")]
            nets = " ".join(f"{pin}={netlist.net_of.get((name, pin), '-')}" for pin in pins)
            verdicts.note(f"used spare {name} {kind_of(item.master)}: {nets}")
        verdicts.check("spare_used", f"{len(used) - len({problem.split()[0] for problem in problems})}/{len(used)}",
                       f"every spare listed in {arguments.used} in the layout, a FIXED cell of its planned master "
                       "and place in its cluster" + (f"; {problems[0]}" if problems else ""), not problems)

    # 8. every spare and every spare tie net marked dont_touch
    if arguments.marks:
        marks = read_marks(arguments.marks)
        # the spare flip-flops carry no mark, as the base left them, so that
        # the tree builder and the stitcher reach them
        wanted = [("instance", name) for name in sorted(spares)
                  if not kind_of(design.components[name].master).startswith("SDF")]
        for index, members in sorted(clusters.items()):
            wanted += sorted({("net", netlist.net_of[output]) for name in members
                              if kind_of(design.components[name].master) == "TIE"
                              for output in netlist.outputs(name) if output in netlist.net_of})
        unmarked = [f"{kind} {name} is {'missing' if (kind, name) not in marks else 'marked 0'}"
                    for kind, name in wanted if marks.get((kind, name)) != "1"]
        verdicts.check("spare_dont_touch", f"{len(wanted) - len(unmarked)}/{len(wanted)}",
                       f"every spare gate and tie cell and every spare tie net marked dont_touch 1 in {arguments.marks}"
                       + (f"; {unmarked[0]}" if unmarked else ""), not unmarked)


if __name__ == "__main__":
    Verdicts("spare_cells").run(main)
