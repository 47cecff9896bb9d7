from dataclasses import dataclass
from fractions import Fraction

import numpy as np

SAMPLES = 2048
WORDS = 512
SEGMENTS = 32
SEGMENT_LENGTH = 64
LAGS = range(-16, 16)
ENTRIES = 256
ROUNDS = 3


@dataclass(frozen=True)
class Config:
    min_peak: int = 0x400  # MIN_PEAK[22:0]
    outlier: int = 0x300  # OUTLIER[15:0], unsigned Q8.8
    first: int = 0  # REF_WINDOW[4:0]
    last: int = 31  # REF_WINDOW[12:8]
    edge_clamp: bool = False  # CTRL.EDGE_CLAMP, revision B only


RESET_CONFIG = Config()


def config_from_registers(min_peak, outlier, ref_window, ctrl=0):
    return Config(min_peak & 0x7FFFFF, outlier & 0xFFFF, ref_window & 0x1F, (ref_window >> 8) & 0x1F,
                  bool(ctrl & 0x2))


# FIXED-POINT HELPERS

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sat8(value):
    return saturate(value, 8)


def sat16(value):
    return saturate(value, 16)


def div_trunc(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def round_half_away(value):
    magnitude = int(abs(value) + Fraction(1, 2))
    return magnitude if value >= 0 else -magnitude


# SAMPLE AND WORD FORMATS

def words_to_samples(words):
    """512 64-bit words to a (2048, 2) int64 array of signed I and Q."""
    samples = np.zeros((SAMPLES, 2), dtype=np.int64)
    for w, word in enumerate(words):
        for k in range(4):
            half = (int(word) >> (16 * k)) & 0xFFFF
            samples[4 * w + k, 0] = to_signed(half, 8)
            samples[4 * w + k, 1] = to_signed(half >> 8, 8)
    return samples


def samples_to_words(samples):
    words = []
    for w in range(WORDS):
        word = 0
        for k in range(4):
            i = int(samples[4 * w + k, 0]) & 0xFF
            q = int(samples[4 * w + k, 1]) & 0xFF
            word |= (q << 8 | i) << (16 * k)
        words.append(word)
    return words


def as_samples(data):
    if isinstance(data, np.ndarray) and data.shape == (SAMPLES, 2):
        return data.astype(np.int64)
    assert len(data) == WORDS, "expected 512 words or a (2048, 2) array"
    return words_to_samples(data)


def map_word(delay, valid):
    return (int(valid) << 31) | (delay & 0xFFFF)


def map_delay(word):
    return to_signed(word, 16)


def map_valid(word):
    return (word >> 31) & 1


# CORRELATION

def padded(samples):
    """Samples with 16 zeros on each side, so index n + 16 reads m[n]."""
    return np.vstack([np.zeros((16, 2), np.int64), samples, np.zeros((16, 2), np.int64)])


def correlate_segment(padded_measurement, reference, k, lag):
    """C_k(L) = sum over j of m[64k+j+L] * conj(r[64k+j]), as (Re, Im)."""
    start = SEGMENT_LENGTH * k
    m = padded_measurement[start + lag + 16:start + lag + 16 + SEGMENT_LENGTH]
    r = reference[start:start + SEGMENT_LENGTH]
    real = int(np.sum(m[:, 0] * r[:, 0] + m[:, 1] * r[:, 1]))
    imag = int(np.sum(m[:, 1] * r[:, 0] - m[:, 0] * r[:, 1]))
    assert -(1 << 23) <= real < (1 << 23) and -(1 << 23) <= imag < (1 << 23)
    return real, imag


def correlate(measurement, reference):
    """Re and Im of every segment and lag, as lists indexed [k][L + 16]."""
    measurement = padded(as_samples(measurement))
    reference = as_samples(reference)
    real = [[0] * len(LAGS) for _ in range(SEGMENTS)]
    imag = [[0] * len(LAGS) for _ in range(SEGMENTS)]
    for k in range(SEGMENTS):
        for lag in LAGS:
            real[k][lag + 16], imag[k][lag + 16] = correlate_segment(measurement, reference, k, lag)
    return real, imag


def lane_lags(lanes):
    """Lag of each lane in each sub-pass, including the ignored lags above 15."""
    sub_passes = -(-len(LAGS) // lanes)
    return [[-16 + q * lanes + i for i in range(lanes)] for q in range(sub_passes)]


# PEAK

def magnitude(real, imag):
    a = abs(real)
    b = abs(imag)
    return max(a, b) + (min(a, b) >> 1)


def peak(magnitudes):
    """Lag, peak magnitude, fraction and Q8.8 estimate from 32 magnitudes (lags -16..15)."""
    index = 0
    for i in range(1, len(magnitudes)):
        if magnitudes[i] > magnitudes[index]:
            index = i
    lag = index - 16
    y0 = magnitudes[index]
    fraction = 0
    if lag not in (-16, 15):
        ym = magnitudes[index - 1]
        yp = magnitudes[index + 1]
        numerator = yp - ym
        denominator = 2 * (2 * y0 - ym - yp)
        if denominator != 0:
            fraction = (abs(numerator) * 256) // denominator
            if numerator < 0:
                fraction = -fraction
    assert abs(fraction) <= 128
    return lag, y0, fraction, lag * 256 + fraction


# FIT

def fit(estimates, peaks, base, round_number, config=RESET_CONFIG):
    """Map words of one round from 32 estimates, 32 peak magnitudes and 32 base delays.

    Returns the 256 map words and the per-segment (use, y, a, b) for unit tests.
    """
    use = []
    y = []
    for k in range(SEGMENTS):
        good = peaks[k] >= config.min_peak and config.first <= k <= config.last
        if round_number == 1:
            assert base[k] == 0
            y.append(estimates[k])
            use.append(good)
        else:
            y.append(sat16(base[k] + estimates[k]))
            use.append(good and abs(estimates[k]) <= config.outlier)

    words = []
    lines = []
    for c in range(SEGMENTS):
        s0 = s1 = s2 = sy = sjy = 0
        for j in range(-2, 3):
            if 0 <= c + j < SEGMENTS and use[c + j]:
                s0 += 1
                s1 += j
                s2 += j * j
                sy += y[c + j]
                sjy += j * y[c + j]
        if s0 == 0:
            a, b, valid = base[c], 0, 0
        elif s0 == 1:
            a, b, valid = sy, 0, 1
        else:
            det = s0 * s2 - s1 * s1
            assert det > 0
            a = div_trunc(s2 * sy - s1 * sjy, det)
            b = div_trunc(s0 * sjy - s1 * sy, det)
            valid = 1
        lines.append((a, b, valid))
        for e in range(8):
            x = 2 * e - 7
            words.append(map_word(sat16(a + ((b * x) >> 4)), valid))
    return words, {"use": use, "y": y, "lines": lines}


def base_from_map(words):
    return [map_delay(words[8 * k + 4]) for k in range(SEGMENTS)]


# RESAMPLER COEFFICIENTS

def catmull_rom_table():
    """16 phases x 4 taps (t = -1, 0, 1, 2) in units of 1/256."""
    table = []
    for phase in range(16):
        u = Fraction(phase, 16)
        exact = (
            -u ** 3 + 2 * u ** 2 - u,
            3 * u ** 3 - 5 * u ** 2 + 2,
            -3 * u ** 3 + 4 * u ** 2 + u,
            u ** 3 - u ** 2,
        )
        table.append(tuple(round_half_away(256 * h / 2) for h in exact))
    return table


COEFFICIENTS = catmull_rom_table()

assert COEFFICIENTS[0] == (0, 256, 0, 0)
assert COEFFICIENTS[8] == (-16, 144, 144, -16)
for _phase in range(1, 16):
    assert COEFFICIENTS[_phase] == tuple(reversed(COEFFICIENTS[16 - _phase]))

# Rounding each tap on its own leaves six phases with a gain of 255/256 or 257/256.
assert [sum(row) - 256 for row in COEFFICIENTS] == [0, 1, 0, -1, 0, -1, 0, 0, 0, 0, 0, -1, 0, -1, 0, 1]


# RESAMPLE

def resample(raw, map_words, clamp=False):
    """Aligned samples (2048, 2) from the raw signature and one round's map.

    A tap outside the signature reads as zero, or with clamp as sample 0 or 2047.
    Also returns the number of I or Q results that saturated.
    """
    out = np.zeros((SAMPLES, 2), dtype=np.int64)
    saturated = 0
    for n in range(SAMPLES):
        delay = map_delay(map_words[n >> 3])
        whole = delay >> 8
        phase = (delay & 255) >> 4
        taps = []
        for t in (-1, 0, 1, 2):
            index = n + whole + t
            if clamp:
                taps.append(raw[min(max(index, 0), SAMPLES - 1)])
            elif 0 <= index < SAMPLES:
                taps.append(raw[index])
            else:
                taps.append((0, 0))
        for part in (0, 1):
            total = sum(h * int(tap[part]) for h, tap in zip(COEFFICIENTS[phase], taps))
            value = (total + 128) >> 8
            if value != sat8(value):
                saturated += 1
            out[n, part] = sat8(value)
    return out, saturated


# ONE CORE, THREE ROUNDS

def align_core(raw, ref, cfg=RESET_CONFIG):
    """Align one signature against its core's reference.

    raw and ref are 512 64-bit words or (2048, 2) sample arrays. Returns a dict with
    "aligned" (512 words of a_3), "map" (256 words of the round-3 map) and "rounds",
    one dict per round with the correlation, estimates, peaks, base, fit details,
    map words, aligned words and saturation count.
    """
    raw = as_samples(raw)
    ref = as_samples(ref)
    cfg = cfg or RESET_CONFIG
    measurement = raw
    base = [0] * SEGMENTS
    rounds = []
    for round_number in range(1, ROUNDS + 1):
        real, imag = correlate(measurement, ref)
        estimates = []
        peaks = []
        lags = []
        for k in range(SEGMENTS):
            lag, y0, _, estimate = peak([magnitude(re, im) for re, im in zip(real[k], imag[k])])
            lags.append(lag)
            peaks.append(y0)
            estimates.append(estimate)
        words, details = fit(estimates, peaks, base, round_number, cfg)
        aligned, saturated = resample(raw, words, cfg.edge_clamp)
        rounds.append({
            "round": round_number,
            "real": real,
            "imag": imag,
            "lag": lags,
            "est": estimates,
            "peak": peaks,
            "base": base,
            "map": words,
            "aligned": samples_to_words(aligned),
            "saturated": saturated,
            **details,
        })
        measurement = aligned
        base = base_from_map(words)
    return {"aligned": rounds[-1]["aligned"], "map": rounds[-1]["map"], "rounds": rounds}


if __name__ == "__main__":
    for phase, row in enumerate(COEFFICIENTS):
        print(f"{phase:2d} " + " ".join(f"{h:5d}" for h in row) + f"   sum {sum(row)}")
