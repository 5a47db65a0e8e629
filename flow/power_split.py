#!/usr/bin/env python3
"""Split a sign-off power run by unit, register group, clock gate and clock-tree level."""
import argparse
import collections
import json
import pathlib
import re
import sys


def fail(text):
    sys.exit(f"power_split: {text}")


# Sign-off run folder

def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: can't parse: {line.rstrip()}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: can't parse: {line.rstrip()}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: parts do not add up to the total")
            power[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not power:
        fail(f"{path}: no instances")
    return power


def read_classes(path):
    classes = {}
    clocks = {}
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "GROUP" and len(fields) == 3:
            classes[fields[2]] = fields[1]
        elif fields[0] == "CLOCK" and len(fields) == 4:
            clocks[fields[1]] = float(fields[2]) * 1e9
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            fail(f"{path}:{number}: can't parse: {line}")
    if not finished or not clocks:
        fail(f"{path}: the clock script did not finish")
    return classes, clocks


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        match = ACTIVITY.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
            continue
        # The loop that applies the table closes the file
        if line.startswith("foreach ") and all(not ACTIVITY.match(rest) for rest in lines[number:]):
            break
        fail(f"{path}:{number}: can't parse: {line}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_libraries(power_tcl):
    match = re.search(r'set ::so::libs \[list (.*)\]', power_tcl.read_text())
    if not match:
        fail(f"{power_tcl}: no Liberty files named")
    directions = collections.defaultdict(dict)
    gating = set()
    for library in re.findall(r'"([^"]+)"', match.group(1)):
        cell = None
        pin = None
        for line in open(library):
            line = line.strip()
            found = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell, pin = found.group(1), None
                continue
            found = re.match(r'(pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)', line)
            if found and cell:
                pin = found.group(2)
                continue
            found = re.match(r'direction\s*:\s*"?(\w+)"?', line)
            if found and cell and pin:
                directions[cell][re.sub(r"\[.*", "", pin)] = found.group(1)
                pin = None
                continue
            if cell and line.startswith("clock_gating_integrated_cell"):
                gating.add(cell)
    if not directions:
        fail("no cells in the Liberty files")
    return directions, gating


# Layout files

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path, top_ports):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    instances = {}
    aliases = {}
    position = 0

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            parts = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                parts.extend(expression())
            position += 1
            return parts
        position += 1
        net = name(token)
        if position < len(tokens) and tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] != "]":
                fail(f"{path}: part select {net}[{index}:...] is not read")
            position += 3
            net = f"{net}[{index}]"
        return [net]

    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "input", "output", "inout", "wire"):
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            position += 1
        elif token == "assign":
            position += 1
            left = expression()
            if tokens[position] != "=":
                fail(f"{path}: can't parse the assign to {left}")
            position += 1
            right = expression()
            if tokens[position] != ";" or len(left) != len(right):
                fail(f"{path}: can't parse the assign to {left}")
            position += 1
            for target, source in zip(left, right):
                aliases[target] = source
        elif re.match(r"[A-Za-z_]", token):
            cell = token
            instance = name(tokens[position + 1])
            if tokens[position + 2] != "(":
                fail(f"{path}: can't parse the instance {instance} of {cell}")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != "." or tokens[position + 2] != "(":
                    fail(f"{path}: can't parse a pin of {instance}")
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    nets = []
                else:
                    nets = expression()
                if tokens[position] != ")":
                    fail(f"{path}: can't parse pin {pin} of {instance}")
                position += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            position += 1
            if tokens[position] != ";":
                fail(f"{path}: no ';' after the instance {instance}")
            position += 1
            instances[instance] = (cell, pins)
        else:
            fail(f"{path}: unexpected '{token}'")
    if not instances:
        fail(f"{path}: no instances")
    for port in top_ports:
        aliases.setdefault(port, port)
    return instances, aliases


def read_def(path):
    components = set()
    domains = {}
    section = None
    group = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "GROUPS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS":
            if words[0] == "-":
                components.add(words[1].replace("\\", ""))
        elif section == "GROUPS":
            if words[0] == "-":
                group = words[1]
                words = words[2:]
            for word in words:
                if word.startswith("+"):
                    group = None
                    break
                if word == ";":
                    group = None
                    break
                if group is None:
                    fail(f"{path}:{number}: can't parse the group line")
                domains[word.replace("\\", "")] = group
    if not components:
        fail(f"{path}: no COMPONENTS")
    return components, domains


# Netlist graph

def resolver(aliases):
    def resolve(net):
        seen = 0
        while net in aliases and aliases[net] != net:
            net = aliases[net]
            seen += 1
            if seen > 100:
                fail(f"assign loop at {net}")
        return net
    return resolve


def build_graph(instances, aliases, directions):
    resolve = resolver(aliases)
    drivers = {}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for instance, (cell, pins) in instances.items():
        if not pins:
            continue
        if cell not in directions:
            fail(f"no Liberty cell {cell} for {instance}")
        for pin, net in pins.items():
            direction = directions[cell].get(re.sub(r"\[.*", "", pin))
            if direction is None:
                fail(f"{cell} has no pin {pin} in Liberty ({instance})")
            if net.startswith(("1'b", "1'h")):
                continue
            net = resolve(net)
            if direction == "output":
                drivers[net] = (instance, pin)
                outputs[instance].append(net)
            else:
                loads[net].append((instance, pin))
                inputs[instance].append(net)
    return drivers, loads, outputs, inputs


def register_group(name):
    base = re.sub(r"\$_\w+$", "", name)
    if base == name:
        return None
    return re.sub(r"(\[\d+\])+$", "", base)


def hierarchy_unit(name, collapse):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    path = parts[:-1]
    if path[0] in collapse:
        return path[0]
    return ".".join(path[:2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path, help="sign-off run folder (--out of signoff run)")
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--def", dest="layout", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--collapse", default="u_iso", help="top instances split no further, comma-separated")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--macro-enable", default="A_MEN",
                        help="macro pin whose high duty is the fraction of cycles a macro needs its clock")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    report_path = args.run / "report.json"
    if not report_path.exists():
        fail(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"{report_path}: no figure {key}")

    power = read_instances(args.run / "power" / "instances.tsv")
    classes, periods = read_classes(args.run / "power" / "clocks.log")
    activity = read_activity(args.run / "activity" / "activity.tcl")
    directions, gating = read_libraries(args.run / "power" / "power.tcl")
    unannotated = (args.run / "power" / "unannotated.txt").read_text().split()
    components, domains = read_def(args.layout)
    instances, aliases = read_netlist(args.netlist, periods)

    missing = set(power) ^ set(instances)
    if missing:
        fail(f"{len(missing)} instances differ between instances.tsv and the netlist, such as {sorted(missing)[:3]}")
    missing = set(power) ^ components
    if missing:
        fail(f"{len(missing)} instances differ between instances.tsv and the DEF, such as {sorted(missing)[:3]}")
    for instance in classes:
        if instance not in power:
            fail(f"clocks.log names {instance}, which instances.tsv has not")

    drivers, loads, outputs, inputs = build_graph(instances, aliases, directions)
    macros = {instance for instance, (cell, _) in instances.items()
              if any(re.sub(r"\[.*", "", pin) == args.macro_enable for pin in instances[instance][1])}

    def category(instance):
        if instance in macros:
            return "macro"
        return classes.get(instance, "combinational")

    # Categories, checked against the run's own figures
    totals = collections.Counter()
    for instance, (cell, internal, switching, leakage, total) in power.items():
        totals[category(instance)] += total
        totals["leakage"] += leakage
        totals["total"] += total
    checks = {"total": "power_mw", "clock": "clock_power_mw", "sequential": "sequential_power_mw",
              "combinational": "combinational_power_mw", "macro": "macro_power_mw", "leakage": "leakage_power_mw"}
    for part, key in checks.items():
        if abs(totals[part] * 1e3 - figures[key]) > 0.006 + 0.001 * abs(figures[key]):
            fail(f"{part} adds up to {totals[part] * 1e3:.3f} mW against {key} = {figures[key]} in report.json")

    # Clock trees, walked from each clock port through buffers, inverters and gates
    tree = {}
    sinks = {}
    for clock in periods:
        if clock not in loads:
            fail(f"no net of clock port {clock} in the netlist")
        frontier = [(clock, 0, None)]
        while frontier:
            net, depth, gate = frontier.pop()
            for instance, pin in loads[net]:
                cell = instances[instance][0]
                if classes.get(instance) == "clock":
                    if instance in tree:
                        fail(f"{instance} is reached twice in the clock tree")
                    tree[instance] = {"clock": clock, "depth": depth + 1, "gate": gate, "parent": drivers.get(net),
                                      "is_gate": cell in gating, "children": []}
                    below = instance if cell in gating else gate
                    if cell in gating and pin != "CLK" and directions[cell].get(pin) != "input":
                        fail(f"gate {instance} reached on pin {pin}")
                    for output in outputs[instance]:
                        frontier.append((output, depth + 1, below))
                else:
                    if instance in sinks and sinks[instance]["clock"] != clock:
                        fail(f"{instance} is clocked from both {sinks[instance]['clock']} and {clock}")
                    sinks.setdefault(instance, {"clock": clock, "depth": depth + 1, "gate": gate, "pins": []})
                    sinks[instance]["pins"].append(pin)
    unreached = [instance for instance, kind in classes.items() if kind == "clock" and instance not in tree]
    if unreached:
        fail(f"{len(unreached)} clock cells are not reached from a clock port, such as {unreached[:3]}")
    for instance, node in tree.items():
        parent = node["parent"]
        if parent and parent[0] in tree:
            tree[parent[0]]["children"].append(instance)
    resolve = resolver(aliases)
    for instance, sink in sinks.items():
        driver = drivers.get(resolve(instances[instance][1][sink["pins"][0]]))
        sink["driver"] = driver[0] if driver else None

    def toggle_fraction(pin_name, period):
        rate = activity.get(pin_name, (None, None))[0]
        return None if rate is None else rate * period * 1e-9

    def dynamic(instance):
        return power[instance][4] - power[instance][3]

    # Fraction of its clock's cycles in which each gate passes an edge
    passes = {}
    for gate, node in tree.items():
        if node["is_gate"]:
            pulses = [toggle_fraction(f"{gate}.{pin}", periods[node["clock"]])
                      for pin in instances[gate][1] if directions[instances[gate][0]].get(pin) == "output"]
            pulses = [value for value in pulses if value is not None]
            if not pulses:
                fail(f"no activity on the output of gate {gate}")
            passes[gate] = min(1.0, max(pulses) / 2)

    # Register groups. The activity holds each bit's toggles alone, so a group's load duty (the
    # fraction of cycles in which any bit changed) is bounded: at least its busiest bit's, at most
    # the union of independent bits, the gate's open cycles and 1.
    sequential = [instance for instance in power if category(instance) == "sequential"]
    groups = collections.defaultdict(lambda: {"bits": [], "power": 0.0, "leakage": 0.0, "low": 0.0, "hold": 1.0,
                                              "sum": 0.0, "gates": set(), "clock": set(), "no_q": 0})
    for instance in sequential:
        group = groups[register_group(instance) or f"(unnamed) {instance}"]
        cell, internal, switching, leakage, total = power[instance]
        sink = sinks.get(instance)
        group["bits"].append(instance)
        group["power"] += total
        group["leakage"] += leakage
        group["gates"].add(sink["gate"] if sink else "(no clock)")
        group["clock"].add(sink["clock"] if sink else "(none)")
        if not sink:
            continue
        toggles = [toggle_fraction(f"{instance}.{pin}", periods[sink["clock"]])
                   for pin in instances[instance][1] if directions[cell].get(pin) == "output"]
        toggles = [min(1.0, value) for value in toggles if value is not None]
        if not toggles:
            group["no_q"] += 1
            continue
        group["low"] = max(group["low"], max(toggles))
        group["hold"] *= 1 - max(toggles)
        group["sum"] += max(toggles)
    unmeasured = sum(group["no_q"] for group in groups.values())
    need_low = {}
    need_high = {}
    for group in groups.values():
        ceiling = max((passes.get(gate, 1.0) for gate in group["gates"] if gate in passes), default=1.0)
        group["high"] = max(group["low"], min(ceiling, 1 - group["hold"]))
        for instance in group["bits"]:
            need_low[instance] = group["low"]
            need_high[instance] = group["high"]

    # Each clock cell must run in every cycle in which a sink below it loads
    below = collections.defaultdict(list)
    for instance, sink in sinks.items():
        if sink["driver"] in tree:
            below[sink["driver"]].append(instance)

    def macro_need(instance):
        values = [activity.get(f"{instance}.{pin}", (None, None))[1]
                  for pin in instances[instance][1] if re.sub(r"\[.*", "", pin) == args.macro_enable]
        values = [value for value in values if value is not None]
        return max(values) if values else 1.0

    order = sorted(tree, key=lambda instance: -tree[instance]["depth"])
    for needs in (need_low, need_high):
        for instance in order:
            values = [needs[child] for child in tree[instance]["children"]]
            values += [macro_need(sink) if sink in macros else needs.get(sink, 1.0) for sink in below[instance]]
            needs[instance] = max(values, default=0.0)

    def stoppable(instances_, needs, scale=None):
        total = 0.0
        for instance in instances_:
            share = 1 - needs[instance] / scale(instance) if scale else 1 - needs[instance]
            total += dynamic(instance) * min(1.0, max(0.0, share))
        return total

    # Units, with flow-inserted logic given the unit of the loads it drives
    collapse = set(filter(None, args.collapse.split(",")))
    unit = {}
    for instance in power:
        if instance in tree:
            gate = instance if tree[instance]["is_gate"] else tree[instance]["gate"]
            unit[instance] = hierarchy_unit(gate, collapse) if gate else f"clock tree {tree[instance]['clock']}"
        elif instance.startswith(args.spare_prefix):
            unit[instance] = "spares"
        elif not outputs[instance] and category(instance) == "combinational":
            unit[instance] = "fill, taps and antenna cells"
        else:
            named = hierarchy_unit(instance, collapse)
            if named:
                unit[instance] = named
    for direction in ("loads", "drivers"):
        changed = True
        while changed:
            changed = False
            for instance in power:
                if instance in unit:
                    continue
                votes = collections.Counter()
                if direction == "loads":
                    for net in outputs[instance]:
                        for load, _ in loads[net]:
                            if load in unit and not unit[load].startswith("clock tree"):
                                votes[unit[load]] += 1
                else:
                    for net in inputs[instance]:
                        driver = drivers.get(net)
                        if driver and driver[0] in unit and not unit[driver[0]].startswith("clock tree"):
                            votes[unit[driver[0]]] += 1
                if votes:
                    unit[instance] = votes.most_common(1)[0][0]
                    changed = True
    for instance in power:
        unit.setdefault(instance, "ports and constants")

    args.out.mkdir(parents=True, exist_ok=True)
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    window = next((note for note in notes if note.startswith("activity is counted")), "whole run")

    def mw(value):
        return f"{value * 1e3:.4f}"

    # By unit
    table = collections.defaultdict(collections.Counter)
    unit_domains = collections.defaultdict(set)
    for instance, (cell, internal, switching, leakage, total) in power.items():
        row = table[unit[instance]]
        kind = category(instance)
        if kind == "clock":
            kind = "gate" if tree[instance]["is_gate"] else "tree"
        row[kind] += total
        row["leakage"] += leakage
        row["total"] += total
        row["cells"] += 1
        unit_domains[unit[instance]].add(domains.get(instance, "no group"))
    columns = ["sequential", "gate", "tree", "combinational", "macro", "leakage", "total"]
    with open(args.out / "units.tsv", "w") as out:
        out.write("unit\tcells\t" + "\t".join(f"{column}_mw" for column in columns) + "\tdef_groups\n")
        for name, row in sorted(table.items(), key=lambda item: -item[1]["total"]):
            out.write(f"{name}\t{row['cells']}\t" + "\t".join(mw(row[column]) for column in columns)
                      + "\t" + ",".join(sorted(unit_domains[name])) + "\n")

    # By register group
    for group in groups.values():
        group["stop_most"] = stoppable(group["bits"], need_low)
        group["stop_least"] = stoppable(group["bits"], need_high)
    ranked = sorted(groups.items(), key=lambda item: -item[1]["power"])
    with open(args.out / "registers.tsv", "w") as out:
        out.write("group\tbits\tclock\tgate\tpower_mw\tleakage_mw\tduty_low\tduty_high\tbit_toggle_mean\t"
                  "stoppable_most_mw\tstoppable_least_mw\n")
        for name, group in ranked:
            gates = ",".join(sorted(gate or "(ungated)" for gate in group["gates"]))
            out.write(f"{name}\t{len(group['bits'])}\t{','.join(sorted(group['clock']))}\t{gates}\t"
                      f"{mw(group['power'])}\t{mw(group['leakage'])}\t{group['low']:.4f}\t{group['high']:.4f}\t"
                      f"{group['sum'] / len(group['bits']):.4f}\t{mw(group['stop_most'])}\t{mw(group['stop_least'])}\n")

    # By clock gate: a branch is idle in the open cycles in which none of its registers loads
    def open_share(instance):
        gate = instance if instance in passes else (tree[instance]["gate"] if instance in tree else sinks[instance]["gate"])
        return passes[gate] if passes[gate] > 0 else 1.0

    gate_rows = []
    for gate in passes:
        subtree = [instance for instance, node in tree.items() if node["gate"] == gate]
        registers = [instance for instance, sink in sinks.items() if sink["gate"] == gate and instance not in macros]
        others = [instance for instance, sink in sinks.items() if sink["gate"] == gate and instance in macros]
        branch = registers + subtree
        names = sorted({register_group(instance) or instance for instance in registers})
        enable = activity.get(f"{gate}.GATE", (None, None))[1]
        gate_rows.append({
            "gate": gate, "pass": passes[gate], "enable": enable,
            "low": max((need_low[instance] for instance in registers), default=0.0),
            "high": max((need_high[instance] for instance in registers), default=0.0),
            "registers": len(registers), "macros": len(others), "subtree": len(subtree),
            "gate_mw": power[gate][4], "subtree_mw": sum(power[instance][4] for instance in subtree),
            "registers_mw": sum(power[instance][4] for instance in registers),
            "idle_most": stoppable(branch, need_low, open_share), "idle_least": stoppable(branch, need_high, open_share),
            "groups": names})
    gate_rows.sort(key=lambda row: -(row["gate_mw"] + row["subtree_mw"] + row["registers_mw"]))
    with open(args.out / "gates.tsv", "w") as out:
        out.write("gate\tclock_pass\tenable_high\tduty_low\tduty_high\tregisters\tmacros\tsubtree_cells\tgate_mw\t"
                  "subtree_mw\tregisters_mw\tidle_most_mw\tidle_least_mw\tregister_groups\n")
        for row in gate_rows:
            enable = "" if row["enable"] is None else f"{row['enable']:.4f}"
            out.write(f"{row['gate']}\t{row['pass']:.4f}\t{enable}\t{row['low']:.4f}\t{row['high']:.4f}\t"
                      f"{row['registers']}\t{row['macros']}\t{row['subtree']}\t{mw(row['gate_mw'])}\t"
                      f"{mw(row['subtree_mw'])}\t{mw(row['registers_mw'])}\t{mw(row['idle_most'])}\t"
                      f"{mw(row['idle_least'])}\t{' '.join(row['groups'])}\n")

    # By clock-tree level
    levels = collections.defaultdict(collections.Counter)
    for instance, node in tree.items():
        place = "gate" if node["is_gate"] else ("below a gate" if node["gate"] else "above the gates")
        row = levels[(node["clock"], node["depth"], place)]
        row["cells"] += 1
        row["power"] += power[instance][4]
        scale = open_share if node["gate"] else None
        row["most"] += stoppable([instance], need_low, scale)
        row["least"] += stoppable([instance], need_high, scale)
    for instance, sink in sinks.items():
        row = levels[(sink["clock"], sink["depth"], "sinks, macros" if instance in macros else "sinks, registers")]
        row["cells"] += 1
        row["power"] += power[instance][4]
    with open(args.out / "levels.tsv", "w") as out:
        out.write("clock\tdepth\tplace\tcells\tpower_mw\tstoppable_most_mw\tstoppable_least_mw\n")
        for key in sorted(levels):
            row = levels[key]
            out.write(f"{key[0]}\t{key[1]}\t{key[2]}\t{row['cells']}\t{mw(row['power'])}\t{mw(row['most'])}\t"
                      f"{mw(row['least'])}\n")

    # What could stop
    ungated = [instance for instance in sequential if instance in sinks and sinks[instance]["gate"] is None]
    gated = [instance for instance in sequential if instance in sinks and sinks[instance]["gate"] is not None]
    unclocked = [instance for instance in sequential if instance not in sinks]
    above = [instance for instance, node in tree.items() if node["gate"] is None and not node["is_gate"]]

    def feeds(instance, memo={}):
        if instance not in memo:
            kinds = set()
            for child in tree[instance]["children"]:
                kinds |= {"gates"} if tree[child]["is_gate"] else feeds(child)
            for sink in below[instance]:
                kinds.add("macros" if sink in macros else "ungated registers")
            memo[instance] = kinds
        return memo[instance]

    above_split = collections.Counter()
    for instance in above:
        above_split[" and ".join(sorted(feeds(instance))) or "nothing"] += power[instance][4]

    # Tree above the gates by the units that its sinks belong to
    def served(instance, memo={}):
        if instance not in memo:
            names = set()
            for child in tree[instance]["children"]:
                names |= {unit[child]} if tree[child]["is_gate"] else served(child)
            for sink in below[instance]:
                names.add(unit[sink])
            memo[instance] = names
        return memo[instance]

    serving = collections.defaultdict(collections.Counter)
    for instance in above:
        names = sorted(served(instance))
        row = serving[names[0] if len(names) == 1 else f"shared by {len(names)} units"]
        row["cells"] += 1
        row["power"] += power[instance][4]
        row["most"] += stoppable([instance], need_low)
        row["least"] += stoppable([instance], need_high)
    with open(args.out / "tree_served.tsv", "w") as out:
        out.write("served\tcells\tpower_mw\tstoppable_most_mw\tstoppable_least_mw\n")
        for name, row in sorted(serving.items(), key=lambda item: -item[1]["power"]):
            out.write(f"{name}\t{row['cells']}\t{mw(row['power'])}\t{mw(row['most'])}\t{mw(row['least'])}\n")
    gated_power = sum(power[instance][4] for instance in gated)
    figures_out = {
        "total": totals["total"],
        "ungated": sum(power[instance][4] for instance in ungated),
        "ungated_never_load": sum(power[instance][4] for instance in ungated if need_high[instance] == 0.0),
        "ungated_stop_most": stoppable(ungated, need_low), "ungated_stop_least": stoppable(ungated, need_high),
        "above": sum(power[instance][4] for instance in above),
        "above_stop_most": stoppable(above, need_low), "above_stop_least": stoppable(above, need_high),
        "gates": sum(power[gate][4] for gate in passes),
        "gates_stop_most": stoppable(passes, need_low), "gates_stop_least": stoppable(passes, need_high),
        "gated_registers": gated_power,
        "below": sum(power[instance][4] for instance, node in tree.items() if node["gate"]),
        "branches_idle_most": sum(row["idle_most"] for row in gate_rows),
        "branches_idle_least": sum(row["idle_least"] for row in gate_rows),
    }
    for case in ("most", "least"):
        figures_out[f"floor_{case}"] = figures_out["total"] - sum(
            figures_out[f"{part}_{case}"] for part in ("ungated_stop", "above_stop", "gates_stop", "branches_idle"))

    lines = [
        f"run {args.run} ({report.get('name', '')}), {window}",
        f"total {mw(totals['total'])} mW: clock {mw(totals['clock'])}, sequential {mw(totals['sequential'])}, "
        f"combinational {mw(totals['combinational'])}, macro {mw(totals['macro'])}; leakage {mw(totals['leakage'])} "
        "(inside the four)",
        f"clocks {', '.join(f'{name} {period:.4f} ns' for name, period in periods.items())}; "
        f"unannotated pins {len(unannotated)}; register outputs without activity {unmeasured}",
        f"registers {len(sequential)}: {len(gated)} below a gate ({mw(gated_power)} mW), {len(ungated)} ungated, "
        f"{len(unclocked)} on no clock tree",
        f"ungated registers {mw(figures_out['ungated'])} mW, {mw(figures_out['ungated_never_load'])} mW of it in groups "
        f"that never load; stoppable {mw(figures_out['ungated_stop_least'])} to {mw(figures_out['ungated_stop_most'])} mW",
        f"tree above the gates {len(above)} cells {mw(figures_out['above'])} mW "
        f"({', '.join(f'feeding {kind} {mw(value)}' for kind, value in above_split.most_common())}); "
        f"stoppable {mw(figures_out['above_stop_least'])} to {mw(figures_out['above_stop_most'])} mW",
        f"gates {len(passes)} cells {mw(figures_out['gates'])} mW, stoppable {mw(figures_out['gates_stop_least'])} to "
        f"{mw(figures_out['gates_stop_most'])} mW; tree below the gates {mw(figures_out['below'])} mW",
        f"gated branches idle while open {mw(figures_out['branches_idle_least'])} to "
        f"{mw(figures_out['branches_idle_most'])} mW",
        f"floor with every holding register, idle branch and unneeded tree cell stopped "
        f"{mw(figures_out['floor_most'])} mW (busiest-bit duty) to {mw(figures_out['floor_least'])} mW (bit-union duty)",
        f"top {args.top} register groups by power (duty low to high; stoppable most to least)",
    ]
    for name, group in ranked[:args.top]:
        gates = ",".join(sorted(gate or "ungated" for gate in group["gates"]))
        lines.append(f"  {name} [{len(group['bits'])}] {mw(group['power'])} mW, duty {group['low']:.4f} to "
                     f"{group['high']:.4f}, stoppable {mw(group['stop_most'])} to {mw(group['stop_least'])} ({gates})")
    summary = {key: value * 1e3 for key, value in figures_out.items()}
    summary.update({"run": str(args.run), "name": report.get("name"), "window": window,
                    "categories_mw": {key: totals[key] * 1e3 for key in checks if key != "total"},
                    "ungated_registers": len(ungated), "gated_registers": len(gated),
                    "tree_above_gates_cells": len(above),
                    "tree_above_gates_split_mw": {key: value * 1e3 for key, value in above_split.items()}})
    (args.out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
