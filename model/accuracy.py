import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases as gc  # noqa: E402
import pec_model as pm  # noqa: E402

SAMPLES = 6000
SLOT = 1024
CLEAR_OF_PI = 0.48  # turns


# CONTINUOUS SIGNAL
class Signal:
    """Polar signal with a smooth envelope and a carrier offset plus smooth phase modulation (turns)."""

    def __init__(self, rng, amplitude_low, amplitude_high, bandwidth):
        self.envelope = gc.Smooth(rng, bandwidth, components=8)
        self.modulation = gc.Smooth(rng, bandwidth, components=8)
        self.low = amplitude_low
        self.high = amplitude_high
        self.offset = rng.uniform(-0.04, 0.04)
        self.start = rng.random()

    def amplitude(self, t):
        return self.low + (self.high - self.low) * (self.envelope(t) + 1) / 2

    def phase(self, t):
        return self.start + self.offset * t + 0.4 * self.modulation(t)

    def sample(self, t):
        return pm.sample_word(gc.amplitude_code(self.amplitude(t)), gc.phase_code(self.phase(t)))


def wrap_turn(x):
    return x - math.floor(x + 0.5)


def wrap_slot(x):
    return x - SLOT * math.floor(x / SLOT + 0.5)


# FLOAT ALGORITHM
def float_edges(window, lane, iterations):
    phases = [pm.phase_of(x) / 65536 for x in window]
    amplitudes = [pm.amplitude_of(x) / 65536 for x in window]

    e = [wrap_turn(phases[i + 1] - phases[i]) for i in range(3)]
    phase_c2 = (e[2] - e[0]) / 2
    phase_c1 = e[1] - phase_c2

    e = [amplitudes[i + 1] - amplitudes[i] for i in range(3)]
    amplitude_c2 = (e[2] - e[0]) / 2
    amplitude_c1 = e[1] - amplitude_c2

    mu0 = (lane + 0.5) / 3
    mu = mu0
    for _ in range(iterations):
        phi = wrap_turn(phases[1] + phase_c1 * mu + phase_c2 * mu * mu)
        mu = mu0 - phi / 3

    a = min(1.0, max(0.0, amplitudes[1] + amplitude_c1 * mu + amplitude_c2 * mu * mu))
    return edges_at(lane, mu, a)


def edges_at(lane, mu, amplitude):
    center = (3 * mu + 1 - lane) * SLOT
    half_width = math.asin(amplitude) / math.pi * SLOT / 2
    return center - half_width, center + half_width


# TRUE EDGES
def true_edges(signal, n, lane):
    mu0 = (lane + 0.5) / 3
    mu = mu0
    for _ in range(40):
        previous = mu
        mu = mu0 - wrap_turn(signal.phase(n + mu)) / 3
    a = min(1.0, max(0.0, signal.amplitude(n + mu)))
    clear = abs(mu - previous) < 1e-9 and abs(wrap_turn(signal.phase(n + mu))) < CLEAR_OF_PI
    return edges_at(lane, mu, a), clear


# STATISTICS
def stats(errors):
    count = len(errors)
    mean = sum(errors) / count
    rms = math.sqrt(sum(e * e for e in errors) / count)
    magnitudes = sorted(abs(e) for e in errors)
    return mean, rms, magnitudes[int(0.999 * (count - 1))], magnitudes[-1]


def fixed_edges(pec, window, lane):
    result = pec.lane(lane, window)
    return result.rise_uncorrected, result.fall_uncorrected, result.suppress


def study(amplitude_low, amplitude_high, bandwidth, iterations, seed):
    rng = random.Random(seed)
    pec = pm.Pec(iterations)
    for beat in gc.full_configuration(gc.default_width_table(), [gc.zero_inl_table()] * 6):
        pec.configure(beat)

    fixed_errors = []
    float_errors = []
    near_pi_errors = []
    for _ in range(SAMPLES // 200):
        signal = Signal(rng, amplitude_low, amplitude_high, bandwidth)
        history = [signal.sample(t) for t in range(200)]
        for n in range(1, len(history) - 2):
            window = history[n - 1:n + 3]
            for lane in range(pm.LANES):
                rise, fall, empty = fixed_edges(pec, window, lane)
                if empty:
                    continue
                float_rise, float_fall = float_edges(window, lane, iterations)
                (true_rise, true_fall), clear = true_edges(signal, n, lane)
                fixed_errors += [wrap_slot(rise - float_rise), wrap_slot(fall - float_fall)]
                errors = [wrap_slot(float_rise - true_rise), wrap_slot(float_fall - true_fall)]
                if clear:
                    float_errors += errors
                else:
                    near_pi_errors += errors
    return stats(fixed_errors), stats(float_errors), stats(near_pi_errors), len(near_pi_errors) / len(fixed_errors)


def width_table_error(limit):
    table = gc.default_width_table()
    errors = []
    for amplitude in range(min(65536, math.floor(limit * 65536) + 1)):
        fixed = pm.width_lookup(table, amplitude) / 64
        exact = math.asin(amplitude / 65536) / math.pi * SLOT
        errors.append(fixed - exact)
    return stats(errors)


def row(label, values):
    mean, rms, percentile, peak = values
    return f"{label:44s} {mean:+8.3f} {rms:8.3f} {percentile:8.3f} {peak:8.3f}"


def main():
    signals = [
        ("amplitude 0.30-0.95, 50 MHz", 0.30, 0.95, 50 / gc.SAMPLE_RATE_MHZ),
        ("amplitude 0.00-1.00, 50 MHz", 0.00, 1.00, 50 / gc.SAMPLE_RATE_MHZ),
        ("amplitude 0.30-0.95, 100 MHz", 0.30, 0.95, 100 / gc.SAMPLE_RATE_MHZ),
    ]
    header = f"{'':44s} {'mean':>8s} {'rms':>8s} {'99.9%':>8s} {'max':>8s}"

    results = {}
    for iterations in (1, 2, 3):
        for index, (label, low, high, bandwidth) in enumerate(signals):
            results[iterations, label] = study(low, high, bandwidth, iterations, seed=700 + index)

    print("Fixed point against the float algorithm (edge positions, fine codes)")
    print(header)
    for iterations in (1, 2, 3):
        for label, *_ in signals:
            print(row(f"ITERATIONS {iterations}, {label}", results[iterations, label][0]))
    print()

    print()
    print("Default width map against asin(A)/pi (pulse width, fine codes, every amplitude code)")
    print(header)
    for limit in (0.95, 0.99, 1.0):
        print(row(f"A up to {limit:.2f} of full scale", width_table_error(limit)))

    print()
    print("Float algorithm against the true edges of the continuous signal (fine codes), "
          f"true center phase within {1 / 2 - CLEAR_OF_PI:.2f} turn of +/-pi excluded")
    print(header)
    for iterations in (1, 2, 3):
        for label, *_ in signals:
            print(row(f"ITERATIONS {iterations}, {label}", results[iterations, label][1]))

    print()
    print("The same, near +/-pi only (there the true center can alternate between two slots)")
    print(header + f" {'share':>8s}")
    for iterations in (1, 2, 3):
        for label, *_ in signals:
            _, _, near, share = results[iterations, label]
            print(row(f"ITERATIONS {iterations}, {label}", near) + f" {100 * share:7.2f}%")


if __name__ == "__main__":
    main()
