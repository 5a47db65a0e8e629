#!/usr/bin/env python3
"""The STIL hand-off view read back as a tester would, against the hand-off netlist."""

import argparse
import importlib.util
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))
from gate_netlist import Drivers, Library, Netlist  # noqa: E402
from scan_shift import trace_back, trace_chains  # noqa: E402

# Loaded by path, since this file has the reader's module name
spec = importlib.util.spec_from_file_location("stil_reader", ROOT / "tests" / "atpg" / "stil.py")
stil_reader = importlib.util.module_from_spec(spec)
spec.loader.exec_module(stil_reader)

CHAIN_CLOCKS = ["axi_clk"] + ["clk"] * 15


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stil", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    args = parser.parse_args()

    problems = []
    stil = stil_reader.Stil(args.stil)
    cycles = stil_reader.expand(stil)
    meaning = stil_reader.waveform_meaning(stil)
    netlist = Netlist(args.netlist)
    library = Library()

    # Signals against the ports
    ports = {}
    for port, direction in netlist.ports.items():
        for bit in netlist.port_bits(port):
            ports[bit] = "In" if direction == "input" else "Out"
    for name in sorted(set(ports) - set(stil.signals)):
        problems.append(f"port {name} is not a STIL signal")
    for name in sorted(set(stil.signals) - set(ports)):
        problems.append(f"STIL signal {name} is not a port")
    for name in sorted(set(ports) & set(stil.signals)):
        if ports[name] != stil.signals[name]:
            problems.append(f"{name} is {stil.signals[name]} in the STIL and {ports[name]} in the netlist")
    for group, wanted in (("pi", stil.inputs()), ("po", stil.outputs())):
        if stil.groups.get(group) != wanted:
            problems.append(f"group {group} is not every {'non-clock input' if group == 'pi' else 'output'} in order")

    # Waveforms: drive at 0 ns, strobe at 10 ns, clocks off or the 20-30 ns pulse
    for name in stil.inputs():
        if sorted(meaning[name].values()) != [0, 1]:
            problems.append(f"input {name} has waveforms {meaning[name]}, not one drive of each value")
    for name in stil.outputs():
        if sorted(meaning[name].values(), key=str) != sorted([0, 1, None], key=str):
            problems.append(f"output {name} has waveforms {meaning[name]}, not L, H and X")
    for name in stil_reader.CLOCKS:
        if sorted(meaning[name].values()) != [0, 1]:
            problems.append(f"clock {name} has waveforms {meaning[name]}, not off and pulse")
    problems += stil_reader.check_protocol(stil, cycles, meaning)

    # Chains against the netlist's traced chains
    chains, errors = trace_chains(netlist, library)
    problems += [f"netlist: {error}" for error in errors]
    drivers = Drivers(netlist, library)
    if len(stil.chains) != len(chains):
        problems.append(f"{len(stil.chains)} chains in the STIL, {len(chains)} in the netlist")
    for index, (chain, (members, inverted)) in enumerate(zip(stil.chains, chains)):
        where = f"chain {chain.name}"
        if chain.scan_in != f"scan_in[{index}]" or chain.scan_out != f"scan_out[{index}]":
            problems.append(f"{where}: scan ports {chain.scan_in}, {chain.scan_out}, expected bit {index}")
        if chain.clock != CHAIN_CLOCKS[index]:
            problems.append(f"{where}: master clock {chain.clock}, the netlist's chain {index} is on {CHAIN_CLOCKS[index]}")
        if chain.length != len(members):
            problems.append(f"{where}: length {chain.length}, the netlist's chain {index} has {len(members)}")
        names = [name for name, _ in chain.cells]
        if names != members:
            first = next((position for position, (a, b) in enumerate(zip(names, members)) if a != b), min(len(names), len(members)))
            problems.append(f"{where}: cell {first} is {names[first] if first < len(names) else 'missing'}, "
                            f"the netlist has {members[first] if first < len(members) else 'none'}")
            continue
        if chain.inversion != int(inverted):
            problems.append(f"{where}: ScanInversion {chain.inversion}, the netlist's chain inverts {int(inverted)}")
        steps = []
        for member in members:
            _, _, step = trace_back(netlist, drivers, netlist.instances[member][1]["SCD"][0], {})
            steps.append(int(step))
        marked = [int(flag) for _, flag in chain.cells]
        if marked != steps:
            first = next(position for position, (a, b) in enumerate(zip(marked, steps)) if a != b)
            problems.append(f"{where}: cell {names[first]} is {'' if marked[first] else 'not '}marked inverted, "
                            f"its scan input path {'inverts' if steps[first] else 'does not invert'}")

    print(f"stil: {args.stil}: {len(stil.signals)} signals, {len(stil.chains)} chains, {cycles.patterns} patterns, "
          f"{len(cycles.vectors)} cycles of {stil.period:g} ns")
    for problem in problems[:50]:
        print(f"stil: MISMATCH {problem}")
    if problems:
        print(f"stil: FAIL {len(problems)} differences between the STIL view and {args.netlist}")
        return 1
    print(f"stil: PASS signals, chains, cells, inversions, waveforms and procedures agree with {args.netlist}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"stil: FAIL {error}")
        sys.exit(1)
