#!/usr/bin/env python3
"""Spare cells of a gyantse_rcw layout against the spare-cell plan."""

import argparse
import math
import re
import sys
import textwrap
import tkinter
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
from check_floorplan import MACRO, bbox, entries, inside, read_def, read_lef, section  # noqa: E402
from gate_netlist import LEF_FILES, Library, Netlist  # noqa: E402

SUPPLY = {"PD_AO": "VDD_AO", "PD_CUBE": "VDD_CUBE"}
# Active-low reset, held high as on every register of the design
HELD_HIGH = {"RESET_B"}
ROW_ORIENTATIONS = {"N": {"N", "FN"}, "FS": {"FS", "S"}, "S": {"S", "FS"}, "FN": {"FN", "N"}}
MAX_LINES = 200


class Plan:
    """The plan's Tcl variables; a command that Tcl does not know is an error."""

    def __init__(self, path):
        interpreter = tkinter.Tcl()
        interpreter.eval("rename unknown tcl_unknown")
        interpreter.eval('proc unknown {args} { error "not a plan statement: [lindex $args 0]" }')
        interpreter.eval(f"source {{{path}}}")

        def words(name, value=None):
            return [str(word) for word in interpreter.splitlist(interpreter.getvar(name) if value is None else value)]

        def pairs(name):
            listed = words(name)
            return [(listed[i], int(listed[i + 1])) for i in range(0, len(listed), 2)]

        self.cluster_cells = pairs("spare_cluster")
        self.flop = str(interpreter.getvar("spare_flop"))
        self.clamp = str(interpreter.getvar("spare_clamp"))
        self.tie = str(interpreter.getvar("spare_tie"))
        self.tie_high = str(interpreter.getvar("spare_tie_high"))
        self.tie_fanout = int(interpreter.getvar("spare_tie_fanout"))
        self.clusters = []
        for entry in words("spare_clusters"):
            fields = words(None, entry)
            if len(fields) != 7 or fields[1] not in SUPPLY or not (fields[5].isdigit() and fields[6].isdigit()):
                raise ValueError(f"cluster entry {entry!r} is not name, domain, anchor, position, share, flops, clamps")
            name, domain, anchor, position, share, flops, clamps = fields
            self.clusters.append({"name": name, "domain": domain, "anchor": anchor, "position": position,
                                  "share": share, "flops": int(flops), "clamps": int(clamps)})


def input_pins(directions, master):
    return sorted(pin for pin, kind in directions[master].items() if kind == "INPUT")


def output_pins(directions, master):
    return sorted(pin for pin, kind in directions[master].items() if kind == "OUTPUT")


def planned_cells(plan, directions):
    """Name, cluster, master and kind (spare, flop, clamp, tie low or tie high) of every cell
    the plan gives, named and counted as flow/spares.tcl makes them."""
    cells = {}
    for cluster in plan.clusters:
        masters = [(master, "spare") for master, count in plan.cluster_cells for _ in range(count)]
        masters += [(plan.flop, "flop")] * cluster["flops"] + [(plan.clamp, "clamp")] * cluster["clamps"]
        index = Counter()
        low = high = 0
        for master in {master for master, _ in masters} | {plan.tie, plan.tie_high}:
            if master not in directions:
                raise ValueError(f"plan cell {master} is in no LEF")
        for master, kind in masters:
            short = master.removeprefix("sg13g2_")
            cells[f"spare_{cluster['name']}_{short}_{index[short]}"] = (cluster["name"], master, kind)
            index[short] += 1
            high += sum(1 for pin in input_pins(directions, master) if pin in HELD_HIGH)
            low += sum(1 for pin in input_pins(directions, master) if pin not in HELD_HIGH)
        for tie in range(math.ceil(low / plan.tie_fanout)):
            cells[f"spare_{cluster['name']}_tielo_{tie}"] = (cluster["name"], plan.tie, "tie low")
        if high:
            cells[f"spare_{cluster['name']}_tiehi_0"] = (cluster["name"], plan.tie_high, "tie high")
    return cells


def tie_net(inst, cluster, kind):
    if kind == "tie high":
        return f"spare_{cluster}_tie_high"
    return f"spare_{cluster}_tie_{inst.rsplit('_', 1)[1]}"


class Connections:
    """Net of each pin of the spare cells, with the drivers and loads of every net."""

    def __init__(self):
        self.net = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)

    def add(self, net, inst, pin, driving):
        if inst.startswith("spare_"):
            self.net[(inst, pin)] = net
        (self.drivers if driving else self.loads)[net].append((inst, pin))

    @classmethod
    def from_def(cls, design, directions):
        connections = cls()
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                if inst == "PIN":
                    driving = design["pins"].get(pin, (None,) * 4)[3] == "INPUT"
                elif inst in design["components"]:
                    driving = directions[design["components"][inst][0]].get(pin) == "OUTPUT"
                else:
                    raise ValueError(f"net {net} names {inst}, which is no component")
                connections.add(net, inst, pin, driving)
        return connections

    @classmethod
    def from_netlist(cls, netlist, library):
        connections = cls()
        for inst, (cell, pins) in netlist.instances.items():
            if cell not in library.directions:
                raise ValueError(f"cell {cell} of {inst} is in no LEF")
            for pin, bits in pins.items():
                for bit in bits:
                    connections.add(bit, inst, pin, library.directions[cell].get(pin) == "OUTPUT")
        for port, direction in netlist.ports.items():
            for bit in netlist.port_bits(port):
                connections.add(bit, "PIN", bit, direction == "input")
        for left, right in netlist.assigns:
            connections.add(left, "assign", right, True)
            connections.add(right, "assign", left, False)
        for net in list(connections.loads):
            if re.match(r"\d+'", net):
                connections.drivers[net].append(("constant", net))
        return connections


def describe(pins):
    if not pins:
        return "nothing"
    more = f" and {len(pins) - 3} more" if len(pins) > 3 else ""
    return ", ".join(f"{inst} {pin}" for inst, pin in pins[:3]) + more


def used_spares(path):
    """Spare cells that a metal-only ECO's change list connects or disconnects."""
    used = set()
    for line in path.read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if words and words[0] in ("connect", "disconnect"):
            if len(words) < 3:
                raise ValueError(f"change list line not read: {line}")
            name = words[1].replace("\\", "")
            if name.startswith("spare_"):
                used.add(name)
    return used


def check_connections(view, connections, found, planned, directions, plan, used=frozenset()):
    """Inputs on a tie of their own cluster, outputs open, ties within their fanout.
    Spares that an ECO uses are left out, and their ties may hold nothing."""
    faults = []
    used_clusters = {planned[inst][0] for inst in used if inst in planned}
    for inst in sorted(found - used):
        cluster, master, kind = planned[inst]
        if kind.startswith("tie"):
            outputs = output_pins(directions, master)
            if len(outputs) != 1:
                faults.append(f"{inst}: tie cell {master} has {len(outputs)} outputs")
                continue
            net = connections.net.get((inst, outputs[0]))
            loads = connections.loads.get(net, []) if net else []
            others = [(load, pin) for load, pin in loads
                      if load not in planned or planned[load][2].startswith("tie") or planned[load][0] != cluster]
            if not loads and cluster not in used_clusters:
                faults.append(f"{inst}: holds no spare input in the {view}")
            elif loads and net != tie_net(inst, cluster, kind):
                faults.append(f"{inst}: drives {net}, not {tie_net(inst, cluster, kind)}")
            if others:
                faults.append(f"{inst}: its net {net} also reaches {describe(others)} in the {view}")
            if len(loads) > plan.tie_fanout:
                faults.append(f"{inst}: holds {len(loads)} inputs in the {view}, over {plan.tie_fanout}")
            continue

        for pin in input_pins(directions, master):
            net = connections.net.get((inst, pin))
            if net is None:
                faults.append(f"{inst} {pin}: input floats in the {view}")
                continue
            drivers = connections.drivers.get(net, [])
            wanted = "tie high" if pin in HELD_HIGH else "tie low"
            if len(drivers) != 1 or drivers[0][0] not in planned or not planned[drivers[0][0]][2].startswith("tie"):
                faults.append(f"{inst} {pin}: its net {net} is driven by {describe(drivers)} in the {view}, not by one spare tie")
            elif planned[drivers[0][0]][2] != wanted:
                faults.append(f"{inst} {pin}: held by {drivers[0][0]} in the {view}, which is no {wanted}")
            elif planned[drivers[0][0]][0] != cluster:
                faults.append(f"{inst} {pin}: held by {drivers[0][0]} of another cluster in the {view}")

        for pin in output_pins(directions, master):
            net = connections.net.get((inst, pin))
            if net is None:
                continue
            others = [other for other in connections.drivers.get(net, []) + connections.loads.get(net, [])
                      if other != (inst, pin)]
            if others:
                faults.append(f"{inst} {pin}: output reaches {describe(others)} in the {view}")
    return faults


def read_rows(text):
    """Rows of the DEF by their y, each as name, x, orientation, sites and site step."""
    rows = defaultdict(list)
    pattern = r"^ROW (\S+) \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)"
    for name, x, y, orient, across, up, step_x, step_y in re.findall(pattern, text, re.M):
        for index in range(int(up)):
            rows[int(y) + index * int(step_y)].append((name, int(x), orient, int(across), int(step_x)))
    return rows


def check_placement(design, text, sizes, found, planned, clusters):
    """FIXED, on a site of a row inside the region of its own domain, in its own group and supply."""
    faults = []
    rows = read_rows(text)
    status = {}
    for entry in entries(section(text, "COMPONENTS")):
        if entry.startswith("spare_"):
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)", entry)
            status[entry.split()[0]] = match.group(1) if match else "UNPLACED"

    # A pin named on two supply nets is a short, which read_def would hide by keeping one
    supplies = defaultdict(set)
    for entry in entries(section(text, "SPECIALNETS")):
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]):
            if inst == "*" or inst.startswith("spare_"):
                supplies[(inst, pin)].add(entry.split()[0])

    def supply(inst, pin):
        nets = supplies.get((inst, pin), set()) | supplies.get(("*", pin), set())
        return " and ".join(sorted(nets)) if nets else None

    for inst in sorted(found):
        domain = clusters[planned[inst][0]]["domain"]
        master, place = design["components"][inst]
        if status.get(inst) != "FIXED":
            faults.append(f"{inst}: {status.get(inst)}, not FIXED")
        if design["groups"].get(inst) != domain:
            faults.append(f"{inst}: in group {design['groups'].get(inst)}, its cluster is in {domain}")
        if supply(inst, "VDD") != SUPPLY[domain]:
            faults.append(f"{inst}: VDD on {supply(inst, 'VDD')}, {domain} needs {SUPPLY[domain]}")
        if supply(inst, "VSS") != "VSS":
            faults.append(f"{inst}: VSS on {supply(inst, 'VSS')}")
        if place is None:
            continue

        box = bbox(design, sizes, inst)
        row = next((row for row in rows.get(box[1], []) if row[1] <= box[0] and box[2] <= row[1] + row[3] * row[4]), None)
        if row is None:
            faults.append(f"{inst}: at ({box[0]} {box[1]}) on no row")
            continue
        name, x, orient, across, step = row
        row_box = (x, box[1], x + across * step, box[3])
        if not any(inside(row_box, region) for region in design["regions"].get(domain, [])):
            faults.append(f"{inst}: on row {name} outside the {domain} region")
        if (box[0] - x) % step:
            faults.append(f"{inst}: at x {box[0]}, off the sites of row {name}")
        if place[2] not in ROW_ORIENTATIONS.get(orient, ()):
            faults.append(f"{inst}: orientation {place[2]} on row {name} of orientation {orient}")
    return faults


def count_table(plan, planned, found, components):
    """Cells by domain and master, planned against found; mismatches are faults."""
    clusters = {cluster["name"]: cluster for cluster in plan.clusters}
    wanted = Counter((clusters[cluster]["domain"], master) for cluster, master, _ in planned.values())
    placed = Counter((clusters[planned[inst][0]]["domain"], components[inst][0]) for inst in found)
    lines = [f"{'domain':<8} {'cell':<18} {'plan':>5} {'DEF':>5}"]
    faults = []
    for domain, master in sorted(set(wanted) | set(placed)):
        lines.append(f"{domain:<8} {master:<18} {wanted[(domain, master)]:>5} {placed[(domain, master)]:>5}")
        if wanted[(domain, master)] != placed[(domain, master)]:
            faults.append(f"{domain} {master}: {placed[(domain, master)]} in the DEF, the plan gives {wanted[(domain, master)]}")
    for domain in sorted(SUPPLY):
        lines.append(f"{domain:<8} {'all':<18} {sum(n for (d, _), n in wanted.items() if d == domain):>5} "
                     f"{sum(n for (d, _), n in placed.items() if d == domain):>5}")
    return lines, faults


def cluster_boxes(design, sizes, planned):
    boxes = {}
    for inst, (cluster, _, _) in planned.items():
        if inst in design["components"] and design["components"][inst][1]:
            box = bbox(design, sizes, inst)
            old = boxes.get(cluster, box)
            boxes[cluster] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    return boxes


def anchor_text(cluster):
    anchor, position, share = cluster["anchor"], cluster["position"], cluster["share"]
    if anchor == "bank":
        return f"bank {position}"
    if anchor == "band":
        return f"band, x {position} um, y {share}"
    if anchor == "west":
        return f"west, y {position}"
    if anchor == "corridor":
        return f"{position} corridor, x {share}"
    return f"{position} {anchor}"


def write_map(path, picture, plan, design, sizes, planned, def_path, run, used=frozenset(), change_list=None):
    dbu = design["dbu"]
    boxes = cluster_boxes(design, sizes, planned)
    region_names = {}
    for domain in sorted(design["regions"]):
        for index, box in enumerate(design["regions"][domain]):
            region_names[box] = f"{domain}.{index}"

    def um(value):
        return f"{value / dbu:.2f}"

    def table(header, rows):
        widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
        lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
        return lines + [rule, ""]

    clusters = {cluster["name"]: cluster for cluster in plan.clusters}
    kinds = defaultdict(Counter)
    for inst, (cluster, _, kind) in planned.items():
        if inst in design["components"]:
            kinds[cluster][kind] += 1
    per_cluster = sum(count for _, count in plan.cluster_cells)
    with_flop = sum(1 for cluster in plan.clusters if cluster["flops"])
    with_clamp = sum(1 for cluster in plan.clusters if cluster["clamps"])

    introduction = (
        f"The layout holds {len(plan.clusters)} spare clusters, "
        f"{sum(1 for c in plan.clusters if c['domain'] == 'PD_CUBE')} in PD_CUBE and "
        f"{sum(1 for c in plan.clusters if c['domain'] == 'PD_AO')} in PD_AO. "
        f"Each cluster contains the same {per_cluster} spare gates. A spare flop ({plan.flop}) is added in "
        f"{with_flop} clusters, and spare clamps ({plan.clamp}) in {with_clamp} always-on clusters. "
        f"Every spare input is held low by a {plan.tie} of its own cluster, at most {plan.tie_fanout} inputs "
        f"to a tie, except the flop's {', '.join(sorted(HELD_HIGH))}, which a {plan.tie_high} holds high. "
        "Every spare output is open. A cluster sits on rows of its own domain's region, and its cells are FIXED.")
    source = (f"The tables and the picture come from the layout of run {run}. "
              "Locations are the lower-left and upper-right corners of each cluster's cells, in um.")
    lines = [f".. Generated by tests/spare_cells.py (make spare-map) from {def_path}.", "",
             "Spare-cell map", "==============", ""]
    lines += textwrap.wrap(introduction, 96) + [""] + textwrap.wrap(source, 96) + [""]
    if picture:
        lines += [f".. figure:: {Path(picture).name}", "   :width: 100%", "",
                  f"   Spare clusters of {run}, each marked by a 60 um square and its number, PD_CUBE in red",
                  "   and PD_AO in green. The banks are grey, on the PD_CUBE region in blue, and the PD_AO",
                  "   region is pale green.", ""]

    lines += ["Region boxes", "------------", ""]
    lines += table(["Box", "Lower left (um)", "Upper right (um)"],
                   [[name, f"{um(box[0])}, {um(box[1])}", f"{um(box[2])}, {um(box[3])}"] for box, name in region_names.items()])

    for domain in ("PD_CUBE", "PD_AO"):
        lines += [f"{domain} clusters", "-" * (len(domain) + 9), ""]
        rows = []
        for cluster in plan.clusters:
            if cluster["domain"] != domain:
                continue
            name = cluster["name"]
            box = boxes.get(name)
            region = next((region_names[r] for r in design["regions"].get(domain, []) if box and inside(box, r)), "none")
            rows.append([name, anchor_text(cluster), region,
                         f"{um(box[0])}, {um(box[1])}" if box else "missing",
                         f"{um(box[2])}, {um(box[3])}" if box else "missing",
                         kinds[name]["spare"], kinds[name]["flop"], kinds[name]["clamp"],
                         kinds[name]["tie low"], kinds[name]["tie high"]])
        lines += table(["Cluster", "Anchor", "Box", "Lower left", "Upper right",
                        "Gates", "Flops", "Clamps", "Ties low", "Ties high"], rows)

    if used:
        lines += ["Spares used by the ECO", "----------------------", ""]
        lines += textwrap.wrap(f"The change list {change_list} wires {len(used)} spares, marked in black in the picture. "
                               "The table gives each type of spare of every cluster that the list uses, with "
                               "those left.", 96) + [""]
        rows = []
        for cluster in plan.clusters:
            cells = Counter(planned[inst][1] for inst in planned
                            if planned[inst][0] == cluster["name"] and not planned[inst][2].startswith("tie"))
            taken = Counter(planned[inst][1] for inst in used if planned[inst][0] == cluster["name"])
            if taken:
                rows += [[cluster["name"], master, taken[master], cells[master] - taken[master]]
                         for master in sorted(cells)]
        lines += table(["Cluster", "Cell", "Used", "Left"], rows)
        spares = [inst for inst in planned if not planned[inst][2].startswith("tie")]
        lines += textwrap.wrap(f"Of the {len(spares)} spares, {len(used)} are used and {len(spares) - len(used)} "
                               f"are left, {sum(1 for inst in spares if clusters[planned[inst][0]]['domain'] == 'PD_AO' and inst not in used)} "
                               "of them in PD_AO.", 96) + [""]

    lines += ["Cells by domain", "---------------", ""]
    totals = Counter((clusters[cluster]["domain"], design["components"][inst][0])
                     for inst, (cluster, _, _) in planned.items() if inst in design["components"])
    lines += table(["Cell", "PD_CUBE", "PD_AO"],
                   [[master, totals[("PD_CUBE", master)], totals[("PD_AO", master)]]
                    for master in sorted({master for _, master in totals})]
                   + [["all", sum(n for (d, _), n in totals.items() if d == "PD_CUBE"),
                       sum(n for (d, _), n in totals.items() if d == "PD_AO")]])
    Path(path).write_text("\n".join(lines).rstrip() + "\n")


def draw_map(path, plan, design, sizes, planned, used=frozenset()):
    """Die, regions, banks and a marker with the number of every cluster, drawn by KLayout."""
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 1.0 / design["dbu"]
    top = layout.create_cell("spares")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(
        ["die", "PD_AO", "PD_CUBE", "bank", "spare_ao", "spare_cube", "used"], start=1)}

    def shape(layer, box):
        top.shapes(layers[layer]).insert(db.Box(*box))

    shape("die", design["die"])
    for domain in ("PD_AO", "PD_CUBE"):
        for box in design["regions"].get(domain, []):
            shape(domain, box)
    for inst, (master, place) in design["components"].items():
        if master == MACRO and place:
            shape("bank", bbox(design, sizes, inst))

    # Clusters are about 30 um wide on a 5 mm die, so each gets a 60 um square
    half = 30 * design["dbu"]
    clusters = {cluster["name"]: cluster for cluster in plan.clusters}
    for name, box in cluster_boxes(design, sizes, planned).items():
        x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
        layer = "spare_ao" if clusters[name]["domain"] == "PD_AO" else "spare_cube"
        shape(layer, (x - half, y - half, x + half, y + half))
        top.shapes(layers[layer]).insert(db.Text(name.split("_")[1], db.Trans(x + half, y + half)))
        if any(planned[inst][0] == name for inst in used):
            shape("used", (x - half // 2, y - half // 2, x + half // 2, y + half // 2))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "12")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    styles = {"die": (0x404040, None), "PD_AO": (0x2e8b57, 0xcfe8d8), "PD_CUBE": (0x4169e1, 0xdde4f8),
              "bank": (0x606060, 0xa9a9a9), "spare_ao": (0x006400, 0x00a000), "spare_cube": (0xb00000, 0xe00000),
              "used": (0x000000, 0x000000)}
    for number, name in enumerate(["die", "PD_AO", "PD_CUBE", "bank", "spare_ao", "spare_cube", "used"], start=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        frame, fill = styles[name]
        node.frame_color = frame
        node.width = 2 if name.startswith("spare") or name == "used" else 1
        if fill is None:
            node.dither_pattern = 1
        else:
            node.fill_color = fill
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    width = 1600
    die = design["die"]
    height = round(width * (die[3] - die[1]) / (die[2] - die[0])) + 40
    view.save_image(str(path), width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--plan", type=Path, default=ROOT / "flow" / "spare_plan.tcl")
    parser.add_argument("--map", type=Path, help="write the cluster map of a passing layout (reStructuredText)")
    parser.add_argument("--picture", type=Path, help="with --map, also a PNG of the clusters on the die")
    parser.add_argument("--run", help="with --map, the name of the run that built the DEF")
    parser.add_argument("--eco", type=Path, help="change list of a metal-only ECO, whose spares may be wired")
    args = parser.parse_args()
    if args.map and not args.run:
        parser.error("--map needs --run")

    try:
        plan = Plan(args.plan)
        sizes, directions = read_lef(LEF_FILES)
        planned = planned_cells(plan, directions)
        text = args.def_file.read_text()
        design = read_def(args.def_file)
        connections = Connections.from_def(design, directions)
        netlist = Netlist(args.netlist) if args.netlist else None
        netlist_connections = Connections.from_netlist(netlist, Library()) if netlist else None
        used = used_spares(args.eco) if args.eco else set()
    except (tkinter.TclError, ValueError, KeyError, IndexError, AttributeError, OSError) as error:
        print(f"FAIL spare_cells: input not read: {error}")
        return 1

    faults = []
    components = design["components"]
    clusters = {cluster["name"]: cluster for cluster in plan.clusters}
    spares = {inst for inst in components if inst.startswith("spare_")}
    if not spares:
        faults.append(f"no spare cells in {args.def_file}")
    else:
        # Names and masters against the plan
        faults += [f"{inst} ({components[inst][0]}): not in the plan" for inst in sorted(spares - planned.keys())]
        faults += [f"{inst}: planned, missing from the DEF" for inst in sorted(planned.keys() - spares)]
        found = {inst for inst in spares & planned.keys() if components[inst][0] == planned[inst][1]}
        faults += [f"{inst}: a {components[inst][0]}, the plan gives {planned[inst][1]}"
                   for inst in sorted((spares & planned.keys()) - found)]

        faults += [f"{inst}: named in {args.eco}, no planned spare" for inst in sorted(used - planned.keys())]
        faults += check_connections("DEF", connections, found, planned, directions, plan, used)
        faults += check_placement(design, text, sizes, found, planned, clusters)

        if netlist:
            listed = {inst for inst in netlist.instances if inst.startswith("spare_")}
            faults += [f"{inst}: in the netlist, not in the DEF" for inst in sorted(listed - spares)]
            faults += [f"{inst}: in the DEF, not in the netlist" for inst in sorted(spares - listed)]
            faults += [f"{inst}: a {netlist.instances[inst][0]} in the netlist, a {components[inst][0]} in the DEF"
                       for inst in sorted(listed & spares) if netlist.instances[inst][0] != components[inst][0]]
            faults += check_connections("netlist", netlist_connections, found & listed, planned, directions, plan, used)

        lines, count_faults = count_table(plan, planned, found, components)
        faults += count_faults
        for line in lines:
            print(f"spare_cells: {line}")

    for fault in faults[:MAX_LINES]:
        print(f"FAIL spare_cells: {fault}")
    if len(faults) > MAX_LINES:
        print(f"FAIL spare_cells: {len(faults) - MAX_LINES} more faults")
    if faults:
        print(f"FAIL spare_cells: {len(faults)} fault{'s' if len(faults) > 1 else ''} in {args.def_file}")
        return 1

    ties = sum(1 for _, _, kind in planned.values() if kind.startswith("tie"))
    views = "DEF and netlist" if netlist else "DEF"
    if used:
        print(f"spare_cells: {len(used)} spares wired by {args.eco}: {', '.join(sorted(used))}")
    wired = f" except the {len(used)} spares that the change list wires" if used else ""
    print(f"PASS spare_cells: {len(planned) - ties} spares and {ties} ties in {len(plan.clusters)} clusters, "
          f"as planned in the {views}: inputs tied within their cluster and outputs open{wired}, "
          "FIXED on their own domain's rows and supply")

    if args.map:
        if args.picture:
            draw_map(args.picture, plan, design, sizes, planned, used)
        write_map(args.map, args.picture, plan, design, sizes, planned, args.def_file, args.run, used, args.eco)
        print(f"spare_cells: map written to {args.map}" + (f" and {args.picture}" if args.picture else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
