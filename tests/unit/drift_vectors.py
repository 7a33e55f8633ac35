import argparse
import multiprocessing
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import channel  # noqa: E402

TOP_RATE = 950 / 1062.5
CHUNKS = 4


def settings_for(arguments):
    return channel.ChannelSettings(rate=TOP_RATE, frequency_error=arguments.frequency_error,
                                   asymmetry=arguments.asymmetry, dc=arguments.dc,
                                   noise=arguments.noise, seed=arguments.seed)


def frame_chunk(job):
    seed, index, count = job
    rng = np.random.default_rng([seed, index])
    first_id = (index * count) % len(channel.SYNC_IDS)
    return channel.make_frames(count, rng, first_id=first_id)


def channel_bits(seed, frame_count):
    # Frames come in chunks on separate processes, because make_frames takes
    # about 40 ms a frame. The hash bit that each chunk's last data run asks
    # for is set in the next chunk's first sync, so every run stays 2T to 8T.
    size = -(-frame_count // CHUNKS)
    jobs = [(seed, k, min(size, frame_count - k * size)) for k in range(CHUNKS)]
    with multiprocessing.Pool(CHUNKS) as pool:
        chunks = pool.map(frame_chunk, jobs)
    frames = []
    ids = []
    for k, (chunk, chunk_ids, next_hash) in enumerate(chunks):
        if k + 1 < len(chunks):
            chunks[k + 1][0][0][0] = next_hash
        frames.extend(chunk)
        ids.extend(chunk_ids)
    return frames, ids


def make_samples(settings, frame_count):
    # make_run of the channel model, on frames made in parallel
    frames, ids = channel_bits(settings.seed, frame_count)
    lead_in = np.array([0, 0, 0, 1, 0, 0, 0, 0], dtype=np.uint8)
    if frames[0][0] == 1:
        lead_in = np.array([0, 0, 1, 0, 0, 0], dtype=np.uint8)
    levels = 2.0 * channel.nrzi_to_nrz(np.concatenate([lead_in] + frames)).astype(float) - 1.0

    bits_per_sample = settings.rate * (1.0 + settings.frequency_error)
    count = int((frame_count * channel.FRAME_BITS - 200) / bits_per_sample)
    rng = np.random.default_rng([settings.seed, CHUNKS])
    samples = np.empty(count, dtype=np.int64)
    block = 1 << 20
    for start in range(0, count, block):
        times = settings.phase + np.arange(start, min(count, start + block)) * bits_per_sample + len(lead_in)
        clean = channel.read_signal(levels, times, settings.mark_width, settings.spot_sigma)
        analog = settings.amplitude * settings.gain * (clean + settings.asymmetry * clean * clean) + settings.dc
        analog += rng.normal(0.0, settings.noise, len(times))
        samples[start:start + len(times)] = np.clip(np.round(analog), -128, 127)
    return samples, bits_per_sample, frames, ids


def write_frames(path, frames, ids):
    # one line a frame: sync ID, then the 61 stream words of the frame
    lines = []
    for frame, frame_id in zip(frames, ids):
        padded = np.zeros(61 * 32, dtype=np.uint8)
        padded[:channel.FRAME_BITS] = frame
        words = np.packbits(padded.reshape(61, 32), axis=1, bitorder="little").view("<u4")[:, 0]
        lines.append("%d %s\n" % (frame_id, " ".join("%08x" % word for word in words)))
    path.write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--bits", type=int, default=5_300_000)
    parser.add_argument("--seed", type=int, default=31)
    parser.add_argument("--frequency-error", type=float, default=0.01)
    parser.add_argument("--asymmetry", type=float, default=0.05)
    parser.add_argument("--dc", type=float, default=3.0)
    parser.add_argument("--noise", type=float, default=1.5)
    parser.add_argument("--frames-file", type=pathlib.Path)
    arguments = parser.parse_args()

    # skip the run when the samples on disk came from the same settings
    settings = settings_for(arguments)
    frame_count = -(-arguments.bits // channel.FRAME_BITS)
    stamp = "bits %d seed %d frequency_error %g asymmetry %g dc %g noise %g rate %.6f\n" % (
        arguments.bits, arguments.seed, arguments.frequency_error, arguments.asymmetry,
        arguments.dc, arguments.noise, TOP_RATE)
    if arguments.frames_file:
        stamp = stamp.rstrip("\n") + " frames_file %s\n" % arguments.frames_file
    stamp_file = arguments.directory / "adc.stamp"
    adc_file = arguments.directory / "adc.hex"
    frames_ready = arguments.frames_file is None or arguments.frames_file.exists()
    if (adc_file.exists() and frames_ready and stamp_file.exists()
            and stamp_file.read_text().splitlines()[0] == stamp.strip()):
        print("reused %s (%s)" % (adc_file, stamp.strip()))
        return 0

    samples, bits_per_sample, frames, ids = make_samples(settings, frame_count)
    arguments.directory.mkdir(parents=True, exist_ok=True)
    table = np.array([b"%02x\n" % v for v in range(256)])
    adc_file.write_bytes(table[samples & 0xFF].tobytes())
    if arguments.frames_file:
        write_frames(arguments.frames_file, frames, ids)
    stamp_file.write_text(stamp + "samples %d bits_per_sample %.9f\n" % (len(samples), bits_per_sample))
    print("wrote %d samples (%d frames, %.6f bits per sample) to %s"
          % (len(samples), frame_count, bits_per_sample, adc_file))
    return 0


if __name__ == "__main__":
    sys.exit(main())
