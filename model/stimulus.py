# Bubaque-IRX sample-bus stimulus

import cmath
import math
import random
from collections import namedtuple

GOLAY_A = 0x47B7
GOLAY_B = 0xB8B7

GATES = 128
SLOTS = 16
CODE_LENGTH = 16
PULSE_CHIPS = GATES + CODE_LENGTH - 1

PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))

# One scatterer: gate, Doppler bin (may be fractional), amplitude in sample
# units, direction cosines, and a starting phase in turns.
Echo = namedtuple("Echo", "gate bin amplitude l m phase", defaults=(0.0, 0.0, 0.0))


# Words

def control(word):
    return (word & 0xFFFF, 1)


def clip(value):
    return max(-127, min(127, value))


def sample(i, q):
    return (((clip(q) & 0xFF) << 8) | (clip(i) & 0xFF), 0)


def idle(count):
    return [(0, 0)] * count


def drive(receiver, words):
    for data, tag in words:
        receiver.word(data, tag)


# Packets

def pulse_header(code, pair, start=False):
    return [control((1 << 12) | ((code & 1) << 11) | (int(bool(start)) << 10) | (pair & 0xFF))]


def code_pair_packet(code_a=GOLAY_A, code_b=GOLAY_B):
    return [control(2 << 12), control(code_a), control(code_b)]


def gate_window_packet(gate_offset, repeats):
    if not 1 <= repeats <= 16:
        raise ValueError("repeats must be 1 to 16")
    return [control(3 << 12), control(gate_offset & 0x3FF), control(repeats - 1)]


def threshold_packet(threshold):
    return [control(4 << 12), control(threshold >> 16), control(threshold)]


def positions_packet(positions):
    return [control(5 << 12)] + [control(p) for p in positions]


def fit_matrix_packet(fit_l, fit_m):
    return [control(6 << 12)] + [control(g) for g in list(fit_l) + list(fit_m)]


def echo_limit_packet(limit):
    return [control(7 << 12), control(limit)]


def configuration(code_a=GOLAY_A, code_b=GOLAY_B, gate_offset=0, repeats=1,
                  threshold=0xFFFFFFFF, positions=(0,) * 6, echo_limit=0, fit=None):
    """All six configuration packets back to back; fit defaults to fit_matrix(positions)."""
    if fit is None:
        fit = fit_matrix(positions)
    return (code_pair_packet(code_a, code_b) + gate_window_packet(gate_offset, repeats)
            + threshold_packet(threshold) + positions_packet(positions)
            + fit_matrix_packet(*fit) + echo_limit_packet(echo_limit))


# Array geometry

def positions_from_wavelengths(antennas):
    """x1, y1, x2, y2, x3, y3 in 1/1024 wavelength from three (x, y) in wavelengths."""
    words = []
    for x, y in antennas:
        words.extend((int(round(x * 1024)), int(round(y * 1024))))
    return words


def antenna_offsets(positions):
    """(x, y) in wavelengths of antennas 0 to 3."""
    return [(0.0, 0.0)] + [(positions[2 * k] / 1024.0, positions[2 * k + 1] / 1024.0)
                           for k in range(3)]


def baselines(positions):
    offsets = antenna_offsets(positions)
    return [(offsets[a][0] - offsets[b][0], offsets[a][1] - offsets[b][1]) for a, b in PAIRS]


def fit_matrix(positions):
    """G = round(P * 4096) with P the pseudo-inverse of the six baselines in wavelengths."""
    rows = baselines(positions)
    sxx = sum(bx * bx for bx, _ in rows)
    sxy = sum(bx * by for bx, by in rows)
    syy = sum(by * by for _, by in rows)
    determinant = sxx * syy - sxy * sxy
    if abs(determinant) < 1e-12:
        return [0] * 6, [0] * 6
    fit_l = []
    fit_m = []
    for bx, by in rows:
        pl = (syy * bx - sxy * by) / determinant
        pm = (sxx * by - sxy * bx) / determinant
        fit_l.append(int(math.floor(pl * 4096 + 0.5)))
        fit_m.append(int(math.floor(pm * 4096 + 0.5)))
    if any(not -32768 <= g <= 32767 for g in fit_l + fit_m):
        raise ValueError("fit matrix does not fit 16 bits; baselines too short")
    return fit_l, fit_m


# Pulses

def code_chips(code):
    return [1 if (code >> i) & 1 else -1 for i in range(CODE_LENGTH)]


def pulse_field(code, pair, echoes, positions=(0,) * 6, gate_offset=0):
    """Noise-free complex chips [antenna][chip] of one pulse, before rounding."""
    chips = gate_offset + PULSE_CHIPS
    offsets = antenna_offsets(positions)
    signs = code_chips(code)
    field = [[0j] * chips for _ in range(4)]
    for echo in echoes:
        if not 0 <= echo.gate < GATES:
            raise ValueError("echo gate must be 0 to 127")
        base = echo.amplitude * cmath.exp(2j * math.pi * (echo.phase + echo.bin * pair / SLOTS))
        for a, (x, y) in enumerate(offsets):
            value = base * cmath.exp(2j * math.pi * (x * echo.l + y * echo.m))
            row = field[a]
            start = gate_offset + echo.gate
            for i in range(CODE_LENGTH):
                row[start + i] += value * signs[i]
    return field


def pulse_samples(code, pair, echoes, positions=(0,) * 6, gate_offset=0, noise=0.0, rng=None,
                  extra_chips=0):
    """Sample words of one pulse, antennas 0 to 3 per chip, rounded and clipped to -127..127."""
    field = pulse_field(code, pair, echoes, positions, gate_offset)
    if noise and rng is None:
        rng = random.Random(1)
    words = []
    for n in range(len(field[0])):
        for a in range(4):
            value = field[a][n]
            re = value.real
            im = value.imag
            if noise:
                re += rng.gauss(0.0, noise)
                im += rng.gauss(0.0, noise)
            # round() is symmetric, so A and B chips of one echo cancel exactly
            words.append(sample(int(round(re)), int(round(im))))
    return words + idle(4 * extra_chips)


def pulse(code, pair, echoes, positions=(0,) * 6, gate_offset=0, start=False, code_word=None,
          **options):
    """Header and samples of one pulse; code is 0 for A and 1 for B."""
    if code_word is None:
        code_word = GOLAY_B if code else GOLAY_A
    return pulse_header(code, pair, start) + pulse_samples(code_word, pair, echoes, positions,
                                                           gate_offset, **options)


def chip_samples(chips):
    """Sample words from explicit chips [chip][antenna] of (I, Q)."""
    words = []
    for chip in chips:
        for i, q in chip:
            words.append(sample(i, q))
    return words


# Dwells

def dwell(echoes, positions=(0,) * 6, gate_offset=0, repeats=1, code_a=GOLAY_A, code_b=GOLAY_B,
          noise=0.0, seed=1, gap=0, first_pair=0):
    """Words of a whole dwell: a dwell start, then A and B pulses of every pair."""
    rng = random.Random(seed)
    words = []
    for pair in range(first_pair, repeats * SLOTS):
        for code, code_word in ((0, code_a), (1, code_b)):
            words += pulse_header(code, pair, start=(code == 0 and pair == 0))
            words += pulse_samples(code_word, pair, echoes, positions, gate_offset,
                                   noise=noise, rng=rng)
            words += idle(gap)
    return words
