import argparse
import copy
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
TOP_RATE = 950 / 1062.5


def load_samples(path):
    values = np.array([int(line, 16) for line in path.read_text().split()], dtype=np.int64)
    return np.where(values > 127, values - 256, values)


def variants(model, bias, free_pair, row_bits, rows, applied, options):
    class BiasedDetector(model.PhaseDetector):
        residue = 0.0

        def step(self, y, index, crossing_mode):
            error = super().step(y, index, crossing_mode)
            # The offset applies after frame lock, in whichever form the detector then uses.
            if not getattr(self, "locked", not crossing_mode) or not bias:
                return error
            self.residue += bias
            step = int(np.floor(self.residue))
            self.residue -= step
            applied[0] += 1
            return error + step

    class WatchedEqualizer(model.Equalizer):
        strobes = 0

        def __init__(self, taps=11, **unused):
            super().__init__(taps, common_pair=not free_pair, **options)

        def step(self, x, lms_enable, lms_shift):
            result = super().step(x, lms_enable, lms_shift)
            self.strobes += 1
            if self.strobes % row_bits == 0:
                rows.append((self.strobes, self.coefficients))
            return result

    return BiasedDetector, WatchedEqualizer


def s_curve(model, channel):
    # Mean detector output against a fixed sampling offset, one sample per
    # bit, with the equalizer converged at no offset and then frozen.
    def run(offset, equalizer, bits, seed, adapt):
        settings = channel.ChannelSettings(rate=1.0, phase=offset, seed=seed)
        samples, _, _ = channel.make_run(settings, bits // channel.FRAME_BITS + 1)
        dc_remove = model.DcRemove()
        agc = model.Agc()
        detector = model.PhaseDetector()
        errors = []
        for k, sample in enumerate(samples):
            value = agc.step(dc_remove.step(int(sample), True, 10, 4), True, 28, 6)
            y, index, _ = equalizer.step(value, adapt, 5)
            error = detector.step(y, index, False)
            if k > 5000:
                errors.append(error)
        return np.mean(errors), np.std(errors)

    equalizer = model.Equalizer(11)
    run(0.0, equalizer, 400000, 3, True)
    print("INFO converged taps %s" % equalizer.coefficients)
    for step in range(-5, 6):
        offset = step / 10
        mean, rms = run(offset, copy.deepcopy(equalizer), 60000, 4, False)
        print("SCURVE offset %+.1f bit  mean %6.2f  rms %5.2f" % (offset, mean, rms))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("adc", type=pathlib.Path, nargs="?")
    parser.add_argument("--model", type=pathlib.Path, default=ROOT / "model")
    parser.add_argument("--bias", type=float, default=0.0)
    parser.add_argument("--free-pair", action="store_true")
    parser.add_argument("--row-bits", type=int, default=100000)
    parser.add_argument("--cog-limit", type=float, default=0.25)
    parser.add_argument("--lms-bound", type=int, default=0)
    parser.add_argument("--lms-leak", type=int, default=0)
    parser.add_argument("--label-depth", type=int, default=None,
                        help="0 for the slicer labels of the design before DR-17 was fixed")
    parser.add_argument("--mueller-muller", action="store_true",
                        help="the detector switch at frame lock of the design before R-2 was fixed")
    parser.add_argument("--s-curve", action="store_true", help="measure the detector instead")
    arguments = parser.parse_args()

    sys.path.insert(0, str(arguments.model))
    import channel
    import prml_model as model

    if arguments.s_curve:
        s_curve(model, channel)
        return 0
    if arguments.adc is None:
        parser.error("an ADC sample file is needed")

    # The model must still build its units from these names, or the offset and the rows would
    # be lost without a word.
    for name in ("PhaseDetector", "Equalizer", "Model"):
        if not hasattr(model, name):
            print("ERROR the model has no %s" % name)
            return 1
    label_depth = model.LABEL_DEPTH if arguments.label_depth is None else arguments.label_depth
    rows = []
    applied = [0]
    model.PhaseDetector, model.Equalizer = variants(model, arguments.bias, arguments.free_pair,
                                                    arguments.row_bits, rows, applied,
                                                    dict(error_bound=arguments.lms_bound,
                                                         leak_interval=arguments.lms_leak,
                                                         label_depth=label_depth))
    samples = load_samples(arguments.adc)
    registers = model.default_registers(TOP_RATE)
    result = model.Model(registers, kit="asap7", start_cycle=200, crossing_only=not arguments.mueller_muller,
                         label_depth=label_depth).run(samples)
    if not rows or (arguments.bias and not applied[0]):
        print("ERROR the model ran without the watched equalizer or the biased detector")
        return 1

    lock_changes = [(cycle, text) for cycle, text in result.events if text in ("lock", "lost")]
    print("INFO model %s, phase-detector offset %.3f LSB, %s" % (
        arguments.model, arguments.bias, "pair free" if arguments.free_pair else "pair common"))
    print("ROW   kbits  main     cog   c-3   c-2   c-1    c0   c+1   c+2   c+3")
    worst = 0.0
    off = 0
    centre = len(rows[0][1]) // 2 if rows else 5
    for strobes, coefficients in rows:
        magnitudes = np.abs(np.array(coefficients, dtype=float))
        cog = float(np.dot(np.arange(len(magnitudes)) - centre, magnitudes) / magnitudes.sum())
        main_tap = int(np.argmax(magnitudes)) - centre
        worst = cog if abs(cog) > abs(worst) else worst
        bad = abs(cog) > arguments.cog_limit
        off += bad
        print("ROW %8.1f %5d %7.3f %s %s" % (strobes / 1000.0, main_tap, cog,
                                           " ".join("%5d" % c for c in coefficients[centre - 3:centre + 4]),
                                           "<-" if bad else ""))
    print("FIGURE model_lock_cycle %s" % result.lock_cycle)
    print("FIGURE model_lock_drops %d" % result.lost)
    print("FIGURE model_lock_events %s" % lock_changes[:12])
    print("FIGURE model_worst_cog_taps %.3f" % worst)
    print("FIGURE model_rows_off_profile %d of %d" % (off, len(rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
