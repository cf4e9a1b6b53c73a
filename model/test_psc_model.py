import math
import random
import re
import unittest
from pathlib import Path

import psc_model as model
from psc_model import (
    ATAN, CORDIC_ITERATIONS, CORRELATED, FLUSH, INSIDE_MINIMUM_RANGE, WINDOW_MISS,
    ScanCorrelator, Settings,
)

K = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(CORDIC_ITERATIONS))
K_16 = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(16))
ROW_ANGLE = 2 * math.pi / 2048


def uniform_beats(amplitude):
    return [amplitude * 0x01010101] * 256


def ramp_beats():
    return model.detector_beats([r & 0xFF for r in range(1024)])


def uniform_memory(state, rows=range(4096)):
    word = model.pack_word([state] * 4)
    return {row: [word] * 256 for row in rows}


def row_difference(a, b):
    return (a - b + 1024) % 2048 - 1024


class ConstantTest(unittest.TestCase):
    def test_iterations_follow_package(self):
        text = model.PACKAGE_PATH.read_text()
        declared = int(re.search(r"CORDIC_ITERATIONS\s*=\s*(\d+)", text).group(1))
        self.assertEqual(CORDIC_ITERATIONS, declared)
        self.assertIn(CORDIC_ITERATIONS, range(12, 17))

    def test_arctangent_table(self):
        expected = [round(math.atan(2.0 ** -i) * 2 ** 20 / math.pi) for i in range(18)]
        self.assertEqual(ATAN, expected)

    def test_gains(self):
        self.assertEqual(model.GAIN_TRANSLATION, round(2 ** 16 / K))
        self.assertEqual(model.GAIN_ROTATION, round(2 ** 16 / (K * K_16)))

    def test_package_agrees(self):
        text = model.PACKAGE_PATH.read_text()
        table = re.search(r"ATAN \[ATAN_ENTRIES\] = '\{(.*?)\}", text, re.S).group(1)
        self.assertEqual([int(value) for value in re.findall(r"21'd(\d+)", table)], ATAN)
        self.assertIn(f"GAIN_TRANSLATION = {model.GAIN_TRANSLATION};", text)
        self.assertIn(f"GAIN_ROTATION = {model.GAIN_ROTATION};", text)


class DescriptorTest(unittest.TestCase):
    def test_sine_cosine_against_float(self):
        for a in range(2048):
            cos, sin = model.sine_cosine(a)
            self.assertLessEqual(abs(cos - 4096 * math.cos(a * ROW_ANGLE) / K), 2, a)
            self.assertLessEqual(abs(sin - 4096 * math.sin(a * ROW_ANGLE) / K), 2, a)

    def test_quadrant_edges(self):
        for a in (0, 511, 512, 1023, 1024, 1535, 1536, 2047):
            cos, sin = model.sine_cosine(a)
            self.assertLessEqual(abs(cos - 4096 * math.cos(a * ROW_ANGLE) / K), 2, a)
            self.assertLessEqual(abs(sin - 4096 * math.sin(a * ROW_ANGLE) / K), 2, a)

    def test_translation_scaling(self):
        for t in (-32768, -256, -1, 0, 1, 255, 256, 32767):
            self.assertLessEqual(abs(model.scale_translation(t) - 16 * t / K), 0.6, t)
        self.assertEqual(model.scale_translation(0), 0)
        self.assertEqual(model.scale_translation(-1), -10)
        self.assertEqual(model.scale_translation(1), 10)

    def test_window_centre(self):
        self.assertEqual(model.window_centre(100, 77), 100)
        self.assertEqual(model.window_centre(100, -691), 97)
        self.assertEqual(model.window_centre(100, 128), 101)
        self.assertEqual(model.window_centre(100, -128), 100)
        self.assertEqual(model.window_centre(100, -129), 99)
        self.assertEqual(model.window_centre(2047, 256), 0)
        self.assertEqual(model.window_centre(0, -256), 2047)
        self.assertEqual(model.window_centre(5, -32768), 1925)
        self.assertEqual(model.window_centre(2040, 32767), 120)


class MappingTest(unittest.TestCase):
    def random_cells(self, count, seed):
        rng = random.Random(seed)
        headings = [77, -691, 0, 128, -32768, 32767]
        for index in range(count):
            a = rng.randrange(2048)
            tx, ty = rng.randint(-2048, 2048), rng.randint(-2048, 2048)
            h = headings[index % len(headings)] if index % 2 else rng.randint(-32768, 32767)
            yield a, rng.randrange(1024), tx, ty, h

    def test_mapping_against_float(self):
        # The descriptor's own rounding grows with range, so the exact formula is applied to the
        # generator's x and y. Only the heading and the vectoring remain between the two.
        angle_tolerance = 0.55 + ATAN[CORDIC_ITERATIONS - 1] / 1024
        checked = 0
        for a, r, tx, ty, h in self.random_cells(3000, 1):
            descriptor = model.row_descriptor(a, tx, ty, h)
            rho, m = model.map_cell(r, descriptor.cos, descriptor.sin, descriptor.tx_s, descriptor.ty_s, h)
            x, y = model.generate_xy(r, descriptor.cos, descriptor.sin, descriptor.tx_s, descriptor.ty_s)
            distance = math.hypot(x, y) * K / 4096
            azimuth = math.atan2(y, x) / ROW_ANGLE + h / 256
            self.assertLessEqual(abs(rho - distance), 0.6, (a, r, tx, ty, h))
            if distance >= 4:
                self.assertLessEqual(abs(row_difference(m, azimuth)), angle_tolerance, (a, r, tx, ty, h))
                checked += 1
        self.assertGreater(checked, 2900)

    def test_mapping_against_geometry(self):
        for a, r, tx, ty, h in self.random_cells(1000, 2):
            descriptor = model.row_descriptor(a, tx, ty, h)
            rho, m = model.map_cell(r, descriptor.cos, descriptor.sin, descriptor.tx_s, descriptor.ty_s, h)
            x = r * math.cos(a * ROW_ANGLE) + tx / 256
            y = r * math.sin(a * ROW_ANGLE) + ty / 256
            self.assertLessEqual(abs(rho - math.hypot(x, y)), 1.0, (a, r, tx, ty, h))
            if math.hypot(x, y) >= 16:
                azimuth = math.atan2(y, x) / ROW_ANGLE + h / 256
                self.assertLessEqual(abs(row_difference(m, azimuth)), 1.0, (a, r, tx, ty, h))

    def test_identity_motion(self):
        rng = random.Random(3)
        for a in range(2048):
            descriptor = model.row_descriptor(a, 0, 0, 0)
            for r in (2, 3, 1023, rng.randrange(4, 1023)):
                self.assertEqual(model.map_cell(r, descriptor.cos, descriptor.sin, 0, 0, 0), (r, a), (a, r))

    def test_identity_motion_at_range_one(self):
        # One cell out, the vector is too short for the vectoring to resolve a row, so a few rows map to their neighbour.
        for a in range(2048):
            descriptor = model.row_descriptor(a, 0, 0, 0)
            rho, m = model.map_cell(1, descriptor.cos, descriptor.sin, 0, 0, 0)
            self.assertEqual(rho, 1)
            self.assertLessEqual(abs(row_difference(m, a)), 1)

    def test_heading_only(self):
        for a in (0, 600, 1300, 2047):
            for h in (77, -691, 32767, -32768):
                descriptor = model.row_descriptor(a, 0, 0, h)
                rho, m = model.map_cell(500, descriptor.cos, descriptor.sin, 0, 0, h)
                self.assertEqual(rho, 500)
                self.assertEqual(m, descriptor.c_row)

    def test_negative_x_half(self):
        descriptor = model.row_descriptor(1024, 0, 0, 0)
        x, y = model.generate_xy(300, descriptor.cos, descriptor.sin, 0, 0)
        self.assertLess(x, 0)
        x, y, z = model.prerotate(x, y, 0)
        self.assertGreater(x, 0)
        self.assertEqual(z, model.wrap(1 << 20, 21))


class WindowTest(unittest.TestCase):
    def test_row_offset(self):
        self.assertEqual(model.row_offset(0, 2047), 1)
        self.assertEqual(model.row_offset(2047, 0), -1)
        self.assertEqual(model.row_offset(1024, 0), -1024)
        self.assertEqual(model.row_offset(11, 0), 11)
        self.assertEqual(model.row_offset(2036, 0), -12)

    def test_row_edges(self):
        for p in range(4):
            rho = 256 * p + 100
            for d in (-11, 0, 11):
                self.assertEqual(model.classify_cell(p, rho, rho, d, 0), CORRELATED, (p, d))
            for d in (-12, 12, -1024, 1023):
                self.assertEqual(model.classify_cell(p, rho, rho, d, 0), WINDOW_MISS, (p, d))

    def test_range_edges(self):
        for p in range(3):
            r = 256 * p + 10
            for rho in (256 * p - 8, 256 * p + 263):
                if rho >= 0:
                    self.assertEqual(model.classify_cell(p, r, rho, 0, 0), CORRELATED, (p, rho))
            for rho in (256 * p - 9, 256 * p + 264):
                if rho >= 0:
                    self.assertEqual(model.classify_cell(p, r, rho, 0, 0), WINDOW_MISS, (p, rho))
        self.assertEqual(model.classify_cell(3, 1000, 760, 0, 0), CORRELATED)
        self.assertEqual(model.classify_cell(3, 1000, 759, 0, 0), WINDOW_MISS)
        self.assertEqual(model.classify_cell(3, 1000, 1023, 0, 0), CORRELATED)
        self.assertEqual(model.classify_cell(3, 1000, 1024, 0, 0), WINDOW_MISS)
        self.assertEqual(model.classify_cell(3, 1000, 1210, 0, 0), WINDOW_MISS)

    def test_minimum_range(self):
        self.assertEqual(model.classify_cell(0, 16, 16, 0, 16), CORRELATED)
        self.assertEqual(model.classify_cell(0, 15, 15, 0, 16), INSIDE_MINIMUM_RANGE)
        self.assertEqual(model.classify_cell(0, 15, 15, 12, 16), INSIDE_MINIMUM_RANGE)
        self.assertEqual(model.classify_cell(0, 0, 0, 0, 0), CORRELATED)
        self.assertEqual(model.classify_cell(3, 1022, 1022, 0, 1023), INSIDE_MINIMUM_RANGE)

    def test_mapped_edges(self):
        for p in range(4):
            descriptor = model.row_descriptor(300, 0, 0, 0)
            for k in (2, 255):
                rho, m, d, cell_class = model.map_partition_cell(
                    p, k, descriptor.cos, descriptor.sin, 0, 0, 0, descriptor.c_row, 16)
                expected = INSIDE_MINIMUM_RANGE if 256 * p + k < 16 else CORRELATED
                self.assertEqual((rho, m, d, cell_class), (256 * p + k, 300, 0, expected))

    def test_window_address(self):
        self.assertEqual(model.window_address(1, 248, 0, 5), (0, 0, [4, 5, 6]))
        self.assertEqual(model.window_address(1, 519, 0, 5), (67, 3, [4, 5, 6]))
        self.assertEqual(model.window_address(0, 0, -11, 0), (2, 0, [16, 17, 18]))
        self.assertEqual(model.window_address(2, 600, 11, 27), (24, 0, [9, 10, 11]))


class UpdateTest(unittest.TestCase):
    def update(self, amplitude, threshold, m, n, histories, averages=(0, 0, 0)):
        states = [(history << 8) | avg for history, avg in zip(histories, averages)]
        return model.update_correlated(amplitude, threshold, m, n, states)

    def test_recent_hits_beat_old_hit(self):
        self.assertEqual(self.update(200, 128, 3, 8, (0x80, 0x7F, 0x80)), (0xFF00 | 50, 1))

    def test_centre_wins_tie(self):
        state, _ = self.update(0, 128, 2, 8, (0x03, 0x05, 0x09))
        self.assertEqual(state >> 8, 0x0A)

    def test_minus_wins_over_plus(self):
        state, _ = self.update(0, 128, 2, 8, (0x03, 0x01, 0x05))
        self.assertEqual(state >> 8, 0x06)
        state, _ = self.update(0, 128, 2, 8, (0x05, 0x01, 0x03))
        self.assertEqual(state >> 8, 0x0A)

    def test_larger_count_wins(self):
        state, _ = self.update(0, 128, 2, 8, (0x01, 0x01, 0x07))
        self.assertEqual(state >> 8, 0x0E)
        state, _ = self.update(0, 128, 2, 8, (0x07, 0x01, 0x03))
        self.assertEqual(state >> 8, 0x0E)

    def test_count_uses_newest_bits(self):
        state, detect = self.update(200, 128, 2, 3, (0x00, 0x01, 0xFC))
        self.assertEqual((state >> 8, detect), (0x03, 1))
        state, detect = self.update(200, 128, 2, 3, (0x00, 0x01, 0x06))
        self.assertEqual((state >> 8, detect), (0x03, 1))

    def test_average_taken_apart(self):
        state, _ = self.update(0, 128, 2, 8, (0x00, 0xFF, 0x00), (200, 10, 30))
        self.assertEqual(state, (0xFE << 8) | 150)

    def test_average_limits(self):
        self.assertEqual(model.average(0, 0), 0)
        self.assertEqual(model.average(255, 255), 255)
        self.assertEqual(model.average(0, 255), 64)
        self.assertEqual(model.average(255, 0), 191)
        self.assertEqual(model.average(1, 1), 1)

    def test_hit_at_threshold(self):
        self.assertEqual(self.update(128, 128, 1, 1, (0, 0, 0))[1], 1)
        self.assertEqual(self.update(127, 128, 1, 1, (0, 0, 0))[1], 0)
        self.assertEqual(self.update(0, 0, 1, 1, (0, 0, 0))[1], 1)

    def test_oldest_bit_dropped(self):
        state, _ = self.update(255, 1, 2, 8, (0, 0x80, 0))
        self.assertEqual(state >> 8, 0x01)

    def test_m_zero_always_detects(self):
        self.assertEqual(self.update(0, 255, 0, 8, (0, 0, 0)), (0, 1))
        self.assertEqual(self.update(0, 255, 0, 1, (0, 0, 0)), (0, 1))

    def test_n_one(self):
        state, detect = self.update(200, 128, 1, 1, (0xFF, 0x00, 0xFF))
        self.assertEqual((state >> 8, detect), (0x01, 1))
        self.assertEqual(self.update(200, 128, 2, 1, (0xFF, 0xFF, 0xFF))[1], 0)
        self.assertEqual(self.update(100, 128, 1, 1, (0xFF, 0xFF, 0xFF))[1], 0)

    def test_m_of_n(self):
        self.assertEqual(self.update(0, 128, 3, 4, (0, 0x07, 0))[1], 1)
        self.assertEqual(self.update(0, 128, 3, 4, (0, 0x03, 0))[1], 0)
        self.assertEqual(self.update(0, 128, 8, 8, (0, 0x7F, 0))[1], 0)
        self.assertEqual(self.update(128, 128, 8, 8, (0, 0x7F, 0))[1], 1)

    def test_uncorrelated(self):
        self.assertEqual(model.update_uncorrelated(200, 128), (0x100 | 200, 1))
        self.assertEqual(model.update_uncorrelated(127, 128), (127, 0))
        self.assertEqual(model.update_uncorrelated(0, 0), (0x100, 1))


class PackingTest(unittest.TestCase):
    def test_interleaved_order(self):
        order = [model.interleaved_word(k) for k in range(256)]
        self.assertEqual(order[:6], [0, 64, 128, 192, 1, 65])
        self.assertEqual(order[-1], 255)
        self.assertEqual(sorted(order), list(range(256)))

    def test_amplitudes(self):
        amplitudes = model.beat_amplitudes([0x44332211] + [0] * 255)
        self.assertEqual(amplitudes[:5], [0x11, 0x22, 0x33, 0x44, 0])
        self.assertEqual(model.beat_amplitudes(ramp_beats())[:300], [r & 0xFF for r in range(300)])

    def test_converter_fields(self):
        states = [0] * 1024
        detects = [0] * 1024
        states[5], states[256 + 5], states[768 + 5], detects[768 + 5] = 0x1AB, 0x0CD, 0x1EF, 1
        beats = model.converter_beats(states, detects)
        self.assertEqual(beats[5], 0xAB | (0xCD << 9) | ((0x100 | 0xEF) << 27))
        self.assertEqual(beats[4], 0)

    def test_memory_word(self):
        word = model.pack_word([0x1111, 0x2222, 0x3333, 0x4444])
        self.assertEqual(word, 0x4444333322221111)
        self.assertEqual(model.word_states(word), [0x1111, 0x2222, 0x3333, 0x4444])


class RegisterTest(unittest.TestCase):
    def test_detection_limits(self):
        scan = ScanCorrelator()
        scan.write_register(0x14, 12 | (0 << 8) | (50 << 16))
        self.assertEqual((scan.staging.m, scan.staging.n, scan.staging.threshold), (8, 1, 50))
        scan.write_register(0x14, 3 | (15 << 8))
        self.assertEqual((scan.staging.m, scan.staging.n, scan.staging.threshold), (3, 8, 0))

    def test_byte_strobes(self):
        scan = ScanCorrelator()
        scan.write_register(0x14, 0x00FF0707, strobe=0b0100)
        self.assertEqual(scan.staging, Settings(threshold=255))
        scan.write_register(0x08, 0x1234, strobe=0b0001)
        self.assertEqual(scan.staging.tx, 0x34)
        scan.write_register(0x08, 0xFF00, strobe=0b0010)
        self.assertEqual(scan.staging.tx, -256 + 0x34)
        scan.write_register(0x04, 1, strobe=0b0010)
        self.assertFalse(scan.commit)

    def test_commit_bit(self):
        scan = ScanCorrelator()
        scan.write_register(0x04, 1)
        scan.write_register(0x04, 0)
        self.assertTrue(scan.commit)

    def test_widths(self):
        scan = ScanCorrelator()
        scan.write_register(0x18, 0xFFFF)
        scan.write_register(0x30, 0xFFFFF)
        scan.write_register(0x10, 0x18000)
        self.assertEqual((scan.staging.min_range, scan.restart_rows, scan.staging.h), (1023, 4095, -32768))


class NumberingTest(unittest.TestCase):
    def test_turn_wrap(self):
        results = run_rows([2046, 2047, 0, 1])
        self.assertEqual([result.memory_row for result in results], [2046, 2047, 2048, 2049])
        self.assertEqual([result.restart for result in results], [True, False, False, False])
        self.assertEqual([result.turn for result in results], [False, False, True, False])
        self.assertEqual([result.n for result in results], [0, 1, 2, 3])
        self.assertEqual(results[2].wb_row, 2048)

    def test_row_gap(self):
        scan = ScanCorrelator()
        scan.write_register(0x30, 100)
        results = [scan.process_row(a, uniform_beats(0)) for a in (10, 11, 15, 16, 5)]
        self.assertEqual([result.restart for result in results], [True, False, True, False, True])
        self.assertEqual([result.n for result in results], [100, 101, 100, 101, 100])
        self.assertEqual([result.memory_row for result in results], [10, 11, 15, 16, 2048 + 5])

    def test_repeated_row(self):
        results = run_rows([7, 7])
        self.assertEqual([(result.restart, result.turn, result.memory_row) for result in results],
                         [(True, False, 7), (True, False, 7)])

    def test_core_reset(self):
        scan = ScanCorrelator()
        for a in (2047, 0, 1):
            scan.process_row(a, uniform_beats(0))
        scan.reset_core()
        result = scan.process_row(2, uniform_beats(0))
        self.assertEqual((result.restart, result.memory_row, result.n), (True, 2, 0))

    def test_count_saturates(self):
        scan = ScanCorrelator()
        scan.write_register(0x30, 4094)
        results = [scan.process_row(a, uniform_beats(0)) for a in (0, 1, 2)]
        self.assertEqual([result.n for result in results], [4094, 4095, 4095])


def run_rows(azimuths):
    scan = ScanCorrelator()
    return [scan.process_row(a, uniform_beats(0)) for a in azimuths]


class PriorTest(unittest.TestCase):
    def labelled_memory(self):
        return {row: [model.pack_word([(row & 0xFF) << 8 | 0x10] * 4)] * 256 for row in range(4096)}

    def test_written_rule(self):
        scan = ScanCorrelator(self.labelled_memory())
        scan.n = 2047
        states = scan.prior_states(2048 + 40, 0, 0, 500)
        self.assertEqual(states, [0, 0, (41 & 0xFF) << 8 | 0x10])
        scan.n = 2049
        states = scan.prior_states(2048 + 40, 0, 0, 500)
        self.assertEqual([state >> 8 for state in states], [39, 40, 41])

    def test_written_rule_with_heading(self):
        scan = ScanCorrelator(self.labelled_memory())
        scan.n = 2050
        labels = [(row - 2048) % 4096 & 0xFF for row in (98, 99, 100)]
        self.assertEqual([state >> 8 for state in scan.prior_states(100, -3, 0, 7)], [0, 0, labels[0]])
        self.assertEqual([state >> 8 for state in scan.prior_states(100, -3, 2, 7)], labels)

    def test_prior_row_wraps(self):
        scan = ScanCorrelator(self.labelled_memory())
        scan.n = 4095
        self.assertEqual([state >> 8 for state in scan.prior_states(2048, -3, -9, 0)],
                         [(4096 - 13) & 0xFF, (4096 - 12) & 0xFF, (4096 - 11) & 0xFF])

    def test_zero_priors_after_restart(self):
        results, _ = model.run_scan([("row", 300, uniform_beats(200))], uniform_memory(0xFF00 | 90))
        self.assertEqual(results[0].states[500], 0x100 | 50)
        self.assertEqual(results[0].detects[500], 0)

    def test_restart_rows_reads_memory(self):
        events = [("write", 0x30, 4095), ("row", 300, uniform_beats(200))]
        results, _ = model.run_scan(events, uniform_memory(0x0100 | 90))
        self.assertEqual(results[0].states[500], 0x0300 | 118)
        self.assertEqual(results[0].detects[500], 1)
        self.assertEqual(results[0].states[5], 0x0100 | 200)

    def test_own_writeback_is_read_a_turn_later(self):
        events = [("write", 0x30, 4095)] + [("row", a, uniform_beats(200)) for a in (10, 5, 10)]
        results, scan = model.run_scan(events, {})
        self.assertEqual([result.memory_row for result in results], [10, 2048 + 5, 2048 + 10])
        self.assertEqual(results[0].states[500], 0x0100 | 50)
        self.assertEqual(results[2].states[500], 0x0300 | 88)
        self.assertEqual(results[2].detects[500], 1)
        self.assertEqual(scan.memory[10][125], model.pack_word([0x0100 | 50] * 4))


class OutputTest(unittest.TestCase):
    def test_uncorrelated_row(self):
        events = [("write", 0x18, 1023), ("write", 0x04, 1), ("row", 2032, uniform_beats(0)), ("row", 9, ramp_beats())]
        results, scan = model.run_scan(events)
        result = results[1]
        self.assertEqual(result.settings.min_range, 1023)
        for r in range(256):
            expected = 0
            for p in range(4):
                amplitude = r
                field = (int(amplitude >= 128) << 8) | amplitude
                if 256 * p + r == 1023:
                    field = model.average(0, amplitude)
                expected |= field << (9 * p)
            self.assertEqual(result.converter[r], expected, r)
        self.assertEqual(result.classes.count(CORRELATED), 1)
        self.assertEqual(result.missed, 0)
        self.assertEqual(result.writeback[1], model.pack_word([0, 1, 2, 3]))
        self.assertEqual(result.writeback, [scan.memory[2048 + 9][model.interleaved_word(k)] for k in range(256)])

    def test_window_miss_count(self):
        results, _ = model.run_scan([("write", 0x08, 8 * 256), ("write", 0x04, 1),
                                     ("row", 2032, uniform_beats(0)), ("row", 512, uniform_beats(0))])
        result = results[1]
        expected = 0
        for r in range(16, 1024):
            offset = math.degrees(math.atan2(r, 8)) * 2048 / 360 - 512
            if abs(offset) > 11.5:
                expected += 1
        self.assertEqual(result.settings.tx, 2048)
        self.assertLessEqual(abs(result.missed - expected), 2)
        self.assertEqual(result.missed, result.classes.count(WINDOW_MISS))


class CommitTest(unittest.TestCase):
    def setUp(self):
        self.scan = ScanCorrelator()
        self.new = Settings(tx=5, ty=-7, h=77, m=4, n=6, threshold=60, min_range=30)

    def stage(self):
        for address, value in ((0x08, 5), (0x0C, -7 & 0xFFFF), (0x10, 77),
                               (0x14, 4 | (6 << 8) | (60 << 16)), (0x18, 30), (0x04, 1)):
            self.scan.write_register(address, value)

    def rows(self, azimuths):
        return [self.scan.process_row(a, uniform_beats(0)).settings for a in azimuths]

    def test_commit_before_copy_row(self):
        self.rows([2030])
        self.stage()
        settings = self.rows([2031, 2032])
        self.assertFalse(self.scan.commit)
        self.assertEqual(self.scan.committed, self.new)
        settings += self.rows(range(2033, 2048)) + self.rows([0, 1])
        self.assertEqual(settings[:-2], [Settings()] * 17)
        self.assertEqual(settings[-2:], [self.new] * 2)

    def test_commit_after_copy_row(self):
        self.rows([2031, 2032])
        self.stage()
        settings = self.rows(range(2033, 2048)) + self.rows([0, 1])
        self.assertEqual(settings, [Settings()] * 17)
        self.assertTrue(self.scan.commit)
        settings = self.rows(range(2030, 2048)) + self.rows([0])
        self.assertEqual(settings, [Settings()] * 18 + [self.new])

    def test_commit_applies_at_restart(self):
        self.stage()
        self.assertEqual(self.rows([2032, 2040]), [Settings(), self.new])

    def test_configuration_reset(self):
        self.stage()
        self.rows([2032, 2040, 2041])
        self.scan.reset_config()
        self.assertEqual(self.rows(range(2042, 2048)), [self.new] * 6)
        self.assertEqual(self.rows([0, 1]), [Settings()] * 2)
        self.assertEqual(self.scan.restart_rows, 0)
        self.assertFalse(self.scan.commit)

    def test_configuration_reset_then_restart(self):
        self.stage()
        self.rows([2032, 0])
        self.scan.reset_config()
        self.assertEqual(self.rows([1, 500]), [self.new, Settings()])

    def test_core_reset_loads_committed(self):
        self.stage()
        self.rows([2032, 2033])
        self.scan.reset_core()
        self.assertEqual(self.rows([40]), [self.new])

    def test_events(self):
        events = [("write", 0x14, 1 | (1 << 8) | (10 << 16)), ("write", 0x04, 1), ("reset", "detector"),
                  ("row", 2032, uniform_beats(0)), ("reset", "core"), ("row", 3, uniform_beats(20))]
        results, scan = model.run_scan(events)
        self.assertEqual(len(results), 2)
        self.assertEqual(results[1].settings.threshold, 10)
        self.assertEqual(results[1].detects[500], 1)
        self.assertEqual(results[0].detects[500], 0)


class DetectorTest(unittest.TestCase):
    def beats(self, azimuth, count, start=1):
        return [(index == 0, azimuth, start + index) for index in range(count)]

    def test_whole_row(self):
        rows = model.frame_detector(self.beats(12, 256))
        self.assertEqual(rows, [(12, list(range(1, 257)))])

    def test_drop_until_first(self):
        stream = [(False, 3, 99)] * 5 + self.beats(4, 256)
        self.assertEqual(model.frame_detector(stream), [(4, list(range(1, 257)))])

    def test_short_row(self):
        rows = model.frame_detector(self.beats(20, 100) + self.beats(21, 256))
        self.assertEqual(rows[0], (20, list(range(1, 101)) + [0] * 156))
        self.assertEqual(rows[1], (21, list(range(1, 257))))

    def test_long_row(self):
        rows = model.frame_detector(self.beats(30, 300) + self.beats(31, 256, 1000))
        self.assertEqual(rows, [(30, list(range(1, 257))), (31, list(range(1000, 1256)))])

    def test_cut_row(self):
        stream = self.beats(40, 100) + [FLUSH] + [(False, 0, 7)] * 3 + self.beats(41, 256)
        self.assertEqual(model.frame_detector(stream), [(41, list(range(1, 257)))])

    def test_unfinished_row(self):
        self.assertEqual(model.frame_detector(self.beats(50, 256) + self.beats(51, 10)), [(50, list(range(1, 257)))])


class CasesTest(unittest.TestCase):
    def test_cases_are_current(self):
        import make_cases
        for name, text in make_cases.build_cases().items():
            path = make_cases.CASES_PATH / name
            self.assertTrue(path.exists(), name)
            self.assertEqual(path.read_text(), text, f"{name} is stale, rerun make_cases.py")


if __name__ == "__main__":
    unittest.main()
