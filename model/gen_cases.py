#!/usr/bin/env python3
import cmath
import math
import random
import sys
from dataclasses import dataclass
from pathlib import Path

import fsc_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
TAPS = model.read_taps()
# The largest noise metric grows with N and the metric of a pilot one sample
# off the nearest lag with N squared, so THRESHOLD follows N to the power 1.5.
THRESHOLD = 4 * round(512 * (TAPS / 24) ** 1.5 / 4)
CHIP = 4
SIZE_LIMIT = 60000

# ENGINE TIMING
# Without random gaps the engine's cycles are counted as words, which a
# stopped stream can only make earlier. A measured window keeps the engine for
# ENGINE_BASE + blocks + alignment cycles and a withheld one for
# WITHHELD_CYCLES (found in simulation). With random gaps a measurement is
# taken to keep it for at most BUSY_WORDS words.
ENGINE_BASE = 59
WITHHELD_CYCLES = 2
BUSY_WORDS = 100
EVENT_MARGIN = 24
# Words that a held seed keeps clear of a ring reset or protected write
# event, whose STATUS read runs beside the stream.
STATUS_MARGIN = 600


# PILOT SYNTHESIS
@dataclass
class Pilot:
    sample: int                # global sample of the first X tap
    amplitude: float = 16.0
    delay: float = 0.0         # fractional delay, samples
    rotation: float = 0.0      # polarization rotation, degrees
    freq: float = 0.0          # frequency offset, cycles per sample
    phase: float = 0.0         # carrier phase, degrees
    skew: int = 0              # Y pilot delay, samples
    sent: str = "XY"           # transmitted pilots
    flips: int = 0             # taps sent with inverted sign
    changes: tuple = ()        # (pilot, tap, part): part "I", "Q" or "IQ" inverted, "C" the other pilot's
    expect: str = "seed"       # seed, weak, held, none, skip, measured or None (any)
    frame: tuple = None        # (segment, frame) that measures it, if not its own
    metric: int = None         # exact sign metric of its candidate, if required
    guard: tuple = ()          # (X, Y) symbols sent just before the first and after the last tap


def template_symbols(i_bits, q_bits):
    return [complex(-1 if (i_bits >> t) & 1 else 1, -1 if (q_bits >> t) & 1 else 1)
            for t in range(TAPS)]


def symbols(pilot, name, templates):
    """Symbols of pilot X or Y with its inverted taps, and with "C" taps taken from the other pilot."""
    first = 0 if name == "X" else 2
    values = template_symbols(templates[first], templates[first + 1])
    other = template_symbols(templates[2 - first], templates[3 - first])
    for k in range(pilot.flips):
        t = (k * TAPS) // pilot.flips
        values[t] = -values[t]
    for changed, t, part in pilot.changes:
        if changed != name:
            continue
        if part == "C":
            values[t] = other[t]
        else:
            real = -values[t].real if "I" in part else values[t].real
            imag = -values[t].imag if "Q" in part else values[t].imag
            values[t] = complex(real, imag)
    return values


def pilot_field(pilot, templates):
    """Complex received X and Y contributions of one pilot, by global sample."""
    sent = {}
    for name, skew in (("X", 0), ("Y", pilot.skew)):
        if name not in pilot.sent:
            continue
        chips = symbols(pilot, name, templates)
        if pilot.guard:
            index = 0 if name == "X" else 1
            chips = [pilot.guard[0][index]] + chips + [pilot.guard[1][index]]
            start = pilot.sample - 1
        else:
            start = pilot.sample
        for i in range(len(chips) + 1):
            value = 0j
            if i < len(chips):
                value += (1 - pilot.delay) * chips[i]
            if i > 0:
                value += pilot.delay * chips[i - 1]
            if value == 0:
                continue
            g = start + skew + i
            turn = pilot.freq * (g - pilot.sample) + pilot.phase / 360
            value *= pilot.amplitude * cmath.exp(2j * math.pi * turn)
            pair = sent.setdefault(g, [0j, 0j])
            pair[0 if name == "X" else 1] += value
    cos = math.cos(math.radians(pilot.rotation))
    sin = math.sin(math.radians(pilot.rotation))
    return {g: (cos * x - sin * y, sin * x + cos * y) for g, (x, y) in sent.items()}


def rounded(value):
    return math.floor(value + 0.5)


def apply_pilots(stream, pilots, templates):
    total = {}
    for pilot in pilots:
        for g, (x, y) in pilot_field(pilot, templates).items():
            pair = total.setdefault(g, [0j, 0j])
            pair[0] += x
            pair[1] += y
    overrides = []
    for g in sorted(total):
        x, y = total[g]
        noise = stream.noise(g)
        values = tuple(model.saturate(n + rounded(v))
                       for n, v in zip(noise, (x.real, x.imag, y.real, y.imag)))
        if values != noise:
            overrides.append((g, values))
    for g, values in overrides:
        stream.override(g, values)
    return overrides


# EXACT SIGN METRICS
def sign_bits(values):
    i_bits = sum(1 << t for t, v in enumerate(values) if v.real < 0)
    q_bits = sum(1 << t for t, v in enumerate(values) if v.imag < 0)
    return i_bits, q_bits


def pilot_metric(templates, pilot):
    """Sign metric at the lag of a strong, unskewed pilot on whole samples."""
    received = (sign_bits(symbols(pilot, "X", templates)), sign_bits(symbols(pilot, "Y", templates)))
    pilots = ((templates[0], templates[1]), (templates[2], templates[3]))
    metric = 0
    for r_i, r_q in received:
        for t_i, t_q in pilots:
            cr = TAPS - (r_i ^ t_i).bit_count() - (r_q ^ t_q).bit_count()
            ci = (r_i ^ t_q).bit_count() - (r_q ^ t_i).bit_count()
            metric += cr * cr + ci * ci
    return metric


def lag_metric(templates, pilot, offset):
    """Sign metric of the lag that reads a strong pilot from tap offset on (guard taps included)."""
    sent = []
    for name in "XY":
        chips = symbols(pilot, name, templates)
        if pilot.guard:
            index = 0 if name == "X" else 1
            chips = [pilot.guard[0][index]] + chips + [pilot.guard[1][index]]
            offset_here = offset + 1
        else:
            offset_here = offset
        sent.append(sign_bits(chips[offset_here:offset_here + TAPS]))
    pilots = ((templates[0], templates[1]), (templates[2], templates[3]))
    metric = 0
    for r_i, r_q in sent:
        for t_i, t_q in pilots:
            cr = TAPS - (r_i ^ t_i).bit_count() - (r_q ^ t_q).bit_count()
            ci = (r_i ^ t_q).bit_count() - (r_q ^ t_i).bit_count()
            metric += cr * cr + ci * ci
    return metric


def find_changes(case, target, tries=4000):
    """Tap inversions that give a strong pilot exactly the sign metric target."""
    templates = case.config.templates
    rng = case.rng
    changes = []
    error = abs(pilot_metric(templates, Pilot(0)) - target)
    for _ in range(tries):
        if error == 0:
            return tuple(changes)
        trial = list(changes)
        if trial and rng.random() < 0.3:
            trial.pop(rng.randrange(len(trial)))
        else:
            trial.append((rng.choice("XY"), rng.randrange(TAPS), rng.choice(("I", "Q", "IQ"))))
        trial_error = abs(pilot_metric(templates, Pilot(0, changes=tuple(trial))) - target)
        if trial_error <= error:
            changes, error = trial, trial_error
    return None


# CASE CONSTRUCTION
def complex_chips(i_bits, q_bits):
    return [complex(i, q) for i, q in zip(model.template_signs(i_bits, TAPS),
                                          model.template_signs(q_bits, TAPS))]


def correlation(first, second, shift, taps=None):
    taps = range(len(first)) if taps is None else taps
    total = sum(first[t] * second[t + shift].conjugate()
                for t in taps if 0 <= t + shift < len(second))
    return abs(total) / (2 * len(taps))


def pick_templates(rng):
    """Templates whose X and Y pilots and own side lobes stay apart.

    X and Y templates that share chips add their noise powers coherently, which
    raised the largest noise metric from about 440 to over 600 in trials. The
    cross-talk between the pilots within each half sets the error of the
    frequency estimate, and with three chips a half it cannot go below 1/3.
    """
    half = TAPS // 2
    while True:
        templates = tuple(chip_template(rng) for _ in range(4))
        pilot_x = complex_chips(*templates[:2])
        pilot_y = complex_chips(*templates[2:])
        cross = max(correlation(pilot_x, pilot_y, shift) for shift in range(-4, 5))
        halves = max(correlation(pilot_x, pilot_y, 0, taps)
                     for taps in (range(half), range(half, TAPS)))
        side = max(correlation(chips, chips, shift) for chips in (pilot_x, pilot_y)
                   for shift in range(CHIP, half + 1))
        if cross <= 0.4 and halves <= 0.34 and side <= 0.5:
            return templates


def chip_template(rng):
    """Random chips, each held for CHIP samples."""
    bits = 0
    for t in range(TAPS):
        if t % CHIP == 0:
            chip = rng.getrandbits(1)
        bits |= chip << t
    return bits


class Case:
    def __init__(self, name, seed, frame_words=256, holdoff=32, noise_bits=4, gap_seed=0,
                 gap_mask=0, flags=0):
        self.name = name
        self.rng = random.Random(seed)
        templates = pick_templates(self.rng)
        self.config = model.Config(TAPS, frame_words, holdoff, THRESHOLD, templates)
        self.noise_seed = self.rng.getrandbits(32) | 1
        self.noise_bits = noise_bits
        self.gap_seed = gap_seed
        self.gap_mask = gap_mask
        self.flags = flags
        self.starts = [0]
        self.events = []
        self.pilots = []
        self.ties = []

    def event(self, m, code):
        self.events.append((m, code))
        if code in (model.EVENT_DISABLE, model.EVENT_CORE_RESET):
            self.starts.append(m)

    def sample(self, frame, word, sample, segment=-1):
        start = self.starts[segment]
        return model.SAMPLES * (start + frame * self.config.frame_words + word) + sample

    def add(self, pilot):
        self.pilots.append(pilot)
        return pilot

    def normal(self, g, **values):
        """A pilot with random, moderate impairments."""
        rng = self.rng
        # Keep the carrier phase within 15 degrees of an axis, because the sign
        # metric of a pilot near 45 degrees falls to about half.
        settings = dict(amplitude=rng.uniform(14, 20), delay=rng.random(),
                        rotation=rng.uniform(0, 15), freq=rng.uniform(-0.002, 0.002),
                        phase=90 * rng.randrange(4) + rng.uniform(-15, 15))
        settings.update(values)
        return self.add(Pilot(g, **settings))

    def gap_before(self, m):
        """Idle cycles between stream word m - 1 and word m."""
        state = self.gap_seed
        for _ in range(m):
            state ^= (state << 13) & 0xFFFFFFFF
            state ^= state >> 17
            state ^= (state << 5) & 0xFFFFFFFF
        return (state >> 8) & self.gap_mask

    def build(self, words):
        stream = model.Stream(words, self.noise_seed, self.noise_bits)
        overrides = apply_pilots(stream, self.pilots, self.config.templates)
        events = sorted(self.events, key=lambda event: event[0])
        result = model.run(stream, self.config, words, events)
        problems = check_pilots(self, result) + check_engine(self, result)
        problems += check_events(self, result) + check_status(result) + check_ties(self, stream)
        problems += check_gaps(self, stream, words, events, result)
        case = model.CaseFile(self.config, self.noise_seed, self.noise_bits, self.gap_seed,
                              self.gap_mask, words, overrides,
                              [(m0, seed) for m0, seed, _, _ in result.seeds],
                              result.events, result.skipped, result.seed_count,
                              self.flags, result.weak_held)
        text = model.encode_case(case)
        if len(text) > SIZE_LIMIT:
            problems.append(f"file is {len(text)} bytes")
        return text, result, problems


# CASE CHECKS
def frame_of(case, g):
    """(segment, frame, frame-relative sample) of global sample g."""
    m = g // model.SAMPLES
    segment = max(i for i, start in enumerate(case.starts) if start <= m)
    offset = g - model.SAMPLES * case.starts[segment]
    period = model.SAMPLES * case.config.frame_words
    return segment, offset // period, offset % period


def check_pilots(case, result):
    """Every pilot gives the outcome it was placed for, and noise gives no seed."""
    problems = []
    seeds = {}
    for m0, seed, frame, _ in result.seeds:
        segment = max(i for i, start in enumerate(case.starts) if start <= m0)
        seeds[segment, frame] = seed
    held = {}
    for m0, seed, frame, _ in result.held:
        segment = max(i for i, start in enumerate(case.starts) if start <= m0)
        held[segment, frame] = seed
    withheld = {(r.segment, r.candidate.frame) for r in result.requests if not r.valid}
    measured = {}
    metrics = {}
    for request in result.requests:
        if request.valid:
            key = (request.segment, request.candidate.frame)
            measured.setdefault(key, []).append(request.measurement.frame_pos)
            metrics.setdefault(key, []).append(request.candidate.metric)
    period = model.SAMPLES * case.config.frame_words

    def near(found, offset):
        return abs((found - offset + period // 2) % period - period // 2) <= 2

    wanted = set()
    for pilot in case.pilots:
        segment, frame, offset = frame_of(case, pilot.sample + round(pilot.delay))
        if pilot.frame is not None:
            segment, frame = pilot.frame
        key = (segment, frame)
        label = f"pilot at {pilot.sample} (segment {segment}, frame {frame})"
        if pilot.expect not in ("none", "skip"):
            wanted.add(key)
        if pilot.expect in ("seed", "weak"):
            if key not in seeds:
                problems.append(f"{label}: no seed")
                continue
            fields = model.seed_fields(seeds[key])
            if not near(fields["frame_pos"], offset):
                problems.append(f"{label}: frame_pos {fields['frame_pos']}, placed at {offset}")
            if pilot.expect == "weak" and not fields["flags"] & 8:
                problems.append(f"{label}: weak flag {fields['flags'] >> 3 & 1}")
        elif pilot.expect == "held":
            if key in seeds or key not in held:
                problems.append(f"{label}: not held")
        elif pilot.expect == "none" and (key in seeds or key in held):
            problems.append(f"{label}: unexpected seed")
        elif pilot.expect == "skip" and key not in withheld:
            problems.append(f"{label}: not withheld")
        elif pilot.expect == "measured":
            if not any(near(found, offset) for found in measured.get(key, [])):
                problems.append(f"{label}: not measured")
        if pilot.metric is not None and pilot.metric not in metrics.get(key, []):
            problems.append(f"{label}: metric {metrics.get(key)}, placed for {pilot.metric}")
    for key in list(seeds) + list(held):
        if key not in wanted:
            problems.append(f"seed of segment {key[0]}, frame {key[1]} from no pilot")
    return problems


def engine_cycles(position):
    shift = (position % 16 + TAPS + 2) % 16
    return ENGINE_BASE + len(model.window_blocks(position, TAPS)) + shift // 4 + shift % 4


def check_engine(case, result):
    """Reject cases whose outcome could depend on cycle timing the model does not follow.

    The model measures a request in the word where it settles. The design
    makes it wait while the engine is busy, and cancels a waiting TRK request
    whose candidate is replaced. That is harmless only when a later request
    of the same frame is measured and cannot be cancelled itself, because its
    result takes the slot either way.
    """
    problems = []
    steady = case.gap_seed == 0
    free = {}
    waiting = []
    ends = case.starts[1:] + [None]
    for request in result.requests:
        segment = request.segment
        begin = max(request.word, free.get(segment, 0))
        if steady:
            busy = engine_cycles(request.candidate.position) if request.valid else WITHHELD_CYCLES
            free[segment] = begin + busy
        elif request.valid:
            free[segment] = begin + BUSY_WORDS
        end = None if ends[segment] is None else ends[segment] - case.starts[segment]
        label = f"{request.register} request at word {request.start + request.word}"
        if begin > request.word and request.register == "TRK" and request.replaced is not None:
            waiting.append((request, label))
        if not request.valid and end is not None and begin + 3 >= end:
            problems.append(f"{label}: withheld too close to the end of its segment")

    cancellable = {id(request) for request, _ in waiting}
    for request, label in waiting:
        later = [other for other in result.requests
                 if other.segment == request.segment and other.candidate.frame == request.candidate.frame
                 and other.word > request.word and other.valid and id(other) not in cancellable]
        if not request.valid or not later:
            problems.append(f"{label}: waits for the engine and may be cancelled")
    return problems


def check_gaps(case, stream, words, events, result):
    """An exact stream gap must leave the seeds and counters as they are without it."""
    if not any(model.event_code(code) == model.EVENT_STREAM_GAP for _, code in events):
        return []
    gapless = [(m, code) for m, code in events if model.event_code(code) != model.EVENT_STREAM_GAP]
    twin = model.run(stream, case.config, words, gapless)
    found = ([(m0, seed) for m0, seed, _, _ in result.seeds], result.skipped, result.seed_count)
    expected = ([(m0, seed) for m0, seed, _, _ in twin.seeds], twin.skipped, twin.seed_count)
    if found != expected:
        return [f"seeds or counters differ from the gapless twin: {found} against {expected}"]
    return []


def check_ties(case, stream):
    """The two pilots of a tie pair reach the same sign metric in the stream as sent."""
    problems = []

    def metric_near(pilot):
        """Largest metric of the lags that start within one sample of the pilot."""
        best = 0
        for g in range(pilot.sample - 1, pilot.sample + 2):
            if g % 2 == 0:
                metrics = model.lag_metrics(stream, case.config, g // model.SAMPLES)
                best = max(best, metrics[(g % model.SAMPLES) // 2])
        return best

    for earlier, later in case.ties:
        found = metric_near(earlier), metric_near(later)
        if found[0] != found[1] or found[0] != earlier.metric:
            problems.append(f"tie pair at {earlier.sample} and {later.sample}: metrics {found}, "
                            f"placed for {earlier.metric}")
    return problems


def check_events(case, result):
    """A disable or core reset must not cut off a seed that is still on its way out.

    A timed CTRL write or WEAK_HELD clear must meet the release of a weak
    seed, or it tests nothing.
    """
    problems = []
    weak = {m0 for m0, seed, _, _ in result.seeds + result.held if seed & model.WEAK_FLAG}
    held = {m0 for m0, _, _, _ in result.held}
    for m, code in case.events:
        if model.event_code(code) == model.EVENT_TIMED_CTRL and m not in weak:
            problems.append(f"timed event {code:#x} at word {m} meets no weak seed")
        if model.event_code(code) == model.EVENT_TIMED_CLEAR and m not in held:
            problems.append(f"timed event {code:#x} at word {m} meets no held seed")
    for m, code in case.events:
        if code not in (model.EVENT_DISABLE, model.EVENT_CORE_RESET):
            continue
        for m0, _, _, _ in result.seeds + result.held:
            if m - EVENT_MARGIN < m0 < m:
                problems.append(f"event {code} at word {m} follows the seed of word {m0}")
    return problems


def check_status(result):
    """The testbench must know STATUS[2] at every STATUS read that no code 9 or 11 sets.

    It takes STATUS[2] from codes 9 and 11, from a timed clear of it and from
    a core reset, and a held seed can only set it, so a held seed while its
    copy is 0 leaves the copy unknown until the next of those.
    """
    problems = []
    held = sorted(m0 for m0, _, _, _ in result.held)
    at_word = {}
    for m, code in result.events:
        at_word.setdefault(m, []).append(code)
    copy = 0
    known = True
    for m in sorted(set(at_word) | set(held)):
        timed = None
        for code in at_word.get(m, []):
            kind = model.event_code(code)
            if code in (model.EVENT_DISABLE, model.EVENT_RING_RESET, model.EVENT_PROTECTED_WRITE):
                late = code != model.EVENT_DISABLE and any(m <= h < m + STATUS_MARGIN for h in held)
                if not known or (late and not copy):
                    problems.append(f"event {code} at word {m} reads STATUS[2] that the testbench cannot know")
            elif code == model.EVENT_CORE_RESET:
                copy, known = 0, True
            elif kind in (model.EVENT_CHECK, model.EVENT_STATUS_WRITE):
                copy, known = model.event_value(code), True
                if kind == model.EVENT_STATUS_WRITE and code >> 18 & 1:
                    copy = 0
            elif kind == model.EVENT_TIMED_CLEAR and model.event_value(code):
                timed = int(model.event_offset(code) <= model.CLEAR_LAST_OFFSET)
        if m in held and not copy and timed is None:
            known = False
        if timed is not None:
            copy, known = timed, True
    if not known:
        problems.append("STATUS[2] at the end is unknown to the testbench")
    return problems


# CASES
def workload():
    case = Case("workload", 101, flags=1)
    for frame in range(14):
        case.normal(case.sample(frame, 100, 20))
    return case, 15 * 256 + 16


def tie_pairs(case, first_frame, changes, step, shift):
    """Two identical strong pilots a frame, so the earlier one must win.

    The earlier pilot of frame first_frame + i sits at lag position 2i and the
    later one at 2((step * i + shift) mod 32), so each visits every lag of
    every slice once. Their words move from frame to frame to spread the
    history addresses. Each pilot is turned by 90 degrees times its slice
    (the later one by one step more), which keeps the metric but gives every
    lag all four sign patterns of the template.
    """
    metric = pilot_metric(case.config.templates, Pilot(0, changes=changes))
    lags = model.SAMPLES // 2
    spread = case.config.frame_words - 12
    for index in range(lags):
        frame = first_frame + index
        word = 2 + (spread * index) // lags + (step * index) % 7
        later = 2 * ((step * index + shift) % lags)
        pair = (Pilot(case.sample(frame, word, 2 * index), changes=changes, metric=metric),
                Pilot(case.sample(frame, word + 6, later), changes=changes, expect=None))
        for pilot in pair:
            case.add(pilot)
        case.ties.append(pair)
    return first_frame + lags


def varied_pairs(case, first_frame, odd):
    """Tie pairs of strong pilots with random tap changes, phases and rotations.

    Clean pilots give mostly powers of two in the popcounts, squares and sums
    of the metric, and cross terms near zero. Inverted taps, taps taken from
    the other pilot, and carrier phases and polarization rotations by
    multiples of 90 degrees spread them over many values and keep every sign
    exact. A phase or rotation leaves the metric as it is. The earlier pilot
    of frame first_frame + i sits at position 2i and the later one at
    2((5i + 3) mod 32), one sample later when odd, so both visit every lag of
    every slice. At lag j of slice k the earlier pilot is turned by 90k
    degrees in phase and 90(k + j) in rotation, and the later one by a step
    more in each, so every lag sees all four of each.

    On an odd position a pilot lies between two lags, and a guard symbol on
    each side of it keeps both of their metrics exact. Its changes are drawn
    until the two metrics differ by less than 2^b, the larger one has bit b
    set and the smaller one has it clear, with b = 5 + k in slice k. The
    larger metric is on the first lag in slices 1 and 3 and on the second in
    slices 0 and 2. A comparison in the lag maximum that misreads bit b of
    either metric then takes the smaller one.
    """
    rng = case.rng
    lags = model.SAMPLES // 2
    spread = case.config.frame_words - 12
    templates = case.config.templates
    for index in range(lags):
        slice_index, lag = divmod(index, 8)
        later = (5 * index + 3) % lags
        later_slice, later_lag = divmod(later, 8)
        bit = 5 + slice_index
        for _ in range(20000):
            changes = tuple((rng.choice("XY"), rng.randrange(TAPS), rng.choice(("I", "Q", "IQ", "C")))
                            for _ in range(rng.randrange(7 if odd else 13)))
            guard = ()
            if odd:
                guard = tuple(tuple(complex(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in "XY")
                              for _ in "AB")
                pilot = Pilot(0, changes=changes, guard=guard)
                first, second = (lag_metric(templates, pilot, offset) for offset in (-1, 1))
                larger, smaller = (first, second) if slice_index % 2 else (second, first)
                if not (larger >> bit) & 1 or (smaller >> bit) & 1 or not 0 < larger - smaller < 1 << bit:
                    continue
                metric = larger
            else:
                metric = lag_metric(templates, Pilot(0, changes=changes), 0)
            if metric >= case.config.threshold + 100:
                break
        else:
            raise ValueError(f"no varied pair found for position {2 * index + odd}")
        frame = first_frame + index
        word = 2 + (spread * index) // lags + index % 5
        pair = (Pilot(case.sample(frame, word, 2 * index + odd), changes=changes, guard=guard,
                      metric=metric, phase=90 * slice_index, rotation=90 * ((slice_index + lag) % 4)),
                Pilot(case.sample(frame, word + 6, 2 * later + odd), changes=changes, guard=guard,
                      expect=None, phase=90 * ((later_slice + 1) % 4),
                      rotation=90 * ((later_slice + later_lag + 1) % 4)))
        for pilot in pair:
            case.add(pilot)
        case.ties.append(pair)
    return first_frame + lags


def complement_changes(case):
    """Tap inversions whose metric has bits 2 to 11 of the clean metric inverted, or most of them."""
    clean = pilot_metric(case.config.templates, Pilot(0))
    targets = sorted(range(case.config.threshold + 200, 4 * TAPS * TAPS, 4),
                     key=lambda value: -((value ^ clean) & 0xFFC).bit_count())
    for target in targets[:40]:
        changes = find_changes(case, target)
        if changes is not None:
            return changes
    raise ValueError("no complementary metric found")


def boundaries():
    case = Case("boundaries", 202)
    frame = tie_pairs(case, 0, (), 5, 1)
    for sample in (1, 3, 15, 17, 29, 31, 33, 35, 47, 49, 61, 63):
        case.normal(case.sample(frame, 128, sample), delay=0.0, rotation=0)
        frame += 1
    return case, (frame + 2) * 256 + 16


def gaps():
    case = Case("gaps", 303, gap_seed=0x2545F491, gap_mask=3)
    frame = 0
    for sample in (52, 56, 60, 62, 63, 44, 48):
        word = 90
        while case.gap_before(case.sample(frame, word + 1, 0) // model.SAMPLES) == 0:
            word += 1
        case.normal(case.sample(frame, word, sample))
        frame += 1

    # Tie pairs whose real parts of XX and YY are one or two below N
    changes = (("X", TAPS // 4, "I"), ("X", 3 * TAPS // 4, "I"), ("Y", TAPS // 2, "Q"))
    frame = tie_pairs(case, frame, changes, 9, 5)
    return case, (frame + 2) * 256 + 16


def frame_edge():
    case = Case("frame_edge", 404)
    frame_words = case.config.frame_words
    for frame in range(4):
        case.normal(case.sample(frame, frame_words - 5, 30))
    for frame in range(4, 8):
        case.normal(case.sample(frame, 0, -1), delay=0.7, frame=(0, frame))
    frame = varied_pairs(case, 10, odd=False)
    return case, (frame + 2) * 256 + 16


def disable():
    case = Case("disable", 505)
    for frame in range(4):
        case.add(Pilot(case.sample(frame, 100, 20), amplitude=20,
                       expect="seed" if frame < 2 else "none"))
    start = case.sample(3, 110, 0) // model.SAMPLES
    case.event(start, model.EVENT_DISABLE)
    for frame in range(4):
        case.normal(case.sample(frame, 0, 0), delay=0.0, phase=25, rotation=10,
                    expect="skip" if frame == 0 else "seed")
    return case, start + 5 * 256 + 16


def resets():
    case = Case("resets", 606)
    for frame in range(6):
        case.normal(case.sample(frame, 60, 24), expect="seed" if frame < 4 else "none")
    case.event(4 * 256 - 4, model.EVENT_RING_RESET)
    start = 5 * 256 + 60 + 32 + 8
    case.event(start, model.EVENT_CORE_RESET)
    for frame in range(4):
        case.normal(case.sample(frame, 60, 24))
    case.event(start + 2 * 256 + 60 + 32 + 3, model.EVENT_RING_RESET)
    return case, start + 5 * 256 + 16


def frame300():
    case = Case("frame300", 707, frame_words=300)
    for frame in range(10):
        # Every third pilot sits in the closing words of its frame. The others
        # sit on a history address wrap, so their windows span addresses 255 and 0.
        if frame % 3 == 2:
            word = 296
        else:
            word = (255 - 300 * frame) % 256
        case.normal(case.sample(frame, word, 50))
    frame = tie_pairs(case, 10, complement_changes(case), 13, 3)
    return case, (frame + 2) * 300 + 16


def after_reset():
    case = Case("after_reset", 808)
    length = 3 * 256 + 32
    plan = [(0, None, "skip"), (8, model.EVENT_CORE_RESET, "seed"),
            (2, model.EVENT_DISABLE, "skip"), (1, model.EVENT_DISABLE, "skip"),
            (3, model.EVENT_DISABLE, None)]
    for index, (sample, code, expect) in enumerate(plan):
        if code is not None:
            case.event(index * length, code)
        for frame in range(2):
            case.normal(case.sample(frame, 0, sample), delay=0.0,
                        expect=expect if frame == 0 else "seed")
    return case, len(plan) * length


def skew():
    case = Case("skew", 909, noise_bits=1)
    plan = [(0, 0.0), (2, 0.0), (4, 0.0), (-2, 0.0), (0, 0.003),
            (0, -0.003), (2, 0.001), (4, 0.0), (0, 0.006), (-4, 0.0)]
    for frame, (samples, freq) in enumerate(plan):
        # A skew of four samples leaves only one pilot at the sign peak, so
        # keep that pilot clean to stay above THRESHOLD.
        clean = dict(rotation=0, phase=0, amplitude=18, delay=0.0) if abs(samples) == 4 else {}
        case.normal(case.sample(frame, 120, 24), skew=samples, freq=freq, **clean)
    frame = len(plan)

    # Y four samples after X at lag 0 and before X at lag 7 of every slice. A
    # candidate lag one step off moves one pilot onto the window edge.
    for first in range(0, model.SAMPLES, 16):
        for sample, samples in ((first, 4), (first + 14, -4)):
            case.add(Pilot(case.sample(frame, 60 + first, sample), amplitude=18, skew=samples))
            frame += 1

    # Weak and strong pilots at fractional delays, for the range of the divider
    for amplitude in (2, 2.5, 3, 4, 6, 9, 13, 20, 26, 30):
        delay = case.rng.random()
        sample = 6 * (frame % 10) + 2 - round(delay)
        case.normal(case.sample(frame, 40 + 9 * (frame % 16), sample), amplitude=amplitude, delay=delay,
                    freq=case.rng.uniform(-0.006, 0.006))
        frame += 1

    # Pilots of amplitude 1 keep their signs over noise of one bit and give
    # the smallest divisors. Every second one is sent on X alone.
    for index in range(12):
        case.add(Pilot(case.sample(frame, 30 + 17 * index, 4 + 6 * (index % 10)), amplitude=1,
                       sent="XY" if index % 2 else "X"))
        frame += 1
    return case, (frame + 2) * 256 + 16


# Offsets of the timed writes from the edge that loads the seed output register
CTRL_OFFSETS = range(-4, 4)
CLEAR_OFFSETS = range(-1, 4)


def ring():
    """One pilot and a protected write, then CTRL.hold_weak and WEAK_HELD (Release 1.4) and STATUS[2] (Release 1.6).

    Weak pilots of an exact metric between THRESHOLD and twice it. The frame
    of pilot f releases its seed at word 256 (f + 2) of its segment, and the
    timed events sit on those words.
    """
    case = Case("ring", 1010)
    case.normal(case.sample(0, 40, 12))
    case.event(200, model.EVENT_PROTECTED_WRITE)
    threshold = case.config.threshold
    for target in range(threshold * 3 // 2 // 4 * 4, 2 * threshold, 4):
        weak = find_changes(case, target)
        if weak is not None:
            break
    else:
        raise ValueError("no tap inversions give a weak metric")

    def add(frame, expect, strong=False, segment=-1):
        sample = 4 + 2 * (frame % 24)
        if strong:
            case.add(Pilot(case.sample(frame, 60, sample, segment), expect=expect))
        else:
            case.add(Pilot(case.sample(frame, 60, sample, segment), changes=weak, metric=target,
                           expect=expect))

    def release(frame):
        return case.starts[-1] + (frame + 2) * case.config.frame_words

    # Weak seed sent while hold_weak is 0, then held, a strong one sent between
    add(1, "weak")
    case.event(release(1) + 16, model.EVENT_CHECK)
    case.event(release(1) + 32, model.EVENT_HOLD_WEAK)
    add(2, "held")
    add(3, "seed", strong=True)
    add(4, "held")

    # STATUS[1] and STATUS[2] cleared each on its own, then both
    case.event(release(2) + 16, model.status_write(0x2))
    case.event(release(3) + 16, model.status_write(0x4))
    case.event(release(4) + 16, model.status_write(0x6))

    # CTRL writes performed at every offset from the edge that loads the seed,
    # first to 0 while it is 1, then back to 1
    frame = 5
    for offset in CTRL_OFFSETS:
        for value in (0, 1):
            applies = offset <= model.CTRL_LAST_OFFSET
            add(frame, "held" if (value if applies else 1 - value) else "weak")
            case.event(release(frame), model.timed_event(model.EVENT_TIMED_CTRL, value, offset))
            frame += 1
    case.event(release(frame - 1) + 16, model.EVENT_CHECK)
    case.event(release(frame - 1) + 32, model.EVENT_CLEAR_COUNTS)
    case.event(release(frame - 1) + 48, model.EVENT_CHECK)

    # WEAK_HELD clears performed at every offset around a held seed's count
    for offset in CLEAR_OFFSETS:
        add(frame, "held")
        case.event(release(frame), model.timed_event(model.EVENT_TIMED_CLEAR, 0, offset))
        case.event(release(frame) + 16, model.EVENT_CHECK)
        frame += 1

    # STATUS[2] clears performed at the same offsets
    for offset in CLEAR_OFFSETS:
        add(frame, "held")
        case.event(release(frame), model.timed_event(model.EVENT_TIMED_CLEAR, 1, offset))
        case.event(release(frame) + 16, model.EVENT_CHECK)
        frame += 1

    # Two more held seeds, counted from the last clear
    for _ in range(2):
        add(frame, "held")
        frame += 1
    case.event(release(frame - 1) + 16, model.EVENT_CHECK)
    case.event(release(frame - 1) + 24, model.status_write(0x2))

    # A disable keeps hold_weak, the count and STATUS[2]
    start = release(frame - 1) + 40
    case.event(start, model.EVENT_DISABLE)
    add(0, "held")
    add(1, "seed", strong=True)
    add(2, "held")
    case.event(release(0) + 16, model.EVENT_CHECK)
    case.event(release(1) + 16, model.status_write(0x6))
    case.event(release(2) + 16, model.EVENT_CHECK)

    # A core reset clears all three
    start = release(2) + 40
    case.event(start, model.EVENT_CORE_RESET)
    case.event(start + 16, model.EVENT_CHECK)
    add(0, "weak")
    case.event(release(0) + 32, model.EVENT_HOLD_WEAK)
    add(1, "held")
    case.event(release(1) + 16, model.EVENT_CHECK)
    return case, release(1) + 32


def repeated_drops(case, first_frame):
    """Windows that read a word from a bypass entry after another drop in the same slice.

    Pilot A settles at word 241 of a frame, and its third read drops word 257
    into a bypass entry of slice s. Pilot B replaces A, settles from CLS and
    reads slice s again, which drops a second word there. Pilot C sits at
    word 257 of slice s and settles while B is measured, so its window reads
    word 257 from the entry after both drops.
    """
    frame = first_frame
    for drop_slice in range(4):
        first = (drop_slice - 2) % 4
        case.add(Pilot(case.sample(frame, 180, 16 * first + 12), sent="X", expect="measured"))
        case.normal(case.sample(frame, 245, 16 * drop_slice + 2 * (2 + drop_slice)), delay=0.0, rotation=0,
                    phase=0, amplitude=18)
        case.normal(case.sample(frame + 1, 1, 16 * drop_slice + 4), delay=0.0, rotation=0, phase=0,
                    amplitude=18)
        frame += 2
    return frame


def false_peak():
    # The header settles HOLDOFF words after it arrives, and its history read
    # drops the words written about 14 words later into the bypass entries.
    # The pilot sits at the same sample, so its window uses the same slices,
    # and its word distance from the header grows by one a frame. At sample
    # 30 the distances 75 to 77 make the pilot's window read slices 1, 2, then
    # 3 and 0 from a bypass entry, and at sample 2 the distances 76 to 78
    # make it read slices 3 and 0, 1, then 2.
    case = Case("false_peak", 1111, holdoff=61)
    for frame in range(12):
        sample, distance = (30, 73 + frame) if frame < 6 else (2, 68 + frame)
        case.add(Pilot(case.sample(frame, 20, sample), amplitude=16, sent="X",
                       expect="measured"))
        case.normal(case.sample(frame, 20 + distance, sample), delay=0.0, rotation=0, phase=0)
    frame = repeated_drops(case, 12)
    return case, (frame + 2) * 256 + 16


def balanced_templates(rng):
    """Templates with as many ones as zeros in each lane, X and Y orthogonal in each half.

    A lag that sees only zero samples then has a sign metric of 0, and an X
    pilot alone has N squared.
    """
    half = TAPS // 2
    while True:
        templates = tuple(chip_template(rng) for _ in range(4))
        if any(bits.bit_count() != half for bits in templates):
            continue
        pilot_x = complex_chips(*templates[:2])
        pilot_y = complex_chips(*templates[2:])
        side = max(correlation(chips, chips, shift) for chips in (pilot_x, pilot_y)
                   for shift in range(CHIP, half + 1))
        if side <= 0.5 and all(correlation(pilot_x, pilot_y, 0, taps) == 0
                               for taps in (range(half), range(half, TAPS))):
            return templates


def quiet_case(name, seed):
    """No noise, HOLDOFF 2 and THRESHOLD 256, so only the pilots placed give candidates."""
    case = Case(name, seed, holdoff=2, noise_bits=0)
    case.config.templates = balanced_templates(case.rng)
    case.config.threshold = 256
    return case


def history_steady():
    # C1 settles at word 249 and its reads of slice 3 and of slices 0 and 1
    # drop words 263 to 265 into their bypass entries. C2 settles from CLS
    # and its reads drop words 329 to 331 into the same slices. C3 needs word
    # 263 of slice 3 and word 264 of slice 0 from the entries.
    # Frames 2 and 3 repeat it one slice lower, with C1 at address 252, so
    # that slice 2's valid bit of address 252 is needed.
    case = quiet_case("history_steady", 1313)
    case.add(Pilot(case.sample(0, 247, 56), amplitude=14, sent="X", expect="measured"))
    case.add(Pilot(case.sample(0, 255, 56), amplitude=14))
    case.add(Pilot(case.sample(1, 8, 0), amplitude=14))
    case.add(Pilot(case.sample(2, 252, 40), amplitude=14, sent="X", expect="measured"))
    case.add(Pilot(case.sample(2, 255, 40), amplitude=14))
    case.add(Pilot(case.sample(3, 12, 48), amplitude=14))
    return case, 5 * 256 + 16


def history_gap():
    # C1 drops word 314 into a bypass entry of slice 3, which C3 needs. C2
    # waits for the engine, and the gap lets it start before C3 replaces it,
    # so its read of slice 3 drops another word there. Without the gap C2 is
    # cancelled and only C3 reads after C1.
    case = quiet_case("history_gap", 1414)
    case.add(Pilot(case.sample(1, 42, 56), amplitude=14, sent="X", expect="measured"))
    case.add(Pilot(case.sample(1, 46, 40), amplitude=14, flips=2, expect=None))
    case.add(Pilot(case.sample(1, 59, 0), amplitude=14))
    case.event(256 + 60, model.stream_gap(53))
    return case, 3 * 256 + 16


def mixed():
    case = Case("mixed", 1212)
    case.normal(case.sample(0, 80, 18))
    case.normal(case.sample(2, 80, 18), phase=45, rotation=15, delay=0.5, expect="weak")
    case.normal(case.sample(3, 80, 18), flips=TAPS // 3, expect="none")
    case.normal(case.sample(4, 50, 40), delay=0.0, rotation=0, phase=0)
    case.normal(case.sample(4, 160, 8), flips=2, expect=None)
    case.normal(case.sample(5, 50, 40), flips=2, expect="measured")
    case.normal(case.sample(5, 160, 8), delay=0.0, rotation=0, phase=0)
    case.normal(case.sample(6, 80, 18))
    case.normal(case.sample(8, 80, 18))

    # Candidates exactly at 2 * THRESHOLD (not weak) and at THRESHOLD (measured, weak)
    for threshold in range(THRESHOLD, THRESHOLD + 200, 4):
        strong = find_changes(case, 2 * threshold)
        weak = find_changes(case, threshold)
        if strong is not None and weak is not None:
            break
    else:
        raise ValueError("no tap inversions reach THRESHOLD and twice it")
    case.config.threshold = threshold
    case.add(Pilot(case.sample(9, 80, 34), changes=strong, metric=2 * threshold))
    case.add(Pilot(case.sample(10, 80, 52), changes=weak, metric=threshold, expect="weak"))
    frame = varied_pairs(case, 12, odd=True)
    return case, (frame + 2) * 256 + 16


GENERATORS = [workload, boundaries, gaps, frame_edge, disable, resets, frame300, after_reset,
              skew, ring, false_peak, mixed, history_steady, history_gap]


def main(names):
    CASES.mkdir(parents=True, exist_ok=True)
    status = 0
    for generator in GENERATORS:
        if names and generator.__name__ not in names:
            continue
        case, words = generator()
        text, result, problems = case.build(words)
        (CASES / f"{case.name}.hex").write_text(text)
        print(f"{case.name}: W {words}, {len(result.seeds)} seeds, SKIPPED {result.skipped}, "
              f"SEEDS {result.seed_count}, {len(result.held)} held, WEAK_HELD {result.weak_held}, "
              f"{len(text)} bytes")
        for line in problems:
            print(f"  {line}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
