import numpy as np

FRAME_BITS = 1932
SYNC_BODY = "#01010000000010000000010"
SYNC_IDS = ["000101", "001001", "001010", "010001", "010010", "100010", "100100"]
WINDOW_STROBES = 2 * FRAME_BITS
NINE_T = 9 * 64
SETTLED_BAND = 4

# frequency detector settings of each release: 9T target, FD_SETTLED band, windows in band
RELEASES = {"1.0": (NINE_T, (NINE_T - SETTLED_BAND, NINE_T + SETTLED_BAND), 2),
            "1.1": (578, (573, 583), 3),
            "1.3": (578, (573, 583), 3)}

# LMS strobes per leak step of each release (0: no leak)
LMS_LEAK = {"1.0": 0, "1.1": 0, "1.3": 32}

# NCO step to the NCO step that its strobe changes, as in the RTL
LOOP_DELAY = 12

CORE_PER_FABRIC = {"asap7": 1062.5 / 400.0, "sg13g2": 175.0 / 50.0}

IDLE, FREQUENCY_ACQUISITION, PHASE_ACQUISITION, TRACKING, LOCKED = range(5)


# INTEGER HELPERS

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def sgn(value):
    return (value > 0) - (value < 0)


def rha(value, shift):
    if shift == 0:
        return value
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def tz(value, shift):
    magnitude = abs(value) >> shift
    return -magnitude if value < 0 else magnitude


# REGISTERS

class Registers:
    def __init__(self, nco_freq, nco_recip, loop_gains, front_end,
                 seq_phase_time, seq_timeout, lms_enable=True, stream_enable=True):
        self.nco_freq = nco_freq
        self.nco_recip = nco_recip
        self.loop_gains = loop_gains
        self.front_end = front_end
        self.seq_phase_time = seq_phase_time
        self.seq_timeout = seq_timeout
        self.lms_enable = lms_enable
        self.stream_enable = stream_enable

    def field(self, word, low, width):
        return (word >> low) & ((1 << width) - 1)

    @property
    def recip(self):
        return self.field(self.nco_recip, 0, 16)

    @property
    def recip_shift(self):
        return self.field(self.nco_recip, 16, 5)

    @property
    def kp_acq(self):
        return self.field(self.loop_gains, 0, 4)

    @property
    def ki_acq(self):
        return self.field(self.loop_gains, 4, 4)

    @property
    def kp_trk(self):
        return self.field(self.loop_gains, 8, 4)

    @property
    def ki_trk(self):
        return self.field(self.loop_gains, 12, 4)

    @property
    def kf(self):
        return self.field(self.loop_gains, 16, 4)

    @property
    def dc_shift(self):
        return self.field(self.front_end, 0, 4)

    @property
    def asym_shift(self):
        return self.field(self.front_end, 4, 4)

    @property
    def agc_target(self):
        return self.field(self.front_end, 8, 7)

    @property
    def agc_shift(self):
        return self.field(self.front_end, 16, 4)

    @property
    def lms_shift(self):
        return self.field(self.front_end, 20, 4)


def nco_words(rate):
    freq = int(round(rate * (1 << 24)))
    shift = max(s for s in range(32) if round((1 << (s + 6)) / freq) <= 0xFFFF)
    recip = int(round((1 << (shift + 6)) / freq))
    return freq, (shift << 16) | recip


def default_registers(rate, seq_timeout=0, kp_acq=3, kf_offset=0):
    """Register settings for a channel rate, by the rules of the arithmetic note."""
    import math
    freq, recip = nco_words(rate)
    slower = round(math.log2(0.894 / rate))
    kf = math.ceil(math.log2(576 * (1 << 16) / freq)) + kf_offset
    ki_acq = 8 + slower
    ki_trk = min(15, ki_acq + 4)
    return Registers(
        nco_freq=freq,
        nco_recip=recip,
        loop_gains=loop_gains_word(kp_acq, ki_acq, 5, ki_trk, kf),
        front_end=front_end_word(10 + slower, 4, 28, 6 + slower, 5),
        seq_phase_time=math.ceil(2000 / rate / 64 / 2.65625),
        seq_timeout=seq_timeout)


def loop_gains_word(kp_acq, ki_acq, kp_trk, ki_trk, kf):
    return kp_acq | ki_acq << 4 | kp_trk << 8 | ki_trk << 12 | kf << 16


def front_end_word(dc_shift, asym_shift, agc_target, agc_shift, lms_shift):
    return dc_shift | asym_shift << 4 | agc_target << 8 | agc_shift << 16 | lms_shift << 20


# FRONT END

class DcRemove:
    def __init__(self):
        self.dc_accumulator = 0
        self.asym_accumulator = 0
        self.peak_pos = 0
        self.peak_neg = 0
        self.counter = 0
        self.centred = 0
        self.centred_square = 0
        self.square = 0
        self.coef = 0
        self.out = 0
        self.loop_sample = 0
        self.dc_step = 0
        self.asym_step = 0

    def step(self, sample, loop_enable, dc_shift, asym_shift):
        # three stages: offset, square, asymmetry term with the coefficient of the cycle before
        older = self.loop_sample
        self.loop_sample = self.out
        self.out = sat(self.centred_square - ((self.coef * self.square) >> 12), 8)
        self.square = self.centred * self.centred
        self.centred_square = self.centred
        self.centred = sat(sample - (self.dc_accumulator >> 8), 8)
        self.coef = self.asym_accumulator >> 8

        # each step is registered from the output one cycle older than the one now in the
        # output register, and added in the next cycle
        if loop_enable:
            self.dc_accumulator = sat(self.dc_accumulator + self.dc_step, 16)
            self.asym_accumulator = sat(self.asym_accumulator + self.asym_step, 16)
        self.dc_step = rha(older << 8, dc_shift)
        self.asym_step = 0
        if self.counter == 255 and asym_shift <= 8:
            self.asym_step = sgn(self.peak_pos + self.peak_neg) * (256 >> asym_shift)
        self.peak_pos = max(older << 8, self.peak_pos - (self.peak_pos >> 8))
        self.peak_neg = min(older << 8, self.peak_neg - (self.peak_neg >> 8))
        self.counter = (self.counter + 1) & 255
        return self.out


class Agc:
    LOW = 32 << 8
    HIGH = (4095 << 8) + 255

    def __init__(self):
        self.accumulator = 256 << 8
        self.out = 0
        self.loop_sample = 0

    @property
    def gain(self):
        return self.accumulator >> 8

    def step(self, sample, loop_enable, target, shift):
        # the loop takes the output one cycle older than the one now in the output register
        older = self.loop_sample
        self.loop_sample = self.out
        self.out = sat(rha(sample * (self.accumulator >> 8), 8), 8)
        if loop_enable:
            value = self.accumulator + rha((target - abs(older)) << 8, shift)
            self.accumulator = min(max(value, self.LOW), self.HIGH)
        return self.out


# TIMING RECOVERY

class Nco:
    def __init__(self):
        self.phase = 0

    def step(self, freq_word, correction, recip, recip_shift):
        step = freq_word + correction
        step = 0 if step < 0 else (1 << 24) - 1 if step >= (1 << 24) else step
        total = self.phase + step
        self.phase = total & 0xFFFFFF
        if total >> 24:
            # top 12 phase bits times the reciprocal aligned to a shift of 31
            aligned = min((1 << 18) - 1, recip << (31 - recip_shift))
            return True, min(63, ((self.phase >> 12) * aligned) >> 19)
        return False, 0


def interpolate(p0, p1, p2, p3, f):
    c1 = -2 * p3 - 3 * p2 + 6 * p1 - p0
    c2 = 3 * p3 - 6 * p2 + 3 * p1
    c3 = -p3 + 3 * p2 - 3 * p1 + p0
    h1 = c2 + ((c3 * f) >> 6)
    h2 = c1 + ((h1 * f) >> 6)
    return sat(p2 + rha(h2 * f * 683, 18), 8)


class PhaseDetector:
    def __init__(self):
        self.previous_y = 0
        self.previous_index = 0

    def step(self, y, index, crossing_mode):
        if crossing_mode:
            # transitions belong halfway between two strobes
            if (y >= 0) != (self.previous_y >= 0):
                error = y + self.previous_y if y >= 0 else -(y + self.previous_y)
            else:
                error = 0
        else:
            error = self.previous_y * index - y * self.previous_index
        self.previous_y = y
        self.previous_index = index
        return error


class FrequencyDetector:
    def __init__(self, record=False, target=NINE_T, band=None, windows=2):
        self.record = record                # keep every run as (strobe, run, q)
        self.target = target                # run_error = target - longest
        # FD_SETTLED band on the longest pair, and the windows in a row that must fall in it
        self.band = band or (NINE_T - SETTLED_BAND, NINE_T + SETTLED_BAND)
        self.windows = windows
        self.runs = []
        self.strobe_index = -1
        self.previous_y = 0
        self.previous_bit = 1
        self.strobes = 0            # strobes since the sample before the last crossing
        self.previous_q = 0
        self.have_crossing = False
        self.previous_run = 0
        self.longest = 0
        self.window_count = 0
        self.last_windows = [None] * windows
        self.last_longest = 0

    @property
    def settled(self):
        low, high = self.band
        return all(value is not None and low <= value <= high for value in self.last_windows)

    def step(self, y, bit, acquiring):
        a = self.previous_y
        self.strobes += 1
        self.strobe_index += 1
        if bit != self.previous_bit:
            q = (64 * abs(a)) // (abs(a) + abs(y))
            if self.have_crossing:
                run = min(2047, 64 * (self.strobes - 1) + q - self.previous_q)
                pair = min(run, self.previous_run)
                if pair > self.longest:
                    self.longest = pair
                self.previous_run = run
                if self.record:
                    self.runs.append((self.strobe_index, run, q))
            self.have_crossing = True
            self.previous_q = q
            self.strobes = 1
        if self.strobes > 33:
            self.strobes = 33
        self.previous_y = y
        self.previous_bit = bit

        # settled history only counts windows that ended in frequency acquisition
        if not acquiring:
            self.last_windows = [None] * self.windows
        self.window_count += 1
        if self.window_count == WINDOW_STROBES:
            self.window_count = 0
            run_error = self.target - self.longest
            self.last_longest = self.longest
            if acquiring:
                self.last_windows = self.last_windows[1:] + [self.longest]
            self.longest = 0
            return True, run_error
        return False, 0


class LoopFilter:
    """The NCO takes integrator + proportional, unsummed and unsaturated. An integrator step
    is registered first and lands one cycle after the proportional term of its error."""

    def __init__(self):
        self.integrator = 0
        self.pending = 0

    def clock(self):
        self.integrator = sat(self.integrator + self.pending, 24)
        self.pending = 0

    def clear(self):
        self.integrator = 0
        self.pending = 0

    def frequency(self, run_error, kf):
        self.pending = (max(-64, min(64, run_error)) << 16) >> kf

    def phase(self, error, kp, ki):
        self.pending = (error << 16) >> ki
        return sat((error << 18) >> kp, 24)


# EQUALIZER AND SLICER

# The LMS labels come from the Viterbi survivor of state 0000 at this depth in strobes, and an
# update is applied LABEL_LATENCY strobes after its label is formed (prml_eq, prml_lms_label).
LABEL_DEPTH = 8
LABEL_LATENCY = 8


class Equalizer:
    THRESHOLDS = (7, 21, 35, 49)

    def __init__(self, taps=11, common_pair=True, error_bound=0, leak_interval=0, label_depth=0):
        self.taps = taps
        self.centre = (taps - 1) // 2
        self.reset_values = [0] * taps
        self.reset_values[self.centre] = 256 << 6
        self.accumulator = list(self.reset_values)
        self.line = [0] * taps
        self.common_pair = common_pair
        self.error_bound = error_bound      # 0: every error updates
        self.leak_interval = leak_interval  # 0: no leak
        self.lms_count = 0
        # With label_depth D (the design: LABEL_DEPTH) the LMS error of strobe j is taken against
        # the PR level of the Viterbi survivor of state 0000 when strobe j + D has entered it, and
        # the update is applied at strobe j + D + 8 with the tap data of strobe j, as the RTL does
        # (label_update). With label_depth 0 the error is taken against the nearest slicer level
        # and applied at once (the design before DR-17 was fixed, kept for the run records).
        self.label_depth = label_depth
        self.lms_delay = label_depth + LABEL_LATENCY
        self.strobe = 0
        self.history = {}   # strobe: (tap data, output)
        self.pending = {}   # strobe: sign of its error, for the updates still to apply

    @property
    def coefficients(self):
        return [a >> 6 for a in self.accumulator]

    def step(self, x, lms_enable, lms_shift):
        line = self.line
        line.pop()
        line.insert(0, x)
        total = 0
        for a, value in zip(self.accumulator, line):
            total += (a >> 6) * value
        y = sat(rha(total, 8), 7)

        index = 0
        for t in self.THRESHOLDS:
            if y >= t:
                index += 1
            elif y <= -t:
                index -= 1
        error = y - 14 * index

        if self.label_depth:
            strobe = self.strobe
            self.strobe += 1
            self.history[strobe] = (list(line), y)
            self.history.pop(strobe - self.lms_delay - 1, None)
            sign = self.pending.pop(strobe - self.lms_delay, 0)
            # From release 1.3 every leak_interval-th strobe with LMS enabled moves each tap one
            # accumulator step toward its reset value in place of its update, so that the taps
            # stay bounded where the d=1 data carry little energy (run leak-1).
            if self.leak_interval and lms_enable:
                self.lms_count += 1
                if self.lms_count >= self.leak_interval:
                    self.lms_count = 0
                    self.leak()
                    sign = 0
            if sign:
                saved = self.line
                self.line = self.history[strobe - self.lms_delay][0]
                self.update(sign, lms_shift)
                self.line = saved
            return y, index, error

        # Trial options of DR-17 with the slicer labels, off by default and not in the RTL. A
        # bound skips the update when the slicer error exceeds it, as for a 2T sample read 3.4 LSB
        # from its label. The leak spends every leak_interval-th LMS strobe on one step toward the
        # reset taps.
        if lms_enable:
            self.lms_count += 1
            if self.leak_interval and self.lms_count >= self.leak_interval:
                self.lms_count = 0
                self.leak()
            elif error and (not self.error_bound or abs(error) <= self.error_bound):
                self.update(1 if error > 0 else -1, lms_shift)
        return y, index, error

    def restore(self):
        # the taps return to their reset values, and no update is left to apply
        self.accumulator = list(self.reset_values)
        self.pending = {}

    def label_update(self, survivor, lms_enable, lms_shift):
        # Called after the Viterbi step of the newest strobe n. Survivor bit j is the NRZ bit of
        # the strobe 4 + j back, so the window of strobe n - D is survivor bits D (oldest) to D - 4.
        d = self.label_depth
        target = self.strobe - 1 - d
        if not lms_enable or target not in self.history:
            return
        level = expected_level([(survivor >> j) & 1 for j in (d, d - 1, d - 2, d - 3, d - 4)])
        error = self.history[target][1] - level
        if error:
            self.pending[target] = 1 if error > 0 else -1

    def leak(self):
        acc = self.accumulator
        for i, target in enumerate(self.reset_values):
            acc[i] += (acc[i] < target) - (acc[i] > target)

    def update(self, s, lms_shift):
        line = self.line
        acc = self.accumulator
        m = self.centre
        for i in range(self.taps):
            if not self.common_pair or (i != m - 1 and i != m + 1):
                acc[i] = sat(acc[i] - s * tz(line[i], lms_shift), 16)
        if self.common_pair:
            common = sat(acc[m - 1] - s * tz(line[m - 1] + line[m + 1], lms_shift + 1), 16)
            acc[m - 1] = common
            acc[m + 1] = common


# VITERBI DETECTOR

STATE_CODES = [0b0000, 0b0001, 0b0011, 0b0110, 0b0111, 0b1000, 0b1001, 0b1100, 0b1110, 0b1111]
STATE_INDEX = {code: i for i, code in enumerate(STATE_CODES)}


def expected_level(bits):
    a = [2 * b - 1 for b in bits]
    return 7 * (a[0] + 2 * a[1] + 2 * a[2] + 2 * a[3] + a[4])


def trellis():
    table = []
    for code in STATE_CODES:
        sources = []
        for b1 in (0, 1):
            previous = (b1 << 3) | (code >> 1)
            if previous in STATE_INDEX:
                window = [b1] + [(code >> k) & 1 for k in (3, 2, 1, 0)]
                sources.append((STATE_INDEX[previous], expected_level(window), b1))
        table.append(sources)
    return table


TRELLIS = trellis()


class Viterbi:
    def __init__(self, measure=False):
        self.metrics = [0] * 10
        self.survivors = [0] * 10
        self.measure = measure
        self.true_metrics = [0] * 10
        self.widest_spread = 0
        self.widest_candidates = 0

    def step(self, y):
        metrics = self.metrics
        survivors = self.survivors
        new_metrics = [0] * 10
        new_survivors = [0] * 10
        for state, sources in enumerate(TRELLIS):
            if len(sources) == 1:
                previous, level, b1 = sources[0]
                new_metrics[state] = (metrics[previous] + min(63, abs(y - level))) & 1023
                new_survivors[state] = ((survivors[previous] << 1) | b1) & 0xFFFFFFFF
            else:
                (p0, l0, _), (p1, l1, _) = sources
                m0 = (metrics[p0] + min(63, abs(y - l0))) & 1023
                m1 = (metrics[p1] + min(63, abs(y - l1))) & 1023
                difference = (m0 - m1) & 1023
                if 0 < difference < 512:
                    new_metrics[state] = m1
                    new_survivors[state] = ((survivors[p1] << 1) | 1) & 0xFFFFFFFF
                else:
                    new_metrics[state] = m0
                    new_survivors[state] = (survivors[p0] << 1) & 0xFFFFFFFF

        if self.measure:
            self.track_bounds(y)
        self.metrics = new_metrics
        self.survivors = new_survivors
        return (new_survivors[0] >> 31) & 1

    def track_bounds(self, y):
        true = self.true_metrics
        new_true = [0] * 10
        for state, sources in enumerate(TRELLIS):
            candidates = [true[p] + min(63, abs(y - level)) for p, level, _ in sources]
            if len(candidates) == 2:
                self.widest_candidates = max(self.widest_candidates, abs(candidates[0] - candidates[1]))
                new_true[state] = min(candidates) if candidates[0] != candidates[1] else candidates[0]
            else:
                new_true[state] = candidates[0]
        low = min(new_true)
        self.true_metrics = [m - low for m in new_true]
        self.widest_spread = max(self.widest_spread, max(self.true_metrics))


# FRAME SYNC

def sync_table():
    table = {}
    for number, code in enumerate(SYNC_IDS):
        text = SYNC_BODY[1:] + code
        table[int(text, 2)] = number
    return table


SYNC_TABLE = sync_table()


class FrameSync:
    def __init__(self):
        self.reset()

    def reset(self):
        self.window = 0
        self.position = 0
        self.locked = False
        self.count = 0
        self.expected = -1
        self.misses = 0
        self.frame = None
        self.frame_id = 0

    def step(self, bit):
        """Returns (event, frame) where event is None, 'hit', 'lock' or 'lost'."""
        self.window = ((self.window << 1) | bit) & 0x3FFFFFFF
        self.position += 1
        event = None
        finished = None

        if self.frame is not None:
            self.frame.append(bit)
            if len(self.frame) == FRAME_BITS:
                finished = (self.frame_id, self.frame)
                self.frame = None

        found = SYNC_TABLE.get(self.window & 0x1FFFFFFF)
        if not self.locked:
            if self.count and self.position == self.expected:
                if found is None:
                    self.count = 0
                else:
                    self.count += 1
                    self.expected = self.position + FRAME_BITS
                    event = "hit"
                    if self.count == 3:
                        self.locked = True
                        self.misses = 0
                        event = "lock"
                        self.start_frame(found)
            elif found is not None:
                self.count = 1
                self.expected = self.position + FRAME_BITS
                event = "hit"
        elif self.position == self.expected:
            self.expected += FRAME_BITS
            if found is not None:
                self.misses = 0
                event = "hit"
                self.start_frame(found)
            else:
                self.misses += 1
                if self.misses == 3:
                    self.locked = False
                    self.count = 0
                    event = "lost"
                else:
                    self.start_frame(7)
        return event, finished

    def start_frame(self, frame_id):
        self.frame_id = frame_id
        self.frame = [(self.window >> (29 - i)) & 1 for i in range(30)]


def pack_frame(bits):
    words = []
    for beat in range(61):
        word = 0
        for k, bit in enumerate(bits[beat * 32:(beat + 1) * 32]):
            word |= int(bit) << k
        words.append(word)
    return words


# TOP

class Result:
    def __init__(self):
        self.frames = []              # (cycle, id, bits)
        self.events = []              # (cycle, text)
        self.run_errors = []          # (cycle, run_error, longest)
        self.mode_cycles = {}
        self.lock_cycle = None
        self.lost = 0
        self.cut = 0
        self.widest_spread = 0
        self.widest_candidates = 0
        self.coefficients = []
        self.coefficient_log = []
        self.integrators = []
        self.integrator = 0
        self.gain = 0
        self.runs = []                # (strobe, run, q) with record_runs


class Model:
    def __init__(self, registers, kit="asap7", taps=11, start_cycle=0, measure=False,
                 fixed_mode=None, trace=False, lms_bound=0, lms_leak=0, crossing_only=True,
                 record_runs=False, label_depth=LABEL_DEPTH, fd_target=NINE_T, fd_band=None,
                 fd_windows=2, stop_at=None, release=None):
        self.registers = registers
        self.core_per_fabric = CORE_PER_FABRIC[kit]
        self.taps = taps
        self.start_cycle = start_cycle
        self.measure = measure
        self.fixed_mode = fixed_mode
        self.trace = trace
        self.lms_bound = lms_bound
        self.lms_leak = lms_leak
        # The design keeps the crossing form in every mode. False gives the switch to
        # Mueller-Muller at frame lock of the design before, kept for the run records.
        self.crossing_only = crossing_only
        self.record_runs = record_runs
        self.label_depth = label_depth  # 0: slicer labels, the design before DR-17 was fixed

        # Frequency hand-over trials for R-5 and F-2, off by default: the 9T target of run_error,
        # the FD_SETTLED band on the longest pair, and the windows in a row it needs. release
        # picks the set of a release ("1.0", "1.1" or "1.3") and overrides the three and the LMS leak.
        self.fd_target = fd_target
        self.fd_band = fd_band
        self.fd_windows = fd_windows
        if release is not None:
            self.fd_target, self.fd_band, self.fd_windows = RELEASES[release]
            self.lms_leak = LMS_LEAK[release]
        self.stop_at = stop_at  # "lock" or "handover": end the run there, for long sweeps

    def run(self, samples):
        registers = self.registers
        dc_remove = DcRemove()
        agc = Agc()
        nco = Nco()
        equalizer = Equalizer(self.taps, error_bound=self.lms_bound, leak_interval=self.lms_leak,
                              label_depth=self.label_depth)
        phase_detector = PhaseDetector()
        frequency_detector = FrequencyDetector(self.record_runs, self.fd_target, self.fd_band,
                                               self.fd_windows)
        loop_filter = LoopFilter()
        viterbi = Viterbi(self.measure)
        frame_sync = FrameSync()
        result = Result()
        self.trace_rows = []

        dc_shift = registers.dc_shift
        asym_shift = registers.asym_shift
        agc_target = registers.agc_target
        agc_shift = registers.agc_shift
        lms_shift = registers.lms_shift
        freq_word = registers.nco_freq
        recip = registers.recip
        recip_shift = registers.recip_shift
        phase_cycles = registers.seq_phase_time * 64 * self.core_per_fabric
        timeout_cycles = registers.seq_timeout * 1024 * self.core_per_fabric

        history = [0, 0, 0, 0]
        delay_line = [0] * LOOP_DELAY
        previous_nrz = 0
        mode = IDLE
        mode_start = 0
        search_start = 0

        def enter(new_mode, cycle):
            nonlocal mode, mode_start, search_start
            if new_mode == FREQUENCY_ACQUISITION and mode != FREQUENCY_ACQUISITION:
                search_start = cycle
            if new_mode == FREQUENCY_ACQUISITION and mode != FREQUENCY_ACQUISITION:
                loop_filter.clear()  # every acquisition starts from NCO_FREQ (DR-17)
            mode = new_mode
            mode_start = cycle
            result.events.append((cycle, "mode %d" % new_mode))
            result.integrators.append((cycle, new_mode, loop_filter.integrator))
            result.mode_cycles.setdefault(new_mode, cycle)

        for cycle, sample in enumerate(samples):
            sample = int(sample)

            # sequencer
            if self.fixed_mode is not None:
                if mode != self.fixed_mode:
                    enter(self.fixed_mode, cycle)
            elif cycle >= self.start_cycle:
                if mode == IDLE:
                    enter(FREQUENCY_ACQUISITION, cycle)
                elif mode == FREQUENCY_ACQUISITION and frequency_detector.settled:
                    enter(PHASE_ACQUISITION, cycle)
                    if self.stop_at == "handover":
                        break
                elif mode == PHASE_ACQUISITION and cycle - mode_start >= phase_cycles:
                    enter(TRACKING, cycle)
                elif mode == TRACKING and frame_sync.locked:
                    enter(LOCKED, cycle)
                if mode in (TRACKING, LOCKED, PHASE_ACQUISITION) and timeout_cycles \
                        and not frame_sync.locked and cycle - search_start >= timeout_cycles:
                    result.events.append((cycle, "timeout"))
                    enter(FREQUENCY_ACQUISITION, cycle)
            loop_enable = mode != IDLE
            sync_enable = mode in (TRACKING, LOCKED)
            lms_enable = sync_enable and registers.lms_enable
            if not sync_enable and (frame_sync.locked or frame_sync.count or frame_sync.frame):
                if frame_sync.frame is not None:
                    result.cut += 1
                frame_sync.reset()

            # front end
            value = dc_remove.step(sample, loop_enable, dc_shift, asym_shift)
            value = agc.step(value, loop_enable, agc_target, agc_shift)
            history.pop(0)
            history.append(value)

            # nco
            slot = cycle % LOOP_DELAY
            strobe, fraction = nco.step(freq_word, delay_line[slot], recip, recip_shift)
            loop_filter.clock()
            if mode == IDLE:
                loop_filter.clear()
            proportional = 0
            if strobe:
                x = interpolate(history[0], history[1], history[2], history[3], fraction)
                y, index, error = equalizer.step(x, lms_enable, lms_shift)
                if mode == FREQUENCY_ACQUISITION and self.label_depth:
                    # the taps are held at reset in frequency acquisition, so that every
                    # acquisition starts from the taps of the first
                    equalizer.restore()
                phase_detector.locked = frame_sync.locked  # read by the drift test's offset
                phase_error = phase_detector.step(y, index, self.crossing_only or not frame_sync.locked)
                # the detector reads the interpolated sample, not the equalized one (DR-17)
                raw = sat(x, 7)
                update, run_error = frequency_detector.step(raw, 1 if raw >= 0 else 0,
                                                            mode == FREQUENCY_ACQUISITION)
                if update:
                    result.run_errors.append((cycle, run_error, frequency_detector.last_longest))
                    if mode == FREQUENCY_ACQUISITION:
                        loop_filter.frequency(run_error, registers.kf)
                if mode == PHASE_ACQUISITION:
                    proportional = loop_filter.phase(phase_error, registers.kp_acq, registers.ki_acq)
                elif mode >= TRACKING:
                    proportional = loop_filter.phase(phase_error, registers.kp_trk, registers.ki_trk)
                if self.trace:
                    self.trace_rows.append((cycle, x, y, index, phase_error, loop_filter.integrator, fraction, mode))

                # detector and frame sync
                nrz = viterbi.step(y)
                if self.label_depth:
                    equalizer.label_update(viterbi.survivors[0], lms_enable, lms_shift)
                channel_bit = nrz ^ previous_nrz
                previous_nrz = nrz
                if sync_enable:
                    event, frame = frame_sync.step(channel_bit)
                    if event == "lock" and result.lock_cycle is None:
                        result.lock_cycle = cycle
                        if self.stop_at == "lock":
                            break
                    if event in ("lock", "lost"):
                        result.events.append((cycle, event))
                    if event == "lost":
                        result.lost += 1
                        enter(FREQUENCY_ACQUISITION, cycle)
                    if frame is not None and registers.stream_enable:
                        result.frames.append((cycle, frame[0], frame[1]))
                        result.coefficient_log.append(equalizer.coefficients)
            delay_line[slot] = loop_filter.integrator + proportional

        result.widest_spread = viterbi.widest_spread
        result.widest_candidates = viterbi.widest_candidates
        result.coefficients = equalizer.coefficients
        result.integrator = loop_filter.integrator
        result.runs = frequency_detector.runs
        result.gain = agc.gain
        result.dc = dc_remove.dc_accumulator
        result.asym = dc_remove.asym_accumulator >> 8
        return result


def compare_frames(result, frames, ids):
    """Match every frame sent by the model to the frame written nearest to it.

    Returns a list of (written frame index, bit errors, id error) in stream order.
    """
    written = np.array(frames, dtype=np.uint8)
    matches = []
    for _, frame_id, bits in result.frames:
        distances = np.count_nonzero(written != np.asarray(bits, dtype=np.uint8), axis=1)
        index = int(np.argmin(distances))
        id_error = frame_id != 7 and frame_id != ids[index]
        matches.append((index, int(distances[index]), id_error))
    return matches
