"""Bit-exact reference model of baghlan_bf, from antenna samples and register accesses to beam words.

Each image is computed when its last sample arrives in the stimulus, which is
exact as long as no register access races with an image still in the
pipeline. The model knows which accesses do, and in strict mode it refuses a
stimulus whose outcome would depend on timing that the specification leaves
open.
"""

import math

import numpy as np

GRID = 16
CHANNELS = 36
TABLE_ENTRIES = 128
TIME_LIMIT = (1 << 24) - 1
POSITION_MASK = (1 << 36) - 1

ID = 0x000
CONFIG = 0x001
CONTROL = 0x002
STATUS = 0x003
IMAGE_COUNT = 0x004
SHORT_COUNT = 0x005
MISSING_FIRST_COUNT = 0x006
RESYNC_COUNT = 0x007
SAMPLE_TIME = 0x008
CAL_TABLE = 0x100
BEAM_TABLE = 0x200

CONFIG_RESET = 0x480
ID_PREFIX = 0x42460100

CORE_RESET = 1
REGISTER_RESET = 2
BOTH_RESETS = 3
PHASE_CHANGE = 4
PHASE_AGREE = 5
PULSE_PAIR = 6

# A resynchronization runs from the edge that samples the pulse that started or last restarted it
# (edge 0) to the datapath release at edge 12, and loads the divider at edge 4. A pulse sampled at
# edges 1 to 3 restarts it whatever its phase, one at edges 4 to 11 only if it disagrees, and at
# edge 12 none can disagree. From edge 13 a disagreeing pulse starts a new one.
RESYNC_LOAD_EDGE = 4
PAIR_SPACING_LIMIT = 15

# beams.hex entries
CUT_MARKER = 1 << 34
END_MARKER = 2 << 34

# A sample is surely looked up, and an image surely started or completed by
# the gridder, once this many later samples have been accepted. The sample
# queue holds four entries and ant_ready falls when it cannot take two more.
SETTLE_SAMPLES = 8


class AmbiguousStimulus(Exception):
    pass


class UnknownContents(AmbiguousStimulus):
    pass


# Fixed-point helpers

def signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(bits, value):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def saturate_array(bits, values):
    high = (1 << (bits - 1)) - 1
    return np.clip(values, -high - 1, high)


def rotate(re, im, quarter_turns):
    # multiply by (-j)^quarter_turns
    turns = quarter_turns % 4
    if turns == 0:
        return re, im
    if turns == 1:
        return im, -re
    if turns == 2:
        return -re, -im
    return -im, re


# Word formats

def sample_word(re, im):
    return (re & 0xFF) | (im & 0xFF) << 8


def unpack_sample(word):
    return signed(word, 8), signed(word >> 8, 8)


def cal_word(gain_re, gain_im, u, v):
    return (gain_re & 0xFFF) | (gain_im & 0xFFF) << 12 | (u & 15) << 24 | (v & 15) << 28


def unpack_cal_word(word):
    return signed(word, 12), signed(word >> 12, 12), (word >> 24) & 15, (word >> 28) & 15


def beam_entry(base_x, base_y, rate_x, rate_y):
    return ((base_x & 0xFFFF) | (base_y & 0xFFFF) << 16
            | (rate_x & 0xFFFF) << 32 | (rate_y & 0xFFFF) << 48)


def unpack_beam_entry(word):
    return word & 0xFFFF, (word >> 16) & 0xFFFF, signed(word >> 32, 16), signed(word >> 48, 16)


def beam_value(re, im):
    return (re & 0xFF) | (im & 0xFF) << 8


def unpack_beam_value(value):
    return signed(value, 8), signed(value >> 8, 8)


def cal_address(table_set, antenna):
    return CAL_TABLE | table_set << 7 | antenna


def beam_address(table_set, beam, half):
    return BEAM_TABLE | table_set << 8 | beam << 1 | half


def data_entry(word, first, sample_start):
    return int(sample_start) << 33 | int(first) << 32 | word


# Pulse pairs

def pair_agrees(first_phase, spacing):
    """Whether the second div_sync of a pulse pair agrees with the divider's phase.

    The first pulse changes the phase and is sampled by the edge that follows divider phase
    first_phase, the second by the edge spacing core cycles later. A pulse agrees when the
    divider's phase after the edge that samples it is 3, the reference phase that the pulse sets.
    Until the load at edge 4 the divider keeps its old phase, and from the load on it follows the
    reference phase of the first pulse, so from a spacing of 4 on only spacings of 4, 8 and 12
    agree, whatever first_phase is.
    """
    if first_phase not in (0, 1, 3):
        raise ValueError("a first pulse after divider phase %d does not change the phase" % first_phase)
    if not 1 <= spacing <= PAIR_SPACING_LIMIT:
        raise ValueError("pulse spacing %d is outside 1 to %d" % (spacing, PAIR_SPACING_LIMIT))
    if spacing < RESYNC_LOAD_EDGE:
        divider = (first_phase + spacing + 1) % 4
    else:
        divider = (3 + spacing) % 4
    return divider == 3


def pair_fields(first_phase, spacing, agrees):
    """Bits [31:4] of the event word of a pulse pair."""
    return (spacing & 15) << 4 | (first_phase & 3) << 8 | int(agrees) << 12


def unpack_pair_fields(word):
    """first_phase, spacing and agrees from the event word of a pulse pair."""
    return (word >> 8) & 3, (word >> 4) & 15, bool(word >> 12 & 1)


def pair_resync_pulses(spacing, agrees):
    """How many pulses of a pair RESYNC_COUNT counts. The first starts a resynchronization. The
    second restarts it when sampled before the divider load, whatever its phase, and after the load
    it counts only if it disagrees, restarting the resynchronization up to edge 11 and starting a
    new one from edge 13."""
    if spacing < RESYNC_LOAD_EDGE or not agrees:
        return 2
    return 1


# Gridding

def grid_contribution(sample, cal):
    sr, si = unpack_sample(sample)
    gr, gi, u, v = unpack_cal_word(cal)
    pr = sr * gr - si * gi
    pi = sr * gi + si * gr
    return (pr + 128) >> 8, (pi + 128) >> 8, u, v


class Grid:
    def __init__(self):
        self.re = np.zeros((GRID, GRID), np.int64)
        self.im = np.zeros((GRID, GRID), np.int64)
        self.written = np.zeros((GRID, GRID), bool)

    def add(self, q_re, q_im, u, v):
        if self.written[v, u]:
            self.re[v, u] = saturate(16, int(self.re[v, u]) + q_re)
            self.im[v, u] = saturate(16, int(self.im[v, u]) + q_im)
        else:
            self.re[v, u] = q_re
            self.im[v, u] = q_im
            self.written[v, u] = True


def grid_samples(samples, cal_words):
    grid = Grid()
    for sample, cal in zip(samples, cal_words):
        grid.add(*grid_contribution(sample, cal))
    return grid


# Row and column FFT

def twiddle_table():
    table = []
    for e in range(10):
        angle = 2 * math.pi * e / 16
        table.append((round(16384 * math.cos(angle)), round(16384 * math.sin(angle))))
    return table


TWIDDLES = twiddle_table()


def _note_peak(peaks, stage, parts):
    if peaks is not None:
        peak = max(int(np.max(np.abs(part))) if np.size(part) else 0 for part in parts)
        peaks[stage] = max(peaks.get(stage, 0), peak)


def fft16(re, im, peaks=None):
    """16-point transform over the last axis, in natural order of k."""
    re = np.asarray(re, np.int64)
    im = np.asarray(im, np.int64)
    x = [(re[..., n], im[..., n]) for n in range(16)]

    b1 = {}
    for k1 in range(2):
        sign = 1 - 2 * k1
        for n2 in range(2):
            for n3 in range(4):
                a = x[4 * n2 + n3]
                b = x[8 + 4 * n2 + n3]
                b1[k1, n2, n3] = (a[0] + sign * b[0], a[1] + sign * b[1])
    _note_peak(peaks, "b1", [part for value in b1.values() for part in value])

    b2 = {}
    for k1 in range(2):
        for k2 in range(2):
            for n3 in range(4):
                turned = rotate(*b1[k1, 1, n3], k1 + 2 * k2)
                b2[k1, k2, n3] = (b1[k1, 0, n3][0] + turned[0], b1[k1, 0, n3][1] + turned[1])
    _note_peak(peaks, "b2", [part for value in b2.values() for part in value])

    t = {}
    for (k1, k2, n3), (br, bi) in b2.items():
        c, s = TWIDDLES[n3 * (k1 + 2 * k2)]
        t[k1, k2, n3] = ((br * c + bi * s + 8192) >> 14, (bi * c - br * s + 8192) >> 14)
    _note_peak(peaks, "t", [part for value in t.values() for part in value])

    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    for k1 in range(2):
        for k2 in range(2):
            for l1 in range(2):
                sign = 1 - 2 * l1
                b3 = []
                for m2 in range(2):
                    low = t[k1, k2, m2]
                    high = t[k1, k2, 2 + m2]
                    b3.append((low[0] + sign * high[0], low[1] + sign * high[1]))
                _note_peak(peaks, "b3", [part for value in b3 for part in value])
                for l2 in range(2):
                    turned = rotate(*b3[1], l1 + 2 * l2)
                    total = (b3[0][0] + turned[0], b3[0][1] + turned[1])
                    _note_peak(peaks, "X", total)
                    k = k1 + 2 * k2 + 4 * l1 + 8 * l2
                    out_re[..., k] = saturate_array(16, (total[0] + 2) >> 2)
                    out_im[..., k] = saturate_array(16, (total[1] + 2) >> 2)
    return out_re, out_im


def image_from_grid(grid_re, grid_im, peaks=None):
    """Row pass over u, then column pass over v; returns I[l][k]."""
    rows_re, rows_im = fft16(grid_re, grid_im, peaks)
    columns_re, columns_im = fft16(rows_re.T, rows_im.T, peaks)
    return columns_re.T.copy(), columns_im.T.copy()


# Image banks

def pixel_bank_address(slot, row, column):
    bank = (row & 1) << 1 | (column & 1)
    address = (slot & 3) << 6 | (row >> 1) << 3 | (column >> 1)
    return bank, address


def store_image(banks, slot, image_re, image_im):
    for row in range(GRID):
        for column in range(GRID):
            bank, address = pixel_bank_address(slot, row, column)
            banks[bank][address] = (int(image_re[row, column]) & 0xFFFF
                                    | (int(image_im[row, column]) & 0xFFFF) << 16)


def read_neighborhood(banks, slot, x0, y0):
    """The four pixels (y0,x0), (y0,x1), (y1,x0), (y1,x1) as read from the banks."""
    x1 = (x0 + 1) % GRID
    y1 = (y0 + 1) % GRID
    pixels = []
    for row, column in ((y0, x0), (y0, x1), (y1, x0), (y1, x1)):
        bank, address = pixel_bank_address(slot, row, column)
        word = banks[bank][address]
        pixels.append((signed(word, 16), signed(word >> 16, 16)))
    return pixels


# Tracking, interpolation and requantization

def beam_position(base, rate, time):
    return ((base << 20) + time * rate) & POSITION_MASK


def position_pixel(position):
    return position >> 32, (position >> 24) & 0xFF


def interpolation_weights(fx, fy):
    return ((256 - fx) * (256 - fy), fx * (256 - fy), (256 - fx) * fy, fx * fy)


def interpolate_pixels(pixels, fx, fy):
    weights = interpolation_weights(fx, fy)
    re = sum(w * p[0] for w, p in zip(weights, pixels))
    im = sum(w * p[1] for w, p in zip(weights, pixels))
    return (re + 32768) >> 16, (im + 32768) >> 16


def interpolate(image_re, image_im, x0, fx, y0, fy):
    x1 = (x0 + 1) % GRID
    y1 = (y0 + 1) % GRID
    pixels = [(int(image_re[row, column]), int(image_im[row, column]))
              for row, column in ((y0, x0), (y0, x1), (y1, x0), (y1, x1))]
    return interpolate_pixels(pixels, fx, fy)


def requantize(value, shift):
    shift = min(shift, 8)
    if shift == 0:
        return saturate(8, value)
    return saturate(8, (value + (1 << (shift - 1))) >> shift)


def beam_values(image_re, image_im, entries, time, shift):
    values = []
    for entry in entries:
        base_x, base_y, rate_x, rate_y = unpack_beam_entry(entry)
        x0, fx = position_pixel(beam_position(base_x, rate_x, time))
        y0, fy = position_pixel(beam_position(base_y, rate_y, time))
        b_re, b_im = interpolate(image_re, image_im, x0, fx, y0, fy)
        values.append(beam_value(requantize(b_re, shift), requantize(b_im, shift)))
    return values


def pack_beam_words(values):
    return [values[2 * w] | values[2 * w + 1] << 16 for w in range(len(values) // 2)]


# Floating-point cross-check, for the model's own tests

def reference_image(grid_re, grid_im):
    field = np.fft.fft2(np.asarray(grid_re, float) + 1j * np.asarray(grid_im, float)) / 16
    return field.real, field.imag


def reference_beam(field_re, field_im, base_x, base_y, rate_x, rate_y, time):
    x = ((base_x * 2.0 ** 20 + time * rate_x) % 2.0 ** 36) / 2.0 ** 32
    y = ((base_y * 2.0 ** 20 + time * rate_y) % 2.0 ** 36) / 2.0 ** 32
    x0, y0 = int(x), int(y)
    fx, fy = x - x0, y - y0
    x1, y1 = (x0 + 1) % GRID, (y0 + 1) % GRID
    field = np.asarray(field_re) + 1j * np.asarray(field_im)
    value = ((1 - fx) * (1 - fy) * field[y0, x0] + fx * (1 - fy) * field[y0, x1]
             + (1 - fx) * fy * field[y1, x0] + fx * fy * field[y1, x1])
    return value.real, value.imag


# Block model

class ImageRecord:
    def __init__(self, number, channel, marked, cal_set):
        self.number = number
        self.channel = channel
        self.channel_zero = channel == 0
        self.marked = marked
        self.missing_first = self.channel_zero and not marked
        self.cal_set = cal_set
        self.grid = Grid()
        self.samples = 0
        self.short = False
        self.beam_set = None
        self.time = None
        self.shift = None
        self.image = None
        self.words = None
        self.tracker_changed = set()


class BaghlanModel:
    def __init__(self, beams=128, strict=True):
        if beams % 2 or not 96 <= beams <= 128:
            raise ValueError("BEAMS must be even, 96 to 128")
        self.beams = beams
        self.strict = strict
        self.cal_table = [None] * 256
        self.beam_table = [[None, None] for _ in range(256)]
        self.entries = []
        self.images = []
        self.accepted = 0
        self.discarded = 0
        self.started = 0
        self.recent = []
        self._core_reset()

    # state

    def _core_reset(self):
        self.config = CONFIG_RESET
        self.cal_active = 0
        self.cal_pending = False
        self.beam_active = 0
        self.beam_pending = False
        self.time = 0
        self.armed = False
        self.time_saturated = False
        self.time_overflowed = False
        self.image_count = 0
        self.short_count = 0
        self.missing_first_count = 0
        # the start-up div_sync after rst_n may or may not change the phase
        self.resync_count = None
        self._datapath_reset()

    def _datapath_reset(self):
        self.discarding = True
        self.current = None
        self.next_channel = 0
        self.in_flight = []
        self.recent = []
        self.window_start = self.accepted

    @property
    def antenna_count(self):
        count = self.config & 0xFF
        return 128 if count == 0 or count > 128 else count

    @property
    def shift(self):
        return (self.config >> 8) & 15

    def _refuse(self, message):
        if self.strict:
            raise AmbiguousStimulus(message)

    # gridder bookkeeping of what may still be on its way

    def _note(self, kind, detail):
        self.recent.append((self.accepted, kind, detail))
        horizon = self.accepted - SETTLE_SAMPLES
        self.recent = [item for item in self.recent if item[0] > horizon]

    def _unsettled(self, kind, detail=None):
        horizon = max(self.window_start, self.accepted - SETTLE_SAMPLES)
        for index, item_kind, item_detail in self.recent:
            if index > horizon and item_kind == kind:
                if detail is None or detail in item_detail:
                    return True
        return False

    def _tracker_in_flight(self, *fields):
        return any(image.tracker_changed & set(fields) for image in self.in_flight)

    # antenna port

    def sample(self, data, first):
        if self.discarding:
            if not first:
                self.discarded += 1
                return
            self.discarding = False
        self.accepted += 1
        if self.current is not None and first:
            self.current.short = True
            self._complete()
        if self.current is None:
            self._start(first)
        image = self.current
        antenna = image.samples
        word = self.cal_table[image.cal_set << 7 | antenna]
        if word is None:
            raise UnknownContents("calibration word %d of set %d was never written" % (antenna, image.cal_set))
        image.grid.add(*grid_contribution(data, word))
        self._note("lookup", {(image.cal_set, antenna)})
        image.samples += 1
        if image.samples == self.antenna_count:
            self._complete()

    def _start(self, first):
        channel = 0 if first else self.next_channel
        changed = set()
        if self.cal_pending:
            self.cal_active ^= 1
            self.cal_pending = False
            changed.add("cal")
        image = ImageRecord(self.started, channel, first, self.cal_active)
        self.started += 1
        if image.missing_first:
            self.missing_first_count += 1
            changed.add("missing")
        self._note("start", changed)
        self.current = image

    def _complete(self):
        image = self.current
        self.current = None
        self.next_channel = (image.channel + 1) % CHANNELS
        self.image_count += 1
        changed = {"image"}
        if image.short:
            self.short_count += 1
            changed.add("short")
        if image.missing_first:
            changed.add("missing")
        self._note("complete", changed)

        image.image = image_from_grid(image.grid.re, image.grid.im)
        image.tracker_changed = self._sample_time_rule(image.channel_zero)
        image.beam_set = self.beam_active
        image.time = self.time
        image.shift = self.shift
        entries = []
        for beam in range(self.beams):
            low, high = self.beam_table[self.beam_active << 7 | beam]
            if low is None or high is None:
                raise UnknownContents("beam word %d of set %d was never written" % (beam, self.beam_active))
            entries.append(low | high << 32)
        values = beam_values(image.image[0], image.image[1], entries, self.time, self.shift)
        image.words = pack_beam_words(values)
        for w, word in enumerate(image.words):
            self.entries.append(data_entry(word, w == 0, w == 0 and image.channel_zero))
        self.images.append(image)
        self.in_flight.append(image)

    def _sample_time_rule(self, channel_zero):
        before = (self.time, self.beam_active, self.beam_pending, self.time_saturated)
        names = ("time", "beam", "beam", "saturated")
        if channel_zero:
            if self.beam_pending:
                self.beam_active ^= 1
                self.beam_pending = False
                self.time = 0
                self.time_saturated = False
                self.time_overflowed = False
            elif self.armed:
                if self.time == TIME_LIMIT:
                    self.time_overflowed = True
                self.time = min(self.time + 1, TIME_LIMIT)
                if self.time == TIME_LIMIT:
                    self.time_saturated = True
            self.armed = True
        after = (self.time, self.beam_active, self.beam_pending, self.time_saturated)
        return {name for name, old, new in zip(names, before, after) if old != new}

    # register port

    def write(self, address, value):
        address &= 0xFFF
        value &= 0xFFFFFFFF
        if address == CONFIG:
            value &= 0xFFF
            if (value ^ self.config) & 0xFF and self.current is not None:
                self._refuse("antenna count changed in mid-image")
            if (value ^ self.config) & 0xF00 and self.in_flight:
                self._refuse("requantizer shift changed with images in flight")
            self.config = value
        elif address == CONTROL:
            if value & 4:
                if self._unsettled("complete") or self._unsettled("start", "missing") or (
                        self.current is not None and self.current.missing_first):
                    self._refuse("counter clear while the gridder may still count an image")
                self.image_count = 0
                self.short_count = 0
                self.missing_first_count = 0
                self.resync_count = 0
            if value & 1:
                if self._unsettled("start"):
                    self._refuse("calibration swap request while an image start may be held")
                self.cal_pending = True
            if value & 2:
                if any(image.channel_zero for image in self.in_flight):
                    self._refuse("beam swap request with a channel-0 image in flight")
                self.beam_pending = True
        elif address == SAMPLE_TIME:
            if self.in_flight:
                self._refuse("SAMPLE_TIME written with images in flight")
            self.time = value & TIME_LIMIT
            self.time_saturated = False
            self.time_overflowed = False
        elif CAL_TABLE <= address < CAL_TABLE + 0x100:
            index = address & 0xFF
            if self._unsettled("lookup", (index >> 7, index & 0x7F)):
                self._refuse("calibration word written close to its own lookup")
            self.cal_table[index] = value
        elif BEAM_TABLE <= address < BEAM_TABLE + 0x200:
            index = address & 0x1FF
            table_set = index >> 8
            if any(image.beam_set == table_set for image in self.in_flight):
                self._refuse("beam word written in a set that an image in flight reads")
            self.beam_table[table_set << 7 | (index >> 1) & 0x7F][index & 1] = value

    def read(self, address):
        address &= 0xFFF
        if address == ID:
            return ID_PREFIX | self.beams
        if address == CONFIG:
            return self.config
        if address == STATUS:
            if self._unsettled("start", "cal"):
                self._refuse("STATUS read while an image start may be held")
            if self._tracker_in_flight("beam", "saturated"):
                self._refuse("STATUS read while the tracker may still change")
            if self.time_saturated != (self.time == TIME_LIMIT) or (
                    self.time == TIME_LIMIT and not self.time_overflowed):
                self._refuse("time_saturated read where its definitions differ")
            return (int(self.cal_pending) | int(self.beam_pending) << 1 | self.cal_active << 2
                    | self.beam_active << 3 | int(self.time_saturated) << 4 | 1 << 5)
        if address == IMAGE_COUNT:
            if self._unsettled("complete"):
                self._refuse("IMAGE_COUNT read just after an image")
            return self.image_count & 0xFFFFFFFF
        if address == SHORT_COUNT:
            if self._unsettled("complete", "short"):
                self._refuse("SHORT_COUNT read just after a short image")
            return self.short_count & 0xFFFFFFFF
        if address == MISSING_FIRST_COUNT:
            if self._unsettled("start", "missing") or self._unsettled("complete", "missing") or (
                    self.current is not None and self.current.missing_first):
                self._refuse("MISSING_FIRST_COUNT read during an image without ant_first")
            return self.missing_first_count & 0xFFFFFFFF
        if address == RESYNC_COUNT:
            if self.resync_count is None:
                self._refuse("RESYNC_COUNT unknown since the start-up div_sync")
                return 0
            return self.resync_count & 0xFFFFFFFF
        if address == SAMPLE_TIME:
            if self._tracker_in_flight("time"):
                self._refuse("SAMPLE_TIME read while the tracker may still change")
            return self.time
        if CAL_TABLE <= address < CAL_TABLE + 0x100:
            value = self.cal_table[address & 0xFF]
            if value is None:
                raise UnknownContents("calibration word 0x%03x was never written" % address)
            return value
        if BEAM_TABLE <= address < BEAM_TABLE + 0x200:
            index = address & 0x1FF
            value = self.beam_table[(index >> 8) << 7 | (index >> 1) & 0x7F][index & 1]
            if value is None:
                raise UnknownContents("beam word 0x%03x was never written" % address)
            return value
        return 0

    # bench operations

    def drain(self):
        self.in_flight = []
        if self.current is None:
            self.window_start = self.accepted
        return len(self.entries)

    def event(self, kind, fields=0):
        """An event of the given kind; fields holds bits [31:4] of the event word, for a pulse pair."""
        pulses = 1
        if kind == PULSE_PAIR:
            first_phase, spacing, agrees = unpack_pair_fields(fields)
            if agrees != pair_agrees(first_phase, spacing):
                raise ValueError("a second pulse %d core cycles after a first one at divider phase %d %s"
                                 % (spacing, first_phase, "changes the phase" if agrees else "agrees"))
            pulses = pair_resync_pulses(spacing, agrees)
        if kind in (CORE_RESET, BOTH_RESETS):
            self.entries.append(CUT_MARKER)
            self._core_reset()
        elif kind in (PHASE_CHANGE, PULSE_PAIR):
            if self._unsettled("start") or self._unsettled("complete"):
                self._refuse("resynchronization while the gridder may still start or finish an image")
            if self._tracker_in_flight("time", "beam", "saturated"):
                self._refuse("resynchronization while the tracker may still change")
            if self.current is not None and self.current.missing_first:
                self._refuse("resynchronization during an image without ant_first")
            # The bench sends nothing between the two pulses of a pair, so a pair cuts the traffic
            # once, also where its second pulse starts a new resynchronization
            self.entries.append(CUT_MARKER)
            if self.resync_count is not None:
                self.resync_count += pulses
            self._datapath_reset()
        elif kind not in (REGISTER_RESET, PHASE_AGREE):
            raise ValueError("unknown event kind %d" % kind)

    def end(self):
        self.entries.append(END_MARKER)


# Case files

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def run_stimulus(words, beams=128):
    """Replays a stimulus; returns the model and the read checks it disagrees with."""
    model = BaghlanModel(beams, strict=True)
    mismatches = []
    for position, word in enumerate(words):
        op = word >> 44
        address = (word >> 32) & 0xFFF
        if op == 0x1:
            model.sample(word & 0xFFFF, bool(word >> 16 & 1))
        elif op == 0x2:
            model.write(address, word & 0xFFFFFFFF)
        elif op == 0x3:
            value = model.read(address)
            if value != word & 0xFFFFFFFF:
                mismatches.append((position, address, word & 0xFFFFFFFF, value))
        elif op == 0x4:
            if model.drain() != word & 0xFFFFFFFF:
                mismatches.append((position, None, word & 0xFFFFFFFF, len(model.entries)))
        elif op == 0x5:
            model.event(word & 15, word & 0xFFFFFFF0)
        elif op == 0xF:
            model.end()
            break
    return model, mismatches
