#!/usr/bin/env python3
"""Reference model of the gyantse_rcw block compression, frame format and address map."""

import argparse
import sys
from dataclasses import dataclass, field

# Frame and block sizes
FRAME_BITS = 192
HEADER_BITS = 12
CODE_BUDGET = 180
BLOCK_COMPONENTS = 32
BLOCK_BEATS = 8
COMPONENTS_PER_BEAT = 4
RAW_BITS = 5
RAW_KEEP = 4
GOLOMB_ORDERS = 8

# Configuration ranges and reset values
TRUNC_STEPS_MIN = 2
TRUNC_STEPS_MAX = 6
KEEP_BASE_MIN = 1
KEEP_BASE_MAX = 14
KEEP_STEP_MIN = 1
KEEP_STEP_MAX = 4
KEEP_BASE_RESET = 10
KEEP_STEP_RESET = 2

# Cube and banks
CHANNELS = 4
RANGE_BLOCKS = 8
CHIRPS = 64
FRAMES = CHANNELS * RANGE_BLOCKS * CHIRPS
SLICES = 3
BANK_WIDTH = 64


@dataclass
class Decision:
    exponent: int
    keep: list
    shifts: list
    raw_shift: int
    sums: list
    step: object
    shift: int
    raw: bool
    order: int

    @property
    def event(self):
        return "raw" if self.raw else f"step {self.step}"


@dataclass
class DecodedFrame:
    exponent: int
    shift: int
    raw: bool
    order: int
    values: list = field(default_factory=list)
    code_bits: int = 0


# Argument checks

def check_config(steps, keep_base, keep_step):
    if not TRUNC_STEPS_MIN <= steps <= TRUNC_STEPS_MAX:
        raise ValueError(f"TRUNC_STEPS {steps} is outside {TRUNC_STEPS_MIN}..{TRUNC_STEPS_MAX}")
    if not KEEP_BASE_MIN <= keep_base <= KEEP_BASE_MAX:
        raise ValueError(f"KEEP_BASE {keep_base} is outside {KEEP_BASE_MIN}..{KEEP_BASE_MAX}")
    if not KEEP_STEP_MIN <= keep_step <= KEEP_STEP_MAX:
        raise ValueError(f"KEEP_STEP {keep_step} is outside {KEEP_STEP_MIN}..{KEEP_STEP_MAX}")


def check_block(components):
    if len(components) != BLOCK_COMPONENTS:
        raise ValueError(f"a block has {BLOCK_COMPONENTS} components, not {len(components)}")
    for x in components:
        if not -32768 <= x <= 32767:
            raise ValueError(f"component {x} is not a 16-bit signed value")


# Block exponent

def exponent(components):
    combined = 0
    for x in components:
        sign = 0xFFFF if x < 0 else 0
        combined |= (x & 0xFFFF) ^ sign
    return combined.bit_length()


# Truncation shifts

def keep_bits(step, keep_base, keep_step):
    return max(1, keep_base - step * keep_step)


def step_shift(block_exponent, step, keep_base, keep_step):
    return max(0, block_exponent - keep_bits(step, keep_base, keep_step))


def raw_shift(block_exponent):
    return max(0, block_exponent - RAW_KEEP)


def truncate(components, shift):
    # Python's >> on int is arithmetic, as in the RTL
    return [x >> shift for x in components]


# Signed mapping

def map_signed(value):
    return 2 * value if value >= 0 else -2 * value - 1


def unmap_signed(mapped):
    return mapped >> 1 if mapped % 2 == 0 else -((mapped + 1) >> 1)


# Exponential-Golomb code

def golomb_length(mapped, order):
    return 2 * ((mapped + (1 << order)).bit_length() - 1) - order + 1


def golomb_code(mapped, order):
    return mapped + (1 << order), golomb_length(mapped, order)


# Length sums

def code_sums(components, shift):
    mapped = [map_signed(v) for v in truncate(components, shift)]
    return [sum(golomb_length(u, order) for u in mapped) for order in range(GOLOMB_ORDERS)]


# Rate decision

def decide(components, steps=4, keep_base=KEEP_BASE_RESET, keep_step=KEEP_STEP_RESET):
    check_config(steps, keep_base, keep_step)
    check_block(components)

    block_exponent = exponent(components)
    keep = [keep_bits(i, keep_base, keep_step) for i in range(steps)]
    shifts = [step_shift(block_exponent, i, keep_base, keep_step) for i in range(steps)]
    fallback_shift = raw_shift(block_exponent)
    sums = [code_sums(components, shift) for shift in shifts]

    first_fit = None
    for i in range(steps):
        if min(sums[i]) <= CODE_BUDGET:
            first_fit = i
            break

    if first_fit is not None and shifts[first_fit] <= fallback_shift:
        best = min(sums[first_fit])
        order = sums[first_fit].index(best)
        return Decision(block_exponent, keep, shifts, fallback_shift, sums,
                        step=first_fit, shift=shifts[first_fit], raw=False, order=order)

    return Decision(block_exponent, keep, shifts, fallback_shift, sums,
                    step=None, shift=fallback_shift, raw=True, order=0)


# Codes of one block

def block_codes(components, decision):
    values = truncate(components, decision.shift)
    if decision.raw:
        mask = (1 << RAW_BITS) - 1
        return [(v & mask, RAW_BITS) for v in values]
    return [golomb_code(map_signed(v), decision.order) for v in values]


# Frame packing

def header(decision):
    return (decision.exponent << 8) | (decision.shift << 4) | (int(decision.raw) << 3) | decision.order


def pack_frame(decision, codes):
    frame = header(decision) << CODE_BUDGET
    position = CODE_BUDGET
    for value, length in codes:
        position -= length
        if position < 0:
            raise ValueError("codes overrun the frame")
        frame |= value << position
    return frame


def compress(components, steps=4, keep_base=KEEP_BASE_RESET, keep_step=KEEP_STEP_RESET):
    decision = decide(components, steps, keep_base, keep_step)
    return decision, pack_frame(decision, block_codes(components, decision))


def code_bits(decision, components):
    return sum(length for _, length in block_codes(components, decision))


# Frame decoding

def frame_bit(frame, position):
    return (frame >> position) & 1


def read_field(frame, top, width):
    return (frame >> (top - width + 1)) & ((1 << width) - 1)


def decode_frame(frame):
    if not 0 <= frame < 1 << FRAME_BITS:
        raise ValueError("a frame has 192 bits")
    decoded = DecodedFrame(exponent=read_field(frame, 191, 4), shift=read_field(frame, 187, 4),
                           raw=bool(frame_bit(frame, 183)), order=read_field(frame, 182, 3))
    position = CODE_BUDGET - 1

    if decoded.raw:
        for _ in range(BLOCK_COMPONENTS):
            stored = read_field(frame, position, RAW_BITS)
            decoded.values.append(stored - (1 << RAW_BITS) if stored >> (RAW_BITS - 1) else stored)
            position -= RAW_BITS
    else:
        for _ in range(BLOCK_COMPONENTS):
            zeros = 0
            while position >= 0 and not frame_bit(frame, position):
                zeros += 1
                position -= 1
            width = zeros + decoded.order + 1
            if position - width + 1 < 0:
                raise ValueError("a code runs past the end of the frame")
            word = read_field(frame, position, width)
            decoded.values.append(unmap_signed(word - (1 << decoded.order)))
            position -= width

    decoded.code_bits = CODE_BUDGET - 1 - position
    return decoded


def padding_is_zero(frame, decoded):
    unused = CODE_BUDGET - decoded.code_bits
    return frame & ((1 << unused) - 1) == 0


# Address map

def frame_address(channel, range_block, chirp):
    if not (0 <= channel < CHANNELS and 0 <= range_block < RANGE_BLOCKS and 0 <= chirp < CHIRPS):
        raise ValueError("channel, range block or chirp out of range")
    return (channel << 9) | (range_block << 6) | chirp


def split_address(address):
    return (address >> 9) & 3, (address >> 6) & 7, address & 63


def bank_location(address):
    return address >> 9, address & 0x1FF


def frame_slices(frame):
    return [(frame >> (BANK_WIDTH * s)) & ((1 << BANK_WIDTH) - 1) for s in range(SLICES)]


# Registers that the DATA_LOST flag depends on

REG_CONFIG = 0x000
REG_STATUS = 0x004
REG_STEP_COUNT = 0x010
REG_RAW_COUNT = 0x028
REG_DROP_COUNT = 0x02C
REG_DISCARD_COUNT = 0x030
DATA_LOST_BIT = 5


def clears_data_lost(address):
    # Registers are decoded on the word address, so a byte address inside a counter clears it too
    return (address & 0xFFC) in (REG_DROP_COUNT, REG_DISCARD_COUNT)


def status_word(port_enable, isolate, cube_reset, pwr_down_ack, cube_idle, data_lost, steps=4):
    fields = (port_enable, isolate, cube_reset, pwr_down_ack, cube_idle, data_lost)
    return (steps << 8) | sum(int(bool(value)) << bit for bit, value in enumerate(fields))


# DATA_LOST flag, one step per axi_clk edge

class DataLost:
    """STATUS bit 5: set by a dropped-beat or discarded-block increment, cleared by a counter write."""

    def __init__(self):
        self.value = False

    def reset(self):
        self.value = False

    def edge(self, drop=0, discard=0, write_address=None):
        for increment in (drop, discard):
            if not 0 <= increment <= 2:
                raise ValueError(f"a counter increment is 0 to 2, not {increment}")
        # An increment at the edge of a clearing write wins, so no loss goes unseen
        if drop or discard:
            self.value = True
        elif write_address is not None and clears_data_lost(write_address):
            self.value = False
        return self.value


def data_lost_trace(edges):
    """Flag after each axi_clk edge; an edge is (drop, discard, write address or None, AXI reset)."""
    flag = DataLost()
    values = []
    for drop, discard, write_address, in_reset in edges:
        if in_reset:
            flag.reset()
            values.append(flag.value)
        else:
            values.append(flag.edge(drop, discard, write_address))
    return values


# Sample beats

def beat_bin(range_block, beat):
    return 16 * range_block + 2 * beat


def beat_data(components, beat):
    data = 0
    for lane in range(COMPONENTS_PER_BEAT):
        data |= (components[COMPONENTS_PER_BEAT * beat + lane] & 0xFFFF) << (16 * lane)
    return data


def beats_to_components(beats):
    components = []
    for data in beats:
        for lane in range(COMPONENTS_PER_BEAT):
            word = (data >> (16 * lane)) & 0xFFFF
            components.append(word - 0x10000 if word & 0x8000 else word)
    return components


# Hex text

def frame_hex(frame):
    return f"{frame:048x}"


def beat_hex(data):
    return f"{data:016x}"


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_block(path, index):
    lines = read_hex(path)
    beats = lines[BLOCK_BEATS * index:BLOCK_BEATS * (index + 1)]
    if len(beats) != BLOCK_BEATS:
        raise ValueError(f"{path} has no block {index}")
    return beats_to_components(beats)


# Debug printout

def print_decision(components, decision, frame, out=None):
    out = out or sys.stdout
    print(f"components  {components}", file=out)
    print(f"E {decision.exponent}  r_raw {decision.raw_shift}", file=out)
    print("step  q   r   S(k=0..7)", file=out)
    for i, sums in enumerate(decision.sums):
        fits = "fits" if min(sums) <= CODE_BUDGET else ""
        print(f"{i:4d} {decision.keep[i]:3d} {decision.shifts[i]:3d}   "
              f"{' '.join(f'{s:4d}' for s in sums)}  {fits}", file=out)
    print(f"decision    {decision.event}, r {decision.shift}, k {decision.order}", file=out)
    print_frame(frame, out)


def print_frame(frame, out=None):
    out = out or sys.stdout
    decoded = decode_frame(frame)
    print(f"frame       {frame_hex(frame)}", file=out)
    print("slices      " + " ".join(f"{s}:{word:016x}" for s, word in enumerate(frame_slices(frame))), file=out)
    print(f"header      E {decoded.exponent}, r {decoded.shift}, raw {int(decoded.raw)}, k {decoded.order}", file=out)
    print(f"code bits   {decoded.code_bits}, padding zero {padding_is_zero(frame, decoded)}", file=out)
    print(f"values      {decoded.values}", file=out)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compress one block or decode one frame.")
    commands = parser.add_subparsers(dest="command", required=True)

    block = commands.add_parser("block", help="compress a block and print its frame")
    source = block.add_mutually_exclusive_group(required=True)
    source.add_argument("--samples", help="sample hex file (8 beats per block)")
    source.add_argument("--components", type=int, nargs=BLOCK_COMPONENTS, help="32 signed components")
    block.add_argument("--index", type=lambda text: int(text, 0), default=0,
                       help="block index in the sample file (the frame address for the cube)")
    block.add_argument("--steps", type=int, default=4)
    block.add_argument("--keep-base", type=int, default=KEEP_BASE_RESET)
    block.add_argument("--keep-step", type=int, default=KEEP_STEP_RESET)

    frame = commands.add_parser("frame", help="decode a 192-bit frame given in hex")
    frame.add_argument("hex")

    args = parser.parse_args(argv)

    if args.command == "block":
        components = args.components if args.components else read_block(args.samples, args.index)
        decision, packed = compress(components, args.steps, args.keep_base, args.keep_step)
        print_decision(components, decision, packed)
    else:
        print_frame(int(args.hex, 16))
    return 0


if __name__ == "__main__":
    sys.exit(main())
