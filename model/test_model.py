# cpcal model tests

import filecmp
import os
import sys
import tempfile
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cpcal_model as cm  # noqa: E402
import gen_cases as gen  # noqa: E402
import gen_drop_cases as gen_drop  # noqa: E402

STANDARD = gen.standard_set(101)


def say(text):
    print("  " + text, flush=True)


def magnitude_error(engine, k, amplitude):
    # relative error of A against the CORDIC gain times |x| = 32 |a|
    true = cm.CORDIC_GAIN * 32 * abs(complex(*amplitude))
    return engine.passes[-1]["chains"][k]["A"] / true - 1


def delta_of(samples):
    return max(-32768, min(32767, samples * 8192))


def direct_correlation(seq, i, j, shift):
    # 8 * sum over n of signal_j(n - shift) * conj(reference_i(n)) * (1 + j) / 2
    chips = gen.chips_from_seq(seq)
    held = np.repeat(chips, cm.CHIP_SAMPLES, axis=1)
    signal = np.roll(held[j], shift)
    total = 8 * np.sum(signal * np.conj(held[i]) * (1 + 1j) / 2)
    return int(round(total.real)), int(round(total.imag))


def mean_pair(a, b):
    return ((a[0] + b[0]) // 2, (a[1] + b[1]) // 2)


class DelayLoop(unittest.TestCase):

    def test_dr1_two_samples(self):
        print("\nDR-1: one chain at two samples settles at delta 0.5", flush=True)
        amplitudes = [(0, 0)] * cm.CHAINS
        amplitudes[5] = (640, -310)
        amplitudes[9] = (-2, 5)
        delays = [0] * cm.CHAINS
        delays[5] = 2
        for lags in (3, 2):
            ctrl = cm.ctrl_value(enable=1, sweeps=3, loop_shift=1)
            engine = cm.run_static(STANDARD, amplitudes, delays, lags, ctrl, 20000, 6000, 20)
            track = [record["chains"][5]["delta_new"] for record in engine.passes]
            say("LAGS=%d delta of chain 5 by pass: %s" % (lags, " ".join(map(str, track))))
            for p, value in enumerate(track[12:], 12):
                self.assertLessEqual(abs(value - 16384), 16, "pass %d delta %d" % (p, value))
            self.assertLessEqual(max(track[12:]) - min(track[12:]), 8)

    def test_dr2_amplitude(self):
        print("\nDR-2: A within 1% at delta 0.5 and 1, alone and with leakage", flush=True)
        ctrl = cm.ctrl_value(enable=1, sweeps=3, loop_shift=1, loop_delay=4)
        for lags in (3, 2):
            for samples, k, amplitude in ((2, 3, (180, 240)), (4, 11, (-150, 45))):
                amplitudes = [(0, 0)] * cm.CHAINS
                amplitudes[k] = amplitude
                delays = [0] * cm.CHAINS
                delays[k] = samples
                engine = cm.run_static(STANDARD, amplitudes, delays, lags, ctrl, 4000, 500, 14)
                error = magnitude_error(engine, k, amplitude)
                delta = engine.result.delta[k]
                say("LAGS=%d alone, %d samples: delta %d, A error %+.4f%%" % (lags, samples, delta, 100 * error))
                self.assertLess(abs(error), 0.01)

            amplitudes = gen.scaled(np.random.default_rng(303), cm.CHAINS, 40, 60)
            amplitudes[3] = (180, 240)
            amplitudes[11] = (-150, 45)
            delays = [0, -1, 1, 2, 0, 0, -2, 0, 1, 0, 0, 4, 0, -1, 0, 0]
            engine = cm.run_static(STANDARD, amplitudes, delays, lags, ctrl, 4000, 500, 14)
            for k in (3, 11):
                error = magnitude_error(engine, k, amplitudes[k])
                say("LAGS=%d with others, chain %d at %d samples: delta %d, A error %+.4f%%" % (
                    lags, k, delays[k], engine.result.delta[k], 100 * error))
                self.assertLess(abs(error), 0.01)


class Interpolation(unittest.TestCase):

    def check_pair(self, seq, tables, i, j):
        worst = 0
        for samples in range(-4, 5):
            delta = delta_of(samples)
            early = direct_correlation(seq, i, j, samples + 4)
            late = direct_correlation(seq, i, j, samples - 4)
            expected = {
                ("prompt", 3): direct_correlation(seq, i, j, samples),
                ("prompt", 2): mean_pair(early, late),
                ("early", 3): early,
                ("late", 3): late,
            }
            # The largest delay is one LSB short of 4 samples.
            allowed = 1 if samples == 4 else 0
            for (use, lags), want in expected.items():
                got = cm.coefficient(tables, i, j, delta, use, lags)
                error = max(abs(got[0] - want[0]), abs(got[1] - want[1]))
                worst = max(worst, error)
                self.assertLessEqual(error, allowed, "pair (%d, %d) %s LAGS=%d at %d samples: %s, direct %s" % (
                    i, j, use, lags, samples, got, want))
        return worst

    def test_dr3_interpolation(self):
        print("\nDR-3: interpolated coefficients against direct correlation", flush=True)
        tables = cm.make_tables(STANDARD)
        for i, j in ((0, 0), (2, 7), (7, 2), (13, 4), (15, 15)):
            worst = self.check_pair(STANDARD, tables, i, j)
            say("random pair (%d, %d): largest difference %d LSB" % (i, j, worst))

        walsh = gen.walsh_pair_set(11)
        tables = cm.make_tables(walsh)
        entries = [tables[m][1] for m in range(3)]
        say("Walsh pair T_0, T_1, T_2 of (0, 1): %s" % entries)
        self.assertEqual(entries, [(4096, 4096), (0, 0), (4096, 4096)])
        worst = self.check_pair(walsh, tables, 0, 1)
        say("Walsh pair (0, 1): largest difference %d LSB" % worst)


class MeanReference(unittest.TestCase):

    def test_dr4_lags2_alone(self):
        print("\nDR-4: LAGS=2 chain alone at -4..4 samples", flush=True)
        k = 6
        amplitude = (-350, 520)
        ctrl = cm.ctrl_value(enable=1, sweeps=3, loop_shift=1, loop_delay=4)
        for samples in range(-4, 5):
            amplitudes = [(0, 0)] * cm.CHAINS
            amplitudes[k] = amplitude
            delays = [0] * cm.CHAINS
            delays[k] = samples
            engine = cm.run_static(STANDARD, amplitudes, delays, 2, ctrl, 4000, 500, 16)
            x = complex(*engine.x[k])
            error_x = abs(x / (32 * complex(*amplitude)) - 1)
            error_a = magnitude_error(engine, k, amplitude)
            delta = engine.result.delta[k]
            say("%+d samples: delta %6d, x error %.4f%%, A error %+.4f%%" % (samples, delta, 100 * error_x, 100 * error_a))
            self.assertLess(error_x, 0.01)
            self.assertLess(abs(error_a), 0.01)
            self.assertLess(abs(delta - delta_of(samples)), 328)


class Leakage(unittest.TestCase):

    def test_leakage_pass(self):
        print("\nLeakage: one-chip cross-correlation of 1/16 between chains 0 and 1", flush=True)
        seq = gen.leakage_set(7)
        amplitudes = [(60, 40)] * cm.CHAINS
        delays = [0] * cm.CHAINS
        ctrl = cm.ctrl_value(enable=1, sweeps=3, loop_shift=1)
        for lags in (3, 2):
            with_pass = cm.run_static(seq, amplitudes, delays, lags, ctrl, 4000, 500, 1)
            without = cm.run_static(seq, amplitudes, delays, lags, ctrl, 4000, 500, 1, leakage=False)
            d_with = with_pass.passes[0]["chains"][0]["D"] / 32768
            d_without = without.passes[0]["chains"][0]["D"] / 32768
            say("LAGS=%d discriminator of chain 0: %+.4f with the pass, %+.4f without" % (lags, d_with, d_without))
            self.assertLess(abs(d_with), 0.01)
            self.assertTrue(0.05 < abs(d_without) < 0.075)


class Consistency(unittest.TestCase):

    def test_dumps_match_tables(self):
        print("\nConsistency: a dump of one chain at -4, 0, 4 samples is a times T / 8", flush=True)
        tables = cm.make_tables(STANDARD)
        amplitude = (213, -97)
        for j, samples, m in ((4, -4, 0), (9, 0, 1), (14, 4, 2)):
            amplitudes = [(0, 0)] * cm.CHAINS
            amplitudes[j] = amplitude
            delays = [0] * cm.CHAINS
            delays[j] = samples
            dumps = cm.correlation_dumps(STANDARD, amplitudes, delays, 3)
            for k in range(cm.CHAINS):
                entry = tables[m][16 * k + j]
                want = cm.cmul(amplitude, entry)
                self.assertEqual(want[0] % 8, 0)
                self.assertEqual(dumps[k][1], (want[0] // 8, want[1] // 8), "chain %d in dump %d" % (j, k))
            say("chain %d at %+d samples agrees with T_%d for all 16 references" % (j, samples, m))

    def test_crossing_dumps(self):
        print("\nConsistency: dumps across a swap boundary", flush=True)
        other = gen.standard_set(133)
        amplitudes = gen.scaled(np.random.default_rng(909), cm.CHAINS, 50, 95)
        delays = [3, -1, -4, 0, 2, -3, 4, -2, 1, 0, -4, 4, -1, 2, 3, -3]
        for lags in (3, 2):
            plain = cm.correlation_dumps(STANDARD, amplitudes, delays, lags)
            plain_other = cm.correlation_dumps(other, amplitudes, delays, lags)
            self.assertEqual(gen.crossing_dumps(STANDARD, STANDARD, other, amplitudes, delays, lags, 0, cm.SEGMENT + 8),
                             plain)
            self.assertEqual(gen.crossing_dumps(other, STANDARD, other, amplitudes, delays, lags, 0, -8), plain_other)
            # with every path at delay 0 no chip crosses either boundary
            zero = [0] * cm.CHAINS
            self.assertEqual(gen.crossing_dumps(STANDARD, STANDARD, other, amplitudes, zero, lags, 0, cm.SEGMENT),
                             cm.correlation_dumps(STANDARD, amplitudes, zero, lags))
            self.assertEqual(gen.crossing_dumps(other, STANDARD, other, amplitudes, zero, lags, 0, 0),
                             cm.correlation_dumps(other, amplitudes, zero, lags))
            # one early chain moves the last dump of the old set by its crossing samples only
            single = [(0, 0)] * cm.CHAINS
            single[2] = amplitudes[2]
            last = gen.crossing_dumps(STANDARD, STANDARD, other, single, delays, lags, 0, cm.SEGMENT)
            alone = cm.correlation_dumps(STANDARD, single, delays, lags)
            self.assertNotEqual(last[2], alone[2])
            say("LAGS = %d: no crossing gives the plain dumps, an early chain changes the last dump" % lags)

    def test_cases_current(self):
        print("\nCases: tests/cases matches a fresh run of the generator", flush=True)
        root = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
        with tempfile.TemporaryDirectory() as fresh:
            gen.generate(fresh, report=lambda line: None)
            folders = sorted(os.listdir(fresh))
            base_folders = [name for name in os.listdir(root)
                            if not name.endswith(".rst") and not name.startswith(("drop_", "eco_"))]
            self.assertEqual(sorted(base_folders), folders)
            for folder in folders:
                names = sorted(os.listdir(os.path.join(fresh, folder)))
                match, mismatch, errors = filecmp.cmpfiles(os.path.join(fresh, folder), os.path.join(root, folder),
                                                           names, shallow=False)
                self.assertEqual(mismatch + errors, [], "%s differs from a fresh run" % folder)
            say("%d folders identical" % len(folders))


class Arithmetic(unittest.TestCase):

    def test_formats_and_units(self):
        print("\nArithmetic: shifts, divider, CORDIC, taps and registers", flush=True)
        self.assertEqual(cm.asr(-1, 4), -1)
        self.assertEqual(cm.asr(-17, 4), -2)
        self.assertEqual(cm.sat(70000, 16), 32767)
        self.assertEqual(cm.satu(-5, 16), 0)
        self.assertEqual(cm.div(5, 0), (65535, True, False))
        self.assertEqual(cm.div(7, 7), (65535, False, True))
        self.assertEqual(cm.div(6, 7), ((6 << 16) // 7, False, False))
        say("divider flags as specified")

        magnitude, angle = cm.cordic_vector(10000, 0)
        self.assertLessEqual(abs(cm.signed(angle, 16)), 2)
        self.assertLess(abs(magnitude / (cm.CORDIC_GAIN * 10000) - 1), 1e-3)
        magnitude, angle = cm.cordic_vector(-10000, 10000)
        self.assertLess(abs(angle - 24576), 3)
        x, y = cm.cordic_rotate(10000, 16384)
        self.assertLess(abs(x), 4)
        self.assertLess(abs(y / (cm.CORDIC_GAIN * 10000) - 1), 1e-3)
        say("CORDIC vectoring and rotation on the axes")

        self.assertEqual(cm.taps(0), (0, (0, 16384, 0, 0)))
        for delta in (-32768, -12345, -1, 1, 8191, 20000, 32767):
            whole, h = cm.taps(delta)
            self.assertLessEqual(abs(sum(h) - 16384), 4, "taps of %d sum to %d" % (delta, sum(h)))
            self.assertTrue(-4 <= whole <= 4)
        say("taps sum to 1.0 over the delay range")

        y = cm.average_component(0, 100, False, 4)
        self.assertEqual(y, 25600)
        self.assertEqual(cm.average_component(y, -100, True, 4), 25600 + ((-25600 - 25600) >> 4))
        registers = cm.Registers(3)
        self.assertEqual(registers.read(cm.ADDR_CTRL), 0x2420)
        self.assertEqual(registers.read(cm.ADDR_VERSION), 0x301)
        registers.write(cm.ADDR_CTRL, cm.CTRL_SWAP)
        self.assertEqual(registers.read(cm.ADDR_CTRL), 0x2 | 0)
        self.assertEqual(registers.read(cm.ADDR_STATUS) & 3, 3)
        say("average, CTRL reset, VERSION and swap while disabled")


def flat_dumps(value, lags):
    # every chain and lag holds the same dump
    return [[value] * lags for _ in range(cm.CHAINS)]


class OutlierGate(unittest.TestCase):

    def test_magnitude(self):
        print("\nGate: prompt difference and alpha-max-beta-min magnitude", flush=True)
        self.assertEqual(cm.gate_magnitude((0, 0)), 0)
        self.assertEqual(cm.gate_magnitude((-100, 40)), 115)
        self.assertEqual(cm.gate_magnitude((8, 7)), 10)
        self.assertEqual(cm.gate_magnitude((1 << 24, -(1 << 24))), 23068672)
        self.assertLess(cm.gate_magnitude((1 << 24, 1 << 24)), cm.THRESHOLD_RESET)
        say("magnitude of the extreme difference %d, reset threshold %d" % (
            cm.gate_magnitude((1 << 24, 1 << 24)), cm.THRESHOLD_RESET))

        rng = np.random.default_rng(5)
        low, high = 2.0, 0.0
        for _ in range(2000):
            e = tuple(int(v) for v in rng.integers(-(1 << 20), 1 << 20, size=2))
            true = abs(complex(*e))
            if true < 1000:
                continue
            ratio = cm.gate_magnitude(e) / true
            low, high = min(low, ratio), max(high, ratio)
        say("magnitude over true magnitude in [%.4f, %.4f]" % (low, high))
        self.assertGreater(low, 0.972 - 0.001)
        self.assertLessEqual(high, 1.0681)

        # LAGS = 2 sums both lags before the shift, which rounds towards minus infinity
        y = [(2561, 0), (0, 0)]
        self.assertEqual(cm.gate_difference([(10, 0), (0, 0)], y, 2), (-1, 0))
        self.assertEqual(cm.gate_difference([(10, 5), (7, -3)], [(0, 0), (0, 0)], 2), (17, 2))
        self.assertEqual(cm.gate_difference([(99, 0), (10, 5), (99, 0)], [(0, 0), (2560, 1280), (0, 0)], 3), (0, 0))
        say("prompt difference as specified for both values of LAGS")

    def test_withhold_and_loading(self):
        print("\nGate: an outlier is withheld and counted, a loading dump never", flush=True)
        for lags in (2, 3):
            average = cm.Average(lags, "drop", [700] * cm.CHAINS, reload=0)
            outlier = flat_dumps((900, -50), lags)
            average.update(outlier, 4)
            self.assertFalse(any(average.withheld))
            self.assertEqual(average.counters, [0] * cm.CHAINS)
            self.assertTrue(all(average.loaded))

            steady = flat_dumps((100, 20), lags)
            average.clear_loaded()
            average.update(steady, 4)
            loaded = [list(chain) for chain in average.y]
            dumps = [list(chain) for chain in steady]
            dumps[6] = [(900, -50)] * lags
            average.update(dumps, 4)
            self.assertEqual(average.withheld, [k == 6 for k in range(cm.CHAINS)])
            self.assertEqual(average.counters[6], 1)
            self.assertEqual(average.y[6], loaded[6])
            self.assertTrue(average.loaded[6])
            self.assertEqual(average.y[0], loaded[0])
            say("LAGS=%d: chain 6 withheld with magnitude %d, its averages kept" % (lags, average.magnitude[6]))

            # A dump just at the threshold is written, one above is withheld.
            average = cm.Average(lags, "drop", [0] * cm.CHAINS, reload=0)
            average.update(steady, 4)
            average.update(steady, 4)
            self.assertFalse(any(average.withheld))
            nudged = [list(chain) for chain in steady]
            nudged[2][1] = (101, 20)
            average.update(nudged, 4)
            self.assertEqual(average.withheld, [k == 2 for k in range(cm.CHAINS)])
            say("LAGS=%d: threshold 0 keeps a steady chain and withholds a 1 LSB change" % lags)

    def test_reload(self):
        print("\nGate: RELOAD consecutive withheld dumps reload the chain", flush=True)
        lags = 2
        average = cm.Average(lags, "drop", [500] * cm.CHAINS, reload=3)
        good = flat_dumps((100, 20), lags)
        bad = flat_dumps((900, 20), lags)
        average.update(bad, 4)
        trace = []
        for segment in range(6):
            average.update(good, 4)
            trace.append((average.withheld[0], average.reloaded[0], average.consecutive[0]))
        say("withheld, reloaded, count by segment: %s" % trace)
        self.assertEqual([t[0] for t in trace], [True, True, True, False, False, False])
        self.assertEqual([t[1] for t in trace], [False, False, True, False, False, False])
        self.assertEqual(average.y[0], [(100 << 8, 20 << 8)] * lags)
        self.assertEqual(average.reloads, cm.CHAINS)
        self.assertEqual(average.counters[0], 3)

        # A written dump ends the run, and a lowered RELOAD acts at the next withheld dump.
        average = cm.Average(lags, "drop", [500] * cm.CHAINS, reload=0)
        average.update(good, 4)
        for dumps in (bad, bad, good, bad, bad, bad):
            average.update(dumps, 4)
        self.assertEqual(average.consecutive[0], 3)
        average.reload = 2
        average.update(bad, 4)
        self.assertTrue(average.reloaded[0])
        self.assertFalse(average.loaded[0])
        self.assertEqual(average.consecutive[0], 0)
        say("a written dump restarts the count, a lowered RELOAD reloads at once")

        # Every clear of the loaded bits clears the counts too.
        average.update(good, 4)
        average.update(bad, 4)
        average.clear_loaded()
        self.assertEqual(average.consecutive, [0] * cm.CHAINS)

    def test_counter_wrap(self):
        print("\nGate: withheld counters wrap at 256 and pack four to a word", flush=True)
        average = cm.Average(3, "drop", [0] * cm.CHAINS, reload=0)
        average.update(flat_dumps((100, 20), 3), 4)
        for segment in range(300):
            average.update(flat_dumps((101 + segment % 2, 20), 3), 4)
        self.assertEqual(average.counters, [300 % 256] * cm.CHAINS)
        counters = list(range(250, 256)) + list(range(10))
        words = cm.withheld_words(counters)
        self.assertEqual(words[0], 0xFDFCFBFA)
        self.assertEqual(words[1] & 0xFF, 0xFE)
        self.assertEqual(words[3] >> 24, 9)
        say("300 withheld dumps read %d; word 0 of counters 250.. reads %08x" % (average.counters[0], words[0]))

    def test_thresholds_reset_and_enable(self):
        print("\nGate: at the reset thresholds the drop equals the base; ENABLE rise clears", flush=True)
        amplitudes = gen.scaled(np.random.default_rng(21), cm.CHAINS, 50, 90)
        rng = np.random.default_rng(22)
        run = []
        for segment in range(5):
            changed = gen_drop.wobbled(rng, amplitudes)
            if segment == 3:
                changed[4] = gen_drop.scaled_by(amplitudes[4], -3)
            run.append((gen_drop.control(), changed))
        for lags in (2, 3):
            results = {}
            for revision in ("base", "drop"):
                engine = cm.run_schedule(STANDARD, lags, [run], gen_drop.DELAYS, 4, 3000, 600, revision=revision)
                results[revision] = ([record["bus"] for record in engine.passes], engine.average_reads())
                if revision == "drop":
                    self.assertFalse(any(any(record["withheld"]) for record in engine.segments))
            self.assertEqual(results["base"], results["drop"])
            say("LAGS=%d: %d passes identical with an outlier averaged in" % (lags, len(run) - 1))

        gated = [cm.THRESHOLD_RESET] * cm.CHAINS
        gated[3] = 5000
        gated[9] = 0
        base = cm.Average(2)
        drop = cm.Average(2, "drop")
        drop_gated = cm.Average(2, "drop", gated)
        for average in (base, drop, drop_gated):
            average.update(flat_dumps((100, 20), 2), 4)
            self.assertEqual(average.dump_event(flat_dumps((5, 5), 2), 4, first=True),
                             "discard" if average is base else "discard_clear")
        self.assertTrue(all(base.loaded))
        self.assertTrue(all(drop.loaded))
        self.assertEqual([k for k in range(cm.CHAINS) if not drop_gated.loaded[k]], [3, 9])
        say("first dump after the rise: base and drop at reset thresholds keep the loaded bits, "
            "the drop clears those of chains below the reset threshold")

    def test_registers(self):
        print("\nGate: drop registers and their base reads", flush=True)
        base = cm.Registers(2)
        average = cm.Average(2, "drop")
        drop = cm.Registers(2, "drop", average)
        self.assertEqual(drop.read(cm.ADDR_CTRL), 0x08002420)
        self.assertEqual(drop.read(cm.ADDR_VERSION), 0x202)
        self.assertEqual(drop.read(cm.ADDR_THRESHOLD + 5), 0x1FFFFFF)
        drop.write(cm.ADDR_THRESHOLD + 5, 0xFFFF1234)
        self.assertEqual(drop.read(cm.ADDR_THRESHOLD + 5), 0x1FF1234)
        self.assertEqual(average.thresholds[5], 0x1FF1234)
        drop.write(cm.ADDR_CTRL, cm.ctrl_value(enable=1, reload=3))
        self.assertEqual(average.reload, 3)
        average.counters[6] = 7
        average.reloads = 300 & 0xFF
        drop.write(cm.ADDR_WITHHELD + 1, 0)
        self.assertEqual(drop.read(cm.ADDR_WITHHELD + 1), 7 << 16)
        drop.write(cm.ADDR_STATUS, 0)
        self.assertEqual(drop.read(cm.ADDR_STATUS) >> 24, 300 & 0xFF)
        for address in (cm.ADDR_THRESHOLD + 5, cm.ADDR_WITHHELD + 1):
            base.write(address, 0x1234)
            self.assertEqual(base.read(address), 0)
        base.write(cm.ADDR_CTRL, cm.ctrl_value(reload=3))
        self.assertEqual(base.read(cm.ADDR_CTRL) >> 24, 0)

        average.loaded = [True] * cm.CHAINS
        average.consecutive = [2] * cm.CHAINS
        drop.write(cm.ADDR_CTRL, cm.ctrl_value(enable=0, swap=1))
        self.assertFalse(any(average.loaded) or any(average.consecutive))
        say("CTRL reset %08x, VERSION %03x, THRESHOLD 25 bits, RELOADS kept by a STATUS write" % (
            drop.read(cm.ADDR_CTRL), drop.read(cm.ADDR_VERSION)))

    def test_drop_cases_current(self):
        print("\nCases: the drop cases in tests/cases match a fresh run of their generator", flush=True)
        root = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
        with tempfile.TemporaryDirectory() as fresh:
            gen_drop.generate(fresh, report=lambda line: None)
            folders = sorted(os.listdir(fresh))
            self.assertEqual(sorted(name for name in os.listdir(root) if name.startswith("drop_")), folders)
            for folder in folders:
                names = sorted(os.listdir(os.path.join(fresh, folder)))
                match, mismatch, errors = filecmp.cmpfiles(os.path.join(fresh, folder), os.path.join(root, folder),
                                                           names, shallow=False)
                self.assertEqual(mismatch + errors, [], "%s differs from a fresh run" % folder)
            say("%d folders identical" % len(folders))


if __name__ == "__main__":
    unittest.main()
