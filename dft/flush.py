"""Sequential three-valued simulation of the chain test, one fault per bit lane.

Lane 0 is the good machine, which starts unknown. Each fault has one lane for each start state of
the flops, and it counts as seen only if every one of its lanes shows a known value opposite to the
good one at a scan_out strobe of the unloading pass. The starts are all 0, all 1, the flush sequence
laid along each chain at four offsets, and two random states. The banks stay X throughout."""

import multiprocessing
import random

from frame import CONSTANT, INPUT, LOGIC
from stil import FLUSH

FRAME = None
FAULTS = None
OFFSETS = 4
STARTS = 2 + OFFSETS + 2
SEED = 1


def shift_inputs(frame, cycle, length):
    values = {}
    bit = FLUSH[cycle % len(FLUSH)] if cycle < length else "0"
    for name, node in frame.port_nodes.items():
        if frame.kind[node] != INPUT:
            continue
        if name.startswith("scan_in["):
            values[node] = int(bit)
        else:
            values[node] = 1 if name in ("rst_n", "axi_rst_n") else 0
    return values


def run(lanes):
    """Lanes (fault indices) seen by the flush, and the good machine's strobes of the unloading pass."""
    frame = FRAME
    width = STARTS * len(lanes) + 1
    full = (1 << width) - 1
    count = len(frame.kind)
    stems = {}
    branches = {}
    masks = []
    for position, index in enumerate(lanes):
        location, stuck = FAULTS[index]
        mask = 0
        for start in range(STARTS):
            mask |= 1 << (1 + start * len(lanes) + position)
        masks.append(mask)
        if location[0] == "stem":
            stems.setdefault(location[1], []).append((stuck, mask))
        else:
            branches.setdefault(location[1], []).append((location[2], stuck, mask))

    # Start states: all 0, all 1, the flush sequence at each offset, then random
    flops = [(frame.flop_nodes[member]["loaded"], next_node, member)
             for next_node, (kind, member) in frame.observed.items() if kind == "flop"]
    place = {member: position for chain in frame.chains for position, member in enumerate(chain["members"])}
    block = (1 << len(lanes)) - 1
    generator = random.Random(SEED)
    state = {}
    for loaded, _, member in flops:
        high = block << (1 + len(lanes))
        for offset in range(OFFSETS):
            if member in place and FLUSH[(place[member] + offset) % len(FLUSH)] == "1":
                high |= block << (1 + (2 + offset) * len(lanes))
        for start in range(2 + OFFSETS, STARTS):
            high |= generator.getrandbits(len(lanes)) << (1 + start * len(lanes))
        state[loaded] = (high, (full & ~1) ^ high)
    flops = [(loaded, next_node) for loaded, next_node, _ in flops]
    ports = {bit: node for node, (kind, bit) in frame.observed.items() if kind == "po"}
    outputs = [(chain, ports[chain["scan_out"]]) for chain in frame.chains]
    length = frame.length
    inputs = frame.inputs
    evaluators = [function.evaluate if function else None for function in frame.function]
    seen = 0
    strobes = []
    for cycle in range(2 * length):
        one = [0] * count
        zero = [0] * count
        for node in range(count):
            kind = frame.kind[node]
            if kind == CONSTANT:
                value = 1 if frame.role.get(node) == "scan_en" else frame.value[node]
                one[node], zero[node] = (full, 0) if value else (0, full)
        for node, bit in shift_inputs(frame, cycle, length).items():
            one[node], zero[node] = (full, 0) if bit else (0, full)
        for loaded, rails in state.items():
            one[loaded], zero[loaded] = rails
        for node, faults in stems.items():
            if frame.kind[node] != LOGIC:
                apply_stems(node, one, zero, faults, full)
        for node in frame.logic_order:
            sources = inputs[node]
            forced = branches.get(node)
            if forced is None and len(sources) == 1:
                a = sources[0]
                one[node], zero[node] = evaluators[node](one[a], zero[a], full)
            elif forced is None and len(sources) == 2:
                a, b = sources
                one[node], zero[node] = evaluators[node](one[a], zero[a], one[b], zero[b], full)
            else:
                arguments = []
                for position, source in enumerate(sources):
                    high, low = one[source], zero[source]
                    for index, stuck, mask in forced or ():
                        if index == position:
                            high, low = (high | mask, low & ~mask) if stuck else (high & ~mask, low | mask)
                    arguments += (high, low)
                one[node], zero[node] = evaluators[node](*arguments, full)
            if node in stems:
                apply_stems(node, one, zero, stems[node], full)

        # Strobe before the pulse, in the unloading pass only
        if cycle >= length:
            step = cycle - length
            row = []
            for chain, node in outputs:
                if step >= len(chain["members"]):
                    row.append("X")
                    continue
                high, low = one[node], zero[node]
                if high & 1:
                    seen |= low
                    row.append("H")
                elif low & 1:
                    seen |= high
                    row.append("L")
                else:
                    row.append("X")
            strobes.append(row)
        state = {loaded: (one[next_node], zero[next_node]) for loaded, next_node in flops}
    return [index for position, index in enumerate(lanes) if seen & masks[position] == masks[position]], strobes


def apply_stems(node, one, zero, faults, full):
    for stuck, mask in faults:
        if stuck:
            one[node] |= mask
            zero[node] &= ~mask
        else:
            one[node] &= ~mask
            zero[node] |= mask


def seen_by_flush(jobs, frame, faults):
    """Indices of the faults (location, stuck) that the chain test sees, and the good strobes."""
    global FRAME, FAULTS
    FRAME, FAULTS = frame, faults
    indices = list(range(len(faults)))
    size = max(1, (len(indices) + jobs - 1) // jobs)
    chunks = [indices[start:start + size] for start in range(0, len(indices), size)] or [[]]
    seen = []
    strobes = None
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        for found, good in pool.map(run, chunks):
            seen += found
            strobes = good
    return set(seen), strobes
