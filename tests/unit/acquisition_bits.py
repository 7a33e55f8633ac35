"""NRZI channel bits of the reference model's frames for the acquisition test, one byte a bit.

The frames come from make_frames of the model (model/channel.py) in four chunks, as the drift and long-read
vectors do. The frame count is a multiple of the seven sync IDs, and the hash bit that the last frame asks for
is written into the first sync, so the stream runs on without a break where the bench wraps it.
"""
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "unit"))

import drift_vectors  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--frames", type=int, default=2800)
    parser.add_argument("--seed", type=int, default=41)
    arguments = parser.parse_args()
    if arguments.frames % (7 * drift_vectors.CHUNKS):
        sys.exit("the frame count must be a multiple of %d" % (7 * drift_vectors.CHUNKS))

    frames, ids = drift_vectors.channel_bits(arguments.seed, arguments.frames)
    if ids[0] != 0 or ids[-1] != 6:
        sys.exit("sync IDs do not wrap: %d to %d" % (ids[0], ids[-1]))
    bits = np.concatenate(frames).astype(np.uint8)

    # The last data run ends 2 to 10 bits before the end; the hash bit of the first sync keeps the run that
    # crosses the wrap within 2T to 8T.
    last = int(np.flatnonzero(bits)[-1])
    distance = len(bits) + 2 - last
    if distance >= 9:
        bits[0] = 1
    elif distance < 4:
        bits[0] = 0
    first = int(np.flatnonzero(bits[1:])[0]) + 1
    run = first + len(bits) - last if bits[0] == 0 else len(bits) - last
    if not 2 <= run <= 8:
        sys.exit("run across the wrap is %dT" % run)
    arguments.out.write_bytes(bits.tobytes())
    print("bits %d frames %d seed %d" % (len(bits), arguments.frames, arguments.seed))


if __name__ == "__main__":
    main()
