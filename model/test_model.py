import atexit
import math
import os
import random
import re
import sys
import unittest
from pathlib import Path

# Keep numpy's BLAS pool to one thread: the suite gains nothing from it on a shared machine.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

from model.ttd_model import (
    ADDR_APPLIED, ADDR_CMD, ADDR_ENABLE, ADDR_FLAGS, ADDR_GAIN, ADDR_ID, ADDR_STATE,
    APPLY_OFFSET, ARM_OFFSET, ARMED, Block, DMAX, FLAG_CLAMP_DELAY, FLAG_CLAMP_RATE,
    FLAG_DROP, FLAG_JUMP, FLAG_UNDERFLOW, FLAG_UNDERRUN, IDLE, LATENCY, PLAYING,
    QUEUE_DEPTH, RING_ACK, RING_DROP, RING_ERR, RING_LOCAL, START_OFFSET, UNDERRUN,
    beam_component, farrow, pack_segment, package_frac_bits, ring_frame, ring_reply,
    round_half_even, sample, segment, split_word, unpack_segment, word,
)

LONG = (1 << 20) - 1
TALLY = {"passed": 0, "failed": 0}


def _print_tally():
    sys.stdout.flush()
    print(f"{TALLY['passed']} passed, {TALLY['failed']} failed", flush=True)


class ModelCase(unittest.TestCase):

    def run(self, result=None):
        if result is None:
            result = self.defaultTestResult()
        if not TALLY["passed"] + TALLY["failed"]:
            atexit.register(_print_tally)
        before = len(result.failures) + len(result.errors)
        super().run(result)
        if len(result.failures) + len(result.errors) > before:
            TALLY["failed"] += 1
        else:
            TALLY["passed"] += 1
        return result


def flag(channel, bit):
    return 1 << (6 * channel + bit)


class Bench:
    """Drives a Block from per-sample inputs and collects the beam by word."""

    def __init__(self, frac_bits=None, length=4096):
        self.block = Block(frac_bits)
        self.inputs_i = [[0] * (2 * length) for _ in range(4)]
        self.inputs_q = [[0] * (2 * length) for _ in range(4)]
        self.valid = [True] * 4
        self.clear_records()

    def clear_records(self):
        self.beam = {}
        self.presented = {}
        self.delays = [[] for _ in range(4)]

    def set_samples(self, channel, values_i, values_q):
        self.inputs_i[channel][:len(values_i)] = [int(v) for v in values_i]
        self.inputs_q[channel][:len(values_q)] = [int(v) for v in values_q]

    def input_word(self, channel, m):
        i, q = self.inputs_i[channel], self.inputs_q[channel]
        return word(sample(i[2 * m], q[2 * m]), sample(i[2 * m + 1], q[2 * m + 1]))

    def step(self, epoch=False):
        block = self.block
        n = block.cycle
        for c in range(4):
            self.delays[c].append(block.delay(c))
        words = [self.input_word(c, n) for c in range(4)]
        valid, data = block.step(words, list(self.valid), epoch)
        if valid:
            self.beam[n - LATENCY] = data
            self.presented[n] = data
        else:
            self.assertion(data == 0, f"data without valid in cycle {n}")
        return valid, data

    def run_to(self, cycle, epochs=()):
        while self.block.cycle < cycle:
            self.step(self.block.cycle in epochs)

    def output(self, position):
        """Beam sample at output position n as (I, Q), or None when not valid."""
        data = self.beam.get(position // 2)
        if data is None:
            return None
        parts = split_word(data)
        return parts[2 * (position % 2)], parts[2 * (position % 2) + 1]

    def start(self, segments, enable, gain=0x4000, arm_at=20, epoch_at=40):
        """Queue segments per channel, arm the channels that got any and start them."""
        for c, channel_segments in segments.items():
            for seg in channel_segments:
                self.assertion(not self.block.push(c, seg), "push dropped")
        self.run_to(arm_at)
        armed = sum(1 << c for c in segments)
        self.block.write(ADDR_CMD, armed)
        self.run_to(epoch_at)
        self.block.write(ADDR_ENABLE, enable)
        self.block.write(ADDR_GAIN, gain)
        self.step(epoch=True)
        return epoch_at + START_OFFSET

    def clear_flags(self):
        self.block.write(ADDR_FLAGS, 0xFFFFFFFF)

    @staticmethod
    def assertion(condition, message):
        if not condition:
            raise AssertionError(message)


def expected_output(bench, channel, dint, f, m, zero_last=False):
    """Single-channel beam word m at gain 1.0 from the formulas, taps assembled here."""
    frac_bits = bench.block.frac_bits

    def tap(position):
        if position < 0:
            return 0, 0
        return bench.inputs_i[channel][position], bench.inputs_q[channel][position]

    a = 2 * m - dint
    parts = []
    for phase in (0, 1):
        taps = [tap(a + phase + 1), tap(a + phase), tap(a + phase - 1), tap(a + phase - 2)]
        if zero_last and phase == 0:
            taps[3] = (0, 0)
        for part in (0, 1):
            y = farrow(*(t[part] for t in taps), f, frac_bits)
            parts.append(beam_component(y, 0x4000))
    return word(sample(parts[0], parts[1]), sample(parts[2], parts[3]))


# ERROR BOUND AGAINST A FLOATING-POINT DELAY-AND-SUM
#
# The reference for output sample n = 2m + j is g * sum over c of x_c(n - D_c(m)), with x_c the
# unrounded sum of tones and D_c the segment trajectory in real numbers. For every channel and
# component (I or Q), the channel's interpolated sample before the gain differs from
# x_c(n - D_c(m)) by no more than
#   (3/128) * sum(A * w**4)      cubic Lagrange remainder, max |(v+1)v(v-1)(v-2)| = 9/16 over 4!
#   + 0.625                      input rounding of 0.5 LSB through weights of magnitude sum <= 1.25
#   + 3/48                       Horner truncation (h0 is low by less than 3, h0 is 48x the value)
#   + 0.25                       rounding of y to half an input LSB
#   + 1.25 * sum(A) * 7.7e-6     43691 / 2**20 against 1/24
#   + sum(A * w) * delta         delay error times the largest slope
# with A a tone's amplitude in LSBs and w its frequency in radians a sample. The delay error is
#   delta < 2**-F + 2**-22 + i*(2**-30 + 2**-29) + C(i,2)*(2**-46 + 2**-45) + C(i,3)*2**-62
# for step i of a segment: the truncated fraction, the rounded fields and the floor shifts of the
# integrators. The beam error is g times the sum of the channels' bounds plus 0.5 LSB of final
# rounding. Tones lie below fs/16 (w < pi/8). At that edge, with 6000 LSB of tones per channel and
# F = 10, a channel's share is 3.3 + 0.6 + 0.06 + 0.25 + 0.06 + 2.3 = 6.6 LSB, of which the
# interpolator and the 2**-F fraction are nearly all. Saturation and clamps are kept out of reach.
# A second check takes the delay as the model's own quantized Dint + f / 2**F and drops delta.

class FloatingPointComparison(ModelCase):

    words = 2600
    first_compared = 800

    def tones(self, rng):
        amplitudes = np.array([2500.0, 2000.0, 1500.0])
        frequencies = rng.uniform(0.002, 1.0 / 16, size=3) * 2 * math.pi
        phases = rng.uniform(0, 2 * math.pi, size=3)
        return amplitudes, frequencies, phases

    @staticmethod
    def evaluate(tones, t):
        amplitudes, frequencies, phases = tones
        angle = np.multiply.outer(t, frequencies) + phases
        return (np.cos(angle) * amplitudes).sum(axis=-1), (np.sin(angle) * amplitudes).sum(axis=-1)

    @staticmethod
    def trajectory(plan, start):
        """Real delay per word from a channel's list of (delay, rate, accel, jerk, length)."""
        delays = np.zeros(FloatingPointComparison.words)
        steps = np.zeros(FloatingPointComparison.words, dtype=int)
        first = start
        for delay, rate, accel, jerk, length in plan:
            end = min(first + length, len(delays))
            if end <= first:
                break
            i = np.arange(end - first, dtype=float)
            delays[first:end] = (delay + i * rate + i * (i - 1) / 2 * accel
                                 + i * (i - 1) * (i - 2) / 6 * jerk)
            steps[first:end] = i
            first = end
        return delays, steps

    @staticmethod
    def chain(delay, parts):
        """Continuing segments: each D0 is the previous segment's value after its last step."""
        plan = []
        for rate, accel, jerk, length in parts:
            plan.append((delay, rate, accel, jerk, length))
            delay += (length * rate + length * (length - 1) / 2 * accel
                      + length * (length - 1) * (length - 2) / 6 * jerk)
        return plan

    def compare(self, frac_bits, gain, seed):
        rng = np.random.default_rng(seed)
        bench = Bench(frac_bits)
        frac_bits = bench.block.frac_bits
        positions = np.arange(2 * self.words)
        tones = [self.tones(rng) for _ in range(4)]
        for c in range(4):
            values_i, values_q = self.evaluate(tones[c], positions.astype(float))
            bench.set_samples(c, np.rint(values_i), np.rint(values_q))

        plans = [
            [(37.0, 0.0, 0.0, 0.0, LONG)],
            [(1500.3719, 0.0, 0.0, 0.0, LONG)],
            self.chain(300.25, [(0.0311, 0, 0, 500), (-0.0173, 0, 0, 437), (0.0520, 0, 0, 611),
                                (-0.0413, 0, 0, 389), (0.0110, 0, 0, 900)]),
            self.chain(80.6, [(0.2, 5e-8, 0, 500), (-0.25, -3e-8, 8e-13, 700),
                              (0.37, 4e-8, -6e-13, 450), (-0.05, 0, 0, 1200)]),
        ]
        segments = {c: [segment(*fields) for fields in plan] for c, plan in enumerate(plans)}
        start = bench.start(segments, enable=0xF, gain=gain)
        bench.clear_flags()
        bench.run_to(self.words + LATENCY)

        g = gain / 2**14
        words = np.arange(self.first_compared, self.words - 2)
        reference = {"ideal": [np.zeros(2 * len(words)) for _ in range(2)],
                     "quantized": [np.zeros(2 * len(words)) for _ in range(2)]}
        share_ideal = 0.0
        share_quantized = 0.0
        for c in range(4):
            ideal, steps = self.trajectory(plans[c], start)
            quantized = np.array([d + f / 2**frac_bits for d, f in bench.delays[c]])
            for name, delay in (("ideal", ideal), ("quantized", quantized)):
                for phase in (0, 1):
                    t = 2 * words + phase - delay[words]
                    values_i, values_q = self.evaluate(tones[c], t)
                    reference[name][0][phase::2] += g * values_i
                    reference[name][1][phase::2] += g * values_q

            amplitudes, frequencies, _ = tones[c]
            i = int(steps[words].max())
            delta = (2.0**-frac_bits + 2.0**-22 + i * (2.0**-30 + 2.0**-29)
                     + math.comb(i, 2) * (2.0**-46 + 2.0**-45) + math.comb(i, 3) * 2.0**-62)
            fixed = (3 / 128 * np.sum(amplitudes * frequencies**4) + 0.625 + 3 / 48 + 0.25
                     + 1.25 * amplitudes.sum() * 7.7e-6)
            share_quantized += fixed
            share_ideal += fixed + np.sum(amplitudes * frequencies) * delta

        model = [np.zeros(2 * len(words)) for _ in range(2)]
        for k, m in enumerate(words):
            i0, q0, i1, q1 = split_word(bench.beam[m])
            model[0][2 * k], model[1][2 * k], model[0][2 * k + 1], model[1][2 * k + 1] = i0, q0, i1, q1

        figures = {}
        for name, share in (("ideal", share_ideal), ("quantized", share_quantized)):
            bound = g * share + 0.5
            error = max(np.max(np.abs(model[part] - reference[name][part])) for part in (0, 1))
            self.assertLessEqual(error, bound, f"{name} delay, F={frac_bits}, gain {gain:#x}")
            figures[name] = (error, bound)
        self.assertEqual(bench.block.flags(), 0)
        return figures

    def test_package_resolution_half_gain(self):
        self.compare(None, 0x2000, 11)

    def test_package_resolution_odd_gain(self):
        self.compare(None, 0x3A5F, 12)

    def test_coarsest_resolution(self):
        self.compare(8, 0x4000, 13)

    def test_finest_resolution(self):
        self.compare(12, 0x2B85, 14)


class Formulas(ModelCase):

    def test_zero_delay_returns_input(self):
        rng = random.Random(1)
        extremes = [-32768, 32767, -1, 0, 1]
        for c in range(4):
            bench = Bench(length=400)
            for k in range(4):
                values = [rng.choice(extremes) if rng.random() < 0.2 else rng.randint(-32768, 32767)
                          for _ in range(800)]
                bench.set_samples(k, values, values[::-1])
            bench.block.write(ADDR_ENABLE, 1 << c)
            bench.run_to(380, epochs={2})
            self.assertNotIn(2, bench.beam)
            for m in range(3, 360):
                self.assertEqual(bench.beam[m], bench.input_word(c, m), f"channel {c} word {m}")

    def test_fraction_zero_returns_tap(self):
        rng = random.Random(2)
        for frac_bits in range(8, 13):
            for _ in range(2000):
                taps = [rng.randint(-32768, 32767) for _ in range(4)]
                self.assertEqual(farrow(*taps, 0, frac_bits), 2 * taps[1])
            self.assertEqual(farrow(-32768, -32768, -32768, -32768, 0, frac_bits), -65536)

        bench = Bench(length=1000)
        for c in range(4):
            bench.set_samples(c, [rng.randint(-8000, 8000) for _ in range(2000)],
                              [rng.randint(-8000, 8000) for _ in range(2000)])
        delays = [1, 2, 7, 250]
        bench.start({c: [segment(d, length=LONG)] for c, d in enumerate(delays)}, enable=0xF)
        bench.run_to(980)
        for n in range(2 * 200, 2 * 950):
            expected_i = sum(bench.inputs_i[c][n - d] for c, d in enumerate(delays))
            expected_q = sum(bench.inputs_q[c][n - d] for c, d in enumerate(delays))
            self.assertEqual(bench.output(n), (max(-32768, min(32767, expected_i)),
                                               max(-32768, min(32767, expected_q))))

    def test_integer_crossings_continuous(self):
        bench = Bench(length=1200)
        positions = range(2400)
        bench.set_samples(0, [3 * q - 6000 for q in positions], [4000 - 2 * q for q in positions])
        start = bench.start({0: [segment(20.0, 0.37, length=LONG)]}, enable=1)
        bench.clear_flags()
        bench.run_to(1100)
        frac_bits = bench.block.frac_bits
        crossings = 0
        for m in range(start + 1, 1100 - LATENCY):
            dint, f = bench.delays[0][m]
            crossings += dint != bench.delays[0][m - 1][0]
            delay = dint + f / 2**frac_bits
            for phase in (0, 1):
                n = 2 * m + phase
                value_i, value_q = bench.output(n)
                self.assertLessEqual(abs(value_i - (3 * (n - delay) - 6000)), 1.0, f"word {m}")
                self.assertLessEqual(abs(value_q - (4000 - 2 * (n - delay))), 1.0, f"word {m}")
        self.assertGreater(crossings, 300)
        self.assertEqual(bench.block.flags() & flag(0, FLAG_JUMP), 0)

    def test_round_half_even(self):
        cases = {
            (0 << 15) + (1 << 14): 0, (1 << 15) + (1 << 14): 2, (2 << 15) + (1 << 14): 2,
            (-1 << 15) + (1 << 14): 0, (-2 << 15) + (1 << 14): -2, (1 << 14) + 1: 1,
            (1 << 14) - 1: 0, -(1 << 14) + 1: 0, -(1 << 14) - 1: -1, 0: 0, (5 << 15): 5,
        }
        for product, expected in cases.items():
            self.assertEqual(round_half_even(product), expected, hex(product))

        # half gain at zero delay halves every sample
        halves = {1: 0, 3: 2, 5: 2, 7: 4, -1: 0, -3: -2, -5: -2, 2: 1, -2: -1, 32767: 16384,
                  -32768: -16384, 0: 0, -7: -4, 9: 4, -9: -4, 11: 6, 13: 6, -11: -6, 15: 8,
                  -15: -8, 6: 3, -6: -3, -32767: -16384, 4: 2}
        values_i = [1, 3, 5, 7, -1, -3, -5, 2, -2, 32767, -32768, 0]
        values_q = [-7, 9, -9, 11, 13, -11, 15, -15, 6, -6, -32767, 4]
        bench = Bench(length=200)
        bench.set_samples(0, values_i * 20, values_q * 20)
        bench.block.write(ADDR_ENABLE, 1)
        bench.block.write(ADDR_GAIN, 0x2000)
        bench.run_to(150, epochs={0})
        for n in range(4, 200):
            k = n % len(values_i)
            self.assertEqual(bench.output(n), (halves[values_i[k]], halves[values_q[k]]))

    def test_saturation(self):
        bench = Bench(length=200)
        pattern = [32767, -32768, 20000, 8000]
        for c in range(4):
            bench.set_samples(c, pattern * 100, [-v - 1 for v in pattern] * 100)
        bench.block.write(ADDR_ENABLE, 0xF)
        bench.run_to(100, epochs={0})
        for n in range(4, 100):
            x = pattern[n % 4]
            expected_i = max(-32768, min(32767, 4 * x))
            expected_q = max(-32768, min(32767, 4 * (-x - 1)))
            self.assertEqual(bench.output(n), (expected_i, expected_q))

        bench = Bench(length=200)
        bench.set_samples(0, [20000, -20000, 5000, 100] * 100, [0] * 400)
        bench.block.write(ADDR_ENABLE, 1)
        bench.block.write(ADDR_GAIN, 0xFFFF)
        bench.run_to(100, epochs={0})
        for n in range(4, 100):
            x = [20000, -20000, 5000, 100][n % 4]
            expected = max(-32768, min(32767, round_half_even(2 * x * 0xFFFF)))
            self.assertEqual(bench.output(n), (expected, 0))
        self.assertEqual(bench.output(8), (32767, 0))
        self.assertEqual(bench.output(9), (-32768, 0))


class Trajectory(ModelCase):

    def test_start_and_arm_offsets(self):
        bench = Bench(length=200)
        block = bench.block
        block.push(0, segment(7.25, 0.5, length=100))
        bench.run_to(25)
        block.write(ADDR_CMD, 1)
        bench.step()
        self.assertEqual(block.state(0), ARMED)
        bench.run_to(60)
        bench.step(epoch=True)
        self.assertEqual(block.state(0), PLAYING)
        bench.run_to(100)
        frac = 1 << block.frac_bits
        delays = bench.delays[0]
        self.assertEqual(delays[25 + ARM_OFFSET - 1], (0, 0))
        self.assertEqual(delays[25 + ARM_OFFSET], (7, frac // 4))
        self.assertEqual(delays[60 + START_OFFSET - 1], (7, frac // 4))
        self.assertEqual(delays[60 + START_OFFSET], (7, frac // 4))
        self.assertEqual(delays[60 + START_OFFSET + 1], (7, 3 * frac // 4))
        self.assertEqual(delays[60 + START_OFFSET + 2], (8, frac // 4))

    def test_integrators_exact(self):
        fields = [(round(900.123 * 2**21), -round(0.3 * 2**29), (1 << 21) - 1, -(1 << 20), 3000),
                  (round(17.5 * 2**21), round(0.2 * 2**29), -(1 << 21), (1 << 21) - 1, 3000)]
        bench = Bench(length=3200)
        block = bench.block
        start = bench.start({c: [pack_segment(*f)] for c, f in enumerate(fields)}, enable=0)
        bench.run_to(start + 3000)
        frac_bits = block.frac_bits
        limit = (1 << 45) - 1
        for c, (d0, d1, d2, d3, length) in enumerate(fields):
            delay, rate, accel = d0 << 8, d1 << 16, d2 << 16
            for i in range(length):
                expected = (delay >> 29, (delay >> (29 - frac_bits)) & ((1 << frac_bits) - 1))
                self.assertEqual(bench.delays[c][start + i], expected, f"channel {c} step {i}")
                delay = min(max(delay + (rate >> 16), 0), DMAX << 29)
                rate = min(max(rate + (accel >> 16), -limit), limit)
                accel += d3
                self.assertLess(abs(accel), 1 << 43)
        self.assertFalse(block.flags() & (flag(0, FLAG_CLAMP_DELAY) | flag(0, FLAG_CLAMP_RATE)
                                          | flag(1, FLAG_CLAMP_DELAY) | flag(1, FLAG_CLAMP_RATE)))

    def test_clamp_delay(self):
        bench = Bench(length=300)
        block = bench.block
        block.push(0, segment(2000.7, length=LONG))
        block.push(1, segment(5.0, -0.5, length=100))
        block.push(2, segment(1950.0, 0.5, length=100))
        block.push(3, segment(1000.0, 0.5, length=100))
        bench.run_to(20)
        block.write(ADDR_CMD, 0xF)
        bench.step()
        self.assertTrue(block.flags() & flag(0, FLAG_CLAMP_DELAY))
        self.assertFalse(block.flags() & (flag(1, FLAG_CLAMP_DELAY) | flag(2, FLAG_CLAMP_DELAY)))
        bench.run_to(40)
        bench.step(epoch=True)
        start = 40 + START_OFFSET

        # D reaches 0 and DMAX after ten steps and stays there
        frac = 1 << block.frac_bits
        bench.run_to(start + 10 - START_OFFSET)
        self.assertFalse(block.flags() & (flag(1, FLAG_CLAMP_DELAY) | flag(2, FLAG_CLAMP_DELAY)))
        bench.step()
        self.assertFalse(block.flags() & (flag(1, FLAG_CLAMP_DELAY) | flag(2, FLAG_CLAMP_DELAY)))
        bench.step()
        self.assertTrue(block.flags() & flag(1, FLAG_CLAMP_DELAY))
        self.assertTrue(block.flags() & flag(2, FLAG_CLAMP_DELAY))
        bench.run_to(200)
        for m in range(start, 150):
            i = m - start
            self.assertEqual(bench.delays[0][m], (DMAX, 0))
            expected_low = max(0.0, 5.0 - 0.5 * i)
            expected_high = min(float(DMAX), 1950.0 + 0.5 * i)
            self.assertEqual(bench.delays[1][m], (int(expected_low), int(expected_low % 1 * frac)))
            self.assertEqual(bench.delays[2][m], (int(expected_high), int(expected_high % 1 * frac)))
        self.assertFalse(block.flags() & flag(3, FLAG_CLAMP_DELAY))

    def test_clamp_rate(self):
        bench = Bench(length=300)
        block = bench.block
        block.push(0, segment(100.0, 1.5, length=LONG))
        block.push(1, segment(900.0, -1.5, length=LONG))
        block.push(2, segment(100.0, 0.999999, 2.0**-25, length=LONG))
        bench.run_to(20)
        block.write(ADDR_CMD, 0x7)
        bench.step()
        self.assertTrue(block.flags() & flag(0, FLAG_CLAMP_RATE))
        self.assertTrue(block.flags() & flag(1, FLAG_CLAMP_RATE))
        self.assertFalse(block.flags() & flag(2, FLAG_CLAMP_RATE))
        bench.run_to(40)
        bench.step(epoch=True)
        start = 40 + START_OFFSET
        bench.clear_flags()
        bench.run_to(start - START_OFFSET + 4)
        self.assertFalse(block.flags() & flag(2, FLAG_CLAMP_RATE))
        bench.run_to(250)
        self.assertTrue(block.flags() & flag(2, FLAG_CLAMP_RATE))

        # d1 = R advances D by 2**29 - 1; d1 = -R, floored, by exactly one sample
        frac_bits = block.frac_bits
        for m in range(start, 250):
            i = m - start
            raw = (100 << 29) + i * ((1 << 29) - 1)
            self.assertEqual(bench.delays[0][m], (raw >> 29, (raw >> (29 - frac_bits))
                                                  & ((1 << frac_bits) - 1)))
            self.assertEqual(bench.delays[1][m], (900 - i, 0))
            step = bench.delays[2][m][0] - bench.delays[2][m - 1][0]
            self.assertIn(step, (0, 1))
        jumps = flag(0, FLAG_JUMP) | flag(1, FLAG_JUMP) | flag(2, FLAG_JUMP)
        self.assertFalse(block.flags() & jumps)

    def test_jump_rule(self):
        rng = random.Random(5)
        for change in (-3, -2, -1, 1, 2, 5):
            bench = Bench(length=400)
            bench.set_samples(0, [rng.randint(-10000, 10000) for _ in range(800)],
                              [rng.randint(-10000, 10000) for _ in range(800)])
            first = segment(100.5, length=64)
            second = segment(100.5 + change, length=LONG)
            start = bench.start({0: [first, second]}, enable=1)
            bench.clear_flags()
            bench.run_to(start + 64)
            jumped_before = bench.block.flags() & flag(0, FLAG_JUMP)
            bench.run_to(360)
            boundary = start + 64
            jump = not -2 <= change <= 1
            self.assertFalse(jumped_before)
            self.assertEqual(bool(bench.block.flags() & flag(0, FLAG_JUMP)), jump, f"change {change}")
            frac = 1 << (bench.block.frac_bits - 1)
            self.assertEqual(bench.delays[0][boundary], (100 + change, frac))
            for m in (boundary - 1, boundary, boundary + 1):
                dint, f = bench.delays[0][m]
                expected = expected_output(bench, 0, dint, f, m, zero_last=jump and m == boundary)
                self.assertEqual(bench.beam[m], expected, f"change {change} word {m}")
            if jump:
                unmasked = expected_output(bench, 0, 100 + change, frac, boundary)
                self.assertNotEqual(bench.beam[boundary], unmasked)

    def test_written_count_after_reset_at_dmax(self):
        for delay in (float(DMAX), DMAX - 0.75):
            bench = Bench(length=1200)
            rng = random.Random(6)
            for c in range(4):
                bench.set_samples(c, [rng.randint(1000, 30000) for _ in range(2400)],
                                  [rng.randint(-30000, -1000) for _ in range(2400)])
            bench.run_to(1100)

            # the ring keeps these contents through the reset
            bench.block.reset()
            bench.clear_records()
            bench.set_samples(0, [1000 + q % 1000 for q in range(2400)],
                              [-1000 - q % 700 for q in range(2400)])
            bench.start({0: [segment(delay, length=LONG)]}, enable=1, arm_at=20, epoch_at=30)
            bench.run_to(1150)
            for m in range(31, 1150 - LATENCY):
                dint, f = bench.delays[0][m]
                self.assertEqual(bench.beam[m], expected_output(bench, 0, dint, f, m), f"word {m}")
            last_zero = 1954 if delay == DMAX else 1952
            self.assertEqual(bench.output(last_zero), (0, 0))
            self.assertNotEqual(bench.output(last_zero + 1), (0, 0))
            if delay == DMAX:
                self.assertEqual(bench.output(1955), (1000, -1000))


class ChannelControl(ModelCase):

    def test_full_queue_drop(self):
        bench = Bench(length=100)
        block = bench.block
        for k in range(QUEUE_DEPTH):
            self.assertFalse(block.push(2, segment(10.0 + k, length=20)))
        self.assertTrue(block.push(2, segment(99.0)))
        self.assertEqual(block.occupancy(2), QUEUE_DEPTH)
        self.assertEqual(block.flags(), flag(2, FLAG_DROP))
        self.assertEqual(block.read(ADDR_STATE), (QUEUE_DEPTH << 2) << 16)
        bench.run_to(16)
        self.assertEqual(block.occupancy(2), QUEUE_DEPTH)
        bench.step()
        self.assertEqual(block.occupancy(2), QUEUE_DEPTH - 1)
        self.assertFalse(block.push(2, segment(50.0)))
        self.assertTrue(block.push(2, segment(51.0)))
        self.assertEqual(block.occupancy(2), QUEUE_DEPTH)
        self.assertEqual(block.occupancy(1), 0)

        # the held segment is the first one pushed
        block.write(ADDR_CMD, 1 << 2)
        bench.step()
        self.assertEqual(block.state(2), ARMED)
        bench.run_to(bench.block.cycle + START_OFFSET)
        self.assertEqual(block.delay(2), (10, 0))

    def test_underrun_hold_and_restart(self):
        bench = Bench(length=300)
        block = bench.block
        start = bench.start({0: [segment(10.0, 0.25, length=40)]}, enable=0, arm_at=20, epoch_at=30)
        frac = 1 << block.frac_bits
        boundary = start + 40
        bench.run_to(boundary - START_OFFSET)
        self.assertEqual(block.state(0), PLAYING)
        self.assertFalse(block.flags() & flag(0, FLAG_UNDERRUN))
        bench.step()
        self.assertEqual(block.state(0), UNDERRUN)
        self.assertTrue(block.flags() & flag(0, FLAG_UNDERRUN))

        # pushes are dropped until a STOP
        self.assertTrue(block.push(0, segment(55.0)))
        self.assertTrue(block.flags() & flag(0, FLAG_DROP))
        self.assertEqual(block.occupancy(0), 0)
        self.assertFalse(block.push(1, segment(55.0)))
        bench.run_to(110)
        block.write(ADDR_CMD, 1 << 4)
        bench.step()
        self.assertEqual(block.state(0), IDLE)
        self.assertFalse(block.push(0, segment(30.5, -0.125, length=50)))
        bench.run_to(130)
        block.write(ADDR_CMD, 1)
        bench.step()
        self.assertEqual(block.state(0), ARMED)
        bench.run_to(140)
        bench.step(epoch=True)
        self.assertEqual(block.state(0), PLAYING)
        bench.run_to(220)
        for m in range(start, 126):
            value = 10.0 + 0.25 * min(m - start, 40)
            self.assertEqual(bench.delays[0][m], (int(value), int(value % 1 * frac)), f"word {m}")
        for m in range(126, 146):
            self.assertEqual(bench.delays[0][m], (20, 0), f"word {m}")
        for m in range(146, 156):
            self.assertEqual(bench.delays[0][m], (30, frac // 2), f"word {m}")
        for m in range(156, 206):
            value = 30.5 - 0.125 * (m - 156)
            self.assertEqual(bench.delays[0][m], (int(value), int(value % 1 * frac)), f"word {m}")
        self.assertEqual(block.state(0), UNDERRUN)

    def test_arm_rules(self):
        bench = Bench(length=200)
        block = bench.block
        block.write(ADDR_CMD, 1)
        bench.run_to(10)
        self.assertEqual(block.state(0), IDLE)

        # ARM and STOP in one write: the stop wins and empties the register
        block.push(0, segment(12.0, length=100))
        bench.run_to(30)
        block.write(ADDR_CMD, 0x11)
        bench.step()
        self.assertEqual(block.state(0), IDLE)
        block.write(ADDR_CMD, 0x01)
        bench.run_to(40)
        self.assertEqual(block.state(0), IDLE)
        self.assertEqual(block.delay(0), (0, 0))

        # STOP empties the register and flushes the queue
        for k in range(3):
            block.push(0, segment(60.0 + k, length=100))
        bench.run_to(60)
        self.assertEqual(block.occupancy(0), 2)
        block.write(ADDR_CMD, 0x10)
        bench.step()
        self.assertEqual(block.occupancy(0), 0)
        block.write(ADDR_CMD, 0x01)
        bench.run_to(80)
        self.assertEqual(block.state(0), IDLE)

        # ARM while playing leaves the held segment for the boundary
        block.push(0, segment(12.0, length=30))
        block.push(0, segment(40.0, length=LONG))
        bench.run_to(100)
        block.write(ADDR_CMD, 1)
        bench.run_to(110)
        bench.step(epoch=True)
        bench.run_to(130)
        block.write(ADDR_CMD, 1)
        bench.run_to(200)
        self.assertEqual(block.state(0), PLAYING)
        self.assertEqual(bench.delays[0][110 + START_OFFSET + 29], (12, 0))
        self.assertEqual(bench.delays[0][110 + START_OFFSET + 30], (40, 0))

    def test_latency_impulse(self):
        self.assertEqual((LATENCY, START_OFFSET, APPLY_OFFSET, DMAX), (18, 16, 2, 1955))
        for delay in (0, 1, 2, 37, 1954, 1955):
            bench = Bench(length=2100)
            origin = 2 * 1030
            bench.inputs_i[1][origin] = 20000
            bench.inputs_q[1][origin] = -12345
            bench.start({1: [segment(float(delay), length=LONG)]}, enable=0b10)
            bench.run_to(1030 + delay // 2 + LATENCY + 20)
            hits = [(cycle, data) for cycle, data in bench.presented.items() if data]
            self.assertEqual(len(hits), 1, f"delay {delay}")
            cycle, data = hits[0]
            parts = split_word(data)
            phase = 0 if parts[0] else 1
            self.assertEqual(parts[2 * phase:2 * phase + 2], (20000, -12345))

            # counted in samples, at two samples a clock
            self.assertEqual(2 * cycle + phase, 2 * (1030 + LATENCY) + delay)


class Registers(ModelCase):

    def test_reset_values_and_access(self):
        block = Block()
        self.assertEqual(block.read(ADDR_ID), 0x54544400 + block.frac_bits)
        self.assertEqual(block.read(ADDR_GAIN), 0x4000)
        for address in (ADDR_CMD, ADDR_ENABLE, ADDR_APPLIED, ADDR_FLAGS, ADDR_STATE, 0x1C, 0x30,
                        0x3C, 0x40, 0xFC, *RING_LOCAL):
            self.assertEqual(block.read(address), 0, hex(address))
        block.write(ADDR_ENABLE, 0xFF)
        block.write(ADDR_GAIN, 0x12345)
        block.write(ADDR_ID, 1)
        block.write(ADDR_APPLIED, 0xFFFFFFFF)
        block.write(ADDR_STATE, 0xFFFFFFFF)
        block.write(ADDR_CMD, 0xF0)
        self.assertEqual(block.read(ADDR_ENABLE), 0xF)
        self.assertEqual(block.read(ADDR_GAIN), 0x2345)
        self.assertEqual(block.read(ADDR_ID), 0x54544400 + block.frac_bits)
        self.assertEqual(block.read(ADDR_APPLIED), 0)
        self.assertEqual(block.read(ADDR_CMD), 0)
        self.assertEqual(block.read(ADDR_ENABLE + 3), 0xF)
        block.reset()
        self.assertEqual(block.read(ADDR_ENABLE), 0)
        self.assertEqual(block.read(ADDR_GAIN), 0x4000)

    def test_applied_registers_and_mask(self):
        bench = Bench(length=800)
        block = bench.block
        for c in range(4):
            bench.set_samples(c, [100 * (c + 1)] * 1600, [-10 * (c + 1)] * 1600)
        block.write(ADDR_ENABLE, 0b0101)
        block.write(ADDR_GAIN, 0x4000)
        bench.run_to(10)
        bench.step(epoch=True)
        self.assertEqual(block.read(ADDR_APPLIED), 0)
        bench.step()
        self.assertEqual(block.read(ADDR_APPLIED), 0x4000 << 16 | 0b0101)
        self.assertEqual(10 + APPLY_OFFSET, block.cycle)

        def apply_at(cycle, enable):
            bench.run_to(cycle)
            block.write(ADDR_ENABLE, enable)
            bench.step(epoch=True)

        apply_at(200, 0b0001)
        apply_at(300, 0b0101)
        apply_at(400, 0)
        apply_at(500, 0b0101)
        block.write(ADDR_GAIN, 0x2000)
        apply_at(600, 0b0101)
        bench.run_to(700)

        def beam(m):
            return bench.output(2 * m)

        self.assertIsNone(beam(10))
        self.assertEqual(beam(11), (400, -40))
        self.assertEqual(beam(192), (400, -40))
        self.assertEqual(beam(193), (100, -10))
        self.assertEqual(beam(300), (100, -10))
        self.assertEqual(beam(301), (400, -40))
        self.assertEqual(beam(392), (400, -40))
        self.assertIsNone(beam(393))
        self.assertIsNone(beam(500))
        self.assertEqual(beam(501), (400, -40))
        # word m takes the gain applied in cycle m + 14
        self.assertEqual(beam(600 + APPLY_OFFSET - 14 - 1), (400, -40))
        self.assertEqual(beam(600 + APPLY_OFFSET - 14), (200, -20))

    def test_flags_clear_and_set_wins(self):
        bench = Bench(length=100)
        block = bench.block
        bench.valid[1] = False
        bench.run_to(5)
        self.assertEqual(block.flags(), flag(1, FLAG_UNDERFLOW))
        block.write(ADDR_FLAGS, 0)
        bench.step()
        self.assertEqual(block.read(ADDR_FLAGS), flag(1, FLAG_UNDERFLOW))
        block.write(ADDR_FLAGS, flag(1, FLAG_UNDERFLOW))
        bench.step()
        self.assertEqual(block.read(ADDR_FLAGS), flag(1, FLAG_UNDERFLOW))
        bench.valid[1] = True
        block.write(ADDR_FLAGS, 0xFFFFFFFF)
        bench.step()
        self.assertEqual(block.read(ADDR_FLAGS), 0)

        # the missing word is written as zeros
        bench = Bench(length=100)
        bench.set_samples(3, [1234] * 200, [-4321] * 200)
        bench.block.write(ADDR_ENABLE, 0b1000)
        for _ in range(60):
            bench.valid[3] = bench.block.cycle != 40
            bench.step(epoch=bench.block.cycle == 0)
        self.assertEqual(bench.beam[39], word(sample(1234, -4321), sample(1234, -4321)))
        self.assertEqual(bench.beam[40], 0)
        self.assertTrue(bench.block.flags() & flag(3, FLAG_UNDERFLOW))


class Encoding(ModelCase):

    def test_package_resolution(self):
        text = (Path(__file__).resolve().parent.parent / "rtl" / "ttd_pkg.sv").read_text()
        expected = int(re.search(r"FRAC_BITS\s*=\s*(\d+)", text).group(1))
        self.assertEqual(package_frac_bits(), expected)
        self.assertEqual(Block().frac_bits, expected)
        self.assertRaises(ValueError, Block, 13)

    def test_segment_fields(self):
        packed = pack_segment(0x12345678, -2, -3, 5, 0xABCDE)
        self.assertEqual(packed & 0xFFFFFFFF, 0x12345678)
        self.assertEqual((packed >> 32) & 0xFFFFFFFF, 0xFFFFFFFE)
        self.assertEqual((packed >> 64) & 0x3FFFFF, 0x3FFFFD)
        self.assertEqual((packed >> 86) & 0x3FFFFF, 5)
        self.assertEqual(packed >> 108, 0xABCDE)
        self.assertEqual(unpack_segment(packed), (0x12345678, -2, -3, 5, 0xABCDE))
        self.assertEqual(unpack_segment(segment(1.5, -0.25, 2**-44, -2**-60, 7)),
                         (3 << 20, -(1 << 27), 2, -2, 7))
        self.assertRaises(ValueError, pack_segment, 1 << 32, 0, 0, 0, 1)
        self.assertRaises(ValueError, pack_segment, 0, 0, 1 << 21, 0, 1)
        self.assertRaises(ValueError, segment, -1.0)
        self.assertEqual(word(sample(-1, 2), sample(3, -4)), 0xFFFC0003_0002FFFF)
        self.assertEqual(split_word(0xFFFC0003_0002FFFF), (-1, 2, 3, -4))

    def test_ring_frames(self):
        frame = ring_frame(3, False, 0x0C, 0x12345678)
        self.assertEqual(frame, [3, 0, 0x0C, 0x78, 0x56, 0x34, 0x12, 0])
        self.assertEqual(ring_reply(frame, RING_ACK), [2, 0, 0x0C, 0x78, 0x56, 0x34, 0x12, 1])
        read = ring_frame(0, True, 0x00)
        self.assertEqual(ring_reply(read, RING_ACK, 0x5454440A),
                         [255, 1, 0, 0x0A, 0x44, 0x54, 0x54, 1])
        self.assertEqual(ring_reply(ring_frame(0, True, 0x18, 0xFFFFFFFF), RING_ERR),
                         [255, 1, 0x18, 0, 0, 0, 0, 2])
        self.assertEqual(ring_reply(ring_frame(0, False, 0x30, 1), RING_ACK | RING_DROP)[7], 5)


if __name__ == "__main__":
    unittest.main()
