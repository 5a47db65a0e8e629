#!/usr/bin/env python3
"""Copy of a flat netlist with stuck-at faults that a simulation selects one at a time."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from gate_netlist import Drivers, Library, Netlist, reference  # noqa: E402

SELECT = "rcw_fault_select"
INSTANCE_HEAD = re.compile(r"^ *([A-Za-z_][\w$]*) +(\\\S+|[A-Za-z_][\w$]*) *\(", re.M)


def net_text(net):
    """A net bit as it is written in a connection."""
    if net.startswith("1'b") or "'" in net:
        return net
    match = re.fullmatch(r"\\(.*) \[(\d+)\]", net)
    if match:
        return f"\\{match.group(1)} [{match.group(2)}]"
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+)\]", net)
    if match:
        return net
    return reference(net)


def split_site(site):
    """INSTANCE/PIN or INSTANCE/PIN[BIT] into its parts; a port alone has no instance."""
    match = re.fullmatch(r"(.+)/([A-Za-z_]\w*)(?:\[(\d+)\])?", site)
    if not match:
        return None, site, None
    return match.group(1), match.group(2), None if match.group(3) is None else int(match.group(3))


class Injector:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.netlist = Netlist(path)
        self.library = Library()
        self.drivers = Drivers(self.netlist, self.library)
        self.pins = {name: {pin: list(bits) for pin, bits in pins.items()}
                     for name, (_, pins) in self.netlist.instances.items()}
        self.touched = set()
        self.extra = []
        self.count = 0

    def wire(self):
        self.count += 1
        name = f"rcw_fault_net_{self.count}"
        self.extra.append(f"  wire {name};")
        return name

    def bit_index(self, instance, pin, bit):
        bits = self.pins[instance][pin]
        if bit is None:
            if len(bits) != 1:
                raise ValueError(f"inject: {instance}/{pin} is a bus, name its bit")
            return 0
        # Buses are written MSB first; pins of the macros count from 0
        return len(bits) - 1 - bit

    def add(self, number, site, stuck):
        instance, pin, bit = split_site(site)
        value = f"1'b{stuck}"
        chosen = f"({SELECT} == {number})"
        if instance is None:
            self.add_port(number, pin, value)
            return
        if instance not in self.pins or pin not in self.pins[instance]:
            raise ValueError(f"inject: no pin {site} in the netlist")
        cell = self.netlist.instances[instance][0]
        index = self.bit_index(instance, pin, bit)
        current = self.pins[instance][pin][index]
        spare = self.wire()
        if self.library.directions[cell].get(pin) == "OUTPUT":
            # Stem: the cell drives a new wire and the old net takes the fault
            self.extra.append(f"  assign {net_text(current)} = {chosen} ? {value} : {spare};")
        else:
            self.extra.append(f"  assign {spare} = {chosen} ? {value} : {net_text(current)};")
        self.pins[instance][pin][index] = spare
        self.touched.add(instance)

    def add_port(self, number, port, value):
        chosen = f"({SELECT} == {number})"
        direction = None
        for name, kind in self.netlist.ports.items():
            if port in self.netlist.port_bits(name):
                direction = kind
        if direction is None:
            raise ValueError(f"inject: no port bit {port}")
        spare = self.wire()
        if direction == "input":
            # Every reader of the port takes the faulty copy
            self.extra.append(f"  assign {spare} = {chosen} ? {value} : {net_text(port)};")
            readers = self.drivers.loads.get(port, [])
            for instance, pin, index in readers:
                if instance is None:
                    raise ValueError(f"inject: port {port} is read by an assign")
                bits = self.pins[instance][pin]
                for position, net in enumerate(bits):
                    if net == port:
                        bits[position] = spare
                self.touched.add(instance)
            return
        kind, source, source_pin = self.drivers.driver.get(port, (None, None, None))
        if kind != "cell":
            raise ValueError(f"inject: output {port} is not driven by a cell")
        # Branch at the output: its driver feeds a new wire, which the internal readers keep
        bits = self.pins[source][source_pin]
        bits[bits.index(port)] = spare
        for instance, pin, _ in self.drivers.loads.get(port, []):
            if instance is None:
                continue
            reader = self.pins[instance][pin]
            for position, net in enumerate(reader):
                if net == port:
                    reader[position] = spare
            self.touched.add(instance)
        self.touched.add(source)
        self.extra.append(f"  assign {net_text(port)} = {chosen} ? {value} : {spare};")

    def statement(self, instance):
        cell = self.netlist.instances[instance][0]
        connections = []
        for pin, bits in self.pins[instance].items():
            if not bits:
                connections.append(f".{pin}()")
            elif len(bits) == 1:
                connections.append(f".{pin}({net_text(bits[0])})")
            else:
                connections.append(f".{pin}({{{', '.join(net_text(bit) for bit in bits)}}})")
        return f" {cell} {reference(instance)} (" + ",\n    ".join(connections) + ");"

    def write(self, path, active=-1):
        text = self.text

        # One pass over the instance statements, since a search per instance takes minutes on the full netlist
        wanted = {(self.netlist.instances[instance][0], reference(instance).rstrip()): instance
                  for instance in self.touched}
        found = defaultdict(list)
        for match in INSTANCE_HEAD.finditer(text):
            instance = wanted.get((match.group(1), match.group(2)))
            if instance is not None:
                found[instance].append(match.start())
        pieces = []
        done = 0
        for start, instance in sorted((starts[0], instance) for instance, starts in found.items()):
            pieces += [text[done:start], self.statement(instance)]
            done = text.index(");", start) + 2
        pieces.append(text[done:])
        for instance in self.touched:
            if len(found[instance]) != 1:
                raise ValueError(f"inject: instance {instance} found {len(found[instance])} times in the text")
        text = "".join(pieces)
        head = (f"  integer {SELECT};\n"
                f"  initial if (!$value$plusargs(\"fault=%d\", {SELECT})) {SELECT} = {active};\n")
        body = head + "\n".join(self.extra) + "\n"
        position = text.rindex("endmodule")
        Path(path).write_text(text[:position] + body + text[position:])


def read_faults(path):
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(rows, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("faults", type=Path, help="fault list (id, site, stuck columns)")
    parser.add_argument("--ids", type=Path, help="file of fault ids to take (default: all)")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--active", type=int, default=-1, help="fault chosen without +fault")
    args = parser.parse_args()

    faults = read_faults(args.faults)
    if args.ids:
        wanted = set(args.ids.read_text().split())
        faults = [fault for fault in faults if fault["id"] in wanted]
        if len(faults) != len(wanted):
            raise ValueError(f"inject: {len(wanted) - len(faults)} ids are not in {args.faults}")
    injector = Injector(args.netlist)
    for fault in faults:
        injector.add(int(fault["id"]), fault["site"], int(fault["stuck"]))
    injector.write(args.out, args.active)
    print(f"inject: {len(faults)} faults in {args.out}, chosen by +fault=ID")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL inject: {error}")
        sys.exit(1)
