"""Tests of the reference model and of the vectors it wrote."""

import io
import random
import unittest
from contextlib import redirect_stdout
from pathlib import Path

import rcw_model as model

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"


# Independent forms of the rule, written from the frame description

def reference_exponent(components):
    return max((x if x >= 0 else ~x).bit_length() for x in components)


def reference_golomb_bits(mapped, order):
    # Elias gamma code of (u >> k) + 1, then the k low bits of u
    prefix = (mapped >> order) + 1
    gamma = "0" * (prefix.bit_length() - 1) + format(prefix, "b")
    low = format(mapped & ((1 << order) - 1), f"0{order}b") if order else ""
    return gamma + low


def reference_decision(components, steps, keep_base, keep_step):
    # Among the fitting steps and raw, the smallest shift; a step wins a tie with raw
    block_exponent = reference_exponent(components)
    candidates = []
    for step in range(steps):
        shift = max(0, block_exponent - max(1, keep_base - step * keep_step))
        sums = []
        for order in range(8):
            total = 0
            for x in components:
                v = x >> shift
                total += len(reference_golomb_bits(2 * v if v >= 0 else -2 * v - 1, order))
            sums.append(total)
        if min(sums) <= 180:
            candidates.append((shift, 0, step, sums.index(min(sums))))
    candidates.append((max(0, block_exponent - 4), 1, None, 0))
    shift, raw, step, order = min(candidates, key=lambda c: (c[0], c[1]))
    return step, shift, bool(raw), order


def reference_frame(components, block_exponent, shift, raw, order):
    bits = format(block_exponent, "04b") + format(shift, "04b") + str(int(raw)) + format(order, "03b")
    for x in components:
        v = x >> shift
        if raw:
            bits += format(v & 31, "05b")
        else:
            bits += reference_golomb_bits(2 * v if v >= 0 else -2 * v - 1, order)
    return int(bits.ljust(192, "0"), 2)


# Test blocks

def random_block(rng):
    kind = rng.randrange(6)
    if kind == 0:
        sigma = 2.0 ** rng.uniform(-1, 14)
        return [max(-32768, min(32767, round(rng.gauss(0, sigma)))) for _ in range(32)]
    if kind == 1:
        block_exponent = rng.randrange(16)
        return [rng.randrange(-(1 << block_exponent), 1 << block_exponent) for _ in range(32)]
    if kind == 2:
        values = [0] * 32
        for position in rng.sample(range(32), rng.randrange(1, 5)):
            values[position] = rng.randrange(-32768, 32768)
        return values
    if kind == 3:
        return [rng.choice((-32768, 32767, 0, -1, 1)) for _ in range(32)]
    if kind == 4:
        scale = 2.0 ** rng.uniform(0, 13)
        return [max(-32768, min(32767, round(rng.expovariate(1 / scale) * rng.choice((-1, 1)))))
                for _ in range(32)]
    return [rng.randrange(-32768, 32768) for _ in range(32)]


class ExponentTest(unittest.TestCase):

    def test_known_blocks(self):
        self.assertEqual(model.exponent([0] * 32), 0)
        self.assertEqual(model.exponent([1] + [0] * 31), 1)
        self.assertEqual(model.exponent([0] * 31 + [-1]), 0)
        self.assertEqual(model.exponent([-2] + [1] * 31), 1)
        self.assertEqual(model.exponent([0] * 5 + [-32768] + [0] * 26), 15)
        self.assertEqual(model.exponent([32767] * 32), 15)
        self.assertEqual(model.exponent([16384] + [0] * 31), 15)
        self.assertEqual(model.exponent([-16384] + [0] * 31), 14)
        self.assertEqual(model.exponent([16383] + [0] * 31), 14)

    def test_each_exponent(self):
        for block_exponent in range(1, 16):
            self.assertEqual(model.exponent([1 << (block_exponent - 1)] + [0] * 31), block_exponent)
            self.assertEqual(model.exponent([-(1 << (block_exponent - 1)) - 1] + [0] * 31), block_exponent)
            self.assertEqual(model.exponent([-(1 << (block_exponent - 1))] + [0] * 31), block_exponent - 1)

    def test_random_blocks(self):
        rng = random.Random(11)
        for _ in range(2000):
            components = random_block(rng)
            self.assertEqual(model.exponent(components), reference_exponent(components))


class GolombTest(unittest.TestCase):

    def test_length_against_code(self):
        values = list(range(4096)) + [(1 << n) + d for n in range(12, 16) for d in (-2, -1, 0, 1)] + [32767]
        for order in range(8):
            for mapped in values:
                bits = reference_golomb_bits(mapped, order)
                value, length = model.golomb_code(mapped, order)
                self.assertEqual(model.golomb_length(mapped, order), len(bits), (mapped, order))
                self.assertEqual(length, len(bits))
                self.assertEqual(format(value, f"0{length}b"), bits, (mapped, order))

    def test_longest_code(self):
        # u is at most 2^15 - 1 because q_i is at most 14
        self.assertEqual(model.golomb_length(32767, 0), 31)
        self.assertEqual(max(model.golomb_length(32767, order) for order in range(8)), 31)

    def test_mapping(self):
        self.assertEqual([model.map_signed(v) for v in (0, -1, 1, -2, 2)], [0, 1, 2, 3, 4])
        for v in range(-32768, 32768):
            self.assertEqual(model.unmap_signed(model.map_signed(v)), v)


class ConfigTest(unittest.TestCase):

    def test_rejects_out_of_range(self):
        block = [0] * 32
        for steps, keep_base, keep_step in ((4, 0, 2), (4, 15, 2), (4, 10, 0), (4, 10, 5), (1, 10, 2), (7, 10, 2)):
            with self.assertRaises(ValueError):
                model.decide(block, steps, keep_base, keep_step)

    def test_rejects_bad_blocks(self):
        with self.assertRaises(ValueError):
            model.decide([0] * 31)
        with self.assertRaises(ValueError):
            model.decide([32768] + [0] * 31)
        with self.assertRaises(ValueError):
            model.decide([-32769] + [0] * 31)

    def test_accepts_every_range_value(self):
        for steps in range(2, 7):
            for keep_base in range(1, 15):
                for keep_step in range(1, 5):
                    model.decide([0] * 32, steps, keep_base, keep_step)

    def test_keep_bits(self):
        self.assertEqual([model.keep_bits(i, 10, 2) for i in range(6)], [10, 8, 6, 4, 2, 1])
        self.assertEqual([model.keep_bits(i, 14, 4) for i in range(6)], [14, 10, 6, 2, 1, 1])


class FrameLayoutTest(unittest.TestCase):

    def test_zero_block(self):
        decision, frame = model.compress([0] * 32)
        self.assertEqual((decision.exponent, decision.shift, decision.raw, decision.order), (0, 0, False, 0))
        self.assertEqual(frame, int("0" * 12 + "1" * 32 + "0" * 148, 2))

    def test_single_one(self):
        _, frame = model.compress([1] + [0] * 31)
        bits = "000100000000" + "011" + "1" * 31
        self.assertEqual(frame, int(bits.ljust(192, "0"), 2))

    def test_coded_with_shift_and_order(self):
        # E 12, step 0 keeps 10 bits, so r 2; v = 1023 and 3; k 3 gives 20 + 31 * 4 = 144 bits
        decision, frame = model.compress([4095] + [12] * 31)
        self.assertEqual((decision.exponent, decision.shift, decision.raw, decision.order), (12, 2, False, 3))
        bits = "110000100011" + "00000000" + "100000000110" + "1110" * 31
        self.assertEqual(frame, int(bits.ljust(192, "0"), 2))

    def test_raw(self):
        # E 10, step 3 needs 192 bits at best, so raw with r 6 and v = 15
        decision, frame = model.compress([1000] * 32)
        self.assertTrue(decision.raw)
        self.assertEqual(frame >> 180, 0xA68)
        self.assertEqual(frame, int(("101001101000" + "01111" * 32).ljust(192, "0"), 2))

    def test_raw_negative_values(self):
        components = [-16, 15, -1, 0] * 8
        decision, frame = model.compress(components, 4, 8, 2)
        self.assertTrue(decision.raw)
        self.assertEqual(frame, int(("010000001000" + "10000011111111100000" * 8).ljust(192, "0"), 2))

    def test_slices(self):
        frame = (0xABC << 180) | 1
        self.assertEqual(model.frame_slices(frame), [1, 0, 0xABC << 52])
        self.assertEqual(model.frame_hex(frame)[:3], "abc")
        self.assertEqual(len(model.frame_hex(frame)), 48)

    def test_decoder_rejects_overrun(self):
        with self.assertRaises(ValueError):
            model.decode_frame(0)
        with self.assertRaises(ValueError):
            model.decode_frame(1 << 192)


class AddressTest(unittest.TestCase):

    def test_address_map(self):
        self.assertEqual(model.frame_address(0, 0, 0), 0)
        self.assertEqual(model.frame_address(3, 7, 63), 2047)
        self.assertEqual(model.frame_address(2, 5, 17), 1361)
        self.assertEqual(model.split_address(1361), (2, 5, 17))
        self.assertEqual(model.bank_location(1361), (2, 337))
        with self.assertRaises(ValueError):
            model.frame_address(4, 0, 0)

    def test_chirps_on_consecutive_rows(self):
        rows = [model.bank_location(model.frame_address(1, 6, chirp)) for chirp in range(64)]
        self.assertEqual(rows, [(1, 6 * 64 + chirp) for chirp in range(64)])

    def test_beats(self):
        components = [n - 16 for n in range(32)]
        self.assertEqual(model.beat_data(components, 0), 0xFFF3_FFF2_FFF1_FFF0)
        self.assertEqual(model.beat_data(components, 7), 0x000F_000E_000D_000C)
        beats = [model.beat_data(components, beat) for beat in range(8)]
        self.assertEqual(model.beats_to_components(beats), components)
        self.assertEqual(model.beat_bin(3, 5), 58)


class ReviewBlocksTest(unittest.TestCase):

    def test_uniform_noise_is_exact(self):
        # About one block in ten fits step 0 at r 0 by chance, and is coded, which is exact as well
        rng = random.Random(21)
        outcomes = {"raw": 0, "step 0": 0}
        for _ in range(2000):
            components = [rng.randrange(-16, 16) for _ in range(32)]
            if model.exponent(components) != 4:
                continue
            decision, frame = model.compress(components, 4, 8, 2)
            self.assertEqual(decision.shift, 0)
            self.assertEqual(decision.raw, min(decision.sums[0]) > 180)
            self.assertEqual(model.decode_frame(frame).values, components)
            outcomes[decision.event] += 1
        self.assertGreater(outcomes["raw"], 1700)

    def test_uniform_noise_best_192(self):
        components = [-16, 15, -1, 0] * 8
        decision, frame = model.compress(components, 4, 8, 2)
        self.assertEqual(min(decision.sums[0]), 192)
        self.assertEqual((decision.raw, decision.shift), (True, 0))
        self.assertEqual(model.decode_frame(frame).values, components)

    def test_gaussian_sigma_64(self):
        rng = random.Random(22)
        blocks = [[max(-32768, min(32767, round(rng.gauss(0, 64)))) for _ in range(32)] for _ in range(2000)]
        for keep_base, keep_step, least_over_truncated in ((8, 2, 1), (9, 3, 1900)):
            first_fit_above_raw = 0
            for components in blocks:
                decision = model.decide(components, 4, keep_base, keep_step)
                self.assertLessEqual(decision.shift, max(0, decision.exponent - 4))
                fitting = [i for i in range(4) if min(decision.sums[i]) <= 180]
                if fitting and decision.shifts[fitting[0]] > decision.raw_shift:
                    first_fit_above_raw += 1
            # How many blocks the rule without raw as a candidate would have over-truncated
            self.assertGreaterEqual(first_fit_above_raw, least_over_truncated, (keep_base, keep_step))


class SweepTest(unittest.TestCase):

    def test_every_configuration(self):
        rng = random.Random(31)
        blocks = 0
        for steps in range(2, 7):
            for keep_base in range(1, 15):
                for keep_step in range(1, 5):
                    for _ in range(12):
                        self.check_block(random_block(rng), steps, keep_base, keep_step)
                        blocks += 1
        self.assertEqual(blocks, 3360)

    def check_block(self, components, steps, keep_base, keep_step):
        context = (components, steps, keep_base, keep_step)
        decision, frame = model.compress(components, steps, keep_base, keep_step)

        self.assertLessEqual(decision.shift, max(0, decision.exponent - 4), context)
        self.assertEqual((decision.step, decision.shift, decision.raw, decision.order),
                         reference_decision(components, steps, keep_base, keep_step), context)
        self.assertEqual(frame, reference_frame(components, decision.exponent, decision.shift,
                                                decision.raw, decision.order), context)
        self.assertLess(frame, 1 << 192)

        codes = model.block_codes(components, decision)
        used = sum(length for _, length in codes)
        self.assertLessEqual(max(length for _, length in codes), 31)
        self.assertLessEqual(used, 180)
        if not decision.raw:
            self.assertEqual(used, min(decision.sums[decision.step]))

        decoded = model.decode_frame(frame)
        self.assertEqual((decoded.exponent, decoded.shift, decoded.raw, decoded.order),
                         (decision.exponent, decision.shift, decision.raw, decision.order))
        self.assertEqual(decoded.values, [x >> decision.shift for x in components], context)
        self.assertEqual(decoded.code_bits, used)
        self.assertEqual(frame & ((1 << (180 - used)) - 1), 0, context)
        self.assertTrue(model.padding_is_zero(frame, decoded))


class GeneratedCasesTest(unittest.TestCase):

    def read(self, name, width, lines):
        path = CASES / name
        self.assertTrue(path.is_file(), f"{path} is missing")
        text = path.read_text().splitlines()
        self.assertEqual(len(text), lines, name)
        for line in text:
            self.assertEqual(len(line), width, name)
        return [int(line, 16) for line in text]

    def blocks(self, name, count):
        beats = self.read(name, 16, count * 8)
        return [model.beats_to_components(beats[8 * n:8 * n + 8]) for n in range(count)]

    def test_cube(self):
        cube = self.blocks("cube_samples.hex", 2048)
        flat = [x for components in cube for x in components]
        self.assertIn(-32768, flat)
        self.assertIn(32767, flat)
        self.assertTrue(any(not any(components) for components in cube))
        exponents = {model.exponent(components) for components in cube}
        self.assertTrue(set(range(3, 16)) <= exponents)
        for steps in (2, 4, 6):
            frames = self.read(f"cube_frames_t{steps}.hex", 48, 2048)
            for address, components in enumerate(cube):
                self.assertEqual(frames[address], model.compress(components, steps, 10, 2)[1], (steps, address))

    def test_directed(self):
        directed = self.blocks("directed_samples.hex", 128)
        self.assertTrue((CASES / "directed_blocks.txt").is_file())
        for steps in (2, 4, 6):
            for keep_base, keep_step in ((10, 2), (1, 1), (14, 4), (14, 1), (1, 4), (8, 2)):
                name = f"directed_frames_t{steps}_b{keep_base}_s{keep_step}.hex"
                frames = self.read(name, 48, 128)
                for index, components in enumerate(directed):
                    self.assertEqual(frames[index], model.compress(components, steps, keep_base, keep_step)[1],
                                     (name, index))


class DataLostTest(unittest.TestCase):

    def setUp(self):
        self.flag = model.DataLost()

    def test_reset_value(self):
        self.assertFalse(self.flag.value)
        self.assertEqual(model.status_word(0, 1, 1, 1, 0, self.flag.value), 0x40E)
        self.assertEqual(model.status_word(0, 1, 1, 1, 0, True), 0x42E)
        self.assertEqual(model.status_word(1, 0, 0, 0, 1, True, steps=6), 0x631)

    def test_set_by_each_increment(self):
        for drop, discard in ((1, 0), (2, 0), (0, 1), (0, 2), (2, 2)):
            self.flag.reset()
            self.assertFalse(self.flag.edge())
            self.assertTrue(self.flag.edge(drop, discard), (drop, discard))
            self.assertTrue(self.flag.edge())

    def test_cleared_by_either_counter(self):
        for address in (model.REG_DROP_COUNT, model.REG_DISCARD_COUNT, 0x02D, 0x033):
            self.flag.edge(drop=1)
            self.assertFalse(self.flag.edge(write_address=address), hex(address))
            self.assertFalse(self.flag.edge())

    def test_other_writes_keep_it(self):
        others = [model.REG_CONFIG, model.REG_STATUS, model.REG_RAW_COUNT, 0x034, 0x02B]
        others += [model.REG_STEP_COUNT + 4 * step for step in range(6)]
        self.flag.edge(discard=1)
        for address in others:
            self.assertTrue(self.flag.edge(write_address=address), hex(address))
        self.flag.edge(write_address=model.REG_DROP_COUNT)
        for address in others:
            self.assertFalse(self.flag.edge(write_address=address), hex(address))

    def test_increment_at_the_clearing_edge(self):
        for kind in ("drop", "discard"):
            for address in (model.REG_DROP_COUNT, model.REG_DISCARD_COUNT):
                for before in (False, True):
                    self.flag.reset()
                    if before:
                        self.flag.edge(drop=1)
                    self.assertTrue(self.flag.edge(write_address=address, **{kind: 1}), (kind, hex(address)))
                    self.assertTrue(self.flag.edge())

    def test_write_one_edge_either_side(self):
        # Write at I - 1: cleared, then set again. Write at I + 1: set, then cleared.
        trace = model.data_lost_trace([(1, 0, None, False), (0, 0, model.REG_DISCARD_COUNT, False),
                                       (0, 1, None, False), (0, 0, None, False),
                                       (0, 0, model.REG_DROP_COUNT, False), (0, 0, None, False)])
        self.assertEqual(trace, [True, False, True, True, False, False])

    def test_axi_reset(self):
        trace = model.data_lost_trace([(2, 0, None, False), (0, 0, None, True), (0, 1, None, True),
                                       (0, 0, None, False), (0, 1, None, False)])
        self.assertEqual(trace, [True, False, False, False, True])

    def test_rejects_bad_increments(self):
        for drop, discard in ((3, 0), (0, 3), (-1, 0)):
            with self.assertRaises(ValueError):
                self.flag.edge(drop, discard)

    def test_random_against_counters(self):
        # The flag is set exactly when a counter cleared by the last clearing write has counted
        rng = random.Random(41)
        drops = discards = 0
        for _ in range(5000):
            drop = rng.choice((0, 0, 0, 1, 2))
            discard = rng.choice((0, 0, 0, 0, 1, 2))
            address = rng.choice((None, None, None, model.REG_DROP_COUNT, model.REG_DISCARD_COUNT,
                                  model.REG_RAW_COUNT, model.REG_CONFIG))
            if address is not None and model.clears_data_lost(address):
                drops, discards = drop, discard
            else:
                drops, discards = drops + drop, discards + discard
            self.assertEqual(self.flag.edge(drop, discard, address), drops + discards > 0)


class CommandLineTest(unittest.TestCase):

    def test_block_and_frame(self):
        components = [4095] + [12] * 31
        _, frame = model.compress(components)
        output = io.StringIO()
        with redirect_stdout(output):
            model.main(["block", "--components"] + [str(x) for x in components])
            model.main(["frame", model.frame_hex(frame)])
        text = output.getvalue()
        self.assertIn("decision    step 0, r 2, k 3", text)
        self.assertEqual(text.count("header      E 12, r 2, raw 0, k 3"), 2)
        self.assertIn("values      [1023, 3, 3,", text)


if __name__ == "__main__":
    unittest.main()
