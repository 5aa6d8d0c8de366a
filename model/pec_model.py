from dataclasses import dataclass

# CONSTANTS
LANES = 3
CONVERTERS = 6
WIDTH_ENTRIES = 256
INL_ENTRIES = 64

MU_ONE = 65536                    # mu is U1.16
MU0 = (10923, 32768, 54613)       # (k + 1/2) / 3
ONE_THIRD = 21846                 # 1/3 in U0.16, rounded up
POSITION_MAX = 3071               # slot 2, fine 1023

LANE_ENABLE_RESET = 0b111

TARGET_REGISTER = 0
TARGET_WIDTH_MAP = 1
TARGET_INL_FIRST = 2
TARGET_INL_LAST = 7
REGISTER_LANE_ENABLE = 0x00


# BIT FIELDS
def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap16s(value):
    return signed(value, 16)


def clamp(value, low, high):
    return max(low, min(high, value))


# SAMPLE WORDS
def amplitude_of(sample):
    return field(sample, 15, 0)


def phase_of(sample):
    return field(sample, 31, 16)


def sample_word(amplitude, phase):
    return ((phase & 0xFFFF) << 16) | (amplitude & 0xFFFF)


def sample_beat(first, second):
    return ((second & 0xFFFFFFFF) << 32) | (first & 0xFFFFFFFF)


def beat_samples(beat):
    return [field(beat, 31, 0), field(beat, 63, 32)]


# CONFIGURATION BEATS
def config_beat(target, address, data):
    return ((target & 0xF) << 60) | ((address & 0xFF) << 32) | (data & 0xFFFFFFFF)


def width_entry(value, slope):
    return ((slope & 0xFFFF) << 16) | (value & 0xFFFF)


def inl_entry(value, slope):
    return ((slope & 0xFFF) << 16) | (value & 0xFFFF)


# FARROW COEFFICIENTS
@dataclass(frozen=True)
class Coefficients:
    c2: int     # 18-bit signed
    c1: int     # 19-bit signed
    base: int   # x[n]


def phase_coefficients(window):
    """Phase window p[n-1], p[n], p[n+1], p[n+2] with wrapped adjacent differences."""
    e0 = wrap16s(window[1] - window[0])
    e1 = wrap16s(window[2] - window[1])
    e2 = wrap16s(window[3] - window[2])
    c2 = e2 - e0
    return Coefficients(c2=c2, c1=2 * e1 - c2, base=window[1])


def amplitude_coefficients(window):
    """Amplitude window A[n-1], A[n], A[n+1], A[n+2] with plain differences."""
    e0 = window[1] - window[0]
    e1 = window[2] - window[1]
    e2 = window[3] - window[2]
    c2 = e2 - e0
    return Coefficients(c2=c2, c1=2 * e1 - c2, base=window[1])


# EVALUATION AT MU
def evaluate(coefficients, mu):
    u = ((coefficients.c2 * mu) >> 16) + coefficients.c1
    v = (u * mu) >> 17
    return coefficients.base + v


def phase_at(coefficients, mu):
    return evaluate(coefficients, mu) & 0xFFFF


def amplitude_at(coefficients, mu):
    return clamp(evaluate(coefficients, mu), 0, 0xFFFF)


# CENTER MOVE
def center_move(lane, phase):
    """Move lane's center by -phase/3; -phase_s is 17-bit, so 0x8000 moves by +1/6."""
    return MU0[lane] + ((-wrap16s(phase) * ONE_THIRD) >> 16)


def final_center(lane, coefficients, iterations, nudge=None):
    """nudge = (step, codes) adds codes to the phase of one step, to find windows that show small errors."""
    mu = MU0[lane]
    for step in range(iterations):
        phase = phase_at(coefficients, mu)
        if nudge is not None and nudge[0] == step:
            phase = (phase + nudge[1]) & 0xFFFF
        mu = center_move(lane, phase)
    return mu


# WIDTH MAP
def width_lookup(table, amplitude):
    index = field(amplitude, 15, 8)
    fraction = field(amplitude, 7, 0)
    entry = table[index]
    if entry is None:
        raise ValueError(f"width-map entry {index} read before it was written")
    value = field(entry, 15, 0)
    slope = signed(field(entry, 31, 16), 16)
    return clamp(value + ((slope * fraction) >> 8), 0, 0xFFFF)


# EDGE COMPOSE
def compose(lane, mu, width):
    """Rise and fall positions (slot*1024 + fine) around the center; empty when fall <= rise."""
    center64 = 3 * mu + MU_ONE * (1 - lane)
    rise = (2 * center64 - width + 64) >> 7
    fall = (2 * center64 + width + 64) >> 7
    return rise, fall, fall <= rise


# INL CORRECTION
def inl_correct(table, position):
    fine = field(position, 9, 0)
    index = field(fine, 9, 4)
    fraction = field(fine, 3, 0)
    entry = table[index]
    if entry is None:
        raise ValueError(f"INL entry {index} read before it was written")
    value = signed(field(entry, 15, 0), 16)
    slope = signed(field(entry, 27, 16), 12)
    correction64 = value + ((slope * fraction) >> 4)
    correction = (correction64 + 32) >> 6
    return clamp(position + correction, 0, POSITION_MAX)


# EDGE WORD
@dataclass(frozen=True)
class LaneResult:
    mu: int = 0
    amplitude: int = 0
    width: int = 0
    rise_uncorrected: int = 0
    fall_uncorrected: int = 0
    rise: int = 0
    fall: int = 0
    suppress: bool = True


SUPPRESSED = LaneResult()


def edge_word(lanes):
    """76-bit word {1'b0, edge_suppress[2:0], edge_code[71:0]} from three lane results."""
    word = 0
    for k, result in enumerate(lanes):
        if result.suppress:
            word |= 1 << (72 + k)
        else:
            word |= result.rise << (24 * k)
            word |= result.fall << (24 * k + 12)
    return word


def split_word(word):
    suppress = field(word, 74, 72)
    codes = [(field(word, 24 * k + 11, 24 * k), field(word, 24 * k + 23, 24 * k + 12))
             for k in range(LANES)]
    return suppress, codes


# BLOCK STATE
class Pec:
    def __init__(self, iterations=2):
        if not 1 <= iterations <= 3:
            raise ValueError("ITERATIONS must be 1..3")
        self.iterations = iterations
        self.lane_enable = LANE_ENABLE_RESET
        self.width_table = [None] * WIDTH_ENTRIES
        self.inl_tables = [[None] * INL_ENTRIES for _ in range(CONVERTERS)]

    def configure(self, beat):
        target = field(beat, 63, 60)
        address = field(beat, 39, 32)
        data = field(beat, 31, 0)
        if target == TARGET_REGISTER:
            if address == REGISTER_LANE_ENABLE:
                self.lane_enable = field(data, 2, 0)
        elif target == TARGET_WIDTH_MAP:
            self.width_table[address] = data
        elif TARGET_INL_FIRST <= target <= TARGET_INL_LAST:
            self.inl_tables[target - TARGET_INL_FIRST][field(address, 5, 0)] = field(data, 27, 0)

    def lane(self, k, window, valid=True):
        """Lane k for one interval; window is the four sample words x[n-1] .. x[n+2]."""
        if not valid or not field(self.lane_enable, k, k):
            return SUPPRESSED

        phase = phase_coefficients([phase_of(x) for x in window])
        amplitude = amplitude_coefficients([amplitude_of(x) for x in window])
        mu = final_center(k, phase, self.iterations)
        a = amplitude_at(amplitude, mu)
        w = width_lookup(self.width_table, a)
        rise, fall, empty = compose(k, mu, w)
        if empty:
            return LaneResult(mu, a, w, rise, fall, 0, 0, True)

        rise_corrected = inl_correct(self.inl_tables[2 * k], rise)
        fall_corrected = inl_correct(self.inl_tables[2 * k + 1], fall)
        return LaneResult(mu, a, w, rise, fall, rise_corrected, fall_corrected, False)

    def interval(self, window, valid=True):
        return edge_word([self.lane(k, window, valid) for k in range(LANES)])

    def history_words(self, history):
        """Edge words for a history of (sample, valid) entries, one per interval n.

        Interval n is valid only when x[n-1] .. x[n+2] are all valid entries.
        """
        words = []
        for n in range(len(history)):
            if n < 1 or n + 2 >= len(history):
                words.append(self.interval(None, valid=False))
                continue
            entries = history[n - 1:n + 3]
            valid = all(v for _, v in entries)
            words.append(self.interval([s for s, _ in entries], valid))
        return words

    def burst_words(self, beats):
        history = [(s, True) for beat in beats for s in beat_samples(beat)]
        return self.history_words(history)


def edge_words(config_beats, sample_beats, iterations=2):
    """Edge words of intervals 0 .. 2*beats-1 for one contiguous burst after configuration."""
    pec = Pec(iterations)
    for beat in config_beats:
        pec.configure(beat)
    return pec.burst_words(sample_beats)
