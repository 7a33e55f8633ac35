import math

import numpy as np

FRAME_BITS = 1932
SYNC_BODY = "#01010000000010000000010"
SYNC_IDS = ["000101", "001001", "001010", "010001", "010010", "100010", "100100"]

# Run lengths 2T..8T, weighted roughly like a (1,7) code
RUN_LENGTHS = np.arange(2, 9)
RUN_WEIGHTS = np.array([33, 23, 16, 11, 8, 5, 4], dtype=float)
RUN_WEIGHTS /= RUN_WEIGHTS.sum()


def sync_bits(frame_id, hash_bit):
    text = SYNC_BODY.replace("#", str(hash_bit)) + SYNC_IDS[frame_id]
    return [int(c) for c in text]


def make_frames(count, rng, first_hash=0, first_id=0):
    """Channel bits (NRZI, 1 = transition) of consecutive frames.

    Data runs are 2T..8T, so the two 9T runs of each sync body are the longest
    runs on the disc. The hash bit of each sync keeps the run that crosses into
    it within 2T..8T. The data carry a crude DC control: a run with the polarity
    of the running digital sum is kept short.
    """
    frames = []
    ids = []
    hash_bit = first_hash
    state = {"level": 1, "sum": 0, "last": -2}

    def transition(position):
        state["sum"] += state["level"] * (position - state["last"])
        state["level"] = -state["level"]
        state["last"] = position

    for index in range(count):
        frame_id = (first_id + index) % len(SYNC_IDS)
        origin = index * FRAME_BITS
        bits = np.zeros(FRAME_BITS, dtype=np.uint8)
        bits[:30] = sync_bits(frame_id, hash_bit)
        for position in np.flatnonzero(bits[:30]):
            transition(origin + int(position))

        # data
        position = int(np.flatnonzero(bits[:30])[-1])
        while True:
            distance = FRAME_BITS + 2 - position
            if distance <= 10:
                break
            choices = RUN_LENGTHS[(distance - RUN_LENGTHS >= 2) & (position + RUN_LENGTHS >= 30)]
            weights = RUN_WEIGHTS[: len(choices)].copy()
            if state["sum"] * state["level"] > 12:
                weights[2:] *= 0.1
            weights /= weights.sum()
            position += int(rng.choice(choices, p=weights))
            bits[position] = 1
            transition(origin + position)

        # hash bit of the next sync
        distance = FRAME_BITS + 2 - position
        if distance >= 9:
            hash_bit = 1
        elif distance >= 4:
            hash_bit = int(rng.random() < 0.3)
        else:
            hash_bit = 0
        frames.append(bits)
        ids.append(frame_id)
    return frames, ids, hash_bit


def nrzi_to_nrz(channel_bits, start=0):
    return np.bitwise_xor.accumulate(np.concatenate(([start], channel_bits)).astype(np.uint8))[1:]


def normal_cdf(x):
    # Abramowitz and Stegun 7.1.26, error below 1.5e-7
    z = np.abs(x) / math.sqrt(2.0)
    t = 1.0 / (1.0 + 0.3275911 * z)
    poly = t * (0.254829592 + t * (-0.284496736 + t * (1.421413741 + t * (-1.453152027 + t * 1.061405429))))
    erf = 1.0 - poly * np.exp(-z * z)
    return 0.5 * (1.0 + np.sign(x) * erf)


def bit_pulse(t, mark_width, spot_sigma):
    """Read-back of one NRZ bit: a mark_width-wide rectangle seen through a
    Gaussian spot, scaled to unit area so that a long run reads 1."""
    half = mark_width / 2.0
    return (normal_cdf((t + half) / spot_sigma) - normal_cdf((t - half) / spot_sigma)) / mark_width


def read_signal(levels, times, mark_width, spot_sigma):
    """NRZ levels (+-1) read back at the given times, bit k centred at time k."""
    reach = int(math.ceil(mark_width / 2 + 5 * spot_sigma)) + 1
    base = np.floor(times).astype(np.int64)
    signal = np.zeros(len(times))
    for offset in range(-reach, reach + 1):
        k = base + offset
        inside = (k >= 0) & (k < len(levels))
        value = np.where(inside, levels[np.clip(k, 0, len(levels) - 1)], 0.0)
        signal += value * bit_pulse(times - k, mark_width, spot_sigma)
    return signal


def bit_response(mark_width, spot_sigma, span=3):
    return bit_pulse(np.arange(-span, span + 1), mark_width, spot_sigma)


class ChannelSettings:
    def __init__(self, **values):
        self.rate = 0.894             # channel bits per sample
        self.frequency_error = 0.0    # relative, positive = data faster than nominal
        self.phase = 0.0              # bit position of sample 0
        self.mark_width = 3.0         # channel bits
        self.spot_sigma = 0.5         # channel bits rms
        self.amplitude = 48.0         # LSB at the peak of a long run
        self.noise = 1.5              # LSB rms
        self.dc = 0.0                 # LSB
        self.asymmetry = 0.0          # quadratic term, relative to the peak
        self.gain = 1.0
        self.steps = []               # (sample, {"dc": .., "asymmetry": .., "gain": ..}[, ramp samples])
        self.phase_steps = []         # (sample, bits): the read signal jumps ahead from that sample on
        self.echoes = []              # (delay in bits, gain): delayed copies of the read signal, an ISI
                                      # that the reset taps do not equalize
        self.seed = 1
        for key, value in values.items():
            if not hasattr(self, key):
                raise KeyError(key)
            setattr(self, key, value)


def piecewise(count, initial, steps, key):
    values = np.full(count, float(initial))
    for step in sorted(steps, key=lambda item: item[0]):
        sample, changes = step[0], step[1]
        ramp = step[2] if len(step) > 2 else 0
        if key not in changes or sample >= count:
            continue
        start = values[sample]
        values[sample:] = changes[key]

        # linear from the value before the change, reaching the new value after the ramp
        if ramp:
            end = min(count, sample + ramp)
            values[sample:end] = start + (changes[key] - start) * np.arange(1, end - sample + 1) / ramp
    return values


def make_run(settings, frame_count, extra_frames=0):
    """ADC samples and the frames written, for frame_count whole frames.

    extra_frames continues the run with frames and noise from a second generator, so that the
    first frame_count frames keep the samples of the shorter run.
    """
    rng = np.random.default_rng(settings.seed)
    frames, ids, next_hash = make_frames(frame_count + 1, rng)
    base_count = int((frame_count * FRAME_BITS + 200) / (settings.rate * (1.0 + settings.frequency_error)))
    if extra_frames:
        more_rng = np.random.default_rng([settings.seed, 1])
        more, more_ids, _ = make_frames(extra_frames, more_rng, next_hash, ids[-1] + 1)
        frames += more
        ids += more_ids
        frame_count += extra_frames

    # lead-in so that the first sync has a valid run in front of it
    lead_in = np.array([0, 0, 0, 1, 0, 0, 0, 0], dtype=np.uint8)
    if frames[0][0] == 1:
        lead_in = np.array([0, 0, 1, 0, 0, 0], dtype=np.uint8)
    channel_bits = np.concatenate([lead_in] + frames)
    levels = 2.0 * nrzi_to_nrz(channel_bits).astype(float) - 1.0

    # sample times in bits, relative to the first bit of frame 0
    bits_per_sample = settings.rate * (1.0 + settings.frequency_error)
    stop = frame_count * FRAME_BITS + 200
    count = int(stop / bits_per_sample)
    times = settings.phase + np.arange(count) * bits_per_sample + len(lead_in)
    for sample, bits in settings.phase_steps:
        times[sample:] += bits
    clean = read_signal(levels, times, settings.mark_width, settings.spot_sigma)
    for delay, echo_gain in settings.echoes:
        clean = clean + echo_gain * read_signal(levels, times - delay, settings.mark_width, settings.spot_sigma)

    # analog impairments
    asymmetry = piecewise(count, settings.asymmetry, settings.steps, "asymmetry")
    gain = piecewise(count, settings.gain, settings.steps, "gain")
    dc = piecewise(count, settings.dc, settings.steps, "dc")
    analog = settings.amplitude * gain * (clean + asymmetry * clean * clean) + dc
    analog[:base_count] += rng.normal(0.0, settings.noise, base_count)
    if extra_frames:
        analog[base_count:] += more_rng.normal(0.0, settings.noise, count - base_count)
    samples = np.clip(np.round(analog), -128, 127).astype(np.int64)
    return samples, frames[:frame_count], ids[:frame_count]
