#!/usr/bin/env python3
"""UPF of gyantse_rcw against its netlist: the names it gives exist, it names every clamp,
and every spare cell's supply is that of its UPF domain. With --flat, the UPF written for the
flat netlist must put every instance in the domain of its rows and supply in the DEF."""

import argparse
import re
import sys
import tkinter
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from gate_netlist import Drivers, Library, Netlist, read_supplies  # noqa: E402

UPF_COMMANDS = [
    "upf_version", "set_scope", "set_design_top", "create_supply_port", "create_supply_net",
    "connect_supply_net", "create_supply_set", "create_power_domain", "add_power_state",
    "set_isolation", "set_level_shifter", "set_port_attributes", "associate_supply_set",
]
CLAMP_CELLS = {0: re.compile(r"sg13g2_and2_\d+$"), 1: re.compile(r"sg13g2_or2_\d+$")}
INVERTER = re.compile(r"sg13g2_inv_\d+$")
BUFFER = re.compile(r"sg13g2_buf_\d+$")
FLAT_OPTIONS = {
    "upf_version": set(),
    "create_supply_port": {"-direction"},
    "create_supply_net": set(),
    "connect_supply_net": {"-ports"},
    "create_supply_set": {"-function"},
    "create_power_domain": {"-include_scope", "-supply", "-elements"},
    "add_power_state": {"-state"},
    "set_isolation": {"-domain", "-applies_to", "-isolation_supply_set", "-isolation_signal", "-isolation_sense",
                      "-clamp_value", "-location", "-instance", "-no_isolation"},
    "set_level_shifter": {"-domain", "-applies_to", "-no_shift"},
}
SHOWN = 5


def find_objects(instances, searches, scope, *words):
    """UPF find_objects for instances directly below a scope of the flat netlist, by a
    pattern whose only wildcards are * and ?; any other option is an error."""
    found = dict(zip(words[::2], words[1::2]))
    if len(words) % 2 or set(found) != {"-pattern", "-object_type"} or found["-object_type"] != "inst":
        raise ValueError(f"find_objects {scope} {' '.join(words)}: only -pattern with -object_type inst is known here")
    prefix = "" if scope in (".", "/") else flat(scope).strip(".") + "."
    pattern = re.compile(re.escape(found["-pattern"]).replace(r"\*", ".*").replace(r"\?", "."))
    children = {name[len(prefix):].split(".")[0] for name in instances if name.startswith(prefix)}
    matched = sorted(child for child in children if pattern.fullmatch(child))
    searches.append((f"find_objects {scope} {' '.join(words)}", len(matched)))
    return tuple(prefix + child for child in matched)


def read_upf(path, instances):
    """Run the UPF as Tcl with each command recording its words; any other command is an error.
    find_objects is answered from the netlist's instance names."""
    interpreter = tkinter.Tcl()
    interpreter.eval("set ::upf_calls {}")
    for command in UPF_COMMANDS:
        interpreter.eval(f"proc {command} {{args}} {{ lappend ::upf_calls [linsert $args 0 {command}] }}")
    searches = []
    refused = []

    # A Python error inside a Tcl command reaches the caller without its message, so it is kept aside
    def search(*words):
        try:
            return find_objects(instances, searches, *words)
        except (ValueError, TypeError) as error:
            refused.append(str(error))
            raise

    interpreter.createcommand("find_objects", search)
    interpreter.eval("rename unknown tcl_unknown")
    interpreter.eval('proc unknown {args} { error "not a UPF command this check knows: [lindex $args 0]" }')
    try:
        interpreter.eval(f"source {{{path}}}")
    except tkinter.TclError as error:
        raise tkinter.TclError(refused[0] if refused else str(error)) from None
    calls = []
    for index in range(int(interpreter.eval("llength $::upf_calls"))):
        call = interpreter.eval(f"lindex $::upf_calls {index}")
        calls.append([str(word) for word in interpreter.splitlist(call)])
    return interpreter, calls, searches


def options(words):
    """Options of one command as a dictionary; a flag without a value maps to True."""
    found = {}
    position = 2
    while position < len(words):
        word = words[position]
        if position + 1 < len(words) and not words[position + 1].startswith("-"):
            found[word] = words[position + 1]
            position += 2
        else:
            found[word] = True
            position += 1
    return found


def flat(name):
    return name.replace("/", ".")


def option_groups(words):
    """A command's words as groups, each an option with the values that follow it."""
    groups = [words[:2]]
    for word in words[2:]:
        if re.fullmatch(r"-[a-z_]+", word):
            groups.append([word])
        else:
            groups[-1].append(word)
    return groups


def layout_domains(def_path, netlist, library, supply, power_domain):
    """Domain of every netlist instance in the DEF: the region of the row it sits on and the
    domain whose power net it is on, which must agree. A macro sits on no row and goes by its
    supply alone."""
    text = def_path.read_text()
    problems = []

    regions = {}
    block = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if block is None:
        raise ValueError(f"{def_path}: no REGIONS section")
    for entry in re.split(r"^\s*- ", block.group(1), flags=re.M)[1:]:
        corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
        regions[entry.split()[0]] = list(zip(corners[::2], corners[1::2]))

    def region_at(x, y):
        found = [name for name, boxes in regions.items()
                 if any(low[0] <= x < high[0] and low[1] <= y < high[1] for low, high in boxes)]
        return found[0] if len(found) == 1 else None

    rows = defaultdict(list)
    for match in re.finditer(r"^ROW (\S+) \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        name, x, y, count, height, step = match.group(1), *map(int, match.group(2, 3, 4, 5, 6))
        last = x + (count - 1) * step
        region = region_at(x, y)
        if height != 1 or region is None or region_at(last, y) != region or region not in power_domain.values():
            problems.append(f"row {name} is not one row of sites inside the region of one domain")
            continue
        rows[y].append((x, last, region))
    if not rows:
        raise ValueError(f"{def_path}: no rows")

    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if block is None:
        raise ValueError(f"{def_path}: no COMPONENTS section")
    placed = {}
    layout_only = defaultdict(int)
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)",
                             block.group(1), re.M):
        name = match.group(1).replace("\\", "")
        placed[name] = (int(match.group(3)), int(match.group(4)))
        if name not in netlist.instances:
            layout_only[match.group(2)] += 1
    if len(placed) != len(re.findall(r"^\s*- ", block.group(1), re.M)):
        problems.append(f"{def_path}: some components are not placed")

    # Cells that drive nothing (fill, decap, antenna diodes) may be left out of the netlist
    for cell, count in sorted(layout_only.items()):
        print(f"upf: layout: {count} {cell} of the DEF not in the netlist")
        if library.outputs(cell):
            problems.append(f"{count} {cell} of the DEF are not in the netlist")

    domain = {}
    off_rows = defaultdict(int)
    for name, (cell, _) in netlist.instances.items():
        by_supply = power_domain.get(supply.get(name))
        if by_supply is None:
            problems.append(f"{name} ({cell}) is on {supply.get(name)}, the power of no domain")
            continue
        if name not in placed:
            problems.append(f"{name} ({cell}) is not placed in the DEF")
            continue
        x, y = placed[name]
        row = [region for start, last, region in rows.get(y, ()) if start <= x <= last]
        if not row and not cell.startswith("sg13g2_"):
            off_rows[cell] += 1
        elif len(row) != 1:
            problems.append(f"{name} ({cell}) at ({x} {y}) is on no row of the DEF")
            continue
        elif row[0] != by_supply:
            problems.append(f"{name} ({cell}) is on {supply.get(name)} of {by_supply} and on a row of {row[0]}")
            continue
        domain[name] = by_supply
    return domain, off_rows, problems


def flat_elements(domain, elements, netlist, element_domain, problems):
    """Elements of a domain in the flat UPF, each an instance of the netlist by its exact name."""
    lacking = []
    for element in map(str, elements):
        if element in element_domain:
            problems.append(f"{element} is named in {element_domain[element]} and again in {domain}")
        element_domain[element] = domain
        if element not in netlist.instances:
            lacking.append(element)
    for element in lacking[:SHOWN]:
        problems.append(f"domain {domain} element {element} is no instance of the netlist")
    if len(lacking) > SHOWN:
        problems.append(f"domain {domain} has {len(lacking)} elements in all that are no instance of the netlist")
    print(f"upf: domain {domain} elements: {len(elements) - len(lacking)} netlist instances by name, "
          f"{len(lacking)} names the netlist lacks")


def compare_domains(def_path, netlist, library, supply, domain_power, element_domain, top_domain, problems):
    """Domain of every netlist instance by the UPF against its domain in the layout, in counts by
    domain and instance by instance; returns the domains by the UPF."""
    power_domain = {net: domain for domain, net in domain_power.items()}
    layout, off_rows, layout_problems = layout_domains(def_path, netlist, library, supply, power_domain)
    problems += layout_problems[:SHOWN]
    if len(layout_problems) > SHOWN:
        problems.append(f"{len(layout_problems)} problems in all with the layout's domains")
    upf_domain = {name: element_domain.get(name, top_domain) for name in netlist.instances}
    print(f"upf: layout: {len(layout)} netlist instances with their domain from the DEF, "
          f"{len(layout_problems)} whose rows and supply disagree or are missing")
    for cell, count in sorted(off_rows.items()):
        print(f"upf: layout: {count} {cell} off the rows, by their supply alone")

    for domain in sorted(domain_power, key=str):
        by_upf = sum(1 for name in netlist.instances if upf_domain[name] == domain)
        by_layout = sum(1 for name in netlist.instances if layout.get(name) == domain)
        print(f"upf: domain {domain}: {by_upf} netlist instances by the UPF, {by_layout} by rows and supply in the DEF")
        if by_upf != by_layout:
            problems.append(f"domain {domain} holds {by_upf} instances by the UPF and {by_layout} in the layout")

    differ = [name for name in sorted(netlist.instances) if name in layout and upf_domain[name] != layout[name]]
    print(f"upf: {len(differ)} netlist instances in another domain by the UPF than in the layout")
    for name in differ[:SHOWN]:
        problems.append(f"{name} ({netlist.instances[name][0]}) is in {upf_domain[name]} by the UPF "
                        f"and on {supply.get(name)} rows of {layout[name]} in the DEF")
    if len(differ) > SHOWN:
        problems.append(f"{len(differ)} netlist instances in all are in another domain by the UPF than in the layout")
    return upf_domain


def flat_isolation(words, found, interpreter, netlist, library, drivers, upf_domain, problems):
    """Clamp ports and the isolation signal of a strategy written for the flat netlist. The port
    is the switched cell's output pin that drives the clamp, and the clamp's other input must come
    from the signal through buffers and inverters with the stated sense."""
    signal = found.get("-isolation_signal", "")
    if signal not in drivers.driver:
        problems.append(f"isolation {words[1]} signal {signal} is no driven net of the netlist")
    elif drivers.driver[signal][0] == "cell" and upf_domain.get(drivers.driver[signal][1]) == found.get("-domain"):
        problems.append(f"isolation {words[1]} signal {signal} is driven from its own domain {found.get('-domain')}")
    sense = found.get("-isolation_sense")
    clamp_value = int(found.get("-clamp_value", "0"))
    traced = 0
    for pair in (interpreter.splitlist(pair) for pair in interpreter.splitlist(found.get("-instance", ""))):
        instance, port = (str(pair[0]), str(pair[1])) if len(pair) == 2 else (str(pair[0]), "")
        if instance not in netlist.instances:
            continue
        driver, _, pin = port.rpartition("/")
        if driver not in netlist.instances or pin not in library.outputs(netlist.instances[driver][0]):
            problems.append(f"clamp {instance} port {port}: no output pin {pin} of a netlist instance {driver}")
            continue
        if upf_domain.get(driver) != found.get("-domain"):
            problems.append(f"clamp {instance} port {port} is in {upf_domain.get(driver)}, not {found.get('-domain')}")
        net = netlist.instances[driver][1][pin][0]
        cell, pins = netlist.instances[instance]
        inputs = [bits[0] for name, bits in pins.items() if name not in library.outputs(cell) and bits]
        if len(inputs) != 2 or net not in inputs:
            problems.append(f"clamp {instance} takes no input from its port {port}")
            continue

        # Back from the enable through buffers and inverters
        enable = inputs[1] if inputs[0] == net else inputs[0]
        inversions = 0
        while enable != signal and drivers.driver.get(enable, ("",))[0] in ("cell", "assign"):
            kind, source, _ = drivers.driver[enable]
            if kind == "assign":
                enable = source
                continue
            source_cell, source_pins = netlist.instances[source]
            if not (INVERTER.match(source_cell) or BUFFER.match(source_cell)):
                break
            inversions += bool(INVERTER.match(source_cell))
            enable = source_pins["A"][0]
        if enable != signal:
            problems.append(f"clamp {instance} enable comes from {enable}, not from the isolation signal {signal}")
            continue
        isolated_at = clamp_value ^ (inversions % 2)
        if sense != ("high" if isolated_at else "low"):
            problems.append(f"clamp {instance} isolates with {signal} {'high' if isolated_at else 'low'}, "
                            f"the UPF says {sense}")
            continue
        traced += 1
    print(f"upf: isolation {words[1]}: {traced} clamp enables come from {signal} through buffers and inverters "
          f"and isolate with it {sense}")


def same_statements(upf, rtl_upf, calls, interpreter, netlist):
    """Statements of the flat UPF against those of the UPF it was written from, apart from the
    domains' elements and the clamps' names, signal and sense."""
    try:
        _, rtl_calls, _ = read_upf(rtl_upf, netlist.instances)
    except tkinter.TclError as error:
        return [f"{rtl_upf} not read: {error}"]
    own = {"-elements", "-instance", "-isolation_signal", "-isolation_sense"}

    def statement(words):
        groups = option_groups(words)
        return [groups[0]] + sorted(group for group in groups[1:] if group[0] not in own)

    problems = []
    if [statement(words) for words in calls] != [statement(words) for words in rtl_calls]:
        problems.append(f"{upf} has other statements than {rtl_upf}")
    for words, rtl_words in zip(calls, rtl_calls):
        if words[0] == "set_isolation" == rtl_words[0]:
            pairs = interpreter.splitlist(options(words).get("-instance", ""))
            names = {str(interpreter.splitlist(pair)[0]) for pair in pairs}
            rtl_names = {flat(str(interpreter.splitlist(pair)[0]))
                         for pair in interpreter.splitlist(options(rtl_words).get("-instance", ""))}
            if names != rtl_names:
                problems.append(f"isolation {words[1]} names {len(names - rtl_names)} clamps that {rtl_upf} does not, "
                                f"and leaves out {len(rtl_names - names)}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--upf", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--flat", action="store_true",
                        help="the UPF is written for the flat netlist and lists every instance of its domains")
    parser.add_argument("--rtl-upf", type=Path, help="with --flat, the UPF whose statements it must repeat")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    try:
        interpreter, calls, searches = read_upf(args.upf, netlist.instances)
    except tkinter.TclError as error:
        print(f"upf: FAIL, {args.upf} not read: {error}")
        return 1
    library = Library()
    supply = read_supplies(args.def_file, netlist, library)
    drivers = Drivers(netlist, library)
    scopes = {name.split(".")[0] for name in netlist.instances if "." in name}
    problems = []

    # Searches by pattern
    for search, count in searches:
        print(f"upf: {search}: {count} netlist instances")
        if not count:
            problems.append(f"{search} matches no instance of the netlist")
        if args.flat:
            problems.append(f"{search}: the flat UPF must name its instances")

    # Options of each command, for a UPF that this check is to read in full
    if args.flat:
        for words in calls:
            for group in option_groups(words)[1:]:
                if group[0] not in FLAT_OPTIONS.get(words[0], ()):
                    problems.append(f"{words[0]} {words[1]}: option {group[0]} is not read by this check")

    # Supply nets of the supply sets
    power = {}
    for words in calls:
        if words[0] == "create_supply_set":
            for position in range(2, len(words) - 1):
                function = interpreter.splitlist(words[position + 1]) if words[position] == "-function" else ()
                if len(function) == 2 and str(function[0]) == "power":
                    power[words[1]] = str(function[1])

    # Domains and their elements
    element_domain = {}
    top_domain = None
    domain_power = {}
    for words in calls:
        if words[0] != "create_power_domain":
            continue
        found = options(words)
        supply_words = [str(word) for word in interpreter.splitlist(found.get("-supply", ""))]
        supply_set = supply_words[supply_words.index("primary") + 1] if "primary" in supply_words[:-1] else None
        domain_power[words[1]] = power.get(supply_set)
        if args.flat:
            if "-elements" in found:
                flat_elements(words[1], interpreter.splitlist(found["-elements"]), netlist, element_domain, problems)
            if "-include_scope" in found:
                top_domain = words[1]
                print(f"upf: domain {words[1]} takes the top scope")
            continue
        elements = [flat(str(element)) for element in interpreter.splitlist(found.get("-elements", ""))]
        leaves = [element for element in elements if element in netlist.instances]
        for element in elements:
            element_domain[element] = words[1]
            if element in leaves:
                continue
            inside = sum(1 for name in netlist.instances if name.startswith(element + "."))
            if not inside:
                problems.append(f"domain {words[1]} element {element} has no instance in the netlist")
            print(f"upf: domain {words[1]} element {element}: {inside} netlist instances below it")
        if leaves:
            print(f"upf: domain {words[1]} elements: {len(leaves)} netlist instances by name")
        if "-include_scope" in found:
            top_domain = words[1]
            print(f"upf: domain {words[1]} takes the top scope")

    def domain_of(name):
        parts = name.split(".")
        for depth in range(len(parts), 0, -1):
            if ".".join(parts[:depth]) in element_domain:
                return element_domain[".".join(parts[:depth])]
        return top_domain

    # Every instance in the domain of its rows and supply
    upf_domain = {}
    if args.flat:
        upf_domain = compare_domains(args.def_file, netlist, library, supply, domain_power, element_domain, top_domain,
                                     problems)

    # Spare cells on the supply of their UPF domain
    spare_domains = defaultdict(int)
    for name in sorted(netlist.instances):
        if not name.startswith("spare_") or args.flat:
            continue
        domain = domain_of(name)
        spare_domains[domain] += 1
        if supply.get(name) != domain_power.get(domain):
            problems.append(f"spare {name} is on {supply.get(name)}, its UPF domain {domain} on {domain_power.get(domain)}")
    if not args.flat:
        print("upf: spare cells by UPF domain: "
              + (", ".join(f"{domain} {count}" for domain, count in sorted(spare_domains.items(), key=str)) or "none"))
    resolve = (lambda name: name) if args.flat else flat

    # Isolation strategies and their clamps
    named = defaultdict(list)
    for words in calls:
        if words[0] != "set_isolation":
            continue
        found = options(words)
        if "-no_isolation" in found:
            print(f"upf: isolation {words[1]} on {found.get('-applies_to')} of {found.get('-domain')}: none")
            continue
        signal = found.get("-isolation_signal", "")
        scope = flat(signal).split(".")[0]
        if scope not in scopes and not args.flat:
            problems.append(f"isolation {words[1]} signal {signal}: no instance {scope} in the netlist")
        clamp_value = int(found.get("-clamp_value", "0"))
        pairs = [interpreter.splitlist(pair) for pair in interpreter.splitlist(found.get("-instance", ""))]
        print(f"upf: isolation {words[1]}: {len(pairs)} clamps, clamp value {clamp_value}, signal {signal}")
        if args.flat:
            flat_isolation(words, found, interpreter, netlist, library, drivers, upf_domain, problems)
        for pair in pairs:
            instance, port = (str(pair[0]), str(pair[1])) if len(pair) == 2 else (str(pair[0]), "")
            named[resolve(instance)].append(words[1])
            if port and not args.flat and flat(port).split(".")[0] not in scopes:
                problems.append(f"clamp {instance} port {port}: no instance {flat(port).split('.')[0]} in the netlist")
            if resolve(instance) not in netlist.instances:
                problems.append(f"clamp {instance} of {words[1]} is not in the netlist")
                continue
            cell = netlist.instances[resolve(instance)][0]
            if not CLAMP_CELLS[clamp_value].match(cell):
                problems.append(f"clamp {instance} is a {cell}, which does not clamp to {clamp_value}")
            if supply.get(resolve(instance)) != "VDD_AO":
                problems.append(f"clamp {instance} is on {supply.get(resolve(instance))}, not VDD_AO")
    for instance, strategies in named.items():
        if len(strategies) > 1:
            problems.append(f"clamp {instance} is named {len(strategies)} times ({', '.join(strategies)})")

    # Every always-on cell with an input driven from VDD_CUBE
    cube_nets = {net for net, (kind, name, _) in drivers.driver.items() if kind == "cell" and supply.get(name) == "VDD_CUBE"}
    clamps = []
    diodes = []
    for name, (cell, pins) in sorted(netlist.instances.items()):
        if supply.get(name) != "VDD_AO":
            continue
        outputs = library.outputs(cell)
        if not any(net in cube_nets for pin, bits in pins.items() if pin not in outputs for net in bits):
            continue
        if not outputs:
            diodes.append(name)
        elif any(pattern.match(cell) for pattern in CLAMP_CELLS.values()):
            clamps.append(name)
        else:
            problems.append(f"{name} ({cell}) on VDD_AO takes a VDD_CUBE net and is no clamp")
    missing = [name for name in clamps if name not in named]
    for name in missing:
        problems.append(f"clamp {name} of the netlist is not in the UPF")
    for name in named:
        if name in netlist.instances and name not in clamps:
            problems.append(f"clamp {name} of the UPF takes no VDD_CUBE net")
    print(f"upf: netlist has {len(clamps)} clamps on VDD_AO driven from VDD_CUBE, {len(named)} named in the UPF, "
          f"{len(missing)} of the netlist's missing from it")
    if diodes:
        print(f"upf: {len(diodes)} cells without outputs on VDD_AO sit on VDD_CUBE nets (first {diodes[0]})")

    # Statements of the UPF it was written from
    if args.flat and args.rtl_upf:
        differences = same_statements(args.upf, args.rtl_upf, calls, interpreter, netlist)
        problems += differences
        if not differences:
            print(f"upf: statements as in {args.rtl_upf} apart from the domains' elements and the clamps' names, "
                  "signal and sense")

    for problem in problems:
        print(f"upf: MISMATCH {problem}")
    if problems:
        print(f"upf: FAIL, {len(problems)} mismatches")
        return 1
    print("upf: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
