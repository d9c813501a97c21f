# Barwon-BDM reference model tests

import filecmp
import math
import os
import random
import subprocess
import sys
from fractions import Fraction

# Keep numpy to one thread
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy
import pytest

import barwon_model as model
import burst_generator as generator

MODEL_DIRECTORY = os.path.dirname(os.path.abspath(__file__))
CASES_DIRECTORY = os.path.join(os.path.dirname(MODEL_DIRECTORY), "tests", "cases")

CORDIC_TOLERANCE = 6
TIMING_TOLERANCE = 1 / 16
FREQUENCY_TOLERANCE = 0.0012
PILOTED_SYMBOLS = (152, 300, 1023, 1024)
UNPILOTED_SYMBOLS = (128, 129, 151)


def angle_error(angle, y, x):
    reference = math.atan2(y, x) * 32768 / math.pi
    return (angle - reference + 32768) % 65536 - 32768


def count_errors(words, burst):
    bits = model.BITS_PER_SYMBOL[burst.modulation]
    errors = 0
    for word, label in zip(words, burst.labels):
        sent = [(label >> (bits - 1 - b)) & 1 for b in range(bits)]
        errors += sum(1 for a, b in zip(model.hard_bits(word, burst.modulation), sent) if a != b)
    return errors, bits * len(words)


def run_bursts(seed, modulation, symbol_counts, repeats, snr_db):
    rng = numpy.random.default_rng(seed)
    errors = 0
    bits = 0
    for _ in range(repeats):
        for symbols in symbol_counts:
            burst = generator.make_burst(rng, modulation, symbols, snr_db=snr_db)
            burst_errors, burst_bits = count_errors(model.burst_llrs(burst.samples, modulation), burst)
            errors += burst_errors
            bits += burst_bits
    return errors, bits


def test_cordic_matches_atan2():
    rng = random.Random(1)
    worst = 0
    for _ in range(20000):
        scale = 1 << rng.randrange(13, 29)
        x = rng.randrange(-scale, scale)
        y = rng.randrange(-scale, scale)
        if max(abs(x), abs(y)) < 8192:
            continue
        worst = max(worst, abs(angle_error(model.cordic_angle(x, y), y, x)))
    print("CORDIC worst error %.2f LSB of 2^-16 turn" % worst)
    assert worst <= CORDIC_TOLERANCE

    # Check the axes and the zero vector
    assert model.cordic_angle(0, 0) == 0
    assert abs(model.cordic_angle(10000, 0)) <= 2
    assert abs(model.cordic_angle(0, 10000) - 16384) <= 2
    assert abs(model.wrap(model.cordic_angle(-10000, 0) + 32768)) <= 2
    assert abs(model.cordic_angle(0, -10000) + 16384) <= 2


def test_rotation_table():
    table = model.rotation_table()
    assert len(table) == 1024
    assert table[0] == (511, 0)
    assert table[256] == (0, 511)
    assert table[512] == (-511, 0)
    assert table[768] == (0, -511)
    for cosine, sine in table:
        assert abs(math.hypot(cosine, sine) - 511) < 1.0


def test_farrow_exact_on_cubics():
    rng = random.Random(2)
    checked = 0
    for _ in range(3000):
        coefficients = [Fraction(rng.randrange(-8, 9), rng.choice((1, 2, 3, 6))) for _ in range(4)]

        def polynomial(t):
            return sum(c * t ** k for k, c in enumerate(coefficients))

        points = [polynomial(t) for t in (-1, 0, 1, 2)]
        if any(p.denominator != 1 or abs(p) > 120 for p in points):
            continue
        values = [int(p) for p in points]
        for mu in range(256):
            exact = 6 * polynomial(Fraction(mu, 256))
            result = model.farrow(*values, mu)
            assert exact - 3 < result <= exact, (coefficients, mu, result, float(exact))
        assert model.farrow(*values, 0) == 6 * values[1]
        checked += 1
    print("Farrow checked %d cubics at every fraction" % checked)
    assert checked >= 100


def test_demapper_picks_nearest_point():
    rng = random.Random(3)
    checked = 0
    for modulation in (model.QPSK, model.PSK8, model.APSK16):
        points = model.constellation(modulation, 29, 82)
        bits = model.BITS_PER_SYMBOL[modulation]
        for _ in range(4000):
            u_in_phase = rng.randrange(-150, 151)
            u_quadrature = rng.randrange(-150, 151)
            distances = []
            for cosine, sine, label, radius in points:
                if modulation == model.APSK16:
                    x = radius * cosine / 256
                    y = radius * sine / 256
                    distances.append(((u_in_phase - x) ** 2 + (u_quadrature - y) ** 2, label))
                else:
                    angle = math.atan2(sine, cosine)
                    distances.append((-(u_in_phase * math.cos(angle) + u_quadrature * math.sin(angle)), label))
            distances.sort()

            # Skip points within the error of the rounded directions of a boundary
            magnitude = math.hypot(u_in_phase, u_quadrature)
            if modulation == model.APSK16:
                margin = 0.008 * 82 * magnitude + 2
            else:
                margin = 0.01 * magnitude + 0.01
            if distances[1][0] - distances[0][0] < margin:
                continue
            llrs = model.demap(u_in_phase, u_quadrature, modulation, 29, 82)
            label = distances[0][1]
            assert all(-31 <= llr <= 31 for llr in llrs)
            decided = [1 if llr < 0 else 0 for llr in llrs]
            assert decided == [(label >> (bits - 1 - b)) & 1 for b in range(bits)]
            checked += 1
    print("demapper checked %d points" % checked)


def test_soft_word_framing():
    rng = numpy.random.default_rng(4)
    for symbols, modulation in ((128, model.QPSK), (152, model.PSK8), (1024, model.APSK16)):
        burst = generator.make_burst(rng, modulation, symbols)
        words = model.burst_llrs(burst.samples, modulation)
        pilot_blocks = (symbols - 24) // 128
        assert len(words) == symbols - 32 - 16 * pilot_blocks
        assert [word.first for word in words].count(True) == 1 and words[0].first
        assert [word.last for word in words].count(True) == 1 and words[-1].last
        assert all(word.count == model.BITS_PER_SYMBOL[modulation] - 1 for word in words)
        unused = model.BITS_PER_SYMBOL[modulation]
        assert all(llr == 0 for word in words for llr in word.llr[unused:])
        value = model.soft_word_value(words[0])
        assert value >> 28 == 0
        assert (value >> 24) & 3 == model.BITS_PER_SYMBOL[modulation] - 1
        assert (value >> 26) & 1 == 1


def test_estimators_recover_offsets():
    rng = numpy.random.default_rng(5)
    worst_timing = 0.0
    worst_frequency = 0.0
    for k in range(30):
        symbols = (128, 151, 300, 1023, 1024)[k % 5]
        modulation = k % 3
        burst = generator.make_burst(rng, modulation, symbols, snr_db=20.0)
        timing = model.timing_stage(burst.samples)
        frequency = model.frequency_stage(burst.samples, symbols, timing)
        worst_timing = max(worst_timing, abs(timing / 256 - burst.timing_offset))
        worst_frequency = max(worst_frequency, abs(frequency / 65536 - burst.frequency_offset))
    print("worst timing error %.4f sample, worst frequency error %.5f cycle per symbol"
          % (worst_timing, worst_frequency))
    assert worst_timing <= TIMING_TOLERANCE
    assert worst_frequency <= FREQUENCY_TOLERANCE


@pytest.mark.parametrize("modulation", [model.QPSK, model.PSK8, model.APSK16])
def test_hard_decisions_at_20db(modulation):
    errors, bits = run_bursts(10 + modulation, modulation, PILOTED_SYMBOLS, 2, 20.0)
    print("modulation %d at 20 dB: %d errors in %d bits" % (modulation, errors, bits))
    assert errors == 0


# Bursts without a pilot block rely on the frequency word alone for up to 134 symbols
@pytest.mark.parametrize("modulation", [
    model.QPSK,
    pytest.param(model.PSK8, marks=pytest.mark.xfail(strict=True, reason="no pilot block")),
    pytest.param(model.APSK16, marks=pytest.mark.xfail(strict=True, reason="no pilot block")),
])
def test_hard_decisions_without_pilots_at_20db(modulation):
    errors, bits = run_bursts(20 + modulation, modulation, UNPILOTED_SYMBOLS, 4, 20.0)
    print("modulation %d without pilots at 20 dB: %d errors in %d bits" % (modulation, errors, bits))
    assert errors == 0


def test_bit_error_rates():
    limits = {12.0: (1e-3, 3e-2, 8e-2), 20.0: (0.0, 0.0, 3e-4)}
    for snr_db, bounds in limits.items():
        for modulation in (model.QPSK, model.PSK8, model.APSK16):
            errors, bits = run_bursts(30 + modulation, modulation, (1024, 300), 3, snr_db)
            rate = errors / bits
            print("BER at %.0f dB, modulation %d: %.2e (%d of %d bits)"
                  % (snr_db, modulation, rate, errors, bits))
            assert rate <= bounds[modulation]


def test_committed_cases_are_current(tmp_path):
    script = os.path.join(MODEL_DIRECTORY, "make_cases.py")
    subprocess.run([sys.executable, script, "--output", str(tmp_path)], check=True)
    generated = sorted(os.listdir(tmp_path))
    assert generated
    for name in generated:
        committed = os.path.join(CASES_DIRECTORY, name)
        assert os.path.exists(committed), "missing " + committed
        assert filecmp.cmp(committed, os.path.join(tmp_path, name), shallow=False), name
