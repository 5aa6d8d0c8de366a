import random
import sys
import unittest
from unittest import mock
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases as gc  # noqa: E402
import pec_model as pm  # noqa: E402

HALF = 32768


def constant_inl(value, slope=0):
    return [pm.inl_entry(value, slope)] * pm.INL_ENTRIES


def configured(width_table=None, inl_tables=None, iterations=2):
    pec = pm.Pec(iterations)
    beats = gc.full_configuration(width_table or gc.default_width_table(),
                                  inl_tables or [gc.zero_inl_table()] * 6)
    for beat in beats:
        pec.configure(beat)
    return pec


class Farrow(unittest.TestCase):
    def test_clipped_peak_saturates(self):
        coefficients = pm.amplitude_coefficients([0xF000, 0xFFFF, 0xFFFF, 0xF000])
        self.assertEqual(pm.evaluate(coefficients, HALF), 66558)
        self.assertEqual(pm.amplitude_at(coefficients, HALF), 65535)

    def test_null_saturates(self):
        coefficients = pm.amplitude_coefficients([0x0800, 0, 0, 0x0800])
        self.assertEqual(pm.evaluate(coefficients, HALF), -512)
        self.assertEqual(pm.amplitude_at(coefficients, HALF), 0)

    def test_fast_phase(self):
        coefficients = pm.phase_coefficients([0x0000, 0x5000, 0xA000, 0xF000])
        self.assertEqual(pm.phase_at(coefficients, HALF), 0x7800)

    def test_phase_across_pi(self):
        degrees = [175.0, 178.5, -178.0, -174.5]
        window = [round(d / 360 * 65536) & 0xFFFF for d in degrees]
        phase = pm.wrap16s(pm.phase_at(pm.phase_coefficients(window), HALF))
        self.assertAlmostEqual(phase * 360 / 65536, -179.75, delta=0.02)


class Center(unittest.TestCase):
    def test_lane_two_reaches_one(self):
        coefficients = pm.phase_coefficients([0x8000] * 4)
        mu = pm.final_center(2, coefficients, 2)
        self.assertEqual(mu, 65536)
        rise, fall, empty = pm.compose(2, mu, 0)
        self.assertEqual((rise >> 10, rise & 1023), (2, 0))
        self.assertEqual(rise, 2048)
        self.assertTrue(empty)

    def test_lane_zero_reaches_zero(self):
        coefficients = pm.phase_coefficients([0x7FFF] * 4)
        self.assertEqual(pm.final_center(0, coefficients, 2), 0)

    def test_nominal_centers(self):
        for k in range(3):
            rise, fall, _ = pm.compose(k, pm.MU0[k], 0)
            self.assertEqual(rise, 1536)


class Inl(unittest.TestCase):
    def test_clamp_low(self):
        table = constant_inl(-32768, -2048)
        self.assertEqual(pm.inl_correct(table, 520), 0)

    def test_clamp_high(self):
        table = constant_inl(32767, 2047)
        self.assertEqual(pm.inl_correct(table, 2559), 3071)

    def test_carry_into_next_slot(self):
        table = constant_inl(6 * 64)
        self.assertEqual(pm.inl_correct(table, 1020), 1024 + 2)

    def test_round_half_up(self):
        self.assertEqual(pm.inl_correct(constant_inl(32), 100), 101)
        self.assertEqual(pm.inl_correct(constant_inl(-32), 100), 100)
        self.assertEqual(pm.inl_correct(constant_inl(-33), 100), 99)


class Suppress(unittest.TestCase):
    def setUp(self):
        rise_table = [pm.inl_entry(0, 0)] * 64
        fall_table = [pm.inl_entry(0, 0)] * 64
        rise_table[16] = pm.inl_entry(-3 * 64, 0)
        fall_table[16] = pm.inl_entry(2 * 64, 0)
        rise_table[31] = pm.inl_entry(3 * 64, 0)
        fall_table[32] = pm.inl_entry(-3 * 64, 0)
        self.pec = configured(gc.linear_width_table(), [rise_table, fall_table] * 3)

    def test_fine_510_514_with_opposing_corrections(self):
        result = self.pec.lane(1, [pm.sample_word(0x0100, 0)] * 4)
        self.assertEqual((result.rise_uncorrected & 1023, result.fall_uncorrected & 1023), (510, 514))
        self.assertEqual((result.rise, result.fall), (1537, 1535))
        self.assertFalse(result.suppress)

    def test_zero_width_suppressed(self):
        result = self.pec.lane(1, [pm.sample_word(0, 0x4000)] * 4)
        self.assertEqual(result.rise_uncorrected, result.fall_uncorrected)
        self.assertTrue(result.suppress)
        word = self.pec.interval([pm.sample_word(0, 0x4000)] * 4)
        self.assertEqual(word, 0b111 << 72)

    def test_disabled_lane(self):
        self.pec.configure(pm.config_beat(pm.TARGET_REGISTER, 0, 0b101))
        suppress, codes = pm.split_word(self.pec.interval([pm.sample_word(0x4000, 0)] * 4))
        self.assertEqual(suppress, 0b010)
        self.assertEqual(codes[1], (0, 0))
        self.assertNotEqual(codes[0], (0, 0))


class Configuration(unittest.TestCase):
    def test_ignored_beats(self):
        pec = configured()
        width = list(pec.width_table)
        inl = [list(t) for t in pec.inl_tables]
        for target in range(8, 16):
            pec.configure(pm.config_beat(target, 0, 0x12345678))
        pec.configure(pm.config_beat(pm.TARGET_REGISTER, 1, 0))
        self.assertEqual(pec.width_table, width)
        self.assertEqual(pec.inl_tables, inl)
        self.assertEqual(pec.lane_enable, 0b111)

    def test_inl_address_high_bits_ignored(self):
        pec = pm.Pec()
        pec.configure(pm.config_beat(2 + 5, 0xC5, 0xF1234567))
        self.assertEqual(pec.inl_tables[5][5], 0x1234567)

    def test_unwritten_entry_is_an_error(self):
        with self.assertRaises(ValueError):
            pm.Pec().lane(0, [pm.sample_word(0x4000, 0)] * 4)


class Burst(unittest.TestCase):
    def test_edge_intervals_suppressed(self):
        pec = configured()
        beats = gc.to_beats([pm.sample_word(0x8000, 0)] * 8)
        words = pec.burst_words(beats)
        self.assertEqual(len(words), 8)
        for n in (0, 6, 7):
            self.assertEqual(words[n], 0b111 << 72)
        for n in range(1, 6):
            self.assertEqual(pm.split_word(words[n])[0], 0)

    def test_default_width_at_half_scale(self):
        # duty = asin(1/2)/pi = 1/6, so the pulse spans 170.67 codes
        pec = configured()
        result = pec.lane(1, [pm.sample_word(0x8000, 0)] * 4)
        self.assertEqual(result.width, 10923)
        self.assertEqual((result.rise, result.fall), (1451, 1621))


class StuckProduct(unittest.TestCase):
    def test_split_evaluation_matches(self):
        rng = random.Random(1)
        for _ in range(2000):
            coefficients = pm.phase_coefficients([rng.randrange(0x10000) for _ in range(4)])
            mu = rng.randrange(pm.MU_ONE + 1)
            self.assertEqual(gc.phase_with_stuck_bit(coefficients, mu, gc.LOW_PRODUCT_BITS), pm.phase_at(coefficients, mu))

    def test_each_window_shows_its_bit(self):
        # Window j of the case is interval 4j + 1, and it must change the lane's codes with the bit held at 0.
        config, beats = gc.case_step_products()
        first = 0
        for iterations, lane, step, bit in gc.STUCK_PRODUCT_BITS:
            count = 8 if (lane, step) == (2, 1) else 2
            expected = pm.edge_words(config, beats, iterations)
            stuck = gc.stuck_words(config, beats, iterations, lane, step, bit)
            lane_mask = (1 << (72 + lane)) | (0xFFFFFF << (24 * lane))
            for window in range(first, first + count):
                n = 4 * window + 1
                with self.subTest(iterations=iterations, lane=lane, step=step, interval=n):
                    self.assertEqual(pm.split_word(expected[n])[0], 0)
                    self.assertNotEqual(expected[n] & lane_mask, stuck[n] & lane_mask)
                    self.assertEqual(expected[n] & ~lane_mask, stuck[n] & ~lane_mask)
            first += count

    def test_unchanged_without_the_fault(self):
        config, beats = gc.case_step_products()
        for iterations in (2, 3):
            self.assertEqual(gc.stuck_words(config, beats, iterations, 2, 1, gc.LOW_PRODUCT_BITS),
                             pm.edge_words(config, beats, iterations))


class Vectors(unittest.TestCase):
    def test_files_match_the_generator(self):
        for name, build in gc.CASES.items():
            config, beats = build()
            files = [("cfg", config), ("smp", beats)]
            for iterations in (1, 2, 3):
                suffix = "exp" if iterations == 2 else f"exp_iter{iterations}"
                files.append((suffix, pm.edge_words(config, beats, iterations)))
            for suffix, words in files:
                with self.subTest(case=name, file=suffix):
                    lines = (gc.CASES_DIR / f"{name}_{suffix}.hex").read_text().split("\n")
                    self.assertTrue(lines[0].startswith("//") and "model/gen_cases.py" in lines[0])
                    values = [int(line, 16) for line in lines[1:] if line]
                    self.assertEqual(values, [len(words)] + words)

    def test_width_saturation_shows(self):
        # A width that saturates one code short of either end must change an edge of every lane in the tables case.
        config, beats = gc.case_tables()
        for low, high in ((0, 0xFFFE), (1, 0xFFFF)):
            def short_lookup(table, amplitude, low=low, high=high):
                index = pm.field(amplitude, 15, 8)
                fraction = pm.field(amplitude, 7, 0)
                value = pm.field(table[index], 15, 0)
                slope = pm.signed(pm.field(table[index], 31, 16), 16)
                width = value + ((slope * fraction) >> 8)
                return low if width < 0 else high if width > 0xFFFF else width

            for iterations in (1, 2, 3):
                with self.subTest(low=low, high=high, iterations=iterations):
                    expected = pm.edge_words(config, beats, iterations)
                    with mock.patch.object(pm, "width_lookup", short_lookup):
                        changed = pm.edge_words(config, beats, iterations)
                    for k in range(pm.LANES):
                        mask = (1 << (72 + k)) | (0xFFFFFF << (24 * k))
                        self.assertGreater(sum((a ^ b) & mask != 0 for a, b in zip(expected, changed)), 0,
                                           f"lane {k}")


if __name__ == "__main__":
    unittest.main()
