"""Tests of the reference model and of the committed cases."""

import filecmp
import math
import os
import subprocess
import sys
import tempfile
import unittest
from unittest import mock

import numpy as np

import baghlan_model as model
import generate_cases
from baghlan_model import (
    BaghlanModel, AmbiguousStimulus, UnknownContents, CONFIG, CONTROL, STATUS, IMAGE_COUNT,
    SHORT_COUNT, MISSING_FIRST_COUNT, SAMPLE_TIME, ID, TIME_LIMIT, CUT_MARKER, beam_address,
    beam_entry, cal_address, cal_word, sample_word)

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")


def spec_fft16(x):
    """The specification's steps computed separately for every output point."""
    def coefficient(e):
        angle = 2 * math.pi * e / 16
        return round(16384 * math.cos(angle)), round(16384 * math.sin(angle))

    def turn(value, power):
        re, im = value
        for _ in range(power % 4):
            re, im = im, -re
        return re, im

    def combine(a, b, sign=1):
        return a[0] + sign * b[0], a[1] + sign * b[1]

    result = []
    for k in range(16):
        k1, k2, l1, l2 = k & 1, k >> 1 & 1, k >> 2 & 1, k >> 3 & 1
        t = []
        for n3 in range(4):
            b1 = [combine(x[4 * n2 + n3], x[8 + 4 * n2 + n3], (-1) ** k1) for n2 in range(2)]
            b2 = combine(b1[0], turn(b1[1], k1 + 2 * k2))
            c, s = coefficient(n3 * (k1 + 2 * k2))
            t.append(((b2[0] * c + b2[1] * s + 8192) >> 14, (b2[1] * c - b2[0] * s + 8192) >> 14))
        b3 = [combine(t[m2], t[2 + m2], (-1) ** l1) for m2 in range(2)]
        total = combine(b3[0], turn(b3[1], l1 + 2 * l2))
        result.append((model.saturate(16, (total[0] + 2) >> 2), model.saturate(16, (total[1] + 2) >> 2)))
    return result


def random_vectors(seed, count, amplitude):
    generator = np.random.default_rng(seed)
    re = generator.integers(-amplitude, amplitude, (count, 16), endpoint=True)
    im = generator.integers(-amplitude, amplitude, (count, 16), endpoint=True)
    return re, im


def fresh_model(beams=128, strict=True, words=128, antennas=128):
    """A model with its tables written: every antenna on its own cell, and beams on pixel centres."""
    block = BaghlanModel(beams, strict)
    for table_set in range(2):
        for antenna in range(antennas):
            block.write(cal_address(table_set, antenna),
                        cal_word(2047 - table_set * 1024, 0, antenna & 15, antenna >> 4))
        for beam in range(words):
            entry = beam_entry((beam & 15) << 12, (beam >> 4) << 12, 100, -100)
            block.write(beam_address(table_set, beam, 0), entry & 0xFFFFFFFF)
            block.write(beam_address(table_set, beam, 1), entry >> 32)
    return block


def send_image(block, count=128, first=False, value=sample_word(10, -3)):
    for position in range(count):
        block.sample(value, first and position == 0)


class FftTest(unittest.TestCase):
    def check_against_steps(self, re, im):
        ours_re, ours_im = model.fft16(re, im)
        for row in range(re.shape[0]):
            expected = spec_fft16(list(zip(re[row].tolist(), im[row].tolist())))
            got = list(zip(ours_re[row].tolist(), ours_im[row].tolist()))
            self.assertEqual(got, expected, "row %d" % row)

    def test_matches_the_steps(self):
        self.check_against_steps(*random_vectors(1, 150, 32768))
        self.check_against_steps(*random_vectors(2, 150, 3000))

    def test_wrong_coefficient_is_caught(self):
        bad = list(model.TWIDDLES)
        bad[1] = (bad[1][0] - 1, bad[1][1])
        with mock.patch.object(model, "TWIDDLES", bad):
            with self.assertRaises(AssertionError):
                self.check_against_steps(*random_vectors(3, 50, 32768))

    def test_against_numpy(self):
        for amplitude in (100, 2000, 8000):
            re, im = random_vectors(amplitude, 200, amplitude)
            ours_re, ours_im = model.fft16(re, im)
            reference = np.fft.fft(re + 1j * im, axis=-1) / 4
            bound = 1.0 + 4 * amplitude / 16384
            self.assertLessEqual(np.max(np.abs(ours_re - reference.real)), bound)
            self.assertLessEqual(np.max(np.abs(ours_im - reference.imag)), bound)
            self.assertLess(np.sqrt(np.mean((ours_re - reference.real) ** 2)), 0.6)

    def test_two_dimensional_against_numpy(self):
        generator = np.random.default_rng(4)
        for _ in range(20):
            grid_re = generator.integers(-2048, 2049, (16, 16))
            grid_im = generator.integers(-2048, 2049, (16, 16))
            ours_re, ours_im = model.image_from_grid(grid_re, grid_im)
            reference_re, reference_im = model.reference_image(grid_re, grid_im)
            self.assertLessEqual(np.max(np.abs(ours_re - reference_re)), 3.0)
            self.assertLessEqual(np.max(np.abs(ours_im - reference_im)), 3.0)

    def test_impulse(self):
        grid_re = np.zeros((16, 16), np.int64)
        grid_im = np.zeros((16, 16), np.int64)
        grid_re[0, 0] = 2048
        image_re, image_im = model.image_from_grid(grid_re, grid_im)
        self.assertTrue(np.all(image_re == 128))
        self.assertTrue(np.all(image_im == 0))
        for v in range(16):
            for u in range(16):
                grid_re[:] = 0
                grid_re[v, u] = 2048
                image_re, image_im = model.image_from_grid(grid_re, grid_im)
                magnitude = np.hypot(image_re, image_im)
                self.assertLessEqual(np.max(np.abs(magnitude - 128)), 1.5)

    def test_coherent_sum(self):
        grid_re = np.zeros((16, 16), np.int64)
        grid_im = np.zeros((16, 16), np.int64)
        grid_re.flat[::2] = 2048
        image_re, image_im = model.image_from_grid(grid_re, grid_im)
        self.assertEqual(image_re[0, 0], 16384)
        self.assertEqual(image_im[0, 0], 0)

    def test_full_scale_saturates_only_at_the_output(self):
        for value, limit in ((32767, 32767), (-32768, -32768)):
            re = np.full((1, 16), value)
            out_re, out_im = model.fft16(re, np.zeros((1, 16), np.int64))
            self.assertEqual(out_re[0, 0], limit)
            self.assertTrue(np.all(out_re[0, 1:] == 0))
            self.assertTrue(np.all(out_im == 0))

    def test_stage_widths(self):
        peaks = {}
        generator = np.random.default_rng(5)
        for _ in range(20):
            signs = generator.choice([-32768, 32767], (500, 16))
            model.fft16(signs, generator.choice([-32768, 32767], (500, 16)), peaks)
        widths = {"b1": 17, "b2": 18, "t": 19, "b3": 20, "X": 21}
        for stage, bits in widths.items():
            self.assertLessEqual(peaks[stage], 1 << (bits - 1), stage)


class GriddingTest(unittest.TestCase):
    def test_contribution_rounding(self):
        gain = cal_word(2047, 2047, 3, 4)
        self.assertEqual(model.grid_contribution(sample_word(127, -128), gain), (2039, -8, 3, 4))
        self.assertEqual(model.grid_contribution(sample_word(-128, -128), cal_word(-2048, 2047, 0, 0))[0], 2048)
        self.assertEqual(model.grid_contribution(sample_word(-128, -128), cal_word(2047, -2048, 0, 0))[0], -2047)
        # p = 128 rounds up to 1, p = -128 rounds to 0
        self.assertEqual(model.grid_contribution(sample_word(1, 0), cal_word(128, -128, 0, 0))[:2], (1, 0))

    def test_written_flags_and_saturation_order(self):
        up = model.grid_contribution(sample_word(127, -128), cal_word(2047, 2047, 3, 7))
        down = model.grid_contribution(sample_word(-128, 127), cal_word(2047, 2047, 3, 7))
        grid = model.Grid()
        for _ in range(20):
            grid.add(*up)
        for _ in range(5):
            grid.add(*down)
        self.assertEqual(grid.re[7, 3], 32767 - 5 * 2039)
        self.assertEqual(int(grid.written.sum()), 1)
        self.assertEqual(int(np.abs(grid.re).sum()), abs(32767 - 5 * 2039))

    def test_first_hit_writes(self):
        grid = model.Grid()
        grid.re[1, 1] = 999
        grid.add(5, 6, 1, 1)
        self.assertEqual((grid.re[1, 1], grid.im[1, 1]), (5, 6))


class BankTest(unittest.TestCase):
    def test_one_pixel_per_bank_in_every_neighborhood(self):
        for slot in range(4):
            for y0 in range(16):
                for x0 in range(16):
                    banks = set()
                    for row, column in ((y0, x0), (y0, (x0 + 1) % 16), ((y0 + 1) % 16, x0),
                                        ((y0 + 1) % 16, (x0 + 1) % 16)):
                        banks.add(model.pixel_bank_address(slot, row, column)[0])
                    self.assertEqual(banks, {0, 1, 2, 3})

    def test_mapping_is_one_to_one(self):
        places = {model.pixel_bank_address(slot, row, column)
                  for slot in range(4) for row in range(16) for column in range(16)}
        self.assertEqual(len(places), 1024)
        self.assertTrue(all(0 <= address < 256 for _, address in places))

    def test_read_through_the_banks(self):
        generator = np.random.default_rng(6)
        image_re = generator.integers(-32768, 32768, (16, 16))
        image_im = generator.integers(-32768, 32768, (16, 16))
        banks = [[0] * 256 for _ in range(4)]
        model.store_image(banks, 2, image_re, image_im)
        for y0 in range(16):
            for x0 in range(16):
                pixels = model.read_neighborhood(banks, 2, x0, y0)
                self.assertEqual(model.interpolate_pixels(pixels, 77, 201),
                                 model.interpolate(image_re, image_im, x0, 77, y0, 201))


class TrackerTest(unittest.TestCase):
    def test_position_formula(self):
        self.assertEqual(model.position_pixel(model.beam_position(0x8000, 0, 12345)), (8, 0))
        self.assertEqual(model.position_pixel(model.beam_position(0x1234, 0, 0)), (1, 0x23))
        position = model.beam_position(0x1000, 256, 1 << 16)
        self.assertEqual(position, (0x1000 << 20) + (1 << 24))
        self.assertEqual(model.position_pixel(position), (1, 1))

    def test_wrap(self):
        self.assertEqual(model.position_pixel(model.beam_position(0, -1, 1)), (15, 255))
        self.assertEqual(model.position_pixel(model.beam_position(0xFFFF, 32767, 32))[0], 15)
        self.assertEqual(model.position_pixel(model.beam_position(0xFFFF, 32767, 33)), (0, 0))
        position = model.beam_position(0x0000, -32768, TIME_LIMIT)
        self.assertEqual(position, (-32768 * TIME_LIMIT) % (1 << 36))

    def test_count_rules(self):
        block = fresh_model()
        send_image(block, first=True)
        send_image(block, first=True)
        send_image(block)
        send_image(block, first=True)
        self.assertEqual([image.time for image in block.images], [0, 1, 1, 2])

    def test_written_count_kept_after_reset(self):
        block = fresh_model()
        block.write(SAMPLE_TIME, 500)
        send_image(block, first=True)
        send_image(block, first=True)
        self.assertEqual([image.time for image in block.images], [500, 501])

    def test_saturation(self):
        block = fresh_model()
        send_image(block, first=True)
        block.drain()
        block.write(SAMPLE_TIME, TIME_LIMIT - 2)
        for _ in range(4):
            send_image(block, first=True)
        self.assertEqual([image.time for image in block.images[1:]],
                         [TIME_LIMIT - 1, TIME_LIMIT, TIME_LIMIT, TIME_LIMIT])
        block.drain()
        self.assertEqual(block.read(STATUS) & 0x10, 0x10)
        self.assertEqual(block.read(SAMPLE_TIME), TIME_LIMIT)

    def test_beam_swap_restarts_the_count(self):
        block = fresh_model()
        for _ in range(3):
            send_image(block, first=True)
        block.drain()
        block.write(CONTROL, 2)
        block.write(CONTROL, 2)
        send_image(block)
        send_image(block, first=True)
        send_image(block, first=True)
        self.assertEqual([(image.beam_set, image.time) for image in block.images],
                         [(0, 0), (0, 1), (0, 2), (0, 2), (1, 0), (1, 1)])


class InterpolationTest(unittest.TestCase):
    def test_weights_sum(self):
        for fx in range(256):
            for fy in range(256):
                self.assertEqual(sum(model.interpolation_weights(fx, fy)), 65536)

    def test_extremes_fit(self):
        for value in (32767, -32768):
            image = np.full((16, 16), value)
            for fx, fy in ((0, 0), (255, 255), (128, 1), (1, 254)):
                self.assertEqual(model.interpolate(image, image, 3, fx, 9, fy), (value, value))

    def test_wrap_reads_row_and_column_zero(self):
        image = np.zeros((16, 16), np.int64)
        image[0, 0] = 1 << 14
        self.assertEqual(model.interpolate(image, image, 15, 128, 15, 128)[0], 1 << 12)
        self.assertEqual(model.interpolate(image, image, 15, 255, 0, 0)[0], 16320)

    def test_beams_against_floating_point(self):
        generator = np.random.default_rng(7)
        grid_re = generator.integers(-1500, 1500, (16, 16))
        grid_im = generator.integers(-1500, 1500, (16, 16))
        image_re, image_im = model.image_from_grid(grid_re, grid_im)
        field_re, field_im = model.reference_image(grid_re, grid_im)
        for _ in range(300):
            # fractions on whole 1/256 steps, so truncation loses nothing
            base_x = int(generator.integers(0, 4096)) << 4
            base_y = int(generator.integers(0, 4096)) << 4
            x0, fx = model.position_pixel(model.beam_position(base_x, 0, 0))
            y0, fy = model.position_pixel(model.beam_position(base_y, 0, 0))
            ours = model.interpolate(image_re, image_im, x0, fx, y0, fy)
            reference = model.reference_beam(field_re, field_im, base_x, base_y, 0, 0, 0)
            self.assertLessEqual(abs(ours[0] - reference[0]), 3.5)
            self.assertLessEqual(abs(ours[1] - reference[1]), 3.5)


class RequantizationTest(unittest.TestCase):
    def test_edges(self):
        self.assertEqual(model.requantize(200, 0), 127)
        self.assertEqual(model.requantize(-200, 0), -128)
        self.assertEqual(model.requantize(-5, 0), -5)
        self.assertEqual(model.requantize(8, 4), 1)
        self.assertEqual(model.requantize(7, 4), 0)
        self.assertEqual(model.requantize(-8, 4), 0)
        self.assertEqual(model.requantize(-9, 4), -1)
        self.assertEqual(model.requantize(32767, 8), 127)
        self.assertEqual(model.requantize(-32768, 8), -128)
        self.assertEqual(model.requantize(2031, 4), 127)
        self.assertEqual(model.requantize(2032, 4), 127)
        self.assertEqual(model.requantize(-2056, 4), -128)
        self.assertEqual(model.requantize(-2057, 4), -128)
        self.assertEqual(model.requantize(-2040, 4), -127)
        self.assertEqual(model.requantize(1, 1), 1)
        self.assertEqual(model.requantize(-1, 1), 0)

    def test_large_shifts_act_as_eight(self):
        for value in (-32768, -129, -128, 127, 128, 5000, 32767):
            for shift in (9, 12, 15):
                self.assertEqual(model.requantize(value, shift), model.requantize(value, 8))

    def test_packing(self):
        self.assertEqual(model.beam_value(-1, 2), 0x02FF)
        self.assertEqual(model.pack_beam_words([0x1111, 0x2222, 0x3333, 0x4444]), [0x22221111, 0x44443333])


class FramingTest(unittest.TestCase):
    def test_antenna_count_limits(self):
        for config, size in ((0x400, 128), (0x4C8, 128), (0x460, 96), (0x401, 1)):
            block = fresh_model()
            block.write(CONFIG, config)
            send_image(block, 2 * size, first=True)
            self.assertEqual([image.samples for image in block.images], [size, size])
            self.assertEqual(block.read(CONFIG), config)

    def test_discard_until_first(self):
        block = fresh_model()
        send_image(block, 50)
        send_image(block, 128, first=True)
        self.assertEqual(block.discarded, 50)
        self.assertEqual(len(block.images), 1)
        send_image(block, 30)
        block.event(model.PHASE_CHANGE)
        send_image(block, 10)
        send_image(block, 128, first=True)
        self.assertEqual(block.discarded, 60)
        self.assertEqual(block.entries.count(CUT_MARKER), 1)
        self.assertEqual(len(block.images), 2)

    def test_early_first(self):
        block = fresh_model()
        send_image(block, first=True)
        send_image(block, 70)
        send_image(block, first=True)
        self.assertEqual([(image.samples, image.channel, image.short) for image in block.images],
                         [(128, 0, False), (70, 1, True), (128, 0, False)])
        block.drain()
        self.assertEqual(block.read(SHORT_COUNT), 1)
        self.assertEqual(block.read(IMAGE_COUNT), 3)

    def test_missing_first(self):
        block = fresh_model()
        send_image(block, first=True)
        for _ in range(36):
            send_image(block)
        self.assertEqual(block.images[36].channel, 0)
        self.assertTrue(block.images[36].missing_first)
        block.drain()
        self.assertEqual(block.read(MISSING_FIRST_COUNT), 1)
        starts = [entry for entry in block.entries if entry >> 32 & 1]
        self.assertEqual([entry >> 33 & 1 for entry in starts], [1] + [0] * 35 + [1])

    def test_calibration_swap_timing(self):
        block = fresh_model()
        send_image(block, first=True)
        send_image(block, 64)
        block.write(CONTROL, 1)
        self.assertEqual(block.read(STATUS), 0x21)
        block.write(CONTROL, 1)
        send_image(block, 64)
        send_image(block, 10)
        self.assertEqual(block.read(STATUS), 0x24)
        block.write(CONTROL, 1)
        send_image(block, 118)
        send_image(block)
        self.assertEqual([image.cal_set for image in block.images], [0, 0, 1, 0])

    def test_core_reset(self):
        block = fresh_model()
        block.write(CONFIG, 0x5A0)
        send_image(block, first=True)
        block.drain()
        block.write(CONTROL, 3)
        block.write(SAMPLE_TIME, 77)
        send_image(block, 20)
        block.event(model.CORE_RESET)
        self.assertEqual(block.entries[-1], CUT_MARKER)
        self.assertEqual([block.read(address) for address in (CONFIG, STATUS, SAMPLE_TIME, IMAGE_COUNT)],
                         [0x480, 0x20, 0, 0])
        self.assertEqual(block.read(cal_address(1, 5)), cal_word(1023, 0, 5, 0))

    def test_phase_change_keeps_registers(self):
        block = fresh_model()
        block.write(CONTROL, 4)
        block.write(CONFIG, 0x380)
        send_image(block, first=True)
        send_image(block, first=True)
        block.drain()
        send_image(block, 40)
        block.event(model.PHASE_CHANGE)
        self.assertEqual([block.read(address) for address in (CONFIG, SAMPLE_TIME, IMAGE_COUNT)],
                         [0x380, 1, 2])
        self.assertEqual(block.read(model.RESYNC_COUNT), 1)
        send_image(block, first=True)
        self.assertEqual(block.images[-1].time, 2)

    def test_registers(self):
        self.assertEqual(fresh_model(96, words=96).read(ID), 0x42460160)
        block = fresh_model()
        self.assertEqual(block.read(ID), 0x42460180)
        block.write(0x009, 5)
        self.assertEqual([block.read(address) for address in (0x009, 0x400, CONTROL)], [0, 0, 0])
        self.assertEqual(block.read(CONFIG), 0x480)

    def test_sample_start_flag(self):
        block = fresh_model()
        send_image(block, first=True)
        send_image(block)
        self.assertEqual(block.entries[0] >> 32, 3)
        self.assertEqual(block.entries[64] >> 32, 1)
        self.assertTrue(all(entry >> 32 == 0 for entry in block.entries[1:64]))

    def test_ambiguous_stimulus_is_refused(self):
        block = fresh_model()
        send_image(block, first=True)
        with self.assertRaises(AmbiguousStimulus):
            block.write(SAMPLE_TIME, 5)
        with self.assertRaises(AmbiguousStimulus):
            block.write(CONTROL, 2)
        with self.assertRaises(AmbiguousStimulus):
            block.write(beam_address(0, 3, 0), 0)
        send_image(block, 3)
        with self.assertRaises(AmbiguousStimulus):
            block.write(cal_address(0, 1), 0)
        with self.assertRaises(AmbiguousStimulus):
            block.read(IMAGE_COUNT)
        empty = BaghlanModel()
        with self.assertRaises(UnknownContents):
            empty.sample(0, True)


class PulsePairTest(unittest.TestCase):
    def pair(self, block, first_phase, spacing, agrees=None):
        if agrees is None:
            agrees = model.pair_agrees(first_phase, spacing)
        block.event(model.PULSE_PAIR, model.pair_fields(first_phase, spacing, agrees))

    def test_agreement(self):
        # Up to spacing 3 the divider keeps its old phase, from 4 on it follows the first pulse
        for spacing, agreeing_phase in ((1, 1), (2, 0), (3, 3)):
            for first_phase in (0, 1, 3):
                self.assertEqual(model.pair_agrees(first_phase, spacing), first_phase == agreeing_phase,
                                 (first_phase, spacing))
        for spacing in range(4, 16):
            for first_phase in (0, 1, 3):
                self.assertEqual(model.pair_agrees(first_phase, spacing), spacing % 4 == 0, (first_phase, spacing))
        for first_phase, spacing in ((2, 1), (0, 0), (0, 16)):
            with self.assertRaises(ValueError):
                model.pair_agrees(first_phase, spacing)

    def test_fields(self):
        for first_phase in (0, 1, 3):
            for spacing in range(1, 16):
                for agrees in (False, True):
                    fields = model.pair_fields(first_phase, spacing, agrees)
                    self.assertEqual(fields & 15, 0)
                    self.assertEqual(model.unpack_pair_fields(fields | model.PULSE_PAIR),
                                     (first_phase, spacing, agrees))

    def test_resync_count(self):
        # A second pulse at edges 1 to 3 restarts and counts whatever its phase. After the load only
        # a disagreeing one counts, restarting up to edge 11 and starting anew at 13; the agreeing
        # ones at 4, 8 and 12 change nothing.
        block = fresh_model()
        block.write(CONTROL, 4)
        expected = 0
        for spacing in range(1, 14):
            for first_phase in (0, 1, 3):
                self.pair(block, first_phase, spacing)
                expected += 1 if spacing in (4, 8, 12) else 2
                self.assertEqual(block.read(model.RESYNC_COUNT), expected, (first_phase, spacing))
        self.assertEqual(block.entries.count(CUT_MARKER), 39)
        for first_phase, spacing, pulses in ((1, 1, 2), (0, 2, 2), (3, 3, 2), (0, 4, 1), (0, 5, 2),
                                             (1, 8, 1), (3, 11, 2), (0, 12, 1), (1, 13, 2)):
            self.assertEqual(model.pair_resync_pulses(spacing, model.pair_agrees(first_phase, spacing)), pulses,
                             (first_phase, spacing))

    def test_wrong_relation_is_refused(self):
        block = fresh_model()
        for first_phase, spacing in ((0, 1), (1, 1), (3, 3), (0, 4), (1, 5), (3, 12), (0, 13)):
            with self.assertRaises(ValueError):
                self.pair(block, first_phase, spacing, not model.pair_agrees(first_phase, spacing))
        with self.assertRaises(ValueError):
            block.event(model.PULSE_PAIR, model.pair_fields(2, 3, False))
        self.assertEqual(block.entries, [])

    def test_pair_resets_the_datapath_once(self):
        block = fresh_model()
        block.write(CONTROL, 4)
        block.write(CONFIG, 0x380)
        send_image(block, first=True)
        send_image(block, first=True)
        block.drain()
        send_image(block)
        send_image(block, 40)
        self.pair(block, 3, 13)
        self.assertEqual(block.entries.count(CUT_MARKER), 1)
        self.assertEqual(block.entries[-1], CUT_MARKER)
        self.assertEqual([block.read(address) for address in (CONFIG, SAMPLE_TIME, IMAGE_COUNT, model.RESYNC_COUNT)],
                         [0x380, 1, 3, 2])
        send_image(block, 10)
        send_image(block, first=True)
        self.assertEqual(block.discarded, 10)
        self.assertEqual(block.images[-1].time, 2)

    def test_pair_is_refused_where_a_phase_change_is(self):
        block = fresh_model()
        send_image(block, first=True)
        send_image(block, 3)
        with self.assertRaises(AmbiguousStimulus):
            self.pair(block, 0, 5)

    def test_replay_passes_the_fields(self):
        base = fresh_model()
        words = [0x2 << 44 | CONTROL << 32 | 4]
        for first_phase, spacing in ((1, 1), (0, 12), (3, 13)):
            fields = model.pair_fields(first_phase, spacing, model.pair_agrees(first_phase, spacing))
            words.append(0x5 << 44 | fields | model.PULSE_PAIR)
        words += [0x3 << 44 | model.RESYNC_COUNT << 32 | 5, 0xF << 44]
        with mock.patch.object(model, "BaghlanModel", lambda beams, strict: base):
            block, mismatches = model.run_stimulus(words)
        self.assertEqual(mismatches, [])
        self.assertEqual(block.entries.count(CUT_MARKER), 3)

    def test_double_sync_covers_every_spacing(self):
        case = generate_cases.case_double_sync(generate_cases.DEFAULT_BEAMS)
        pairs = []
        for position, word in enumerate(case.words):
            if word >> 44 == 0x5 and word & 15 == model.PULSE_PAIR:
                pairs.append(model.unpack_pair_fields(word))
                # RESYNC_COUNT, cleared ahead of the pair, is read back before the next samples
                following = case.words[position + 1]
                self.assertEqual((following >> 44, following >> 32 & 0xFFF), (0x3, model.RESYNC_COUNT))
                _, spacing, agrees = pairs[-1]
                self.assertEqual(following & 0xFFFFFFFF, model.pair_resync_pulses(spacing, agrees))
                earlier = case.words[:position]
                clear = max(i for i, w in enumerate(earlier) if w == 0x2 << 44 | CONTROL << 32 | 4)
                self.assertFalse(any(w >> 44 == 0x5 for w in earlier[clear:]))
        self.assertEqual(sorted({spacing for _, spacing, _ in pairs}), list(range(1, 14)))
        for spacing in range(1, 14):
            relations = {agrees for _, pair_spacing, agrees in pairs if pair_spacing == spacing}
            self.assertEqual(relations, {False, True} if spacing < 4 else {spacing % 4 == 0}, spacing)
        for spacing in (1, 2, 3):
            self.assertEqual(sorted(first for first, pair_spacing, _ in pairs if pair_spacing == spacing), [0, 1, 3])
        self.assertEqual({first for first, spacing, _ in pairs if spacing >= 4}, {0, 1, 3})


class CaseFilesTest(unittest.TestCase):
    def test_regeneration_is_identical(self):
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, os.path.join(HERE, "generate_cases.py"), "--out", folder,
                            "--quiet"], check=True)
            names = sorted(os.listdir(folder))
            committed = sorted(name for name in os.listdir(CASES)
                               if os.path.isdir(os.path.join(CASES, name)))
            self.assertEqual(names, committed)
            for name in names:
                for file_name in ("stimulus.hex", "beams.hex"):
                    self.assertTrue(filecmp.cmp(os.path.join(folder, name, file_name),
                                                os.path.join(CASES, name, file_name), shallow=False),
                                    "%s/%s differs" % (name, file_name))

    def test_committed_cases_replay(self):
        header = "// generated by model/generate_cases.py, do not edit\n"
        for name in sorted(os.listdir(CASES)):
            folder = os.path.join(CASES, name)
            if not os.path.isdir(folder):
                continue
            for file_name in ("stimulus.hex", "beams.hex"):
                with open(os.path.join(folder, file_name)) as handle:
                    self.assertEqual(handle.readline(), header)
            words = model.read_hex(os.path.join(folder, "stimulus.hex"))
            block, mismatches = model.run_stimulus(words, generate_cases.DEFAULT_BEAMS)
            self.assertEqual(mismatches, [], name)
            self.assertEqual(block.entries, model.read_hex(os.path.join(folder, "beams.hex")), name)

            # after a reset, a phase change or a pulse pair the next sample carries ant_first
            waiting = False
            for word in words:
                if word >> 44 == 0x5 and word & 15 in (1, 3, 4, 6):
                    waiting = True
                elif word >> 44 == 0x1 and waiting:
                    self.assertEqual(word >> 16 & 1, 1, name)
                    waiting = False
            self.assertEqual(words[-1], 0xF << 44)

    def test_other_beam_count(self):
        sys.path.insert(0, HERE)
        import generate_cases
        for case in generate_cases.build_cases(128):
            words_per_image = {len(image.words) for image in case.model.images}
            self.assertEqual(words_per_image, {64}, case.name)


if __name__ == "__main__":
    unittest.main()
