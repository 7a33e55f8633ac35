LMS labels from the Viterbi survivor (DR-17), with the crossing detector in every mode
=====================================================================================

The slicer labelled most 2T samples (PR level 0, read at about +-10.6 LSB) as +-14, and sign-error
LMS fitted the taps to those labels, which halved the detector margin and made a DC step cost bits
(runs drift-2 and drift-3). Labels from the Viterbi decisions had raised the margin in run drift-2,
but under the Mueller-Muller detector the timing slipped. This run takes both steps together and
ports them: the LMS error is taken against the PR level of the survivor of state 0000 at depth 8,
and the phase detector keeps the zero-crossing form after frame lock (design review R-2). The
bench then showed two more things to fix in the frequency detector's path, recorded below. DR-17,
R-2, R-3 and R-4 are closed by it; the fourth review (F-1 to F-8) came out of it.

Model first, RTL 20ea656 (the model changes are in the same commit, the drift test's in 362039a).

Design
------

* ``prml_lms_label`` keeps the slicer output of each strobe in a line of nine entries that shifts
  with the survivor memory. When the survivor holds strobe ``k + 8``, bits 8 to 4 of the row of
  state 0000 are the NRZ bits of strobe ``k`` and the four before it, and the error sign and a
  nonzero flag of ``y[k]`` against their PR level go to the equalizer's group queues.
* The update of strobe ``k`` is applied at strobe ``k + 16`` (label depth 8 plus 8 cycles of label
  pipeline, copy and queue write), so the line holds ``EQ_TAPS + 16`` entries and the queues 16.
* ``prml_phase_det`` lost its Mueller-Muller form and the ``frame_lock`` input.
* The frequency detector reads ``raw_y``, the interpolated sample saturated to 7 bits and delayed
  to the slicer's cycle; the taps are held at reset in frequency acquisition (``restore``), and the
  loop filter clears its integrator in the first cycle of each entry into it.
* The reference model does the same, with the updates delayed exactly as in the RTL. The model
  options of the earlier trials stay (``label_depth=0`` gives the slicer labels,
  ``crossing_only=False`` the switch at lock).

Depth
-----

A first trial applied each label's update at once (a delay of depth + 1 strobes), with the
crossing form kept after lock, on the four front-end cases (``measure_figures.py margin``, start
cycle 200):

=====================  ==========================  =======================  =======================
labels                 bit errors (A7 steps,       margin, lock to first    margin, 450 cycles
                       A7 ramps, IHP steps, IHP    step (A7, IHP)           after the step
                       ramps)
=====================  ==========================  =======================  =======================
slicer (release)       18, 0, 2, 0                 24.4, 24.0               4.9, 17.3, 8.8, 30.2
slicer, crossing form  12, 0, 2, 0                 26.0, 24.0               2.0, 17.9, 10.8, 31.4
survivor, depth 16,    1,716, 1,656, 1,978, 0      52.0, 60.0               22.0, 54.0, 46.7, 60.0
Mueller-Muller         (lock lost in three)
survivor, depth 8      0, 0, 0, 0                  66.0, 64.0               39.3, 61.3, 46.7, 72.7
survivor, depth 12     0, 0, 0, 0                  66.0, 64.0               38.6, 61.3, 46.7, 72.7
survivor, depth 16     0, 0, 0, 0                  66.0, 64.0               38.6, 61.3, 46.7, 72.7
survivor, depth 20     0, 0, 0, 0                  66.0, 64.0               38.6, 61.3, 46.7, 72.7
slicer, leak 16        0, 0, 0, 0                  46.0, 42.0               14.6, 46.6, 24.2, 44.7
=====================  ==========================  =======================  =======================

Every depth from 8 to 20 gives the same result within 1 LSB, so these cases cannot rank them, and
depth 8 was taken as the cheapest. With the RTL's delay of 16 strobes the model gives the depth-12
row of the table to the last digit (final design, also after the changes below).

Bench
-----

``signoff run ... --only lock,design,bench``, each kit with its own ``--out``:

========  ============================================  ==============================  ==============
step      change                                        ASAP7 (18 runs)                 IHP (16 runs)
========  ============================================  ==============================  ==============
bench 1   survivor labels, crossing detector            fd_plus, fabric_reset,          fd_plus,
                                                        sync_loss fail                  fabric_reset,
                                                                                        sync_loss fail
bench 2   frequency detector on the raw samples         fabric_reset fails              fd_plus,
                                                                                        sync_loss fail
bench 3   taps held at reset in frequency acquisition   all pass                        fd_plus fails
bench 4   integrator cleared on entry into it           all pass                        all pass
========  ============================================  ==============================  ==============

In bench 1 the snapshot after acquisition read a longest run of 600 against 576 +- 16 (ASAP7
fd_plus), and every reacquisition (RESTART, fabric reset, loss of sync) failed to lock in time: on
the adapted PR(1,2,2,2,1) shape the 2T runs read near zero and the 9T of a sync reads long. With
the detector on the raw samples (bench 2), a reacquisition still started from the adapted taps.
With the taps held (bench 3), the IHP fd_plus run after its RESTART read, with a monitor bound
into the core for this run only::

   DBG 24435 mode 3 -> 1 integ 114808
   DBG 25337 fd run_error -7 longest 583 mode 1 integ 114760
   DBG 29532 fd run_error -2 longest 578 mode 1 integ 114746
   DBG 33726 fd run_error -6 longest 582 mode 1 integ 114742
   DBG 37921 fd run_error -8 longest 584 mode 1 integ 114730
   DBG 42116 fd run_error -3 longest 579 mode 1 integ 114714
   DBG 46311 fd run_error -4 longest 580 mode 1 integ 114708

At the tracked frequency the 9T of the raw samples reads 578 to 584, outside the settled band
more often than not, and FD_SETTLED came only after six windows (frame lock 30,000 cycles after
the RESTART, where the case's samples ran out). The first acquisition starts from the nominal
word, where the case's offset happens to cancel this reading (573, 575). Clearing the integrator
makes every acquisition start there (bench 4). The reading itself is the detector bias of design
review R-5 and F-2, which this change leaves as it was.

In bench 4 the eight ASAP7 pending rows (front_end_steps and front_end_ramps on the bench and
both gate-level runs, coverage and mutants) matched nothing and were removed. The throughput
figures are unchanged (894 and 914).

Drift test
----------

``MODEL=1 tests/unit/run_drift.sh`` (5.87 million samples, 5.27 million bits after lock):

=============================  ==========  =============  ==============  =====================
run                            lock drops  worst centre   largest tap     timing phase, locked
                                           of gravity     (from centre)   rows (bits)
=============================  ==========  =============  ==============  =====================
RTL common pair, +0.1          0           -0.054         +-2             0.000 to 0.059
RTL common pair, -0.1          0           -0.111         +-2             -0.008 to 0.031
RTL free pair, +0.1            4           -0.109         0               walks 188 bits
RTL free pair, -0.1            4           0.045          0               walks 15,893 bits
model common pair, +-0.1       0, 0        -0.111, -0.052
model free pair, +-0.1         5, 4        0.052, -0.110
=============================  ==========  =============  ==============  =====================

With the slicer labels the same test lost frame lock 2 to 6 times per run (run drift-1). The taps
now settle slowly into a symmetric shape whose largest pair is at +-2 (common pair, +0.1)::

   ROW   kbits lock  main     cog    phase   |e|   c-3   c-2   c-1    c0   c+1   c+2   c+3
   ROW    800.0  yes     0  -0.030    0.037  8.31   192  -207    84   263    84  -207   184
   ROW   2400.0  yes     2   0.002    0.055  9.98   212  -286   177   180   177  -288   212
   ROW   4800.0  yes     2   0.012    0.048  9.46   195  -268   186   152   186  -270   197

The profile check required the largest tap at the centre as well as a centre of gravity within
0.25 tap. With these labels 42 of 52 locked rows failed it for the first reason alone, while the
centre of gravity stayed within 0.06 tap and the phase within 0.06 bit, so the check now judges the
centre of gravity alone and still prints the largest tap (commit 362039a). The bad input, the pair
beside the centre adapting on its own, no longer moves the centre of gravity past 0.25 tap, because
the large outer taps dominate it; it fails on lock (4 drops per run, the timing walking by whole
bits), and the script now expects that. ``|e|`` is now the mean error against the survivor labels.

Front-end study and timing hits
-------------------------------

The 24 runs of the front-end study (seeds 15 to 26, both top rates, +1% frequency error, DC 5,
asymmetry 0.05, 50 frames) with all three steps, and the same runs without steps, final model:

==========================  ==========================  ==========================
                            slicer labels (drift-2)     survivor labels
==========================  ==========================  ==========================
step runs with bit errors   18 of 24 (116 bits)         0 of 24
runs without steps          0 of 24                     0 of 24
lock losses                 0                           0
==========================  ==========================  ==========================

``measure_figures.py hit --kit K --seeds 4`` (four hit instants per step, as in run pd-1):

======  ==============================  ==============================  ======================
kit     +-0.25 bit                      +-0.4 bit                       +-0.5 bit
======  ==============================  ==============================  ======================
ASAP7   8 back in 290 to 1,388 bits,    8 back in 892 to 1,476 bits,    6 back; 2 of the -0.5
        no bit error                    no bit error                    lost lock (2,171 bits)
IHP     8 back in 261 to 728 bits,      8 back in 905 to 1,141 bits,    6 back; 1 at each sign
        no bit error                    no bit error                    lost lock
======  ==============================  ==============================  ======================

Under the Mueller-Muller detector every 0.4 and 0.5 bit hit parked the loop half a bit off until
frame lock dropped (run pd-1). A hit of exactly half a bit has no right direction.

S-curve on adapted taps
-----------------------

``measure_figures.py scurve --kit K --taps K_workload --channel dc_asym --seeds 2``, with the final
taps of the workload case (about 45 frames of the survivor labels, ASAP7
``[-13, -18, 63, -33, 10, 252, 10, -32, 62, -19, -11]``). The crossing form keeps one stable point
(+0.005 bit on ASAP7, +0.003 on IHP), and its only other zero is the unstable one at half a bit.
Its slope at 0 is about 9 to 10 LSB per bit against 15 at the reset taps, and its peak 1.9 LSB
against 4.4 to 5.3, so the loop's gain in tracking falls by about a third on these taps (design
review F-7). The taps of the long drift runs, whose outer pairs are three times larger, were not
measured.

Unit tests
----------

* ``tests/unit/run_timing_loop.sh``: the chain now holds the Viterbi units and the label unit, and
  the model check compares the labels too (15,142 at 11 taps, 7,148 at 15 taps), with the
  equalizer, slicer, phase and frequency detectors and the loop filter, cycle for cycle. The
  latency step now runs from -30 to 100 so that the output crosses zero; 18 cycles in all 16
  alignments, 12 of which wait one strobe without a crossing and four wait two cycles, and 25
  through the centre tap. With a limit of 17 it fails.
* ``tests/unit/run_detector.sh``: ``eq_tb`` drives a label six cycles after each strobe, with a
  random error sign, and its reference applies the update of strobe ``k`` at strobe ``k + 16``;
  4,182 strobes and 2,735 updates compared, and it fails with a bad reference sum.
* ``model/test_model.py`` passes on all 12 cases. The cases' samples and frames are unchanged;
  ``make_cases.py`` regenerated the register files, and three changed (the dc_asym_gain cases now
  record 0 model bit errors where they recorded 18 and 2, and asap7_workload locks one cycle
  earlier).

Not run
-------

* Gate-level simulation, coverage, mutants and timing of this RTL are those of the release run
  signoff-6, not of this record.
* The S-curve on the converged taps of the long runs, and at other noise levels.
* A frequency-detector bias fix (F-2, R-5), and the raw sample in the phase detector during
  acquisition (F-3).
