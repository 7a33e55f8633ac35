Phase detector S-curve and timing hits after frame lock (R-2), model only
=========================================================================

We measured the Mueller-Muller detector of the reference model open loop, as an S-curve over one
bit, and closed loop, with a timing hit after frame lock. R-2 of the design review (Third
review) holds in the model. With the taps that LMS has adapted by frame lock, the detector has a
second stable point half a bit away and unstable points at +-0.28 bit on both kits, the figures
that the review took from an idealized signal. Every hit of 0.4 or 0.5 bit parks the loop 0.46
to 0.48 bit off, and the loop stays there until frame lock drops at the third missed sync, 5,500
to 5,800 bits after the hit. Hits of 0.25 bit come back in 136 to 801 bits, except one of eight
on IHP, which parks as well.

The crossing form kept after frame lock (a model option, not in the RTL) came back from every
0.25 and 0.4 bit hit within 922 bits without a lock loss, and its steady timing jitter was half
that of the Mueller-Muller form.

Method
------

The offset is the strobe instant less the nearest bit centre of the channel model, in bits, and
positive when the strobe is late. It is taken from the interpolator fraction of each strobe and
the sample times of the channel, with ``p2`` the sample of three cycles before the strobe. Because
a positive detector output moves the strobes earlier, a stable point is a zero where the output
rises with the offset. The origin checks out two ways: the crossing form's zero falls within
0.009 bit of it, and the closed loop settles at -0.002 to +0.004 bit.

* S-curve: ``python3 model/measure_figures.py scurve --kit K --taps T --channel C --seeds 2``. The
  NCO runs at its nominal step with no correction, the DC and gain loops run, LMS is off and the
  taps are held. Each of 32 offsets from -0.5 to +0.47 bit is one run of 8 frames at the kit's top
  rate with no frequency error (two seeds), and the first 2,000 strobes are dropped. Within a run
  the offset varies by 0.004 bit rms. Channels: clean (noise 1.5 LSB, as the fd cases) and dc_asym
  (DC 5 LSB, asymmetry 0.05, as the dc_asym_gain case). Taps: reset, the final taps of the
  committed fd_plus case (about three frames of LMS) and those of the workload case (about 45
  frames).
* Hits: ``python3 model/measure_figures.py hit --kit K --seeds 4 [--crossing-only]``. The channel
  of the dc_asym_gain case (+1% frequency error, DC 5, asymmetry 0.05, seed 15) without its
  front-end steps, default registers, sequencer start at cycle 200. Three frames after the model
  locks, the read signal jumps ahead by the step from one sample on (``phase_steps`` of the
  channel settings), at four instants 97 samples apart. The run goes on for 12 frames. A strobe
  counts as back when it sits within 0.05 bit of the phase held in the frame before the hit, for
  500 strobes in a row. The position held 1,000 to 4,000 strobes after the hit shows a parked loop.
* ``model/test_model.py`` on all 12 committed cases, options off.

S-curve
-------

Mean detector output in LSB on ASAP7, clean channel, every second offset. IHP reads within 0.36
LSB of ASAP7 at every offset, with every tap set and both channels.

=========  ===========  =============  ==============  ==========  ==========
offset     M-M, reset   M-M, fd_plus   M-M, workload   crossing,   crossing,
(bits)     taps         taps           taps            reset taps  fd_plus
=========  ===========  =============  ==============  ==========  ==========
+-0.500    +0.01        -0.01          -0.28           +0.17       -0.04
-0.438     +0.75        +2.27          +1.76           -4.45       -3.46
-0.375     +1.31        +3.14          +2.83           -5.29       -4.80
-0.313     -0.66        +1.30          +1.91           -4.65       -4.56
-0.250     -2.44        -1.53          -0.52           -3.75       -3.71
-0.188     -1.29        -3.51          -3.16           -2.83       -2.80
-0.125     -1.08        -4.02          -4.28           -1.90       -1.88
-0.063     -1.83        -2.71          -3.13           -0.96       -0.94
0.000      -0.05        -0.06          -0.50           -0.02       -0.01
+0.062     +1.74        +2.67          +2.41           +0.92       +0.93
+0.125     +1.04        +4.02          +4.09           +1.86       +1.86
+0.187     +1.15        +3.52          +3.60           +2.80       +2.80
+0.250     +2.35        +1.41          +1.31           +3.71       +3.71
+0.312     +0.78        -1.33          -1.32           +4.60       +4.52
+0.375     -1.22        -2.94          -2.59           +5.27       +4.81
+0.437     -0.76        -2.25          -2.22           +4.47       +3.50
=========  ===========  =============  ==============  ==========  ==========

Zeros of the Mueller-Muller curve, all 32 offsets, and its slope (LSB per bit, fitted within
0.07 bit of each stable point):

=======  ========  ========  ================  ================  ===========  ===========
kit      taps      channel   stable points     unstable points   slope at 0   slope at 0.5
=======  ========  ========  ================  ================  ===========  ===========
ASAP7    reset     clean     +0.001, +0.499    -0.328, +0.332    31           12
ASAP7    reset     dc_asym   +0.001, -0.497    -0.332, +0.336    28           11
ASAP7    fd_plus   clean     +0.001, -0.500    -0.283, +0.283    44           37
ASAP7    fd_plus   dc_asym   +0.000, -0.499    -0.282, +0.279    43           36
ASAP7    workload  clean     +0.010, -0.492    -0.262, +0.280    45           33
ASAP7    workload  dc_asym   +0.009, -0.491    -0.259, +0.279    44           31
IHP      reset     clean     -0.000, +0.498    -0.329, +0.332    32           13
IHP      reset     dc_asym   +0.001, +0.497    -0.335, +0.336    28           12
IHP      fd_plus   clean     -0.004, +0.495    -0.290, +0.282    44           35
IHP      fd_plus   dc_asym   -0.004, +0.495    -0.286, +0.279    43           34
IHP      workload  clean     +0.007, -0.493    -0.270, +0.282    45           31
IHP      workload  dc_asym   +0.006, -0.494    -0.267, +0.280    44           29
=======  ========  ========  ================  ================  ===========  ===========

The crossing form has one stable point (-0.003 to +0.009) in every run. It rises monotonically
from about -0.37 to +0.37 bit, with peaks of 4.4 to 5.3 LSB, and has a slope of 15 LSB per bit at
0.

At reset taps the second stable point is weak (slope 12 against 31 at 0) and the range around 0
reaches +-0.33 bit. LMS runs for at least three frames in tracking before frame lock, so the
adapted columns are the ones that apply after lock. There the curve is close to a sine of period
half a bit, the range around 0 is +-0.26 to +-0.29 bit, and the point half a bit away is nearly
as stiff as the right one (29 to 37 LSB per bit against 43 to 45). The slope at 0 with adapted
taps, 43 to 45 LSB per bit, is the Mueller-Muller gain that R-4 estimated (45).

Timing hits after frame lock
----------------------------

Four hit instants per row. The bit errors are those of the frames sent after the hit. Without a
hit (step 0) both forms give no bit error and no lock loss in the same runs.

======  =====  ==============================  ============================  ===============
kit     step   Mueller-Muller (present RTL)    crossing form after lock      bit errors,
        bits                                   (trial)                       M-M / crossing
======  =====  ==============================  ============================  ===============
ASAP7   +0.25  4 back in 285 to 540 bits       4 back in 151 to 183 bits     0-8 / 0-14
ASAP7   -0.25  4 back in 136 to 524 bits       4 back in 476 to 650 bits     0-18 / 0-2
ASAP7   +0.40  4 parked, lost at 5,533-5,795   4 back in 726 to 867 bits     1,594-1,724 /
                                                                             2-16
ASAP7   -0.40  4 parked, lost at 5,533-5,795   4 back in 824 to 922 bits     1,432-1,554 /
                                                                             0-8
ASAP7   +0.50  4 parked, lost at 5,533-5,795   3 back in 1,032 to 1,075,     1,572-1,730 /
                                               1 back a bit off and lost     38-54, 2,190
ASAP7   -0.50  4 parked, lost at 5,533-5,795   2 back in 973 to 1,098,       1,404-1,544 /
                                               2 back a bit off and lost     14-46, 2,157
IHP     +0.25  3 back in 204 to 569 bits,      4 back in 163 to 579 bits     0-4, 1,456 /
               1 parked, lost at 5,707                                       0-2
IHP     -0.25  4 back in 531 to 801 bits       4 back in 156 to 708 bits     0-2 / 0-2
IHP     +0.40  4 parked, lost at 5,527-5,796   4 back in 730 to 811 bits     1,428-1,554 /
                                                                             0-16
IHP     -0.40  4 parked, lost at 5,527-5,796   4 back in 804 to 906 bits     1,432-1,470 /
                                                                             0-8
IHP     +0.50  4 parked, lost at 5,527-5,796   1 back in 1,010 bits,         1,486-1,604 /
                                               3 back a bit off and lost     30, 2,168-2,186
IHP     -0.50  4 parked, lost at 5,527-5,796   3 back in 983 to 1,073,       1,422-1,460 /
                                               1 back a bit off and lost     18-24, 2,163
======  =====  ==============================  ============================  ===============

A parked loop holds 0.46 to 0.48 bit from the phase before the hit, of either sign, which is the
same point. A hit of 0.4 bit moves the strobes past the unstable point at 0.28, and the detector
then pushes them on to the second stable point. Frame lock drops at the third missed sync, and the
model reacquires from frequency acquisition. Lock returns 20,983 to 21,252 bits after the hit in
all 17 parked IHP runs and in 7 of the 16 ASAP7 runs. The other nine did not lock again within the
12 frames (about 23,000 bits) that were run. Our reading of the parked IHP run at 0.25 bit is
that the restoring output at 0.25 bit is only a third of its peak (1.4 LSB), so the loop's own
overshoot and the noise carry it over 0.28. This was not traced further.

A hit of exactly half a bit has no right direction for any detector. The crossing form comes back
to a whole bit in about 1,000 bits, but in 7 of 16 runs to the neighbouring bit, and frame lock
then drops at the third missed sync as with the parked loop.

The crossing form does not cost timing jitter in these runs. Over the frame before the hit the
strobes vary by 0.007 to 0.008 bit rms with it, against 0.013 to 0.017 bit with the
Mueller-Muller form, and neither gives a bit error without a hit. This runs against the lower
jitter that the plan (Phase detector) gives as the reason for the switch at lock. Our reading is
that the tracking gains, derived for the crossing form's 15 LSB per bit, give the loop three times
the bandwidth with the Mueller-Muller form's 43 to 45, which is the gain question of R-4. The gains
were not varied to check this.

Answer to R-2
-------------

Confirmed in the reference model on both kits and both channels. With the
adapted taps that apply after frame lock, the Mueller-Muller detector has stable points at 0 and
at half a bit and unstable points at +-0.26 to +-0.29 bit. A timing hit of 0.4 bit or more after
frame lock parks the loop half a bit off in 32 of 32 runs, with about 1,400 to 1,700 bit errors,
until frame lock drops three frames later. Reacquisition then takes about another 15,450 bits
where it came within the run. The crossing form kept after lock removes the second stable
point in these runs, and halves the jitter at the present tracking gains.

Model options
-------------

Both are off by default, and with them off the model is unchanged. ``model/test_model.py`` passes
on all 12 committed cases with the lock cycles of the cases' table. With ``phase_steps`` empty
the channel gave the same samples as before the change for the two settings compared (six frames
each).

===============================  ==========================================================
option                           effect
===============================  ==========================================================
``ChannelSettings.phase_steps``  list of (sample, bits): from that sample on, the read signal
                                 is taken that many bits later in the data
``Model(crossing_only=True)``    the phase detector keeps the crossing form after frame lock
                                 (not in the RTL)
===============================  ==========================================================

Not run
-------

* No RTL, bench or gate-level run. The crossing form after lock is not in the RTL.
* The candidate with hard-bit decisions, ``y[k-1] * b[k] - y[k] * b[k-1]``, was not modelled.
* The S-curve was not measured with Viterbi decisions, with more noise, or at 66 Mbit/s.
* The hits were made by a jump in the read signal only, not by an NCO phase jump, and all of them
  three frames after lock on one channel seed per kit. No hit before lock or during the DR-17 tap
  drift was run.
* The jitter was not turned into a detector margin or a bit error rate, and the loop gains were
  not derived again or varied for either form.
* The nine ASAP7 runs that had not locked again after 12 frames were not run longer.
