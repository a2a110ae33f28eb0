#!/usr/bin/env python3
import argparse
import math
import random
import sys

import fsc_model as model
import gen_cases as gen

TAPS = gen.TAPS
FRAME_WORDS = 1024
SPACING = 6        # words between test pilots
TURN = 65536


class Checks:
    def __init__(self):
        self.failed = []
        self.count = 0

    def expect(self, name, condition, detail):
        self.count += 1
        if not condition:
            self.failed.append(f"{name}: {detail}")


def orthogonal_templates(rng):
    """Two-sample chips, X and Y pilots orthogonal within each half.

    The frequency check needs this, because cross-talk between the pilots
    within a half turns the phase of the half sums by up to 0.1 rad.
    """
    half = TAPS // 2

    def chips():
        bits = 0
        for t in range(TAPS):
            if t % 2 == 0:
                chip = rng.getrandbits(1)
            bits |= chip << t
        return bits

    x_i, x_q = chips(), chips()
    pilot_x = gen.complex_chips(x_i, x_q)
    while True:
        y_i, y_q = chips(), chips()
        pilot_y = gen.complex_chips(y_i, y_q)
        if all(gen.correlation(pilot_x, pilot_y, 0, taps) == 0
               for taps in (range(half), range(half, TAPS))):
            return x_i, x_q, y_i, y_q


def quiet_stream(words, rng, pilots, templates):
    """Random signs of amplitude 1 around the pilots and none on them.

    The case noise of one bit is -1 or 0, and its mean of -0.5 shifted the pilot
    power by up to 7% with the polarization rotation. Noise on the pilot itself
    would hide the quantization that these checks look for.
    """
    stream = model.Stream(words, 0x1234567, 1)
    for lane in stream.lanes:
        for g in range(len(lane)):
            lane[g] = rng.choice((-1, 1))
    for pilot in pilots:
        for g in gen.pilot_field(pilot, templates):
            for lane in stream.lanes:
                lane[g] = 0
    return stream


def measure_pilots(pilots, templates, shift):
    """Place each pilot in its own stretch of words and measure its strongest candidate."""
    words = SPACING * (len(pilots) + 2)
    config = model.Config(TAPS, FRAME_WORDS, 8, 300, templates)
    placed = [gen.Pilot(**{**pilot.__dict__, "sample": pilot.sample + shift}) for pilot in pilots]
    stream = quiet_stream(words, random.Random(len(pilots)), placed, templates)
    gen.apply_pilots(stream, placed, templates)
    results = []
    for pilot in pilots:
        word = pilot.sample // model.SAMPLES
        best = max((model.word_candidate(stream, config, m) + (m,) for m in range(word - 1, word + 2)),
                   key=lambda item: (item[0], -item[2], -item[1]))
        metric, position, m = best
        results.append(model.measure(stream, config, m, m % FRAME_WORDS, position, metric))
    return results


def cyclic(value, period):
    return (value + period // 2) % period - period // 2


def check_positions(checks, rng, shift):
    templates = gen.pick_templates(rng)
    samples = list(range(0, 64, 3)) + [62, 63, 64, 65, 94, 127]
    pilots = [gen.Pilot(model.SAMPLES * SPACING * (i + 1) + s) for i, s in enumerate(samples)]
    for pilot, result in zip(pilots, measure_pilots(pilots, templates, shift)):
        error = cyclic(result.t256 - 256 * pilot.sample, 256 * 64 * FRAME_WORDS)
        checks.expect("position", abs(error) <= 32,
                      f"pilot at {pilot.sample} measured at {result.t256 / 256:.2f}")
        checks.expect("flags", result.flags & 7 == 0,
                      f"pilot at {pilot.sample} flags {result.flags}")


def check_fractions(checks, rng, shift):
    templates = gen.pick_templates(rng)
    delays = [0.0, 0.25, 0.5, 0.75]
    pilots = []
    for i in range(12):
        for delay in delays:
            g = model.SAMPLES * SPACING * (len(pilots) + 1) + 7 * i
            pilots.append(gen.Pilot(g, delay=delay))
    results = measure_pilots(pilots, templates, shift)
    for index in range(0, len(pilots), len(delays)):
        found = []
        for pilot, result in zip(pilots[index:index + 4], results[index:index + 4]):
            truth = 256 * (pilot.sample + pilot.delay)
            error = cyclic(result.t256 - truth, 256 * 64 * FRAME_WORDS)
            checks.expect("fraction", abs(error) <= 64,
                          f"pilot at {pilot.sample}+{pilot.delay} measured at "
                          f"{result.t256 / 256:.2f}")
            found.append(cyclic(result.t256 - 256 * pilots[index].sample, 256 * 64 * FRAME_WORDS))
        checks.expect("fraction order", found == sorted(found),
                      f"delays {delays} measured as {found}")


def check_skews(checks, rng, shift):
    templates = gen.pick_templates(rng)
    skews = [-3, -2, -1, 0, 1, 2, 3, 4, -4]
    pilots = [gen.Pilot(model.SAMPLES * SPACING * (i + 1) + 20, skew=k) for i, k in enumerate(skews)]
    for pilot, result in zip(pilots, measure_pilots(pilots, templates, shift)):
        skew = result.skew - 4096 if result.skew & 0x800 else result.skew
        if abs(pilot.skew) <= 3:
            checks.expect("skew", abs(skew - 64 * pilot.skew) <= 16,
                          f"skew {pilot.skew} measured as {skew / 64:.2f}")
        else:
            checks.expect("skew flags", result.flags & 7 != 0,
                          f"skew {pilot.skew} gives flags {result.flags}")


def check_frequencies(checks, rng, shift):
    templates = orthogonal_templates(rng)
    offsets = [0.0, 0.001, -0.001, 0.003, -0.005, 0.008, -0.01]
    pilots = [gen.Pilot(model.SAMPLES * SPACING * (i + 1) + 2 * i, freq=f, phase=rng.uniform(0, 360))
              for i, f in enumerate(offsets)]
    for pilot, result in zip(pilots, measure_pilots(pilots, templates, shift)):
        truth = round(pilot.freq * (TAPS // 2) * TURN)
        error = cyclic(result.freq - truth, TURN)
        # Without an offset the estimate is exact. With one, the rounding of the
        # turning samples and the cross-talk that the phase ramp brings back
        # between the pilots reached 160 units in 60 template draws.
        limit = 4 if truth == 0 else 128 + abs(truth) // 32
        checks.expect("frequency", abs(error) <= limit,
                      f"offset {pilot.freq} expected {truth}, measured {cyclic(result.freq, TURN)}")


def check_rotation(checks, rng, shift):
    templates = gen.pick_templates(rng)
    angles = [0, 20, 45, 70, 90]
    pilots = [gen.Pilot(model.SAMPLES * SPACING * (i + 1) + 30, rotation=a)
              for i, a in enumerate(angles)]
    results = measure_pilots(pilots, templates, shift)
    reference = max(results[0].power["X"])
    for pilot, result in zip(pilots, results):
        power = max(result.power["X"])
        # Rounding of the rotated samples to fixed levels moves the power by about 6%.
        checks.expect("rotation", abs(power - reference) <= 0.1 * reference,
                      f"rotation {pilot.rotation} gives power {power}, unrotated {reference}")
        error = cyclic(result.t256 - 256 * pilot.sample, 256 * 64 * FRAME_WORDS)
        checks.expect("rotation position", abs(error) <= 32,
                      f"rotation {pilot.rotation} moves the pilot by {error / 256:.2f}")


def check_cordic(checks, rng):
    worst = 0
    for _ in range(2000):
        radius = rng.uniform(1e5, 8e6)
        angle = rng.uniform(-math.pi, math.pi)
        zr = round(radius * math.cos(angle))
        zi = round(radius * math.sin(angle))
        truth = math.atan2(zi, zr) / (2 * math.pi) * TURN
        worst = max(worst, abs(cyclic(round(model.cordic(zr, zi) - truth), TURN)))
    checks.expect("cordic", worst <= 4, f"largest error {worst} units")


def check_parabola(checks):
    for step in range(-8, 9):
        offset = step / 16
        values = [10000 - 3000 * (d - offset) ** 2 for d in (-1, 0, 1)]
        if offset > 0.5 or offset < -0.5:
            continue
        got = model.fraction(*[round(v) for v in values])
        checks.expect("parabola", abs(got - 256 * offset) <= 1,
                      f"offset {offset} gives {got / 256:.3f}")
    checks.expect("parabola flat", model.fraction(5, 5, 5) == 0, "equal powers")


def check_windows(checks):
    checks.expect("window", not model.window_valid(0, 0, TAPS), "lag at sample 0 of word 0")
    checks.expect("window", not model.window_valid(0, 2, TAPS), "lag at sample 2 of word 0")
    checks.expect("window", model.window_valid(0, 4, TAPS), "lag at sample 4 of word 0")
    last = model.window_blocks(62, TAPS)[-1]
    checks.expect("window", last == ((62 + TAPS + 3) // 64, ((62 + TAPS + 3) // 16) % 4),
                  f"last block of lag 62 is {last}")


def check_tracker(checks, rng, shift):
    """Whole model: one seed a frame, two frames later, and a withheld first window."""
    case = gen.Case("check", rng.getrandbits(16))
    case.config.threshold = 512
    positions = [(0, 0, 0), (1, 77, 41), (2, 200, 9), (3, 255, 60)]
    for frame, word, sample in positions:
        case.add(gen.Pilot(case.sample(frame, word, sample) + shift, amplitude=18))
    words = 5 * case.config.frame_words + 4
    stream = model.Stream(words, case.noise_seed, case.noise_bits)
    gen.apply_pilots(stream, case.pilots, case.config.templates)
    result = model.run(stream, case.config, words, [])
    checks.expect("tracker skipped", result.skipped == 1, f"SKIPPED {result.skipped}")
    frame_words = case.config.frame_words
    releases = [m0 for m0, _, _, _ in result.seeds]
    expected = [(frame + 2) * frame_words for frame, _, _ in positions[1:]]
    checks.expect("tracker release", releases == expected, f"seeds at {releases}, expected {expected}")
    for (m0, seed, frame, measurement), (_, word, sample) in zip(result.seeds, positions[1:]):
        error = cyclic(measurement.t256 - 256 * (64 * word + sample), 256 * 64 * frame_words)
        checks.expect("tracker position", abs(error) <= 64,
                      f"frame {frame} pilot at {64 * word + sample} measured at "
                      f"{measurement.t256 / 256:.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shift", type=int, default=0,
                        help="place every pilot this many samples away from where it is expected")
    parser.add_argument("--seed", type=int, default=5)
    options = parser.parse_args()
    rng = random.Random(options.seed)
    checks = Checks()
    check_positions(checks, rng, options.shift)
    check_fractions(checks, rng, options.shift)
    check_skews(checks, rng, options.shift)
    check_frequencies(checks, rng, options.shift)
    check_rotation(checks, rng, options.shift)
    check_cordic(checks, rng)
    check_parabola(checks)
    check_windows(checks)
    check_tracker(checks, rng, options.shift)
    for line in checks.failed:
        print(f"FAIL {line}")
    print(f"{checks.count - len(checks.failed)} of {checks.count} checks passed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
