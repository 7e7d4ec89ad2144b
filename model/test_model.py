# Bubaque-IRX reference model tests

import math
import os
import random
import sys
import time
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import irx_model as model  # noqa: E402
import stimulus as stim  # noqa: E402

SQUARE = stim.positions_from_wavelengths([(0.4, 0.0), (0.0, 0.4), (0.4, 0.4)])
SKEWED = stim.positions_from_wavelengths([(0.62, -0.08), (-0.44, -0.61), (0.05, -0.49)])

# l and m of a clean echo must come within this many direction-cosine units
DIRECTION_TOLERANCE = 0.005


def say(text):
    print("  " + text, flush=True)


def run(words, end=True, receiver=None):
    receiver = receiver or model.Receiver()
    stim.drive(receiver, words)
    if end:
        receiver.end_pass()
    return receiver


def report_of(words):
    parsed = model.parse_report(words)
    assert len(words) == 132 + 4 * parsed["sent"]
    return parsed


def setup_words(**options):
    return stim.idle(1) + stim.configuration(**options)


class Correlation(unittest.TestCase):

    def test_matches_definition(self):
        say("correlate() equals the sum over 16 code chips, with a gate offset of 37")
        rng = random.Random(11)
        chips = [(rng.randint(-127, 127), rng.randint(-127, 127)) for _ in range(37 + 143)]
        code = 0x9A3C
        result = model.correlate(chips, code, gate_offset=37)
        signs = model.code_chips(code)
        for g in range(128):
            i = sum(signs[k] * chips[37 + g + k][0] for k in range(16))
            q = sum(signs[k] * chips[37 + g + k][1] for k in range(16))
            self.assertEqual(result[g], (i, q), "gate %d" % g)

    def test_golay_pair_cancels_sidelobes(self):
        say("A plus B of a point target is 32 times its sample at its gate and 0 elsewhere")
        for gate, value in ((0, (37, -21)), (55, (127, 127)), (127, (-127, 5))):
            sums = []
            for code in (stim.GOLAY_A, stim.GOLAY_B):
                chips = [(0, 0)] * 143
                for k, sign in enumerate(model.code_chips(code)):
                    chips[gate + k] = (sign * value[0], sign * value[1])
                sums.append(model.correlate(chips, code))
            for g in range(128):
                total = (sums[0][g][0] + sums[1][g][0], sums[0][g][1] + sums[1][g][1])
                expected = (32 * value[0], 32 * value[1]) if g == gate else (0, 0)
                self.assertEqual(total, expected, "gate %d of target at %d" % (g, gate))

    def test_minus_128_reads_as_minus_127(self):
        say("sample word 0x8080 decodes to I = Q = -127")
        self.assertEqual(model.decode_sample(0x8080), (-127, -127))
        self.assertEqual(model.decode_sample(0x7F81), (-127, 127))


class Integration(unittest.TestCase):

    def test_rounding_shift(self):
        say("rnd rounds half up: rnd(5,1) 3, rnd(-5,1) -2, rnd(-6,2) -1, rnd(7,0) 7")
        self.assertEqual([model.rnd(5, 1), model.rnd(-5, 1), model.rnd(-6, 2), model.rnd(7, 0)], [3, -2, -1, 7])
        written, peak = model.integrate([(5, -5)], [(-6, 6)], 2, shift=1)
        self.assertEqual((written, peak), ([(3 - 1, -2 + 2)], 2))

    def test_full_scale_sixteen_repeats(self):
        say("full-scale echo, 16 repeats: every |I|, |Q| < 2^14, exponents rise, x * 2^e tracks the sum")
        gate = 20
        echo = stim.Echo(gate, 0, 127 * math.sqrt(2), phase=0.125)
        words = setup_words(repeats=16, threshold=0xFFFFFFFF) + stim.dwell([echo], repeats=16)
        receiver = run(words, end=False)
        self.assertTrue(receiver.running)
        result = receiver.pass_result
        say("largest accumulated |I| or |Q| %d, exponents %s" % (result["peak"], result["exponents"]))
        self.assertLess(result["peak"], 1 << 14)
        self.assertGreaterEqual(result["peak"], 1 << 13)

        # replay the rule on the one cell that a full-scale input drives
        x = 0
        exponent = 0
        rose = False
        for repeat in range(16):
            y = model.rnd(2032, exponent)
            x = y if repeat == 0 else model.rnd(x, 1 if rose else 0) + y
            x += y
            rose = x >= 1 << 13 and repeat < 15
            exponent += int(rose)
        self.assertEqual(result["exponents"], [exponent] * 4)
        self.assertGreater(exponent, 0)
        for a in range(4):
            for slot in range(16):
                self.assertEqual(result["cube"][a][slot][gate], (x, x))
        scaled = x << exponent
        say("cell value %d * 2^%d = %d against the exact sum %d" % (x, exponent, scaled, 16 * 4064))
        self.assertLess(abs(scaled - 16 * 4064), 16 << exponent)

        receiver.end_pass()
        report = report_of(receiver.reports[0])
        self.assertEqual(report["exponents"], [exponent] * 4)

    def test_exponent_rises_only_where_flagged(self):
        say("a strong echo on one antenna raises only that antenna's exponent")
        outputs_strong = [(2032, -2032)] * 128
        outputs_weak = [(100, 3)] * 128
        pulses = []
        for pair in range(48):
            for code in (0, 1):
                pulses.append((code, pair, [outputs_strong, outputs_weak, outputs_weak, outputs_weak]))
        accumulator = model.integrate_dwell(pulses, repeats=3)
        say("exponents after 3 repeats %s" % accumulator.exponents)
        self.assertEqual(accumulator.exponents, [0, 0, 0, 0])
        accumulator = model.integrate_dwell(
            pulses + [(c, p, pulses[0][2]) for p in range(48, 64) for c in (0, 1)], repeats=4)
        say("exponents after 4 repeats %s" % accumulator.exponents)
        self.assertEqual(accumulator.exponents, [1, 0, 0, 0])
        self.assertEqual(accumulator.cube[1][0][0], (400 * 2, 12 * 2))


class Transform(unittest.TestCase):

    def test_against_dft(self):
        say("transform16 is within 3 LSB of the DFT divided by 16, bins in order")
        rng = random.Random(7)
        for _ in range(200):
            slots = [(rng.randint(-16383, 16383), rng.randint(-16383, 16383)) for _ in range(16)]
            bins = model.transform16(slots)
            for k in range(16):
                exact = sum(complex(*slots[n]) * complex(math.cos(2 * math.pi * n * k / 16),
                                                         -math.sin(2 * math.pi * n * k / 16))
                            for n in range(16)) / 16
                self.assertLessEqual(abs(bins[k][0] - exact.real), 3)
                self.assertLessEqual(abs(bins[k][1] - exact.imag), 3)

    def test_two_echoes_fit_16_bits(self):
        say("equal echoes at bins 1 and 3 at full scale keep every word within 16 bits")
        amplitude = 8191
        slots = []
        for n in range(16):
            value = amplitude * (complex(math.cos(2 * math.pi * n / 16), math.sin(2 * math.pi * n / 16))
                                 + complex(math.cos(6 * math.pi * n / 16), math.sin(6 * math.pi * n / 16)))
            slots.append((int(round(value.real)), int(round(value.imag))))
        self.assertLess(max(max(abs(i), abs(q)) for i, q in slots), 1 << 14)
        bins, peak = model.transform16(slots, trace=True)
        say("largest word %d, bin 1 %s, bin 3 %s" % (peak, bins[1], bins[3]))
        self.assertLess(peak, 1 << 15)
        for k in range(16):
            expected = amplitude if k in (1, 3) else 0
            self.assertLessEqual(abs(bins[k][0] - expected), 3)
            self.assertLessEqual(abs(bins[k][1]), 3)

    def test_known_vectors(self):
        say("an impulse of 1-1j in slot 0 gives 1+0j in every bin")
        slots = [(0, 0)] * 16
        slots[0] = (1, -1)
        self.assertEqual(model.transform16(slots), [(1, 0)] * 16)
        say("2+0j in slot 8 gives 1+0j in the even bins and 0 in the odd bins")
        slots = [(0, 0)] * 16
        slots[8] = (2, 0)
        self.assertEqual(model.transform16(slots), [(1, 0), (0, 0)] * 8)

    def test_review_case(self):
        say("slot 1 = 30000+30000j, slot 9 = -slot 1: first stage gives 39197+16236j, past 16 bits")
        slots = [(0, 0)] * 16
        slots[1] = (30000, 30000)
        slots[9] = (-30000, -30000)
        _, peak = model.transform16(slots, trace=True)
        self.assertEqual(peak, 39197)
        say("the same pattern at the largest legal value 16383 stays within 16 bits")
        slots[1] = (16383, 16383)
        slots[9] = (-16383, -16383)
        bins, peak = model.transform16(slots, trace=True)
        say("largest word %d" % peak)
        self.assertLess(peak, 1 << 15)
        self.assertLess(max(max(abs(i), abs(q)) for i, q in bins), 1 << 15)


class Detection(unittest.TestCase):

    def spectra_with(self, cell):
        empty = [[(0, 0)] * 16 for _ in range(128)]
        spectra = [[list(row) for row in empty] for _ in range(4)]
        for a in range(4):
            spectra[a][9][4] = cell[a]
        return spectra

    def test_unequal_exponents(self):
        say("exponents 5,2,2,2 and 2,2,2,2 on a true size of 6400 give the same S * 2^E")
        equal = self.spectra_with([(1600, 0)] * 4)
        unequal = self.spectra_with([(200, 0)] + [(1600, 0)] * 3)
        s_equal = model.cell_sum([(1600, 0)] * 4, [2, 2, 2, 2])
        s_unequal = model.cell_sum([(200, 0)] + [(1600, 0)] * 3, [5, 2, 2, 2])
        say("S = %d at E = 2, S = %d at E = 5" % (s_equal, s_unequal))
        self.assertEqual(s_equal << 2, 25600)
        self.assertEqual(s_unequal << 5, 25600)
        for threshold, above in ((25600, True), (25601, False)):
            for spectra, exponents in ((equal, [2, 2, 2, 2]), (unequal, [5, 2, 2, 2])):
                _, echoes, _ = model.detect(spectra, exponents, threshold, 10)
                self.assertEqual(bool(echoes), above, "threshold %d exponents %s" % (threshold, exponents))

        say("sizes that do not divide evenly agree within 4 * 2^E")
        rng = random.Random(3)
        for _ in range(500):
            true_i = rng.randint(0, 20000)
            true_q = rng.randint(-20000, 20000)
            low = [((true_i >> 2), (true_q >> 2))] * 4
            mixed = [((true_i >> 5), (true_q >> 5))] + low[1:]
            a = model.cell_sum(low, [2, 2, 2, 2]) << 2
            b = model.cell_sum(mixed, [5, 2, 2, 2]) << 5
            self.assertLessEqual(abs(a - b), 4 << 5)

    def test_gate_amplitude_is_largest_bin(self):
        say("gate amplitude is the largest S of the gate, echoes in bin order")
        spectra = self.spectra_with([(100, -50)] * 4)
        for a in range(4):
            spectra[a][9][2] = (300, 0)
        amplitudes, echoes, not_sent = model.detect(spectra, [0] * 4, 500, 255)
        self.assertEqual(amplitudes[9], 1200)
        self.assertEqual(echoes, [(9, 2, 1200), (9, 4, 600)])
        self.assertEqual(not_sent, 0)


class Direction(unittest.TestCase):

    def test_cordic_against_atan2(self):
        say("CORDIC phase within 5 LSB of atan2 for |C| of 2^14 and more, 0 and +-16384 on axes")
        rng = random.Random(5)
        for _ in range(5000):
            magnitude = rng.uniform(2 ** 14, 2 ** 31)
            angle = rng.uniform(-math.pi, math.pi)
            x = int(magnitude * math.cos(angle))
            y = int(magnitude * math.sin(angle))
            exact = math.atan2(y, x) / (2 * math.pi) * 65536
            error = (model.cordic_phase(x, y) - exact + 32768) % 65536 - 32768
            self.assertLessEqual(abs(error), 5, "x %d y %d" % (x, y))
        self.assertLessEqual(abs(model.cordic_phase(1 << 20, 0)), 12)
        self.assertLessEqual(abs(model.cordic_phase(0, 1 << 20) - 16384), 12)
        self.assertLessEqual(abs(model.cordic_phase(0, -(1 << 20)) + 16384), 12)

    def test_cordic_reference_values(self):
        say("CORDIC steps traced by hand: (1000, 0) gives 11, (-1000, 0) -32757, (0, 1000) 16391")
        self.assertEqual(model.cordic_phase(1000, 0), 11)
        self.assertEqual(model.cordic_phase(-1000, 0), -32757)
        self.assertEqual(model.cordic_phase(0, 1000), 16391)

    def test_unwrap(self):
        say("a pair phase that wraps is unwrapped by the fine fit")
        l, m = 0.43, 0.47
        fit_l, fit_m = stim.fit_matrix(SKEWED)
        offsets = stim.antenna_offsets(SKEWED)
        phases = []
        wrapped = 0
        for a, b in model.PAIRS:
            turns = (offsets[a][0] - offsets[b][0]) * l + (offsets[a][1] - offsets[b][1]) * m
            wrapped += abs(turns) > 0.5
            phases.append(model.signed(int(round(turns * 65536)), 16))
        self.assertEqual(wrapped, 1)
        coarse = (model.apply_fit(fit_l, phases), model.apply_fit(fit_m, phases))
        fine = model.fit_direction(phases, SKEWED, fit_l, fit_m)
        say("coarse %.3f %.3f, fine %.4f %.4f" % (coarse[0] / 32768, coarse[1] / 32768,
                                                    fine[0] / 32768, fine[1] / 32768))
        self.assertGreater(abs(coarse[0] / 32768 - l), 0.1)
        self.assertLess(abs(fine[0] / 32768 - l), 0.001)
        self.assertLess(abs(fine[1] / 32768 - m), 0.001)

    def test_sat16(self):
        say("fit saturates to 16 bits")
        self.assertEqual(model.fit_direction([32767] * 6, SQUARE, [32767] * 6, [-32768] * 6),
                         (32767, -32768))


class Dwell(unittest.TestCase):

    def test_single_echo(self):
        for positions, name, l, m, amplitude in ((SQUARE, "square array", 0.3, 0.2, 60),
                                                 (SKEWED, "skewed array", 0.43, 0.47, 80)):
            say("%s: one echo at gate 40, bin 3, l %.2f, m %.2f is the only echo" % (name, l, m))
            words = setup_words(threshold=4000, positions=positions, echo_limit=10)
            words += stim.dwell([stim.Echo(40, 3, amplitude, l, m)], positions)
            report = report_of(run(words).reports[0])
            self.assertEqual(len(report["echoes"]), 1)
            echo = report["echoes"][0]
            say("echo gate %d bin %d l %.4f m %.4f, flags %d" % (echo["gate"], echo["bin"],
                                                                  echo["l"] / 32768, echo["m"] / 32768,
                                                                  report["flags"]))
            self.assertEqual((echo["gate"], echo["bin"]), (40, 3))
            self.assertLess(abs(echo["l"] / 32768 - l), DIRECTION_TOLERANCE)
            self.assertLess(abs(echo["m"] / 32768 - m), DIRECTION_TOLERANCE)
            self.assertEqual(report["amplitudes"][40], echo["size"])
            self.assertEqual((report["sequence"], report["abandoned"], report["flags"]), (0, 0, 0))
            self.assertEqual(report["exponents"], [0, 0, 0, 0])

    def test_gate_offset(self):
        say("gate offset 100: an echo 105 chips after the pulse start is gate 5")
        words = setup_words(threshold=4000, gate_offset=100, echo_limit=4, positions=SQUARE)
        words += stim.dwell([stim.Echo(5, 9, 50, -0.2, 0.1)], SQUARE, gate_offset=100, gap=7)
        report = report_of(run(words).reports[0])
        self.assertEqual([(e["gate"], e["bin"]) for e in report["echoes"]], [(5, 9)])

    def test_echo_limit_and_not_sent(self):
        targets = [stim.Echo(10, 0, 60), stim.Echo(30, 2, 60), stim.Echo(50, 4, 60),
                   stim.Echo(70, 6, 60), stim.Echo(90, 5, 40), stim.Echo(90, 2, 40),
                   stim.Echo(110, 7, 10)]
        expected = [(10, 0), (30, 2), (50, 4), (70, 6), (90, 2), (90, 5)]
        for limit in (0, 2, 6, 255):
            say("echo limit %d: first %d of 6 cells above threshold sent, others counted" % (limit, min(limit, 6)))
            words = setup_words(threshold=4000, echo_limit=limit) + stim.dwell(targets)
            receiver = run(words)
            report = report_of(receiver.reports[0])
            sent = min(limit, 6)
            self.assertEqual([(e["gate"], e["bin"]) for e in report["echoes"]], expected[:sent])
            self.assertEqual(report["sent"], sent)
            self.assertEqual(report["not_sent"], 6 - sent)
            self.assertEqual(len(receiver.reports[0]), 132 + 4 * sent)
            self.assertLess(report["amplitudes"][110] * 4 + 3, 4000)

    def test_every_cell_above_threshold(self):
        say("threshold 0 and echo limit 255: 255 echoes sent, 1793 counted, 1152 words")
        words = setup_words(threshold=0, echo_limit=255, positions=SQUARE)
        words += stim.dwell([stim.Echo(3, 1, 40, 0.1, 0.1)], SQUARE, noise=20.0, seed=4)
        receiver = run(words)
        report = report_of(receiver.reports[0])
        self.assertEqual((report["sent"], report["not_sent"]), (255, 128 * 16 - 255))
        self.assertEqual(len(receiver.reports[0]), 1152)
        self.assertEqual(report["echoes"][-1]["gate"], 15)

    def test_threshold_scale(self):
        say("threshold compares S * 2^E: an echo at S = T passes, at T + 1 it does not")
        words = setup_words(threshold=0xFFFFFFFF, echo_limit=3) + stim.dwell([stim.Echo(60, 11, 50)])
        result = run(words, end=False).pass_result
        size = max(model.cell_sum([result["spectra"][a][60][11] for a in range(4)], result["exponents"]),
                   1)
        for threshold, count in ((size, 1), (size + 1, 0)):
            words = setup_words(threshold=threshold, echo_limit=3) + stim.dwell([stim.Echo(60, 11, 50)])
            report = report_of(run(words).reports[0])
            self.assertEqual(report["sent"], count, "threshold %d" % threshold)

    def test_performance(self):
        say("one dwell with 1 repeat runs in under 2 s")
        words = setup_words(threshold=4000, echo_limit=255, positions=SQUARE)
        words += stim.dwell([stim.Echo(40, 3, 60, 0.3, 0.2)], SQUARE, noise=3.0)
        start = time.time()
        run(words)
        elapsed = time.time() - start
        say("took %.3f s" % elapsed)
        self.assertLess(elapsed, 2.0)


class Packets(unittest.TestCase):

    def dwell_words(self):
        return stim.dwell([stim.Echo(40, 3, 60), stim.Echo(80, 1, 60)])

    def test_config_before_first_header_after_reset(self):
        say("after reset, control words before the first sample word are ignored")
        receiver = model.Receiver()
        receiver.reset()
        run(stim.echo_limit_packet(1) + stim.threshold_packet(4000) + self.dwell_words(), receiver=receiver)
        self.assertEqual(receiver.reports, [])
        self.assertEqual(receiver.pending.echo_limit, 0)

        say("after a sample word, packets before the first dwell start are taken")
        receiver.reset()
        run(stim.idle(1) + stim.echo_limit_packet(1) + stim.threshold_packet(4000) + self.dwell_words(),
            receiver=receiver)
        report = report_of(receiver.reports[-1])
        self.assertEqual(report["sent"], 1)
        self.assertEqual(report["not_sent"], 1)
        self.assertEqual(report["flags"], 0)

    def test_truncated_packet(self):
        say("a packet cut short by a sample word is discarded and flags a packet error")
        words = setup_words(threshold=4000, echo_limit=5)
        words += stim.echo_limit_packet(1)[:1] + stim.idle(1) + stim.threshold_packet(1)[:2] + stim.idle(3)
        receiver = run(words + self.dwell_words())
        report = report_of(receiver.reports[0])
        self.assertEqual(receiver.active.echo_limit, 5)
        self.assertEqual(receiver.active.threshold, 4000)
        self.assertEqual((report["sent"], report["flags"]), (2, 2))

        say("the flag is cleared by the report that carried it")
        run(self.dwell_words(), receiver=receiver)
        self.assertEqual(report_of(receiver.reports[1])["flags"], 0)

    def test_unknown_packet(self):
        for kind in (0, 8, 15):
            say("type %d is discarded with the control words up to the next sample word" % kind)
            words = setup_words(threshold=4000, echo_limit=5)
            words += [stim.control(kind << 12)] + stim.echo_limit_packet(1) + stim.idle(1)
            receiver = run(words + self.dwell_words())
            report = report_of(receiver.reports[0])
            self.assertEqual((report["sent"], report["flags"]), (2, 2))

        say("a packet after the next sample word is taken again")
        words = setup_words(threshold=4000, echo_limit=5)
        words += [stim.control(0x9000), stim.control(0x1234)] + stim.idle(1) + stim.echo_limit_packet(1)
        report = report_of(run(words + self.dwell_words()).reports[0])
        self.assertEqual((report["sent"], report["flags"]), (1, 2))

    def test_back_to_back_packets(self):
        say("packets and a dwell start back to back, the later packet of one type stands")
        words = setup_words(threshold=4000, echo_limit=5) + stim.echo_limit_packet(2) + stim.echo_limit_packet(1)
        dwell = self.dwell_words()
        self.assertEqual(dwell[0][1], 1)
        report = report_of(run(words + dwell).reports[0])
        self.assertEqual((report["sent"], report["flags"]), (1, 0))

    def test_packet_pending_until_next_dwell_start(self):
        say("packets during a dwell and during a pass act from the next dwell start")
        words = setup_words(threshold=4000, echo_limit=5)
        dwell = self.dwell_words()
        middle = len(dwell) // 2
        while dwell[middle][1] == 0:
            middle += 1
        words += dwell[:middle] + stim.echo_limit_packet(0) + dwell[middle:]
        receiver = run(words, end=False)
        self.assertTrue(receiver.running)
        self.assertEqual(receiver.active.echo_limit, 5)
        stim.drive(receiver, stim.echo_limit_packet(1) + stim.threshold_packet(0xFFFFFFFF))
        receiver.end_pass()
        self.assertEqual(report_of(receiver.reports[0])["sent"], 2)
        self.assertEqual(receiver.pending.echo_limit, 1)
        run(stim.threshold_packet(4000) + self.dwell_words(), receiver=receiver)
        self.assertEqual(receiver.active.echo_limit, 1)
        self.assertEqual(report_of(receiver.reports[1])["sent"], 1)


class Dwells(unittest.TestCase):

    def dwell_words(self):
        return stim.dwell([stim.Echo(40, 3, 60)])

    def setup(self):
        return setup_words(threshold=4000, echo_limit=5)

    def test_abandoned_dwells(self):
        say("a dwell start within a dwell abandons it and counts it")
        pulse_words = 1 + 4 * 143
        words = self.setup() + self.dwell_words()[:7 * pulse_words] + stim.idle(3)
        words += self.dwell_words()
        receiver = run(words)
        report = report_of(receiver.reports[0])
        self.assertEqual((report["abandoned"], report["flags"], report["sent"]), (1, 0, 1))

        say("a wrong pair index abandons, the next dwell start recovers")
        words = self.dwell_words()[:2 * pulse_words]
        words += stim.pulse(0, 5, [])
        words += self.dwell_words()[:3 * pulse_words]
        words += stim.pulse(0, 7, []) + stim.pulse(1, 1, [])
        words += self.dwell_words()
        run(words, receiver=receiver)
        report = report_of(receiver.reports[1])
        self.assertEqual((report["sequence"], report["abandoned"], report["flags"]), (1, 2, 0))

        say("a B pulse with the wrong pair index abandons")
        words = self.dwell_words()[:3 * pulse_words] + stim.pulse(1, 3, []) + self.dwell_words()[4 * pulse_words:]
        run(words, receiver=receiver, end=False)
        self.assertFalse(receiver.running)
        run(self.dwell_words(), receiver=receiver)
        report = report_of(receiver.reports[2])
        self.assertEqual((report["sequence"], report["abandoned"], report["flags"]), (2, 1, 0))

        say("a short pulse abandons and flags a short pulse, even when its header is sent again")
        dwell = self.dwell_words()
        words = dwell[:pulse_words + 100] + dwell[pulse_words:]
        run(words, receiver=receiver, end=False)
        self.assertFalse(receiver.running)
        run(self.dwell_words(), receiver=receiver)
        report = report_of(receiver.reports[3])
        self.assertEqual((report["sequence"], report["abandoned"], report["flags"]), (3, 1, 4))

    def test_headers_without_dwell_are_dropped(self):
        say("B pulses and A pulses without a dwell start are dropped silently")
        words = self.setup() + stim.pulse(1, 0, []) + stim.pulse(0, 1, []) + self.dwell_words()
        report = report_of(run(words).reports[0])
        self.assertEqual((report["abandoned"], report["flags"]), (0, 0))

    def test_overrun(self):
        say("headers during a pass are dropped and flag an overrun")
        receiver = run(self.setup() + self.dwell_words(), end=False)
        second = self.dwell_words()
        half = len(second) // 2
        stim.drive(receiver, second[:half])
        receiver.end_pass()
        report = report_of(receiver.reports[0])
        self.assertEqual((report["flags"], report["sent"]), (1, 1))

        say("the rest of the dropped dwell makes no report, the next dwell start does")
        stim.drive(receiver, second[half:])
        self.assertFalse(receiver.running)
        self.assertEqual(len(receiver.reports), 1)
        run(self.dwell_words(), receiver=receiver)
        report = report_of(receiver.reports[1])
        self.assertEqual((report["sequence"], report["flags"], report["abandoned"]), (1, 0, 0))

    def test_reset(self):
        say("reset restores settings and sequence number and loses the pass in progress")
        receiver = run(self.setup() + self.dwell_words())
        run(self.dwell_words(), receiver=receiver, end=False)
        receiver.reset()
        self.assertFalse(receiver.running)
        self.assertEqual(len(receiver.reports), 1)
        self.assertEqual(receiver.pending.threshold, 0xFFFFFFFF)
        run(stim.idle(1) + stim.threshold_packet(4000) + stim.echo_limit_packet(5) + self.dwell_words(),
            receiver=receiver)
        report = report_of(receiver.reports[1])
        self.assertEqual((report["sequence"], report["sent"], report["flags"]), (0, 1, 0))

    def test_repeats(self):
        say("4 repeats: pair indexes 0 to 63 make one report, exponents stay 0 at moderate level")
        words = setup_words(threshold=4000, echo_limit=5, repeats=4) + stim.dwell([stim.Echo(12, 14, 30)],
                                                                                    repeats=4)
        receiver = run(words)
        report = report_of(receiver.reports[0])
        self.assertEqual([(e["gate"], e["bin"]) for e in report["echoes"]], [(12, 14)])
        self.assertEqual(report["exponents"], [0, 0, 0, 0])


if __name__ == "__main__":
    unittest.main(verbosity=2)
