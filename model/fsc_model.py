import re
import sys
from array import array
from dataclasses import dataclass, field
from pathlib import Path

# FIXED SIZES
SAMPLES = 64
LANES = 4
SAMPLE_MIN = -32
SAMPLE_MAX = 31
AGE_MAX = 63
HISTORY_WORDS = 256
DELAYS = range(-4, 5)
ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
CORDIC_LIMIT = 1 << 29
CASE_MAGIC = 0x46534301

# EVENT CODES
EVENT_DISABLE = 1
EVENT_CORE_RESET = 2
EVENT_RING_RESET = 3
EVENT_PROTECTED_WRITE = 4

HEADER = Path(__file__).resolve().parent.parent / "rtl" / "fsc_defines.vh"

SIGN_TABLE = bytes(ord("1") if value >= 0x80 else ord("0") for value in range(256))


def read_taps(path=HEADER):
    match = re.search(r"`define\s+FSC_CORR_TAPS\s+(\d+)", Path(path).read_text())
    if not match:
        raise ValueError(f"FSC_CORR_TAPS not found in {path}")
    return int(match.group(1))


def template_signs(bits, taps):
    return [-1 if (bits >> t) & 1 else 1 for t in range(taps)]


def saturate(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


# CONFIGURATION
@dataclass
class Config:
    taps: int
    frame_words: int
    holdoff: int
    threshold: int
    templates: tuple  # TMPL_XI, TMPL_XQ, TMPL_YI, TMPL_YQ

    def stored(self):
        """Values as the registers keep them after the writes."""
        mask = (1 << self.taps) - 1
        return Config(
            self.taps,
            max(self.frame_words & 0xFFFF, 256),
            max(self.holdoff & 0x3F, 2),
            self.threshold & 0x1FFF,
            tuple(t & mask for t in self.templates),
        )


# STREAM
class Stream:
    def __init__(self, words, noise_seed, noise_bits):
        if noise_seed == 0 or not 1 <= noise_bits <= 6:
            raise ValueError("noise seed must be nonzero and noise bits 1..6")
        self.words = words
        self.lanes = [array("b", bytes(SAMPLES * words)) for _ in range(LANES)]
        mask = (1 << noise_bits) - 1
        offset = 1 << (noise_bits - 1)
        state = noise_seed
        for m in range(words):
            base = SAMPLES * m
            for lane in self.lanes:
                for s in range(base, base + SAMPLES):
                    state ^= (state << 13) & 0xFFFFFFFF
                    state ^= state >> 17
                    state ^= (state << 5) & 0xFFFFFFFF
                    lane[s] = ((state >> 8) & mask) - offset
        self.sign_words = None

    def noise(self, sample):
        return tuple(lane[sample] for lane in self.lanes)

    def override(self, sample, values):
        for lane, value in zip(self.lanes, values):
            if not SAMPLE_MIN <= value <= SAMPLE_MAX:
                raise ValueError(f"sample {value} out of range at {sample}")
            lane[sample] = value
        self.sign_words = None

    def signs(self, lane, m):
        if self.sign_words is None:
            self.sign_words = []
            for samples in self.lanes:
                raw = samples.tobytes().translate(SIGN_TABLE)
                words = []
                for w in range(self.words):
                    words.append(int(raw[SAMPLES * w:SAMPLES * (w + 1)][::-1], 2))
                self.sign_words.append(words)
        return self.sign_words[lane][m]


# SIGN CORRELATOR
def word_candidate(stream, config, m):
    """Largest sign metric of stream word m and its position (earliest on ties)."""
    taps = config.taps
    mask = (1 << taps) - 1
    xi, xq, yi, yq = (stream.signs(lane, m) | (stream.signs(lane, m + 1) << SAMPLES)
                      for lane in range(LANES))
    tmpl = ((config.templates[0], config.templates[1]), (config.templates[2], config.templates[3]))
    best_metric = -1
    best_position = 0
    for p in range(0, SAMPLES, 2):
        received = (((xi >> p) & mask, (xq >> p) & mask), ((yi >> p) & mask, (yq >> p) & mask))
        metric = 0
        for r_i, r_q in received:
            for t_i, t_q in tmpl:
                cr = taps - (r_i ^ t_i).bit_count() - (r_q ^ t_q).bit_count()
                ci = (r_i ^ t_q).bit_count() - (r_q ^ t_i).bit_count()
                metric += cr * cr + ci * ci
        if metric > best_metric:
            best_metric = metric
            best_position = p
    return best_metric, best_position


# WINDOW
def window_blocks(position, taps):
    """(word offset, slice) of every 16-sample block the window touches."""
    first = (position - 4) // 16
    last = (position + taps + 3) // 16
    return [(block // 4, block % 4) for block in range(first, last + 1)]


def window_valid(word, position, taps):
    return all(word + offset >= 0 for offset, _ in window_blocks(position, taps))


# MEASUREMENT
def fraction(minus, peak, plus):
    num = plus - minus
    den = 2 * peak - minus - plus
    if den == 0:
        return 0
    quotient = abs(num) * 128 // den
    assert quotient <= 128
    return quotient if num >= 0 else -quotient


def cordic(zr, zi):
    if zr < 0:
        x, y, angle = -zr, -zi, 32768
    else:
        x, y, angle = zr, zi, 0
    for i, step in enumerate(ATAN):
        assert abs(x) < CORDIC_LIMIT and abs(y) < CORDIC_LIMIT
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + step
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - step
    return angle % 65536


@dataclass
class Measurement:
    power: dict
    peak: dict
    delta: dict
    edge: dict
    t256: int
    frame_pos: int
    phase: int
    skew: int
    freq: int
    flags: int
    seed: int


def measure(stream, config, m, wf, position, metric):
    """Full-precision measurement of the window around position p of stream word m."""
    taps = config.taps
    half = taps // 2
    base = SAMPLES * m + position
    pols = ((stream.lanes[0], stream.lanes[1]), (stream.lanes[2], stream.lanes[3]))
    pilots = {
        "X": (template_signs(config.templates[0], taps), template_signs(config.templates[1], taps)),
        "Y": (template_signs(config.templates[2], taps), template_signs(config.templates[3], taps)),
    }

    # POWERS AND HALF SUMS
    power = {}
    halves = {}
    for name, (s_i, s_q) in pilots.items():
        power[name] = []
        for d in DELAYS:
            total = 0
            for pol, (r_i, r_q) in enumerate(pols):
                sums = [[0, 0], [0, 0]]
                for t in range(taps):
                    g = base + d + t
                    h = 1 if t >= half else 0
                    sums[h][0] += r_i[g] * s_i[t] + r_q[g] * s_q[t]
                    sums[h][1] += r_q[g] * s_i[t] - r_i[g] * s_q[t]
                halves[name, pol, d] = sums
                re = sums[0][0] + sums[1][0]
                im = sums[0][1] + sums[1][1]
                total += re * re + im * im
            power[name].append(total)

    # PEAKS AND PARABOLA
    peak = {}
    delta = {}
    edge = {}
    for name, values in power.items():
        index = values.index(max(values))
        peak[name] = index - 4
        edge[name] = index in (0, 8)
        if edge[name]:
            delta[name] = 0
        else:
            delta[name] = fraction(values[index - 1], values[index], values[index + 1])

    # TIMING AND SKEW
    period = 256 * SAMPLES * config.frame_words
    t256 = (256 * (SAMPLES * wf + position + peak["X"]) + delta["X"]) % period
    skew_full = 256 * (peak["Y"] - peak["X"]) + delta["Y"] - delta["X"]
    skew = (skew_full >> 2) & 0xFFF

    # FREQUENCY
    zr = 0
    zi = 0
    for name in pilots:
        for pol in range(2):
            (a_r, a_i), (b_r, b_i) = halves[name, pol, peak[name]]
            zr += a_r * b_r + a_i * b_i
            zi += a_r * b_i - a_i * b_r
    freq = cordic(zr, zi)

    # FLAGS AND SEED WORD
    flags = (int(edge["X"]) | int(edge["Y"]) << 1 | int(abs(skew_full) > 3 * 256) << 2
             | int(metric < 2 * config.threshold) << 3)
    frame_pos = t256 >> 8
    phase = t256 & 0xFF
    seed = frame_pos << 40 | phase << 32 | freq << 16 | skew << 4 | flags
    return Measurement(power, peak, delta, edge, t256, frame_pos, phase, skew, freq, flags, seed)


# FRAME TRACKER
@dataclass
class Candidate:
    metric: int
    word: int
    position: int
    frame: int
    age: int = 0
    requested: bool = False
    request: object = None


@dataclass
class Request:
    segment: int
    start: int
    word: int
    register: str
    candidate: Candidate
    valid: bool
    measurement: object = None
    replaced: int = None


@dataclass
class Result:
    seeds: list = field(default_factory=list)
    skipped: int = 0
    seed_count: int = 0
    requests: list = field(default_factory=list)
    segments: list = field(default_factory=list)
    finals: list = field(default_factory=list)


def segments_of(words, events):
    starts = [(0, True)]
    for m, code in sorted(events):
        if code in (EVENT_DISABLE, EVENT_CORE_RESET):
            if not 0 < m < words:
                raise ValueError(f"event {code} at word {m} outside the stream")
            starts.append((m, code == EVENT_CORE_RESET))
    ends = [m for m, _ in starts[1:]] + [words]
    return [(start, end, reset) for (start, reset), end in zip(starts, ends)]


def run(stream, config, words, events):
    config = config.stored()
    frame_words = config.frame_words
    result = Result()
    for index, (start, end, reset) in enumerate(segments_of(words, events)):
        if reset:
            result.skipped = 0
            result.seed_count = 0
        result.segments.append((start, end))
        length = end - start
        tracking = None
        closing = None
        slots = {}
        for n in range(length):

            # FRAME START AND SEED RELEASE
            if n % frame_words == 0:
                frame = n // frame_words
                released = slots.pop(frame - 2, None)
                if released is not None:
                    result.seeds.append((start + n, released.seed, frame - 2, released))
                    result.seed_count = min(result.seed_count + 1, 0xFFFF)

            # CANDIDATE SET, ONCE THE NEXT WORD IS SAMPLED
            if n + 1 >= length:
                break
            metric, position = word_candidate(stream, config, start + n)
            wf = n % frame_words
            frame = n // frame_words
            new = Candidate(metric, n, position, frame)
            if wf == 0:
                if tracking is not None:
                    tracking.age = min(tracking.age + 1, AGE_MAX)
                    result.finals.append((index, tracking))
                closing = tracking
                tracking = new
            else:
                if closing is not None:
                    closing.age = min(closing.age + 1, AGE_MAX)
                if metric > tracking.metric:
                    if tracking.request is not None:
                        tracking.request.replaced = n
                    tracking = new
                else:
                    tracking.age = min(tracking.age + 1, AGE_MAX)

            # SETTLING, CLOSING FRAME FIRST
            for name, register in (("CLS", closing), ("TRK", tracking)):
                if register is None or register.requested:
                    continue
                if register.age < config.holdoff or register.metric < config.threshold:
                    continue
                register.requested = True
                valid = window_valid(register.word, register.position, config.taps)
                request = Request(index, start, n, name, register, valid)
                register.request = request
                result.requests.append(request)
                if valid:
                    request.measurement = measure(stream, config, start + register.word,
                                                  register.word % frame_words,
                                                  register.position, register.metric)
                    slots[register.frame] = request.measurement
                else:
                    slots.pop(register.frame, None)
                    result.skipped = min(result.skipped + 1, 0xFFFF)
        if tracking is not None:
            result.finals.append((index, tracking))
    return result


# CASE FILES
@dataclass
class CaseFile:
    config: Config
    noise_seed: int
    noise_bits: int
    gap_seed: int
    gap_mask: int
    words: int
    overrides: list
    seeds: list
    events: list
    skipped: int
    seed_count: int
    flags: int


def pack_override(values):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & 0x3F) << (6 * lane)
    return word


def unpack_override(word):
    values = []
    for lane in range(LANES):
        raw = (word >> (6 * lane)) & 0x3F
        values.append(raw - 64 if raw & 0x20 else raw)
    return tuple(values)


def encode_case(case):
    config = case.config
    header_words = 23
    override_offset = header_words
    seed_offset = override_offset + 2 * len(case.overrides)
    event_offset = seed_offset + 3 * len(case.seeds)
    words = [
        CASE_MAGIC, config.taps, config.frame_words, config.holdoff, config.threshold,
        *config.templates, case.noise_seed, case.noise_bits, case.gap_seed, case.gap_mask,
        case.words, len(case.overrides), override_offset, len(case.seeds), seed_offset,
        len(case.events), event_offset, case.skipped, case.seed_count, case.flags,
    ]
    assert len(words) == header_words
    for sample, values in case.overrides:
        words += [sample, pack_override(values)]
    for m0, seed in case.seeds:
        words += [m0, seed >> 32, seed & 0xFFFFFFFF]
    for m, code in case.events:
        words += [m, code]
    return "".join(f"{word & 0xFFFFFFFF:08x}\n" for word in words)


def decode_case(text):
    words = [int(line, 16) for line in text.split()]
    if words[0] != CASE_MAGIC:
        raise ValueError("not a case file")
    config = Config(words[1], words[2], words[3], words[4], tuple(words[5:9]))
    count, offset = words[14], words[15]
    overrides = [(words[offset + 2 * i], unpack_override(words[offset + 2 * i + 1]))
                 for i in range(count)]
    count, offset = words[16], words[17]
    seeds = [(words[offset + 3 * i], words[offset + 3 * i + 1] << 32 | words[offset + 3 * i + 2])
             for i in range(count)]
    count, offset = words[18], words[19]
    events = [(words[offset + 2 * i], words[offset + 2 * i + 1]) for i in range(count)]
    return CaseFile(config, words[9], words[10], words[11], words[12], words[13],
                    overrides, seeds, events, words[20], words[21], words[22])


def stream_of(case):
    stream = Stream(case.words, case.noise_seed, case.noise_bits)
    for sample, values in case.overrides:
        stream.override(sample, values)
    return stream


def seed_fields(seed):
    skew = (seed >> 4) & 0xFFF
    freq = (seed >> 16) & 0xFFFF
    return {
        "frame_pos": seed >> 40,
        "phase": (seed >> 32) & 0xFF,
        "freq": freq - 65536 if freq & 0x8000 else freq,
        "skew": skew - 4096 if skew & 0x800 else skew,
        "flags": seed & 0xF,
    }


def check_file(path):
    case = decode_case(Path(path).read_text())
    result = run(stream_of(case), case.config, case.words, case.events)
    got = [(m0, seed) for m0, seed, _, _ in result.seeds]
    failures = []
    if got != case.seeds:
        failures.append(f"seeds differ: file {len(case.seeds)}, model {len(got)}")
    if result.skipped != case.skipped:
        failures.append(f"SKIPPED file {case.skipped}, model {result.skipped}")
    if result.seed_count != case.seed_count:
        failures.append(f"SEEDS file {case.seed_count}, model {result.seed_count}")
    return case, result, failures


def main(paths):
    status = 0
    for path in paths:
        case, result, failures = check_file(path)
        print(f"{path}: {len(result.seeds)} seeds, SKIPPED {result.skipped}, "
              f"SEEDS {result.seed_count}, {'FAIL' if failures else 'ok'}")
        for m0, seed, frame, _ in result.seeds:
            fields = " ".join(f"{k}={v}" for k, v in seed_fields(seed).items())
            print(f"  m0={m0} frame={frame} seed={seed:016x} {fields}")
        for line in failures:
            print(f"  {line}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
