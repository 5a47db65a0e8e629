#!/usr/bin/env python3
"""Checks that each base net named by the DATA_LOST change list carries its RTL signal.

A function row is proved by evaluating the net's whole fan-in cone, down to ports and register
outputs, over every assignment of those inputs, against the RTL's expression. A structural row
checks the net's driver or loads."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests"))
from gate_netlist import Drivers, Library, Netlist  # noqa: E402

LIBERTY = Path("/opt/pdk" if "PDK_ROOT" not in __import__("os").environ else __import__("os").environ["PDK_ROOT"]) \
    / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
MAX_INPUTS = 22
REGISTER = re.compile(r"sg13g2_s?dfr|RM_IHPSG13")

# Word addresses of the registers that the flag reads or decodes
STATUS_WORD = 0x004 >> 2
DROP_WORD = 0x02C >> 2
DISCARD_WORD = 0x030 >> 2
COUNTER_WORDS = {0: 0x010 >> 2, 1: 0x014 >> 2, 2: 0x018 >> 2, 3: 0x01C >> 2, 4: 0x028 >> 2, 5: DROP_WORD, 6: DISCARD_WORD}


def word(value, port):
    return sum(value[f"{port}[{bit}]"] << (bit - 2) for bit in range(2, 12))


def reset(value):
    return (1 - value["axi_rst_n"]) if value["scan_mode"] else value["u_ao.reset_delayed"]


def write_counter(value, counter_word):
    return (value["u_ao.u_axil.write_ready"] and value["s_axi_awvalid"] and value["s_axi_wvalid"]
            and word(value, "s_axi_awaddr") == counter_word)


def read_data_5(value):
    selected = word(value, "s_axi_araddr")
    return any(selected == counter_word and value[f"u_ao.u_regs.event_count[{counter}][5]"]
               for counter, counter_word in COUNTER_WORDS.items())


# RTL signal, base net, and the function that the net must compute
FUNCTIONS = [
    ("write_counter[EVENT_DROP]", "_01486_", lambda v: write_counter(v, DROP_WORD)),
    ("not write_counter[EVENT_DISCARD]", "_01372_", lambda v: not write_counter(v, DISCARD_WORD)),
    ("reset (rcw_ao)", "_01930_", reset),
    ("read_word == STATUS_WORD, out of reset", "_01087_",
     lambda v: word(v, "s_axi_araddr") == STATUS_WORD and not reset(v)),
    ("read_data[5], out of reset", "_01159_", lambda v: read_data_5(v) and not reset(v)),
    ("scan_en", "net1700", lambda v: v["scan_en"]),
]

# RTL signal, base net, and the instance and pin that must drive it or load it
STRUCTURE = [
    ("event_increment[10] after its clamp", "_01488_", "drives", r"u_iso\.gen_event_increment\[10\]\.u_clamp\.gen_low\.u_cell"),
    ("event_increment[11] after its clamp", "_01492_", "drives", r"u_iso\.gen_event_increment\[11\]\.u_clamp\.gen_low\.u_cell"),
    ("event_increment[12] after its clamp", "_01374_", "drives", r"u_iso\.gen_event_increment\[12\]\.u_clamp\.gen_low\.u_cell"),
    ("event_increment[13] after its clamp", "_01379_", "drives", r"u_iso\.gen_event_increment\[13\]\.u_clamp\.gen_low\.u_cell"),
    ("axi_clk leaf", "clknet_leaf_21_axi_clk", "clocks", r"u_ao\."),
    ("chain 0 source of event_count[0][0]", "u_ao.u_regs.event_count[0][1]", "loads",
     r"u_ao\.u_regs\.event_count\[0\]\[0\]\$_DFF_P_/SCD"),
    ("s_axi_rdata[5] next-state gate", "_01159_", "loads", r"_16743_/A1"),
]


def liberty_functions(path):
    functions = {}
    cell = pin = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if found and cell:
            functions.setdefault(cell, {})[pin] = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
    return functions


def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance)


def cone_function(netlist, drivers, functions, net):
    """Truth table of a net over its cone's inputs, as one integer bit per input assignment."""
    inputs = {}
    tree = {}

    def visit(name):
        if name in tree:
            return
        driver = drivers.driver.get(name)
        if driver is None:
            raise ValueError(f"{name} has no driver")
        if driver[0] == "port":
            inputs[name] = name
            tree[name] = ("input", name)
            return
        if driver[0] != "cell":
            raise ValueError(f"{name} is driven by an assign")
        cell, pins = netlist.instances[driver[1]]
        if REGISTER.match(cell):
            inputs[name] = register_name(driver[1])
            tree[name] = ("input", name)
            return
        if cell.startswith("sg13g2_tie"):
            tree[name] = ("constant", "hi" in cell)
            return
        expression = functions[cell][driver[2]]
        arguments = {pin: bits[0] for pin, bits in pins.items() if re.search(rf"\b{pin}\b", expression)}
        tree[name] = ("gate", expression, arguments)
        for argument in arguments.values():
            visit(argument)

    visit(net)
    names = sorted(inputs)
    if len(names) > MAX_INPUTS:
        raise ValueError(f"{net} has {len(names)} cone inputs, more than {MAX_INPUTS}")
    size = 1 << len(names)
    full = (1 << size) - 1
    values = {}
    for index, name in enumerate(names):
        pattern = 0
        for assignment in range(size):
            if assignment >> index & 1:
                pattern |= 1 << assignment
        values[name] = pattern

    def value(name):
        if name not in values:
            node = tree[name]
            if node[0] == "constant":
                values[name] = full if node[1] else 0
            else:
                values[name] = eval(node[1], {}, {pin: value(arg) for pin, arg in node[2].items()}) & full
        return values[name]

    return [inputs[name] for name in names], value(net), size


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--liberty", type=Path, default=LIBERTY)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        drivers = Drivers(netlist, Library())
        functions = liberty_functions(arguments.liberty)
    except (OSError, ValueError) as error:
        print(f"FAIL base_nets: input not read: {error}")
        return 1

    failures = 0
    for signal, net, function in FUNCTIONS:
        try:
            names, table, size = cone_function(netlist, drivers, functions, net)
        except (ValueError, KeyError) as error:
            print(f"FAIL {net}: {signal}: cone not evaluated ({error})")
            failures += 1
            continue
        expected = 0
        for assignment in range(size):
            value = {name: assignment >> index & 1 for index, name in enumerate(names)}
            try:
                if function(value):
                    expected |= 1 << assignment
            except KeyError as error:
                print(f"FAIL {net}: {signal}: the cone lacks input {error}")
                failures += 1
                break
        else:
            if expected == table:
                print(f"PASS {net}: {signal}, over {len(names)} cone inputs")
            else:
                print(f"FAIL {net}: {signal}: the net computes another function of {', '.join(names)}")
                failures += 1

    for signal, net, relation, pattern in STRUCTURE:
        if relation == "drives":
            driver = drivers.driver.get(net)
            found = driver is not None and driver[0] == "cell" and re.fullmatch(pattern, driver[1])
        elif relation == "loads":
            found = any(instance and re.fullmatch(pattern, f"{instance}/{pin}") for instance, pin, _ in drivers.loads.get(net, []))
        else:
            sinks = [(instance, pin) for instance, pin, _ in drivers.loads.get(net, []) if pin == "CLK"]
            found = sinks and all(re.match(pattern, instance) for instance, _ in sinks)
        if found:
            print(f"PASS {net}: {signal}, {relation} {pattern.replace(chr(92), '')}")
        else:
            print(f"FAIL {net}: {signal}: does not {relation.rstrip('s')} {pattern.replace(chr(92), '')}")
            failures += 1

    if failures:
        print(f"FAIL base_nets: {failures} of {len(FUNCTIONS) + len(STRUCTURE)} base nets not as derived")
        return 1
    print(f"PASS base_nets: {len(FUNCTIONS) + len(STRUCTURE)} base nets carry their RTL signals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
