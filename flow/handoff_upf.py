#!/usr/bin/env python3
"""Hand-off UPF of gyantse_rcw for its flat netlist, with the power domains as the routed DEF
places and supplies every instance."""

import argparse
import hashlib
import os
import re
import sys
import tkinter
from collections import Counter, defaultdict
from pathlib import Path

UPF_COMMANDS = [
    "upf_version", "create_supply_port", "create_supply_net", "connect_supply_net", "create_supply_set",
    "create_power_domain", "add_power_state", "set_isolation", "set_level_shifter",
]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
BUFFER = re.compile(r"sg13g2_buf_\d+$")


class GenerationError(Exception):
    pass


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef(paths):
    """Class, size, power pins and signal pin directions of every macro."""
    masters = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = masters.setdefault(words[1], {"class": "", "width": 0, "power": set(), "signals": {}})
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                macro["width"] = round(float(words[1]) * 1000)
            elif words[0] == "PIN":
                pin = words[1]
                macro["signals"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                macro["signals"][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                macro["signals"].pop(pin, None)
                if words[1] == "POWER":
                    macro["power"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    """Rows, regions, groups, placed components and supply connections of a DEF."""
    text = Path(path).read_text()

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if match is None:
            raise GenerationError(f"{path}: no {name} section")
        return match.group(1)

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None or units.group(1) != "1000":
        raise GenerationError(f"{path}: expected UNITS DISTANCE MICRONS 1000")

    rows = []
    for match in re.finditer(r"^ROW (\S+) \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        name, x, y, count, step = match.group(1), *map(int, match.group(2, 3, 4, 5))
        rows.append((name, x, y, x + count * step))
    if len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise GenerationError(f"{path}: a ROW is not one horizontal row of sites")

    regions = {}
    for entry in re.split(r"^\s*- ", section("REGIONS"), flags=re.M)[1:]:
        points = [tuple(map(int, point)) for point in POINT.findall(entry)]
        regions[entry.split()[0]] = list(zip(points[::2], points[1::2]))

    components = {}
    for entry in re.split(r"^\s*- ", section("COMPONENTS"), flags=re.M)[1:]:
        words = entry.split()
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if placed is None:
            raise GenerationError(f"{path}: component {def_name(words[0])} is not placed")
        components[def_name(words[0])] = (words[1], int(placed.group(1)), int(placed.group(2)))

    groups = {}
    for entry in re.split(r"^\s*- ", section("GROUPS"), flags=re.M)[1:]:
        words = entry.replace(";", " ").split()
        region = words[words.index("REGION") + 1] if "REGION" in words else None
        if region not in regions:
            raise GenerationError(f"{path}: group {words[0]} has no region of the DEF")
        for member in words[1:words.index("+")]:
            if "*" in member or "?" in member:
                raise GenerationError(f"{path}: group {words[0]} names its members by pattern ({member})")
            groups[def_name(member)] = region

    supplies = []
    for entry in re.split(r"^\s*- ", section("SPECIALNETS"), flags=re.M)[1:]:
        head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        connections = [(def_name(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)
                       if instance != "PIN"]
        supplies.append((entry.split()[0], connections))
    return rows, regions, components, groups, supplies


def read_netlist(path):
    """Instances of one flat module with each pin's connection, and the assigns."""
    tokens = TOKEN.findall(COMMENT.sub(" ", Path(path).read_text()))
    position = 0
    instances = {}
    assigns = {}

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expression(stop):
        nonlocal position
        words = []
        depth = 0
        while depth or tokens[position] not in stop:
            token = tokens[position]
            depth += (token in "({") - (token in ")}")
            words.append(name(token))
            position += 1
        return "".join(words)

    modules = 0
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "module":
            modules += 1
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "assign":
            left = expression({"="})
            position += 1
            assigns[left] = expression({";"})
            position += 1
        elif token == "endmodule":
            continue
        else:
            instance = name(tokens[position])
            if tokens[position + 1] != "(":
                raise GenerationError(f"{path}: cannot read the statement at {token} {instance}")
            position += 2
            pins = {}
            while tokens[position] != ")":
                if tokens[position] != ".":
                    raise GenerationError(f"{path}: {instance} connects a pin by order")
                pin = tokens[position + 1]
                position += 3
                pins[pin] = expression({")"})
                position += 1
                if tokens[position] == ",":
                    position += 1
            position += 2
            if instance in instances:
                raise GenerationError(f"{path}: instance {instance} is declared twice")
            instances[instance] = (token, pins)
    if modules != 1:
        raise GenerationError(f"{path}: {modules} modules, expected one flat module")
    return instances, assigns


def read_power_intent(path):
    """The UPF's commands as lists of words, in order."""
    interpreter = tkinter.Tcl()
    interpreter.eval("set ::upf_calls {}")
    for command in UPF_COMMANDS:
        interpreter.eval(f"proc {command} {{args}} {{ lappend ::upf_calls [linsert $args 0 {command}] }}")
    interpreter.eval("proc find_objects {args} { return {} }")
    interpreter.eval("rename unknown tcl_unknown")
    interpreter.eval('proc unknown {args} { error "not a UPF command here: [lindex $args 0]" }')
    try:
        interpreter.eval(f"source {{{path}}}")
    except tkinter.TclError as error:
        raise GenerationError(f"{path}: {error}") from None
    calls = []
    for index in range(int(interpreter.eval("llength $::upf_calls"))):
        call = interpreter.eval(f"lindex $::upf_calls {index}")
        calls.append([str(word) for word in interpreter.splitlist(call)])
    return interpreter, calls


def option_groups(words):
    """A command's words as groups, each an option with the values that follow it."""
    groups = [words[:2]]
    for word in words[2:]:
        if re.fullmatch(r"-[a-z_]+", word):
            groups.append([word])
        else:
            groups[-1].append(word)
    return groups


def tcl_word(word):
    if re.fullmatch(r"[\w.:=-]+", word):
        return word
    if "\\" in word or word.count("{") != word.count("}") or "\n" in word:
        raise GenerationError(f"{word!r} cannot be written as one Tcl word")
    return "{" + word + "}"


def upf_name(name):
    """A netlist name as one element of a braced UPF list."""
    if not re.fullmatch(r'[^\s{}\\"]+', name):
        raise GenerationError(f"netlist name {name!r} cannot be written in the UPF")
    return name


def command_text(words):
    groups = option_groups(words)
    lines = [" ".join(tcl_word(word) for word in group) for group in groups]
    if sum(len(line) for line in lines) < 90:
        return " ".join(lines)
    return " \\\n  ".join(lines)


def domains_of_layout(rows, regions, components, groups, supplies, masters, supply_domain):
    """Domain of every DEF component from its supply, the region of its row and its group,
    which must agree."""
    problems = []

    def region_at(x, y):
        inside = [name for name, boxes in regions.items()
                  if any(low[0] <= x < high[0] and low[1] <= y < high[1] for low, high in boxes)]
        return inside[0] if len(inside) == 1 else None

    rows_at = defaultdict(list)
    for name, x, y, end in rows:
        region = region_at(x, y)
        if region is None or region_at(end - 1, y) != region:
            raise GenerationError(f"row {name} lies in no single region of the DEF")
        if region not in supply_domain.values():
            raise GenerationError(f"row {name} lies in region {region}, which is no power domain of the UPF")
        rows_at[y].append((x, end, region))

    supply = {}
    for net, connections in supplies:
        for instance, pin in connections:
            chosen = [name for name, (master, _, _) in components.items()
                      if pin in masters[master]["power"]] if instance == "*" else [instance]
            for name in chosen:
                if name not in components:
                    raise GenerationError(f"supply {net} connects {name}, which is no component")
                if pin not in masters[components[name][0]]["power"]:
                    continue
                if supply.get(name, net) != net:
                    raise GenerationError(f"{name} is on both {supply[name]} and {net}")
                supply[name] = net

    domain = {}
    for name, (master, x, y) in components.items():
        if name not in supply:
            problems.append(f"{name} ({master}) has no supply connection")
            continue
        if supply[name] not in supply_domain:
            problems.append(f"{name} is on {supply[name]}, which is the power of no domain")
            continue
        by_supply = supply_domain[supply[name]]
        found = {"supply": by_supply}
        if masters[master]["class"].startswith("CORE"):
            width = masters[master]["width"]
            row = [region for start, end, region in rows_at.get(y, ()) if start <= x and x + width <= end]
            if len(row) != 1:
                problems.append(f"{name} ({master}) at ({x} {y}) sits on no single row")
                continue
            found["row"] = row[0]
        if name in groups:
            found["group"] = groups[name]
        if len(set(found.values())) != 1:
            problems.append(f"{name} ({master}): " + ", ".join(f"{key} {value}" for key, value in found.items()))
            continue
        domain[name] = by_supply
    if problems:
        raise GenerationError(f"{len(problems)} components of the DEF disagree on their domain, first: "
                              + "; ".join(problems[:5]))
    return domain


def trace_enable(net, instances, drivers, assigns):
    """Root of a clamp's enable through buffers and inverters, and the inversions on the way."""
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            raise GenerationError(f"the clamp enable loops at {net}")
        seen.add(net)
        if net in assigns:
            net = assigns[net]
            continue
        if net not in drivers:
            return net, inversions
        instance, _ = drivers[net]
        master, pins = instances[instance]
        if not (INVERTER.match(master) or BUFFER.match(master)):
            return net, inversions
        inversions += bool(INVERTER.match(master))
        net = pins["A"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--upf", required=True, help="power intent written against the RTL hierarchy")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text, summary = generate(args)
    except (GenerationError, OSError, KeyError) as error:
        print(f"handoff_upf: FAIL, {error}")
        return 1
    staged = Path(args.out + ".new")
    staged.write_text(text)
    os.replace(staged, args.out)
    for line in summary:
        print(f"handoff_upf: {line}")
    print(f"handoff_upf: wrote {args.out}")
    return 0


def generate(args):
    masters = read_lef(args.lef)
    interpreter, calls = read_power_intent(args.upf)
    rows, regions, components, groups, supplies = read_def(args.def_file)
    instances, assigns = read_netlist(args.netlist)

    # Domains and their supplies in the power intent
    power = {}
    for words in calls:
        if words[0] == "create_supply_set":
            for group in option_groups(words):
                function = interpreter.splitlist(group[1]) if group[0] == "-function" and len(group) == 2 else ()
                if len(function) == 2 and str(function[0]) == "power":
                    power[words[1]] = str(function[1])
    supply_domain = {}
    scope_domain = None
    for words in calls:
        if words[0] != "create_power_domain":
            continue
        options = {group[0]: group[1:] for group in option_groups(words)[1:]}
        supply_words = [str(word) for word in interpreter.splitlist(" ".join(options.get("-supply", [])))]
        if supply_words[:1] != ["primary"] or len(supply_words) != 2 or supply_words[1] not in power:
            raise GenerationError(f"domain {words[1]} has no primary supply set with a power net")
        supply_domain[power[supply_words[1]]] = words[1]
        if "-include_scope" in options:
            scope_domain = words[1]
    if scope_domain is None or len(supply_domain) != 2:
        raise GenerationError("the UPF must have two domains on their own power nets, one with the top scope")
    switched = next(domain for domain in supply_domain.values() if domain != scope_domain)

    # Layout against netlist
    for name, (master, _) in instances.items():
        if name not in components:
            raise GenerationError(f"netlist instance {name} ({master}) is not in the DEF")
        if components[name][0] != master:
            raise GenerationError(f"{name} is a {master} in the netlist and a {components[name][0]} in the DEF")
        if master not in masters:
            raise GenerationError(f"{name}: cell {master} is in no LEF")

    # Cells that drive nothing (fill, decap, antenna diodes) may be left out of the netlist
    layout_only = Counter()
    for name, (master, _, _) in components.items():
        if name in instances:
            continue
        if "OUTPUT" in masters[master]["signals"].values():
            raise GenerationError(f"DEF component {name} ({master}) is not in the netlist")
        layout_only[master] += 1
    domain = domains_of_layout(rows, regions, components, groups, supplies, masters, supply_domain)

    # Netlist drivers
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if masters[master]["signals"].get(pin) == "OUTPUT":
                drivers[net] = (name, pin)

    # Clamps of the power intent under their flat names
    isolation = [words for words in calls if words[0] == "set_isolation" and "-instance" in words]
    if len(isolation) != 1:
        raise GenerationError("the UPF must have exactly one isolation strategy that names its clamps")
    options = {group[0]: group[1:] for group in option_groups(isolation[0])[1:]}
    pairs = [interpreter.splitlist(pair) for pair in interpreter.splitlist(options["-instance"][0])]
    clamp_value = int(options["-clamp_value"][0])
    clamps = []
    roots = set()
    for pair in pairs:
        clamp = str(pair[0]).replace("/", ".")
        if clamp not in instances:
            raise GenerationError(f"clamp {pair[0]} is not in the netlist as {clamp}")
        if domain[clamp] != scope_domain:
            raise GenerationError(f"clamp {clamp} is in {domain[clamp]} in the layout")
        master, pins = instances[clamp]
        data = drivers.get(pins.get("A"))
        if data is None or domain[data[0]] != switched:
            raise GenerationError(f"the data input of clamp {clamp} is not driven from {switched}")
        root, inversions = trace_enable(pins.get("B"), instances, drivers, assigns)
        roots.add((root, inversions % 2))
        clamps.append((clamp, f"{data[0]}/{data[1]}"))
    if len({root for root, _ in roots}) != 1 or len(roots) != 1:
        raise GenerationError("the clamp enables come from more than one signal or polarity: "
                              + ", ".join(f"{root} ({'odd' if odd else 'even'})" for root, odd in sorted(roots)))
    signal, odd = roots.pop()
    if signal not in drivers or domain[drivers[signal][0]] != scope_domain:
        raise GenerationError(f"isolation signal {signal} is not driven from {scope_domain}")

    # An AND clamp isolates with its enable low, an OR clamp with it high
    sense = "high" if clamp_value ^ odd else "low"

    # The hand-off UPF
    cube = sorted(name for name in instances if domain[name] == switched)
    kept = len(instances) - len(cube)
    off_rows = sum(1 for name in cube if not masters[instances[name][0]]["class"].startswith("CORE"))
    power_net = next(net for net, name in supply_domain.items() if name == switched)
    example = clamps[-1][0]
    lines = [
        f"# Generated by flow/handoff_upf.py from {args.def_file}, {args.netlist} and {args.upf}.",
        "# Do not edit: make views writes it again from the layout that is handed off.",
        f"# sha256 {digest(args.def_file)}  {args.def_file}",
        f"# sha256 {digest(args.netlist)}  {args.netlist}",
        f"# sha256 {digest(args.upf)}  {args.upf}",
        "#",
        f"# The power intent of {args.upf} for the flat netlist. {switched} lists the {len(cube)} netlist",
        f"# instances that the DEF connects to {power_net} and places on {switched} rows ({off_rows} macros by",
        f"# their supply alone), and {scope_domain} takes the other {kept}.",
        "# Names are written as the netlist declares them, without the Verilog escape (the backslash",
        "# and the closing space), and the dots and brackets in them are plain characters of one",
        "# top-level name. A pin follows its instance after a slash. For example, the netlist's",
        f"#   \\{example} ",
        "# is written here as",
        f"#   {example}",
        f"# Every clamp's enable is buffered from {signal}, so isolation is on with it {sense}.",
    ]
    if layout_only:
        counts = ", ".join(f"{count} {master}" for master, count in sorted(layout_only.items()))
        lines.append(f"# The DEF's cells that drive nothing and are not in the netlist are not named here ({counts}).")
    else:
        lines.append("# Every DEF component is in the netlist, fill and decap cells too.")

    previous = None
    for words in calls:
        if words[0] != previous or words[0] in ("create_power_domain", "add_power_state", "set_isolation"):
            lines.append("")
        previous = words[0]
        if words[0] == "create_power_domain" and words[1] == switched:
            supply = " ".join(tcl_word(word) for word in options_of(words, "-supply"))
            lines.append(f"create_power_domain {switched} -supply {supply} -elements {{")
            lines += [f"  {upf_name(name)}" for name in cube]
            lines.append("}")
        elif words[0] == "create_power_domain":
            if "-elements" in words:
                raise GenerationError(f"domain {words[1]} has elements of its own")
            lines.append(command_text(words))
        elif words is isolation[0]:
            rewritten = []
            for group in option_groups(words):
                if group[0] == "-isolation_signal":
                    group = ["-isolation_signal", signal]
                elif group[0] == "-isolation_sense":
                    group = ["-isolation_sense", sense]
                elif group[0] == "-instance":
                    continue
                rewritten += group
            lines.append(command_text(rewritten) + " \\")
            lines.append("  -instance {")
            lines += [f"    {{{upf_name(clamp)} {upf_name(port)}}}" for clamp, port in clamps]
            lines.append("  }")
        else:
            lines.append(command_text(words))
    lines.append("")

    summary = [
        f"{switched} {len(cube)} instances ({off_rows} macros by supply alone), {scope_domain} {kept}, "
        f"of {len(instances)} in the netlist",
        f"{sum(layout_only.values())} DEF components that drive nothing are not in the netlist",
        f"{len(clamps)} clamps, isolation signal {signal} active {sense}",
    ]
    return "\n".join(lines), summary


def options_of(words, option):
    for group in option_groups(words):
        if group[0] == option:
            return group[1:]
    return []


if __name__ == "__main__":
    sys.exit(main())
