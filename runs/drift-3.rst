Reliability-gated LMS against the slicer labels (DR-17), model only
===================================================================

We tried a gate on the sign-error LMS in the reference model: a strobe updates the taps only when
its slicer error is within a bound, so that the 2T samples that the slicer labels +-14 should no
longer drive the taps. The gate was run alone with three bounds and together with the leak of run
drift-2 (one leak step every sixteenth LMS strobe). Neither form is worth porting to the RTL. Alone,
the gate slows the fault down but lets the taps run away over millions of bits, and the drift
samples lose frame lock 1 to 61 times. With the leak, the leak wins and the taps stay within one
step of reset, and the timing loop slips on cases that the leak alone decodes. DR-17 stays open, and
the leak of run drift-2 remains the better of the measured candidates.

The option is in the model and off by default (``Model(..., lms_bound=B, lms_leak=N)``, and
``--lms-bound``, ``--lms-leak`` on ``model/measure_figures.py`` and ``tests/unit/drift_model.py``).
With both at 0 the model is unchanged: the four cases give the figures of run drift-2 to the last
digit, and ``model/test_model.py`` passes on every committed case. No RTL and no case file was
changed.

Choice of the bound
-------------------

The levels are 14 LSB apart and the slicer thresholds sit halfway, so a slicer error is at most 7.
A 2T sample (PR level 0) reads about 10.6 LSB and is labelled 14 with an error of -3.4. The three
bounds follow from that:

* 3, the widest bound that drops a 2T sample at its nominal read (3.4 from the label).
* 2, half that distance rounded up (1.7), so that a 2T sample must read 1.4 LSB above nominal to
  pass.
* 1, the distance less one standard deviation of the 2T reads (3.4 - 2.3 = 1.1). It is also the
  tightest bound that still adapts, because an error of 0 never updates.

The premise was that the samples with a right label sit near it. The readings from lock to the first
step of asap7_dc_asym_gain, with the PR level taken from the Viterbi path, show that this holds for
no level of this channel::

   PR level   read (taps at reset)   right label   read (taps adapted)   right label
      0         +-10.65, sd 2.3         3.5%          +-13.07, sd 2.2        0.1%
    +14        +16.56, sd 3.6          87.6%         +15.36, sd 2.4         98.5%
    +28        +38.39, sd 2.1           1.6%         +39.53, sd 2.1          0.0%
    +42        +45.06, sd 2.5          92.4%         +42.41, sd 2.3         99.2%
    +56        +51.57, sd 2.0          94.8%         +45.59, sd 2.6         14.2%

The 3T centre (level 28) reads 38 and is labelled 42 nearly always, and the long runs read 6 LSB
short of 56. Every level carries a bias of 2.5 to 10.6 LSB against the PR target, so the distance to
the label does not tell a right label from a wrong one. The 2T reads also spread far enough that the
gate passes part of them. Shares of the LMS updates in the same stretch, taps held at reset:

=====================  ================  ===================  ======================
bound                  strobes that      updates with a       2T samples that
                       update            wrong label          update
=====================  ================  ===================  ======================
none (present LMS)     94.2%             34.7%                95.9%
3                      45.6%             29.7%                48.8%
2                      27.9%             28.0%                28.6%
1                      12.7%             27.3%                13.3%
=====================  ================  ===================  ======================

The gate takes away updates of every kind at much the same rate, so the share with a wrong label
only falls from 35% to 27%. With the taps adapted it falls from 42% to 40%.

Results on the cases
--------------------

``python3 model/measure_figures.py margin --lms-bound B --lms-leak N``, start cycle 200. The model
has no case named front_end_steps; the bench plays the dc_asym_gain samples under that name. The
margin before the step is the same for the two cases of a kit, because their samples agree up to
the first step.

In the table, A7 is ASAP7 and IHP is sg13g2; each cell of four gives dc_asym_gain (steps) and
front_end_ramps of ASAP7, then the same of IHP.

=====================  ================  ===========  ==============  ========================
LMS variant            bit errors        lock losses  margin, lock    margin, 450 cycles
                                                      to first step   after the step
                                                      (A7, IHP)
=====================  ================  ===========  ==============  ========================
present LMS            18, 0, 2, 0       0, 0, 0, 0   24.4, 24.0      4.9, 17.3, 8.8, 30.2
gate 3                 18, 0, 2, 0       0, 0, 0, 0   26.0, 24.0      4.0, 19.9, 8.8, 30.2
gate 2                 14, 0, 2, 0       0, 0, 0, 0   32.0, 28.0      0.0, 23.9, 11.5, 34.0
gate 1                 6, 0, 0, 0        0, 0, 0, 0   40.0, 34.0      2.8, 35.3, 13.4, 38.0
leak 16 (drift-2)      0, 0, 0, 0        0, 0, 0, 0   38.0, 42.0      12.6, 48.0, 22.9, 44.7
gate 3, leak 16        10, 0, 0, 0       0, 0, 0, 0   44.0, 42.0      4.8, 35.3, 25.4, 46.7
gate 2, leak 16        2,736, 2,738,     1, 1, 0, 0   2.0 (slip),     2.7, 44.6, 28.7, 47.4
                       0, 0                           44.0
gate 1, leak 16        0, 0, 1,590,      0, 0, 0, 0   42.0, 44.0      10.6, 46.0, 27.4, 48.7
                       1,592
=====================  ================  ===========  ==============  ========================

With the gate alone the margin before the step rises from 24 to 26, 32 and 40 as the bound
narrows, and the taps stay smaller (asap7_dc_asym_gain ends at c0 251 and c+-1 -5 with bound 1,
against 262 and -24), but the DC step still costs bits on ASAP7. With the leak as well, the
margin before the step is 42 to 44, and the taps sit within one step of reset. Two of the three
bounds then slip by a bit. With bound 2 the ASAP7 cases slip before the first step (frames 12 to
14 carry 570 to 733 bit errors each) and lose frame lock at cycle 34,307. With bound 1 both IHP
cases slip in frame 28, well after the second step, with no lock loss. With the taps held exactly
at reset (``lms_enable`` off) asap7_dc_asym_gain decodes without error, so the data do not force
the slip. The timing loop is marginal on a response this close to the reset taps, as the two
slips with the taps held in run drift-2 showed.

Drift samples and long runs
---------------------------

``tests/unit/drift_model.py`` on the samples of ``tests/unit/drift_vectors.py`` (5.87 million
samples, 5.3 million bits, common pair), with the phase-detector offset 0, +0.1 and -0.1 LSB. Each
run took 4.3 to 5.8 minutes, so every offset was run. The long runs are the 24 runs of the front-end
study without steps (seeds 15 to 26 at the top rate of each kit, +1% frequency error, DC 5,
asymmetry 0.05, 50 frames), the set in which the leak lost 188 bits.

=====================  =======================  ==================  =========================
LMS variant            drift lock losses        taps at the end,    long runs with bit
                       (offset 0, +0.1, -0.1)   offset 0 (c0, c-1)  errors, of 24
=====================  =======================  ==================  =========================
present LMS            30, 13, 13 (drift-1/2)   not run             0
gate 3                 57, 30, 31               378, -173           0
gate 2                 46, 53, 61               362, -159           0
gate 1                 2, 5, 1                  319, -108           0
leak 16 (drift-2)      0, 0, 0 (drift-2)        not run             1 (188 bits)
gate 3, leak 16        0, 0, 2                  255, -1             0
gate 2, leak 16        0, 2, 1                  255, -1             2 (2,725 bits with a
                                                                    lock loss, 912 bits)
gate 1, leak 16        1, 2, 1                  255, -1             1 (934 bits)
=====================  =======================  ==================  =========================

With the gate alone, every loss with bound 1 comes after 5.2 million cycles, and with bounds 2
and 3 the first loss comes between 1.1 and 2.1 million cycles. With the gate and the leak, the
losses fall at the same places in the samples in several runs (cycle 5,722,962 in five of them),
which points to the timing loop on a nearly fixed response rather than to the offset. The long-run
errors with the leak are all in ASAP7 runs (seeds 15 and 17 with bound 2, seed 17 with bound 1,
seed 25 with the leak alone).

The rows of the drift test show what the gate does over a long run. With bound 2 and no leak, at
offset 0::

   ROW   kbits  main     cog   c-3   c-2   c-1    c0   c+1   c+2   c+3
   ROW    500.0     0  -0.019   -66    63   -47   274   -47    62   -63
   ROW   1500.0     0  -0.011   -92   118   -99   314   -99   118   -92
   ROW   3000.0     0   0.030   -96   142  -133   343  -133   143  -102
   ROW   5000.0     0   0.035   -97   158  -156   358  -156   160  -107

The first loss of lock there is at cycle 1,097,588.

The taps grow in the pattern that boosts the response at half the bit rate, and the wider the
gate, the faster. The runs of the front-end study are too short (about 100,000 bits) to show it.
Our reading is that the samples which the boost pushes furthest from their labels are exactly the
ones that the gate drops, so nothing holds the boost back, while the ungated LMS settles where the
wrong labels and the right ones balance. With the leak, the leak steps outnumber the net drift of
the gated updates, and the taps end within one step of reset at every offset.

The leak alone reproduces run drift-2 on the long runs (asap7 seed 25, 188 bits, no lock loss,
taps c-3 -10 and c+3 0). It was not analysed further here.

Recommendation
--------------

Not worth porting. With bounds 2 and 3 the gate alone loses frame lock on the drift samples more
often than the present design (46 and 57 times at offset 0, against 30 in run drift-2), and with
bound 1 the taps are still growing when the losses start at 5.2 million cycles. No bound alone
clears the ASAP7 front_end_steps case in the model (6 to 18 bit errors). The gate with the leak
turns the equalizer into a nearly fixed one, which slips on the cases and loses lock on the drift
samples with every bound. Bound 3 with the leak came closest: no error in the long runs and no loss
at offsets 0 and +0.1, but two losses at -0.1 and 10 bit errors on asap7_dc_asym_gain, where the
leak alone has none.

Were it ported, the change is small. In ``prml_eq`` the update flag ``copy_update`` would take the
bound as well as ``slice_error != 0``: for bound 1, ``slice_error == 1 || slice_error == -1``, and
for bound 3, ``slice_error[7:2]`` all zeros or all ones with ``slice_error != -4``. The gate adds
no register. The leak would add the 4-bit LMS strobe counter and the leak step of the leak trial.

The measurements point the same way as run drift-2: the slicer's PR levels do not fit this channel
at any level, and no selection of slicer errors gives LMS a reference to adapt against. The taps
need labels from the detector together with a phase detector that keeps its gain on the PR shape
(design review R-2).

Drift test script
-----------------

``tests/unit/drift_model.py`` built the equalizer with ``common_pair``, which the equalizer of the
release no longer took, so ``MODEL=1 tests/unit/run_drift.sh`` stopped with a type error. The
model's equalizer takes ``common_pair`` again (default on, the RTL's common update), and the script
passes the gate and leak options through.

Not run
-------

* No RTL, bench, gate-level or timing run. The bench figures of front_end_steps and front_end_ramps
  are those of run bench-1.
* The drift samples with the present LMS (no gate, no leak) were not run again. The figure of 30
  losses at offset 0 is that of run drift-2.
* The 188-bit run of the leak was reproduced but not explained.
* The bound was not swept beyond 1, 2 and 3, and the leak interval was kept at 16.
