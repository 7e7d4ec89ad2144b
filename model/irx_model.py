# Bubaque-IRX reference model

import sys
from operator import add, sub

GATES = 128
SLOTS = 16
ANTENNAS = 4
CODE_LENGTH = 16
PULSE_CHIPS = GATES + CODE_LENGTH - 1

CODE_A = 0
CODE_B = 1

PAYLOAD_WORDS = {1: 0, 2: 2, 3: 2, 4: 2, 5: 6, 6: 12, 7: 1}

TWIDDLE_C = (16384, 15137, 11585, 6270, 0, -6270, -11585, -15137)
TWIDDLE_S = (0, 6270, 11585, 15137, 16384, 15137, 11585, 6270)

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))

ACCUMULATION_FLAG = 1 << 13
ACCUMULATION_LIMIT = 1 << 14
WORD_LIMIT = 1 << 15


class ModelError(Exception):
    pass


# Arithmetic helpers

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def bitrev4(k):
    return ((k & 1) << 3) | ((k & 2) << 1) | ((k & 4) >> 1) | ((k & 8) >> 3)


BITREV4 = tuple(bitrev4(k) for k in range(SLOTS))


def decode_sample(data):
    i = signed(data & 0xFF, 8)
    q = signed((data >> 8) & 0xFF, 8)
    return max(i, -127), max(q, -127)


def code_chips(code):
    return [1 if (code >> i) & 1 else -1 for i in range(CODE_LENGTH)]


# Correlation

# I and Q travel packed in one integer (I + Q * 2^16) so that one list
# operation handles both.  Every partial sum stays within 16 bits, so the
# halves never interfere.

def _pack(i, q):
    return i + (q << 16)


def _unpack(value):
    i = ((value + 0x8000) & 0xFFFF) - 0x8000
    return i, (value - i) >> 16


def _correlate_packed(packed, code):
    if len(packed) < PULSE_CHIPS:
        raise ModelError("pulse has %d chips, correlation needs %d" % (len(packed), PULSE_CHIPS))
    total = [0] * GATES
    for i in range(CODE_LENGTH):
        operation = add if (code >> i) & 1 else sub
        total = list(map(operation, total, packed[i:i + GATES]))
    return total


def correlate(chips, code, gate_offset=0):
    """Correlator output of one antenna: 128 (I, Q) gates from chips (I, Q) of a pulse."""
    packed = [_pack(i, q) for i, q in chips[gate_offset:gate_offset + PULSE_CHIPS]]
    return [_unpack(v) for v in _correlate_packed(packed, code)]


# Integration

def integrate(stored, y, exponent, shift=0, first=False):
    """One pulse of one antenna into one slot.

    Returns the written slot (128 (I, Q)) and the largest |I| or |Q| written.
    first: A pulse of repeat 0, which writes rnd(y, e).
    Otherwise the result is rnd(stored, shift) + rnd(y, e), with shift = d for
    an A pulse of a later repeat and 0 for a B pulse.
    """
    written = []
    peak = 0
    for g in range(len(y)):
        yi, yq = y[g]
        if exponent:
            yi = rnd(yi, exponent)
            yq = rnd(yq, exponent)
        if not first:
            si, sq = stored[g]
            if shift:
                si = rnd(si, shift)
                sq = rnd(sq, shift)
            yi += si
            yq += sq
        written.append((yi, yq))
        magnitude = max(abs(yi), abs(yq))
        if magnitude > peak:
            peak = magnitude
    return written, peak


class Accumulator:
    """Cube and block exponents of one dwell."""

    def __init__(self, repeats, antennas=ANTENNAS):
        self.repeats = repeats
        self.antennas = antennas
        self.exponents = [0] * antennas
        self.flags = [False] * antennas
        self.rose = [False] * antennas
        self.cube = [[None] * SLOTS for _ in range(antennas)]
        self.peak = 0

    def add(self, code, pair, outputs):
        repeat, slot = divmod(pair, SLOTS)
        for a in range(self.antennas):
            exponent = self.exponents[a]
            if code == CODE_A and repeat == 0:
                written, peak = integrate(None, outputs[a], exponent, first=True)
            elif code == CODE_A:
                shift = 1 if self.rose[a] else 0
                written, peak = integrate(self.cube[a][slot], outputs[a], exponent, shift)
            else:
                written, peak = integrate(self.cube[a][slot], outputs[a], exponent)
            self.cube[a][slot] = written
            self.peak = max(self.peak, peak)
            if peak >= ACCUMULATION_FLAG:
                self.flags[a] = True
        if self.peak >= ACCUMULATION_LIMIT:
            raise ModelError("accumulation reached %d" % self.peak)

        # close the repeat after B of slot 15
        if code == CODE_B and slot == SLOTS - 1:
            last = repeat == self.repeats - 1
            for a in range(self.antennas):
                # The last repeat raises no exponent, because no later A pulse
                # would rescale the stored slots to match it.
                self.rose[a] = self.flags[a] and not last
                if self.rose[a]:
                    self.exponents[a] += 1
                self.flags[a] = False


def integrate_dwell(pulses, repeats, antennas=ANTENNAS):
    """Run (code, pair, outputs per antenna) pulses through one dwell's accumulator."""
    accumulator = Accumulator(repeats, antennas)
    for code, pair, outputs in pulses:
        accumulator.add(code, pair, outputs)
    return accumulator


# Doppler transform

def transform16(slots, trace=False):
    """16-point halved DIF transform of (I, Q) slots, returned in bin order.

    With trace, also returns the largest |I| or |Q| of any word written.
    """
    re = [v[0] for v in slots]
    im = [v[1] for v in slots]
    peak = max(max(re), -min(re), max(im), -min(im))
    for m in range(4):
        h = 8 >> m
        for start in range(0, SLOTS, 2 * h):
            for j in range(h):
                p = start + j
                q = p + h
                t = j << m
                ar = re[p]
                ai = im[p]
                br = re[q]
                bi = im[q]
                re[p] = (ar + br + 1) >> 1
                im[p] = (ai + bi + 1) >> 1
                dr = ar - br
                di = ai - bi
                c = TWIDDLE_C[t]
                s = TWIDDLE_S[t]
                re[q] = (dr * c + di * s + 16384) >> 15
                im[q] = (di * c - dr * s + 16384) >> 15
        peak = max(peak, max(re), -min(re), max(im), -min(im))
    bins = [(re[BITREV4[k]], im[BITREV4[k]]) for k in range(SLOTS)]
    if trace:
        return bins, peak
    return bins


def transform_cube(cube):
    """Spectra [antenna][gate][bin] of a cube [antenna][slot][gate]."""
    spectra = []
    for antenna in cube:
        gates = []
        for g in range(GATES):
            bins, peak = transform16([antenna[s][g] for s in range(SLOTS)], trace=True)
            if peak >= WORD_LIMIT:
                raise ModelError("transform word reached %d at gate %d" % (peak, g))
            gates.append(bins)
        spectra.append(gates)
    return spectra


# Detection

def cell_sum(cell, exponents):
    """S of one cell from its four (I, Q) values."""
    top = max(exponents)
    total = 0
    for (i, q), e in zip(cell, exponents):
        total += (abs(i) + abs(q)) >> (top - e)
    return total


def detect(spectra, exponents, threshold, echo_limit):
    """Gate amplitudes S, echoes (gate, bin, S) and the count not sent."""
    top = max(exponents)
    amplitudes = []
    echoes = []
    not_sent = 0
    for g in range(GATES):
        largest = 0
        for k in range(SLOTS):
            total = cell_sum([spectra[a][g][k] for a in range(ANTENNAS)], exponents)
            if total > largest:
                largest = total
            if (total << top) >= threshold:
                if len(echoes) < echo_limit:
                    echoes.append((g, k, total))
                else:
                    not_sent += 1
        amplitudes.append(largest)
    return amplitudes, echoes, not_sent


# Direction

def cross_spectra(cell):
    """Six (re, im) cross-spectra X_a conj(X_b) of four (I, Q) values."""
    result = []
    for a, b in PAIRS:
        ai, aq = cell[a]
        bi, bq = cell[b]
        result.append((ai * bi + aq * bq, aq * bi - ai * bq))
    return result


def cordic_phase(x, y):
    """Binary angle of x + jy, -32768 to 32767 for a full turn of 65536."""
    v = max(abs(x), abs(y))
    n = max(0, v.bit_length() - 16)
    x >>= n
    y >>= n
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 32768
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return signed(z, 16)


def apply_fit(matrix, phases):
    return sat16((sum(g * p for g, p in zip(matrix, phases)) + 4096) >> 13)


def unwrap(phases, positions, l0, m0):
    xs = (0, positions[0], positions[2], positions[4])
    ys = (0, positions[1], positions[3], positions[5])
    unwrapped = []
    for k, (a, b) in enumerate(PAIRS):
        bx = xs[a] - xs[b]
        by = ys[a] - ys[b]
        predicted = (bx * l0 + by * m0 + 256) >> 9
        turns = (predicted - phases[k] + 32768) >> 16
        unwrapped.append(phases[k] + 65536 * turns)
    return unwrapped


def fit_direction(phases, positions, fit_l, fit_m):
    """l and m (units of 2^-15) from six pair phases, positions x1..y3 and the fit matrix."""
    l0 = apply_fit(fit_l, phases)
    m0 = apply_fit(fit_m, phases)
    unwrapped = unwrap(phases, positions, l0, m0)
    return apply_fit(fit_l, unwrapped), apply_fit(fit_m, unwrapped)


def echo_direction(cell, settings):
    phases = [cordic_phase(re, im) for re, im in cross_spectra(cell)]
    return fit_direction(phases, settings.positions, settings.fit_l, settings.fit_m)


# Settings

class Settings:
    def __init__(self):
        self.code_a = 0x47B7
        self.code_b = 0xB8B7
        self.gate_offset = 0
        self.repeats = 1
        self.threshold = 0xFFFFFFFF
        self.positions = [0] * 6
        self.fit_l = [0] * 6
        self.fit_m = [0] * 6
        self.echo_limit = 0

    def copy(self):
        other = Settings()
        other.__dict__.update(self.__dict__)
        other.positions = list(self.positions)
        other.fit_l = list(self.fit_l)
        other.fit_m = list(self.fit_m)
        return other

    def apply(self, kind, payload):
        if kind == 2:
            self.code_a = payload[0]
            self.code_b = payload[1]
        elif kind == 3:
            self.gate_offset = payload[0] & 0x3FF
            self.repeats = (payload[1] & 0xF) + 1
        elif kind == 4:
            self.threshold = (payload[0] << 16) | payload[1]
        elif kind == 5:
            self.positions = [signed(w, 16) for w in payload]
        elif kind == 6:
            self.fit_l = [signed(w, 16) for w in payload[:6]]
            self.fit_m = [signed(w, 16) for w in payload[6:]]
        elif kind == 7:
            self.echo_limit = payload[0] & 0xFF


# Pass and report

def doppler_pass(cube, exponents, settings):
    """Spectra, gate amplitudes, echoes (gate, bin, S, l, m) and the count not sent."""
    spectra = transform_cube(cube)
    amplitudes, cells, not_sent = detect(spectra, exponents, settings.threshold, settings.echo_limit)
    echoes = []
    for g, k, total in cells:
        l, m = echo_direction([spectra[a][g][k] for a in range(ANTENNAS)], settings)
        echoes.append((g, k, total, l, m))
    return spectra, amplitudes, echoes, not_sent


def build_report(sequence, abandoned, exponents, amplitudes, echoes, flags, not_sent):
    words = [((sequence & 0xFF) << 8) | min(abandoned, 255)]
    words.append(exponents[0] | (exponents[1] << 4) | (exponents[2] << 8) | (exponents[3] << 12))
    index = 0
    for g in range(GATES):
        words.append(amplitudes[g] >> 2)
        while index < len(echoes) and echoes[index][0] == g:
            _, k, total, l, m = echoes[index]
            words.extend(((g << 8) | k, total >> 2, l & 0xFFFF, m & 0xFFFF))
            index += 1
    words.append((len(echoes) << 8) | flags)
    words.append(min(not_sent, 65535))
    if any(w < 0 or w > 0xFFFF for w in words):
        raise ModelError("report word out of 16 bits")
    return words


def parse_report(words):
    """Fields of one report as a dict; raises ModelError on a malformed report.

    An amplitude word can look like an echo's first word, so the echoes are
    placed by a search that keeps every count consistent with T0.
    """
    if len(words) < 132:
        raise ModelError("report of %d words" % len(words))
    sent = words[-2] >> 8
    body = words[2:-2]
    if len(body) != GATES + 4 * sent:
        raise ModelError("report has %d words for %d echoes" % (len(words), sent))

    def is_head(word, gate, last_bin, amplitude, size):
        return (word & 0x80F0) == 0 and word >> 8 == gate and (word & 0xF) > last_bin \
            and size <= amplitude

    failed = set()

    def place(position, gate, left):
        # place echoes as late as possible, and remember dead ends so that the search stays linear
        if gate == GATES:
            return [] if left == 0 else None
        if (position, gate) in failed:
            return None
        amplitude = body[position]
        choices = [position + 1]
        found = []
        cursor = position + 1
        last_bin = -1
        while len(found) < left and cursor + 4 <= len(body):
            head, size = body[cursor], body[cursor + 1]
            if not is_head(head, gate, last_bin, amplitude, size):
                break
            found.append(tuple(body[cursor:cursor + 4]))
            last_bin = head & 0xF
            cursor += 4
            choices.append(cursor)
        for count in range(len(choices)):
            rest = place(choices[count], gate + 1, left - count)
            if rest is not None:
                return [(gate, amplitude, found[:count])] + rest
        failed.add((position, gate))
        return None

    depth = sys.getrecursionlimit()
    sys.setrecursionlimit(max(depth, 2000))
    try:
        gates = place(0, 0, sent)
    finally:
        sys.setrecursionlimit(depth)
    if gates is None:
        raise ModelError("echo words do not fit the gate order")

    report = {
        "sequence": words[0] >> 8,
        "abandoned": words[0] & 0xFF,
        "exponents": [(words[1] >> (4 * a)) & 0xF for a in range(ANTENNAS)],
        "amplitudes": [amplitude for _, amplitude, _ in gates],
        "echoes": [],
        "sent": sent,
        "flags": words[-2] & 0x7,
        "overrun": bool(words[-2] & 1),
        "packet_error": bool(words[-2] & 2),
        "short_pulse": bool(words[-2] & 4),
        "not_sent": words[-1],
    }
    for gate, _, found in gates:
        for head, size, l, m in found:
            report["echoes"].append({"gate": gate, "bin": head & 0xF, "size": size,
                                     "l": signed(l, 16), "m": signed(m, 16)})
    return report


# Receiver

class _Pulse:
    def __init__(self, code, pair, gate_offset):
        self.code = code
        self.pair = pair
        self.count = 0
        self.first = 4 * gate_offset
        self.last = 4 * (gate_offset + PULSE_CHIPS)
        self.samples = [[] for _ in range(ANTENNAS)]


class _Dwell:
    def __init__(self, settings):
        self.accumulator = Accumulator(settings.repeats)
        self.last_pair = settings.repeats * SLOTS - 1
        self.code = None
        self.pair = None


class Receiver:
    """Pin-level behaviour of Bubaque-IRX, driven one sample-bus word at a time."""

    def __init__(self):
        self.reports = []
        self.reset()

    def reset(self):
        # Completed reports stay in self.reports, as words that have left the chip.
        self.pending = Settings()
        self.active = Settings()
        self.sequence = 0
        self.armed = False
        self.packet_type = None
        self.packet_head = 0
        self.payload = []
        self.discarding = False
        self.pulse = None
        self.dwell = None
        self.running = False
        self.abandoned = 0
        self.overrun = False
        self.packet_error = False
        self.short_pulse = False
        self.pass_result = None

    # Sample bus

    def word(self, data, tag):
        data &= 0xFFFF
        if tag:
            if self.armed:
                self._control(data)
        else:
            self.armed = True
            self._sample(data)

    def _sample(self, data):
        if self.packet_type is not None:
            self.packet_type = None
            self.payload = []
            self.packet_error = True
        self.discarding = False

        pulse = self.pulse
        if pulse is None:
            return
        index = pulse.count
        pulse.count += 1
        if index >= pulse.first:
            i, q = decode_sample(data)
            pulse.samples[index & 3].append(i + (q << 16))
        if pulse.count == pulse.last:
            self.pulse = None
            self._pulse_done(pulse)

    def _control(self, data):
        if self.pulse is not None:
            self.pulse = None
            self.short_pulse = True
            self._abandon()
        if self.discarding:
            return

        if self.packet_type is None:
            kind = data >> 12
            if kind not in PAYLOAD_WORDS:
                self.discarding = True
                self.packet_error = True
                return
            self.packet_type = kind
            self.packet_head = data
            self.payload = []
        else:
            self.payload.append(data)

        # finish a complete packet
        if len(self.payload) == PAYLOAD_WORDS[self.packet_type]:
            kind = self.packet_type
            self.packet_type = None
            if kind == 1:
                self._header(self.packet_head)
            else:
                self.pending.apply(kind, self.payload)

    # Dwells

    def _abandon(self):
        if self.dwell is not None:
            self.abandoned = min(self.abandoned + 1, 255)
            self.dwell = None

    def _accept(self, code, pair):
        self.pulse = _Pulse(code, pair, self.active.gate_offset)

    def _header(self, data):
        code = (data >> 11) & 1
        start = (data >> 10) & 1
        pair = data & 0xFF
        if self.running:
            self.overrun = True
            return

        # accept a dwell start
        if code == CODE_A and start:
            self._abandon()
            self.active = self.pending.copy()
            self.dwell = _Dwell(self.active)
            self._accept(CODE_A, 0)
            return

        dwell = self.dwell
        if dwell is None:
            return
        if dwell.code == CODE_A and code == CODE_B and pair == dwell.pair:
            self._accept(code, pair)
        elif dwell.code == CODE_B and code == CODE_A and pair == dwell.pair + 1:
            self._accept(code, pair)
        else:
            self._abandon()

    def _pulse_done(self, pulse):
        code_word = self.active.code_b if pulse.code == CODE_B else self.active.code_a
        outputs = [[_unpack(v) for v in _correlate_packed(samples, code_word)]
                   for samples in pulse.samples]
        dwell = self.dwell
        dwell.accumulator.add(pulse.code, pulse.pair, outputs)
        dwell.code = pulse.code
        dwell.pair = pulse.pair
        if pulse.code == CODE_B and pulse.pair == dwell.last_pair:
            self._complete()

    # Pass

    def _complete(self):
        accumulator = self.dwell.accumulator
        self.dwell = None
        self.running = True
        exponents = list(accumulator.exponents)
        spectra, amplitudes, echoes, not_sent = doppler_pass(accumulator.cube, exponents, self.active)
        self.pass_result = {
            "settings": self.active,
            "cube": accumulator.cube,
            "exponents": exponents,
            "peak": accumulator.peak,
            "spectra": spectra,
            "amplitudes": amplitudes,
            "echoes": echoes,
            "not_sent": not_sent,
            "abandoned": self.abandoned,
        }
        self.abandoned = 0

    def end_pass(self):
        if not self.running:
            return
        result = self.pass_result
        flags = int(self.overrun) | (int(self.packet_error) << 1) | (int(self.short_pulse) << 2)
        self.overrun = False
        self.packet_error = False
        self.short_pulse = False
        words = build_report(self.sequence, result["abandoned"], result["exponents"],
                             result["amplitudes"], result["echoes"], flags, result["not_sent"])
        self.reports.append(words)
        self.sequence = (self.sequence + 1) & 0xFF
        self.running = False
