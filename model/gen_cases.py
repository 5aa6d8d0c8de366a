import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import pec_model as pm  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
SAMPLE_RATE_MHZ = 1228.8
TURN = 65536


# TABLES
def default_width_table():
    values = [math.floor(1024 * 64 * math.asin(i / 256) / math.pi + 0.5) for i in range(256)]
    values.append(32768)
    return [pm.width_entry(values[i], values[i + 1] - values[i]) for i in range(256)]


def linear_width_table():
    return [pm.width_entry(256 * i, 256) for i in range(256)]


def zero_inl_table():
    return [pm.inl_entry(0, 0) for _ in range(64)]


def codes(correction):
    return round(correction * 64)


def width_beats(table, rng=None, reserved=False):
    return [beat_with_reserved(pm.config_beat(pm.TARGET_WIDTH_MAP, i, entry), rng, reserved)
            for i, entry in enumerate(table)]


def inl_beats(converter, table, rng=None, reserved=False):
    beats = []
    for i, entry in enumerate(table):
        address = i
        data = entry
        if reserved:
            address |= rng.randrange(4) << 6
            data |= rng.randrange(16) << 28
        beat = pm.config_beat(pm.TARGET_INL_FIRST + converter, address, data)
        beats.append(beat_with_reserved(beat, rng, reserved))
    return beats


def beat_with_reserved(beat, rng, reserved):
    if reserved:
        beat |= rng.randrange(1 << 20) << 40
    return beat


def lane_enable_beat(value, address=pm.REGISTER_LANE_ENABLE):
    return pm.config_beat(pm.TARGET_REGISTER, address, value)


def full_configuration(width_table, inl_tables, lane_enable=0b111):
    beats = width_beats(width_table)
    for converter, table in enumerate(inl_tables):
        beats += inl_beats(converter, table)
    beats.append(lane_enable_beat(lane_enable))
    return beats


# SIGNALS
def phase_code(turns):
    return math.floor(turns * TURN + 0.5) & 0xFFFF


def amplitude_code(fraction):
    return pm.clamp(math.floor(fraction * 65536 + 0.5), 0, 0xFFFF)


def tone_step(offset_mhz):
    return offset_mhz / SAMPLE_RATE_MHZ


class Smooth:
    """Sum of random sinusoids, normalized to -1 .. 1, band-limited to a fraction of the sample rate."""

    def __init__(self, rng, bandwidth, components=6):
        self.terms = [(rng.uniform(0.2, 1.0), rng.uniform(-bandwidth, bandwidth) * 2 * math.pi,
                       rng.uniform(0, 2 * math.pi)) for _ in range(components)]
        self.scale = sum(a for a, _, _ in self.terms)

    def __call__(self, t):
        return sum(a * math.cos(w * t + p) for a, w, p in self.terms) / self.scale


def modulated(rng, count, amplitude_low, amplitude_high, offset_mhz, deviation, bandwidth=0.04):
    envelope = Smooth(rng, bandwidth)
    modulation = Smooth(rng, bandwidth)
    start = rng.random()
    samples = []
    for t in range(count):
        a = amplitude_low + (amplitude_high - amplitude_low) * (envelope(t) + 1) / 2
        p = start + tone_step(offset_mhz) * t + deviation * modulation(t)
        samples.append(pm.sample_word(amplitude_code(a), phase_code(p)))
    return samples


def held(amplitude, phase, count):
    return [pm.sample_word(amplitude, phase)] * count


def stepped(amplitudes, phase_start, phase_step):
    return [pm.sample_word(a, phase_start + i * phase_step) for i, a in enumerate(amplitudes)]


def to_beats(samples):
    if len(samples) % 2:
        samples = samples + samples[-1:]
    return [pm.sample_beat(samples[i], samples[i + 1]) for i in range(0, len(samples), 2)]


# CASES
# Amplitudes that read the saturating entries of the tables case: 0xFF80 + 384 and 0x0040 - 384.
SATURATE_HIGH = 0xF3C0
SATURATE_LOW = 0x0CC0


def case_basic():
    rng = random.Random(101)
    config = full_configuration(default_width_table(), [zero_inl_table()] * 6)
    samples = modulated(rng, 2048, 0.30, 0.95, offset_mhz=11.9, deviation=0.35)
    return config, to_beats(samples)


def case_wrap():
    rng = random.Random(202)
    config = full_configuration(default_width_table(), [zero_inl_table()] * 6)
    envelope = Smooth(rng, 0.03)

    phases = []
    phase = 0.47
    for _ in range(240):
        phases.append(phase_code(phase))
        phase += tone_step(11.9)
    phase = -0.45
    for _ in range(160):
        phases.append(phase_code(phase))
        phase += tone_step(-30.0)
    phases += [(i * 0x5000) & 0xFFFF for i in range(64)]
    phases += [(0x4000 - i * 0x5000) & 0xFFFF for i in range(32)]
    jump = 0x8000
    for _ in range(96):
        phases.append(jump)
        jump = (jump + rng.choice([rng.randrange(0x10000), 0x7FFF, 0x8001, 0x8000, 0x4001])) & 0xFFFF
    for step in (0x3FFF, 0x4000, 0x4001, 0x7FFF, 0x8001, -0x4000, -0x7FFF):
        phases += [(0x6000 + i * step) & 0xFFFF for i in range(12)]

    samples = [pm.sample_word(amplitude_code(0.7 + 0.2 * envelope(t)), p) for t, p in enumerate(phases)]
    amplitude = amplitude_code(0.8)
    for window in nudged_windows(rng, amplitude):
        samples += [pm.sample_word(amplitude, p) for p in window]
    return config, to_beats(samples)


def nudged_windows(rng, amplitude, per_step=2):
    """Phase windows in which one code more or less of phase at one step moves an edge.

    Later steps shrink an early error, so such windows are rare: for every iteration count, lane,
    step and sign, a few are taken from random windows at a held amplitude.
    """
    width = pm.width_lookup(default_width_table(), amplitude)
    windows = []
    for iterations in (1, 2, 3):
        for lane in range(pm.LANES):
            for step in range(iterations):
                for codes in (1, -1):
                    found = 0
                    while found < per_step:
                        window = [rng.randrange(0x10000) for _ in range(4)]
                        if nudge_shows(lane, window, width, iterations, (step, codes)):
                            windows.append(window)
                            found += 1
    return windows


def nudge_shows(lane, window, width, iterations, nudge):
    coefficients = pm.phase_coefficients(window)
    edges = [pm.compose(lane, pm.final_center(lane, coefficients, iterations, change), width)
             for change in (None, nudge)]
    return edges[0] != edges[1] and not edges[0][2] and not edges[1][2]


def case_extreme():
    rng = random.Random(303)
    config = full_configuration(default_width_table(), [zero_inl_table()] * 6)
    mid = 0x8000
    samples = []

    for phase in (0x0000, 0x7FFF, 0x8000, 0x8001, 0x2AAB, 0xD555):
        samples += stepped([mid, 0xF000, 0xFFFF, 0xFFFF, 0xF000, mid], phase, 0)
        samples += stepped([mid, 0x0800, 0x0000, 0x0000, 0x0800, mid], phase, 0)

    for amplitude in (0xFFFF, 0x0000, mid, 0x0100, 0xFF00):
        for phase in (0x7FFF, 0x8000, 0x8001, 0x0000, 0xFFFF, 0x0001):
            samples += held(amplitude, phase, 8)

    samples += stepped([0x0000, 0xFFFF] * 8, 0, 0)
    samples += stepped([0xFFFF, 0x0000] * 8, 0x8000, 0)
    samples += stepped([0xFFFF] * 16, 0x7FFF, 0x0002)
    samples += stepped([0xFFFF] * 16, 0x8001, 0xFFFE)
    samples += stepped([0xFFFF, 0xFFFF, 0x0000, 0x0000] * 4, 0x8000, 0x8000)
    samples += stepped([rng.choice([0, 0xFFFF]) for _ in range(32)], 0x8000, 0x7FFF)
    samples += held(0xFFFF, 0x8000, 4)
    return config, to_beats(samples)


def inl_test_tables(rng):
    """Tables with opposing small corrections near the nominal center and extremes elsewhere.

    Rise converters take +3 codes at fine 496..511 and -512 codes (slope -32) at fine 512..527,
    fall converters take -3 codes at fine 512..527 and +512 (slope +32) at fine 464..511,
    so pulses of maximum width clamp at position 0 and 3071 on every lane.
    """
    tables = []
    for converter in range(6):
        rise = converter % 2 == 0
        table = [pm.inl_entry(rng.randint(-512, 512), rng.randint(-256, 256)) for _ in range(64)]
        for index in (0, 1, 62, 63):
            sign = rng.choice((-1, 1))
            table[index] = pm.inl_entry(sign * rng.randint(6 * 64, 40 * 64), sign * rng.randint(0, 2047))
        if rise:
            table[16] = pm.inl_entry(codes(-3), 0)
            table[31] = pm.inl_entry(codes(3), 0)
            table[32] = pm.inl_entry(-32768, -2048)
        else:
            table[16] = pm.inl_entry(codes(2), 0)
            for index in (29, 30, 31):
                table[index] = pm.inl_entry(32767, 2047)
            table[32] = pm.inl_entry(codes(-3), 0)
        tables.append(table)
    return tables


def case_inl():
    rng = random.Random(404)
    config = full_configuration(linear_width_table(), inl_test_tables(rng))
    samples = []

    samples += held(0x0100, 0x0000, 12)
    samples += held(0x0000, 0x4000, 12)
    samples += held(0x0000, 0x0000, 8)
    samples += held(65000, 0x7FFF, 12)
    samples += [pm.sample_word(63500 + 128 * i, 0x7FFF) for i in range(16)]
    samples += held(65000, 0x8000, 12)
    samples += [pm.sample_word(63500 + 128 * i, 0x8000) for i in range(16)]
    samples += held(0xFFFF, 0x7FFF, 8)
    samples += held(0xFFFF, 0x8000, 8)
    samples += [pm.sample_word(0xF000 + 64 * i, (i * 0x0400) & 0xFFFF) for i in range(64)]
    samples += [pm.sample_word(rng.randrange(0x400), rng.randrange(0x10000)) for _ in range(32)]
    samples += modulated(rng, 160, 0.0, 1.0, offset_mhz=-7.3, deviation=0.5, bandwidth=0.05)
    return config, to_beats(samples)


def random_width_table(rng):
    return [rng.getrandbits(32) for _ in range(256)]


def random_inl_table(rng):
    return [rng.getrandbits(28) for _ in range(64)]


def case_tables():
    rng = random.Random(505)
    config = []

    first_width = random_width_table(rng)
    first_inl = [random_inl_table(rng) for _ in range(6)]
    config += width_beats(first_width, rng, reserved=True)
    for converter in range(6):
        config += inl_beats(converter, first_inl[converter], rng, reserved=True)

    # second write over every entry, in another order
    second_width = random_width_table(rng)
    second_inl = [random_inl_table(rng) for _ in range(6)]
    rewrite = width_beats(second_width, rng, reserved=True)
    for converter in reversed(range(6)):
        rewrite += inl_beats(converter, second_inl[converter], rng, reserved=True)
    rng.shuffle(rewrite)
    config += rewrite

    # beats that must have no effect
    for _ in range(48):
        target = rng.randrange(8, 16)
        config.append(pm.config_beat(target, rng.randrange(256), rng.getrandbits(32)))
    config.append(lane_enable_beat(0b000, address=0x01))
    config.append(lane_enable_beat(0b000, address=0x80))

    # some entries rewritten a third time
    for index in rng.sample(range(256), 40):
        config.append(pm.config_beat(pm.TARGET_WIDTH_MAP, index, rng.getrandbits(32)))
    for _ in range(60):
        converter = rng.randrange(6)
        address = rng.randrange(256)
        config.append(pm.config_beat(pm.TARGET_INL_FIRST + converter, address, rng.getrandbits(32)))
    # entries whose interpolated width leaves 0 .. 65535
    config.append(pm.config_beat(pm.TARGET_WIDTH_MAP, SATURATE_HIGH >> 8, pm.width_entry(0xFF80, 0x0200)))
    config.append(pm.config_beat(pm.TARGET_WIDTH_MAP, SATURATE_LOW >> 8, pm.width_entry(0x0040, -0x0200)))
    config.append(lane_enable_beat(0xFFFFFFFF))

    samples = [pm.sample_word(rng.randrange(0x10000), rng.randrange(0x10000)) for _ in range(64)]
    samples += modulated(rng, 240, 0.0, 1.0, offset_mhz=23.0, deviation=0.4, bandwidth=0.05)
    for amplitude, width, other in ((SATURATE_HIGH, 0xFFFF, 0xFFFE), (SATURATE_LOW, 0, 1)):
        for lane in range(pm.LANES):
            samples += held(amplitude, sensitive_phase(lane, width, other), 8)
    return config, to_beats(samples)



def sensitive_phase(lane, width, other):
    """First held phase at which width and other give different edges on the lane.

    A held phase moves the center by the same amount at every iteration count, so the phase
    found at ITERATIONS = 2 holds for all of them.
    """
    for phase in range(0x10000):
        mu = pm.final_center(lane, pm.phase_coefficients([phase] * 4), 2)
        if pm.compose(lane, mu, width) != pm.compose(lane, mu, other):
            return phase
    raise ValueError("no phase separates the two widths")


def case_lanes():
    rng = random.Random(606)
    inl = [[pm.inl_entry(rng.randint(-256, 256), rng.randint(-128, 128)) for _ in range(64)]
           for _ in range(6)]
    width = width_beats(default_width_table())

    config = [lane_enable_beat(0b000)]
    config += width[:128]
    config.append(lane_enable_beat(0b010))
    config += width[128:]
    for converter in range(3):
        config += inl_beats(converter, inl[converter])
    config.append(lane_enable_beat(0b101))
    for converter in range(3, 6):
        config += inl_beats(converter, inl[converter])
    config.append(lane_enable_beat(0b111, address=0x02))
    config.append(pm.config_beat(0x8, 0x00, 0b111))

    samples = modulated(rng, 300, 0.30, 0.95, offset_mhz=-30.0, deviation=0.3)
    return config, to_beats(samples)


# PARTIAL PRODUCTS OF THE PHASE STEPS
# The Horner evaluation splits u * mu into u * mu[16:8] and u * mu[7:0] (a 28-bit signed register).
LOW_PRODUCT_BITS = 28


def phase_with_stuck_bit(coefficients, mu, bit):
    """Phase at mu with one bit of the u * mu[7:0] partial product held at 0."""
    u = ((coefficients.c2 * mu) >> 16) + coefficients.c1
    high = u * (mu >> 8)
    low = pm.signed((u * (mu & 0xFF)) & ~(1 << bit), LOW_PRODUCT_BITS)
    return (coefficients.base + (((high << 8) + low) >> 17)) & 0xFFFF


def center_with_stuck_bit(lane, coefficients, iterations, step, bit):
    mu = pm.MU0[lane]
    for index in range(iterations):
        if index == step:
            phase = phase_with_stuck_bit(coefficients, mu, bit)
        else:
            phase = pm.phase_at(coefficients, mu)
        mu = pm.center_move(lane, phase)
    return mu


def lane_at_center(pec, k, window, mu):
    """The rest of Pec.lane from a given final center."""
    a = pm.amplitude_at(pm.amplitude_coefficients([pm.amplitude_of(x) for x in window]), mu)
    w = pm.width_lookup(pec.width_table, a)
    rise, fall, empty = pm.compose(k, mu, w)
    if empty:
        return pm.LaneResult(mu, a, w, rise, fall, 0, 0, True)
    rise_corrected = pm.inl_correct(pec.inl_tables[2 * k], rise)
    fall_corrected = pm.inl_correct(pec.inl_tables[2 * k + 1], fall)
    return pm.LaneResult(mu, a, w, rise, fall, rise_corrected, fall_corrected, False)


def stuck_words(config, beats, iterations, lane, step, bit):
    """Edge words of one burst with the bit stuck at 0 in one lane's step, as pm.edge_words gives them otherwise."""
    pec = pm.Pec(iterations)
    for beat in config:
        pec.configure(beat)
    samples = [s for beat in beats for s in pm.beat_samples(beat)]
    words = []
    for n in range(len(samples)):
        if n < 1 or n + 2 >= len(samples):
            words.append(pec.interval(None, valid=False))
            continue
        window = samples[n - 1:n + 3]
        results = [pec.lane(k, window) for k in range(pm.LANES)]
        if pm.field(pec.lane_enable, lane, lane):
            phase = pm.phase_coefficients([pm.phase_of(x) for x in window])
            mu = center_with_stuck_bit(lane, phase, iterations, step, bit)
            results[lane] = lane_at_center(pec, lane, window, mu)
        words.append(pm.edge_word(results))
    return words


# Each entry is (iterations, lane, step, bit): lane 2's second step at the shipped three iterations and at two,
# then the same bit in every lane and step at three. Lane 1's first step is left out, because its mu is the
# constant 32768, whose low byte is 0, so that partial product is always 0.
STUCK_PRODUCT_BITS = [(3, 2, 1, 13), (2, 2, 1, 13)]
STUCK_PRODUCT_BITS += [(3, lane, step, 13) for lane in range(pm.LANES) for step in range(3)
                       if (lane, step) not in ((2, 1), (1, 0))]
STUCK_PRODUCT_TRIES = 1000000


def stuck_product_windows(rng, amplitude, iterations, lane, step, bit, count):
    """Random phase windows in which the stuck bit moves an edge of the lane."""
    width = pm.width_lookup(default_width_table(), amplitude)
    windows = []
    for _ in range(STUCK_PRODUCT_TRIES):
        if len(windows) == count:
            return windows
        window = [rng.randrange(0x10000) for _ in range(4)]
        coefficients = pm.phase_coefficients(window)
        mu = pm.final_center(lane, coefficients, iterations)
        stuck = center_with_stuck_bit(lane, coefficients, iterations, step, bit)
        if mu == stuck:
            continue
        edges = [pm.compose(lane, center, width) for center in (mu, stuck)]
        if edges[0] != edges[1] and not edges[0][2] and not edges[1][2]:
            windows.append(window)
    raise ValueError(f"no window shows bit {bit} of lane {lane}'s step {step} at ITERATIONS = {iterations}")


def case_step_products():
    rng = random.Random(707)
    config = full_configuration(default_width_table(), [zero_inl_table()] * 6)
    amplitude = amplitude_code(0.8)
    samples = []
    for iterations, lane, step, bit in STUCK_PRODUCT_BITS:
        count = 8 if (lane, step) == (2, 1) else 2
        for window in stuck_product_windows(rng, amplitude, iterations, lane, step, bit, count):
            samples += [pm.sample_word(amplitude, p) for p in window]
    return config, to_beats(samples)


CASES = {
    "basic": case_basic,
    "wrap": case_wrap,
    "extreme": case_extreme,
    "inl": case_inl,
    "tables": case_tables,
    "lanes": case_lanes,
    "step_products": case_step_products,
}


# FILES
def write_hex(path, comment, words, digits):
    lines = [f"// {comment}", f"{len(words):0{digits}x}"]
    lines += [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def write_case(name, config, beats):
    origin = "generated by model/gen_cases.py"
    write_hex(CASES_DIR / f"{name}_cfg.hex", f"{name}: configuration beats, {origin}", config, 16)
    write_hex(CASES_DIR / f"{name}_smp.hex", f"{name}: sample beats, {origin}", beats, 16)

    for iterations in (1, 2, 3):
        words = pm.edge_words(config, beats, iterations)
        suffix = "" if iterations == 2 else f"_iter{iterations}"
        comment = f"{name}: edge words at ITERATIONS = {iterations}, {origin}"
        write_hex(CASES_DIR / f"{name}_exp{suffix}.hex", comment, words, 19)
        if iterations == 2:
            summary = summarize(words)
    return summary


def summarize(words):
    suppressed = [0, 0, 0]
    for word in words:
        bits, _ = pm.split_word(word)
        for k in range(3):
            suppressed[k] += (bits >> k) & 1
    return suppressed


def main():
    CASES_DIR.mkdir(parents=True, exist_ok=True)
    for name, build in CASES.items():
        config, beats = build()
        suppressed = write_case(name, config, beats)
        print(f"{name:8s} {len(config):5d} configuration beats {len(beats):5d} sample beats "
              f"{2 * len(beats):5d} intervals, suppressed per lane {suppressed}")


if __name__ == "__main__":
    main()
