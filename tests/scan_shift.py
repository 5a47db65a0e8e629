#!/usr/bin/env python3
"""Scan shift simulation of every chain of a gyantse_rcw netlist."""

import argparse
import re
import sys
from pathlib import Path

from gate_netlist import Drivers, Library, Netlist, simulate

ROOT = Path(__file__).resolve().parent.parent
SPARE = re.compile(r"spare_")

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLAMP = re.compile(r"sg13g2_(and2|or2)_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_(slgcp|lgcp)_\d+$")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")


def trace_back(netlist, drivers, net, through):
    """Follow a net back through buffers, inverters and the given cells to its source."""
    inverted = False
    seen = set()
    while net not in seen:
        seen.add(net)
        kind, name, pin = drivers.driver.get(net, (None, None, None))
        if kind == "assign":
            net = name
            continue
        if kind != "cell":
            return kind, name, inverted
        cell, pins = netlist.instances[name]
        if BUFFER.match(cell) or INVERTER.match(cell):
            inverted ^= bool(INVERTER.match(cell))
            net = pins["A"][0]
        elif through.get(cell):
            net = pins[through[cell]][0]
        else:
            return "cell", name, inverted ^ (pin == "Q_N")
    raise ValueError(f"scan: {net} is on a loop of buffers")


def chain_count(netlist):
    """One chain for each bit of scan_in: chain 0 on axi_clk, the others on clk."""
    if "scan_in" not in netlist.ports:
        raise ValueError("scan: the netlist has no scan_in port")
    return len(netlist.port_bits("scan_in"))


def trace_chains(netlist, library):
    drivers = Drivers(netlist, library)
    chain_clock = ["axi_clk"] + ["clk"] * (chain_count(netlist) - 1)

    # A spare flop stands off the chains while its scan input is on its tie net. Once a
    # metal-only ECO stitches it in, it must be on a chain like any other flop.
    flops = []
    stitched = set()
    for name, (cell, pins) in netlist.instances.items():
        if "SCD" not in pins:
            continue
        if SPARE.match(name):
            scan_input = pins["SCD"][0] if pins["SCD"] else None
            kind, source, _ = drivers.driver.get(scan_input, (None, None, None))
            if kind == "cell" and TIE.match(netlist.instances[source][0]):
                continue
            stitched.add(name)
        flops.append(name)
    flops.sort()
    gates = {cell: "CLK" for cell, _ in netlist.instances.values() if CLOCK_GATE.match(cell)}

    # Successor of every scan source
    following = {}
    for flop in flops:
        if not netlist.instances[flop][1]["SCD"]:
            continue
        kind, source, inverted = trace_back(netlist, drivers, netlist.instances[flop][1]["SCD"][0], {})
        if kind == "cell" and "SCD" not in netlist.instances[source][1]:
            continue
        following.setdefault(source, []).append((flop, inverted))

    # scan_out passes a clamp on PD_CUBE chains, whose data input is A
    clamps = {cell: "A" for cell, _ in netlist.instances.values() if CLAMP.match(cell)}

    chains = []
    errors = []
    chained = set()
    for chain in range(len(chain_clock)):
        members = []
        inverted = False
        source = f"scan_in[{chain}]"
        while source in following:
            if len(following[source]) > 1:
                errors.append(f"chain {chain}: {source} feeds {len(following[source])} flops")
                break
            flop, step_inverted = following[source][0]
            if flop in chained:
                errors.append(f"chain {chain}: {flop} is reached twice")
                break
            members.append(flop)
            chained.add(flop)
            inverted ^= step_inverted
            source = flop

        kind, last, out_inverted = trace_back(netlist, drivers, f"scan_out[{chain}]", clamps)
        if not members or kind != "cell" or last != members[-1]:
            errors.append(f"chain {chain}: scan_out[{chain}] comes from {last}, not from the chain's last flop")

        clocks = set()
        for flop in members:
            clock_kind, clock, _ = trace_back(netlist, drivers, netlist.instances[flop][1]["CLK"][0], gates)
            clocks.add(clock if clock_kind == "port" else f"{clock_kind} {clock}")
        if clocks != {chain_clock[chain]}:
            errors.append(f"chain {chain}: clocked by {sorted(clocks)}, expected {chain_clock[chain]}")
        chains.append((members, inverted ^ out_inverted))

    unchained = [flop for flop in flops if flop not in chained and flop not in stitched]
    if unchained:
        errors.append(f"{len(unchained)} scan flops are on no chain (first {unchained[0]})")
    for flop in sorted(stitched - chained):
        errors.append(f"spare flop {flop} has its scan input off its tie net but is on no chain")
    return chains, errors


def write_chains(path, chains):
    lengths = ", ".join(str(len(members)) for members, _ in chains)
    inverts = ", ".join(str(int(inverted)) for _, inverted in chains)
    path.write_text(
        "// Written by tests/scan_shift.py from the netlist's scan ports and SCD connections\n"
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int CHAIN_LENGTH [{len(chains)}] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTED [{len(chains)}] = '{{{inverts}}};\n"
    )


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "netsim" / "scan")
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(args.netlist)
    chains, errors = trace_chains(netlist, Library())
    for chain, (members, inverted) in enumerate(chains):
        print(f"chain {chain}: {len(members)} flops{', inverting' if inverted else ''}")
    for error in errors:
        print(f"ERROR {error}")
    if errors:
        print("FAIL scan_shift: chains could not be traced")
        return 1

    write_chains(args.work / "scan_chains.svh", chains)
    status, text = simulate(args.work, [args.netlist, ROOT / "tests" / "scan_shift_tb.sv"], "scan_shift_tb", args.seed)
    print("\n".join(line for line in text.splitlines() if re.match(r"(ERROR|MISMATCH|CHAIN|SHIFT)", line)))
    if status != 0 or "SHIFT PASS" not in text:
        print(f"FAIL scan_shift: simulation exit {status}, see {args.work / 'sim.log'}")
        return 1
    print(f"PASS scan_shift: {len(chains)} chains, {sum(len(members) for members, _ in chains)} flops")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL scan_shift: {error}")
        sys.exit(1)
