#!/usr/bin/env python3
"""Writes the sample and frame vectors in tests/cases from the reference model."""

import argparse
import sys
from collections import Counter
from pathlib import Path

import numpy as np

import rcw_model as model

SEED = 20260
CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"
FRAME_STEPS = (2, 4, 6)
DIRECTED_CONFIGS = ((10, 2), (1, 1), (14, 4), (14, 1), (1, 4), (8, 2))
DIRECTED_BLOCKS = 128

# Range FFT
FFT_POINTS = 256
BINS = 128

# Point targets: range bin, peak amplitude, Doppler (cycles per chirp), sine of the angle
TARGETS = (
    (0.6, 9000.0, 0.0, 0.0),
    (5.3, 20000.0, 0.11, 0.30),
    (21.6, 5000.0, -0.23, -0.40),
    (38.2, 1400.0, 0.05, 0.60),
    (61.8, 300.0, 0.31, -0.10),
    (93.1, 60.0, 0.19, -0.70),
)

# Interference from another radar: chirp, noise sigma
INTERFERENCE = (40, 12000.0)

# Forced all-zero blocks: channel, range block, chirps
ZERO_BLOCKS = ((3, 7, range(60, 64)),)


# Radar cube

def range_profile(range_bin):
    window = np.hanning(FFT_POINTS)
    time = np.arange(FFT_POINTS)
    tone = window * np.exp(2j * np.pi * range_bin * time / FFT_POINTS)
    return np.fft.fft(tone)[:BINS] / window.sum()


def noise_sigma(bins):
    return 2.2 + 30.0 * np.exp(-bins / 10.0) + 6.0 * np.exp(-((bins - 70.0) / 12.0) ** 2)


def make_cube(rng):
    chirps = np.arange(model.CHIRPS)
    channels = np.arange(model.CHANNELS)
    bins = np.arange(BINS)
    spectrum = np.zeros((model.CHANNELS, model.CHIRPS, BINS), dtype=complex)

    for range_bin, amplitude, doppler, sine in TARGETS:
        start = rng.uniform(0, 2 * np.pi)
        fading = 1.0 + 0.3 * np.sin(2 * np.pi * chirps / model.CHIRPS + start)
        phase = (2 * np.pi * doppler * chirps[None, :] + np.pi * sine * channels[:, None] + start)
        spectrum += (amplitude * fading[None, :, None] * np.exp(1j * phase)[:, :, None]
                     * range_profile(range_bin)[None, None, :])

    sigma = noise_sigma(bins)
    spectrum += sigma * (rng.standard_normal(spectrum.shape) + 1j * rng.standard_normal(spectrum.shape))

    chirp, level = INTERFERENCE
    burst = rng.standard_normal((model.CHANNELS, BINS)) + 1j * rng.standard_normal((model.CHANNELS, BINS))
    spectrum[:, chirp, :] += level * burst

    in_phase = np.clip(np.round(spectrum.real), -32768, 32767).astype(int)
    quadrature = np.clip(np.round(spectrum.imag), -32768, 32767).astype(int)

    blocks = []
    for address in range(model.FRAMES):
        channel, range_block, chirp = model.split_address(address)
        components = []
        for bin_index in range(16 * range_block, 16 * range_block + 16):
            components.append(int(in_phase[channel, chirp, bin_index]))
            components.append(int(quadrature[channel, chirp, bin_index]))
        blocks.append(components)

    for channel, range_block, chirp_range in ZERO_BLOCKS:
        for chirp in chirp_range:
            blocks[model.frame_address(channel, range_block, chirp)] = [0] * model.BLOCK_COMPONENTS
    return blocks


# Directed blocks

def clip_to_exponent(values, block_exponent):
    return [int(min(max(v, -(1 << block_exponent)), (1 << block_exponent) - 1)) for v in values]


def gaussian(rng, sigma):
    return [int(v) for v in np.clip(np.round(rng.normal(0.0, sigma, model.BLOCK_COMPONENTS)), -32768, 32767)]


def block_with_exponent(rng, block_exponent):
    if block_exponent == 0:
        return [int(v) for v in rng.integers(-1, 1, model.BLOCK_COMPONENTS)]
    values = clip_to_exponent(gaussian(rng, 0.4 * (1 << block_exponent)), block_exponent)
    position = int(rng.integers(model.BLOCK_COMPONENTS))
    values[position] = -(1 << block_exponent) if rng.integers(2) else (1 << block_exponent) - 1
    return values


def tune_to_sum(rng, target, block_exponent, step, keep_base, keep_step):
    # Random walk on the magnitudes until the best sum at this step is the target.
    # Component 0 stays at full scale for the exponent, so E never changes.
    shift = model.step_shift(block_exponent, step, keep_base, keep_step)
    top = (1 << block_exponent) - 1
    for _ in range(50):
        values = clip_to_exponent(gaussian(rng, 2.0 ** (block_exponent - 3)), block_exponent)
        values[0] = top
        for _ in range(20000):
            best = min(model.code_sums(values, shift))
            if best == target:
                return values
            position = int(rng.integers(1, model.BLOCK_COMPONENTS))
            value = values[position]
            amount = int(rng.integers(1, abs(value) // 3 + 2))
            if best > target:
                value = value - amount if value > 0 else min(0, value + amount)
            else:
                value = value + amount if value >= 0 else value - amount
            values[position] = clip_to_exponent([value], block_exponent)[0]
    raise RuntimeError(f"no block with sum {target} at step {step}")


def random_block(rng):
    kind = int(rng.integers(5))
    scale = 2.0 ** rng.uniform(0, 14)
    if kind == 0:
        return "random Gaussian", gaussian(rng, scale)
    if kind == 1:
        values = np.clip(np.round(rng.laplace(0.0, scale, model.BLOCK_COMPONENTS)), -32768, 32767)
        return "random Laplacian", [int(v) for v in values]
    if kind == 2:
        block_exponent = int(rng.integers(0, 16))
        values = rng.integers(-(1 << block_exponent), 1 << block_exponent, model.BLOCK_COMPONENTS)
        return "random uniform", [int(v) for v in values]
    if kind == 3:
        values = [0] * model.BLOCK_COMPONENTS
        for position in rng.choice(model.BLOCK_COMPONENTS, 4, replace=False):
            values[int(position)] = int(rng.integers(-32768, 32768))
        return "random sparse", values
    values = gaussian(rng, 4.0 * scale)
    return "random Gaussian, clipped", values


def make_directed(rng):
    blocks = [
        ("zero block", [0] * 32),
        ("all -32768", [-32768] * 32),
        ("all 32767", [32767] * 32),
        ("alternating -32768, 32767", [-32768, 32767] * 16),
        ("alternating 32767, -32768", [32767, -32768] * 16),
    ]

    single_values = (-32768, 32767, -1, 1, 2047, -2048, 5, -6, 16384, -16385, 3, -3)
    single_positions = (0, 1, 2, 3, 16, 17, 18, 19, 28, 29, 30, 31)
    for position, value in zip(single_positions, single_values):
        values = [0] * 32
        values[position] = value
        blocks.append((f"single nonzero component c{position} = {value}", values))

    for _ in range(4):
        blocks.append(("uniform -16..15 (raw with r 0 under KEEP_BASE 8, KEEP_STEP 2)",
                       [int(v) for v in rng.integers(-16, 16, 32)]))
    for _ in range(4):
        blocks.append(("Gaussian sigma 64", gaussian(rng, 64.0)))

    for block_exponent in range(16):
        blocks.append((f"E = {block_exponent}", block_with_exponent(rng, block_exponent)))

    fit_cases = ((10, 2, 12, (0, 1, 2, 3)), (8, 2, 11, (0, 1, 2)), (14, 1, 15, (0, 1)))
    for keep_base, keep_step, block_exponent, steps in fit_cases:
        for step in steps:
            for target, outcome in ((model.CODE_BUDGET, "just fits"), (model.CODE_BUDGET + 2, "just misses")):
                values = tune_to_sum(rng, target, block_exponent, step, keep_base, keep_step)
                blocks.append((f"{outcome} at step {step} (best sum {target}) under KEEP_BASE {keep_base}, "
                               f"KEEP_STEP {keep_step}", values))

    while len(blocks) < DIRECTED_BLOCKS:
        blocks.append(random_block(rng))
    return blocks


# Files

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def sample_lines(blocks):
    return [model.beat_hex(model.beat_data(components, beat))
            for components in blocks for beat in range(model.BLOCK_BEATS)]


def frame_lines(blocks, steps, keep_base, keep_step):
    return [model.frame_hex(model.compress(components, steps, keep_base, keep_step)[1]) for components in blocks]


def directed_table(directed):
    configs = "  ".join(f"{keep_base:2d}/{keep_step}" for keep_base, keep_step in DIRECTED_CONFIGS)
    lines = ["Directed blocks. The outcome columns give the chosen step (R for raw) with TRUNC_STEPS 4",
             "under each KEEP_BASE/KEEP_STEP pair.",
             "",
             f"block   E  {configs}  purpose"]
    for index, (purpose, values) in enumerate(directed):
        outcomes = []
        for keep_base, keep_step in DIRECTED_CONFIGS:
            decision = model.decide(values, 4, keep_base, keep_step)
            outcomes.append(f"{'R' if decision.raw else decision.step:>4}")
        lines.append(f"{index:5d}  {model.exponent(values):2d}  {'  '.join(outcomes)}  {purpose}")
    return lines


def cube_figures(blocks, out=sys.stdout):
    exponents = Counter(model.exponent(components) for components in blocks)
    flat = [x for components in blocks for x in components]
    print(f"cube: {flat.count(-32768)} components at -32768, {flat.count(32767)} at 32767, "
          f"{sum(1 for components in blocks if not any(components))} zero blocks", file=out)
    print("cube E histogram: " + ", ".join(f"{e}:{exponents[e]}" for e in range(16)), file=out)
    for steps in FRAME_STEPS:
        events = Counter()
        used = 0
        for components in blocks:
            decision = model.decide(components, steps, model.KEEP_BASE_RESET, model.KEEP_STEP_RESET)
            events[decision.event] += 1
            used += model.HEADER_BITS + model.code_bits(decision, components)
        counts = ", ".join(f"{name} {events[name]}" for name in [f"step {i}" for i in range(steps)] + ["raw"])
        print(f"T {steps}: {counts}; mean bits used {used / len(blocks):.1f} of 192", file=out)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the model's test vectors.")
    parser.add_argument("--out", type=Path, default=CASES)
    args = parser.parse_args(argv)
    args.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(SEED)

    cube = make_cube(rng)
    write_lines(args.out / "cube_samples.hex", sample_lines(cube))
    for steps in FRAME_STEPS:
        write_lines(args.out / f"cube_frames_t{steps}.hex",
                    frame_lines(cube, steps, model.KEEP_BASE_RESET, model.KEEP_STEP_RESET))

    directed = make_directed(rng)
    write_lines(args.out / "directed_samples.hex", sample_lines([values for _, values in directed]))
    write_lines(args.out / "directed_blocks.txt", directed_table(directed))
    for steps in FRAME_STEPS:
        for keep_base, keep_step in DIRECTED_CONFIGS:
            write_lines(args.out / f"directed_frames_t{steps}_b{keep_base}_s{keep_step}.hex",
                        frame_lines([values for _, values in directed], steps, keep_base, keep_step))

    cube_figures(cube)
    return 0


if __name__ == "__main__":
    sys.exit(main())
