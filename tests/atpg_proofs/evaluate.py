"""Direct evaluation of a fault's cone on one input assignment, cell by cell from the truth tables."""

import random

from frame import CONSTANT
from miter import PROTOCOL


class Evaluation:
    """Good or faulty values of a cone's observed points, in two or three values (None is X)."""

    def __init__(self, cone, assignment, faulty, three_valued):
        self.cone = cone
        self.frame = cone.frame
        self.assignment = assignment
        self.faulty = faulty
        self.three_valued = three_valued
        self.values = {}

    def source(self, key):
        if self.three_valued:
            if key[0] == "port" and key[1] in PROTOCOL:
                return PROTOCOL[key[1]]
            if key[0] == "bank" or key[0] == "loaded" and key[1] not in self.frame.chained:
                return None
        return self.assignment.get(key, 0)

    def apply(self, function, values):
        if self.three_valued:
            return function.ternary(values)
        return function(values)

    def net(self, net):
        match = CONSTANT.match(net)
        if match:
            return int(match.group(1))
        if net in self.values:
            return self.values[net]
        if self.faulty and net in self.cone.effect["nets"]:
            value = self.cone.stuck
        else:
            kind, name, _ = self.frame.drivers.driver[net]
            if kind == "port":
                value = self.source(("port", net))
            elif kind == "assign":
                value = self.net(name)
            else:
                cell, pins = self.frame.instances[name]
                kind = self.frame.kind[cell]
                if kind == "comb":
                    function = self.frame.function[cell]
                    value = self.apply(function, [self.pin(name, pin) for pin in function.inputs])
                elif kind == "flop":
                    function = self.frame.flop_output[cell]
                    values = [self.pin(name, pin) for pin in function.inputs[:-1]]
                    value = self.apply(function, values + [self.source(("loaded", name))])
                else:
                    value = self.source(("bank", net))
        self.values[net] = value
        return value

    def pin(self, instance, pin, index=0):
        if self.faulty and (instance, pin, index) in self.cone.effect["pins"]:
            return self.cone.stuck
        return self.net(self.frame.instances[instance][1][pin][index])

    def opened(self, flop):
        if self.faulty and flop in self.cone.effect["closed"]:
            return 0
        result = 1
        for gate in self.frame.flop_gates[flop]:
            function = self.frame.function[self.frame.instances[gate][0]]
            latch = self.apply(function, [self.pin(gate, pin) for pin in function.inputs])
            if latch == 0:
                return 0
            if latch is None:
                result = None
        return result

    def point(self, point):
        if point[0] == "output":
            return self.cone.stuck if self.faulty and point[1] in self.cone.effect["outputs"] else self.net(point[1])
        if point[0] == "bank":
            key = point[1:]
            if key in self.frame.bank_clock_pins:
                return 0 if self.faulty and key in self.cone.effect["bank_clocks"] else 1
            return self.pin(*key)
        flop = point[1]
        function = self.frame.flop_next[self.frame.instances[flop][0]]
        values = [self.pin(flop, pin) for pin in function.inputs[:-2]]
        return self.apply(function, values + [self.opened(flop), self.source(("loaded", flop))])


def detected(cone, assignment, three_valued, points=None):
    """Observed points where the assignment detects the fault."""
    good = Evaluation(cone, assignment, False, three_valued)
    bad = Evaluation(cone, assignment, True, three_valued)
    found = []
    for point in points or cone.observed:
        first, second = good.point(point), bad.point(point)
        if first is not None and second is not None and first != second:
            found.append(point)
    return found


def random_search(cone, names, three_valued, count, seed):
    """A detection among random assignments of the cone's inputs, or None."""
    generator = random.Random(seed)
    for _ in range(count):
        assignment = {key: generator.randint(0, 1) for key in names.inputs}
        found = detected(cone, assignment, three_valued)
        if found:
            return found[0], assignment
    return None
