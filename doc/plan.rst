===========================
PRML read channel: the plan
===========================

Design
======

The channel recovers the channel bits of a Blu-ray read signal. It takes one
8-bit ADC sample per core clock cycle, removes DC and asymmetry, sets the gain,
interpolates to the channel bit rate with a digitally recovered clock and
equalizes to the PR(1,2,2,2,1) target. A 10-state Viterbi detector decides the
bits under the d=1 constraint, and the frame sync cuts the channel bits into
frames of 1,932 bits, which leave on a 32-bit AXI4-Stream port. An acquisition
sequencer and the AHB-Lite registers run on a second clock that is asynchronous
to the core.

One SystemVerilog RTL, top ``prml_channel`` with the parameter ``EQ_TAPS``, is
built as one flat, logic-only block for two kits. There are no macros, and
every storage element is a flip-flop.

============ ============ ============ ================== ===================
kit          core clock   fabric clock channel rates      planned placed cells
============ ============ ============ ================== ===================
ASAP7        1.0625 GHz   400 MHz      66 to 950 Mbit/s   46,000
IHP SG13G2   175 MHz      50 MHz       66 to 160 Mbit/s   29,000
============ ============ ============ ================== ===================

The ports, the registers and what is seen at them cycle by cycle are specified
in the Interface of the PRML read channel. This document gives the function and
arithmetic of the units, the loop and detector budgets, clocking and resets,
and the physical plan with its derived sizes.

Data flow
---------

Data flows from west to east. The ADC delivers a sample in every cycle, and the
front end and the interpolator take one sample per cycle. The NCO advances in
every cycle and raises a strobe when its phase wraps, at most once per cycle.
Each strobe gives one interpolated sample, one equalizer output and one channel
bit. The ratio of strobes to cycles is the rate ``r`` in channel bits per
sample, 0.062 to 0.894 on ASAP7 and 0.377 to 0.914 on IHP.

From the interpolator on, pipeline registers move in every cycle and carry a
valid bit. State that may only advance on a valid sample (the FIR delay line,
the LMS accumulators, path metrics, survivors, frame counters) sits behind a
``prml_clock_gate`` whose enable is the valid bit or the unit's own update
enable, ORed with the synchronous reset. The latency of every stage in cycles
is therefore the same at every channel rate, and a reset reaches every flop
even while no valid sample arrives.

The Viterbi detector works on NRZ bits. Channel bits (NRZI, a one for each
transition) are formed after the survivors, and the frame sync and the stream
use channel bits.

Units
=====

Numbers are two's complement. A width is written ``s8`` (signed, 8 bits) or
``u6`` (unsigned). In the formulas ``>>>`` is an arithmetic shift right (the
floor of the quotient), ``sat_n`` clamps to the range of an n-bit signed
number, ``rha(a, s)`` divides by 2^s and rounds to nearest with ties away from
zero (``sgn(a) * ((|a| + 2^(s-1)) >> s)``, and ``a`` itself for s = 0), and
``tz(a, s)`` divides by 2^s truncating toward zero. The reference model
computes exactly these formulas. The RTL may add pipeline registers between
and inside units within the budgets below, but the arithmetic is exact.

===================== =========================================== ================ ================
unit                  modules                                     input            output
===================== =========================================== ================ ================
ADC input             ``prml_adc_in``                             ``adc_data`` s8  sample s8
front end             ``prml_dc_remove``, ``prml_agc``            s8               s8
timing recovery       ``prml_nco``, ``prml_interp``,              s8               s8 and valid
                      ``prml_phase_det``, ``prml_freq_det``,
                      ``prml_loop_filter``
equalizer             ``prml_eq``, ``prml_eq_tap``,               s8 and valid,    y s7, level s7,
                      ``prml_slicer``, ``prml_lms_label``         survivor of      NRZ bit, raw
                                                                  state 0000       sample s7
Viterbi detector      ``prml_bmu``, ``prml_acs``,                 y s7             NRZ bit, survivor
                      ``prml_survivor``                                            of state 0000
frame sync            ``prml_frame_sync``                         NRZ bit          channel bits,
                                                                                   frame marks, ID
stream output         ``prml_stream_out``                         frame bits       AXI4-Stream 32
registers, sequencer  ``prml_control``, ``prml_ahb_regs``,        AHB-Lite         commands,
                      ``prml_acq_seq``, ``prml_core_control``                      configuration
crossings, cells      ``prml_sync_bit``, ``prml_sync_pulse``,
                      ``prml_sync_bus``, ``prml_reset_sync``,
                      ``prml_clock_gate``
===================== =========================================== ================ ================

ADC input
---------

``prml_adc_in`` is the port register of ``adc_data``. Its output is 0 while the
core is in reset.

DC and asymmetry removal
------------------------

``prml_dc_remove`` subtracts a DC estimate and then a quadratic asymmetry term,
in three registered stages.

====================== ====== ==============================================
register               width  contents
====================== ====== ==============================================
``dc_accumulator``     s16    DC estimate with 8 fraction bits, reset 0
``asym_accumulator``   s16    asymmetry coefficient ``asym_coef`` (s8) in its
                              upper byte, reset 0
``peak_pos``           s16    positive peak tracker, 8 fraction bits, reset 0
``peak_neg``           s16    negative peak tracker, 8 fraction bits, reset 0
``asym_counter``       u8     free-running, reset 0
``sample_out``         s8     output
====================== ====== ==============================================

::

    e          = sat8(sample_in - (dc_accumulator >>> 8))
    sample_out = sat8(e - ((asym_coef * e * e) >>> 12))        (23-bit product)

The offset, the square and the asymmetry term take one cycle each, and the
asymmetry term uses ``asym_coef`` of the cycle before. In every cycle the
loops take ``o``, the output one cycle older than the one now held in
``sample_out``, and each estimate step is registered and added in the next
cycle::

    peak_pos       = max(o << 8, peak_pos - (peak_pos >>> 8))
    peak_neg       = min(o << 8, peak_neg - (peak_neg >>> 8))
    asym_counter   = asym_counter + 1                          (mod 256)
    dc_step        = rha(o << 8, DC_SHIFT)
    asym_step      = sgn(peak_pos + peak_neg) * (256 >> ASYM_SHIFT)
                     if asym_counter == 255 and ASYM_SHIFT <= 8, else 0
    if loop_enable:
        dc_accumulator   = sat16(dc_accumulator + dc_step)     (step of the cycle before)
        asym_accumulator = sat16(asym_accumulator + asym_step) (step of the cycle before)

The peak trackers run in every mode, and the two estimates hold while
``loop_enable`` is low. ``ASYM_SHIFT`` of 9 or more freezes the asymmetry loop.
The DC update is rounded because a floored shift would leave a bias of half an
accumulator step per sample, which is a standing offset of 8 LSB at the output
at ``DC_SHIFT`` = 12.

The final add of the asymmetry stage is cut into blocks of at most 7 bits,
the upper ones formed for both carries. The output is bits 19 to 12 of the
sum, and it fits in s8 when bits 23 to 19 are equal, so saturation reads the
top block alone.

AGC
---

``prml_agc`` multiplies by the gain in one registered cycle. The gain is U4.8
(256 = 1.0).

====================== ====== ==============================================
``gain_accumulator``   u20    reset 256 << 8, held in [32 << 8, (4095 << 8) + 255]
``gain``               u12    ``gain_accumulator >> 8``
``sample_out``         s8     output
====================== ====== ==============================================

::

    sample_out = sat8(rha(sample_in * gain, 8))
    if loop_enable:
        gain_accumulator = clamp(gain_accumulator + rha((AGC_TARGET - |o|) << 8, AGC_SHIFT),
                                 32 << 8, (4095 << 8) + 255)

The output sum is cut into blocks of at most 8 bits, the upper ones formed for
both carries, and saturation reads the top block alone, as in DC removal. The
gain step is computed as ``e << (8 - AGC_SHIFT)`` for a shift up to 8 and as
``rha(e, AGC_SHIFT - 8)`` above, with ``e = AGC_TARGET - |o|``, which equals
the formula above for every input.

``o`` is the output one cycle older than the one now held in ``sample_out``,
as in the DC loop. The gain settles where the mean of
``|sample_out|`` over all samples equals ``AGC_TARGET``, with a time constant
of about ``2^(AGC_SHIFT + 8) / AGC_TARGET`` samples. The front-end
``loop_enable`` is high in every sequencer mode except idle.

NCO
---

``prml_nco`` holds a 24-bit phase in units of 2^-24 of a channel bit. In every
cycle::

    step     = clamp(freq_word + integrator + proportional, 0, 2^24 - 1)
    sum      = phase + step                                    (25 bits)
    strobe   = sum >= 2^24
    phase    = sum mod 2^24
    aligned  = min(2^18 - 1, recip << (31 - recip_shift))
    fraction = min(63, ((phase >> 12) * aligned) >> 19)

``freq_word`` is ``NCO_FREQ`` (r x 2^24), ``integrator`` and ``proportional``
(s24) come from the loop filter, and ``recip`` (u16) and ``recip_shift`` (u5)
come from ``NCO_RECIP``. The wrap happened ``phase / step`` samples before the
current sample, so the fraction is the distance of the bit instant before the
sample paired with the strobe, in 1/64 of a sample. ``aligned`` is registered
from the two static fields, so the product of the top 12 phase bits has a
fixed shift. Software sets ``recip_shift`` to the largest value in 0 to 31 for
which ``round(2^(recip_shift + 6) / freq_word)`` is at most 65535, and
``recip`` to that value.

The phase, the clamp test and the fraction product add in carry-select blocks
of 8, 8, 7 and 7 bits. The last stage registers the radix-4 digits of the
fraction with it, recoded from both candidates of the saturation, so the
interpolator does not recode ``f``.

=================== ======= ============ ======== ====== ============
setting             r       NCO_FREQ     recip    shift  NCO_RECIP
=================== ======= ============ ======== ====== ============
ASAP7 950 Mbit/s    0.8941  0xE4E4E5     9162     31     0x1F23CA
IHP 160 Mbit/s      0.9143  0xEA0EA1     8960     31     0x1F2300
IHP 66 Mbit/s       0.3771  0x608C6F     21721    31     0x1F54D9
ASAP7 66 Mbit/s     0.0621  0x0FE6F1     32970    29     0x1D80CA
=================== ======= ============ ======== ====== ============

Interpolator
------------

``prml_interp`` is a cubic Lagrange Farrow interpolator on the last four AGC
samples ``p0`` (oldest) to ``p3`` (newest) at the cycle of the strobe. It
evaluates the polynomial through them ``u = fraction / 64`` of a sample before
``p2``, so a fraction of 0 gives ``p2`` exactly. It takes five cycles::

    stage 1   c1 = -2*p3 - 3*p2 + 6*p1 - p0                    (s12)
              c2 =  3*p3 - 6*p2 + 3*p1                         (s12)
              c3 =   -p3 + 3*p2 - 3*p1 + p0                    (s12)
    stage 2   h1 = c2 + ((c3 * f) >>> 6)                       (s13)
    stage 3   h2 = c1 + ((h1 * f) >>> 6)                       (s14)
    stage 4   p2 * 2^18 + h2 * f * 683 + tie constant          (carry-save)
    stage 5   y  = sat8(p2 + rha(h2 * f * 683, 18))

``f`` is the fraction (0 to 63), which arrives one cycle after its strobe and
is carried down the stages with ``p2``. The
coefficients are six times the Farrow branch filters, and 683 / 2^18
approximates 1 / (6 x 64) to within 0.05%. The two floors move the output by
less than 0.4 LSB. The valid output is the strobe delayed by five cycles.

The stages are cut to the stage budget:

- The terms of ``p0`` to ``p2`` are summed one cycle ahead, while those
  samples are still ``p1`` to ``p3``, so stage 1 adds only the term of ``p3``.
- The NCO registers the radix-4 digits of the fraction with it, and stage 2
  registers them again for stage 3, so neither Horner step recodes ``f``.
  Each step keeps 20 bits and adds in carry-select blocks of 7, 7 and 6 bits.
- ``h2`` is registered and recoded in stage 4. The product leaves stage 4 as
  two rows, and stage 5 adds them, with bits 31 to 18 formed for both carries
  of the low part and saturated before the carry selects.

Equalizer and slicer
--------------------

``prml_eq`` is an adaptive FIR of ``EQ_TAPS`` = N taps (11 chosen, 7 to 15
accepted). Tap ``x[0]`` is the newest and the centre is ``m = (N - 1) / 2``.
The delay line shifts on every strobe. The sum takes three cycles: the
products, their sum in carry-save form, and the final add with rounding and
saturation. Every line entry after the first also holds the radix-4 digits of
its data, recoded as it shifts in, and the newest sample is recoded in place.
Each product is compressed at the 22-bit sum width and leaves its stage as two
rows, so the sum stage compresses 2N + 1 rows (with the rounding constant 127)
and no row needs a sign extension. The sign of the sum is known only after the
final add, so the rounding adds one more exactly when the sum is not negative:
the carry into bit 8 is the carry of the low byte, or a low byte of all ones
while the upper sum without that carry is not negative. Ties then go away from
zero on both sides, as ``rha`` does (a sum of 1,920 gives 8, one of -1,920
gives -8).

============== ====== ===================================================
``acc[i]``     s16    LMS accumulator, reset ``256 << 6`` at the centre, 0 elsewhere
``coef[i]``    s10    ``acc[i] >>> 6``, Q2.8 (256 = 1.0)
``y``          s7     equalizer output
``index``      s4     slicer decision, -4 to 4
``level``      s7     ``14 * index``
``label``      s8     PR level of the Viterbi survivor for the output
``error``      s8     ``y - label``, of which LMS uses the sign
``raw``        s7     ``sat7(x[0])``, for the frequency detector
============== ====== ===================================================

::

    y     = sat7(rha(sum(coef[i] * x[i]), 8))                  (22-bit sum)
    index = #{t in 7, 21, 35, 49 : y >= t} - #{t in 7, 21, 35, 49 : y <= -t}
    level = 14 * index
    bit   = y >= 0                                             (hard NRZ bit)
    raw   = sat7(x[0])                                         (in step with level)

The levels are the PR(1,2,2,2,1) levels times 7, from -56 to 56 in steps of 14.
A tie between two levels goes to the level farther from zero (y = 7 gives 14).

LMS runs while ``lms_enable`` is set (tracking and locked), with the error of
an output against its label and the tap data that formed it. The label of
strobe ``k`` comes from the Viterbi detector (``prml_lms_label``): once strobe
``k + 8`` has entered the survivor memory, the row of state 0000 holds the NRZ
bits of strobe ``k`` and the four before it in its bits 8 down to 4 (bit ``j``
of a row is the bit of the strobe ``4 + j`` back), and::

    label = 7 * (a[k-4] + 2 a[k-3] + 2 a[k-2] + 2 a[k-1] + a[k])     (a = 2 * bit - 1)
    error = y[k] - label

Every tap except the two beside the centre takes::

    acc[i] = sat16(acc[i] - sgn(error) * tz(x[i], LMS_SHIFT))

Taps ``m - 1`` and ``m + 1`` take one common update from the mean of their two
gradients, so they stay equal and the equalizer cannot move its delay against
the timing loop through them (the outer taps still could, which the drift
test watches)::

    s = x[m-1] + x[m+1]                                        (s9)
    acc[m-1] = acc[m+1] = sat16(acc[m-1] - sgn(error) * tz(s, LMS_SHIFT + 1))

The pair stays equal only because both accumulators reset to the same value.
The update truncates toward zero to avoid the drift that a floored shift gives
with sign-error LMS.

The taps leak toward their reset values. A counter takes every strobe with
``lms_enable`` set, and on every 32nd one each accumulator moves one step (one
LSB, 1/64 of a coefficient step) toward its reset value, or stays there, and
the update of that strobe is dropped. Without the leak nothing holds the taps
where the d=1 data carry little energy, above about a quarter of the bit rate.
There the sign-error update with the survivor labels pushes them steadily
apart, in a pattern that is symmetric about the centre and alternates in sign
beside it, so that the centre of gravity stays put while the gain at half the
bit rate grows, and the noise it amplifies then makes the detector err. In the
reference model at the top ASAP7 rate (+0.2% frequency error, asymmetry 0.01,
DC 1 LSB) the taps at frame 500 are -46 -22 201 -227 95 261 95 -222 194 -20
-47, the first bit error comes at frame 313, and 2,132 bits are wrong in 700
frames, against none with LMS disabled (run leak-1).

The step rate of the leak is chosen against that drift. Over the runs of
release 1.2 the outer taps moved about 0.014 accumulator steps a strobe, and a
leak of one step every 32 strobes (0.031 a strobe) holds them bounded with
about twice that margin. One step every 64 strobes still left 6 wrong bits in
one of four corners of the specified channel in 700 frames, and one every 16
pulled the taps nearly back to reset (the taps three places from the centre
at 25 against 56). With one
every 32 the taps settle within about 3 coefficient steps between frames 500 and
700 at all four corners (frequency error +-0.3%, asymmetry +-0.05, DC +-3 LSB)
and at 15 taps, with no wrong bit. The leak takes 3% of the updates and biases
the adapted taps toward reset. On the fourteen committed cases it moves the
detector margin by -4 to +2 LSB from lock to the first step and by up to -6 LSB
after it, and costs none of them a bit (run leak-1). The loop gains are derived at the reset taps, which acquisition
uses and which the leak does not move, so they stay as they are. A counter
register of five bits and, in each tap, a compare with the reset value and a
one-step adder are the whole cost. The reference model applies the leak in the
same strobe as the RTL.

The label unit takes the slicer output of each strobe into a holding register
when the slicer register is valid, one cycle before the survivor update of the
same strobe, and shifts it into a line of nine entries at that update, so that
the last entry is ``y[k]`` when the row holds strobe ``k + 8``. The label is ready in the cycle after that update, six cycles after
strobe ``k + 8`` entered the equalizer (three for the sum, one each for the
branch metrics, the add-compare-select and the survivor). The error sign and a
flag for a nonzero error, gated by ``lms_enable`` as it is in the cycle of the
label, fan out to every tap. They are copied into one register per group of
four taps, kept apart in synthesis, and each group
queues them in strobe order in 16 entries, because strobes do not come in
every cycle while the label latency is fixed in cycles. The copy and the queue
write take two more cycles, so the entry of strobe ``k`` can be read eight
cycles after strobe ``k + 8``, and since strobes come at most once a cycle,
strobe ``k + 16`` comes no earlier. The queue is read in the cycle in which
strobe ``k + 16`` enters the line, with no slack, and eight entries would be
enough; the 16 keep the pointer arithmetic of the delay (F-5). The update of strobe ``k`` is therefore
applied at strobe ``k + 16`` with the tap data sixteen places further down the
line, which holds N + 16 entries (27 at 11 taps). The first eight labels after
reset belong to strobes before the first and meet the zero line of reset, so
they move no tap. ``EQ_TAPS`` must be odd, so that the centre is a tap. The
reference model applies the updates with the same delay in strobes.

The taps are held at their reset values while the core is in frequency
acquisition (mode 1), so every acquisition starts from the taps of the first.

The slicer is no reference for LMS on this read channel (Design review,
DR-17). The samples of a 2T run, whose PR level is 0, read about 10.6 LSB from
zero and fall in the bins of +-14, and no PR level reads near its slicer label
(run drift-3). Sign-error LMS fitted the taps to those labels, which halved the
detector margin within the first frames of tracking, and a DC step then cost
bits. The survivor labels are the detector's own decisions, delayed until the
paths of the ten states have nearly merged. In a trial of the reference model
with the update applied at once, depths 8, 12, 16 and 20 gave the same bit
errors (none) and lock losses (none) on the four front-end cases, and margins
within 1 LSB of each other (run labels-1). The depth of 8 is the cheapest:
nine line entries of the output and queues of 16. The slicer still gives the level and NRZ outputs of the unit
table and the output that the label unit delays.

The raw sample is the input saturated to the output width, in step with the
slicer output. At the reset taps the output is the raw sample of ``m``
strobes before, so in frequency acquisition, where the taps are held at reset,
the raw samples carry the slicer's transitions ``m`` strobes early. The
frequency detector reads them, because on the PR(1,2,2,2,1) shape that the
labels adapt to, the 2T runs read near zero and their crossings move.

Phase detector
--------------

``prml_phase_det`` uses the zero crossings alone, in every mode. It takes
``y`` from the equalizer output register, in the cycle in which the slicer
takes it, and keeps the previous output. A positive value means that the
strobes are late::

    if (y[k] >= 0) != (y[k-1] >= 0):
        phase_error = (y[k] >= 0) ? y[k] + y[k-1] : -(y[k] + y[k-1])    (s9)
    else:
        phase_error = 0

It fits the s12 port. The sum and its negation are formed in parallel.

The detector is decision-directed: the slicer's NRZ decisions of the two
strobes (the signs of ``y``) decide whether a transition lies between them and
which way it goes, and the sum of the two outputs measures its offset. For
every symmetric pulse a transition belongs halfway between two strobes, so the
crossing form has one stable point per bit. At the reset taps its S-curve in
the reference model rises monotonically from about -0.37 to +0.37 bit with a
slope of 15 LSB per bit at 0, and the loop gains of Loop filter are derived for
that slope. With the taps adapted over the workload case the slope falls to
about 10 LSB per bit and the peak from about 5 to 1.9 LSB, with still one
stable point, because the 2T runs read near zero on the PR(1,2,2,2,1) shape
(run labels-1, Design review F-7).

The design first switched to the decision-directed Mueller-Muller form at frame
lock, for a lower jitter. Before LMS has run, that form held a second stable
point half a bit away, and acquisition locked there or slipped (Design review,
DR-15), which is why acquisition used the crossing form. After lock, with the
adapted taps, the second stable point was nearly as stiff as the right one,
and a timing hit of 0.4 bit parked the loop half a bit off until frame lock
dropped, while the crossing form came back from every such hit and had half
the jitter at the tracking gains (run pd-1, Design review R-2). On the
PR(1,2,2,2,1) shape that the Viterbi labels adapt to, the Mueller-Muller form
also had too little gain to hold the phase (run drift-2). The crossing form is
therefore kept after lock, and the loop has one detector gain in every mode
(R-4).

Frequency detector
------------------

``prml_freq_det`` measures the runs between zero crossings of the raw
samples of the equalizer (the interpolated samples saturated to 7 bits, which
the reset taps pass unchanged) in 1/64 of a strobe period. A crossing lies
between strobes ``k-1`` and ``k`` when their signs differ, and its position is
found by linear interpolation between the two samples ``a = raw[k-1]`` and
``b = raw[k]``::

    q    = (64 * |a|) div (|a| + |b|)                          (0 to 64)
    run  = min(2047, 64 * n + q - q_previous)                  (u11)
    pair = min(run, run_previous)                              (run_previous = 0 after reset)
    longest = max(longest, pair)

``n`` counts the strobes from the strobe before the previous crossing to the
strobe before this one, and its counter may stop at 33. The first crossing
after reset gives no run. Each pair of consecutive runs is measured by the
shorter one, and ``longest`` is the largest such pair in the window. A window
is 3,864 strobes (two frames), counted from reset by a free-running counter. At
the last strobe of a window the detector gives::

    run_error = 578 - longest                                  (s12)

raises its update pulse and clears ``longest``. ``FD_SETTLED`` is set while
the last three windows that ended in frequency acquisition (mode 1) each gave
``longest`` from 573 to 583, that is ``|run_error| <= 5``. The results are
cleared in every cycle in which the core is in another mode, so a window
judged before a return to frequency acquisition never counts. The target of
578 is where the 9T of a sync reads at the right frequency on the raw samples
(median of 500 windows at each top rate, run fd-3), and the band is centred on
it. Release 1.0 aimed at 576 and settled on two windows within 572 to 580; the
reasons for the change are in ECO 1 below. The detector runs in every mode, and the loop filter
uses it only in frequency acquisition. ``GAIN_RUN`` reports ``longest`` of the
last window. The strobe's fraction is not used, because a strobe is one NCO
bit period and the run is wanted in that unit.

The detector reads the raw samples, not the equalizer output, because on the
PR(1,2,2,2,1) shape that LMS adapts to, the 2T runs read near zero and the 9T
of a sync read 24/64 bit long (600 in the first bench run of the survivor
labels, run labels-1), and a RESTART or a loss of lock would start acquisition
from there. On the raw samples the 9T reads a few 1/64 long at the right
frequency (578 to 584 in six windows of the IHP fd_plus bench run after a
RESTART, run labels-1), inside the detector's hand-over range from the nominal
frequency but not from the tracked one, so the loop filter clears its
integrator on each entry into frequency acquisition. Over many windows and
channel phases the median reading at the right frequency is 578 at both top
rates and 577 at 66 Mbit/s (run fd-3).

The pair rule is needed because the run before the first 9T of every sync is a
2T, whose crossings the read pulse pulls towards its centre, so that this 9T
reads up to 0.4T long. The second 9T is followed by the first run of the ID,
which is 3T or longer for FS0 to FS4, and reads true. The sync body is the only
place with two consecutive 9T runs, since the data never run longer than 8T.
The shorter of a pair therefore picks the better of the two 9T runs and
ignores a single long run formed when a 2T crossing is lost in noise.

Loop filter
-----------

``prml_loop_filter`` is a PI filter with an s24 integrator (a frequency in NCO
step units) and an s24 proportional term, which the NCO adds to ``NCO_FREQ``.
The gains are shift amounts from ``LOOP_GAINS``: ``KP_ACQ`` and ``KI_ACQ`` in
phase acquisition, ``KP_TRK`` and ``KI_TRK`` in tracking. KP and KI follow the
mode one cycle late.

========================= ====================================================
mode                      action
========================= ====================================================
0 idle                    ``integrator = 0``
1 frequency acquisition   ``integrator = 0`` in the first cycle, then on each
                          detector update,
                          ``step = (clamp(run_error, -64, 64) << 16) >>> KF``
2 and 3 (phase loop)      on each phase error ``e``,
                          ``step = (e << 16) >>> KI`` and
                          ``proportional = sat24((e << 18) >>> KP)``
========================= ====================================================

The step is registered and added in the next cycle,
``integrator = sat24(integrator + step)``, so the integrator step of an error
reaches the NCO one cycle after its proportional term. The proportional term
is 0 in every cycle without a phase error, so it moves the phase by
``proportional / 2^24`` of a bit per strobe at every rate. The integrator
keeps its value from one mode to the next, except into idle and into
frequency acquisition, so the frequency found in acquisition carries into the
phase loop, and every acquisition that enters frequency acquisition from
another mode starts from ``NCO_FREQ`` as the first one does. A RESTART or a
timeout in frequency acquisition does not leave mode 1 and keeps the
integrator.

Viterbi detector
----------------

A state is the last four NRZ bits ``b1 b2 b3 b4`` (``b4`` newest). Under d=1 no
run is shorter than two bits, which leaves ten states: 0000, 0001, 0011, 0110,
0111, 1000, 1001, 1100, 1110 and 1111. A branch appends ``b5`` and leads to
``b2 b3 b4 b5``, and it exists when both states exist, which gives 16
branches. ``prml_bmu`` computes with ``a = 2b - 1``::

    expected = 7 * (a1 + 2*a2 + 2*a3 + 2*a4 + a5)
    metric   = min(63, |y - expected|)                         (u6)

``prml_acs`` holds one 10-bit modulo path metric per state. The two candidates
of state ``b2 b3 b4 b5`` come from ``0 b2 b3 b4`` and ``1 b2 b3 b4``::

    m0 = (pm[0 b2 b3 b4] + metric) mod 1024
    m1 = (pm[1 b2 b3 b4] + metric) mod 1024
    decision = 1 when s10(m0 - m1) > 0, else 0                 (a tie keeps b1 = 0)
    pm[b2 b3 b4 b5] = decision ? m1 : m0

States 0110 and 0111 have the single predecessor 0011 (decision 0), and 1000
and 1001 have 1100 (decision 1). They take that candidate without a compare.
Path metrics reset to 0.

The sign of the 10-bit difference is the right compare while two candidates
differ by less than 512. Under d=1 every state reaches every state in exactly
six steps, so after six steps no path metric can exceed the smallest by more
than 6 x 63 = 378. A candidate adds one branch metric of at most 63, so two
candidates differ by at most 378 + 63 = 441, which is below 512.

The decisions are registered and drive ``prml_survivor`` a cycle later, so the
32 multiplexers per state lie outside the ACS loop. On every strobe::

    survivor[new] = ((survivor[predecessor] << 1) | decision) mod 2^32

The detector output is bit 31 of the survivor of state 0000 after the update.
The channel bit is ``c[k] = b[k] xor b[k-1]`` on that stream, with ``b`` = 0
before the first bit.

Frame sync
----------

A frame is 1,932 channel bits and begins with a 30-bit frame sync, a 24-bit
body followed by a 6-bit ID, first bit sent first. The design uses the body of
the Blu-ray frame sync (System Description Blu-ray Disc Rewritable Format,
Part 1: Basic Format Specifications, the section on the recording frame and
the frame sync)::

    body   # 0 1  0 1 0  0 0 0  0 0 0  0 1 0  0 0 0  0 0 0  0 1 0

Bit 0 (``#``) is not compared. The body holds two 9T runs, which no data
pattern contains. The IDs below could not be confirmed against that document
here. They are the design's own choice: weight-2 codes without adjacent
ones, which keep d=1 after the body. Any two of them are at Hamming distance 2 or more, so
a single bit error gives no other valid ID.

==== ========
ID   code
==== ========
FS0  000101
FS1  001001
FS2  001010
FS3  010001
FS4  010010
FS5  100010
FS6  100100
==== ========

``prml_frame_sync`` forms the channel bits and compares the last 30. A hit is
an exact match of body bits 1 to 23 and one of the seven IDs. Its sync position
is its first bit, and a frame is the 1,932 bits from a sync position.

* While searching, the first hit sets the hit count to 1 and starts the
  flywheel. A hit exactly 1,932 bits after the previous one increments the
  count, and a hit anywhere else restarts it at 1 from its own position. When
  the flywheel position passes without a hit, the count returns to 0. The third
  hit at the expected spacing sets lock.
* While locked, only the flywheel position is examined. A hit clears the miss
  count. A miss increments it, and the flywheel supplies the sync with ID 7.
  The third consecutive miss clears lock (sync lost), and the search starts
  again.
* Frames go to the stream while locked and while ``sync_enable`` is set. The
  first frame sent starts at the third hit. A frame whose sync is the third
  miss is not sent.

The decision falls when the last sync bit arrives, so the frame sync holds the
30 sync bits and sends them as the start of the frame.

Stream output
-------------

``prml_stream_out`` packs the frame bits first bit first. Bit ``j`` of a frame
goes to beat ``j div 32``, ``tdata[j mod 32]``. Beats 0 to 59 hold 32 bits and
beat 60 holds bits 1,920 to 1,931 in ``tdata[11:0]``, zero-padded, so a frame
is 61 beats (60 x 32 + 12 = 1,932). The format follows the stream conventions
of the reference design (ofb_ni: Architecture and Design Description,
sections 2 and 3.4): TKEEP is contiguous from byte 0 and all ones in a beat
without TLAST, and ``tuser[0]`` marks a frame cut short, like the EEP.

============== ============== ========== ======================= ===========
beat           tkeep          tlast      tuser[3:1]              tuser[0]
============== ============== ========== ======================= ===========
0 to 59        4'b1111        0          sync ID, 7 = flywheel   0
60             4'b0011        1          sync ID, 7 = flywheel   0
closing beat   4'b0001        1          ID of the frame ended,  1
                                         7 after a core reset
============== ============== ========== ======================= ===========

A closing beat has ``tdata`` = 0. The output FIFO has four entries, and one of
them is kept for a closing beat.

* A data beat that finds no free entry besides the kept one ends the frame in
  progress: the closing beat goes into the kept entry, the rest of the frame is
  dropped, and the overflow is counted and pulsed on ``sts_overflow``.
* A frame that cannot start because the FIFO is still full is dropped whole and
  counted in the same way.
* A frame stopped by a disable of the frame sync or by a fabric reset is ended
  with a closing beat.
* The first beat after every core reset, the one at power-up included, is a
  closing beat, so a frame cut by the reset is ended with the error flag.

At the top rate on ASAP7 a frame takes 1,932 / 0.894 = 2,161 cycles and needs
61 of them with ``m_axis_tready`` high.

Registers and sequencer
-----------------------

``prml_ahb_regs`` is the AHB-Lite slave with every software-visible register,
and ``prml_acq_seq`` runs the acquisition, both on ``clk_fabric``.
``prml_core_control`` holds the core side of the crossings, and
``prml_control`` groups the three with the crossing wrappers between them. The register
map and the sequencer's exact rules are in the Interface of the PRML read
channel (sections Registers and Sequencer). The sequencer passes through these
states and sends the core these commands:

============== =========================================== ============================
state          commands to the core                        left for the next state when
============== =========================================== ============================
IDLE           mode 0                                      START is set
FREQ_ACQ       mode 1, frequency detector                  FD_SETTLED, once the command
                                                           is acknowledged
PHASE_ACQ      mode 2, acquisition gains                   PHASE_TIME has passed
TRACK          mode 3, tracking gains, LMS if LMS_EN,      FRAME_LOCK
               frame sync and stream if STREAM_EN
LOCKED         as TRACK                                    FRAME_LOCK falls
============== =========================================== ============================

A loss of lock, the frame-lock timeout and RESTART return it to FREQ_ACQ, and
clearing START returns it to IDLE. The sequencer judges FD_SETTLED only from
the third fabric cycle after the FREQ_ACQ command is acknowledged. The status
passes one more core register than the acknowledge and either synchronizer
can take a cycle longer, so the value judged always comes from windows that
ended after the core took mode 1.

Crossing wrappers and cells
---------------------------

Every synchronizer, the reset synchronizer and the clock gate are behind
wrappers, so the flow can map them and the crossing check can find them.

===================== ================================================================
wrapper               contents
===================== ================================================================
``prml_sync_bit``     two-flop synchronizer of a level
``prml_sync_pulse``   event as a toggle, synchronized and edge-detected at the receiver
``prml_sync_bus``     held word with a request toggle, acknowledge toggle back
``prml_reset_sync``   core reset synchronizer (see Resets)
``prml_clock_gate``   latch-based clock gate with ``test_enable``, mapped by the flow
                      to ``ICGx1_ASAP7_75t_L`` or ``sg13g2_slgcp_1``
===================== ================================================================

Stage budget
============

Every stage of the timing loop is sized for the tighter of the two kits. A
stage gets the period ``T`` less the setup uncertainty ``u`` and the setup time
``s`` of the scan flop, divided by 1.05 for the OCV derate, less the flop's
clock-to-output delay ``cq`` and an allowance for wires. Flop times, gate and
buffer delays are the means over the loop paths within 0.3 ns (IHP) or 150 ps
(ASAP7) of zero slack in the placed runs.

================================== ============== ==============
figure                             ASAP7          IHP SG13G2
================================== ============== ==============
period ``T``                       941 ps         5.714 ns
setup uncertainty ``u``            28 ps          0.170 ns
setup time ``s``                   27 ps          0.37 ns
clock to output ``cq``             91 ps          0.43 ns
``(T - u - s) / 1.05 - cq``        753 ps         4.50 ns
wire allowance                     20 ps          0.10 ns
stage budget                       733 ps         4.40 ns
logic gate, typical                39 ps          0.225 ns
buffer, typical                    51 ps          0.25 ns
buffers on a placed loop path      1              2 to 3
logic levels in the budget         17             16 to 17
================================== ============== ==============

Without buffers the IHP budget would hold 19 levels and the ASAP7 budget 18.
The fanout limit of 8 and the heavier IHP loads put two or three buffers on
most IHP loop paths and about one on ASAP7, so IHP is the tighter kit. We hold
every loop stage to about 17 logic levels with the buffers that repair adds,
19 to 20 cells on a placed IHP path. Where an operand is ready a stage early,
its Booth digits are registered with it, so the digit selects start from
flops. A carry chain longer than about 8 bits is broken into carry-select
blocks, because synthesis restructures a long sum into a chain that costs
about 0.2 ns a bit on IHP. A copy of a register declared next to its original
with the same inputs does not split a fanout, because synthesis merges the two
in spite of the keep attribute.

Timing loop
===========

The loop from the ``adc_data`` port to the interpolator fraction that it moves
is capped at 18 cycles. The phase detector therefore uses only the current and
earlier equalized samples and their decisions. We use all 18 cycles, each held
to the stage budget. The reserve cycle went to the square of the
asymmetry term. A further cycle came from the slicer register, which the phase
detector no longer waits for because it slices the equalizer output itself, and
it went to the fifth interpolator stage.

=============================================== ======= ============
stage                                           cycles  after port
=============================================== ======= ============
port register                                   1       1
DC offset, square, asymmetry term, AGC          4       5
branch filters, Horner steps, product, output   5       10
equalizer products, sum, round and saturate     3       13
slice and phase error                           1       14
PI loop filter                                  1       15
NCO phase and wrap, fraction product            2       17
fraction, in the register at the interpolator   1       18
=============================================== ======= ============

The count runs through the newest tap, which takes a sample into the sum in
the strobe that carries it. Where that tap is zero, a sample moves the fraction
only once it reaches the first tap that is not. At the reset taps, which the
acquisition modes use, that is the centre tap, and the unit test reads 25
cycles at 11 taps and 27 at 15 (Design review, F-3). The requirements cap the
loop at 18 cycles from the sample input port to the interpolator phase that
the sample moves, so this is a miss of the design, listed as such in the
README. Meeting it would need the phase detector to read the raw sample while
the taps are at reset, with the acquisition gains derived again.

The latency is counted along the strobe that carries a sample. It runs from the
edge at which the port register takes the sample to the edge at which the
fraction register takes a value that depends on it, less the cycles in which
the sample waits at the interpolator for a strobe that uses it. A sample is the
newest of the four at the interpolator for one cycle. When that cycle has no
strobe, or has a strobe whose output does not change (a fraction of 0 weights
the newest sample by zero), the next strobe takes it as ``p2``. The first
change of the fraction then comes at cycle 19, although no register was
added. That cycle is sampling, not pipeline. The phase detector reads zero
crossings alone, so a strobe whose output changed without a crossing on
either side leaves the error at zero, and the sample waits for the next strobe
as well; that is the detector's reading, not pipeline either.

The timing loop unit test steps the input of one of two equal chains at 16
offsets against a pattern of 15 strobes in 16 cycles, from -30 to 100 at the
port, so that the equalizer output crosses zero. In every alignment it takes
the first changed AGC output, the first changed interpolator output, the first
changed phase error and the first changed fraction, and it fails when the
latency defined above exceeds 18 cycles or when a waiting cycle before the
first changed output, after the first, has a strobe. Every alignment reads 18
cycles; 12 of the 16 wait one strobe without a crossing, and four wait two
cycles (run labels-1). With the limit set to 17 cycles the test fails. The
frequency detector and the gain and DC loops are slow and have no latency cap.
The frequency detector's divider is pipelined in four stages of two quotient
bits and takes a crossing in every cycle, since crossings can come on
consecutive strobes (Design review, F-1). A 15-tap equalizer also
fits its three cycles (see Sizes and margins).

Frequency acquisition and phase pull-in
---------------------------------------

With no preamble, the frequency detector brings the NCO close enough for the
phase detector to lock without slipping cycles. A count of whole strobes
would read 9 for a 9T run at any frequency error up to 1/18 (5.6%), so the
runs are located to 1/64 of a strobe by the linear interpolation above.

Let the strobe period be ``(1 + eps)`` bits. A true 9T run then measures
``576 / (1 + eps)``, about ``576 (1 - eps)``. On the raw samples the 9T of a
sync reads about 2 LSB longer than that (578 at ``eps`` = 0, run fd-3), so with
the target of release 1.1

::

    run_error = 578 - longest  ~  576 * eps

One LSB of ``run_error`` is a frequency error of 1/576 = 0.17%. Each end of a
run is rounded to 1/64, so one run is known to within about one LSB. The
frequency loop is first order, with the gain per window

::

    G = 576 * 2^(16 - KF) / F = 2.25 * 2^-KF / r            (F = NCO_FREQ = r * 2^24)

It converges without overshoot for G below 1 and at all for G below 2. KF is
set to ``ceil(log2(576 * 2^16 / F))``, which puts G between 1/2 and 1, so each
window removes between half and all of the measured error: KF = 2 at the top
rates (G = 0.63 on ASAP7 and 0.62 on IHP), 6 at 66 Mbit/s on ASAP7 (G = 0.57)
and 3 at 66 Mbit/s on IHP (G = 0.75). Derived from the quantization alone, the
loop would leave about one LSB (0.17%), and the hand-over at three windows
within 5 LSB would come at 6/576 = 1.04% at most (at two windows within 4 LSB
in release 1.0, 0.87%).

The reference model, run with the NCO held at a fixed error (four seeds of
four or five windows at the ASAP7 top rate), reads about 5 LSB per 1% between
-1.5% and +1.5% against the derived 5.76, +0.3 LSB at zero error, and a
standard deviation of 2 to 3.4 LSB between windows. At 66 Mbit/s the readings
lie within 3.4 LSB of these. Two consecutive windows within 4 LSB come with
useful probability from about -0.75% to +1.25%, which we take as the
hand-over band. In 15 acquisitions of the model the error at hand-over lay
between -0.22% and +1.14%. The phase loop must therefore acquire from about
1.25%.

In acquisition the phase detector uses the crossing form. At a crossing with
slope ``s`` and a timing error ``tau`` it gives ``2 |s| tau``, linear up to
half a bit either way, so its range is ``tau_L`` = 0.5 bit. Averaged over all
strobes its slope is ``K_d = 2 |s| rho``, with ``rho`` the transitions per
bit. The loop filter gives

::

    g_p  = K_d * 2^(-6 - KP)                   (phase, bits per strobe per bit)
    g_i  = K_d * 2^(-8 - KI) / r               (frequency, bits per strobe^2 per bit)
    zeta = g_p / (2 sqrt(g_i)) = sqrt(K_d * r) * 2^(KI/2 - KP - 3)

with a natural frequency of ``sqrt(g_i)`` radians per strobe. A frequency
error ``delta`` is held by the proportional path at a timing offset of
``delta / g_p`` until the integrator takes it over, and the loop acquires
without a cycle slip while that offset stays within ``tau_L``. Beyond this
lock-in range a second-order loop still pulls in, but with cycle slips and in
a time that grows with the square of ``delta``. We design for lock-in, so that
the phase acquisition time can stay short::

    delta <= g_p * tau_L = K_d * 2^(-7 - KP_ACQ)     (K_d / 1024 at KP_ACQ = 3)

Because ``g_i`` scales with 1/r, KI rises by one for each halving of the rate
to keep the damping, which gives ``KI_ACQ = 8 + round(log2(0.894 / r))``. At
the top rates the damping is then ``sqrt(0.894 K_d) / 4``, 0.7 for ``K_d`` = 9
and 1.0 for ``K_d`` = 18.

The model was also run in phase acquisition alone from a fixed frequency
error, and a run counts as locked when the integrator is within 10% of the
error after three frames (three seeds per point, two at 66 Mbit/s on ASAP7).
At the ASAP7 top rate all seeds lock up to 1.25%, two of three at 1.5%, and
none at 2%. That limit corresponds to a lock-in of ``K_d / 1024`` with ``K_d``
of 13 to 15. At 66 Mbit/s all seeds lock up to 3% on ASAP7 and up to 2% on
IHP. The margin between the hand-over and the lock-in is therefore thin at
the top rates, and one model acquisition handed over at +1.14%. A hand-over
beyond it shows as a slow or failed lock, which the tracking limit of release
1.4 returns to frequency acquisition (ECO 4). All 15 acquisitions of the model, from +3% and -3%
at the top rates of both kits and from +3% at 66 Mbit/s on IHP, locked in 10
to 16 frames.

Release 1.1 measured the hand-over again on 512 acquisitions a kit from
offsets spread over +-3% (run fd-3). With the 1.0 rule (target 576, two
windows within 572 to 580) six acquisitions a kit handed over beyond 1.25%, up
to +1.74%, and two IHP acquisitions never locked. With the 1.1 rule (target
578, three windows within 573 to 583) the residual at hand-over lies between
-0.9% and +0.91% (ASAP7) and +0.86% (IHP), centred at +0.03%, and all 1,024
acquisitions lock, the latest at frame 41. The median lock comes 1.7 to 1.9
frames later than with the 1.0 rule, because frequency acquisition needs
three window ends in mode 1. The rule was chosen on these same acquisitions.
Run fd-4 then played 512 new acquisitions a kit (seeds 20000 to 20511) with
both rules. Under 1.1 none handed over beyond 1.0% and all 1,024 locked, the
latest at frame 44.7, while 1.0 handed over beyond 1.25% once on each kit.
With none of these 1,024 independent acquisitions failing, the rate of failure
per acquisition is below 0.3% at 95% confidence for the model channel.

======================================== ======================== ====================
figure                                   value                    source
======================================== ======================== ====================
resolution of one run                    1/576, 0.17%             derived
detector slope                           5.76 LSB per 1%          derived
detector slope                           about 5 LSB per 1%       model
detector reading at zero error           578, +2 LSB, both tops   model, fd-3
hand-over error, quantization alone      1.04% at most            derived
hand-over error, with the reading noise  no bound; 0.32% rms      derived, ECO 4
hand-over error                          -0.90% to +0.91%         model, fd-3, 1,024
                                                                  acquisitions
hand-over error on the RTL               0.32% rms, 1.2% to 1.4%  RTL, acq-2, 2,400
                                         of acquisitions beyond   acquisitions at 11
                                         0.8%, worst 1.24%        and at 15 taps
lock-in of the phase loop, KP_ACQ = 3    ``K_d`` / 1024           derived
locks from (all seeds)                   1.25% ASAP7 top,         model
                                         3% ASAP7 66, 2% IHP 66
lock-in on the RTL, ASAP7 top            1.4% at 7 taps, 1.2% at  RTL, acq-2
                                         11, 0.8% at 15
acquisition end to end from +-3%         median 13.4 to 13.7      model, fd-3, 1,024
                                         frames, latest 41.1      acquisitions
acquisition end to end on the RTL,       median 13.3 frames,      RTL, acq-2, 2,400
one attempt                              latest 45.8              acquisitions a tap
                                                                  count
latest lock after a core reset, 1.4      117 frames (50 + 17 +    derived, ECO 4
                                         50), 66.8 in the runs
======================================== ======================== ====================

Loop settings by rate
---------------------

The rules above and the reference model give these settings. KP_ACQ = 3 and
KP_TRK = 5 at every rate, because the proportional term acts once per strobe.
``KI_TRK = min(15, KI_ACQ + 4)``. With ``m = round(log2(0.894 / r))`` (0 at
the top rates, 1 at 66 Mbit/s on IHP and 4 on ASAP7), DC_SHIFT is ``10 + m``
and AGC_SHIFT ``6 + m``, so both loops keep their time constants near 900
and 500 channel bits. AGC_TARGET is 28, ASYM_SHIFT 4 and LMS_SHIFT 5
everywhere. SEQ_PHASE_TIME is ``ceil(2000 / (64 x 2.65625 x r))``, which gives
at least 2,000 strobes of phase acquisition on ASAP7 and 2,600 on IHP.
LMS_SHIFT is useful from 2 to 5, since from 6 up the update of a tap at the PR
levels truncates to zero.

=============== ========== ========== ========== ==========
register        ASAP7 top  IHP top    IHP 66     ASAP7 66
=============== ========== ========== ========== ==========
NCO_FREQ        0xE4E4E5   0xEA0EA1   0x608C6F   0x0FE6F1
NCO_RECIP       0x1F23CA   0x1F2300   0x1F54D9   0x1D80CA
LOOP_GAINS      0x2C583    0x2C583    0x3D593    0x6F5C3
FRONT_END       0x561C4A   0x561C4A   0x571C4B   0x5A1C4E
SEQ_PHASE_TIME  14         13         32         190
=============== ========== ========== ========== ==========

Clocking
========

=============== =================== ================== ==================
clock           ASAP7               IHP SG13G2         shift mode
=============== =================== ================== ==================
``clk_core``    941 ps (1.0625 GHz) 5.714 ns (175 MHz) 10 ns / 40 ns
``clk_fabric``  2.5 ns (400 MHz)    20 ns (50 MHz)     10 ns / 40 ns
=============== =================== ================== ==================

The two clocks are asynchronous. Setup uncertainty is 28 ps / 170 ps and hold
uncertainty 8 ps / 50 ps on every clock in both modes. Timing uses 5% OCV on
cells and nets, setup at SS 0.63 V 100 C on ASAP7 and slow 1.08 V 125 C on
IHP, and hold at the slow and the fast corners. In ``func`` the constraints
hold ``scan_en`` and ``test_mode`` at 0. In ``shift`` both are 1, both clocks
run at the shift period, and no scan chain crosses from one clock to the
other.

Crossings
---------

================ ============================================ ===================== =====================
direction        what                                         scheme                wrapper
================ ============================================ ===================== =====================
fabric to core   configuration (NCO_FREQ, NCO_RECIP,          held bundle, request  ``prml_sync_bus``
                 LOOP_GAINS, FRONT_END)                       and acknowledge
                                                              toggles
fabric to core   sequencer commands (mode, LMS enable,        held bundle, request  ``prml_sync_bus``
                 sync enable)                                 and acknowledge
                                                              toggles
fabric to core   fabric in reset                              two flops, not reset  ``prml_sync_bit``
                                                              by the core reset
core to fabric   FRAME_LOCK, TIMING_LOCK, FD_SETTLED,         two flops             ``prml_sync_bit``
                 CORE_IN_RESET, reload request
core to fabric   counters and measured values                 snapshot on a request ``prml_sync_bus``
                                                              toggle, acknowledge
                                                              back
core to fabric   sync lost, FIFO overflow                     toggle, edge detected ``prml_sync_pulse``
                                                              in the fabric
outside to core  ``rst_core_n``                               reset synchronizer    ``prml_reset_sync``
================ ============================================ ===================== =====================

The four configuration words travel together as one held bundle. The fabric
holds a bundle stable from its request until the acknowledge returns, and a
further write to a register behind that crossing is held with ``hreadyout``
low until then. The sequencer waits in the same way. The core loads the bundle
one cycle after the synchronized request changes, so the word has been stable
for at least one fabric cycle and two core cycles when it is captured.

Every crossing path carries ``set_max_delay -ignore_clock_latency`` of the
shorter period (941 ps / 5.714 ns) and ``set_false_path -hold``, and is listed
as a crossing in the sign-off configuration. The core reset port has the same
pair on its path to the two asynchronous-clear flops of the reset synchronizer
(Resets). These are the only timing exceptions.

Nothing is launched toward the core at a fabric edge at which ``hresetn`` is
low. At the first edge of a fabric reset the registers that form the launches
still hold their values from before it, while the requesters keep their
toggles and held words through a fabric reset alone, so every launch term (a
configuration write, a reload, a snapshot request and a command) is qualified
with ``hresetn`` itself. A launch due at that edge is dropped, and the first
transfer after the reset is served as on an idle crossing.

Resets
======

``rst_core_n`` is asserted asynchronously and synchronized by
``prml_reset_sync``. Two flops with asynchronous clear come first, and two
plain flops follow them, so the active-high ``rst`` that the core uses is
asserted and released on ``clk_core`` edges and both are timed. In
``test_mode`` the port drives ``rst`` directly. The first two flops are the
only ones without scan and the only ones with an asynchronous clear.

``hresetn`` is released synchronously to ``clk_fabric`` as AHB-Lite specifies,
is timed as an AHB input and is used directly as the synchronous reset of the
fabric logic. The slave therefore leaves reset in the same cycle as the bus
master and takes a transfer in the first cycle after reset. ``hreadyout`` is
high during reset.

Every other flip-flop has a synchronous active-high reset, so every one can be
a scan flop on both kits.

Reset of the core alone
-----------------------

A core reset clears the datapath and the loops. ``m_axis_tvalid`` is cleared
by it only while the synchronized fabric reset is also asserted, which is the
case at power-up when both resets overlap. Otherwise a beat already presented
is held until it is accepted, and the first beat after the reset is a closing
beat.

Software sees CORE_IN_RESET in STATUS. While it is set, a configuration write
completes at once in the fabric registers without waiting for an acknowledge,
and a snapshot read returns the last snapshot. The core raises a reload request
when its reset ends. The request is a level that the core reset sets and that
stays set until the core loads a word marked as a reload, so a core reset of
any length, even one shorter than a fabric cycle, is followed by a reload. The
fabric sends every configuration word again once the core is out of reset and
the crossing has been idle for two cycles, so the core receives the final
values of any writes made during its reset.

Reset of the fabric alone
-------------------------

The fabric reset reaches the core through a ``prml_sync_bit`` that the core
reset does not clear, so it keeps running while the core is in reset. While it
is asserted, it forces the core's commands to their reset values. The core then
stops tracking, ends a frame in progress with a closing beat and sends no
further frames until the sequencer starts again.

Toggles after either reset
--------------------------

Synchronizer flops have no reset, so a synchronized toggle keeps following
its source through a reset of either domain. A receiver loads its last-seen
copy of each toggle from the synchronized toggle, without a load or an event,
while its own reset is applied. The core's receivers do the same while they
see the fabric in reset, and the fabric's receivers while they see the core's
toggles being cleared, both for one cycle longer. The acknowledge of a
held-word crossing is this copy, so it follows every request that the receiver
sees, whether loaded or absorbed.

A requester keeps its request toggle and held word through a reset of its own
domain alone. Both clear to 0 only when the two resets meet, that is the
fabric in reset while it sees the core in reset, or the core in reset while it
sees the fabric in reset. A requester is never set to the acknowledge, because
the acknowledge already catches up with every request, so no crossing is left
busy, and a requester that also copied the acknowledge could chase it while a
request is in flight. A held word therefore never changes while the receiver
may still load it, and no false interrupt, lost command or stuck snapshot can
follow a reset of one domain.

Ports and budgets
=================

The port list is in the Interface of the PRML read channel. The budgets below are the
maximum external delays. The minimum side of every budget, the ADC's included,
is 0. Ports are driven by ``BUFx4_ASAP7_75t_L`` / ``sg13g2_buf_4`` and loaded
with 4 fF / 10 fF.

============== ============================ ============ ======= ===================== =================
interface      ports                        clock        edge    ASAP7                 IHP
============== ============================ ============ ======= ===================== =================
ADC            ``adc_data[7:0]``            clk_core     west    in 376 ps (40%),      in 2.29 ns
                                                                 against the clock pin
stream         ``m_axis_*``                 clk_core     east    in, out 470 ps (50%)  in, out 2.86 ns
status         ``sts_*``                    clk_core     south   out 470 ps (50%)      out 2.86 ns
AHB-Lite       ``h*`` with ``hresetn``      clk_fabric   north   in, out 1,375 ps      in, out 11 ns
                                                                 (55%)
interrupt      ``irq``                      clk_fabric   south   out 1,375 ps          out 11 ns
scan           ``scan_*``, ``test_mode``    shift clock  north   50% of the period     50% of the period
core reset     ``rst_core_n``               none         west    asynchronous          asynchronous
============== ============================ ============ ======= ===================== =================

The ADC register sits beside the block on the undelayed core clock, so the ADC
budget counts from the clock pin, and our clock insertion delay ``L`` appears
in both paths of the port register. With ``d`` the delay from the pin to the
register's D input and 5% OCV, hold asks for ``0.95 d >= 1.05 L + t_h + 8 ps``
and setup for ``376 ps + 1.05 d + t_su + 28 ps <= T + 0.95 L``. With the least
``d`` that meets hold, setup becomes

::

    0.21 L + 1.1 (t_h + 8 ps) + t_su  <=  T - 376 ps - 28 ps = 537 ps    (IHP 3.25 ns)

At the cap of 350 ps / 2.7 ns the first term is 74 ps / 0.57 ns. That leaves
about 450 ps / 2.6 ns for the flop's own times and for the hold pad and the
tree not scaling alike between corners, and the hold pad is about
0.41 ns / 3.1 ns. Both the pad and the loss grow with ``L``, which is why the
insertion delay is capped, so that the ADC handoff stays a plain register
transfer with no FIFO. The stream, status and AHB budgets count from the mean
clock arrival, because their partners sit on the SoC's balanced trees.

Floorplan
=========

Outline
-------

The outline is a rectangle twice as wide as it is tall. The core is sized for
the synthesized cell area ``A_syn``, the growth ``A_scan`` of every flop into
its scan flop, and an allowance of 12% (ASAP7) or 16% (IHP) of ``A_syn`` for
port, repair and placement buffers, at the starting utilization ``u`` of 58% /
60%::

    A_core = ((1 + s) * A_syn + A_scan) / u          (s = 0.12 / 0.16)
    (W - 2m) (H - 2m) = A_core,    W = 2 H

with the core margin ``m`` of 1.08 um / 3.78 um, and the core height rounded
up to whole rows. At the planned sizes we expected about 150 x 75 um on ASAP7
and 1.2 x 0.6 mm on IHP. The first synthesis gives:

=============================== ================== ====================
figure                          ASAP7              IHP SG13G2
=============================== ================== ====================
synthesized cells               23,797             29,083
flip-flops                      2,748              2,748
``A_syn``                       3,159.5 um^2       388,443 um^2
``A_scan``                      200.2 um^2         39,888 um^2
allowance                       379.1 um^2         62,151 um^2
``A_core``                      6,446 um^2         817,470 um^2
die                             117.18 x 58.59 um  1,292.76 x 646.38 um
cells after placement           30,111             38,338
of them repair buffers          5,475              9,256
=============================== ================== ====================

The rounding to rows brings the core to 6,491 um^2 and 820,552 um^2.

The outline at RTL freeze (commit e2dc808, synthesized with the flow of
commit b1d629e) comes from the same rule, with the allowance set from the
placed runs to 1% on ASAP7 (synthesis already buffers and sizes the logic) and
20% on IHP (the fanout limit of 8 and setup repair):

=============================== ================== ======================
figure                          ASAP7              IHP SG13G2
=============================== ================== ======================
synthesized cells               28,542             30,817
``A_syn``                       3,577.1 um^2       419,168.1 um^2
``A_scan``                      217.3 um^2         43,298.8 um^2
allowance                       35.8 um^2          83,833.6 um^2
``A_core`` at 58% / 60%         6,603.7 um^2       910,501.0 um^2
core, rounded to rows           116.10 x 56.97 um  1,353.12 x 672.84 um
core area                       6,614.2 um^2       910,433.3 um^2
die                             118.26 x 59.13 um  1,360.80 x 680.40 um
die area                        6,992.7 um^2       925,888.3 um^2
=============================== ================== ======================

The allowance was measured again once the IHP wire values matched
sign-off's extraction: placement adds about a ninth of the synthesized area
on IHP, so the IHP allowance is 11%. The outline at RTL freeze is also a limit
of the specification: it may shrink and never grow. The flow therefore applies
the rule and, where the rule asks for more, keeps the freeze outline with fewer
rows, and the utilization rises within its window of 3 points. The RTL of the
release (commit 531d783) is larger than the first frozen RTL by the pipeline
registers of the rebalanced timing loop, and on both kits the rule asks for
more than the freeze outline:

=============================== ================== ======================
figure (runs signoff-4, -5)     ASAP7              IHP SG13G2
=============================== ================== ======================
synthesized cells               28,657             32,182
``A_syn``                       3,690.9 um^2       448,077.0 um^2
``A_scan``                      246.2 um^2         49,046.9 um^2
allowance                       36.9 um^2 (1%)     49,288.5 um^2 (11%)
``A_core`` at 58% / 60%         6,851.7 um^2       910,687.2 um^2
core, held to the freeze        116.10 x 56.97 um  1,353.12 x 672.84 um
outline
die                             118.26 x 59.13 um  1,360.80 x 680.40 um
planned utilization             60.1%              60.0%
=============================== ================== ======================

Regions
-------

The units follow the west-to-east data flow by timing-driven global placement
alone, and the flow sets no regions. The table gives the order that the pins
and the clock root assume:

======================= ============== =========================================================
region, west to east    share of width contents
======================= ============== =========================================================
1                       0 to 10%       ADC input, front end, clock root
2                       10 to 25%      interpolator, NCO, loop filter, phase and frequency detectors
3                       25 to 55%      equalizer taps on both sides of the slicer and error spine
4                       55 to 80%      branch metrics, ACS cluster, survivors
5                       80 to 100%     frame sync, packer, output FIFO
north strip             30 to 75%,     AHB registers, sequencer, fabric side of the crossings
                        top fifth
======================= ============== =========================================================

We placed the registers of the timing loop's units in fences that follow
regions 1 to 3 on IHP (run records regions-1), to shorten the loop's paths
across the die. It gained nothing measurable, because wires carry less than 1%
of the delay of the worst stages (6 to 47 ps of 5.5 to 6.9 ns in run
sg13g2-place-15), and detailed placement with the fences did not finish. The
floorplan check holds the outline, the utilization, the pin sides and layers,
and the scan chains, not the regions.

Pins
----

Pins are placed by a script from the port table, on M4 (west, east) and M5
(north, south) on ASAP7, and on Metal3 and Metal2 on IHP. A stretch is given
as shares of the edge, from south to north or from west to east.

=========== ========== ======================================================= =====
edge        stretch    ports                                                   pins
=========== ========== ======================================================= =====
west        2 to 25%   ``clk_core``, ``rst_core_n``, ``adc_data[7:0]``         10
east        15 to 85%  ``m_axis_*``                                            43
north       30 to 75%  ``clk_fabric``, ``hresetn``, AHB-Lite, over the strip   88
north       78 to 96%  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``   18
south       50 to 90%  ``sts_*``, ``irq``                                      5
=========== ========== ======================================================= =====

The 88 AHB-Lite pins at every fourth track need 17 um on ASAP7 and 169 um on
IHP, well inside the strip's 52.7 um and 582 um.

Clock trees
-----------

The core clock enters at the southwest corner, where the analog front end and
the synthesizer sit. Its tree runs as a trunk along the datapath, with the ACS
cluster on one balanced branch. Insertion delay is at most 350 ps / 2.7 ns and
skew within the core domain at most 80 ps / 0.6 ns, both measured by our own
script at every corner. The fabric clock enters on the north edge over the
strip, and its tree stays in the strip.

Power grid
==========

============ =========== ================================= ============================ ============
kit          rails       straps                            feed points                  signals
============ =========== ================================= ============================ ============
ASAP7        M1 and M2   M9 vertical, 1.6 um, 28.8 um      on every M9 strap, at most   M1 to M7
                         pitch (at most 35 um), centred    20 um apart, first at half
                         on the core. M8, 0.288 um, on     the spacing from the edge
                         rails of its own net every
                         21.6 um
IHP SG13G2   Metal1      TopMetal1 vertical, 2.2 um,       on every TopMetal1 strap,    Metal1 to
                         60.48 um pitch. Metal5, 1.8 um,   at most 150 um apart, first  Metal5
                         on rails of its own net every     at half the spacing from
                         60.48 um                          the edge
============ =========== ================================= ============================ ============

The feed points are where the SoC grid lands on our top straps, and the top
straps are the block's supply pins. The SoC's drop up to the feed points is the
SoC's share of the budget, and our limit counts from them: 3% of 0.7 V = 21 mV
per rail on ASAP7 and 2% of 1.2 V = 24 mV on IHP, at the typical corner and at
the power of the sustained workload. TopMetal2 belongs to the SoC. Signals are
routed from M2 and Metal2 up, since M1 and Metal1 belong to the cells and
their rails.

At the first outline the feed rule gives three points on every ASAP7 strap,
18.8 um apart and the first 9.4 um from the core edge, and five on every IHP
strap, 127.8 um apart and the first 63.9 um from the core edge.

ASAP7
-----

The rails run east to west, and M8 runs parallel to them, so the M9 straps feed
the rails through stacks from M9 to M2 of about 98 ohm with single cuts (V1 to
V3 at 17.2, V4 and V5 at 11.8, V6 and V7 at 8.2, V8 at 6.3 ohm). The stacks
are drawn two cuts wide, about 49 ohm from V2 up. A stack as wide as the strap
leaves a 1.6 um pad on every layer from M3 to M8 at every rail under the strap,
which closes every M3 track through the strap's column; two cuts leave pads of
0.14 um. The derivation below keeps the single-cut figure as margin. The grid is
sized for about 20 mW, 28.6 mA at 0.7 V. A rail of each net lies every 0.54 um,
so with a current density ``J`` one rail carries ``i = 0.54 J`` per um of its
length. With straps ``p`` apart, each stack carries ``i p`` and a rail fed at
both ends of a span drops ``i r p^2 / 8``::

    drop = i * (r * p^2 / 8 + R_stack * p)

At the planned 150 x 75 um, ``J`` is 2.54 uA/um^2, and the M1 rail alone
(r = 70 ohm/um) with 19 mV gives ``p`` <= 34.5 um. This is the origin of the
35 um limit. The first outline is smaller, and the same 20 mW over 6,491 um^2
gives 4.40 uA/um^2 and ``i`` = 2.38 uA/um. With the M1 and M2 rails together
(r = 28 ohm/um) the limit is then 35.8 um, and the 28.8 um pitch drops
13.6 mV. The M1 rail alone would drop 24 mV at that density, which is why the
M2 rails are drawn.

Along an M9 strap of 1.6 um (0.22 ohm/um from the kit's extraction rules) the
strap carries ``J p`` = 127 uA per um of its length. Between feed points ``f``
apart it drops ``J p R' f^2 / 8``, and the first point at ``f/2`` from the edge
gives the end segment the same drop. At ``f`` = 20 um this is 1.4 mV, so the
total stays near 15 mV against 21 mV. The M8 straps tie the M9 straps
together, and the derivation gives them no share.

The derivation feeds each span from both ends, which holds only between
straps. Rails beyond the outermost strap hang from one stack and drop
``i r L^2 / 2`` over their length ``L``. The four strap pairs are therefore
centred on the core: a pair spans 4.8 um, the four span 91.2 um, and at the
frozen outline (core 116.1 um wide) the first pair lies 12.42 um from the west
edge and the last ends 12.48 um from the east edge, so ``L^2 / 2`` (78 um^2)
stays under the ``p^2 / 8`` of a span (104 um^2). The first grid put the first
pair 7.2 um from the west edge and left 19 to 22.5 um east of the last, where
sign-off read the worst static drop, 27 mV on VSS (3.88%, run signoff-1). The strap width stays below
1.805 um, where M9 would need double cuts.

IHP SG13G2
----------

Metal5 runs parallel to the Metal1 rails, so again the TopMetal1 straps feed
them, through stacks of Via1 to Via4 and TopVia1, 84 ohm with single cuts. No
power figure exists before the first placed run, so we size the grid for the
same 20 mW, 16.7 mA at 1.2 V, or 0.020 uA/um^2 over the first outline. A rail
of each net lies every 7.56 um, so ``i`` = 0.154 uA/um, and the 0.44 um Metal1
rail has 0.31 ohm/um. At the 60.48 um pitch the rails drop 0.02 mV and the
stacks 0.8 mV, and a 2.2 um TopMetal1 strap (0.0095 ohm/um) with feed points
128 um apart adds 0.02 mV. The drop is under 1 mV against 24 mV, so the IHP
pitches are set by routing, not by drop.

Scan and clock gating
=====================

Every flip-flop except the first two of the reset synchronizer is a scan flop,
in eight chains that are stitched after global placement and never mix the two
clocks. ``scan_out`` is tied to 0 in the RTL and driven by the chains after
stitching. ASAP7's scan flop has only QN, so its chains invert. The clock gates
are the kit's integrated gate with a test enable, driven by ``scan_en``. A
script shifts a pattern through every chain in simulation.

The shift mode holds only ``test_mode`` by case analysis. ``scan_en`` is an
input of both clocks with half the shift period on either side, because it must
settle within a shift period before and after each capture, so its own tree to
every scan flop and clock gate is timed and hold-repaired, and the functional
paths are timed at the shift clock as well. ``rst_core_n``, which drives the
synchronous resets and the clock gates' enables in this mode, is an input of
``clk_core`` with the budget of the scan ports and is timed in setup and hold
on those paths. Only its removal at the two asynchronous-clear flops is not
checked, as in the functional mode.

Sizes and margins
=================

We plan about 46,000 placed cells on ASAP7 and 29,000 on IHP with 11
equalizer taps, and expect about 2,800 flip-flops. A count by group gives
2,700:

============================================ ======
group                                        flops
============================================ ======
equalizer (11 taps, products, delayed LMS)   650
Viterbi (metrics, path metrics, survivors)   530
timing recovery                              430
front end and ADC register                   110
frame sync and stream output                 290
registers, sequencer, counters               450
core side of the crossings                   240
total                                        2,700
============================================ ======

The first synthesis has 2,748 flip-flops on both kits. Placed at 11 taps, the
design counts about 30,100 cells on ASAP7 and 38,300 on IHP (runs
asap7-place-3 and sg13g2-place-3), 35% below the plan on ASAP7 and 32% above
it on IHP, with most of the IHP excess in repair buffers.

``EQ_TAPS`` is set within 7 to 15 to come nearest both planned counts. With
``C_k`` the placed cell count of kit ``k`` at 11 taps and ``c_k`` the placed
cells of one tap::

    EQ_TAPS = the N in 7..15 that minimizes
              max over k of |C_k + (N - 11) * c_k - target_k| / target_k

The same RTL was synthesized at 7, 11 and 15 taps with the flow recipe of that
time:

====== ================= =================
taps   ASAP7 cells       IHP SG13G2 cells
====== ================= =================
7      21,346            25,947
11     24,004            28,935
15     26,996            32,951
====== ================= =================

A tap costs about 706 synthesized cells on ASAP7 and 876 on IHP. Placement
adds about a quarter to the synthesized count on ASAP7 and a third on IHP,
mostly port and repair buffers, and we scale the tap by the same share to
about 890 and 1,160 placed cells. The rule then gives:

====== ============== ========== ============== ==========
taps   ASAP7 placed   from plan  IHP placed     from plan
====== ============== ========== ============== ==========
7      26,600         -42%       33,700         +16%
11     30,100         -35%       38,300         +32%
15     33,700         -27%       43,000         +48%
====== ============== ========== ============== ==========

One parameter moves both kits the same way, so no tap count brings both near
the plan. More taps move ASAP7 closer and IHP further away. We keep 11 taps,
which give the smallest of the larger deviations, and the design is neither
padded nor cut to meet the planned counts. Throughput does not depend on
``EQ_TAPS``.

The requirement's counts are estimates. The release run signoff-5 (RTL
531d783) placed 26,986 cells on ASAP7 and 36,371 on IHP, and sign-off counted
28,104 and 38,261 after routing. On the RTL of the DR-17 fix the release run
signoff-7 places 27,304 and 36,617, and sign-off counts 28,706 and 38,459. With these counts and the same tap costs the rule gives a larger
deviation of 49%, 41.3% and 41.4% at 7, 11 and 15 taps, so it still chooses 11.
The corrected planned sizes at 11 taps are therefore:

============ ============ ====================== ==========================
kit          estimate     corrected planned size placed, signoff-5 / -7
============ ============ ====================== ==========================
ASAP7        46,000       27,000                 26,986 / 27,304
IHP SG13G2   29,000       36,400                 36,371 / 36,617
============ ============ ====================== ==========================

On IHP the 11-product sum took about 5.55 ns of the 5.714 ns period when it
was one carry chain. The sum is now kept in carry-save form and added in the
rounding cycle, and the equalizer synthesized alone at 15 taps leaves it
0.74 ns of slack at the IHP slow corner (e2dc808). A 15-tap equalizer
therefore needs no further cycle, which the loop could no longer give. The
products now also leave their stage in carry-save form, so the sum stage
compresses 31 rows at 15 taps, and synthesized alone without placement it
keeps 1.35 ns at the IHP slow corner.

On ASAP7 the flops and the clock buffers are LVT, LVT is the base flavour, and
SLVT is used on critical paths up to 25% of the cells, measured by our own
script. IHP has one flavour.

Margins over sign-off
---------------------

The flow extracts the routed block itself and repairs on those parasitics in its
ECO stage, and sign-off extracts again. On the databases of run signoff-2 the
two readings differed by at most a few picoseconds:

============================ ================ ================
figure                       flow             sign-off
============================ ================ ================
ASAP7 setup, slow            14.0 ps          17.4 ps
ASAP7 hold, fast             2.0 ps           1.9 ps
IHP setup, slow (signoff-3)  -1.271 ns        -1.271 ns
IHP hold, fast (signoff-3)   0.076 ns         0.076 ns
============================ ================ ================

The ECO stage repairs to a margin of about three times the largest difference,
so that a small shift between the two extractions cannot reopen a slack:

============ ============ ============
kit          setup        hold
============ ============ ============
ASAP7        10 ps        5 ps
IHP SG13G2   50 ps        30 ps
============ ============ ============

Setup is repaired there only while the miss is within a twentieth of the core
period, because a larger gap would rebuild whole cones on the routed block and
belongs to the RTL or to placement. Any repair costs a detailed route, so the
hold margin of the global-route stage covers the loss between its estimate and
the extraction: ASAP7 lost 8 ps in run signoff-2, and the margin there is
15 ps (5 ps for the ECO, 8 ps of loss, 2 ps spare). IHP lost 24 ps against its
margin of 100 ps.

The ECO's setup repair swaps cells for their other drive strengths on the
failing paths only, timed on the extracted parasitics, and never cuts a routed
net. The resizer's own repair re-estimated every net it touched from the global
routes, which read IHP setup about 0.4 ns worse than the extraction, and on the
routed IHP block of run signoff-4 it stopped on a net whose global route it
could not rebuild. On that block the swaps took the worst slack from -0.160 ns
to -0.156 ns: they mend small misses, not deep ones.

Useful skew
-----------

On IHP two groups of registers get their clock about 0.2 ns later than the
tree gives them (a third, below, about half that), by a chain of two buffers on their leaf net added after the
tree is built (flow, clock tree stage): the NCO wrap register and the twelve
registers of ``h2`` that feed the interpolator's fourth stage. In the routed
block of run signoff-4 their inputs missed by up to 0.16 ns after 22 to 27 cells
of logic, while every path from them had at least 0.73 ns (fourth stage) and
4.4 ns (NCO strobe) to spare, and hold into them 0.19 and 0.33 ns at the fast
corner. The loop's cycle count and the arithmetic do not change. The skew that
the clock report measures over all registers grows by the chain's delay, up to
about 0.5 ns against the cap of 0.6 ns; the chain's delay is part of it and is
not taken out. ASAP7 has no such group.

In run signoff-5 the clock tree stage ended at -0.027 ns instead of -0.205 ns,
the ECO stage read +0.023 ns on its extraction and took it to +0.040 ns by
seven swaps, and sign-off read +0.040 ns of setup and +0.067 ns of hold. The
skew cost shows in sign-off's port skew of ``clk_core`` (0.245 ns against
0.3 ns, since one delayed register ends a scan chain), in the clock slew
(90 ps against 150 ps) and in the clock report (0.397 ns against 0.6 ns).

A third group has a single buffer: the eight registers of ``agc_sample``, the
AGC's output. On the RTL of the DR-17 fix the AGC's Booth product of the sample
and the gain missed by 0.010 ns in the routed IHP block of run signoff-6a, and
0.022 ns after the ECO's swaps, while every path from those registers had at
least 0.289 ns of setup to spare. One buffer, about half the chain of the other
groups, leaves the paths from them that margin less its delay and adds less to
the skew than the groups before it.

Throughput
==========

One sample enters per cycle and at most one channel bit leaves per cycle, so a
frame takes at least 1,932 cycles. The sustained workload runs at the top
channel rate of each product and prints ``FIGURE channel_bits_per_kcycle N``.
The figure counts from the first TLAST of the locked run to the last: 1,932
bits for each frame completed in that window, per 1,000 core cycles of the
window. Partial frames at either end therefore do not count against it.

The input rate is 950 / 1,062.5 = 0.8941 channel bits per sample on ASAP7 and
160 / 175 = 0.9143 on IHP, 894.1 and 914.3 per 1,000 cycles. The limit is 99%
of that, rounded up: 885.2 gives 886 on ASAP7, and 905.1 gives 906 on IHP.

RTL freeze
==========

The RTL was first frozen at commit e2dc808. The first whole sign-off of both
levels (run signoff-1) found no fault of the netlists against it: equivalence
with the RTL, gate-level simulation and the bench pass wherever the bench
passes on the RTL. The equalizer's adaptation of design review DR-17 was a
functional weakness of that RTL. A later RTL change needs a
reason from a report, a review or a failing test, which its commit message
names.

The RTL was reopened for the IHP setup miss at sign-off (run signoff-3,
-1.271 ns on 81 endpoints), whose worst path was the last interpolator stage at
31 cells. The timing loop was rebalanced to the stage budget with the same
arithmetic, so the reference model and the expected frames are unchanged:

- The phase detector slices the equalizer output itself, and the cycle freed
  from the slicer register went to a fifth interpolator stage, which adds the
  product rows. The loop is still 18 cycles.
- Booth digits are formed a stage early where the operand is ready (the
  fraction in the NCO, the line data in the equalizer).
- The equalizer products leave their stage in carry-save form. The phase
  error, the Horner steps, the NCO and the DC and AGC outputs add in short
  carry-select blocks, and the AGC gain step lost its serial adders.

The before and after figures are in run stage-budget-1. The RTL was frozen
again at commit 531d783, the RTL of runs signoff-4 and signoff-5.

The RTL was reopened a second time for DR-17, by the failing ASAP7 bench runs
front_end_steps and front_end_ramps and the drift test's lock losses (runs
bench-1 and drift-1):

- The LMS error is taken against the PR level of the Viterbi survivor of state
  0000 at depth 8 (``prml_lms_label``), and the update is applied 16 strobes
  after its strobe through queues of 16 entries (Equalizer and slicer).
- The phase detector keeps the crossing form in every mode (Phase detector,
  R-2 and R-4).
- The frequency detector reads the raw samples, the taps are held at reset in
  frequency acquisition, and the loop filter clears its integrator on each
  entry into it (Frequency detector, Loop filter).

The reference model changed first, and the expected frames of the cases did
not change (their samples neither). The RTL is frozen again at commit
20ea656, the RTL of runs signoff-6 and signoff-7. A later commit corrected one comment in
``prml_eq`` (the raw sample leads the output at the reset taps, F-6) and
changed no logic.


ECO 1: frequency hand-over (release 1.1)
========================================

Design review findings R-5 and F-2 showed that the frequency detector of
release 1.0 can hand over beyond the phase loop's lock-in of 1.25%, so that an
acquisition at the reset settings (``SEQ_TIMEOUT`` = 0) can hang in TRACK. The
change is made as an ECO on the routed databases of release 1.0, which stay as
they were built.

Change
------

Run fd-3 measured the candidates in the reference model on the same 512
acquisitions a kit:

======================================== =========== ================= ============
candidate                                logic       beyond 1.25%      no lock
                                                     (ASAP7 / IHP)     (64 frames)
======================================== =========== ================= ============
release 1.0                              none        6 / 6             0 / 2
band 574 to 582                          constants   3 / 6             0 / 2
target 578                               constant    0 / 1             0 / 0
target 578, band 574 to 582              constants   0 / 1             0 / 0
three windows                            one flop    0 / 2             1 / 0
target 578, band 573 to 583, 3 windows   one flop    0 / 0             0 / 0
======================================== =========== ================= ============

A nonzero reset value of ``SEQ_TIMEOUT`` recovers a hung acquisition but does
not prevent the bad hand-over, and no single value suits every rate: the value
that recovers a top-rate acquisition in time (26 on ASAP7) ends every 66
Mbit/s acquisition after 2.3 frames. It stays 0.

Only the last row reaches zero in both columns, so release 1.1 takes it: the
target becomes 578, the band 573 to 583, and ``FD_SETTLED`` needs three
windows in band. The change adds one flop (``u_freq_det.oldest_settled``) and
changes the constants of one subtractor and one comparator. The timing loop
keeps its 18 cycles and the throughput is unchanged. The register map is
unchanged, and the interface specification states the new rule.

Mechanics
---------

The released RTL, flow scripts and constraints are not changed, so that make
still builds the 1.0 database of each kit. The ECO consists of:

- ``eco/eco1_rtl.patch`` and ``eco/eco1_test.patch``, which make applies to a
  copy of the RTL and the testbench in ``build/eco1``. The bench of 1.1 reads
  its own cases in ``tests/cases/eco1``, generated by the model with the 1.1
  rule.
- Synthesis of the patched RTL by the release's script (``1_synth.v`` of the
  ECO level), which is the netlist that sign-off's equivalence check compares.
- ``flow/eco_cones.py``, which finds the changed logic. Synthesis restructures
  freely around a change, so gates are not compared. Both netlists are
  simulated from the same random values at every register output and input
  port (32,768 vectors), and an endpoint (register data pin or clock gate
  enable) whose values differ has changed. The logic in front of the changed
  endpoints is taken from the patched netlist, except where a net of the start
  database gives the same values, which is used instead. Random values can
  miss a change that shows on very few of them (a comparison against a decoded
  counter value, say), so this is a search and not a proof. The proof is
  sign-off's equivalence check of the ECO level, which compares the final
  netlist with the patched synthesis register by register, and the cone report
  is read against the registers that the patch changes.
- ``flow/eco_patch.tcl`` on the final database of 1.0. It adds the new
  register as the kit's scan flop, on the clock net and in the scan chain of
  the register that it reads (ahead of ``older_settled``, so that chain grows
  by one flop, and on ASAP7, whose scan flop has only an inverted output, its
  inversion changes). The IHP flop's asynchronous ``RESET_B`` is tied high by
  a tie cell of its own, as synthesis ties every flop of the release, builds the new
  cone, cuts the old logic off the endpoints and removes every cell left
  without a load, places the new cells at the mean of their connections and
  legalises them with every other cell locked, sizes the new cells and
  buffers their own nets on placement estimates with every other cell and net
  held, legalises again, and routes the touched nets again (incremental
  global route, then detailed route). The sizing aims at the ECO margin and
  the gap between the placement estimate and the extraction (0.2 ns on IHP,
  where the new run_error path read 0.17 ns better on the estimate; 20 ps on
  ASAP7). A net of the start database replaces a net of the new cone only if
  it lies no deeper in logic levels: reusing the release's longest-run
  comparator ahead of the new subtractor had added four levels to the IHP
  run_error path, which then read -0.76 ns.
- ``flow/eco_repair.tcl``, on the extraction of the patched block. A slew,
  load or fanout miss, or a path through the new cells or register below the
  ECO margins of the plan (Margins over sign-off), starts a repair in which
  every other cell is held, and every net but those at the new cells' pins.
  On IHP the repair first moves the new register to the nearest leaf of its
  clock tree that has room under the fanout limit of 8, and puts the new
  cells' loads on a release net that the patch took over that limit behind a
  buffer of their own (before routing, the patch stage does the same). It
  then sizes the new cells on the extracted parasitics, which a change of
  drive strength leaves in place, keeping a size only where the slack through
  the cone rises; the resizer's own repair times the nets that it touches by
  estimates, which read the IHP cone 0.1 ns off after routing, and both of
  its repairs read worse once routed (run eco1-1). The repaired block is extracted again and judged by
  ``flow/eco_judge.tcl``, which takes the repair back when a slack falls below
  its margin where it stood above, a slack under its margin falls further, or
  a slew or load miss is added.
- Fill, GDS, views, the own checks and sign-off as for the release, under
  ``signoff/prml_KIT_eco1.toml``, whose ``[frozen]`` table starts from the 1.0
  final database.

Targets
-------

The ECO's targets are set from the size of the cone as the cone report gives
it (``build/KIT_eco1/eco_cone.rpt``), before the ECO levels' sign-off runs:

====================== ========================================= ========== ==========
figure                 rule                                      ASAP7      IHP
====================== ========================================= ========== ==========
new cone               cells of the patched netlist, + register  116 + 1    107 + 1
released cone          cells in front of the changed endpoints   162        135
cells_added            new cone and register, + 30% for sizing   153        141
                       buffers
cells_removed          released cone, + 25% for repair buffers   203        169
cells_moved            none, every other cell is locked          0          0
nets_rerouted          25 per added cell                         3,825      3,525
====================== ========================================= ========== ==========

The allowance for sizing buffers comes from a first run of the chosen patch on
IHP, in which the new cone of 94 cells took 21 buffers (22%) to reach its
margin on placement estimates. The rule for rerouted nets comes from a trial of
the mechanics on the IHP database (run eco1-trial): 9 new cells, 33 touched
nets and 191 rerouted nets, because the detailed router rips up and reroutes
neighbours around each new cell. The frozen table keeps ports, pins, pin order
and outline. It keeps the clock tree except for the new register, which joins
a leaf of the tree, and sign-off's ``frozen`` check lists that exception with
its reason.

ECO 2: revision register (release 1.2)
======================================

Releases 1.0 and 1.1 read the same ID, and no register tells them apart, yet
the integration notes advise a system on 1.0 to program a time-out that 1.1
does not need. Release 1.2 adds a read-only REVISION register so that a driver
can tell 1.2 and every later ECO release from the earlier ones. The change is
made as an ECO on the routed databases of release 1.1, which stay as they
were built, as the 1.0 databases stay under release 1.1.

Change
------

REVISION sits at 0x044 (word address 17), the first word after GAIN_RUN,
which 1.0 and 1.1 leave unmapped and read as 0. It reads MAJOR 1 in bits 15:8
and MINOR 2 in bits 7:0 (interface specification, Revision). The value is a
constant in the read multiplexer of ``prml_ahb_regs``, so the change adds no
register, touches nothing in the ``clk_core`` domain and leaves ID, every
other register and every reset value as in 1.1. Its logic is the address
decode of word 17 and the two read-data bits that it sets: the D inputs of
``hrdata[1]`` and ``hrdata[8]``. Both kits read the same value from the one
RTL.

AGC start-up
------------

Run fd-reading-1 found that the RTL's AGC takes no step in the first cycle of
an enabled loop right after a core reset, where the reference model steps at
once: ``gain_step`` is a register that the core reset clears, and the model
has no such register (AGC). Only a loop enabled in the first core cycle after
the core reset shows the difference; from the second cycle on, the registered
step already holds the step of the output that the model uses.

The core cannot enable the loop in that cycle. ``loop_enable`` is decoded
from the ``mode`` register of ``prml_core_control`` (``mode != 0``), and that
register is cleared by ``config_force``, which is the core reset or the
synchronized fabric reset. In the first core cycle after a core reset,
``mode`` therefore holds 0 whatever the sequencer, the command crossing or
START do; a command can load ``mode`` at the end of that cycle at the
earliest, and the command receiver is still being realigned then
(``receiver_realign`` holds for one cycle after the core reset). The three
cases of the question:

- core reset alone with START still set: a command that the sequencer
  launched just before the fabric saw the core in reset can still load
  ``mode`` at R6, the second edge after the release, since the receiver is
  realigned up to R5 (seen in 9 of 100 offsets of a short reset in the
  design review's sweep). The core then runs that mode on its reset
  configuration until the reload lands. R6 is after the cycle that matters;
  otherwise the sequencer sends its command again after the reload;
- both resets: ``hresetn`` clears START, and ``mode`` stays 0 until software
  writes START again;
- RESTART: no reset is applied, ``gain_step`` is not cleared and follows the
  samples, so the RTL and the model take the same steps.

``hresetn`` alone does not clear ``gain_step`` either. At start-up the
model, which starts both from reset together, is therefore right for every
state that the core can reach, and neither the model nor the RTL is changed.

The registered step has one more effect that the model does not have. It is
computed with the AGC_TARGET and AGC_SHIFT of the cycle before it is added,
so after a configuration load with the loop running the RTL adds one step of
the old settings where the model adds one of the new. Changing AGC_TARGET
from 28 to 40 at AGC_SHIFT 6 leaves the accumulators 48 LSB apart (0.19 of a
gain LSB) for good. This was found by reading (design review H-5) and is
neither simulated nor covered by a test. The control
unit bench (``tests/unit/control_tb.sv``) holds the argument as an assertion
at every core edge of each of its runs: in the first core cycle after a core
reset, or after the synchronized fabric reset, ``loop_enable`` must be low.
Its runs pass through 27 core resets at the ASAP7 clock ratio and 29 at
IHP's (one with START set, one together with ``hresetn``) and 7 fabric
resets, three of them with ``mode`` at 1 or 3 before the reset. The RESTART
applies no reset, so the assertion judges nothing there, and the loop is only
checked to be enabled after it. ``run_control_tb.sh bad_agc_start_core``
runs the bench on a copy of the core control whose ``mode`` the core reset
does not clear, and ``bad_agc_start_fabric`` on one whose ``mode`` the fabric
reset does not clear. Each passes only when the assertion fails (seen: the
first fails once in each run, at the core reset with START set, the second
at three fabric resets in each run). The
channel bench cannot hold the assertion, since it sees the block at its ports
only (it also runs on the netlists), and the RTL cannot, since the release
synthesis script would keep an assertion's logic and that script stays as it
is for releases 1.0 and 1.1.

Mechanics
---------

As for ECO 1 (ECO 1, Mechanics), with these changes:

- ``eco/eco2_rtl.patch`` and ``eco/eco2_test.patch`` are applied after ECO
  1's patches to a copy in ``build/eco2``; ``flow/eco.mk`` applies the
  patches of ECO 1 to ECO n in order, and starts ECO n from the final
  database of the level before (``build/KIT_eco1/final.odb`` here).
- ``scripts/signoff.sh`` builds a kit's ECO levels one after the other, each
  level's checks beside the next level's layout.
- The same stage scripts build the level. ``flow/eco_cones.py`` first tries
  to keep the released logic of each changed endpoint and join one product
  term of leaves to it (a rectification), and rebuilds the whole cone only
  where that does not fit. ECO 1, built from its whole cone, keeps that
  mechanism, so that make still rebuilds release 1.1 as released. The new
  logic of 1.2 is one product term of 15 input ports (a read transfer at word
  17 with ``hresetn`` high) ORed onto the released D inputs of ``hrdata[1]``
  and ``hrdata[8]``: 10 cells on each kit. A trial that rebuilt both read-data
  cones from the patched netlist instead added 79 cells and removed 21 on
  ASAP7 (51 and 21 on IHP, with 3 fanout buffers), and routed 204 and 176
  nets again (run eco2-trial).
- The rectification's term is found by simulation. Its literals are the
  leaves that hold one value wherever the endpoint changed, on the same
  32,768 random vectors as the cone search. Random vectors with the literals
  held then show that the term alone makes the change, whatever the other
  leaves hold, and flipping each literal in turn shows that it is needed. As
  with the cone search this is a search, and sign-off's equivalence check of
  the level is the proof. The term is mapped to the kit's cells by Yosys and
  ABC under the kit's don't-use list.
- The cone of ECO 2 reads input ports, which ECO 1's did not, and
  ``flow/eco_cones.py`` now writes a port under its database name, without
  the escapes of instance and net names.
- Sign-off's mutant draw of the 1.2 levels puts none of its mutants into the
  REVISION logic (run signoff-10, and the same draw in a run of lock, design,
  bench, coverage and mutants before it). ``tests/unit/run_revision_mutants.sh``
  therefore builds six copies of the patched register block, each with one
  bit of the value changed (bits 0, 1, 8, 9 and 31) or the word address moved
  from 17 to 18, and passes only when the 1.2 bench's config_writes run fails
  on every copy; it runs in the landing test.
- Sign-off configurations ``signoff/prml_KIT_eco2.toml`` include the locked
  limits, take the patched synthesis as ``files.synth`` and freeze ports,
  pins, pin order, outline and the whole clock tree from the 1.1 final
  database, with no exception, since no register is added.

Since the cone lies in the ``clk_fabric`` domain, the worst ``clk_core``
setup and hold slack of 1.2 may fall below those of 1.1 (ASAP7 +25.1 /
+11.9 ps, IHP +0.008 / +0.069 ns, run signoff-9) only by what the coupling of
rerouted neighbours explains, about 1 ps on ASAP7 and 0.003 ns on IHP. A larger
drop is a fault of the stage.

Targets
-------

The targets follow ECO 1's rules from the cone report
(``build/KIT_eco2/eco_cone.rpt``, 2 of 3,606 endpoints changed on both kits),
set before the ECO levels' sign-off runs:

====================== ========================================= ========== ==========
figure                 rule                                      ASAP7      IHP
====================== ========================================= ========== ==========
new logic              cells of the rectification                10         10
released cone          cells in front of the changed endpoints,  210        128
                       all kept
cells_added            new logic, + 30% for sizing buffers       13         13
cells_removed          cells that the patch takes away           0          0
cells_moved            none, every other cell is locked          0          0
nets_rerouted          25 per added cell                         325        325
====================== ========================================= ========== ==========

Power (release 1.2.1)
=====================

Release 1.2.1 is a new implementation of the RTL of release 1.2 on IHP SG13G2 (level ``prml_sg13g2_lp``,
``make ... KIT=sg13g2 VARIANT=lp``), with the ports, pins, pin order and outline of 1.2 and a designed clock
tree. The function, the register values and REVISION (32'h0000_0102) are those of 1.2. ASAP7 stays at 1.2.

Breakdown of release 1.2
------------------------

Sign-off of ``prml_sg13g2_eco2`` in run signoff-10, at the workload of the locked bench: 69.85 mW, of which
internal 51.65, switching 18.20 and leakage 0.008 mW; by sign-off's own grouping, clock network 27.99,
sequential 28.06 and combinational 13.80 mW. Its ``power/instances.tsv``, read by cell:

============================================= ========== ==========
cells                                          instances  mW
============================================= ========== ==========
``sg13g2_sdfrbpq_1`` (every register)          3,574     28.04
``sg13g2_buf_16`` of the clock trees           950       27.13
- leaves ``clkbuf_leaf_*_clk_core_regs``       256       8.56
- inner levels ``clkbuf_*_clk_core_regs``      130       5.68
- equalizer's gated trees                                about 4.2
- tree delay buffers ``delaybuf_*_clk_core``   31        1.09
- dummy loads (``buf_16``, ``buf_8``,          243       about 1.15
  inverters)
``sg13g2_buf_1`` fanout repair (``place*``)    2,979     1.99
hold delay cells ``sg13g2_dlygate4sd*``        369       0.32
clock gates ``sg13g2_slgcp_1``                 30        0.26
============================================= ========== ==========

By group and tree level, ``scripts/power_breakdown.tcl`` and ``scripts/power_breakdown.py`` trace the clock
network from each clock port: a buffer or inverter is a level below its driver, a clock gate starts its gated
tree a level below its own, a register is a sink. The register's internal power is split into the share of its
clock pin (the register's power with every other pin held) and the rest. Run lp-cts-1 compares the kit's tree
settings of 1.2 with the designed tree on one placement of the 1.2 RTL (this level's), at the tree stage, with
the clocks' activity and estimated wires; data pins there carry the timer's default activity, so only the clock
figures of that run are comparable with sign-off's:

====================================== ================= =================
clock network at the tree stage         1.2 settings      designed tree
====================================== ================= =================
tree buffers                            882, 24.81 mW     810, 10.44 mW
dummy loads                             236, 1.22 mW      none
tree delay buffers                      26, 0.97 mW       32, 0.66 mW
useful-skew buffers                     15, 0.06 mW       15, 0.06 mW
clock gates                             30, 0.31 mW       30, 0.27 mW
whole clock network                     27.38 mW          11.43 mW
register clock pins                     21.51 mW          21.36 mW
clock wire (half perimeter)             77,153 um         74,147 um
share under the non-default rule        9%                12%
largest clock net fanout                8                 8
====================================== ================= =================

The estimate of 27.38 mW for the clock network of 1.2's settings is within 0.6 mW of sign-off's 27.99 mW, so
the tree-stage figure is a fair guide. The leaves, each a ``buf_16`` for at most 8 clock pins, and the
repeaters, each a ``buf_16`` every 100 um, take most of it; the leaf count, not the buffer size, is what the
sinks call for.

Designed tree
-------------

The core clock enters at the south-west corner. Levels below ``clk_core``, with the delays of the path to the
worst setup endpoint at the slow corner after the tree stage's repair (run lp-cts-1):

===== ============================= ============ ============ ========== ===========================
level cells                          cell         fanout       delay ns   power, level table (mW)
===== ============================= ============ ============ ========== ===========================
0     port to the tree's entry       wire         1            0.21
1-2   delay buffers of the builder,  ``buf_8``    1            0.42       0.07 and 0.08
      which balance the 30 gated
      trees against the register
      tree
3     register tree root and         ``buf_8``    2 to 4       0.29       0.18
      first branch point
4-8   H-tree: ``buf_8`` at branch    ``buf_8`` /  2 to 8       0.85       0.42, 0.17, 0.31, 0.80,
      points, ``buf_4`` repeaters    ``buf_4``                            2.10
      every 200 um
9-10  last branch and leaves         ``buf_8`` /  at most 8    0.34       2.04, 4.52
                                     ``buf_4``
11-12 useful-skew chains, equalizer  ``buf_1``,   1 to 8                  0.65, 0.09
      leaves                         ``buf_8``
===== ============================= ============ ============ ========== ===========================

- Leaves of the register tree are mostly ``buf_4`` (3.7 fF input, 1.2 pF limit), 254 of 337 at level 10,
  the rest ``buf_8``, and the gated trees are built of ``buf_8``. A leaf drives at most 8 clock pins of 2.9 fF
  and some 60 um of wire, about 40 fF. The tree report counts 837 buffers (511 ``buf_4``, 326 ``buf_8``, no
  ``buf_2``) in 12 levels, where 1.2's settings give 14. ``buf_2`` leaves (run lp-cts-1, settings a) saved another 1.1 mW and lost 0.04 ns
  of setup slack at the tree stage; ``buf_4`` is kept for the slack.
- Repeaters every 200 um instead of 100 um: at 200 um a ``buf_4`` stage is 0.20 to 0.24 ns, and the repeater
  count halves. Every 100 um with ``buf_2`` repeaters (settings c) gave 880 buffers, 3.12 ns of latency at the
  slow corner and 0.28 ns worse setup: rejected.
- No dummy loads (``-dont_use_dummy_load``): they balance branches by load, and cost 1.22 mW; the skew stays
  within its cap without them (below).
- The non-default rule is left to the tree builder as in 1.2 (12% of the clock wire, the upper levels).
- The Liberty fanout limit of 8 holds on every tree net: the builder's clusters are of 8 sinks and the tree
  fanout split of 1.2 stays (largest clock net fanout 8 in run lp-cts-1). The own clock report and sign-off's
  electrical check judge it on the routed block.
- Expected insertion delay and skew at the slow corner, by the own clock report on the tree stage's database
  (nominal delays, the platform's estimated wires): 1.60 to 2.20 ns over the 3,098 core register clock pins, skew 0.595 ns
  against the cap of 0.6 ns, and 1.73 to 2.31 ns on the fitted wire values that the stage repairs on. With
  1.2's settings on the same placement it reads 1.63 to 2.08 ns and 0.455 ns.
  The latest pins are the useful-skew registers (``u_interp`` digits), which the report keeps in the skew, and
  the earliest are survivor and equalizer registers near the root. On 1.0 the routed report read 0.456 ns
  against about the same estimate, so the routed skew is expected near 0.6 ns. It is judged on the routed
  block, and a miss there is fixed in the tree before release. It was missed (0.614 ns, run lp-1); the
  gated branch balance below answers it.
- The ACS branch (one ``buf_8`` at the cluster's centre) takes the 7 ACS pins of the root net, the ACS clock
  gate and the clock of 6 decision registers, which the builder balances behind a chain of eight ``buf_8``.
  The ACS clock pins arrive at 1.896 to 1.923 ns against 1.732 to 2.314 ns for the rest (fitted wires), so
  the branch is carried over as it is. The three useful-skew chains (``buf_1`` chains of 2, 2 and 1) and the
  hold margin of 0.1 ns are carried over too, because they depend on the relative latency inside the core
  tree and not on the tree's buffer sizes.
- ADC input hold follows the insertion delay at the fast corner, 0.90 ns at the ADC registers against 1.01 ns
  with 1.2's tree, so the pad of delay cells is a little shorter. The same stage repairs it, and at the tree
  stage it holds with +0.216 to +0.262 ns (four delay cells on ``adc_data[7]``).

Placement mode and gated branch balance (after run lp-1)
--------------------------------------------------------

Run lp-1 missed setup by 0.196 ns and the routed skew cap by 0.014 ns. Two changes of the level's own settings
answer the two causes (run lp-cts-3):

- Global placement times the functional mode (``place_functional_timing``). The stage frees ``scan_en`` and
  ``test_mode`` so that their ports get buffers, and with them free the timing-driven iterations weighted the
  unbuffered test nets. Held at 0 during global placement alone, the AGC product's worst path after placement
  went from -0.52 to -0.19 ns and the tree stage's worst setup from -0.198 to -0.157 ns. The released levels
  keep their placement.
- Gated branch balance (``tree_gate_balance``, ``flow/5_cts.tcl``): buffers (``buf_1``, about 0.12 ns each)
  ahead of a clock gate's clock pin. Before the repair, a gate whose earliest register comes more than half a
  buffer before the earliest ungated one is lifted (the equalizer's line gate and the survivor gate, two
  buffers): the earliest pin moves from 1.62 to 1.70 ns and the skew at the tree stage from 0.600 to 0.522 ns.
  After the setup repair, a gate whose registers still miss the ECO margin of 0.05 ns on their inputs, while
  the paths from them to other registers have 0.24 ns more slack, is lifted too, without passing the latest
  ungated register: three buffers (the stream output's frame counter, which missed by 0.157 ns behind a
  launch 0.39 ns later, the DC estimate and one equalizer queue). The tree stage then reads -0.004 ns.
  Five to seven ``buf_1`` on single clock pins cost a few microwatts.

In run signoff-12 the level ends at -0.022 ns of setup at sign-off on two endpoints fed by the DC remover's
Booth digit registers, with 0.550 ns of routed skew (cap met) and 53.75 mW at the workload (runs/signoff-12.rst).
The launching digit registers have 2.2 to 2.6 ns of slack on their inputs, so an earlier clock for them is the
next step.

Clock leaf sizing in the ECO stage (after run signoff-12)
---------------------------------------------------------

The ECO stage sizes the cells of the failing paths on the extraction of the routed block, one swap at a time,
and keeps a swap that lowers the total shortfall under the ECO margin without lowering the worst slack or
taking hold under its floor. For the low-power level the same search also sizes the buffers that drive the
clock pins of those paths' launching and capturing registers (``eco_leaf_cells``, ``flow/6_eco.tcl``,
``flow/backend.tcl``), among the tree's own cells ``buf_2``, ``buf_4`` and ``buf_8``:

- A larger leaf launches earlier, and a smaller one captures later. The swap is judged by the same test, so
  the paths into every register of the leaf, and out of it, are weighed together. This is useful skew by a
  whole leaf, finer than a ``buf_1`` (0.12 ns) on one clock pin. In run lp-eco-1 the four leaves moved by
  -0.035, -0.032, +0.008 and -0.001 ns.
- A leaf is a buffer whose net reaches register clock pins only, so no subtree or skew chain hangs below it.
- A leaf swap must add no slew or load miss. Every register clock pin of the clock, the leaf's siblings
  included, must stay inside the range of arrivals and under the worst clock pin slew that the tree had
  before the repair. Both are read on the extraction before the reroute, so the clock report of the final
  database remains the check of insertion delay and skew.
- The released levels give no leaf cells and take the unchanged path.

On signoff-12's routed block (run lp-eco-1) the stage resized four leaves (``clkbuf_leaf_44`` and ``_47`` to
``buf_8``, which launch the digit registers, and ``clkbuf_leaf_70`` and ``_67`` to ``buf_2``, which capture
the AGC and ``dc_sample``) and four data cells, added no cell, and ended at +0.020 ns after the reroute
(sign-off +0.0204 ns), with skew and power unchanged (0.550 ns, 53.76 mW). Ten rounds instead of four gave
the same worst slack (run lp-eco-2). +0.020 ns is above 1.2's +0.007 ns and under the ECO margin of
0.050 ns, which stays the aim.

Other savings
-------------

- Fanout repair: 2,979 ``buf_1`` (1.99 mW in 1.2) come from the Liberty fanout limit of 8, which holds; none
  is removable without breaking that limit. Not changed.
- Hold delay cells: 369 cells, 0.32 mW in 1.2, needed for the ADC inputs and the shift paths. The designed
  tree needs 230 at the tree stage against 310 with 1.2's settings on the same placement.
- Registers clocked while holding: of the 1,740 registers on the ungated core clock, 570 change their output in
  fewer than 1% of the workload's cycles (475 in fewer than 0.1%), mainly ``u_control`` 131, ``u_stream_out``
  129, ``u_eq`` 126 and the top level 64; at about 6.0 uW of clock-pin power each, about 3.4 mW. Only clock
  gating, an RTL change, lowers this: left for a later job. Figures from the workload activity of the 1.0
  level in run signoff-11 (Q toggle rates; the RTL of 1.2 differs in two read-data terms only).

Target
------

The designed tree saves 15.9 mW of the clock network at the tree stage. From 1.2's 69.85 mW that gives about
53.9 mW at the workload and 11.7 mW for the clock network (sign-off's grouping, scaled by 27.99 / 27.38).
The goals of ``signoff/prml_sg13g2_lp.toml`` are ``power_mw`` at most 56.0 mW (20% below 1.2, with 2 mW for
routing and repair) and ``clock_power_mw`` at most 13.0 mW. The registers' own clock pins (21 mW) stay, so
about 50 mW needs the gating above.

The supply current falls with the power, from 58 mA to about 45 mA at 1.2 V, so the static drop, 0.136% in
1.2, falls too; the grid of 1.0 is kept.

Speed grade at 1.2 GHz (release 1.2.2)
======================================

A 16x drive reads at 1,056 Mbit/s. At the block's 894 channel bits per 1,000 cycles that needs a core clock of
at least 1,181 MHz, and the base grade (1.0625 GHz) carries at most 950 Mbit/s. Release 1.2.2 is the RTL of
release 1.2, unchanged, laid out again on ASAP7 for a core clock of 833 ps (1.2 GHz), in the outline, pins and
pin order of 1.2 (level ``prml_asap7_1200``, ``signoff/prml_asap7_1200.toml``, build folder
``build/asap7_1200``). The specification's limits of the grade differ from the base grade only where the core
period enters:

============================== ================= =================
figure                         1.2 GHz grade     base grade
============================== ================= =================
``clk_core``, functional mode  0.833 ns          0.941 ns
ADC input, from the pin        0.3332 ns (40%)   0.376 ns
stream and status              0.4165 ns (50%)   0.470 ns
============================== ================= =================

The fabric clock, the shift mode, the uncertainties, the AHB-Lite budgets, the IR drop limit, the layers, the
cell ceiling, the throughput goal of 886 and the outline of 6,993 um^2 are those of the base grade, and so are
the own targets: insertion delay at most 350 ps and skew at most 80 ps at the slow corner, starting utilization
58% +- 3, SLVT at most 25% of cells, the one-cycle ACS loop and the 18-cycle timing loop.

The grade has its own constraints (``constraints/asap7_1200_func.sdc``, the functional mode of
``constraints/asap7_func.sdc`` at 833 ps with the budgets above, and the shift mode of the base grade, which
does not depend on the core period), its own settings (``flow/asap7_1200.tcl``, read by every stage after the
kit's) and its own power grid (``flow/asap7_1200_pdn.tcl``). The settings, constraints and grid of the
released levels do not change.

Release 1.2 at 833 ps
---------------------

We timed the routed database of release 1.2 (run signoff-13) on its own extraction against the constraints
of the grade. Setup at the slow corner fails by 82.9 ps, with 145 failing endpoints and a TNS of -5,406 ps, all
on ``clk_core``. The fabric clock (+377.7 ps) and the crossings (+230.6 ps) keep wide margins.

============================== ========== ========= ========= ===== ========= ========== ==========
endpoints                      endpoints  TNS ps    worst ps  depth cell ps   wire ps    SLVT path
============================== ========== ========= ========= ===== ========= ========== ==========
``run_error`` (``u_freq_det``) 4          -143      -82.9     18    856.5     7.3        +65.6
``dc_sample``                  5          -381      -77.7     17    832.1     8.3        -44.2
``u_nco``                      4          -151      -77.0     17    786.5     7.7        -42.7
``u_agc``                      14         -687      -76.9     17    803.3     8.7        +3.3
``u_interp``                   13         -386      -75.4     19    839.1     10.4       -5.5
``u_freq_det``                 16         -712      -75.2     16    783.4     8.5        +53.7
``lock_lost_count``            5          -219      -71.9     16    797.5     10.4       +39.0
``frames_cut_count``           5          -210      -68.3     17    788.7     22.9       +58.6
``agc_sample``                 7          -393      -66.0     18    825.1     12.1       -15.2
``nco_phase``                  20         -857      -62.4     18    769.4     12.9       +13.3
``u_dc_remove``                35         -1,049    -61.0     16    773.5     13.9       +24.5
``flywheel_count``             3          -105      -60.7     16    786.0     11.6       +72.5
``u_stream_out`` (gate enable) 1          -35       -35.3     8     615.9     69.9       +77.0
``u_acs`` (from branch metric) 7          -39       -13.4     17    753.4     4.0        +86.5
``nco_fraction_digits``        6          -40       -10.6     17    778.4     5.7        +104.1
============================== ========== ========= ========= ===== ========= ========== ==========

The last column is the worst slack at the endpoint after every logic cell of its worst path was swapped to its
SLVT twin in the timer, on the same wires. The paths are set by logic, not by wire: 16 to 19 cells and 4 to
23 ps of wire, except the stream counter's gate enable. Every path is LVT, and on the DC, AGC and NCO paths 41
to 53% of the cells already have the largest drive that the kit leaves, so sizing alone has little left there.
No endpoint of ``u_eq``, ``u_phase_det``, ``u_loop_filter``, ``u_bmu``, ``u_survivor`` or ``u_control`` fails.

The worst paths to the 145 endpoints hold 861 distinct cells (3.0% of the block's 28,786), 698 of them logic
cells. Swapping these to SLVT in two rounds (747 cells, 2.6%) takes the block to -30.0 ps with 8 endpoints
failing (``u_nco.wrap``, five bits of ``dc_sample``, one AGC digit, one interpolator digit). SLVT alone on the
released placement therefore does not close 833 ps, but the 1.0 layout was repaired to 10 ps over 941 ps and
no further. Its synthesis does not depend on the period, so a layout repaired against 833 ps from placement on
starts from a netlist that already holds most of the needed speed.

The ACS loop passes at 833 ps: the worst of the ten loops is state 1 at +49.7 ps (17 cells, path metric 5 to
path metric 1), states 0, 2, 7, 8 and 9 read +55.9 to +84.9 ps and states 3 to 6 over +315 ps. The failing
``u_acs`` endpoints are path metric registers reached from the branch metric registers, outside the loop.

Of the timing loop's 18 cycles, four stages fail at 833 ps: the DC and AGC stages (-77.7 ps into
``dc_sample``), the interpolator's select digits (-75.4 ps), the NCO phase and wrap (-77.0 ps) and the fraction
register (-10.6 ps). The port register (+70.5 ps), equalizer (+24.8 ps), slice and phase error (+86.1 ps) and
the proportional path pass, and the integrator passes by +0.5 ps. The cycle count is RTL and does not change.

Hold does not depend on the period and reads as released: +11.9 ps worst at the fast corner (a scan path), and
+30.2 ps at the ADC inputs (``adc_data[7]``), which meet the 333.2 ps budget with at least +70.5 ps. The tree
arrives at 255.0 to 294.6 ps with 39.5 ps of skew at the slow corner.

Threshold voltage
-----------------

LVT stays the base flavour. The placement stage first sizes and buffers the failing paths in LVT alone, and a
second pass swaps the cells of the paths that still fail to SLVT (``VTSwapSpeed``); the tree stage's setup
repair may swap too (``flow/4_place.tcl``, ``flow/5_cts.tcl``). The rule is therefore "SLVT only on a path that
fails after sizing", never a blanket swap. The expected count is of the order of the 747 cells above, under 3%
of the cells against the cap of 25%, and the own check (``scripts/vt_share.tcl``) measures it on the final
database.

- Flops stay LVT (``DFF*_ASAP7_75t_SL`` is kept out). An SLVT flop gains some clock to output (24 ps more on
  the ``dc_sample`` path of the trial above), but it shortens every hold path from it, of which the scan paths
  (+11.9 ps) are the tightest, and the block's 3,576 registers would be 12% of its cells by themselves.
- The clock tree's buffers stay LVT. Its insertion delay (295 ps against 350 ps) is not a path's limit, and an
  SLVT tree would add leakage and a larger spread between corners, which the skew target does not need. The
  tree builder picks its dummy loads from every usable cell and takes SLVT inverters among them (26 of the 106
  SLVT cells of run 1200-1). They load a leaf and lie on no clock path.
- The share counts every logic cell of the final database, hold and dummy cells included, and leaves out taps,
  fillers and decaps (``scripts/vt_share.tcl``).
- SLVT cells leak more than LVT ones, but the block's leakage is 0.035 mW of 14.9 mW (run signoff-13), so a
  share of a few percent changes the power little. Sign-off reports the grade's own figure.

Clock tree
----------

The grade keeps the kit's tree (``flow/5_cts.tcl``): a ``BUFx24`` root, ``BUFx12`` branch points, ``BUFx4`` to
``BUFx12`` repeaters and leaf clusters of at most 20 sinks within 30 um, with the ACS cluster behind one
buffer at its centre so that the loop's registers hang on one balanced branch. In release 1.2 this tree arrives
at 254 to 293 ps with 39 ps of skew at the slow corner (own clock report), 57 ps under the insertion cap and
41 ps under the skew cap. The tree's delay does not scale with the period, so the same tree serves 833 ps, and
the only cost of a shorter period is the skew and uncertainty share of the cycle (39 + 28 ps of 833 ps). The
clock network took 3.5 mW of 14.9 mW in 1.2 and scales with the clock to about 4.0 mW.

The ACS branch is carried over, since the loop is a path from a state's registers back to themselves, whose
slack is set by the skew within the branch, and at 833 ps it still has +49.7 ps. ASAP7 has no useful-skew
chains, and none is added: every failing stage above has a failing or tight stage on each side (DC and AGC
into the interpolator, NCO into the fraction register), so borrowing would move the miss, not remove it.

Power grid of the grade
-----------------------

At 833 ps the core clock's dynamic power, 98.7% of the block's in release 1.2, scales by 941 / 833. With 5% for
SLVT and repair cells and the leakage of SLVT on a quarter of the cells as an upper bound, the workload power
is about 17.7 mW against 14.90 mW, 25.3 mA at 0.7 V. Sign-off's drop of release 1.2 (19.54 mV on VDD, 2.79%)
then becomes about 3.3%, so the grid of 1.0 does not hold the grade.

The worst nodes of release 1.2 lie on M1 half way between two stacks of their net, 14.3 um (VDD) and 14.1 um
(VSS) from the nearest one, near y = 17 um where no M8 strap passes. Along the path from that node to its feed
point, 69% of the drop lies in the M1 and M2 rails, 25% in the M2 to M9 stack and 6% in the M9 strap, so the
run of rail between stacks sets the drop, as the derivation above assumes. More cuts per stack lower only the
stack's quarter.

We compared grids by drawing each with pdngen on a copy of release 1.2's final database and solving it with
sign-off's instance power, layer resistances and feed points from ``scripts/feed_points.tcl``. Drawn this way
the grid of 1.0 gives sign-off's node voltages exactly. At the 1.2 GHz power:

=================================== ========= ========= ================ ==========
M9 straps                           VDD       VSS       worst node       M3 tracks
=================================== ========= ========= ================ ==========
4 pairs at 28.8 um (base grade)     3.32%     3.18%     interior span    31.6
4 pairs, four cuts per via          2.87%     2.95%     interior span    82.2
5 pairs at 22.32 um                 2.31%     2.59%     interior span    39.4
6 pairs at 17.28 um                 2.10%     2.28%     outer rail runs  47.4
6 pairs at 19.88 um                 1.90%     1.89%     interior span    47.4
=================================== ========= ========= ================ ==========

With the pairs centred, the rail run from the middle of a span to its stack is ``p / 2``, and the run from the
core edge to the outer stack of the farther net is ``(W - (N - 1) p + 3.2) / 2`` for a core ``W`` wide, since
the two nets of a pair lie 3.2 um apart. Six pairs at ``p = (W + 3.2) / 6`` = 19.88 um make both runs 9.94 um
(the rail run of the base grade is 14.4 um). Closer pairs leave longer runs at the edges, where the 17.28 um
grid has its worst nodes, and five pairs leave spans of 22 um or more. The grade takes six pairs at 19.88 um
(``flow/asap7_1200_pdn.tcl``, strap count given to pdngen, which would otherwise fit a seventh VSS strap at the
east edge), with rails, two-cut stacks and M8 straps as in the base grade, and its own feed points
(``signoff/prml_asap7_1200.power.toml``, 18 a net). pdngen draws V5 with a single cut in every stack, as in the
base grade, so "two cuts" holds from V2 to V8 except V5. The stacks close 47 of the 3,225 M3 tracks (1.5%)
against 32 today.

Release 1.2's placement understates the grade's drop. The first layout of the grade (run 1200-1, five pairs at
22.32 um) put the ACS cluster and two of its ``BUFx24`` leaf buffers at the east edge, and sign-off read 4.01%
on VSS there, on the 13 um rail run beyond the last VSS strap, where the study had estimated 2.59%. The same
redraw on that run's final database and power gives sign-off's figures exactly and 1.64% (VDD) and 2.12%
(VSS) for six pairs at 19.88 um, still worst at the east edge. That is the figure we expect, against 3%.

The M9 straps are the block's supply pins, so the grade has six pairs of them where 1.2 has four. The signal
pins, pin order and outline are those of 1.2, and sign-off's ``frozen`` check compares those, not the supply
pins. A top that lands its grid on 1.2's straps must land it on the grade's straps instead, at the feed points
of ``signoff/prml_asap7_1200.power.toml``.

Placement and the global placement figure
-----------------------------------------

The grade is placed in the outline of 1.2 (118.26 x 59.13 um) from the floorplan of the base grade: the same
regions by data flow, pins and pin order (kept by sign-off's ``frozen`` check against release 1.2), and the
core sized for 58% starting utilization. The 1.2 RTL synthesizes to 3,772 um^2, 57.0% of the core before
repair (run 1200-1).

Timing-driven global placement printed a worst slack of -11 ns on the IHP levels and -1,375 ps on ASAP7 in both
of its timing-driven iterations, on every level, from a path that no report found. The figure is the slack of
the input ports that drive nothing: ``htrans[0]`` and ``hwdata[31:24]``, which the RTL leaves unread, and the
scan inputs until the chains are stitched. Such a port has no timing check behind it, so the timer keeps its
input delay as an arrival with a slack of minus that delay (1,375 ps on ASAP7, 11 ns on IHP), while path
reports and ``report_worst_slack`` skip it. The placer takes each net's slack at its driver and skips only
constant, special and clock drivers, so these nets sort first. They have a single pin and get no weight
themselves, but every other net's weight is scaled against that slack: the block's worst net got a weight of
1.47 to 1.64 of the maximum 5. With these ports cut from the placement's timing (false paths from them, in the
global placement session only) the printed figure became the block's own (-27.8 and +6.1 ps), but the layout
ended 5 ps worse after the ECO stage than without the cut (runs 1200-2a and 1200-2b, +12 against +17 ps), so
the grade does not cut them. It times global placement in functional mode (``place_functional_timing``, as the
IHP low-power level does). The constraints and sign-off are unchanged, since the ports reach nothing.

On the IHP low-power level the printed figure is about fourteen times the block's own worst slack, against
twenty times on the grade, and there the weights decide the stage from the DC remover's Booth digits into the
AGC, which has the least slack of the block. Release 1.3's first layout of that level placed this stage at
-0.83 ns before repair and -0.36 ns after it, and missed setup by 0.51 ns after routing (run lp13-1). With the
unloaded ports cut, placement repair reached -0.002 ns on the same RTL and the tree stage -0.021 ns (run
lp13-2), so the low-power level cuts them (``place_unloaded_inputs_false``) and the ASAP7 levels do not.

Slack by stage and margins
--------------------------

The margins of the ECO stage (Margins over sign-off) come from the difference between the flow's extraction and
sign-off's, not from the period, so they stay 10 ps for setup and 5 ps for hold, and the placement and tree
stages repair to 10 ps and 0 ps as in the base grade. We expect from the first run of the grade:

============== ======================================= ==========================================
stage          setup, slow                             hold, fast
============== ======================================= ==========================================
placement      at least +10 ps (estimate, ideal clock)  at least +10 ps
tree           about 0 after its repair                at least +10 ps, ADC inputs and shift paths
global route   about 0                                 at least +10 ps
ECO            at least +10 ps (the aim)               at least +5 ps
sign-off       0 or more, +10 ps the aim               0 or more
============== ======================================= ==========================================

Hold of the shift paths
-----------------------

The tree stage repairs hold with scan_en free, so that the shift paths get their hold buffers, while the
functional constraints are loaded. These time freed scan_en against the functional budget of the scan ports,
half the core period. In run 1200-1 that budget left no room for a hold buffer ahead of the scan_en port buffer,
the repair declined it, and a scan enable pin 28 ps from the port missed hold in the shift mode by 1.5 ps at
sign-off. The grade repairs in two passes (``tree_scan_hold``, ``flow/5_cts.tcl``): functional hold first,
with setup held, and then the shift paths with scan_en free and setup not held, since the functional setup of
scan_en is timed in neither sign-off mode. The second pass may also take setup from a functional path whose
hold the first pass could not mend, so the tree stage's functional setup report and the ECO stage's extraction
are the check. In run 1200-2a the first pass added 699 buffers and the second one, ahead of the port buffer,
and the tree stage ended with setup at 0 ps and hold at +10 ps, the margin. The tree stage times scan_en from the
mean clock arrival of its own estimate (160 ps at the fast corner in run 1200-1, against 147.6 ps on the
extraction), and the 10 ps hold margin of the tree stage covers that difference and the typical corner, which the flow does not
time.

The specification sets no power limit for the grade; sign-off reports the power at the workload, expected
near 17.7 mW, and the clock network near 4.0 mW.


Layouts of release 1.3
======================

Hold buffers shared with a failing path (1.2 GHz grade)
-------------------------------------------------------

The hold repair puts a buffer at the net where it mends the most endpoints, which can be a trunk that also feeds
paths with little setup to spare. In run a1200-13 it put a 93 ps buffer on the ``m_axis_tready`` trunk for one
stream register's hold, and the tdata registers behind the same trunk missed setup by 3.6 ps at sign-off. The
ECO stage of the grade therefore moves, on each path still under the setup margin, the load that follows such
a shared hold buffer to the buffer's input (``bypass_hold_buffers``, ``flow/backend.tcl``; ``eco_hold_bypass``
in ``flow/asap7_1200.tcl``), keeps the move only if the worst setup slack improves, and then puts a delay cell in
front of each endpoint whose hold falls under the margin, so that the delay returns on the branch that needs it.
The tool's hold repair, with or without a setup margin, put it back on the trunk (runs a1200-15 and a1200-16). The moved pin
reads as a zero-length stub until the reroute, so the stage's extraction after the reroute and sign-off are the
check (runs a1200-14 to a1200-17, ``runs/release-13-closure.rst``).

Fanout room for antenna diodes (IHP low-power level)
----------------------------------------------------

An antenna diode counts as a load. On IHP, where the library limits fanout to 8, design repair fills buffer trees
to 8 loads, and a diode added on global routes then takes a net over the limit; the repair that splits it comes
after timing repair and cost the reset paths 0.3 ns in run lp13-5. The low-power level therefore repairs to 7
(``flow_max_fanout`` in ``flow/sg13g2_lp.tcl``, set by ``flow/open.tcl``), its clock tree included, and to the
library's 8 from the antenna repair on. Sign-off and the hand-off views keep the library's limit. With the room,
sign-off setup was +0.034 ns (run lp13-6), but the tree's leaves of 7 sinks brought 53 more tree buffers and 27
more delay buffers than in run lp13-5, and the clock network took 13.17 mW against the level's goal of 13.0 mW.
Built to 8 with the data nets at 7 (run lp13-8), the tree had 54 fewer buffers and about 0.9 mW less clock network
power (12.34 against 13.26 mW, both read by ``scripts/power_breakdown.tcl`` on estimated wires with one workload),
and the DC remover's Booth digits into the AGC missed setup by 0.038 ns after the ECO stage. The level keeps the
tree at 7 and meets the clock network goal by the tree's root buffer (below).

Root buffer of the clock tree (IHP low-power level)
---------------------------------------------------

The tree builder gives its root buffer to each tree's root, to its branch points and to its latency balance
chains (``delaybuf_*``), which delay the register tree and the early branches until they meet the latest gated
tree. With ``buf_8`` there, the 892 tree buffers took 11.82 mW and the 70 delay buffers 1.15 mW on the tree stage
of run lp13-6 (``scripts/power_breakdown.tcl``, estimated wires, the workload of sign-off). The level now gives
the builder ``buf_4`` as root buffer and puts a ``buf_16`` back at the core clock's root after the build
(``tree_root_cells`` in ``flow/sg13g2_lp.tcl``, applied by ``flow/5_cts.tcl``). On the same placement the
estimate fell to 10.84 mW, with 59 delay buffers; smaller delay buffers alone saved under 0.8 mW and lengthened
every branch, since each chain stage drives some wire (runs lp13-10a to lp13-10f, ``runs/release-13-closure.rst``).

The insertion delay grows by about 0.24 ns: at the slow corner the chain of four delay buffers ahead of the register
tree takes 0.84 ns, and the register tree six levels of ``buf_4``. The longer unshared clock paths cost the
pipeline from the DC remover to the AGC its margin: in run lp13-10 the DC remover's Booth digits into
``dc_sample`` and into the AGC's Booth digit register missed setup by 0.038 ns after the ECO stage, while
``dc_sample`` into ``agc_sample`` had 0.08 ns and ``agc_sample`` into its loads 0.28 ns (extracted). The level
therefore delays ``dc_sample`` and the AGC's two Booth digit registers by one ``buf_1`` each and ``agc_sample`` by
two instead of one (``useful_skew`` in ``flow/sg13g2_lp.tcl``), which moves the margin down the pipeline: the ECO
stage then read +0.012 ns before its sizing and +0.036 ns after it (run lp13-11), and the own clock report
2.069 to 2.638 ns and 0.569 ns of skew against the caps of 2.7 and 0.6 ns.

ECO 4: tracking limit (release 1.4)
===================================

At the reset settings (``SEQ_TIMEOUT`` = 0) an acquisition of release 1.3 can end in a false lock in TRACK,
several percent off frequency, where no sync is found and nothing returns the sequencer to FREQ_ACQ. The
acquisition bench (``tests/unit/acquisition_tb.sv``: the read channel of the model figures sample by sample,
a core reset after each lock and two to three more frames, a static error within +-3% drawn for each
acquisition) saw it once in 2,400 acquisitions at 15 taps on the 1.3 RTL, with LONGEST far below the band and
no frame lock for the 120 frames of the run (run acq-2). Two figures of the derivation above do not hold on the
RTL.

Hand-over. The bound of 1.04% counts the quantization of one run. A window's reading ``r`` also carries the
noise ``n`` of its longest run, and with the last step of gain ``G`` the NCO is left at

::

    e = ((1 - G) r - n) / 5.76        (percent, r and n in LSB of run_error)

The band bounds ``r`` to 5 LSB, not ``n``, so the rule gives no bound without one on the noise. On the RTL the
error at hand-over is 0.32% rms at 11 and at 15 taps, 33 and 28 of 2,400 acquisitions hand over beyond 0.8%, 4
and 6 beyond 1.0%, and the worst at 1.24% and 1.17% (run acq-2). A trial that gave the window which completes
``FD_SETTLED`` no step, so that the NCO hands over at the frequency its last window measured, left the spread as
it was (0.323% and 0.324% rms over 1,800 acquisitions each at 15 taps, worst 1.09% and 1.30%; run acq-1): the
spread is the noise of the last reading, not its step, and the trial was not taken. A longer average of the
readings would narrow it and lengthen every acquisition.

Lock-in. The bench stepped the read signal's rate when the core entered phase acquisition, so that the phase
loop starts from a known error, and counted the first attempts that found no frame lock (240 acquisitions a
band on the ASAP7 1.0625 GHz clocks, run acq-2):

============== ========== ========== ========== ==========
start error    7 taps     11 taps    15 taps    15 taps, 1.3
============== ========== ========== ========== ==========
0.4 to 0.6%    0          0          0          0
0.6 to 0.8%    0          0          0          0
0.8 to 1.0%    0          0          1          1
1.0 to 1.2%    0          0          15         17
1.2 to 1.4%    2          22         70         70
1.4 to 1.6%    12         67         143        130
1.6 to 2.0%    125        191        216        221
============== ========== ========== ========== ==========

The lock-in at the reset settings is therefore about 1.4% at 7 taps, 1.2% at 11 taps and 0.8% at 15 taps
against the model's 1.25%: the equalizer's delay is part of the phase loop, and 15 taps add two cycles to it (25 and 27 cycles through
the centre tap, timing loop unit test). The first attempts that
fail settle in a false lock, which the tracking gains then hold; on 1.3 they stay in TRACK, on 1.4 they return.
With hand-over errors that reach past the lock-in at 15 taps, no setting of the hand-over band alone removes the
false lock, so release 1.4 ends it.

Change
------

While the core is in mode 3 with the frame sync running and without frame lock, ``prml_core_control`` counts
the frequency detector's window ends (``run_update``, 3,864 strobes each). At the eighth it raises
``track_expired_status``, which crosses to the fabric as a seventh bit of the status synchronizer, and the
sequencer in TRACK goes to FREQ_ACQ, restarts its timer and sends the FREQ_ACQ command, which clears the
count (interface specification, Sequencer). The count clears at frame lock, in every other mode, with the frame
sync stopped (STREAM_EN 0, where no frame lock is due) and on a core reset. The limit counts strobes, so it is
the same in frames at every rate and fabric clock, which a count of fabric cycles (SEQ_TIMEOUT) is not; that is
why ECO 1 kept the reset value of SEQ_TIMEOUT at 0, and it stays 0.

The first counted window end comes 1 to 3,864 strobes after the core takes mode 3, so the limit falls 14 to 16
frames of strobes after it (15.6 frames of channel bits at most in the runs, where a false lock runs a few
percent off). Every good acquisition reached frame lock within 3.0 frames of tracking: 2,400 acquisitions each at 7,
11 and 15 taps from +-3% on the ASAP7 941 and 833 ps and IHP clocks, and 240 each at 11 and 15 taps with LMS
enabled (runs acq-1 and acq-2). Eight windows leave a factor of 4.7 over that, and hold a
false lock for 14 to 16 frames.

The logic is a four-bit counter, its comparator, one status flop and one synchronizer of two flops, and one more
transition of the sequencer; REVISION reads 32'h0000_0104. The timing loop and the datapath are unchanged, and
the throughput with them.

Latest lock and time-out
------------------------

One attempt from a core reset to frame lock took 13.3 frames at the median and 45.8 at the latest (2,400
acquisitions at 15 taps; 45.3 at 11 taps; run acq-2), which is above the model's 44.7. The plan takes 50 frames
for one attempt, about two windows above the latest seen. An attempt that fails enters TRACK within those 50
frames and returns at most 17 frames of channel bits later, and the next attempt starts from the frequency
detector as the first did, so the latest lock after a core reset is 50 + 17 + 50 = 117 frames. In the runs with
the stepped rate, where up to 90% of first attempts failed, the latest lock came at 66.8 frames. Two failed
attempts in a row would take 67 frames more; at the reset settings a failed attempt comes about once in 2,400,
and none came twice.

No SEQ_TIMEOUT is needed at the reset settings of 1.4. A system that programs one keeps it above one attempt,
50 frames, by the rule of the integration notes (Release 1.4), so that it never ends a good attempt; the
sequencer's timer restarts at each return.

Tests
-----

``tests/unit/run_acquisition.sh`` runs the acquisition bench at 15 taps on the three clock sets: 300
acquisitions whose phase acquisition starts 1.2% to 1.6% off, and 2,400 from +-3%, each of which must reach
frame lock within 117 frames of its core reset (the verdict reads ``sts_frame_lock``), and no return may
come after less than 13 frames of tracking (the bench reads the core's mode). CI runs it on the 1.4 RTL,
where it passes, and on the 1.3 RTL, where the stepped part must fail. ``tests/probes/acquisition_sweep.sh``
measures the figures of this section. The channel bench, coverage and the mutant draw run unchanged on the 1.4
RTL; the bench reads REVISION 32'h0000_0104 (``eco/eco4_test.patch``).

Not run: the acquisition bench at the 66 Mbit/s settings or other rates, and with the channel impairments
beyond noise (DC, asymmetry, gain steps); the lock-in was measured on the ASAP7 1.0625 GHz clocks only.

Layouts of release 1.4
----------------------

Each level is built again by the whole flow from the 1.4 RTL with the settings of 1.3, since the tracking limit
sits in the fabric strip and the core control, which the floorplan and the scan stitch of every level touch. The
RTL synthesizes to 30,262 cells on ASAP7 (1.3: 30,097) and 33,950 on IHP (1.3: 34,184), and all three levels
close without a change of flow (run signoff-18, ``runs/release-14.rst``): setup +14.5, +17.3 ps and +0.085 ns,
hold +11.3, +10.0 ps and +0.031 ns. The 1.2 GHz level places at 61.3%, which stays above the plan's window with
the three attempts of 1.3 (``signoff/pending``).
