#!/usr/bin/env python3
# Closed-loop learner run

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kalinite_model as km
import pa_model

SEED = 2024
DESTINATION = 5
LOOP_DELAY = 45
COUNTER_OFFSET = 8
PASSES = 8


class LoopBench:
    def __init__(self, modulator_factory, gain, write_back, rms, peak, lowpass, learn_ctrl, seed, memory_taps):
        self.rng = random.Random(seed)
        self.memory_taps = memory_taps
        self.model = km.KaliniteModel(memory_taps)
        self.model.set_obs_state(in_reset=False, synced=True)
        self.modulators = [modulator_factory(), modulator_factory()]
        self.gain = gain
        self.learn_ctrl = learn_ctrl
        self.write_back = write_back
        self.rms = rms
        self.peak = peak
        self.inputs = [[], []]
        self.outputs = [[], []]
        self.loopback = [[], []]
        taps = 7 if lowpass else 1
        self.lowpass = [0.5 - 0.5 * math.cos(2 * math.pi * (i + 1) / (taps + 1)) for i in range(taps)]
        self.noise = [[0.0] * len(self.lowpass) for _ in range(2)]
        self.tag = 0

    # Stream one slot

    def slot(self, samp_type, data, samples):
        code = self.model.step(samp_type, data)
        codes = km.unpack_codes(code)
        for t in range(2):
            for lane in range(2):
                self.inputs[t].append(samples[t][lane])
                self.outputs[t].append(codes[t][lane])
                self.loopback[t].append(self.modulators[t].sample(codes[t][lane]))

    def signal_sample(self, t):
        self.noise[t] = [self.rng.gauss(0.0, 1.0)] + self.noise[t][:-1]
        value = sum(h * n for h, n in zip(self.lowpass, self.noise[t])) / math.sqrt(sum(h * h for h in self.lowpass))
        value = max(-self.peak, min(self.peak, value * self.rms))
        return max(-512, min(511, int(round(value * 512))))

    def samples(self, count):
        for _ in range(count):
            samples = [[self.signal_sample(t) for _ in range(2)] for t in range(2)]
            self.slot(0, km.pack_samples(samples), samples)

    def command(self, opcode, payload=0):
        self.slot(1, km.command_word(opcode, self.tag, payload), [[0, 0], [0, 0]])
        self.tag = (self.tag + 1) & 0xF

    # Host operations

    def write_word(self, address, word):
        self.command(km.OP_STORE_LOW, word & 0xFFFF)
        self.command(km.OP_STORE_WRITE, (address << 16) | (word >> 16))

    def activate(self):
        self.command(km.OP_LOAD, DESTINATION)
        self.command(km.OP_SWAP)
        self.samples(40)

    def setup(self):
        identity = km.CoefficientSet.identity()
        identity.gain = [self.gain, self.gain]
        for w, word in enumerate(identity.to_words()):
            self.write_word(DESTINATION * km.SET_WORDS + w, word)
        self.command(km.OP_REG_WRITE, (km.REG_LEARN_CTRL << 24) | self.learn_ctrl)
        self.command(km.OP_REG_WRITE, (km.REG_DELAY << 24) | LOOP_DELAY)
        self.activate()

    def capture(self):
        self.command(km.OP_CAPTURE)
        start = (2 * self.model.cycle + 128) & ~3
        self.samples((start + km.CAPTURE_SAMPLES) // 2 - self.model.cycle + 8)

        # Loopback stream as cnt_obs sees it, COUNTER_OFFSET samples ahead of the dac index
        stream = [[0] * LOOP_DELAY + self.loopback[t] for t in range(2)]
        stream = [s[COUNTER_OFFSET:] for s in stream]
        output_capture, loopback_capture = km.capture_align(
            self.outputs, stream, start, self.model.delay, COUNTER_OFFSET)
        self.model.complete_capture(output_capture, loopback_capture)
        return start, output_capture, loopback_capture

    def errors(self, start, loopback_capture):
        gain = self.gain / 1024.0
        total = 0.0
        count = 0
        xs = []
        residual = []
        for t in range(2):
            for n in range(km.CAPTURE_SAMPLES):
                x = self.inputs[t][start + n] / 4.0
                error = loopback_capture[t][n] - gain * x
                total += error * error
                count += 1
                xs.append(x / 128.0)
                residual.append(error)
        return math.sqrt(total / count), cubic_term(xs, residual)

    def learn(self):
        payload = DESTINATION | ((1 << 4) if self.write_back == "scaled" else 0)
        self.command(km.OP_LEARN, payload)
        self.samples(40)
        assert not self.model.learner_busy
        if self.write_back == "unscaled":
            gain_word = self.model.store[DESTINATION * km.SET_WORDS + 13]
            words = km.writeback_words(self.model.weights, gain_word, self.memory_taps, gain_scaling=False)
            for w, word in sorted(words.items()):
                self.write_word(DESTINATION * km.SET_WORDS + w, word)
        self.activate()


def cubic_term(xs, residual):
    """Coefficient of x^3, in codes at full scale, of a least-squares fit of residual on x and x^3."""
    s11 = sum(x * x for x in xs)
    s13 = sum(x ** 4 for x in xs)
    s33 = sum(x ** 6 for x in xs)
    r1 = sum(x * r for x, r in zip(xs, residual))
    r3 = sum(x ** 3 * r for x, r in zip(xs, residual))
    return (s11 * r3 - s13 * r1) / (s11 * s33 - s13 * s13)


def run_loop(label, modulator_factory, gain, write_back, rms, peak, lowpass, learn_ctrl, memory_taps):
    bench = LoopBench(modulator_factory, gain, write_back, rms, peak, lowpass, learn_ctrl, SEED, memory_taps)
    bench.samples(50)
    bench.setup()
    results = []
    for index in range(PASSES):
        start, _, loopback_capture = bench.capture()
        error, cubic = bench.errors(start, loopback_capture)
        results.append((error, cubic))
        a = bench.model.active.poly[0]
        print("%s pass %d: error %.3f codes, cubic term %+.3f codes, I tap 0 (a1 a3 a5) %d %d %d, tap 1 %d %d %d"
              % (label, index, error, cubic, a[0][0], a[0][1], a[0][2], a[1][0], a[1][1], a[1][2]), flush=True)
        if index < PASSES - 1:
            bench.learn()
    return results


def main():
    parser = argparse.ArgumentParser(description="Run the learner in closed loop with the modulator models.")
    parser.add_argument("--memory-taps", type=int, default=2, choices=[1, 2, 3])
    arguments = parser.parse_args()
    taps = arguments.memory_taps

    print("Wiener modulator, gain 1.0, input scale %.2f, %d memory taps" % (pa_model.INPUT_SCALE, taps), flush=True)
    wiener = run_loop("wiener", pa_model.WienerModulator, 1024, "scaled", 0.3, 0.85, True, 0x0003, taps)

    print("cubic modulator, gain 0.5, write-back with gain scaling", flush=True)
    scaled = run_loop("scaled", pa_model.CubicModulator, 512, "scaled", 0.5, 1.0, False, 0x0001, taps)
    print("cubic modulator, gain 0.5, write-back without gain scaling", flush=True)
    unscaled = run_loop("unscaled", pa_model.CubicModulator, 512, "unscaled", 0.5, 1.0, False, 0x0001, taps)

    print("wiener residual after %d passes at MEMORY_TAPS = %d: %.3f codes, from %.3f codes"
          % (PASSES - 1, taps, wiener[-1][0], wiener[0][0]))

    # One tap has no memory term, so the Wiener modulator's memory stays in the residual
    checks = [
        ("scaled cubic term falls below a quarter", abs(scaled[-1][1]) <= 0.25 * abs(scaled[0][1])),
        ("scaled error falls below half", scaled[-1][0] <= 0.5 * scaled[0][0]),
        ("unscaled cubic term ends above the first pass", abs(unscaled[-1][1]) > abs(unscaled[0][1])),
    ]
    if taps > 1:
        checks.insert(0, ("wiener error falls below a quarter", wiener[-1][0] <= 0.25 * wiener[0][0]))
    else:
        print("wiener error falls below a quarter: not checked at one memory tap")
    for name, passed in checks:
        print("%s: %s" % (name, "ok" if passed else "failed"))
    print("closed loop %s" % ("PASS" if all(passed for _, passed in checks) else "FAIL"))
    return 0 if all(passed for _, passed in checks) else 1


if __name__ == "__main__":
    sys.exit(main())
