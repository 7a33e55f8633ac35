import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import channel  # noqa: E402
import measure_figures  # noqa: E402
import prml_model as model  # noqa: E402

# Register values driven by timing_loop_tb.sv in the trace run
FREQ_WORD = 0xE4E4E5
RECIP = 9162
RECIP_SHIFT = 31
KP_ACQ, KI_ACQ, KP_TRK, KI_TRK, KF = 3, 8, 5, 12, 2
DC_SHIFT, ASYM_SHIFT, AGC_TARGET, AGC_SHIFT, LMS_SHIFT = 10, 4, 28, 6, 5
TAPS = 11

# The RTL labels strobe k from the Viterbi survivor of state 0000 six cycles after strobe
# k + LABEL_DEPTH, and applies its LMS update at strobe k + LABEL_DEPTH + 8 (the model's
# equalizer with label_depth does the same in strobes).
LABEL_DEPTH = model.LABEL_DEPTH
LABEL_CYCLES = 6

# The RTL judges a window six cycles after its last decision, with the mode of that cycle
FD_JUDGE_DELAY = 6

# idle cycles after reset in fd_reading_tb.sv
READING_IDLE_CYCLES = 64

COLUMNS = ["cycle", "mode", "lms_enable", "port", "dc", "agc", "gain", "dc_estimate",
           "proportional", "phase", "strobe", "fraction", "interp", "interp_valid",
           "y", "y_valid", "decision_y", "decision_level", "decision_valid",
           "phase_error", "phase_valid", "run_error", "run_update", "longest", "settled",
           "integrator", "timing_lock", "label", "frame_lock"]


def make_vectors(directory, samples, seed, release):
    settings = channel.ChannelSettings(rate=0.894, frequency_error=0.003, dc=4.0,
                                       asymmetry=0.08, noise=1.5, seed=seed)
    frames = int(samples * settings.rate / channel.FRAME_BITS) + 2
    adc, _, _ = channel.make_run(settings, frames)
    adc = adc[:samples]
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "adc.hex", "w") as handle:
        for value in adc:
            handle.write("%02x\n" % (int(value) & 0xFF))
    (directory / "release.txt").write_text(release + "\n")
    print("wrote %d samples to %s, release %s" % (len(adc), directory / "adc.hex", release))


class Checker:
    def __init__(self):
        self.counts = {}
        self.failures = {}

    def expect(self, unit, cycle, got, want, what=""):
        self.counts[unit] = self.counts.get(unit, 0) + 1
        if got != want:
            self.failures.setdefault(unit, [])
            if len(self.failures[unit]) < 5:
                self.failures[unit].append("cycle %d %s: RTL %s, model %s" % (cycle, what, got, want))
            else:
                self.failures[unit].append(None)


def check(directory, corrupt=None, taps=TAPS, release=None):
    if release is None:
        named = directory / "release.txt"
        release = named.read_text().strip() if named.exists() else "1.0"
    target, band, windows = model.RELEASES[release]
    rows = np.loadtxt(directory / "trace.txt", dtype=np.int64, ndmin=2)
    if corrupt is not None:
        # a wrong equalizer output at the first valid cycle from there on
        column = COLUMNS.index("y")
        cycle = corrupt + int(np.argmax(rows[corrupt:, COLUMNS.index("y_valid")]))
        rows[cycle, column] = rows[cycle, column] + 1 if rows[cycle, column] < 63 else 62
        print("INFO equalizer output of cycle %d altered" % cycle)
    t = {name: rows[:, k] for k, name in enumerate(COLUMNS)}
    cycles = len(rows)
    result = Checker()

    # front end, the output register of each unit after the step
    dc_remove = model.DcRemove()
    agc = model.Agc()
    for c in range(cycles - 1):
        loop_enable = t["mode"][c] != 0
        result.expect("dc_remove", c, t["dc"][c + 1],
                      dc_remove.step(int(t["port"][c]), loop_enable, DC_SHIFT, ASYM_SHIFT))
        result.expect("dc_remove", c, t["dc_estimate"][c + 1], dc_remove.dc_accumulator, "estimate")
        result.expect("agc", c, t["agc"][c + 1],
                      agc.step(int(t["dc"][c]), loop_enable, AGC_TARGET, AGC_SHIFT))
        result.expect("agc", c, t["gain"][c + 1], agc.gain, "gain")

    # NCO, phase after one cycle, strobe after two and fraction after three
    nco = model.Nco()
    for c in range(cycles - 3):
        correction = int(t["integrator"][c]) + int(t["proportional"][c])
        strobe, fraction = nco.step(FREQ_WORD, correction, RECIP, RECIP_SHIFT)
        result.expect("nco", c, t["phase"][c + 1], nco.phase, "phase")
        result.expect("nco", c, t["strobe"][c + 2], int(strobe), "strobe")
        if strobe:
            result.expect("nco", c, t["fraction"][c + 3], fraction, "fraction")

    # interpolator, five cycles, with the fraction of a strobe one cycle after it
    for c in range(3, cycles - 5):
        result.expect("interp", c, t["interp_valid"][c + 5], t["strobe"][c], "valid")
        if t["strobe"][c]:
            want = model.interpolate(int(t["agc"][c - 3]), int(t["agc"][c - 2]),
                                     int(t["agc"][c - 1]), int(t["agc"][c]), int(t["fraction"][c + 1]))
            result.expect("interp", c, t["interp"][c + 5], want)

    # equalizer, slicer and LMS labels, in strobe order
    for c in range(cycles - LABEL_CYCLES):
        result.expect("eq", c, t["y_valid"][c + 3], t["interp_valid"][c], "valid")
        result.expect("slicer", c, t["decision_valid"][c + 4], t["interp_valid"][c], "valid")
        result.expect("label", c, t["label"][c + LABEL_CYCLES] >> 2, t["interp_valid"][c], "valid")
    inputs = [c for c in range(cycles) if t["interp_valid"][c]]
    outputs = [c for c in range(cycles) if t["y_valid"][c]]
    decisions = [c for c in range(cycles) if t["decision_valid"][c]]
    equalizer = model.Equalizer(taps, label_depth=LABEL_DEPTH, leak_interval=model.LMS_LEAK[release])
    viterbi = model.Viterbi()
    ys = []
    labelled = 0
    for k, (c_in, c_out, c_dec) in enumerate(zip(inputs, outputs, decisions)):
        y, index, error = equalizer.step(int(t["interp"][c_in]), bool(t["lms_enable"][c_in]), LMS_SHIFT)
        result.expect("eq", c_out, t["y"][c_out], y)
        result.expect("slicer", c_dec, t["decision_level"][c_dec], 14 * index, "level")
        ys.append(y)
        viterbi.step(y)
        c_label = c_in + LABEL_CYCLES
        if c_label >= cycles:
            break
        if k >= LABEL_DEPTH:
            # the label of strobe k - LABEL_DEPTH, against the survivor of state 0000
            survivor = viterbi.survivors[0]
            d = LABEL_DEPTH
            level = model.expected_level([(survivor >> j) & 1 for j in (d, d - 1, d - 2, d - 3, d - 4)])
            label_error = ys[k - d] - level
            want = 4 | (2 if label_error else 0) | (1 if label_error < 0 else 0)
            result.expect("label", c_label, t["label"][c_label], want, "strobe %d" % (k - d))
            labelled += 1
        equalizer.label_update(viterbi.survivors[0], bool(t["lms_enable"][c_label]), LMS_SHIFT)

    # phase detector, slicing the equalizer output itself, one cycle after each output
    phase_detector = model.PhaseDetector()
    for c in outputs:
        if c + 1 >= cycles:
            break
        y = int(t["y"][c])
        index = sum(1 for u in model.Equalizer.THRESHOLDS if y >= u) \
            - sum(1 for u in model.Equalizer.THRESHOLDS if y <= -u)
        want = phase_detector.step(y, index, True)
        result.expect("phase_det", c, t["phase_valid"][c + 1], 1, "valid")
        result.expect("phase_det", c, t["phase_error"][c + 1], want)

    # frequency detector, its updates in order, on the interpolated samples saturated to 7 bits
    frequency_detector = model.FrequencyDetector(target=target, band=band, windows=windows)
    expected_updates = []
    for c, c_in in zip(decisions, inputs):
        y = model.sat(int(t["interp"][c_in]), 7)
        acquiring = t["mode"][min(c + FD_JUDGE_DELAY, cycles - 1)] == model.FREQUENCY_ACQUISITION
        update, run_error = frequency_detector.step(y, 1 if y >= 0 else 0, acquiring)
        if update:
            expected_updates.append((c, run_error, frequency_detector.last_longest,
                                     int(frequency_detector.settled)))
    rtl_updates = [c for c in range(cycles - 1) if t["run_update"][c]]
    print("INFO release %s: target %d, band %d to %d, %d windows" % (release, target, band[0], band[1], windows))
    for (c, run_error, longest, settled), c_rtl in zip(expected_updates, rtl_updates):
        print("INFO window at cycle %d, mode %d: longest %d, run_error %d, settled %d"
              % (c_rtl, t["mode"][c_rtl], longest, run_error, settled))
        result.expect("freq_det", c_rtl, t["run_error"][c_rtl], run_error, "run_error")
        result.expect("freq_det", c_rtl, t["longest"][c_rtl], longest, "longest")
        result.expect("freq_det", c_rtl, t["settled"][c_rtl], settled, "settled")
    # FD_SETTLED in every cycle: cleared by any mode but 1, otherwise changed only with an update
    settled_at = dict((c_rtl, settled) for (_, _, _, settled), c_rtl in zip(expected_updates, rtl_updates))
    for c in range(cycles - 1):
        if t["mode"][c] != model.FREQUENCY_ACQUISITION:
            want = 0
        elif c + 1 in settled_at:
            want = settled_at[c + 1]
        else:
            want = int(t["settled"][c])
        result.expect("freq_det", c + 1, t["settled"][c + 1], want, "settled, every cycle")
    # an update still inside the divider pipeline at the end is not counted
    if len(rtl_updates) < len(expected_updates) - 1 or len(rtl_updates) > len(expected_updates):
        result.expect("freq_det", cycles, len(rtl_updates), len(expected_updates), "update count")

    # loop filter, proportional term after one cycle, integrator step after two, with the
    # phase gains of the mode one cycle earlier
    loop_filter = model.LoopFilter()
    for c in range(cycles - 1):
        mode = int(t["mode"][c])
        tracking_gains = c > 0 and t["mode"][c - 1] == model.TRACKING
        loop_filter.clock()
        if mode == model.IDLE:
            loop_filter.clear()
        proportional = 0
        if t["run_update"][c] and mode == model.FREQUENCY_ACQUISITION:
            loop_filter.frequency(int(t["run_error"][c]), KF)
        if t["phase_valid"][c] and mode >= model.PHASE_ACQUISITION:
            if tracking_gains:
                proportional = loop_filter.phase(int(t["phase_error"][c]), KP_TRK, KI_TRK)
            else:
                proportional = loop_filter.phase(int(t["phase_error"][c]), KP_ACQ, KI_ACQ)
        result.expect("loop_filter", c, t["proportional"][c + 1], proportional, "proportional")
        result.expect("loop_filter", c, t["integrator"][c + 1], loop_filter.integrator, "integrator")
        result.expect("loop_filter", c, t["timing_lock"][c + 1], int(mode == model.TRACKING), "lock")

    passed = 0
    failed = 0
    for unit, count in result.counts.items():
        failures = result.failures.get(unit, [])
        if failures:
            failed += 1
            print("FAIL %-12s %d of %d values differ" % (unit, len(failures), count))
            for line in failures:
                if line:
                    print("     " + line)
        else:
            passed += 1
            print("ok   %-12s %d values equal" % (unit, count))
    print("INFO %d taps, %d strobes, %d frequency updates, %d cycles"
          % (taps, len(inputs), len(expected_updates), cycles))
    print("INFO %d LMS labels compared" % labelled)
    print("INFO loop filter integrator at the end %d" % t["integrator"][-1])
    print("%d passed, %d failed" % (passed, failed))
    return failed == 0


# FREQUENCY DETECTOR READING
# The released detector subtracts the longest pair from 576, so a reading is 576 - run_error.

def reading_samples(rate, error, seed, frames):
    # seeds and phases of the model's reading figure
    phase = np.random.default_rng(seed).uniform(0.0, 1.0)
    settings = channel.ChannelSettings(rate=rate, frequency_error=error, seed=100 + seed, phase=phase)
    samples, _, _ = channel.make_run(settings, frames)
    return samples, phase


def chain_readings(samples, registers):
    """Longest pair of every window that ends within the samples, with the cycle timing of
    timing_loop_chain, idle and then in mode 1, and no NCO correction."""
    dc_remove = model.DcRemove()
    agc = model.Agc()
    count = len(samples)

    # port register one cycle after the pin, DC removal and AGC one cycle each, and the pin
    # at zero after the samples
    port = [0] + [int(v) for v in samples] + [0, 0]
    dc = 0
    levels = [0]
    for c in range(count + 2):
        loop_enable = c >= READING_IDLE_CYCLES
        levels.append(agc.step(dc, loop_enable, registers.agc_target, registers.agc_shift))
        dc = dc_remove.step(port[c], loop_enable, registers.dc_shift, registers.asym_shift)

    # The strobe of the NCO step of cycle c reaches the interpolator at cycle c + 2, which
    # takes the AGC samples of cycles c - 1 to c + 2.
    nco = model.Nco()
    detector = model.FrequencyDetector()
    longest = []
    for c in range(count):
        strobe, fraction = nco.step(registers.nco_freq, 0, registers.recip, registers.recip_shift)
        if strobe:
            x = model.interpolate(levels[c - 1] if c else 0, levels[c], levels[c + 1], levels[c + 2], fraction)
            y = model.sat(x, 7)
            update, _ = detector.step(y, 1 if y >= 0 else 0, True)
            if update:
                longest.append(detector.last_longest)
    return longest


def make_reading(directory, rate_name, error, first_seed, seeds, frames):
    rate = measure_figures.RATES[rate_name]
    registers = model.default_registers(rate)
    directory.mkdir(parents=True, exist_ok=True)
    count = None
    with open(directory / "model.txt", "w") as table:
        table.write("# run seed phase window chain figure\n")
        for run, seed in enumerate(range(first_seed, first_seed + seeds)):
            samples, phase = reading_samples(rate, error, seed, frames)
            count = len(samples)
            with open(directory / ("adc_%03d.hex" % run), "w") as handle:
                for value in samples:
                    handle.write("%02x\n" % (int(value) & 0xFF))
            chain = chain_readings(samples, registers)

            # the figure's own procedure, which drops the first window
            figure = [model.NINE_T - e for e in
                      measure_figures.detector_readings(rate, error, frames, 100 + seed, phase)]
            figure = [None] + figure
            for window, value in enumerate(chain):
                other = figure[window] if window < len(figure) and figure[window] is not None else -1
                table.write("%d %d %.6f %d %d %d\n" % (run, seed, phase, window, value, other))
    with open(directory / "plusargs", "w") as handle:
        handle.write("+runs=%d +samples=%d +freq_word=%06x +recip=%04x +recip_shift=%d +loop_gains=%05x "
                     "+front_end=%06x\n" % (seeds, count, registers.nco_freq, registers.recip,
                                             registers.recip_shift, registers.loop_gains, registers.front_end))
    print("INFO %s error %+.2f%%: %d runs of %d samples, seeds %d to %d, in %s"
          % (rate_name, 100 * error, seeds, count, first_seed, first_seed + seeds - 1, directory))


def spread(values):
    values = np.array(values, dtype=float)
    return "windows %d mean %.2f median %.1f sd %.2f p5 %.1f p95 %.1f" % (
        len(values), values.mean(), np.median(values), values.std(),
        np.percentile(values, 5), np.percentile(values, 95))


def check_reading(directory, target=None, tolerance=1.0, alter=None, label=""):
    model_rows = np.loadtxt(directory / "model.txt", ndmin=2)
    rtl_rows = np.loadtxt(directory / "rtl.txt", dtype=np.int64, ndmin=2)
    rtl = {(int(r[0]), int(r[1])): int(r[2]) for r in rtl_rows}
    if alter is not None:
        run, window = alter
        rtl[(run, window)] = rtl.get((run, window), 0) + 1
        print("INFO RTL reading of run %d window %d altered" % (run, window))

    # The first window of a run starts from reset, while the DC and AGC loops settle, and the
    # figure leaves it out.
    rtl_values, chain_values, figure_values = [], [], []
    differ = []
    missing = 0
    figure_equal = 0
    for run, seed, phase, window, chain, figure in model_rows:
        key = (int(run), int(window))
        if key not in rtl:
            missing += 1
            continue
        if rtl[key] != int(chain):
            differ.append("run %d (seed %d, phase %.3f) window %d: RTL %d, model %d"
                          % (key[0], seed, phase, key[1], rtl[key], chain))
        if window == 0:
            continue
        rtl_values.append(rtl[key])
        chain_values.append(int(chain))
        figure_values.append(int(figure))
        figure_equal += rtl[key] == int(figure)

    print("FIGURE %s RTL   %s" % (label, spread(rtl_values)))
    print("FIGURE %s model %s" % (label, spread(chain_values)))
    print("FIGURE %s model, figure procedure, %s, %d equal to the RTL"
          % (label, spread(figure_values), figure_equal))
    passed = True
    if missing:
        print("FAIL %s %d model windows have no RTL window" % (label, missing))
        passed = False
    for line in differ[:10]:
        print("     " + line)
    if differ:
        print("FAIL %s %d of %d windows differ between RTL and model" % (label, len(differ), len(model_rows)))
        passed = False
    else:
        print("ok   %s %d windows equal in RTL and model" % (label, len(model_rows) - missing))
    if target is not None:
        mean = float(np.mean(rtl_values))
        if abs(mean - target) > tolerance:
            print("FAIL %s RTL mean %.2f outside %g +- %g" % (label, mean, target, tolerance))
            passed = False
        else:
            print("ok   %s RTL mean %.2f within %g +- %g" % (label, mean, target, tolerance))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["make", "check", "reading-make", "reading-check"])
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--samples", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--corrupt", type=int, help="alter one equalizer output at or after this cycle")
    parser.add_argument("--taps", type=int, default=TAPS)
    parser.add_argument("--rate", default="asap7_top", choices=sorted(measure_figures.RATES))
    parser.add_argument("--error", type=float, default=0.0, help="channel frequency error, relative")
    parser.add_argument("--first-seed", type=int, default=0)
    parser.add_argument("--seeds", type=int, default=100)
    parser.add_argument("--frames", type=int, default=12)
    parser.add_argument("--target", type=float, help="mean RTL reading expected, 1/64 bit")
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--label", default="")
    parser.add_argument("--alter", help="RUN,WINDOW: add one to that RTL reading before the check")
    parser.add_argument("--release", choices=sorted(model.RELEASES),
                        help="detector rule of the model; make writes it with the vectors, check reads it from there")
    arguments = parser.parse_args()
    if arguments.action == "reading-make":
        make_reading(arguments.directory, arguments.rate, arguments.error, arguments.first_seed,
                     arguments.seeds, arguments.frames)
        return 0
    if arguments.action == "reading-check":
        alter = tuple(int(v) for v in arguments.alter.split(",")) if arguments.alter else None
        return 0 if check_reading(arguments.directory, arguments.target, arguments.tolerance,
                                  alter, arguments.label) else 1
    if arguments.action == "make":
        make_vectors(arguments.directory, arguments.samples, arguments.seed, arguments.release or "1.0")
        return 0
    return 0 if check(arguments.directory, arguments.corrupt, arguments.taps, arguments.release) else 1


if __name__ == "__main__":
    sys.exit(main())
