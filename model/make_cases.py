import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import channel  # noqa: E402
import prml_model as model  # noqa: E402

TOP_RATE = {"asap7": 950 / 1062.5, "sg13g2": 160 / 175}
LOW_RATE = {"asap7": 66 / 1062.5, "sg13g2": 66 / 175}

# Errors at which the frequency detector still hands over (see DERIVATIONS.rst)
FD_RESIDUAL_PLUS = 0.0075
FD_RESIDUAL_MINUS = -0.005

# Sequencer start assumed by the model, in core cycles after the first sample
START_CYCLE = 200

# Acquisitions of run fd-3 that release 1.0 hands over beyond the lock-in of the phase loop and never
# locks, and that release 1.1 locks. The offsets and phases are the drawn values in full. The ASAP7
# one fails on 1.0 only for sequencer starts up to about 300 cycles, and START_CYCLE is among them.
HANDOVER = {"sg13g2": dict(seed=1041, frequency_error=0.02408732398712784, phase=0.4016238873180531),
            "asap7": dict(seed=3225, frequency_error=0.024324267672062506, phase=0.95909932071864)}
HANDOVER_LOCK_IN = 0.0125
HANDOVER_FRAMES = 32

# Frames added after the budget from a second generator, so that the first frames keep their samples
HANDOVER_EXTRA_FRAMES = 16

# Cases that the reference model does not decode without bit errors. They are written
# anyway, with the model's count, because an easier input would hide the weakness. None
# since the LMS labels come from the Viterbi detector (design review DR-17).
KNOWN_MISSES = set()

# Front-end changes as steps, and the same changes as ramps over this many channel bits
FRONT_END_CHANGES = {"dc_asym_gain": 0, "front_end_ramps": 2000}

# A pre-cursor echo one bit ahead at -0.4 of the signal. The reset taps do not equalize it, and in the
# reference model they lose bits in nearly every frame; the case is written only if they do, so that
# it shows whether the taps adapt in tracking.
EQ_ADAPT_ECHOES = [(-1.0, -0.4)]

# The workload's initial frequency error sits on the NCO side. The channel runs at the top rate
# and NCO_FREQ is set for the top rate over 1.03, so the throughput figure reads the top rate.
WORKLOAD_NCO_ERROR = 0.03

# Frames kept beyond the model's lock, besides the three that every case keeps. The design can
# lock a window or two later than the model, and the workload must still deliver its frames. On the
# echo of eq_adapt the frequency detector hands over at a window that depends on the sequencer's
# start: in the model the lock moves by up to 25,000 cycles over starts of 200 to 2,000 cycles.
EXTRA_FRAMES = {"workload": 6, "eq_adapt": 12}

# The workload also holds the frequency detector in idle after power-up to the model, with the
# registers at their reset values. The bench drives sample n from rising edge IDLE_START + 1 + n
# after rst_core_n rises, and the model's cycle 0 is the sample at R4, where the core reset ends.
IDLE_START = 400
IDLE_WINDOWS = 6


def case_list(kit, release="1.0"):
    top = TOP_RATE[kit]
    low = LOW_RATE[kit]
    cases = [
        # name, channel settings, register overrides, frames wanted after lock, frame budget
        ("workload", dict(rate=top, frequency_error=0.0, seed=11), {"nco_error": WORKLOAD_NCO_ERROR}, 30, 60),
        ("lowrate", dict(rate=low, frequency_error=-0.03, seed=12), {}, 3, 26),
        ("fd_plus", dict(rate=top, frequency_error=FD_RESIDUAL_PLUS, seed=13), {"kf": 15}, 3, 40),
        ("fd_minus", dict(rate=top, frequency_error=FD_RESIDUAL_MINUS, seed=14), {"kf": 15}, 3, 40),
        ("dc_asym_gain", dict(rate=top, frequency_error=0.01, seed=15, dc=5.0, asymmetry=0.05), {}, 16, 50),
        ("front_end_ramps", dict(rate=top, frequency_error=0.01, seed=15, dc=5.0, asymmetry=0.05), {}, 16, 50),
        ("eq_adapt", dict(rate=top, frequency_error=0.0, seed=16, echoes=EQ_ADAPT_ECHOES), {}, 8, 50),
    ]
    if release != "1.0":
        cases.append(("handover", dict(rate=top, **HANDOVER[kit]), {}, 3, HANDOVER_FRAMES))
    return cases


def registers_for(rate, overrides):
    registers = model.default_registers(rate)
    if "kf" in overrides:
        registers.loop_gains = (registers.loop_gains & ~(0xF << 16)) | (overrides["kf"] << 16)
    if "nco_error" in overrides:
        registers.nco_freq, registers.nco_recip = model.nco_words(rate / (1 + overrides["nco_error"]))
    return registers


def frame_of_cycle(cycle, settings):
    return int(cycle * settings.rate * (1 + settings.frequency_error) // channel.FRAME_BITS)


def handover_residuals(result, registers, settings):
    """Frequency error left at every entry to phase acquisition, with the sign of the channel's.

    The step of the window that set FD_SETTLED is still pending at the mode change, so it is added
    to the integrator logged there.
    """
    updates = dict((cycle, run_error) for cycle, run_error, _ in result.run_errors)
    data = settings.rate * (1 + settings.frequency_error) * (1 << 24)
    residuals = []
    for cycle, mode, integrator in result.integrators:
        if mode == model.PHASE_ACQUISITION:
            step = (max(-64, min(64, updates.get(cycle - 1, 0))) << 16) >> registers.kf
            residuals.append(data / (registers.nco_freq + integrator + step) - 1)
    return residuals


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def make_case(kit, name, channel_values, overrides, wanted, budget, folder, log, release="1.0"):
    settings = channel.ChannelSettings(**channel_values)
    registers = registers_for(settings.rate, overrides)

    # impairment changes in the middle of the locked run
    if name in FRONT_END_CHANGES:
        probe_samples, _, _ = channel.make_run(settings, budget)
        probe = model.Model(registers, kit=kit, start_cycle=START_CYCLE, release=release).run(probe_samples)
        if probe.lock_cycle is None:
            raise RuntimeError("%s_%s: no lock before the steps" % (kit, name))
        samples_per_frame = channel.FRAME_BITS / (settings.rate * (1 + settings.frequency_error))
        first_step = probe.lock_cycle + int(4 * samples_per_frame)
        second_step = first_step + int(6 * samples_per_frame)
        ramp = int(FRONT_END_CHANGES[name] / (settings.rate * (1 + settings.frequency_error)))
        settings.steps = [
            (first_step, {"dc": 2.0, "asymmetry": 0.08, "gain": 0.9}, ramp),
            (second_step, {"dc": 5.0, "asymmetry": 0.03, "gain": 1.05}, ramp),
        ]

    extra = HANDOVER_EXTRA_FRAMES if name == "handover" else 0
    if extra:
        samples, frames, ids = channel.make_run(settings, budget, extra)
    else:
        samples, frames, ids = channel.make_run(settings, budget)

    # the case must lock from a later sequencer start as well
    results = [model.Model(registers, kit=kit, start_cycle=start, release=release).run(samples)
               for start in (START_CYCLE, 5 * START_CYCLE)]
    for start, result in zip((START_CYCLE, 5 * START_CYCLE), results):
        if result.lock_cycle is None:
            raise RuntimeError("%s_%s: no lock with start %d" % (kit, name, start))
    last_lock = max(r.lock_cycle for r in results)
    needed = min(budget, frame_of_cycle(last_lock, settings) + wanted + 3 + EXTRA_FRAMES.get(name, 0))

    # With three windows in band the design can hand over several windows after the model (ASAP7
    # workload: lock at frame 24 in the design, 14 in the model), so from release 1.1 on a case
    # keeps its whole frame budget.
    if release != "1.0":
        if frame_of_cycle(last_lock, settings) + wanted + 3 > budget + extra:
            raise RuntimeError("%s_%s: lock at frame %d leaves too few of %d frames"
                               % (kit, name, frame_of_cycle(last_lock, settings), budget + extra))
        needed = budget + extra

    # cut the run after the frames needed, with 200 bits of the next frame
    keep = int((needed * channel.FRAME_BITS + 200) / (settings.rate * (1 + settings.frequency_error)))
    samples = samples[:keep]
    frames = frames[:needed]
    ids = ids[:needed]
    result = model.Model(registers, kit=kit, start_cycle=START_CYCLE, measure=True, release=release).run(samples)
    matches = model.compare_frames(result, frames, ids)
    indices = [m[0] for m in matches]
    bit_errors = sum(m[1] for m in matches)
    id_errors = sum(m[2] for m in matches)
    contiguous = indices == list(range(indices[0], indices[0] + len(indices))) if indices else False
    errors_allowed = name in KNOWN_MISSES
    if not matches or (bit_errors and not errors_allowed) or id_errors or not contiguous or len(matches) < wanted:
        raise RuntimeError("%s_%s: model result not clean: frames %s errors %d ids %d"
                           % (kit, name, indices, bit_errors, id_errors))

    # the same frames with the taps held at reset: the adaptation case must lose bits there
    fixed_errors = None
    if settings.echoes:
        fixed_registers = registers_for(settings.rate, overrides)
        fixed_registers.lms_enable = False
        fixed = model.Model(fixed_registers, kit=kit, start_cycle=START_CYCLE, release=release).run(samples)
        fixed_matches = model.compare_frames(fixed, frames, ids) if fixed.lock_cycle is not None else []
        fixed_errors = sum(m[1] for m in fixed_matches if m[0] in indices)
        fixed_frames = sum(1 for m in fixed_matches if m[0] in indices and m[1])
        if fixed.lock_cycle is not None and not fixed_frames:
            raise RuntimeError("%s_%s: the reset taps decode the case without error" % (kit, name))

    # the hand-over case must fail on release 1.0 and lock on this release
    handover_lines = []
    if name == "handover":
        earlier = model.Model(registers, kit=kit, start_cycle=START_CYCLE, release="1.0").run(samples)
        earlier_residuals = handover_residuals(earlier, registers, settings)
        residuals = handover_residuals(result, registers, settings)
        if earlier.lock_cycle is not None or not earlier_residuals or earlier_residuals[0] <= HANDOVER_LOCK_IN:
            raise RuntimeError("%s_%s: release 1.0 does not fail: hand-over %s, lock %s"
                               % (kit, name, ["%+.3f%%" % (100 * r) for r in earlier_residuals], earlier.lock_cycle))
        if abs(residuals[0]) > HANDOVER_LOCK_IN:
            raise RuntimeError("%s_%s: hand-over at %+.3f%%" % (kit, name, 100 * residuals[0]))
        handover_lines = [
            "# release 1.0 hands over at %s and does not lock in the case"
            % ", ".join("%+.3f%%" % (100 * r) for r in earlier_residuals),
            "# release %s hands over at %+.3f%% and locks at cycle %d"
            % (release, 100 * residuals[0], result.lock_cycle)]

    prefix = os.path.join(folder, "%s_%s" % (kit, name))
    write_lines(prefix + "_adc.hex", ["%02x" % (int(s) & 0xFF) for s in samples])
    words = []
    for bits in frames:
        words.extend("%08x" % w for w in model.pack_frame(bits))
    write_lines(prefix + "_frames.hex", words)
    write_lines(prefix + "_ids.hex", ["%x" % i for i in ids])

    mode_cycles = dict((mode, cycle) for cycle, mode, _ in result.integrators[::-1])
    idle_longest = []
    if name == "workload":
        reset_rate = TOP_RATE["asap7"]
        idle_samples = np.concatenate([np.zeros(IDLE_START - 3, dtype=np.int64), samples])
        idle_samples = idle_samples[:int((IDLE_WINDOWS + 1) * model.WINDOW_STROBES / reset_rate)]
        idle = model.Model(model.default_registers(reset_rate), kit=kit, fixed_mode=model.IDLE,
                           release=release).run(idle_samples)
        idle_longest = [longest for _, _, longest in idle.run_errors][:IDLE_WINDOWS]
    values = [
        ("NCO_FREQ", "%08x" % registers.nco_freq),
        ("NCO_RECIP", "%08x" % registers.nco_recip),
        ("LOOP_GAINS", "%08x" % registers.loop_gains),
        ("FRONT_END", "%08x" % registers.front_end),
        ("SEQ_PHASE_TIME", "%08x" % registers.seq_phase_time),
        ("SEQ_TIMEOUT", "%08x" % registers.seq_timeout),
        ("SAMPLES", "%d" % len(samples)),
        ("FRAMES_WRITTEN", "%d" % len(frames)),
        ("MIN_FRAMES", "%d" % wanted),
        ("MODEL_START_CYCLE", "%d" % START_CYCLE),
        ("MODEL_PHASE_ACQ_CYCLE", "%d" % mode_cycles.get(model.PHASE_ACQUISITION, -1)),
        ("MODEL_LOCK_CYCLE", "%d" % result.lock_cycle),
        ("MODEL_FIRST_FRAME", "%d" % indices[0]),
        ("MODEL_FRAMES", "%d" % len(indices)),
        ("MODEL_BIT_ERRORS", "%d" % bit_errors),
    ]
    if idle_longest:
        values.append(("IDLE_START", "%d" % IDLE_START))
        values.extend(("IDLE_LONGEST", "%d" % longest) for longest in idle_longest)
    header = ["# generated by python3 model/make_cases.py%s, do not edit" % RELEASE_OPTION[release],
              "# rate %.5f channel bits per sample, frequency error %+.4f, noise %.2f LSB rms"
              % (settings.rate, settings.frequency_error, settings.noise)]
    if settings.phase:
        header.append("# channel phase %.5f bits at sample 0" % settings.phase)
    header.extend(handover_lines)
    if "nco_error" in overrides:
        header.append("# NCO_FREQ set for %.5f channel bits per sample, %+.4f from the channel"
                      % (registers.nco_freq / float(1 << 24), 1 / (1 + overrides["nco_error"]) - 1))
    for delay, gain in settings.echoes:
        header.append("# echo of the read signal %+g bits later at gain %+g" % (delay, gain))
    if fixed_errors is not None:
        header.append("# with LMS_EN = 0 the reference model loses %d bits in %d of the same %d frames"
                      % (fixed_errors, fixed_frames, len(indices)))
    for sample, change, ramp in settings.steps:
        text = ", ".join("%s %g" % kv for kv in sorted(change.items()))
        if ramp:
            header.append("# from sample %d, reached after %d samples: %s" % (sample, ramp, text))
        else:
            header.append("# at sample %d: %s" % (sample, text))
    write_lines(prefix + "_registers.txt", header + ["%s %s" % kv for kv in values])

    log.append("   %s_%s, %d, %d, %d, %d, %d, %d, %d" % (
        kit, name, len(samples), len(frames), mode_cycles.get(model.PHASE_ACQUISITION, -1),
        result.lock_cycle, indices[0], len(indices), bit_errors))
    print(log[-1], flush=True)


README = """Test cases
==========

Every file in this folder is generated by ``python3 model/make_cases.py`` from
the channel model and the reference model in ``model/``. Do not edit them.

A case ``KIT_NAME`` has four files:

* ``KIT_NAME_adc.hex``, one ADC sample per line, two hex digits, two's complement.
* ``KIT_NAME_frames.hex``, every frame written to the channel, in order. A frame
  is 61 lines of 8 hex digits, the words of the stream: bit 0 of the frame is
  bit 0 of the first word, and the last word holds 12 bits, zero-padded.
* ``KIT_NAME_ids.hex``, the sync ID of each written frame, one hex digit a line.
* ``KIT_NAME_registers.txt``, the register values to program (NCO_FREQ,
  NCO_RECIP, LOOP_GAINS, FRONT_END, SEQ_PHASE_TIME, SEQ_TIMEOUT) and the sample
  count, followed by what the reference model did with the case.

The design sends a contiguous run of the written frames, starting at the frame
after which it locks. The testbench finds its first frame in the list and
checks every following frame in order, bit for bit, with its ID (or 7 for a
sync supplied by the flywheel). At least ``MIN_FRAMES`` frames must arrive.
The model starts the sequencer ``MODEL_START_CYCLE`` cycles after the first
sample, and its lock cycle and first frame only give an idea of what the design
will do, because the pipeline latency of the two is not the same.

The ``workload`` cases run the channel at the product's top rate, with
NCO_FREQ and NCO_RECIP set for that rate over 1.03. The design acquires from
this 3% error, and the throughput figure then reads the top rate.

The ``eq_adapt`` cases add a pre-cursor echo to the read signal, which the
reset taps do not equalize. Their registers file says how many bits the
reference model loses in the checked frames with LMS_EN = 0; with the taps
adapting in tracking it loses none.

The workload cases also give IDLE_LONGEST, the longest run of each of the first windows as
the model's frequency detector measures it in idle with the reset settings,
for the samples played from rising edge IDLE_START + 1 after ``rst_core_n``
rises.

The ``dc_asym_gain`` cases step the DC offset from 5 to 2 and back to 5 LSB,
the asymmetry from 0.05 to 0.08 and then 0.03, and the gain from 1.0 to 0.9 and
then 1.05, four and ten frames after the model locks. With the LMS labels from
the Viterbi detector the reference model decodes them without errors. With the
slicer labels of the design before (design review DR-17) it made 18 bit errors
on ASAP7 and 2 on IHP within a few hundred cycles of the first step, from the
thin detector margin that those labels left (Timing recovery and detector
figures, section Front-end steps). The inputs are the same as then and are not
to be replaced by an easier input. The ``front_end_ramps`` cases make the same
changes as ramps over 2,000 channel bits.

.. csv-table:: Reference model on the cases (cycles from the first sample)
   :header: case, samples, frames written, phase acquisition, lock, first frame, frames sent, bit errors

"""


README_ECO = """Test cases of release 1.1
=========================

Every file in this folder is generated by ``python3 model/make_cases.py
--release 1.1`` from the channel model and the reference model in ``model/``,
with the frequency detector of release 1.1 (target 578, FD_SETTLED band 573 to
583, three windows in band). Do not edit them. They belong to the bench of ECO
1, which the ECO's test patch points at this folder. The cases in the folder
above stay those of release 1.0.

The cases have the names, inputs, MIN_FRAMES and file formats of release 1.0
(the README of the folder above). Each keeps its whole frame budget, because
with three windows in band the design can lock several windows after the model
(ASAP7 workload: frame 24 in the design, 14 in the model), so most are longer
than those of release 1.0.

The ``handover`` cases are acquisitions of the measurement of the hand-over
fixes (run fd-3, section Acquisitions for the bench), 32 frames as drawn there
and 16 more from a second generator. The sequencer starts
``MODEL_START_CYCLE`` cycles after the first sample, and every register is at
its reset value except NCO_FREQ and NCO_RECIP, which are set for the kit's top
rate. SEQ_TIMEOUT is 0. The generator plays each case with both releases and
writes it only if release 1.0 hands over beyond 1.25% and never locks in the
case, and release 1.1 locks. The registers file gives both hand-overs.

* ``sg13g2_handover``: IHP seed 1041, +2.409% and phase 0.402 bit. Release 1.0
  fails from every sequencer start of 200 to 1,000 cycles (run fd-3).
* ``asap7_handover``: ASAP7 seed 3225, +2.432% and phase 0.959 bit. Release
  1.0 fails only when the sequencer starts early. In the reference model it
  fails from starts of 20 to 300 cycles and locks from 350, so the bench must
  start the sequencer no later than about 300 cycles after the first sample.

The failure of release 1.0 also depends on where the samples fall against the
detector windows and the NCO, which in the model both start at the first
sample. One idle sample in front of the case makes the ASAP7 acquisition lock
in the model, and the bench's choice of the first sample is given in run
bench-eco1.

.. csv-table:: Reference model on the cases, release 1.1 (cycles from the first sample)
   :header: case, samples, frames written, phase acquisition, lock, first frame, frames sent, bit errors

"""

RELEASE_OPTION = {"1.0": "", "1.1": " --release 1.1"}
RELEASE_FOLDER = {"1.0": "cases", "1.1": os.path.join("cases", "eco1")}


def write_readme(folder, log, release):
    text = README if release == "1.0" else README_ECO
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write(text + "\n".join(log) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", choices=sorted(RELEASE_OPTION), default="1.0",
                        help="frequency detector of the model; 1.1 writes the cases of ECO 1")
    parser.add_argument("--out", help="default tests/cases, or tests/cases/eco1 for release 1.1")
    parser.add_argument("--only", default="")
    arguments = parser.parse_args()
    folder = arguments.out or os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                           RELEASE_FOLDER[arguments.release])
    folder = os.path.abspath(folder)
    os.makedirs(folder, exist_ok=True)

    log = []
    for kit in ("asap7", "sg13g2"):
        for name, channel_values, overrides, wanted, budget in case_list(kit, arguments.release):
            if arguments.only and "%s_%s" % (kit, name) not in arguments.only.split(","):
                continue
            make_case(kit, name, channel_values, overrides, wanted, budget, folder, log, arguments.release)
    if not arguments.only:
        write_readme(folder, log, arguments.release)
    return 0


if __name__ == "__main__":
    sys.exit(main())
