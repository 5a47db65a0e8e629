"""Capture frame of the final netlist, fault cones and the miters written from them."""

import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from gate_netlist import Drivers, Library, Netlist  # noqa: E402
from scan_shift import trace_chains  # noqa: E402

from cells import Function, dual_rail, latch_function, liberty_cells, parse_expression  # noqa: E402

CONSTANT = re.compile(r"1'b([01])$")
CLOCK_PIN = "CLK"


class ModelError(Exception):
    pass


def support(function):
    """Inputs that the function depends on."""
    result = []
    for bit, name in enumerate(function.inputs):
        if any(function.table[index] != function.table[index ^ 1 << bit] for index in range(len(function.table))):
            result.append(name)
    return result


def frame_functions(cell):
    """Loaded-value output and next state of a scan flop, composed from the Liberty's clear and next_state."""
    pins = [pin for pin in cell["inputs"] if pin != CLOCK_PIN]
    clear = parse_expression(cell["ff"]["clear"], pins)
    state = parse_expression(cell["ff"]["next_state"], pins)

    names = pins + ["OPEN", "LOADED"]
    next_table = []
    for index in range(1 << len(names)):
        values = [index >> bit & 1 for bit in range(len(names))]
        data, opened, loaded = values[:len(pins)], values[-2], values[-1]
        next_table.append(0 if clear(data) else (state(data) if opened else loaded))

    # The output in the frame depends on the clear pins alone
    clear_pins = support(clear)
    clear = parse_expression(cell["ff"]["clear"], clear_pins)
    output_table = []
    for index in range(1 << (len(clear_pins) + 1)):
        values = [index >> bit & 1 for bit in range(len(clear_pins) + 1)]
        output_table.append(0 if clear(values[:-1]) else values[-1])
    return Function(clear_pins + ["LOADED"], output_table), Function(names, next_table)


def binary(function, names):
    """Binary Verilog expression of a function over the given signal names."""
    return dual_rail(function, names, [f"~{name}" for name in names])[0]


class Frame:
    """The capture frame: ports, loaded scan cells and bank outputs in; ports, next states and bank inputs out."""

    def __init__(self, netlist_path):
        self.netlist = Netlist(netlist_path)
        self.library = Library()
        self.drivers = Drivers(self.netlist, self.library)
        chains, errors = trace_chains(self.netlist, self.library)
        if errors:
            raise ModelError("scan chains: " + "; ".join(errors))
        self.chained = {flop for members, _ in chains for flop in members}
        self.instances = self.netlist.instances

        # Cell kinds from the Liberty
        used = {cell for cell, _ in self.instances.values() if cell in self.library.directions}
        standard = {cell for cell in used if cell.startswith("sg13g2_")}
        self.liberty = liberty_cells(standard)
        self.kind, self.function, self.output_pin = {}, {}, {}
        self.flop_output, self.flop_next = {}, {}
        for cell in used:
            entry = self.liberty.get(cell)
            if entry is None:
                self.kind[cell] = "bank"
            elif entry["ff"]:
                if list(entry["outputs"]) != ["Q"] or CLOCK_PIN not in entry["inputs"]:
                    raise ModelError(f"{cell}: a scan flop with pins other than CLK ... Q")
                self.kind[cell] = "flop"
                self.flop_output[cell], self.flop_next[cell] = frame_functions(entry)
            elif entry["statetable"]:
                self.kind[cell] = "gate"
                self.function[cell] = latch_function(entry)
            elif not entry["outputs"]:
                self.kind[cell] = "passive"
            elif len(entry["outputs"]) == 1 and all(entry["outputs"].values()):
                self.kind[cell] = "comb"
                pin, text = next(iter(entry["outputs"].items()))
                self.output_pin[cell] = pin
                self.function[cell] = parse_expression(text, entry["inputs"])
            else:
                raise ModelError(f"{cell}: a cell that the frame cannot model")

        self.inputs = [bit for port, direction in self.netlist.ports.items() if direction == "input"
                       for bit in self.netlist.port_bits(port)]
        self.outputs = [bit for port, direction in self.netlist.ports.items() if direction == "output"
                        for bit in self.netlist.port_bits(port)]
        self._clock_network()

    # Clock network

    def _clock_source(self, net):
        """Gates and nets on the clock path of a clock pin, from the pin back to its port."""
        gates, nets = [], []
        while True:
            nets.append(net)
            kind, name, pin = self.drivers.driver.get(net, (None, None, None))
            if kind == "port":
                return name, gates, nets
            if kind == "assign":
                net = name
                continue
            if kind != "cell":
                raise ModelError(f"clock net {net} has no driver")
            cell, pins = self.instances[name]
            if self.kind.get(cell) == "gate":
                gates.append(name)
                net = pins[CLOCK_PIN][0]
            elif self.kind.get(cell) == "comb" and len(self.function[cell].inputs) == 1:
                net = pins[self.function[cell].inputs[0]][0]
            elif self.kind.get(cell) == "comb" and not self.function[cell].inputs:
                return None, gates, nets
            else:
                raise ModelError(f"clock net {net} is driven by {name} ({cell})")

    def _clock_network(self):
        self.flop_gates, self.flop_clock_nets = {}, {}
        self.clock_ports = set()
        self.unclocked = set()
        for name, (cell, pins) in self.instances.items():
            if self.kind.get(cell) in ("flop", "gate"):
                port, gates, nets = self._clock_source(pins[CLOCK_PIN][0])
                if port is None:
                    # A spare cell's clock pin on a tie sees no capture edge
                    self.unclocked.add(name)
                    continue
                self.clock_ports.add(port)
                if self.kind[cell] == "flop":
                    self.flop_gates[name], self.flop_clock_nets[name] = gates, set(nets)

        if self.unclocked & self.chained:
            raise ModelError(f"chained flop {sorted(self.unclocked & self.chained)[0]} has its clock pin on a tie")

        # Everything the clock ports reach must be a clock pin, a clock buffer or a bank pin
        self.clock_nets = set()
        self.bank_clocks = defaultdict(list)
        pending = list(self.clock_ports)
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for instance, pin, index in self.drivers.loads.get(net, []):
                if instance is None:
                    pending.append(pin)
                    continue
                cell, pins = self.instances[instance]
                kind = self.kind.get(cell)
                if kind in ("flop", "gate") and pin == CLOCK_PIN:
                    if kind == "gate":
                        pending.append(pins["GCLK"][0])
                elif kind == "comb" and len(self.function[cell].inputs) == 1:
                    pending.append(pins[self.output_pin[cell]][0])
                elif kind == "bank":
                    self.bank_clocks[net].append((instance, pin, index))
                elif kind != "passive":
                    raise ModelError(f"clock net {net} reaches data pin {instance}/{pin}")
        self.bank_clock_pins = {sink for sinks in self.bank_clocks.values() for sink in sinks}
        if any(net in self.clock_nets for net in self.outputs):
            raise ModelError("a clock net reaches an output port")

        # Flops behind each gate and behind each clock net
        self.gate_flops = defaultdict(set)
        self.net_flops = defaultdict(set)
        for flop, gates in self.flop_gates.items():
            for gate in gates:
                self.gate_flops[gate].add(flop)
            for net in self.flop_clock_nets[flop]:
                self.net_flops[net].add(flop)

    # Faults

    def parse_site(self, site):
        """A fault site as ('net', net), ('pin', instance, pin, index) or ('output', port bit)."""
        if "/" in site:
            instance, pin = site.rsplit("/", 1)
            if instance not in self.instances:
                raise ModelError(f"fault site {site}: no instance {instance}")
            cell, pins = self.instances[instance]
            bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            base = bit.group(1) if bit else pin
            if base not in pins or not pins[base]:
                raise ModelError(f"fault site {site}: {cell} has no connected pin {base}")
            index = len(pins[base]) - 1 - int(bit.group(2)) if bit else 0
            if not 0 <= index < len(pins[base]):
                raise ModelError(f"fault site {site}: bit out of range")
            if self.library.directions[cell].get(base) == "OUTPUT":
                return ("net", pins[base][index])
            return ("pin", instance, base, index)
        if site in self.inputs:
            return ("net", site)
        if site in self.outputs:
            return ("output", site)
        raise ModelError(f"fault site {site}: neither an instance pin nor a port bit")

    def effect(self, site):
        """Where a fault enters the frame: forced nets, forced pins, closed flops, forced outputs."""
        location = self.parse_site(site)
        effect = {"nets": set(), "pins": set(), "closed": set(), "outputs": set(), "bank_clocks": set()}
        if location[0] == "output":
            effect["outputs"].add(location[1])
            return effect
        if location[0] == "net":
            net = location[1]
            if net in self.clock_nets:
                self._clock_fault(net, effect)
            else:
                effect["nets"].add(net)
            return effect

        _, instance, pin, index = location
        cell, pins = self.instances[instance]
        net = pins[pin][index]
        kind = self.kind[cell]
        if net in self.clock_nets:
            if kind in ("flop", "gate") and pin == CLOCK_PIN:
                effect["closed"] |= {instance} if kind == "flop" else self.gate_flops[instance]
            elif kind == "comb":
                self._clock_fault(pins[self.output_pin[cell]][0], effect)
            elif kind == "bank":
                effect["bank_clocks"].add((instance, pin, index))
            return effect
        if kind != "passive":
            effect["pins"].add((instance, pin, index))
        return effect

    def _clock_fault(self, net, effect):
        # Either stuck value takes the capture edge away from every sink downstream
        effect["closed"] |= self.net_flops.get(net, set())
        pending, seen = [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            effect["bank_clocks"] |= set(self.bank_clocks.get(current, []))
            for instance, pin, index in self.drivers.loads.get(current, []):
                if instance is None:
                    pending.append(pin)
                    continue
                cell, pins = self.instances[instance]
                if self.kind.get(cell) == "gate" and pin == CLOCK_PIN:
                    pending.append(pins["GCLK"][0])
                elif self.kind.get(cell) == "comb":
                    pending.append(pins[self.output_pin[cell]][0])

    # Cones

    def fanout(self, effect, observe_banks):
        """Nets, latches and flops whose frame value the fault can change, and the observed points it reaches."""
        nets, latches, flops = set(), set(), set(effect["closed"])
        pending = list(effect["nets"])
        observed = set(("output", bit) for bit in effect["outputs"])

        def reader(instance, pin, index):
            cell, pins = self.instances[instance]
            kind = self.kind[cell]
            if kind == "comb":
                pending.append(pins[self.output_pin[cell]][0])
            elif kind == "flop":
                flops.add(instance)
                if pin != CLOCK_PIN and pin in self.flop_output[cell].inputs:
                    pending.append(pins["Q"][0])
            elif kind == "gate":
                latches.add(instance)
                flops.update(self.gate_flops[instance])
            elif kind == "bank" and observe_banks:
                observed.add(("bank", instance, pin, index))

        for instance, pin, index in effect["pins"]:
            reader(instance, pin, index)
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            nets.add(net)
            if net in self.outputs:
                observed.add(("output", net))
            for instance, pin, index in self.drivers.loads.get(net, []):
                if instance is None:
                    pending.append(pin)
                else:
                    reader(instance, pin, index)
        observed |= {("next", flop) for flop in flops if flop in self.chained}
        if observe_banks:
            observed |= {("bank", *sink) for sink in effect["bank_clocks"]}
        return nets, latches, flops, observed

    def fanin(self, observed):
        """Nets, clock gates and observed next states that the observed points depend on."""
        nets, gates, following = set(), set(), set()
        pending = []

        for point in observed:
            if point[0] == "output":
                pending.append(point[1])
            elif point[0] == "bank":
                _, instance, pin, index = point
                if (instance, pin, index) not in self.bank_clock_pins:
                    pending.append(self.instances[instance][1][pin][index])
            elif point[0] == "next":
                flop = point[1]
                cell, pins = self.instances[flop]
                following.add(flop)
                pending.extend(pins[pin][0] for pin in self.flop_next[cell].inputs[:-2])
                for gate in self.flop_gates[flop]:
                    if gate not in gates:
                        gates.add(gate)
                        gate_cell, gate_pins = self.instances[gate]
                        pending.extend(gate_pins[pin][0] for pin in self.function[gate_cell].inputs)

        while pending:
            net = pending.pop()
            if net in nets or CONSTANT.match(net):
                continue
            nets.add(net)
            kind, name, pin = self.drivers.driver.get(net, (None, None, None))
            if kind == "assign":
                pending.append(name)
            elif kind == "cell":
                cell, pins = self.instances[name]
                if self.kind[cell] == "comb":
                    pending.extend(pins[input_pin][0] for input_pin in self.function[cell].inputs)
                elif self.kind[cell] == "flop":
                    pending.extend(pins[pin][0] for pin in self.flop_output[cell].inputs[:-1])
                elif self.kind[cell] != "bank":
                    raise ModelError(f"net {net} is driven by {name} ({cell}) in the frame")
            elif kind is None:
                raise ModelError(f"net {net} has no driver")
        return nets, gates, following
