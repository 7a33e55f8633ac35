import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import channel  # noqa: E402
import prml_model as model  # noqa: E402

RATES = {"asap7_top": 950 / 1062.5, "sg13g2_top": 160 / 175, "sg13g2_low": 66 / 175, "asap7_low": 66 / 1062.5}
TOP_RATE = {"asap7": RATES["asap7_top"], "sg13g2": RATES["sg13g2_top"]}


def detector_readings(rate, error, frames, seed, phase=0.0):
    """Frequency detector readings with the NCO held at its nominal step."""
    settings = channel.ChannelSettings(rate=rate, frequency_error=error, seed=seed, phase=phase)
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


def acquisition(rate, error, seed, kit, frames, phase, options=None, timeout=0, extra_frames=0):
    """Residual errors at every exit from frequency acquisition, and the lock cycle.

    The residual is the data rate over the NCO rate, less one, so it has the sign of the channel's
    frequency error. The step of the window that set FD_SETTLED is still pending when the sequencer
    leaves, so it is added to the integrator logged at the mode change.
    """
    settings = channel.ChannelSettings(rate=rate, frequency_error=error, seed=seed, phase=phase)
    samples, _, _ = channel.make_run(settings, frames, extra_frames)
    registers = model.default_registers(rate, seq_timeout=timeout)
    result = model.Model(registers, kit=kit, start_cycle=200, **(options or {})).run(samples)
    updates = dict((cycle, run_error) for cycle, run_error, _ in result.run_errors)
    data = rate * (1 + error) * (1 << 24)
    residuals = []
    for cycle, mode, integrator in result.integrators:
        if mode != model.PHASE_ACQUISITION:
            continue
        step = (max(-64, min(64, updates.get(cycle - 1, 0))) << 16) >> registers.kf
        residuals.append((cycle, data / (registers.nco_freq + integrator + step) - 1))
    entries = sum(1 for _, mode, _ in result.integrators if mode == model.FREQUENCY_ACQUISITION)
    final = data / (registers.nco_freq + result.integrator) - 1
    return residuals, result.lock_cycle, result.lost, entries, len(samples), final


def sync_crossings(name):
    """Frequency detector runs around every sync of a test case, with the written channel bits.

    Returns the case's kit, registers and model result, the detector's runs as (strobe, run, mode,
    bit time of the closing crossing), and the transition times of the channel, in bits.
    """
    import test_model
    prefix = os.path.join(test_model.CASES, name)
    values = test_model.read_registers(prefix + "_registers.txt")
    import make_cases
    kit = name.split("_")[0]
    settings = dict((case, values) for case, values, _, _, _ in make_cases.case_list(kit))[name[len(kit) + 1:]]
    bits_per_sample = settings["rate"] * (1 + settings["frequency_error"])
    samples = [s - 256 if s > 127 else s for s in test_model.read_hex(prefix + "_adc.hex")]
    frames = test_model.unpack_frames(test_model.read_hex(prefix + "_frames.hex"))
    registers = model.Registers(*(int(values[key], 16) for key in (
        "NCO_FREQ", "NCO_RECIP", "LOOP_GAINS", "FRONT_END", "SEQ_PHASE_TIME", "SEQ_TIMEOUT")))
    run = model.Model(registers, kit=kit, start_cycle=int(values["MODEL_START_CYCLE"]), trace=True,
                      record_runs=True)
    result = run.run(samples)

    # lead-in as in the channel model, transition j falls between bits j-1 and j
    lead_in = [0, 0, 1, 0, 0, 0] if frames[0][0] else [0, 0, 0, 1, 0, 0, 0, 0]
    channel_bits = np.concatenate([lead_in] + [np.asarray(f) for f in frames])
    transitions = np.flatnonzero(channel_bits) - 0.5

    # the equalizer output of a strobe is the sample of 5 strobes before, taken at cycle - 3 - fraction / 64
    times = np.array([(row[0] - 3 - row[6] / 64.0) * bits_per_sample + len(lead_in) for row in run.trace_rows])
    runs = []
    for strobe, length, q in result.runs:
        if strobe < 6:
            continue
        before, after = times[strobe - 6], times[strobe - 5]
        runs.append((strobe, length, run.trace_rows[strobe][7], before + q / 64.0 * (after - before)))
    ys = [row[2] for row in run.trace_rows]
    return kit, registers, result, runs, transitions, len(lead_in), ys


def window_results(runs, registers, merge=()):
    """run_error of every window, recomputed from the run list with the runs in merge joined.

    merge holds (first, count) index ranges of runs that become one run, as when the crossings
    between them are lost.
    """
    lengths = [length for _, length, _, _ in runs]
    ends = [strobe for strobe, _, _, _ in runs]
    for first, count in sorted(merge, reverse=True):
        lengths[first:first + count] = [min(2047, sum(lengths[first:first + count]))]
        ends[first:first + count] = [ends[first + count - 1]]
    longest = {}
    for k in range(1, len(lengths)):
        window = ends[k] // model.WINDOW_STROBES
        longest[window] = max(longest.get(window, 0), min(lengths[k], lengths[k - 1]))
    return dict((window, model.NINE_T - value) for window, value in longest.items())


def sync_losses(name):
    """Syncs of a case whose 2T after the run in front lost its crossings, and the same 2T removed.

    The removal joins the run in front, the 2T and the run after it into one, which is exactly the
    run the detector reads when the 2T does not cross zero, because each run is the difference of
    its two crossing positions.
    """
    kit, registers, result, runs, transitions, lead, ys = sync_crossings(name)
    kf = model.default_registers(registers.nco_freq / float(1 << 24)).kf
    closing = np.array([time for _, _, _, time in runs])
    last = min(closing[-1], transitions[-1])

    def crossing(transition):
        k = int(np.argmin(np.abs(closing - transition)))
        return k if abs(closing[k] - transition) < 0.5 else None

    plain = window_results(runs, registers)
    model_windows = dict(enumerate(run_error for _, run_error, _ in result.run_errors))
    if any(model_windows.get(window) != value for window, value in plain.items() if window in model_windows):
        raise RuntimeError("%s: windows recomputed from the runs differ from the model" % name)
    counts = {"syncs": 0, "after 8T": 0, "lost after 8T": 0, "lost": 0}

    # every transition against the nearest crossing
    inside = transitions[(transitions > closing[0]) & (transitions < last)]
    gaps = np.abs(closing[np.clip(np.searchsorted(closing, inside), 0, len(closing) - 1)] - inside)
    gaps = np.minimum(gaps, np.abs(closing[np.clip(np.searchsorted(closing, inside) - 1, 0, None)] - inside))
    counts["transitions"] = len(inside)
    counts["without crossing"] = int(np.sum(gaps >= 0.5))
    depths = []
    lost = []
    changes = []
    frame = 0
    while True:
        start = lead + frame * model.FRAME_BITS
        frame += 1
        if start + 30 > last:
            break
        first = transitions[np.searchsorted(transitions, start - 0.5)]
        if first + 25 > last:
            break
        front = first - transitions[np.searchsorted(transitions, first) - 1]
        if start < 10:
            continue
        counts["syncs"] += 1
        eight = abs(front - 8) < 0.1
        counts["after 8T"] += eight
        k = crossing(first)
        mode = runs[k][2] if k is not None else None
        if k is None or crossing(first + 2) is None:
            counts["lost"] += 1
            counts["lost after 8T"] += eight
            near = [(round(length / 64.0, 2), run_mode) for _, length, run_mode, time in runs
                    if first - 12 < time < first + 22]
            lost.append((frame - 1, front, near))
            continue
        if not eight:
            continue

        depths.append(max(abs(y) for y in ys[runs[k][0]:runs[k + 1][0]]))

        # the 2T gone, in the window that holds its closing crossing
        window = runs[k + 2][0] // model.WINDOW_STROBES
        merged = window_results(runs, registers, [(k, 3)])
        steps = [((max(-64, min(64, e)) << 16) >> kf) / float(registers.nco_freq) for e in
                 (plain.get(window, 0), merged.get(window, 0))]
        pairs = [round(runs[k + j][1] / 64.0, 2) for j in range(-1, 5)]
        changes.append((frame - 1, mode, window, plain.get(window), merged.get(window), steps, pairs,
                        round(sum(runs[k + j][1] for j in range(3)) / 64.0, 2)))
    return counts, lost, changes, depths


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


def case_margin(name, lms_bound=0, lms_leak=0, label_depth=model.LABEL_DEPTH, crossing_only=True):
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
                      lms_bound=lms_bound, lms_leak=lms_leak, label_depth=label_depth,
                      crossing_only=crossing_only)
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


def wrap(value):
    return (value + 0.5) % 1.0 - 0.5


def strobe_offsets(cycles, fractions, times):
    """Strobe instant less the nearest bit centre, in bits.

    The interpolator's p2 is the sample of three cycles before, and a fraction f places the
    strobe f/64 of a sample before it.
    """
    cycles = np.asarray(cycles)
    later = times[cycles - 3]
    earlier = times[cycles - 4]
    return later - np.asarray(fractions) / 64.0 * (later - earlier)


def detector_mean(kit, phase, taps, frames, seed, skip=2000, impairments=None):
    """Mean output of both detector forms with the NCO held at its nominal step."""
    rate = TOP_RATE[kit]
    settings = channel.ChannelSettings(rate=rate, phase=phase, seed=seed, **(impairments or {}))
    samples, _, _ = channel.make_run(settings, frames)
    registers = model.default_registers(rate)
    dc_remove = model.DcRemove()
    agc = model.Agc()
    nco = model.Nco()
    equalizer = model.Equalizer()
    if taps is not None:
        equalizer.accumulator = [c << 6 for c in taps]
    decision = model.PhaseDetector()
    crossing = model.PhaseDetector()
    history = [0, 0, 0, 0]
    rows = []
    for cycle, sample in enumerate(samples):
        value = dc_remove.step(int(sample), True, registers.dc_shift, registers.asym_shift)
        value = agc.step(value, True, registers.agc_target, registers.agc_shift)
        history.pop(0)
        history.append(value)
        strobe, fraction = nco.step(registers.nco_freq, 0, registers.recip, registers.recip_shift)
        if strobe:
            y, index, _ = equalizer.step(model.interpolate(*history, fraction), False, 0)
            rows.append((cycle, fraction, decision.step(y, index, False), crossing.step(y, index, True)))
    rows = np.array(rows[skip:])
    times = phase + np.arange(len(samples)) * rate
    offsets = wrap(strobe_offsets(rows[:, 0], rows[:, 1], times))
    centre = np.angle(np.mean(np.exp(2j * np.pi * offsets))) / (2 * np.pi)
    return centre, np.std(wrap(offsets - centre)), rows[:, 2].mean(), rows[:, 3].mean()


def case_taps(name):
    """Taps at the end of a committed case."""
    import test_model
    prefix = os.path.join(test_model.CASES, name)
    values = test_model.read_registers(prefix + "_registers.txt")
    samples = [s - 256 if s > 127 else s for s in test_model.read_hex(prefix + "_adc.hex")]
    registers = model.Registers(*(int(values[key], 16) for key in (
        "NCO_FREQ", "NCO_RECIP", "LOOP_GAINS", "FRONT_END", "SEQ_PHASE_TIME", "SEQ_TIMEOUT")))
    result = model.Model(registers, kit=name.split("_")[0],
                         start_cycle=int(values["MODEL_START_CYCLE"])).run(samples)
    return result.coefficients


def zero_crossings(offsets, values):
    """Offsets where the curve crosses zero, with the sign of its slope."""
    found = []
    count = len(offsets)
    for k in range(count):
        a, b = values[k], values[(k + 1) % count]
        x0, x1 = offsets[k], offsets[(k + 1) % count]
        if x1 < x0:
            x1 += 1.0
        if a == 0 or (a < 0) != (b < 0):
            at = x0 if a == b else x0 + (x1 - x0) * a / (a - b)
            found.append((wrap(at), 1 if b > a else -1))
    return found


def hit_run(kit, step, hit_frame, delay, crossing_only=True, frames_after=12):
    """A locked run of the dc_asym_gain channel, without its front-end steps, with a timing hit."""
    rate = TOP_RATE[kit]
    values = dict(rate=rate, frequency_error=0.01, seed=15, dc=5.0, asymmetry=0.05)
    bits_per_sample = rate * 1.01
    samples_per_frame = channel.FRAME_BITS / bits_per_sample
    registers = model.default_registers(rate)
    probe, _, _ = channel.make_run(channel.ChannelSettings(**values), 30)
    lock = model.Model(registers, kit=kit, start_cycle=200).run(probe[:len(probe) // 2]).lock_cycle
    hit = lock + int(hit_frame * samples_per_frame) + delay

    # the same frame count as the probe keeps the noise, and the run is cut instead
    settings = channel.ChannelSettings(phase_steps=[(hit, step)], **values)
    samples, frames, ids = channel.make_run(settings, 30)
    samples = samples[:hit + int(frames_after * samples_per_frame)]
    run = model.Model(registers, kit=kit, start_cycle=200, trace=True, crossing_only=crossing_only)
    result = run.run(samples)

    # strobe positions in the data, unwrapped across the hit
    rows = np.array([(row[0], row[6]) for row in run.trace_rows])
    times = np.arange(len(samples)) * bits_per_sample
    times[hit:] += step
    positions = strobe_offsets(rows[:, 0], rows[:, 1], times)
    before = (rows[:, 0] >= hit - int(samples_per_frame)) & (rows[:, 0] < hit)
    after = np.flatnonzero(rows[:, 0] >= hit + 4)
    reference = positions[before] - np.round(positions[before])
    phase = np.angle(np.mean(np.exp(2j * np.pi * reference))) / (2 * np.pi)

    # a strobe that is back sits a whole number of bits from the phase before the hit, and
    # the strobes counted against those bits give the slipped bits
    whole = np.round(positions - phase)
    count = whole - np.arange(len(whole))
    slip = count[after] - np.median(count[before])
    error = (positions - phase - whole)[after]
    settled = np.abs(error) < 0.05
    recovered = None
    for k in range(len(settled) - 500):
        if settled[k:k + 500].all():
            recovered = k
            break
    lost = [c for c, text in result.events if text == "lost" and c >= hit]
    relock = [c for c, text in result.events if text == "lock" and c >= hit]
    matches = model.compare_frames(result, frames, ids)
    errors = sum(m[1] for m, (c, _, _) in zip(matches, result.frames) if c >= hit)
    sent_after = sum(1 for c, _, _ in result.frames if c >= hit)
    jitter = np.std(wrap(reference - phase))
    return dict(phase=phase, jitter=jitter, recovered=recovered, final=float(np.median(error[-2000:])),
                slip=int(np.median(slip[1000:4000])), lost=len(lost),
                lost_bits=int((lost[0] - hit) * bits_per_sample) if lost else None,
                relock_bits=int((relock[0] - hit) * bits_per_sample) if relock else None,
                errors=errors, frames=sent_after, held=float(np.median(error[1000:4000])))


def handover_summary(paths):
    """Figures of the run record from handover logs, as (label, value) rows."""
    rows = []
    for path in paths:
        for line in open(path):
            cells = [c.strip() for c in line.strip().strip("|").split("|")]
            if len(cells) < 10 or not cells[0].isdigit():
                continue
            lock = None if cells[7] == "-" else float(cells[7])
            rows.append((int(cells[0]), float(cells[1]), float(cells[4]), lock, int(cells[9])))
    rows.sort()
    residuals = np.array([r for _, _, r, _, _ in rows if r == r])
    locks = np.array([lock for _, _, _, lock, _ in rows if lock is not None])
    percent = lambda q: "%+.2f%%" % np.percentile(residuals, q)
    figures = [
        ("acquisitions, seeds %d to %d" % (rows[0][0], rows[-1][0]), "%d" % len(rows)),
        ("handed over", "%d" % len(residuals)),
        ("residual, smallest", "%+.2f%%" % residuals.min()),
        ("residual, 5th percentile", percent(5)),
        ("residual, median", percent(50)),
        ("residual, mean and sd", "%+.2f%%, %.2f%%" % (residuals.mean(), residuals.std())),
        ("residual, 95th percentile", percent(95)),
        ("residual, largest", "%+.2f%%" % residuals.max()),
        ("beyond +-1.0%", "%d" % np.sum(np.abs(residuals) > 1.0)),
        ("beyond +-1.25%", "%d" % np.sum(np.abs(residuals) > 1.25)),
        ("frame lock, median", "%.1f frames" % np.median(locks)),
        ("frame lock, 99th percentile", "%.1f frames" % np.percentile(locks, 99)),
        ("frame lock, latest", "%.1f frames" % locks.max()),
        ("no frame lock in the run", "%d" % (len(rows) - len(locks))),
        ("more than one FREQ_ACQ entry", "%d" % sum(1 for row in rows if row[4] > 1)),
    ]
    edges = [-np.inf, -1.25, -1.0, -0.75, -0.5, -0.25, 0, 0.25, 0.5, 0.75, 1.0, 1.25, np.inf]
    counts = np.histogram(residuals, edges)[0]
    bands = [("%s to %s" % (edges[k], edges[k + 1]), "%d" % counts[k]) for k in range(len(counts))]
    beyond = [row for row in rows if abs(row[2]) > 1.25 or row[3] is None]
    return figures, bands, beyond


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figure", choices=["fd", "pd", "acs", "margin", "scurve", "hit", "handover", "sync",
                                           "summary", "reading"])
    parser.add_argument("--logs", nargs="*", default=[], help="handover logs of one setting, for summary")
    parser.add_argument("--rate", default="asap7_top", choices=sorted(RATES))
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--cases", default="asap7_dc_asym_gain,asap7_front_end_ramps,"
                        "sg13g2_dc_asym_gain,sg13g2_front_end_ramps")
    parser.add_argument("--first-seed", type=int, default=1000)
    parser.add_argument("--seed-list", help="comma-separated seeds, instead of --first-seed and --seeds")
    parser.add_argument("--frames", type=int, default=32, help="frames of each acquisition run")
    parser.add_argument("--minutes", type=float, default=0, help="stop starting new runs after this time")
    parser.add_argument("--lms-bound", type=int, default=0, help="largest slicer error that updates the taps")
    parser.add_argument("--lms-leak", type=int, default=0, help="LMS strobes per leak step")
    parser.add_argument("--label-depth", type=int, default=model.LABEL_DEPTH,
                        help="LMS labels from the Viterbi survivor of state 0000 at this depth, "
                             "0 for the slicer labels of the design before DR-17 was fixed")
    parser.add_argument("--target", type=int, default=model.NINE_T, help="9T target of run_error, 1/64 bit")
    parser.add_argument("--band", default="%d,%d" % (model.NINE_T - model.SETTLED_BAND,
                                                     model.NINE_T + model.SETTLED_BAND),
                        help="FD_SETTLED band on the longest pair, low,high in 1/64 bit")
    parser.add_argument("--windows", type=int, default=2, help="windows in band before the hand-over")
    parser.add_argument("--release", help="detector settings of a release (1.0, 1.1), over the three above")
    parser.add_argument("--timeout", type=int, default=0, help="SEQ_TIMEOUT")
    parser.add_argument("--extra-frames", type=int, default=0,
                        help="frames added after --frames, with the first --frames frames unchanged")
    parser.add_argument("--stop-at", choices=["lock", "handover"], help="end each run at its frame lock or hand-over")
    parser.add_argument("--stop-at-lock", dest="stop_at", action="store_const", const="lock")
    parser.add_argument("--kit", default="asap7", choices=sorted(TOP_RATE))
    parser.add_argument("--taps", default="reset", help="reset, or the committed case whose final taps are held")
    parser.add_argument("--channel", default="clean", choices=["clean", "dc_asym"])
    parser.add_argument("--steps", default="0.25,-0.25,0.4,-0.4,0.5,-0.5", help="timing hits in bits")
    parser.add_argument("--mueller-muller", action="store_true",
                        help="switch the phase detector to Mueller-Muller at frame lock, as the design "
                             "before R-2 was fixed")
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

    if arguments.figure == "reading":
        print("| error % | windows | longest, mean | median | sd | 5th to 95th percentile |")
        for error in (-0.005, 0.0, 0.005):
            longest = []
            for seed in range(arguments.seeds):
                phase = np.random.default_rng(seed).uniform(0.0, 1.0)
                longest += [model.NINE_T - e for e in
                            detector_readings(rate, error, arguments.frames, 100 + seed, phase)]
            print("| %+.2f | %d | %.2f | %.1f | %.2f | %d to %d |" % (
                100 * error, len(longest), np.mean(longest), np.median(longest), np.std(longest),
                np.percentile(longest, 5), np.percentile(longest, 95)), flush=True)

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

    if arguments.figure == "handover":
        import time
        started = time.time()
        samples_per_frame = channel.FRAME_BITS / rate
        options = dict(fd_target=arguments.target, fd_band=tuple(int(v) for v in arguments.band.split(",")),
                       fd_windows=arguments.windows, release=arguments.release,
                       stop_at=arguments.stop_at)
        print("| seed | error % | phase | hand-over cycle | residual % | later hand-overs % "
              "| lock cycle | lock frame | losses | entries | final residual % |")
        seeds = range(arguments.first_seed, arguments.first_seed + arguments.seeds)
        if arguments.seed_list:
            seeds = [int(seed) for seed in arguments.seed_list.split(",")]
        for seed in seeds:
            if arguments.minutes and time.time() - started > 60 * arguments.minutes:
                break

            # offsets uniform over +-3%, channel phase uniform over one bit
            draw = np.random.default_rng(seed)
            error = draw.uniform(-0.03, 0.03)
            phase = draw.uniform(0.0, 1.0)
            residuals, lock, lost, entries, _, final = acquisition(
                rate, error, seed, kit, arguments.frames, phase, options, arguments.timeout, arguments.extra_frames)
            first = residuals[0] if residuals else (-1, float("nan"))
            later = " ".join("%+.3f" % (100 * r) for _, r in residuals[1:]) or "-"
            print("| %d | %+.3f | %.3f | %d | %+.3f | %s | %s | %s | %d | %d | %+.3f |" % (
                seed, 100 * error, phase, first[0], 100 * first[1], later,
                lock if lock is not None else "-",
                "%.1f" % (lock / samples_per_frame) if lock is not None else "-", lost, entries,
                100 * final), flush=True)

    if arguments.figure == "summary":
        figures, bands, beyond = handover_summary(arguments.logs)
        for label, value in figures + bands:
            print("%-32s %s" % (label, value))
        for seed, error, residual, lock, entries in beyond:
            print("seed %d offset %+.2f%% residual %+.2f%% lock %s entries %d" % (
                seed, error, residual, "-" if lock is None else "%.1f" % lock, entries))

    if arguments.figure == "sync":
        for name in arguments.cases.split(","):
            counts, lost, changes, depths = sync_losses(name)
            print("%s: %s, 2T peak smallest %d mean %.1f LSB" % (
                name, ", ".join("%s %d" % item for item in counts.items()), min(depths), np.mean(depths)))
            for frame, front, near in lost:
                print("  lost at frame %d, run in front %.0fT, runs read (T, mode) %s" % (frame, front, near))
            for frame, mode, window, plain, merged, steps, runs, joined in changes:
                print("  frame %d mode %s window %d: runs %s, joined %.2fT, run_error %s -> %s, "
                      "step %+.3f%% -> %+.3f%%" % (frame, mode, window, runs, joined, plain, merged,
                                                   100 * steps[0], 100 * steps[1]))

    if arguments.figure == "margin":
        print("| case | bit errors | lock losses | margin, lock to first step | margin, 450 cycles after |")
        for name in arguments.cases.split(","):
            errors, lost, before, after = case_margin(name, arguments.lms_bound, arguments.lms_leak,
                                                      arguments.label_depth, not arguments.mueller_muller)
            print("| %s | %d | %d | %.1f | %.1f |" % (name, errors, lost, before, after), flush=True)

    if arguments.figure == "scurve":
        taps = None if arguments.taps == "reset" else case_taps(arguments.taps)
        impairments = {"clean": {}, "dc_asym": {"dc": 5.0, "asymmetry": 0.05}}[arguments.channel]
        origin = detector_mean(arguments.kit, 0.0, taps, 3, 400, impairments=impairments)[0]
        offsets = []
        curves = []
        print("taps %s" % taps)
        print("| offset, bits | spread | Mueller-Muller | crossing |")
        for k in range(32):
            target = -0.5 + k / 32.0
            runs = [detector_mean(arguments.kit, target - origin, taps, 8, 400 + seed, impairments=impairments)
                    for seed in range(arguments.seeds)]
            offset = np.mean([r[0] for r in runs])
            curve = (np.mean([r[2] for r in runs]), np.mean([r[3] for r in runs]))
            offsets.append(offset)
            curves.append(curve)
            print("| %+.3f | %.3f | %+.2f | %+.2f |" % (offset, max(r[1] for r in runs), curve[0], curve[1]),
                  flush=True)
        for column, label in ((0, "Mueller-Muller"), (1, "crossing")):
            found = zero_crossings(offsets, [c[column] for c in curves])
            print("%s zeros: %s" % (label, ", ".join("%+.3f %s" % (at, "stable" if slope > 0 else "unstable")
                                                      for at, slope in found)))

    if arguments.figure == "hit":
        print("| step | delay | back within 0.05 bit | held, 1000 to 4000 | slipped bits | final | lost | "
              "lost at | relock at | bit errors | frames | jitter before |")
        for step in (float(v) for v in arguments.steps.split(",")):
            for delay in range(0, 97 * arguments.seeds, 97):
                r = hit_run(arguments.kit, step, 3, delay, not arguments.mueller_muller)
                print("| %+.2f | %d | %s | %+.3f | %+d | %+.3f | %d | %s | %s | %d | %d | %.3f |" % (
                    step, delay, r["recovered"], r["held"], r["slip"], r["final"], r["lost"], r["lost_bits"],
                    r["relock_bits"], r["errors"], r["frames"], r["jitter"]), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
