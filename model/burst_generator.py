# Barwon-BDM burst generator

import math
from collections import namedtuple

import numpy

import barwon_model as model

ROLL_OFF = 0.25
PULSE_SPAN = 8
SAMPLE_RMS = 48.0
HEADER_SYNC_LOW = 0x1ACF
HEADER_SYNC_HIGH = 0xFC1D

Burst = namedtuple("Burst", [
    "modulation", "symbols", "samples", "labels", "unique_word", "pilot",
    "radius_inner", "radius_outer", "timing_offset", "frequency_offset", "phase", "snr_db",
])


def raised_cosine(t):
    t = numpy.asarray(t, dtype=float)
    pulse = numpy.sinc(t) * numpy.cos(math.pi * ROLL_OFF * t)
    denominator = 1.0 - (2.0 * ROLL_OFF * t) ** 2
    singular = numpy.abs(denominator) < 1e-9
    pulse = numpy.where(singular, math.pi / 4 * numpy.sinc(1.0 / (2.0 * ROLL_OFF)),
                        pulse / numpy.where(singular, 1.0, denominator))
    return numpy.where(numpy.abs(t) <= PULSE_SPAN, pulse, 0.0)


def root_raised_cosine(t):
    t = numpy.asarray(t, dtype=float)
    beta = ROLL_OFF
    pulse = numpy.empty_like(t)
    for index, value in enumerate(t):
        if abs(value) < 1e-9:
            pulse[index] = 1.0 - beta + 4.0 * beta / math.pi
        elif abs(abs(4.0 * beta * value) - 1.0) < 1e-9:
            pulse[index] = beta / math.sqrt(2.0) * (
                (1.0 + 2.0 / math.pi) * math.sin(math.pi / (4.0 * beta))
                + (1.0 - 2.0 / math.pi) * math.cos(math.pi / (4.0 * beta)))
        else:
            numerator = (math.sin(math.pi * value * (1.0 - beta))
                         + 4.0 * beta * value * math.cos(math.pi * value * (1.0 + beta)))
            pulse[index] = numerator / (math.pi * value * (1.0 - (4.0 * beta * value) ** 2))
    return pulse


# Unit-energy constellation points indexed by label
def constellation_by_label(modulation, radius_inner, radius_outer):
    points = {}
    if modulation == model.QPSK:
        for cosine, sine, label in model.QPSK_POINTS:
            points[label] = complex(cosine, sine) / 256.0
    elif modulation == model.PSK8:
        for k, (_, _, label) in enumerate(model.PSK8_POINTS):
            points[label] = complex(math.cos(k * math.pi / 4), math.sin(k * math.pi / 4))
    elif modulation == model.APSK16:
        scale = 1.0 / math.sqrt((4 * radius_inner ** 2 + 12 * radius_outer ** 2) / 16.0)
        for k, (_, _, label, ring) in enumerate(model.APSK16_POINTS):
            if ring == 0:
                angle = math.pi / 4 + k * math.pi / 2
                radius = radius_inner * scale
            else:
                angle = math.pi / 12 + (k - 4) * math.pi / 6
                radius = radius_outer * scale
            points[label] = radius * complex(math.cos(angle), math.sin(angle))
    else:
        raise ValueError("illegal modulation %d" % modulation)
    return points


def pattern_point(code):
    real_sign, imaginary_sign = model.pattern_signs(code)
    return complex(real_sign, imaginary_sign) / math.sqrt(2.0)


# Draw the labels and build the symbol sequence of one burst
def make_symbols(rng, modulation, symbols, unique_word, pilot, radius_inner, radius_outer):
    points = constellation_by_label(modulation, radius_inner, radius_outer)
    bits = model.BITS_PER_SYMBOL[modulation]
    data = model.data_symbols(symbols)
    labels = [int(value) for value in rng.integers(0, 1 << bits, size=len(data))]
    sequence = numpy.zeros(symbols, dtype=complex)

    for k, (first, length) in enumerate(model.known_segments(symbols)):
        pattern = unique_word if k == 0 else pilot
        for n in range(length):
            sequence[first + n] = pattern_point((pattern >> (2 * n)) & 3)

    for n, label in zip(data, labels):
        sequence[n] = points[label]
    return sequence, labels


# Shape at two samples per symbol, symbol n at sample 2n + offset
def shape(sequence, timing_offset):
    sample_count = 2 * len(sequence)
    positions = numpy.arange(sample_count)
    signal = numpy.zeros(sample_count, dtype=complex)
    for n, value in enumerate(sequence):
        first = max(0, int(math.floor(2 * (n - PULSE_SPAN) + timing_offset)))
        last = min(sample_count, int(math.ceil(2 * (n + PULSE_SPAN) + timing_offset)) + 1)
        times = (positions[first:last] - timing_offset) / 2.0 - n
        signal[first:last] += value * raised_cosine(times)
    return signal


# Make white noise shaped by the matched filter, unit variance per sample
def matched_noise(rng, sample_count):
    taps = root_raised_cosine(numpy.arange(-4 * PULSE_SPAN, 4 * PULSE_SPAN + 1) / 2.0)
    taps = taps / math.sqrt(numpy.sum(taps ** 2))
    extra = len(taps) - 1
    white = (rng.standard_normal(sample_count + extra)
             + 1j * rng.standard_normal(sample_count + extra)) / math.sqrt(2.0)
    return numpy.convolve(white, taps, mode="valid")


def quantize(signal):
    scale = SAMPLE_RMS / math.sqrt(float(numpy.mean(numpy.abs(signal) ** 2)))
    in_phase = numpy.clip(numpy.round(signal.real * scale), -128, 127).astype(int)
    quadrature = numpy.clip(numpy.round(signal.imag * scale), -128, 127).astype(int)
    return [(int(i), int(q)) for i, q in zip(in_phase, quadrature)]


# Make one burst of 2N samples as the lanes deliver it
def make_burst(rng, modulation, symbols, unique_word=model.UNIQUE_WORD_DEFAULT,
               pilot=model.PILOT_DEFAULT, radius_inner=model.RADIUS_INNER_DEFAULT,
               radius_outer=model.RADIUS_OUTER_DEFAULT, timing_offset=None,
               frequency_offset=None, phase=None, snr_db=20.0):
    if timing_offset is None:
        timing_offset = float(rng.uniform(-0.75, 0.75))
    if frequency_offset is None:
        frequency_offset = float(rng.uniform(-0.02, 0.02))
    if phase is None:
        phase = float(rng.uniform(-math.pi, math.pi))

    sequence, labels = make_symbols(rng, modulation, symbols, unique_word, pilot,
                                    radius_inner, radius_outer)
    signal = shape(sequence, timing_offset)

    # Turn the carrier, time in symbols
    times = numpy.arange(len(signal)) / 2.0
    signal = signal * numpy.exp(1j * (2 * math.pi * frequency_offset * times + phase))

    # Add noise at Es/N0
    noise_power = 10.0 ** (-snr_db / 10.0)
    signal = signal + math.sqrt(noise_power) * matched_noise(rng, len(signal))

    return Burst(modulation, symbols, quantize(signal), labels, unique_word, pilot,
                 radius_inner, radius_outer, timing_offset, frequency_offset, phase, snr_db)


def lane_word(sample):
    in_phase, quadrature = sample
    return ((in_phase & 0xFF) << 8) | (quadrature & 0xFF)


def format_word(modulation, symbols):
    return (modulation << 14) | symbols


def header_row(modulation, symbols):
    word = format_word(modulation, symbols)
    return [HEADER_SYNC_LOW, word, word ^ 0xFFFF, HEADER_SYNC_HIGH]


# Stripe the header and samples onto lanes 0 to 3, one list per row
def burst_rows(burst, filler=((0, 0), (0, 0))):
    rows = [header_row(burst.modulation, burst.symbols)]
    samples = list(burst.samples)
    samples.extend(filler[:(-len(samples)) % 4])
    for first in range(0, len(samples), 4):
        rows.append([lane_word(sample) for sample in samples[first:first + 4]])
    return rows


def row_value(row):
    value = 0
    for lane, word in enumerate(row):
        value |= word << (16 * lane)
    return value
