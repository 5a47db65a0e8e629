#!/usr/bin/env python3
"""UPF of gyantse_rcw against its netlist: the names it gives exist, it names every clamp,
and every spare cell's supply is that of its UPF domain."""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--upf", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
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

    # Spare cells on the supply of their UPF domain
    spare_domains = defaultdict(int)
    for name in sorted(netlist.instances):
        if not name.startswith("spare_"):
            continue
        domain = domain_of(name)
        spare_domains[domain] += 1
        if supply.get(name) != domain_power.get(domain):
            problems.append(f"spare {name} is on {supply.get(name)}, its UPF domain {domain} on {domain_power.get(domain)}")
    print("upf: spare cells by UPF domain: "
          + (", ".join(f"{domain} {count}" for domain, count in sorted(spare_domains.items(), key=str)) or "none"))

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
        if scope not in scopes:
            problems.append(f"isolation {words[1]} signal {signal}: no instance {scope} in the netlist")
        clamp_value = int(found.get("-clamp_value", "0"))
        pairs = [interpreter.splitlist(pair) for pair in interpreter.splitlist(found.get("-instance", ""))]
        print(f"upf: isolation {words[1]}: {len(pairs)} clamps, clamp value {clamp_value}, signal {signal}")
        for pair in pairs:
            instance, port = (str(pair[0]), str(pair[1])) if len(pair) == 2 else (str(pair[0]), "")
            named[flat(instance)].append(words[1])
            if port and flat(port).split(".")[0] not in scopes:
                problems.append(f"clamp {instance} port {port}: no instance {flat(port).split('.')[0]} in the netlist")
            if flat(instance) not in netlist.instances:
                problems.append(f"clamp {instance} of {words[1]} is not in the netlist")
                continue
            cell = netlist.instances[flat(instance)][0]
            if not CLAMP_CELLS[clamp_value].match(cell):
                problems.append(f"clamp {instance} is a {cell}, which does not clamp to {clamp_value}")
            if supply.get(flat(instance)) != "VDD_AO":
                problems.append(f"clamp {instance} is on {supply.get(flat(instance))}, not VDD_AO")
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

    for problem in problems:
        print(f"upf: MISMATCH {problem}")
    if problems:
        print(f"upf: FAIL, {len(problems)} mismatches")
        return 1
    print("upf: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
