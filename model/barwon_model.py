# Barwon-BDM reference model

import math
from collections import namedtuple

QPSK = 0
PSK8 = 1
APSK16 = 2

BITS_PER_SYMBOL = {QPSK: 2, PSK8: 3, APSK16: 4}
LLR_SHIFT = {QPSK: 10, PSK8: 10, APSK16: 7}

UNIQUE_WORD_DEFAULT = 0x9D2BC4E6_1E3C5A78
PILOT_DEFAULT = 0x6A95F00F
RADIUS_INNER_DEFAULT = 29
RADIUS_OUTER_DEFAULT = 82

UNIQUE_WORD_SYMBOLS = 32
PILOT_SYMBOLS = 16
PILOT_SPACING = 128
PILOT_START = 8
FREQUENCY_LAGS = 8

CORDIC_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

# Constellations as (Ck, Sk, label); 16APSK adds the ring (0 inner, 1 outer)
QPSK_POINTS = (
    (181, 181, 0b00),
    (-181, 181, 0b10),
    (-181, -181, 0b11),
    (181, -181, 0b01),
)

PSK8_POINTS = (
    (256, 0, 0b000),
    (181, 181, 0b001),
    (0, 256, 0b011),
    (-181, 181, 0b010),
    (-256, 0, 0b110),
    (-181, -181, 0b111),
    (0, -256, 0b101),
    (181, -181, 0b100),
)

APSK16_POINTS = (
    (181, 181, 0b1100, 0),
    (-181, 181, 0b1110, 0),
    (-181, -181, 0b1111, 0),
    (181, -181, 0b1101, 0),
    (247, 66, 0b0100, 1),
    (181, 181, 0b0000, 1),
    (66, 247, 0b1000, 1),
    (-66, 247, 0b1010, 1),
    (-181, 181, 0b0010, 1),
    (-247, 66, 0b0110, 1),
    (-247, -66, 0b0111, 1),
    (-181, -181, 0b0011, 1),
    (-66, -247, 0b1011, 1),
    (66, -247, 0b1001, 1),
    (181, -181, 0b0001, 1),
    (247, -66, 0b0101, 1),
)

SoftWord = namedtuple("SoftWord", ["llr", "count", "first", "last"])


def wrap(value):
    return ((value + 32768) & 0xFFFF) - 32768


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


# Angle of the vector (x, y), that is atan2(y, x)
def cordic_angle(x, y):
    if x == 0 and y == 0:
        return 0

    # Normalize into 15 bits
    shift = 0
    while not (-16384 <= (x >> shift) <= 16383 and -16384 <= (y >> shift) <= 16383):
        shift += 1
    x >>= shift
    y >>= shift

    # Fold into the right half plane
    angle = 0
    if x < 0:
        x = -x
        y = -y
        angle = 32768

    # Rotate towards the x axis
    for i, step in enumerate(CORDIC_TABLE):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            angle += step
        else:
            x, y = x - (y >> i), y + (x >> i)
            angle -= step

    return wrap(angle)


def _round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


_ROTATION_TABLE = None


# Build the 1,024-entry cosine and sine table
def rotation_table():
    global _ROTATION_TABLE
    if _ROTATION_TABLE is None:
        entries = []
        for k in range(1024):
            cosine = _round_away(511 * math.cos(2 * math.pi * k / 1024))
            sine = _round_away(511 * math.sin(2 * math.pi * k / 1024))
            entries.append((cosine, sine))
        _ROTATION_TABLE = tuple(entries)
    return _ROTATION_TABLE


def rotation_entry(phase):
    return rotation_table()[(phase & 0xFFFF) >> 6]


def _sample(samples, i):
    if 0 <= i < len(samples):
        return samples[i]
    return (0, 0)


def timing_sums(samples):
    count = len(samples)
    power_sum = 0
    cross_sum = 0
    for i in range(count):
        in_phase, quadrature = samples[i]
        power = in_phase * in_phase + quadrature * quadrature
        if i & 1:
            power_sum -= power
        else:
            power_sum += power
    for i in range(count - 1):
        in_phase, quadrature = samples[i]
        next_in_phase, next_quadrature = samples[i + 1]
        cross = in_phase * next_in_phase + quadrature * next_quadrature
        if i & 1:
            cross_sum -= cross
        else:
            cross_sum += cross
    return power_sum, cross_sum


# Estimate the timing offset in 1/256 sample
def timing_stage(samples):
    power_sum, cross_sum = timing_sums(samples)
    angle = cordic_angle(power_sum, cross_sum)
    return angle >> 7


def pilot_blocks(symbols):
    return (symbols - 24) // PILOT_SPACING


# Known segments as (first symbol, length)
def known_segments(symbols):
    segments = [(0, UNIQUE_WORD_SYMBOLS)]
    for j in range(1, pilot_blocks(symbols) + 1):
        segments.append((PILOT_SPACING * j + PILOT_START, PILOT_SYMBOLS))
    return segments


def pattern_signs(code):
    real_sign = -1 if code & 2 else 1
    imaginary_sign = -1 if code & 1 else 1
    return real_sign, imaginary_sign


# Pattern signs of every symbol of segment k
def segment_pattern(k, unique_word, pilot):
    if k == 0:
        return [pattern_signs((unique_word >> (2 * n)) & 3) for n in range(UNIQUE_WORD_SYMBOLS)]
    return [pattern_signs((pilot >> (2 * n)) & 3) for n in range(PILOT_SYMBOLS)]


def strip(value, signs):
    in_phase, quadrature = value
    real_sign, imaginary_sign = signs
    return (real_sign * in_phase + imaginary_sign * quadrature,
            real_sign * quadrature - imaginary_sign * in_phase)


def frequency_correlation(samples, symbols, timing, unique_word, pilot):
    real_sum = 0
    imaginary_sum = 0
    for k, (first, length) in enumerate(known_segments(symbols)):
        signs = segment_pattern(k, unique_word, pilot)
        stripped = []
        for n in range(length):
            y_in_phase, y_quadrature = interpolate(samples, first + n, timing)
            stripped.append(strip((y_in_phase >> 3, y_quadrature >> 3), signs[n]))

        # Give every lag the same number of pairs
        for n in range(FREQUENCY_LAGS, length):
            current_real, current_imaginary = stripped[n]
            for lag in range(1, FREQUENCY_LAGS + 1):
                past_real, past_imaginary = stripped[n - lag]
                real_sum += current_real * past_real + current_imaginary * past_imaginary
                imaginary_sum += current_imaginary * past_real - current_real * past_imaginary
    return real_sum, imaginary_sum


# Estimate the frequency offset in 2^-16 cycles per symbol
def frequency_stage(samples, symbols, timing, unique_word=UNIQUE_WORD_DEFAULT, pilot=PILOT_DEFAULT):
    real_sum, imaginary_sum = frequency_correlation(samples, symbols, timing, unique_word, pilot)
    angle = cordic_angle(real_sum, imaginary_sum)
    return (angle * 7282) >> 15


# Interpolate one component at fraction mu/256 after v0
def farrow(v_minus1, v0, v1, v2, mu):
    w3 = -v_minus1 + 3 * v0 - 3 * v1 + v2
    w2 = 3 * v_minus1 - 6 * v0 + 3 * v1
    w1 = -2 * v_minus1 - 3 * v0 + 6 * v1 - v2
    w0 = 6 * v0
    h2 = ((w3 * mu) >> 8) + w2
    h1 = ((h2 * mu) >> 8) + w1
    return sat(((h1 * mu) >> 8) + w0, 12)


# Interpolate symbol n at sample position 2n + timing/256
def interpolate(samples, n, timing):
    base = 2 * n + (timing >> 8)
    mu = timing & 255
    window = [_sample(samples, base + k) for k in (-1, 0, 1, 2)]
    y_in_phase = farrow(window[0][0], window[1][0], window[2][0], window[3][0], mu)
    y_quadrature = farrow(window[0][1], window[1][1], window[2][1], window[3][1], mu)
    return y_in_phase, y_quadrature


def correct_symbol(samples, n, timing, frequency):
    y_in_phase, y_quadrature = interpolate(samples, n, timing)

    # Derotate by the frequency word
    cosine, sine = rotation_entry(-frequency * n)
    g_in_phase = sat((y_in_phase * cosine - y_quadrature * sine) >> 9, 12)
    g_quadrature = sat((y_in_phase * sine + y_quadrature * cosine) >> 9, 12)
    return (sat((g_in_phase + 2) >> 2, 8), sat((g_quadrature + 2) >> 2, 8))


# Make every symbol and the pilot phases
def first_pass(samples, symbols, timing, frequency, unique_word=UNIQUE_WORD_DEFAULT, pilot=PILOT_DEFAULT):
    corrected = [correct_symbol(samples, n, timing, frequency) for n in range(symbols)]

    phases = []
    for k, (first, length) in enumerate(known_segments(symbols)):
        signs = segment_pattern(k, unique_word, pilot)
        real_sum = 0
        imaginary_sum = 0
        for n in range(length):
            real_part, imaginary_part = strip(corrected[first + n], signs[n])
            real_sum += real_part
            imaginary_sum += imaginary_part
        phases.append(cordic_angle(real_sum, imaginary_sum))
    return corrected, phases


def segment_centre(k):
    return 16 + PILOT_SPACING * k


# A pilot block that the burst does not hold whole carries data
def is_data_symbol(n, symbols):
    if n < UNIQUE_WORD_SYMBOLS:
        return False
    block = n // PILOT_SPACING
    offset = n % PILOT_SPACING
    in_block = PILOT_START <= offset < PILOT_START + PILOT_SYMBOLS
    return not (1 <= block <= pilot_blocks(symbols) and in_block)


def data_symbols(symbols):
    return [n for n in range(symbols) if is_data_symbol(n, symbols)]


# Interpolate the pilot phases, extrapolating beyond the last pilot block
def phase_at(n, phases):
    last = len(phases) - 1
    if last == 0 or n <= segment_centre(0):
        return phases[0]
    k = min((n - 16) >> 7, last - 1)
    distance = n - segment_centre(k)
    step = wrap(phases[k + 1] - phases[k])
    return wrap(phases[k] + ((step * distance) >> 7))


def constellation(modulation, radius_inner, radius_outer):
    if modulation == QPSK:
        return [(c, s, label, 0) for c, s, label in QPSK_POINTS]
    if modulation == PSK8:
        return [(c, s, label, 0) for c, s, label in PSK8_POINTS]
    if modulation == APSK16:
        radii = (radius_inner, radius_outer)
        return [(c, s, label, radii[ring]) for c, s, label, ring in APSK16_POINTS]
    raise ValueError("illegal modulation %d" % modulation)


# Max-log LLRs of one derotated symbol, first bit first
def demap(u_in_phase, u_quadrature, modulation, radius_inner=RADIUS_INNER_DEFAULT,
          radius_outer=RADIUS_OUTER_DEFAULT):
    bits = BITS_PER_SYMBOL[modulation]
    best = [[None, None] for _ in range(bits)]
    for cosine, sine, label, radius in constellation(modulation, radius_inner, radius_outer):
        correlation = u_in_phase * cosine + u_quadrature * sine
        if modulation == APSK16:
            metric = ((radius * correlation) >> 7) - radius * radius
        else:
            metric = correlation
        for b in range(bits):
            value = (label >> (bits - 1 - b)) & 1
            if best[b][value] is None or metric > best[b][value]:
                best[b][value] = metric
    llrs = []
    for b in range(bits):
        difference = (best[b][0] - best[b][1]) >> LLR_SHIFT[modulation]
        llrs.append(max(-31, sat(difference, 6)))
    return llrs


def derotate(value, phase):
    in_phase, quadrature = value
    cosine, sine = rotation_entry(-phase)
    return ((in_phase * cosine - quadrature * sine) >> 9,
            (in_phase * sine + quadrature * cosine) >> 9)


# Derotate and demap every data symbol
def second_pass(corrected, phases, modulation, radius_inner=RADIUS_INNER_DEFAULT,
                radius_outer=RADIUS_OUTER_DEFAULT):
    indices = data_symbols(len(corrected))
    words = []
    for position, n in enumerate(indices):
        u_in_phase, u_quadrature = derotate(corrected[n], phase_at(n, phases))
        llrs = demap(u_in_phase, u_quadrature, modulation, radius_inner, radius_outer)
        llrs = tuple(llrs + [0] * (4 - len(llrs)))
        words.append(SoftWord(llrs, BITS_PER_SYMBOL[modulation] - 1,
                              position == 0, position == len(indices) - 1))
    return words


# Demodulate one burst of S = 2N samples
def burst_llrs(samples, modulation, unique_word=UNIQUE_WORD_DEFAULT, pilot=PILOT_DEFAULT,
               radius_inner=RADIUS_INNER_DEFAULT, radius_outer=RADIUS_OUTER_DEFAULT):
    symbols = len(samples) // 2
    timing = timing_stage(samples)
    frequency = frequency_stage(samples, symbols, timing, unique_word, pilot)
    corrected, phases = first_pass(samples, symbols, timing, frequency, unique_word, pilot)
    return second_pass(corrected, phases, modulation, radius_inner, radius_outer)


# Pack a soft word as soft_last, soft_first, soft_count and soft_llr
def soft_word_value(word):
    value = 0
    for k, llr in enumerate(word.llr):
        value |= (llr & 0x3F) << (6 * k)
    value |= (word.count & 3) << 24
    value |= int(word.first) << 26
    value |= int(word.last) << 27
    return value


def hard_bits(word, modulation):
    return [1 if llr < 0 else 0 for llr in word.llr[:BITS_PER_SYMBOL[modulation]]]
