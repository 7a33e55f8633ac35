Frequency hand-over and the sync 2T (review findings R-5 and R-7), model only
=============================================================================

We measured two minor findings of the third design review in the reference model. For R-5 we ran
1,014 frequency acquisitions from offsets spread over +-3% at the top rates of both kits and logged
the frequency error left when the sequencer leaves FREQ_ACQ. For R-7 we looked for lost crossings of
the sync 2T on the twelve committed cases, and then removed each 2T that follows an 8T from the
detector's run list to see what one such window does to the frequency step.

Both findings hold in part. About 1.2% of acquisitions hand over beyond +1.25%, all of them on the
positive side. On ASAP7 every one of them still reaches frame lock without a time-out, but on IHP
two of six do not lock at all, and the phase loop pulls the NCO further away, so only a sequencer
time-out can recover them (``SEQ_TIMEOUT`` is 0 in every case and in the register rules). No sync
2T lost its crossings on the committed cases. When one is removed, the window moves the step toward
a slower NCO by up to 22 LSB (2.35%), and in 6 of 28 acquisition windows it reverses the step.

No RTL, case file or register default was changed. The model has one new option,
``Model(..., record_runs=True)``, which keeps every run of the frequency detector with its strobe
and ``q``. It is off by default, and with it off ``model/test_model.py`` passes on all twelve
committed cases.

Hand-over residual (R-5)
------------------------

Command: ``python3 model/measure_figures.py handover --rate RATE --seeds 2000 --minutes 40``, one
process per kit, about 40 minutes each on one core. Each run draws its offset uniformly from -3% to
+3% and the channel phase uniformly over one bit (both from the run's seed), plays 32 frames, starts
the sequencer at cycle 200 with the register rules of the rate and no time-out, and gives the error
of the data rate against the NCO (positive when the data run faster) at the exit from FREQ_ACQ. The
step of the window that set FD_SETTLED is still pending at that cycle and is included.

=============================== ====================== ======================
figure                          ASAP7 950 Mbit/s       IHP 160 Mbit/s
=============================== ====================== ======================
acquisitions                    512                    502
handed over within 32 frames    511                    502
residual, smallest              -0.73%                 -0.65%
residual, 5th percentile        -0.23%                 -0.17%
residual, median                +0.35%                 +0.36%
residual, mean and sd           +0.37%, 0.35%          +0.36%, 0.35%
residual, 95th percentile       +0.95%                 +0.94%
residual, 99.5th percentile     +1.28%                 +1.29%
residual, largest               +1.48%                 +1.74%
beyond +-1.0%                   22                     16
beyond +-1.25%                  6 (1.17%)              6 (1.20%)
95% interval (Wilson)           0.54% to 2.54%         0.55% to 2.58%
hand-over frame, median / 99%   7.8 / 20.5             7.8 / 23.7
frame lock, median              11.7 frames            11.8 frames
no frame lock in 32 frames      2                      3
=============================== ====================== ======================

Residuals by band (count of runs)::

   band (%)          ASAP7   IHP
   -0.75 to -0.50      2       5
   -0.50 to -0.25     19      12
   -0.25 to  0        44      65
    0    to +0.25    134     110
   +0.25 to +0.50    136     150
   +0.50 to +0.75    110      95
   +0.75 to +1.00     44      48
   +1.00 to +1.25     16      11
   above +1.25         6       6

The residuals lie between -0.73% and +1.74%, centred at +0.36%, which is wider on the positive
side than the plan's hand-over band, and nothing came near -1.25%. The runs beyond +1.25%:

======== ======== ========== ========== ============================================
kit      seed     offset     residual   outcome, no time-out
======== ======== ========== ========== ============================================
ASAP7    1078     +2.37%     +1.48%     frame lock at frame 9.8
ASAP7    1101     +2.33%     +1.33%     frame lock at frame 9.8
ASAP7    1285     -1.47%     +1.30%     frame lock at frame 16.3
ASAP7    1111     +2.16%     +1.27%     frame lock at frame 9.8
ASAP7    1189     +2.03%     +1.26%     frame lock at frame 9.8
ASAP7    1471     +2.91%     +1.25%     frame lock at frame 9.8
IHP      1432     +2.61%     +1.74%     no lock, NCO at +3.94% after 32 frames
IHP      1041     +2.41%     +1.33%     no lock, NCO at +4.73% after 32 frames
IHP      1187     +2.07%     +1.31%     frame lock at frame 9.8
IHP      1453     +0.84%     +1.27%     frame lock at frame 15.9
IHP      1348     +2.13%     +1.26%     frame lock at frame 9.8
IHP      1231     +2.99%     +1.26%     frame lock at frame 9.7
======== ======== ========== ========== ============================================

The two IHP failures hand over near frame 6 and then spend 26 frames in phase acquisition and
tracking without a sync hit. Their integrators end further from the data rate than at hand-over
(the last column gives the residual at the end of the run), so the phase loop did not pull in with
slips but walked away. With ``SEQ_TIMEOUT`` at 0 the sequencer waits in TRACK for good. The other
three runs without lock are not hand-over failures: one ASAP7 run (seed 1200, +0.46%) never settled
in 32 frames, and one of each kit (seeds 1023 and 1379) settled only near frame 30 with a residual
below 0.5%, which leaves too few frames to lock.

Hand-overs from 1.0% to 1.25% all locked, in 7.9 to 26.8 frames. Lock time does not grow with the
residual within the band, because the large residuals come mostly from large positive offsets,
which settle early.

Sync 2T (R-7)
-------------

Command: ``python3 model/measure_figures.py sync --cases CASES`` with all twelve committed cases.
The model runs each case as ``test_model.py`` does, with ``trace`` and ``record_runs`` on. Every
crossing is placed in channel bits from the strobe's cycle and fraction (the equalizer output of a
strobe is the sample of five strobes before, taken at ``cycle - 3 - fraction / 64`` while the taps
are at reset) and matched to the written transitions within half a bit. In frequency acquisition the
crossings lie within -0.23 to +0.21 bit of their transitions (1st to 99th percentile,
sg13g2_fd_plus). The command stops
with an error when the windows recomputed from the run list differ from the model's own readings.
It did so once, as intended, with the windows shifted by 400 strobes.

======================== ======= ============ =========== ============== ==================
case                     syncs   after an 8T  2T lost     transitions    smallest 2T peak
                                                          without a      after an 8T (LSB)
                                                          crossing
======================== ======= ============ =========== ============== ==================
asap7_workload           52      23           0           0 of 28,433    10
asap7_lowrate            18      9            0           0 of 10,076    11
asap7_fd_plus            21      9            0           0 of 11,787    11
asap7_fd_minus           21      9            0           0 of 11,714    10
asap7_dc_asym_gain       28      13           0           0 of 15,434    13
asap7_front_end_ramps    28      13           0           0 of 15,434    13
sg13g2_workload          52      23           0           0 of 28,433    8
sg13g2_lowrate           17      9            0           0 of 9,557     11
sg13g2_fd_plus           13      3            0           0 of 7,472     10
sg13g2_fd_minus          15      7            0           0 of 8,542     11
sg13g2_dc_asym_gain      30      13           0           0 of 16,504    8
sg13g2_front_end_ramps   30      13           0           0 of 16,504    9
======================== ======= ============ =========== ============== ==================

No crossing of any kind was lost, over 325 syncs and 179,890 transitions, in every mode. The 2T
after an 8T peaks at 8 LSB or more (case means 12.7 to 14.8 LSB), so the noise of the model
channel (1.5 LSB rms before the AGC) does not remove it. Note that the cases are fewer than they look: the
two kits use the same data seeds, and dc_asym_gain and front_end_ramps have the same samples up to
their first step, which comes after lock.

The detector forms its crossings from the sign of the equalizer output, so they alternate and
cannot be lost one at a time. A 2T that fails to cross removes both of its crossings, and the run
in front, the 2T and the run after it read as one. This joined run is the sum of the three runs as
read, because each run is the difference of its crossing positions, so the command joins them in
the run list and recomputes the window. Two shapes occur, by the hash bit of the sync:

* hash 1 (8T, 2T, 2T, 9T, 9T): the joined run reads 11.6T to 12.2T and pairs with the first 9T.
* hash 0 (8T, 2T, 9T, 9T): the joined run reads 18.8T to 19.2T and pairs with the second 9T.

In both, one 9T reaches the window without its partner, so the pair rule no longer takes the
shorter of the two. The first 9T after a 2T read 8.84T to 9.22T in strobe units. No merged run of
9.6T arises. Over the ten distinct cases (front_end_ramps left out):

======================== ======== ========= ============================ ==============
windows with one         joined   reading   change of ``run_error``      step reversed
2T removed                        changed   (LSB), median and largest
======================== ======== ========= ============================ ==============
all modes, hash 1        69       33        -6, -22                      10
all modes, hash 0        49       23        -7, -14                      8
FREQ_ACQ only            28       20        -9, -22                      6
======================== ======== ========= ============================ ==============

Every change lowers ``run_error``, so a window with a removed 2T always steps toward a slower NCO.
At KF = 2 one LSB is 0.107% (IHP) to 0.109% (ASAP7) of frequency, so the largest change is 2.35%.
One example, sg13g2_dc_asym_gain window 0 at +1% offset: the window reads +13 (a step of +1.39%) as
played and -9 (-0.96%) with the 2T removed.

What was not run
----------------

* Acquisitions at 66 Mbit/s, where the plan gives the phase loop a lock-in of 2% (IHP) and 3%
  (ASAP7). A frame takes 2.4 times the samples of the top rate on IHP and 14 times on ASAP7, and
  the time went to the top rates.
* Any acquisition with ``SEQ_TIMEOUT`` set, so the recovery of the two IHP failures by a time-out
  is expected from the interface rules and not measured.
* The same failing acquisitions played longer. ``channel.make_run`` draws its noise after all the
  frames, so a longer run gives a different channel, and the 80-frame reruns were not used.
* The review's candidate fix (three windows, or a band of 3 LSB) and any RTL run.
* A channel on which the sync 2T is actually lost. The R-7 window figures come from joining runs
  in the recorded run list, not from a signal that failed to cross.
