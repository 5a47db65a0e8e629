"""Verilog of a fault's cone: good and faulty copies in two values, or the three-valued detection miter."""

from cells import dual_rail
from frame import CONSTANT, binary

TOP = "cone"
PROTOCOL = {"scan_mode": 1, "scan_en": 0}


class Names:
    """Short Verilog names for nets, inputs and observed points, with what each stands for."""

    def __init__(self):
        self.wires = {}
        self.inputs = {}
        self.outputs = {}

    def wire(self, key):
        if key not in self.wires:
            self.wires[key] = f"n{len(self.wires)}"
        return self.wires[key]

    def input(self, key):
        if key not in self.inputs:
            self.inputs[key] = f"i{len(self.inputs)}"
        return self.inputs[key]

    def output(self, point):
        if point not in self.outputs:
            self.outputs[point] = f"o{len(self.outputs)}"
        return self.outputs[point]

    def describe(self, key, frame):
        if key[0] == "port":
            return key[1]
        if key[0] == "loaded":
            return f"{key[1]}:loaded"
        _, instance, pin = frame.drivers.driver[key[1]]
        pins = frame.instances[instance][1][pin]
        return f"{instance}/{pin}[{len(pins) - 1 - pins.index(key[1])}]" if len(pins) > 1 else f"{instance}/{pin}"


def describe_point(frame, point):
    if point[0] == "output":
        return point[1]
    if point[0] == "next":
        return f"{point[1]}:next"
    _, instance, pin, index = point
    width = len(frame.instances[instance][1][pin])
    return f"{instance}/{pin}[{width - 1 - index}]" if width > 1 else f"{instance}/{pin}"


def module(names, body):
    ports = [f"input {name}" for name in names.inputs.values()] + [f"output {name}" for name in names.outputs.values()]
    wires = list(names.wires.values())
    lines = [f"module {TOP} ({', '.join(ports)});"]
    for start in range(0, len(wires), 32):
        lines.append("  wire " + ", ".join(wires[start:start + 32]) + ";")
    lines += ["  " + line for line in body]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


class Cone:
    """One fault's frame cone: what the fault changes, what is observed and what that depends on."""

    def __init__(self, frame, site, stuck, observe_banks):
        self.frame = frame
        self.stuck = stuck
        self.effect = frame.effect(site)
        self.changed, self.changed_latches, _, observed = frame.fanout(self.effect, observe_banks)
        self.observed = sorted(observed)
        self.nets, self.gates, following = frame.fanin(self.observed)
        cells = sum(1 for net in self.nets if frame.drivers.driver[net][0] == "cell")
        self.size = cells + len(self.gates) + len(following)


def free_copies(cone):
    """Good and faulty cone in two values, kit cells as instances; returns both modules and the names."""
    frame = cone.frame
    names = Names()
    for point in cone.observed:
        names.output(point)
    copies = []
    for faulty in (False, True):
        forced_nets = cone.effect["nets"] if faulty else set()
        forced_pins = cone.effect["pins"] if faulty else set()
        value = f"1'b{cone.stuck}"
        body = []

        def signal(net):
            return net if CONSTANT.match(net) else names.wire(net)

        def pin_signal(instance, pin, index=0):
            if (instance, pin, index) in forced_pins:
                return value
            return signal(frame.instances[instance][1][pin][index])

        for number, net in enumerate(sorted(cone.nets)):
            wire = names.wire(net)
            if net in forced_nets:
                body.append(f"assign {wire} = {value};")
                continue
            kind, name, _ = frame.drivers.driver[net]
            if kind == "port":
                body.append(f"assign {wire} = {names.input(('port', net))};")
            elif kind == "assign":
                body.append(f"assign {wire} = {signal(name)};")
            else:
                cell, pins = frame.instances[name]
                kind = frame.kind[cell]
                if kind == "comb":
                    connections = [f".{pin}({pin_signal(name, pin)})" for pin in frame.function[cell].inputs]
                    connections.append(f".{frame.output_pin[cell]}({wire})")
                    body.append(f"{cell} c{number} ({', '.join(connections)});")
                elif kind == "flop":
                    function = frame.flop_output[cell]
                    signals = [pin_signal(name, pin) for pin in function.inputs[:-1]] + [names.input(("loaded", name))]
                    body.append(f"assign {wire} = {binary(function, signals)};")
                else:
                    body.append(f"assign {wire} = {names.input(('bank', net))};")

        latches = {}
        for gate in sorted(cone.gates):
            cell = frame.instances[gate][0]
            latches[gate] = names.wire(("latch", gate))
            signals = [pin_signal(gate, pin) for pin in frame.function[cell].inputs]
            body.append(f"assign {latches[gate]} = {binary(frame.function[cell], signals)};")

        for point in cone.observed:
            output = names.output(point)
            if point[0] == "output":
                result = value if faulty and point[1] in cone.effect["outputs"] else signal(point[1])
            elif point[0] == "bank":
                key = point[1:]
                if key in frame.bank_clock_pins:
                    result = "1'b0" if faulty and key in cone.effect["bank_clocks"] else "1'b1"
                else:
                    result = pin_signal(*key)
            else:
                flop = point[1]
                cell = frame.instances[flop][0]
                gates = frame.flop_gates[flop]
                if faulty and flop in cone.effect["closed"]:
                    opened = "1'b0"
                else:
                    opened = " & ".join(latches[gate] for gate in gates) or "1'b1"
                function = frame.flop_next[cell]
                signals = [pin_signal(flop, pin) for pin in function.inputs[:-2]]
                signals += [f"({opened})" if " " in opened else opened, names.input(("loaded", flop))]
                result = binary(function, signals)
            body.append(f"assign {output} = {result};")
        copies.append(body)
    return module(names, copies[0]), module(names, copies[1]), names


def protocol_miter(cone):
    """Three-valued detection miter under the protocol, and the matching module that observes nothing."""
    frame = cone.frame
    names = Names()
    for point in cone.observed:
        names.output(point)
    body = []
    value = cone.stuck
    forced = ("1'b1", "1'b0") if value else ("1'b0", "1'b1")
    unknown = ("1'b0", "1'b0")

    def rails(net, faulty):
        match = CONSTANT.match(net)
        if match:
            return ("1'b1", "1'b0") if match.group(1) == "1" else ("1'b0", "1'b1")
        copy = "f" if faulty and net in cone.changed else "g"
        wire = names.wire(net)
        return f"{wire}{copy}1", f"{wire}{copy}0"

    def pin_rails(instance, pin, faulty, index=0):
        if faulty and (instance, pin, index) in cone.effect["pins"]:
            return forced
        return rails(frame.instances[instance][1][pin][index], faulty)

    def input_rails(key):
        if key[0] == "port" and key[1] in PROTOCOL:
            return ("1'b1", "1'b0") if PROTOCOL[key[1]] else ("1'b0", "1'b1")
        if key[0] == "bank" or key[0] == "loaded" and key[1] not in frame.chained:
            return unknown
        name = names.input(key)
        return name, f"~{name}"

    def assign(target, pair):
        body.append(f"assign {target[0]} = {pair[0]};")
        body.append(f"assign {target[1]} = {pair[1]};")

    def apply(function, pairs):
        return dual_rail(function, [pair[0] for pair in pairs], [pair[1] for pair in pairs])

    extra = []
    for faulty in (False, True):
        for net in sorted(cone.nets):
            if faulty and net not in cone.changed:
                continue
            target = rails(net, faulty)
            extra += list(target)
            if faulty and net in cone.effect["nets"]:
                assign(target, forced)
                continue
            kind, name, _ = frame.drivers.driver[net]
            if kind == "port":
                assign(target, input_rails(("port", net)))
            elif kind == "assign":
                assign(target, rails(name, faulty))
            else:
                cell, pins = frame.instances[name]
                kind = frame.kind[cell]
                if kind == "comb":
                    function = frame.function[cell]
                    assign(target, apply(function, [pin_rails(name, pin, faulty) for pin in function.inputs]))
                elif kind == "flop":
                    function = frame.flop_output[cell]
                    pairs = [pin_rails(name, pin, faulty) for pin in function.inputs[:-1]]
                    assign(target, apply(function, pairs + [input_rails(("loaded", name))]))
                else:
                    assign(target, unknown)

    latches = {}
    for faulty in (False, True):
        for gate in sorted(cone.gates):
            if faulty and gate not in cone.changed_latches:
                latches[gate, True] = latches[gate, False]
                continue
            cell = frame.instances[gate][0]
            wire = names.wire(("latch", gate))
            target = (f"{wire}{'f' if faulty else 'g'}1", f"{wire}{'f' if faulty else 'g'}0")
            extra += list(target)
            function = frame.function[cell]
            assign(target, apply(function, [pin_rails(gate, pin, faulty) for pin in function.inputs]))
            latches[gate, faulty] = target

    for point in cone.observed:
        values = []
        for faulty in (False, True):
            if point[0] == "output":
                if faulty and point[1] in cone.effect["outputs"]:
                    values.append(forced)
                else:
                    values.append(rails(point[1], faulty))
            else:
                flop = point[1]
                cell = frame.instances[flop][0]
                if faulty and flop in cone.effect["closed"]:
                    opened = ("1'b0", "1'b1")
                else:
                    pairs = [latches[gate, faulty] for gate in frame.flop_gates[flop]]
                    opened = (" & ".join(pair[0] for pair in pairs) or "1'b1",
                              " | ".join(pair[1] for pair in pairs) or "1'b0")
                    opened = tuple(f"({text})" if " " in text else text for text in opened)
                function = frame.flop_next[cell]
                pairs = [pin_rails(flop, pin, faulty) for pin in function.inputs[:-2]]
                pairs += [opened, input_rails(("loaded", flop))]
                values.append(apply(function, pairs))
        good, bad = values
        body.append(f"assign {names.output(point)} = (({good[0]}) & ({bad[1]})) | (({good[1]}) & ({bad[0]}));")

    # Rails are wires of their own, so the short names serve twice
    wires = sorted(set(extra))
    names.wires = {}
    text = module(names, body)
    declarations = "".join(f"  wire {', '.join(wires[start:start + 32])};\n" for start in range(0, len(wires), 32))
    text = text.replace(");\n", ");\n" + declarations, 1)
    zeros = [f"assign {name} = 1'b0;" for name in names.outputs.values()]
    return module(names, zeros), text, names
