"""Bit-parallel three-valued simulation of the capture frame, good machine and single faults.

Every node carries two masks over the patterns of a batch: rail 1 (known 1) and rail 0 (known 0).
A bit clear in both is X."""

import heapq

import numpy

from frame import CONSTANT, INPUT, LOGIC, UNKNOWN


class Simulator:
    def __init__(self, frame):
        self.count = len(frame.kind)
        self.kind = frame.kind
        self.inputs = [tuple(inputs) for inputs in frame.inputs]
        self.rails = [function.evaluate if function else None for function in frame.function]
        self.fanout = frame.fanout
        self.level = frame.level
        self.order = frame.logic_order
        self.observed = [False] * self.count
        for node in frame.observed:
            self.observed[node] = True
        self.pattern_inputs = frame.pattern_inputs
        self.constants = [(node, frame.value[node]) for node in range(self.count) if frame.kind[node] == CONSTANT]

    def good(self, values, width):
        full = (1 << width) - 1
        one = [0] * self.count
        zero = [0] * self.count
        for node, bit in self.constants:
            if bit:
                one[node] = full
            else:
                zero[node] = full
        for node, value in zip(self.pattern_inputs, values):
            one[node] = value
            zero[node] = full ^ value
        inputs = self.inputs
        rails = self.rails
        for node in self.order:
            sources = inputs[node]
            if len(sources) == 1:
                a = sources[0]
                one[node], zero[node] = rails[node](one[a], zero[a], full)
            elif len(sources) == 2:
                a, b = sources
                one[node], zero[node] = rails[node](one[a], zero[a], one[b], zero[b], full)
            else:
                arguments = []
                for source in sources:
                    arguments.append(one[source])
                    arguments.append(zero[source])
                one[node], zero[node] = rails[node](*arguments, full)
        return one, zero, full

    def evaluate(self, node, one, zero, faulty, full, forced=None):
        arguments = []
        for position, source in enumerate(self.inputs[node]):
            if forced is not None and position == forced[0]:
                arguments += (full, 0) if forced[1] else (0, full)
            elif source in faulty:
                arguments += faulty[source]
            else:
                arguments.append(one[source])
                arguments.append(zero[source])
        return self.rails[node](*arguments, full)

    def detect(self, location, stuck, one, zero, full):
        """Mask of the patterns that see the fault at an observed node with both values known."""
        node = location[1]
        if location[0] == "stem":
            value = (full, 0) if stuck else (0, full)
        else:
            value = self.evaluate(node, one, zero, {}, full, (location[2], stuck))
        good_one, good_zero = one[node], zero[node]
        if value[0] == good_one and value[1] == good_zero:
            return 0
        seen = 0
        if self.observed[node]:
            seen |= (good_one & value[1]) | (good_zero & value[0])
        faulty = {node: value}
        queue = []
        scheduled = set()
        level = self.level
        for reader in self.fanout[node]:
            scheduled.add(reader)
            heapq.heappush(queue, (level[reader], reader))
        while queue:
            _, current = heapq.heappop(queue)
            value = self.evaluate(current, one, zero, faulty, full)
            good_one, good_zero = one[current], zero[current]
            if value[0] == good_one and value[1] == good_zero:
                continue
            faulty[current] = value
            if self.observed[current]:
                seen |= (good_one & value[1]) | (good_zero & value[0])
            for reader in self.fanout[current]:
                if reader not in scheduled:
                    scheduled.add(reader)
                    heapq.heappush(queue, (level[reader], reader))
        return seen


# Patterns are rows of 0/1 over the frame's pattern inputs; batches go to the simulator as one int per input

def pack(rows):
    """Rows (patterns x inputs, uint8) to one int per input, pattern k in bit k."""
    columns = numpy.packbits(numpy.ascontiguousarray(rows.T), axis=1, bitorder="little")
    return [int.from_bytes(column.tobytes(), "little") for column in columns]


def unpack(value, width):
    raw = numpy.frombuffer(value.to_bytes((width + 7) // 8, "little"), dtype=numpy.uint8)
    return numpy.unpackbits(raw, bitorder="little")[:width]


# Worker state, set before the pool forks

SIMULATOR = None
TARGETS = None
_cache = {}


def simulate_chunk(job):
    """Faults of one chunk against one batch: (group, first detecting pattern) of each detected one."""
    token, values, width, groups = job
    if _cache.get("token") != token:
        _cache.clear()
        _cache["token"] = token
        _cache["good"] = SIMULATOR.good(values, width)
    one, zero, full = _cache["good"]
    found = []
    for group in groups:
        location, stuck = TARGETS[group]
        seen = SIMULATOR.detect(location, stuck, one, zero, full)
        if seen:
            found.append((group, (seen & -seen).bit_length() - 1))
    return found


def simulate_batch(pool, jobs, token, values, width, groups):
    """Fault simulation of one batch over the pool; returns {group: first pattern in the batch}."""
    groups = list(groups)
    if not groups:
        return {}
    size = max(50, len(groups) // (jobs * 8) + 1)
    chunks = [(token, values, width, groups[start:start + size]) for start in range(0, len(groups), size)]
    found = {}
    for result in pool.imap_unordered(simulate_chunk, chunks):
        found.update(result)
    return found
