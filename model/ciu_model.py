#!/usr/bin/env python3
"""Bit-exact reference model of the Neckar-CIU integrator, with its self-test."""

import argparse
import cmath
import math
import random
import sys
from dataclasses import dataclass

PULSES = 32
CELLS = 64
SAMPLES = PULSES * CELLS
BANKS = 4
BANK_WORDS = 512
TABLE_ENTRIES = 256
POINTS = 32
WORDS_PER_CELL = 11
FRACTION_BITS = 10
MAGNITUDE_MAX = 65535
FFT_COMPONENT_BITS = 22


@dataclass
class Configuration:
    hypotheses: int
    range_steps: list
    slow_steps: list
    phase_steps: list
    window: list
    scaling: int


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sat16(value):
    if value > 32767:
        return 32767
    if value < -32768:
        return -32768
    return value


def pack_sample(in_phase, quadrature):
    return ((in_phase & 0xFFFF) << 16) | (quadrature & 0xFFFF)


def unpack_sample(word):
    return signed16(word >> 16), signed16(word)


def pack_table_entry(cosine, sine):
    return ((cosine & 0xFFFF) << 16) | (sine & 0xFFFF)


def sine_table():
    # Entry i rotates by +2*pi*i/256, so a phase step of 2048 moves a tone up one bin.
    table = []
    for index in range(TABLE_ENTRIES):
        angle = 2 * math.pi * index / TABLE_ENTRIES
        cosine = math.floor(32767 * math.cos(angle) + 0.5)
        sine = math.floor(32767 * math.sin(angle) + 0.5)
        table.append(pack_table_entry(cosine, sine))
    return table


# Memory organization

def bank_of(pulse, cell):
    return 2 * (cell & 1) + (pulse & 1)


def word_address(pulse, cell):
    return (pulse >> 1) * 32 + (cell >> 1)


def load_banks(samples):
    banks = [[0] * BANK_WORDS for _ in range(BANKS)]
    for index, word in enumerate(samples):
        pulse = index >> 6
        cell = index & 63
        banks[bank_of(pulse, cell)][word_address(pulse, cell)] = word
    return banks


def neighbour_reads(xi, yi):
    """Return the read of each bank for the 2x2 neighbourhood at (yi, xi).

    Each entry is (bank, address, row, column). Row and column place the word in
    the neighbourhood (row 1 is pulse yi + 1, column 1 is cell xi + 1). The
    address is None where the point lies outside the plane.
    """
    reads = []
    for bank in range(BANKS):
        cell_parity = bank >> 1
        pulse_parity = bank & 1
        cell = xi if (xi & 1) == cell_parity else xi + 1
        pulse = yi if (yi & 1) == pulse_parity else yi + 1
        address = None
        if 0 <= pulse < PULSES and 0 <= cell < CELLS:
            address = word_address(pulse, cell)
        reads.append((bank, address, pulse - yi, cell - xi))
    return reads


# Lane arithmetic

def interpolate(s00, s01, s10, s11, fx, fy):
    a0 = s00 + (((s01 - s00) * fx) >> 8)
    a1 = s10 + (((s11 - s10) * fx) >> 8)
    return a0 + (((a1 - a0) * fy) >> 8)


def rotate(in_phase, quadrature, entry):
    cosine = signed16(entry >> 16)
    sine = signed16(entry)
    real = sat16((in_phase * cosine - quadrature * sine) >> 15)
    imaginary = sat16((in_phase * sine + quadrature * cosine) >> 15)
    return real, imaginary


def apply_window(real, imaginary, coefficient):
    return (real * coefficient) >> 16, (imaginary * coefficient) >> 16


def magnitude(real, imaginary):
    a = abs(real)
    b = abs(imaginary)
    large = max(a, b)
    small = min(a, b)
    return min(MAGNITUDE_MAX, large + (small >> 2) + (small >> 3))


# FFT

def twiddle(m):
    angle = 2 * math.pi * m / POINTS
    return (math.floor(16384 * math.cos(angle) + 0.5),
            math.floor(-16384 * math.sin(angle) + 0.5))


TWIDDLES = [twiddle(m) for m in range(POINTS)]


def bit_reverse5(value):
    result = 0
    for _ in range(5):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def first_twiddle_index(q):
    k1 = q >> 4
    k2 = (q >> 3) & 1
    n3 = q & 7
    return n3 * (k1 + 2 * k2)


def second_twiddle_index(q):
    j1 = (q >> 2) & 1
    j2 = (q >> 1) & 1
    m3 = q & 1
    return 4 * m3 * (j1 + 2 * j2)


FIRST_TWIDDLE = [first_twiddle_index(q) for q in range(POINTS)]
SECOND_TWIDDLE = [second_twiddle_index(q) for q in range(POINTS)]
BIN_POSITION = [bit_reverse5(k) for k in range(POINTS)]

# span, -j on odd blocks, scaling bit
BUTTERFLY_STAGES = {
    "A": (16, False, 0),
    "B": (8, True, 1),
    "C": (4, False, 2),
    "D": (2, True, 3),
    "E": (1, False, 4),
}
STAGE_ORDER = ("A", "B", "T1", "C", "D", "T2", "E")


def butterfly_stage(real, imaginary, span, minus_j, shift):
    for base in range(0, POINTS, 2 * span):
        odd_block = (base // (2 * span)) & 1
        for n in range(base, base + span):
            ar = real[n]
            ai = imaginary[n]
            br = real[n + span]
            bi = imaginary[n + span]
            if minus_j and odd_block:
                br, bi = bi, -br
            real[n] = (ar + br) >> shift
            imaginary[n] = (ai + bi) >> shift
            real[n + span] = (ar - br) >> shift
            imaginary[n + span] = (ai - bi) >> shift


def twiddle_stage(real, imaginary, indices):
    for q in range(POINTS):
        wr, wi = TWIDDLES[indices[q]]
        ar = real[q]
        ai = imaginary[q]
        real[q] = (ar * wr - ai * wi + 8192) >> 14
        imaginary[q] = (ar * wi + ai * wr + 8192) >> 14


def fft32(real, imaginary, scaling, trace=None):
    """Transform 32 points in pulse order and return the bins in natural order."""
    real = list(real)
    imaginary = list(imaginary)
    for stage in STAGE_ORDER:
        if stage == "T1":
            twiddle_stage(real, imaginary, FIRST_TWIDDLE)
        elif stage == "T2":
            twiddle_stage(real, imaginary, SECOND_TWIDDLE)
        else:
            span, minus_j, bit = BUTTERFLY_STAGES[stage]
            butterfly_stage(real, imaginary, span, minus_j, (scaling >> bit) & 1)
        if trace is not None:
            trace.append((stage, list(real), list(imaginary)))
    return ([real[q] for q in BIN_POSITION],
            [imaginary[q] for q in BIN_POSITION])


# Output packing

def tag(plane_bit, hypothesis, cell, word):
    return ((plane_bit & 1) << 15) | (hypothesis << 10) | (cell << 4) | word


def pack_cell(magnitudes, plane_bit, hypothesis, cell):
    words = []
    for word in range(WORDS_PER_CELL):
        slots = magnitudes[3 * word:3 * word + 3]
        slots += [0] * (3 - len(slots))
        words.append((tag(plane_bit, hypothesis, cell, word) << 48)
                     | (slots[2] << 32) | (slots[1] << 16) | slots[0])
    return words


# Plane processing

def hypothesis_points(configuration, table, hypothesis):
    """Per-pulse terms of one hypothesis that do not depend on the cell."""
    range_step = signed16(configuration.range_steps[hypothesis])
    slow_step = signed16(configuration.slow_steps[hypothesis])
    phase_step = configuration.phase_steps[hypothesis] & 0xFFFF
    points = []
    for pulse in range(PULSES):
        x_offset = pulse * range_step
        y = pulse * slow_step
        phase = (pulse * phase_step) & 0xFFFF
        points.append((x_offset, y >> FRACTION_BITS, (y >> 2) & 0xFF,
                       table[phase >> 8], configuration.window[pulse]))
    return points


def cell_points(banks, points, cell):
    """Interpolate, rotate and window the 32 points of one output cell."""
    real = []
    imaginary = []
    for x_offset, yi, fy, entry, coefficient in points:
        x = (cell << FRACTION_BITS) + x_offset
        xi = x >> FRACTION_BITS
        fx = (x >> 2) & 0xFF
        neighbours = [[(0, 0), (0, 0)], [(0, 0), (0, 0)]]
        for bank, address, row, column in neighbour_reads(xi, yi):
            if address is not None:
                neighbours[row][column] = unpack_sample(banks[bank][address])
        (i00, q00), (i01, q01) = neighbours[0]
        (i10, q10), (i11, q11) = neighbours[1]
        vi = interpolate(i00, i01, i10, i11, fx, fy)
        vq = interpolate(q00, q01, q10, q11, fx, fy)
        ri, rq = rotate(vi, vq, entry)
        ui, uq = apply_window(ri, rq, coefficient)
        real.append(ui)
        imaginary.append(uq)
    return real, imaginary


def process_plane(samples, configuration, table, plane_bit):
    """Return the detector words of one plane in output order."""
    assert len(samples) == SAMPLES
    assert len(table) == TABLE_ENTRIES
    assert 1 <= configuration.hypotheses <= 32
    banks = load_banks(samples)
    words = []
    for hypothesis in range(configuration.hypotheses):
        points = hypothesis_points(configuration, table, hypothesis)
        for cell in range(CELLS):
            real, imaginary = cell_points(banks, points, cell)
            bins_real, bins_imaginary = fft32(real, imaginary, configuration.scaling)
            magnitudes = [magnitude(re, im) for re, im in zip(bins_real, bins_imaginary)]
            words += pack_cell(magnitudes, plane_bit, hypothesis, cell)
    return words


# Self-test

def fft32_float(values):
    """The array form in complex floating point with the quantized twiddles."""
    x = list(values)
    stages = []
    for stage in STAGE_ORDER:
        if stage in ("T1", "T2"):
            indices = FIRST_TWIDDLE if stage == "T1" else SECOND_TWIDDLE
            for q in range(POINTS):
                wr, wi = TWIDDLES[indices[q]]
                x[q] *= complex(wr, wi) / 16384
        else:
            span, minus_j, _ = BUTTERFLY_STAGES[stage]
            for base in range(0, POINTS, 2 * span):
                odd_block = (base // (2 * span)) & 1
                for n in range(base, base + span):
                    a = x[n]
                    b = x[n + span]
                    if minus_j and odd_block:
                        b *= -1j
                    x[n] = a + b
                    x[n + span] = a - b
        stages.append((stage, list(x)))
    return stages


def dft(values):
    return [sum(v * cmath.exp(-2j * math.pi * n * k / POINTS) for n, v in enumerate(values))
            for k in range(POINTS)]


def error_bound(peak, scaling):
    """Bound on the complex error of every bin against an exact DFT.

    The bound follows the error through the array form. A butterfly doubles the
    error, a scaled butterfly halves it again and adds up to half an LSB per
    component, and a twiddle adds half an LSB per component for rounding plus
    the signal magnitude times the worst twiddle quantization error.
    """
    # Rounding each twiddle component to 1/16384 moves the twiddle by at most
    # sqrt(2)/2 of 1/16384. The bound uses that figure and not the table itself,
    # so that a wrong table cannot widen it.
    rounding = math.sqrt(2) / 2
    quantization = rounding / 16384
    largest_twiddle = 1 + quantization
    error = 0.0
    amplitude = peak
    for stage in STAGE_ORDER:
        if stage in ("T1", "T2"):
            error = error * largest_twiddle + amplitude * quantization + rounding
            continue
        error *= 2
        amplitude *= 2
        if (scaling >> BUTTERFLY_STAGES[stage][2]) & 1:
            error = error / 2 + rounding
            amplitude /= 2
    return error


def check_address_mapping():
    seen = set()
    for pulse in range(PULSES):
        for cell in range(CELLS):
            seen.add((bank_of(pulse, cell), word_address(pulse, cell)))
    failures = 0
    if len(seen) != SAMPLES or max(address for _, address in seen) != BANK_WORDS - 1:
        failures += 1
    for yi in range(-3, PULSES + 2):
        for xi in range(-3, CELLS + 2):
            places = set()
            for bank, address, row, column in neighbour_reads(xi, yi):
                places.add((row, column))
                pulse = yi + row
                cell = xi + column
                inside = 0 <= pulse < PULSES and 0 <= cell < CELLS
                if inside != (address is not None):
                    failures += 1
                elif inside and (bank, address) != (bank_of(pulse, cell), word_address(pulse, cell)):
                    failures += 1
            if places != {(0, 0), (0, 1), (1, 0), (1, 1)}:
                failures += 1
    print(f"address mapping: {len(seen)} distinct sample places, {failures} failures")
    return failures == 0


def check_examples():
    """Worked examples of the specification."""
    impulse = [0] * POINTS
    impulse[1] = 1000
    impulse_real, impulse_imaginary = fft32(impulse, [0] * POINTS, 0x00)
    constant_real, constant_imaginary = fft32([1000] * POINTS, [0] * POINTS, 0x1F)
    x = (9 << FRACTION_BITS) + 5 * 0x0180
    results = {
        "bank and word of sample 329": ((bank_of(5, 9), word_address(5, 9)), (3, 68)),
        "weight at c = 9, p = 5": (((x >> FRACTION_BITS), (x >> 2) & 0xFF), (10, 224)),
        "reads at c = 9, p = 5": (sorted(neighbour_reads(10, 5)),
                                  [(0, 101, 1, 0), (1, 69, 0, 0), (2, 101, 1, 1), (3, 69, 0, 1)]),
        "interpolation": (interpolate(1000, 2000, 0, 0, 224, 0), 1875),
        "floor of a small negative difference": (interpolate(0, -1, 0, 0, 128, 0), -1),
        "twiddles W(1) and W(4)": ((TWIDDLES[1], TWIDDLES[4]), ((16069, -3196), (11585, -11585))),
        "constant input at SCALE 0x1F": ((constant_real[0], constant_imaginary[0],
                                          any(constant_real[1:]), any(constant_imaginary[1:])),
                                         (1000, 0, False, False)),
        "impulse bins 1 and 4": (((impulse_real[1], impulse_imaginary[1]),
                                  (impulse_real[4], impulse_imaginary[4])),
                                 ((981, -195), (707, -707))),
        "magnitude of bin 4": (magnitude(impulse_real[4], impulse_imaginary[4]), 971),
        "tag of word 10, cell 9, hypothesis 2": (tag(0, 2, 9, 10), 0x089A),
    }
    failures = [name for name, (seen, expected) in results.items() if seen != expected]
    print(f"worked examples: {len(results)} checked, {len(failures)} failures")
    for name in failures:
        print(f"  FAIL: {name}: {results[name][0]} against {results[name][1]}")
    return not failures


def check_fft_against_dft(rng):
    worst_ratio = 0.0
    worst_error = 0.0
    worst_case = None
    transforms = 0
    masks = [0x00, 0x1F, 0x03, 0x0C, 0x10] + [rng.randrange(32) for _ in range(5)]
    for scaling in masks:
        for trial in range(100):
            if trial % 4 == 0:
                amplitude = 32768
            elif trial % 4 == 1:
                amplitude = 100
            else:
                amplitude = rng.choice((1000, 8000, 30000))
            if trial % 4 == 3:
                bin_index = rng.randrange(POINTS)
                phase = rng.random() * 2 * math.pi
                real = [sat16(math.floor(amplitude * math.cos(2 * math.pi * bin_index * n / POINTS + phase) + 0.5))
                        for n in range(POINTS)]
                imaginary = [sat16(math.floor(amplitude * math.sin(2 * math.pi * bin_index * n / POINTS + phase) + 0.5))
                             for n in range(POINTS)]
            else:
                real = [rng.randrange(-amplitude, amplitude) for _ in range(POINTS)]
                imaginary = [rng.randrange(-amplitude, amplitude) for _ in range(POINTS)]
            bins_real, bins_imaginary = fft32(real, imaginary, scaling)
            reference = dft([complex(r, i) for r, i in zip(real, imaginary)])
            gain = 2.0 ** -bin(scaling).count("1")
            peak = max(abs(complex(r, i)) for r, i in zip(real, imaginary))
            bound = error_bound(peak, scaling)
            for k in range(POINTS):
                error = abs(complex(bins_real[k], bins_imaginary[k]) - reference[k] * gain)
                if error / bound > worst_ratio:
                    worst_ratio = error / bound
                    worst_case = (scaling, amplitude, k, error, bound)
                worst_error = max(worst_error, error)
            transforms += 1
    full_scale_bound = error_bound(32768 * math.sqrt(2), 0)
    print(f"FFT against DFT: {transforms} transforms, largest error {worst_error:.2f} LSB, "
          f"largest error over bound {worst_ratio:.3f}")
    print(f"  bound at full scale with SCALE 0x00: {full_scale_bound:.1f} LSB, "
          f"with SCALE 0x1F: {error_bound(32768 * math.sqrt(2), 0x1F):.2f} LSB")
    if worst_ratio > 1.0:
        scaling, amplitude, k, error, bound = worst_case
        print(f"  FAIL: SCALE 0x{scaling:02X} amplitude {amplitude} bin {k}: "
              f"error {error:.2f} above bound {bound:.2f}")
    return worst_ratio <= 1.0


def extreme_input(coefficients, component, sign):
    """Full-scale input that drives one linear output furthest towards sign."""
    real = []
    imaginary = []
    for c in coefficients:
        if component == 0:
            weight_real, weight_imaginary = c.real, -c.imag
        else:
            weight_real, weight_imaginary = c.imag, c.real
        real.append(32767 if weight_real * sign > 0 else -32768)
        imaginary.append(32767 if weight_imaginary * sign > 0 else -32768)
    return real, imaginary


def check_fft_growth(rng):
    impulses = []
    for n in range(POINTS):
        unit = [0j] * POINTS
        unit[n] = 1
        impulses.append(fft32_float(unit))
    inputs = [([32767] * POINTS, [32767] * POINTS),
              ([-32768] * POINTS, [-32768] * POINTS),
              ([32767 if n % 2 else -32768 for n in range(POINTS)], [-32768] * POINTS)]
    for _ in range(200):
        inputs.append(([rng.choice((32767, -32768)) for _ in range(POINTS)],
                       [rng.choice((32767, -32768)) for _ in range(POINTS)]))
    for stage_index in range(len(STAGE_ORDER)):
        for q in range(POINTS):
            coefficients = [impulses[n][stage_index][1][q] for n in range(POINTS)]
            for component in (0, 1):
                for sign in (1, -1):
                    inputs.append(extreme_input(coefficients, component, sign))
    highest = {stage: 0 for stage in STAGE_ORDER}
    lowest = {stage: 0 for stage in STAGE_ORDER}
    for real, imaginary in inputs:
        trace = []
        fft32(real, imaginary, 0, trace)
        for stage, stage_real, stage_imaginary in trace:
            highest[stage] = max(highest[stage], max(stage_real), max(stage_imaginary))
            lowest[stage] = min(lowest[stage], min(stage_real), min(stage_imaginary))
    limit = 1 << (FFT_COMPONENT_BITS - 1)
    passed = True
    print(f"FFT growth at SCALE 0x00: {len(inputs)} full-scale inputs")
    for stage in STAGE_ORDER:
        bits = max(highest[stage].bit_length(), (-lowest[stage] - 1).bit_length()) + 1
        print(f"  stage {stage:2}: {lowest[stage]:9d} .. {highest[stage]:8d}  ({bits}-bit signed)")
        if highest[stage] >= limit or lowest[stage] < -limit:
            passed = False
            print(f"  FAIL: stage {stage} exceeds {FFT_COMPONENT_BITS}-bit signed")
    return passed


def float_lane(samples, configuration, table, hypothesis, cell):
    """Bins of one cell in floating point, read straight from the plane.

    The interpolation weights, table entries and window are the quantized
    ones, so any difference from the fixed-point lane comes from rounding.
    """
    def sample(pulse, column):
        if 0 <= pulse < PULSES and 0 <= column < CELLS:
            return complex(*unpack_sample(samples[pulse * CELLS + column]))
        return 0j

    range_step = signed16(configuration.range_steps[hypothesis])
    slow_step = signed16(configuration.slow_steps[hypothesis])
    phase_step = configuration.phase_steps[hypothesis] & 0xFFFF
    points = []
    for pulse in range(PULSES):
        x = (cell << FRACTION_BITS) + pulse * range_step
        y = pulse * slow_step
        column = math.floor(x / 1024)
        row = math.floor(y / 1024)
        wx = math.floor((x - column * 1024) / 4) / 256
        wy = math.floor((y - row * 1024) / 4) / 256
        top = sample(row, column) * (1 - wx) + sample(row, column + 1) * wx
        bottom = sample(row + 1, column) * (1 - wx) + sample(row + 1, column + 1) * wx
        value = top * (1 - wy) + bottom * wy
        entry = table[((pulse * phase_step) & 0xFFFF) >> 8]
        rotated = value * complex(signed16(entry >> 16), signed16(entry)) / 32768
        rotated = complex(min(max(rotated.real, -32768), 32767), min(max(rotated.imag, -32768), 32767))
        points.append(rotated * configuration.window[pulse] / 65536)
    gain = 2.0 ** -bin(configuration.scaling).count("1")
    return [value * gain for value in dft(points)]


def check_lane_against_float(rng):
    """The whole lane against floating point on random planes and steps.

    Interpolation loses under 2 LSB per component, rotation adds 1 LSB per
    component and scales the error by the table magnitude, and the window adds
    1 LSB per component. The FFT then adds up the 32 point errors and its own
    error bound.
    """
    tables = [sine_table(), [rng.randrange(1 << 32) for _ in range(TABLE_ENTRIES)]]
    worst_ratio = 0.0
    worst_error = 0.0
    cells = 0
    for table in tables:
        largest_entry = max(abs(complex(signed16(entry >> 16), signed16(entry))) / 32768 for entry in table)
        point_error = 2 * math.sqrt(2) * largest_entry + 2 * math.sqrt(2)
        for scaling in (0x00, 0x1F, rng.randrange(32)):
            samples = [rng.randrange(1 << 32) for _ in range(SAMPLES)]
            configuration = Configuration(
                hypotheses=4,
                range_steps=[rng.randrange(1 << 16) if h % 2 else rng.randrange(-1536, 1536) & 0xFFFF
                             for h in range(32)],
                slow_steps=[rng.randrange(1 << 16) if h == 3 else rng.randrange(0, 2048) for h in range(32)],
                phase_steps=[rng.randrange(1 << 16) for _ in range(32)],
                window=[rng.randrange(1 << 16) for _ in range(PULSES)],
                scaling=scaling)
            banks = load_banks(samples)
            gain = 2.0 ** -bin(scaling).count("1")
            for hypothesis in range(configuration.hypotheses):
                points = hypothesis_points(configuration, table, hypothesis)
                for cell in range(0, CELLS, 3):
                    real, imaginary = cell_points(banks, points, cell)
                    bins_real, bins_imaginary = fft32(real, imaginary, scaling)
                    reference = float_lane(samples, configuration, table, hypothesis, cell)
                    peak = max(abs(complex(r, i)) for r, i in zip(real, imaginary))
                    bound = POINTS * point_error * gain + error_bound(peak, scaling)
                    for k in range(POINTS):
                        error = abs(complex(bins_real[k], bins_imaginary[k]) - reference[k])
                        worst_error = max(worst_error, error)
                        worst_ratio = max(worst_ratio, error / bound)
                    cells += 1
    print(f"lane against floating point: {cells} cells, largest error {worst_error:.1f} LSB, "
          f"largest error over bound {worst_ratio:.3f}")
    if worst_ratio > 1.0:
        print("  FAIL: the lane is outside its rounding bound")
    return worst_ratio <= 1.0


def plain_configuration(hypotheses, range_steps, phase_steps, scaling):
    return Configuration(
        hypotheses=hypotheses,
        range_steps=range_steps + [0] * (32 - hypotheses),
        slow_steps=[0x0400] * 32,
        phase_steps=phase_steps + [0] * (32 - hypotheses),
        window=[0xFFFF] * PULSES,
        scaling=scaling)


def peak_bins(words, hypotheses):
    """Return per (hypothesis, cell) the strongest bin and the magnitudes."""
    result = {}
    for base in range(0, len(words), WORDS_PER_CELL):
        cell_words = words[base:base + WORDS_PER_CELL]
        magnitudes = []
        for word in cell_words:
            magnitudes += [(word >> shift) & 0xFFFF for shift in (0, 16, 32)]
        magnitudes = magnitudes[:POINTS]
        word_tag = cell_words[0] >> 48
        hypothesis = (word_tag >> 10) & 0x1F
        cell = (word_tag >> 4) & 0x3F
        result[(hypothesis, cell)] = magnitudes
    assert len(result) == hypotheses * CELLS
    return result


def check_tones():
    """Tones through the whole plane path must land in the expected bins."""
    amplitude = 8000
    table = sine_table()
    failures = []

    def tone(bin_index, pulse, start):
        angle = 2 * math.pi * bin_index * pulse / POINTS + start
        return pack_sample(math.floor(amplitude * math.cos(angle) + 0.5),
                           math.floor(amplitude * math.sin(angle) + 0.5))

    # per-cell tones, plain and shifted by three bins
    tone_samples = [tone((5 * cell) % POINTS, pulse, 0.1 * cell)
                    for pulse in range(PULSES) for cell in range(CELLS)]
    configuration = plain_configuration(2, [0, 0], [0, 3 * 2048], 0x1F)
    bins = peak_bins(process_plane(tone_samples, configuration, table, 0), 2)
    for (hypothesis, cell), magnitudes in bins.items():
        expected = (5 * cell + 3 * hypothesis) % POINTS
        failures += judge_tone(magnitudes, expected, amplitude, f"tone h{hypothesis} cell {cell}")

    # target walking one cell per pulse, found by the matching range step
    walk_samples = [tone(7, pulse, 0.0) if cell == 5 + pulse else 0
                    for pulse in range(PULSES) for cell in range(CELLS)]
    configuration = plain_configuration(1, [0x0400], [0], 0x1F)
    bins = peak_bins(process_plane(walk_samples, configuration, table, 0), 1)
    failures += judge_tone(bins[(0, 5)], 7, amplitude, "walking target cell 5")

    print(f"tones: {len(failures)} failures")
    for failure in failures[:8]:
        print(f"  FAIL: {failure}")
    return not failures


def judge_tone(magnitudes, expected, amplitude, name):
    peak = max(range(POINTS), key=lambda k: magnitudes[k])
    leakage = max(magnitudes[k] for k in range(POINTS) if k != expected)
    # The magnitude estimate reads up to 7% high and 4% low.
    if peak != expected or not 0.95 * amplitude <= magnitudes[expected] <= 1.08 * amplitude:
        return [f"{name}: peak in bin {peak} ({magnitudes[peak]}), expected bin {expected}"]
    if leakage > 0.01 * amplitude:
        return [f"{name}: leakage {leakage} beside bin {expected}"]
    return []


def self_test(inject_fault):
    if inject_fault:
        TWIDDLES[1], TWIDDLES[3] = TWIDDLES[3], TWIDDLES[1]
        print("fault injected: twiddles W(1) and W(3) swapped")
    rng = random.Random(20240611)
    results = [
        check_address_mapping(),
        check_examples(),
        check_fft_against_dft(rng),
        check_fft_growth(rng),
        check_lane_against_float(rng),
        check_tones(),
    ]
    passed = all(results)
    print("SELF-TEST PASS" if passed else "SELF-TEST FAIL")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Neckar-CIU reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--inject-fault", action="store_true",
                        help="swap two twiddles first, so that the self-test must fail")
    arguments = parser.parse_args()
    if not arguments.self_test:
        parser.error("nothing to do: the model is used as a module or with --self-test")
    return self_test(arguments.inject_fault)


if __name__ == "__main__":
    sys.exit(main())
