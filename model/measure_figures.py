import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import channel  # noqa: E402
import prml_model as model  # noqa: E402

RATES = {"asap7_top": 950 / 1062.5, "sg13g2_top": 160 / 175, "sg13g2_low": 66 / 175, "asap7_low": 66 / 1062.5}


def detector_readings(rate, error, frames, seed):
    """Frequency detector readings with the NCO held at its nominal step."""
    settings = channel.ChannelSettings(rate=rate, frequency_error=error, seed=seed)
    samples, _, _ = channel.make_run(settings, frames)
    registers = model.default_registers(rate)
    freq = registers.nco_freq
    dc_remove = model.DcRemove()
    agc = model.Agc()
    nco = model.Nco()
    equalizer = model.Equalizer()
    detector = model.FrequencyDetector()
    history = [0, 0, 0, 0]
    readings = []
    for sample in samples:
        value = dc_remove.step(int(sample), True, registers.dc_shift, registers.asym_shift)
        value = agc.step(value, True, registers.agc_target, registers.agc_shift)
        history.pop(0)
        history.append(value)
        strobe, fraction = nco.step(freq, 0, registers.recip, registers.recip_shift)
        if strobe:
            y, _, _ = equalizer.step(model.interpolate(*history, fraction), False, 0)
            update, run_error = detector.step(y, 1 if y >= 0 else 0, True)
            if update:
                readings.append(run_error)
    return readings[1:]


def phase_pull_in(rate, error, seed, kit):
    """Integrator error after three frames of phase acquisition alone."""
    settings = channel.ChannelSettings(rate=rate, frequency_error=error, seed=seed)
    samples, _, _ = channel.make_run(settings, 3)
    registers = model.default_registers(rate)
    result = model.Model(registers, kit=kit, fixed_mode=model.PHASE_ACQUISITION).run(samples)
    target = registers.nco_freq * error
    return abs(result.integrator - target) <= 0.1 * abs(target)


def event_margins(ys, nrz):
    """Metric margin of every one-bit shift of a transition that keeps d=1.

    ys[k] is the equalizer output of strobe k and nrz[k] the decided NRZ bit whose window ends
    there, so y[k] belongs to the levels of nrz[k-4..k]. Returns (strobe, margin) pairs.
    """
    a = 2 * np.asarray(nrz, dtype=int) - 1
    margins = []
    for t in np.flatnonzero(a[1:] != a[:-1]) + 1:
        for p in (t - 1, t):
            if p < 7 or p + 7 > len(a):
                continue
            moved = a[p - 3:p + 4].copy()
            moved[3] = -moved[3]
            if any(moved[q] != moved[q - 1] and moved[q] != moved[q + 1] for q in range(1, 6)):
                continue
            margin = 0
            for k in range(p, p + 5):
                window = a[k - 4:k + 1].copy()
                level = model.expected_level((window + 1) // 2)
                window[4 - (k - p)] = -window[4 - (k - p)]
                other = model.expected_level((window + 1) // 2)
                margin += min(63, abs(ys[k] - other)) - min(63, abs(ys[k] - level))
            margins.append((p, margin))
    return margins


def case_margin(name, lms_bound=0, lms_leak=0):
    """Bit errors, lock losses and the 1st percentile of the detector margin of a test case."""
    import test_model
    prefix = os.path.join(test_model.CASES, name)
    values = test_model.read_registers(prefix + "_registers.txt")
    samples = [s - 256 if s > 127 else s for s in test_model.read_hex(prefix + "_adc.hex")]
    frames = test_model.unpack_frames(test_model.read_hex(prefix + "_frames.hex"))
    ids = test_model.read_hex(prefix + "_ids.hex")
    registers = model.Registers(*(int(values[key], 16) for key in (
        "NCO_FREQ", "NCO_RECIP", "LOOP_GAINS", "FRONT_END", "SEQ_PHASE_TIME", "SEQ_TIMEOUT")))
    steps = [int(line.split()[3].rstrip(":,")) for line in open(prefix + "_registers.txt")
             if line.startswith(("# at sample", "# from sample"))]

    # the detector's output lags the strobe by 35 strobes
    outputs = []
    step = model.Viterbi.step

    def recorded(self, y):
        bit = step(self, y)
        outputs.append((y, bit))
        return bit

    model.Viterbi.step = recorded
    run = model.Model(registers, kit=name.split("_")[0],
                      start_cycle=int(values["MODEL_START_CYCLE"]), trace=True,
                      lms_bound=lms_bound, lms_leak=lms_leak)
    try:
        result = run.run(samples)
    finally:
        model.Viterbi.step = step
    cycles = np.array([row[0] for row in run.trace_rows])
    ys = [y for y, _ in outputs]
    nrz = [bit for _, bit in outputs][35:]
    errors = sum(m[1] for m in model.compare_frames(result, frames, ids))

    def percentile(low, high):
        values = [m for p, m in event_margins(ys, nrz) if low <= cycles[p] < high]
        return np.percentile(values, 1) if len(values) > 50 else float("nan")

    lock = result.lock_cycle or len(samples)
    first = steps[0] if steps else len(samples)
    return errors, result.lost, percentile(lock, first), percentile(first, first + 450)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figure", choices=["fd", "pd", "acs", "margin"])
    parser.add_argument("--rate", default="asap7_top", choices=sorted(RATES))
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--cases", default="asap7_dc_asym_gain,asap7_front_end_ramps,"
                        "sg13g2_dc_asym_gain,sg13g2_front_end_ramps")
    parser.add_argument("--lms-bound", type=int, default=0, help="largest slicer error that updates the taps")
    parser.add_argument("--lms-leak", type=int, default=0, help="LMS strobes per leak step")
    arguments = parser.parse_args()
    rate = RATES[arguments.rate]
    kit = arguments.rate.split("_")[0]

    if arguments.figure == "fd":
        print("| error %% | mean reading | sd | within +-4 |".replace("%%", "%"))
        for error in (-0.015, -0.01, -0.0075, -0.005, 0.0, 0.005, 0.0075, 0.01, 0.015):
            readings = []
            for seed in range(arguments.seeds):
                readings += detector_readings(rate, error, 12, 100 + seed)
            readings = np.array(readings)
            print("| %+.2f | %+.1f | %.1f | %.2f |" % (
                100 * error, readings.mean(), readings.std(), np.mean(np.abs(readings) <= 4)), flush=True)

    if arguments.figure == "pd":
        print("| error %% | locked of %d |" % arguments.seeds)
        for error in (0.005, 0.01, 0.0125, 0.015, 0.02, 0.03, 0.04):
            for sign in (1, -1):
                hits = sum(phase_pull_in(rate, sign * error, 200 + seed, kit) for seed in range(arguments.seeds))
                print("| %+.2f | %d |" % (100 * sign * error, hits), flush=True)

    if arguments.figure == "acs":
        spread = 0
        candidates = 0
        for seed in range(arguments.seeds):
            settings = channel.ChannelSettings(rate=rate, frequency_error=0.01, seed=300 + seed, noise=3.0)
            samples, _, _ = channel.make_run(settings, 24)
            result = model.Model(model.default_registers(rate), kit=kit, measure=True).run(samples)
            spread = max(spread, result.widest_spread)
            candidates = max(candidates, result.widest_candidates)
        print("widest path metric spread %d, widest candidate difference %d" % (spread, candidates))

    if arguments.figure == "margin":
        print("| case | bit errors | lock losses | margin, lock to first step | margin, 450 cycles after |")
        for name in arguments.cases.split(","):
            errors, lost, before, after = case_margin(name, arguments.lms_bound, arguments.lms_leak)
            print("| %s | %d | %d | %.1f | %.1f |" % (name, errors, lost, before, after), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
