"""Compares the acquisition bench's read channel (tests/unit/acquisition_channel.c) with the reference model's
read_signal (model/channel.py) on the bench's channel bits: 200,000 samples at +1.3% without noise must agree
to within one LSB (the C side interpolates a pulse table), up to the NRZ polarity, and with 1.5 LSB of noise the
difference must be 1.5 LSB rms with rounding. Not part of CI; run from the project root after
tests/unit/run_acquisition.sh has written build/unit_acquisition/bits.bin.

    python3 tests/probes/acquisition_channel_check.py [--bad]

--bad shifts the model's sample times by a tenth of a bit, which must fail.
"""
import ctypes
import pathlib
import subprocess
import sys
import tempfile

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import channel  # noqa: E402

REACH = 6  # the C side starts REACH bits into the stream


def main():
    bad = "--bad" in sys.argv[1:]
    bits_path = ROOT / "build/unit_acquisition/bits.bin"
    with tempfile.TemporaryDirectory() as work:
        library = pathlib.Path(work) / "channel.so"
        subprocess.run(["gcc", "-O2", "-shared", "-fPIC", "-o", str(library),
                        str(ROOT / "tests/unit/acquisition_channel.c"), "-lm"], check=True)
        lib = ctypes.CDLL(str(library))
    lib.channel_open.argtypes = [ctypes.c_char_p, ctypes.c_int, ctypes.c_double, ctypes.c_double]
    lib.channel_set_impairments.argtypes = [ctypes.c_double] * 4
    rate = 950 / 1062.5 * 1.013
    phase = 0.37
    count = 200000
    bits = np.frombuffer(bits_path.read_bytes(), dtype=np.uint8)
    levels = 2.0 * channel.nrzi_to_nrz(bits[:300000]).astype(float) - 1.0
    times = phase + REACH + np.arange(count) * rate + (0.1 if bad else 0.0)
    model = 48.0 * channel.read_signal(levels, times, 3.0, 0.5)

    def samples(noise):
        if lib.channel_open(str(bits_path).encode(), 1, rate, phase) != 0:
            sys.exit("FAIL acquisition_channel_check: cannot read %s" % bits_path)
        lib.channel_set_impairments(48.0, noise, 0.0, 0.0)
        values = np.array([lib.channel_sample() for _ in range(count)], dtype=np.int64)
        return np.where(values > 127, values - 256, values)

    clean = samples(0.0)
    worst = min(np.abs(clean - np.round(sign * model)).max() for sign in (1, -1))
    sign = 1 if np.abs(clean - np.round(model)).max() == worst else -1
    noisy = samples(1.5)
    rms = float(np.std(noisy - sign * model))
    print("FIGURE clean_max_difference_lsb %d" % worst)
    print("FIGURE noise_rms_lsb %.3f" % rms)
    if worst <= 1 and abs(rms - np.sqrt(1.5 ** 2 + 1 / 12)) < 0.05:
        print("PASS acquisition_channel_check")
        return 0
    print("FAIL acquisition_channel_check")
    return 1


if __name__ == "__main__":
    sys.exit(main())
