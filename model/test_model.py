import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import prml_model as model  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_registers(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            key, value = line.split()
            values[key] = value
    return values


def unpack_frames(words):
    frames = []
    for start in range(0, len(words), 61):
        bits = []
        for word in words[start:start + 61]:
            bits.extend((word >> k) & 1 for k in range(32))
        frames.append(bits[:model.FRAME_BITS])
    return frames


def check_case(folder, name, adc_path):
    prefix = os.path.join(folder, name)
    values = read_registers(prefix + "_registers.txt")
    samples = [s - 256 if s > 127 else s for s in read_hex(adc_path or prefix + "_adc.hex")]
    frames = unpack_frames(read_hex(prefix + "_frames.hex"))
    ids = read_hex(prefix + "_ids.hex")
    registers = model.Registers(
        nco_freq=int(values["NCO_FREQ"], 16),
        nco_recip=int(values["NCO_RECIP"], 16),
        loop_gains=int(values["LOOP_GAINS"], 16),
        front_end=int(values["FRONT_END"], 16),
        seq_phase_time=int(values["SEQ_PHASE_TIME"], 16),
        seq_timeout=int(values["SEQ_TIMEOUT"], 16))
    kit = name.split("_")[0]
    result = model.Model(registers, kit=kit, start_cycle=int(values["MODEL_START_CYCLE"])).run(samples)

    failures = []
    if len(samples) != int(values["SAMPLES"]):
        failures.append("sample count %d, expected %s" % (len(samples), values["SAMPLES"]))
    matches = model.compare_frames(result, frames, ids)
    if len(matches) < int(values["MIN_FRAMES"]):
        failures.append("%d frames decoded, at least %s expected" % (len(matches), values["MIN_FRAMES"]))
    if matches:
        first = matches[0][0]
        for k, (index, errors, id_error) in enumerate(matches):
            if index != first + k or id_error:
                failures.append("frame %d of the stream: nearest written frame %d, %d bit errors%s"
                                % (k, index, errors, ", wrong ID" if id_error else ""))
                break

    # a known miss must give exactly its recorded count
    bit_errors = sum(m[1] for m in matches)
    recorded = int(values.get("MODEL_BIT_ERRORS", "0"))
    if bit_errors != recorded:
        failures.append("%d bit errors, %d recorded" % (bit_errors, recorded))
    print("%s: %d frames decoded from written frame %s, lock at cycle %s, %d bit errors"
          % (name, len(matches), matches[0][0] if matches else "-", result.lock_cycle, bit_errors))
    return failures


def check_units():
    failures = []
    if model.interpolate(-9, 40, -77, 12, 0) != -77:
        failures.append("interpolator at fraction 0 does not return p2")
    if sum(len(sources) for sources in model.TRELLIS) != 16:
        failures.append("trellis does not have 16 branches")
    freq, recip = model.nco_words(950 / 1062.5)
    if (freq, recip) != (0xE4E4E5, 0x1F23CA):
        failures.append("NCO words for 950 Mbit/s on ASAP7 changed")
    if [model.rha(v, 1) for v in (3, -3, 1, -1, 2)] != [2, -2, 1, -1, 1]:
        failures.append("rounding is not to nearest, ties away from zero")

    # release 1.0 detector: run_error = 576 - longest, FD_SETTLED after two windows in 572..580
    detector = model.FrequencyDetector(False, *model.RELEASES["1.0"])
    if (detector.target, detector.band, detector.windows) != (576, (572, 580), 2):
        failures.append("release 1.0 frequency detector settings changed")
    default = model.FrequencyDetector()
    if (default.target, default.band, default.windows) != (576, (572, 580), 2):
        failures.append("frequency detector defaults are not those of release 1.0")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", default="sg13g2_fd_plus")
    parser.add_argument("--adc", help="run the case on this ADC file instead of its own")
    parser.add_argument("--folder", default=CASES)
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    for label, failures in (("units", check_units()), (arguments.case, check_case(arguments.folder, arguments.case, arguments.adc))):
        if failures:
            failed += 1
            for failure in failures:
                print("FAIL %s: %s" % (label, failure))
        else:
            passed += 1
            print("PASS %s" % label)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
