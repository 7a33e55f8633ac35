Equalizer leak against the slicer labels (DR-17)
================================================

Every sixteenth LMS strobe now skips the update and steps each accumulator by one toward its reset
value. The leak was chosen in the reference model over the front-end cases of both kits and the drift
samples, then ported to the RTL (model 59f4931, RTL 8d85f71, drift test d526841). The model decodes
the four front-end cases without error, and the drift test passes for the first time. The ASAP7
bench run front_end_steps still misses by one bit, so DR-17 stays open.

Cause
-----

The slicer labels most 2T samples (PR level 0, read at about +-10.6 LSB) as +-14. Sign-error LMS
fits the taps to those labels and boosts the response at half the bit rate, and the detector margin
from lock to the first step falls from about 47 (taps held at reset) to 24. A margin here is the
1st percentile of the metric difference between the decided path and the path with one transition
moved by a bit, over the five samples in which they differ (``python3 model/measure_figures.py
margin``).

Correct labels alone do not fix it. We replaced the slicer error in a scratch copy of the model with
an error against the levels of the Viterbi best path at a depth of 8 strobes, with the tap data
delayed to match. The margin reached 56 to 62 before frame lock, while the phase detector still used
the zero crossings. At lock the Mueller-Muller form takes over, and on the PR(1,2,2,2,1)-shaped
output it has too little gain to hold the phase. Mean sampling phase per 2,000 cycles in
asap7_dc_asym_gain (lock at cycle 21,472, every pair of taps sharing one update)::

   cycle   phase (bit)   1% margin
   18000     -0.287        58.8
   20000     -0.278        62.0
   22000     +0.101        16.0
   24000     +0.441        10.6
   26000     +0.180         6.0

With every pair common, frame lock was lost in all four cases. The other trials on the same
cases:

===========================================  ============  ===============  ===========
LMS variant (model, start cycle 200)         bit errors    cases with a     1% margin,
                                                           lock loss        lock to step
===========================================  ============  ===============  ===========
slicer labels (before)                       20            0 of 4           24 to 24.4
Viterbi labels, depth 8                      2,065         1 of 4           44 to 56
Viterbi labels, every pair common            6,342         4 of 4           10 to 18
Viterbi labels, centre tap fixed             5,820         3 of 4           42 to 52
Viterbi labels from state 0000, depth 16     4             0 of 4           44 to 52
slicer labels, centre and pair fixed         10            0 of 4           30 to 32
slicer labels, every pair common             16            0 of 4           26 to 30
slicer labels, leak every 16th strobe        0             0 of 4           38 to 42
===========================================  ============  ===============  ===========

The Viterbi label from state 0000 is the cheapest for the RTL. It still made bit errors and was
not run on the drift samples. The leak keeps the response near the channel's own shape, where the
Mueller-Muller detector keeps its gain, and lets LMS trim the taps by up to about 16.

Interval
--------

The interval sets how far the slicer labels can pull the taps. Shorter intervals hold the taps at
reset, longer ones bring the slicer problem back.

========  ==========  ====================  =================  =================  ===============
interval  model case  model drift losses    RTL ASAP7          RTL IHP bench      RTL drift drops
          bit errors  (offset 0, +0.1,      front-end runs                        (+0.1, -0.1)
                                            -0.1)
========  ==========  ====================  =================  =================  ===============
4         0           2, 2, 2               both pass          fd_plus fails      1, 2
8         0           0, 0, 2               steps fails        16 of 16           0, 1
12        0           not run               steps fails        fabric_reset       0, 1
                                                               fails
16        0           0, 0, 0               steps fails        16 of 16           0, 0
32        14          not run               steps fails        not run            not run
========  ==========  ====================  =================  =================  ===============

Interval 16 is the only one that holds lock in the drift test on both the model and the RTL. At 4
to 12 the leak also stops the free pair of the drift test's bad input from drifting, so the bad
input no longer fails there.

Results
-------

``python3 model/measure_figures.py margin`` on the committed cases:

=========================  ===========  ===========  ================  ==================
case                       bit errors   lock losses  margin, lock to   margin, 450 cycles
                                                     first step        after the step
=========================  ===========  ===========  ================  ==================
asap7_dc_asym_gain         18 / 0       0 / 0        24.4 / 38.0       4.9 / 12.6
asap7_front_end_ramps      0 / 0        0 / 0        24.4 / 38.0       17.3 / 48.0
sg13g2_dc_asym_gain        2 / 0        0 / 0        24.0 / 42.0       8.8 / 22.9
sg13g2_front_end_ramps     0 / 0        0 / 0        24.0 / 42.0       30.2 / 44.7
=========================  ===========  ===========  ================  ==================

Values are before / after. On the drift samples the model lost frame lock 30 times at offset 0
before (13 and 13 times at +-0.1 in run drift-1), and it holds lock at all three offsets now. The
samples and frames of the cases are unchanged, and only the model's figures in their register files
were regenerated.

The RTL bench (``signoff run ... --only lock,design,bench``, each kit with its own ``--out``)::

   prml_sg13g2  PASS  bench  16 of 16 items passed
   prml_asap7   fail run/test=front_end_steps,kit=asap7,fabric_ns=2.5: BENCH FAIL front_end_steps:
                frame 14 differs from the expected frame at beat 12 (424480a9, expected 424480aa)

front_end_ramps now passes on ASAP7, and the other ten ASAP7 runs still pass. The pending row of
front_end_ramps on the bench check now matches nothing, which sign-off reports as a failure until it
is removed. Its gatesim rows were not checked. The throughput figures are unchanged (894 and 914).

``tests/unit/run_drift.sh`` passes. Both common-pair runs hold lock for the 5.27 million bits after
lock, and both free-pair runs fail on the profile (46 and 44 of 52 rows). Rows of the common pair
at +0.1::

   ROW   kbits lock  main     cog    phase   |e|   c-3   c-2   c-1    c0   c+1   c+2   c+3
   ROW    500.0  yes     0  -0.116    0.000  2.65   -11     0    16   256    16    -1     0
   ROW   3500.0  yes     0  -0.102    0.003  2.68   -10     0    14   256    14     0     0
   ROW   4000.0  yes     0   0.077    0.348  2.68     0     0    19   261    19     0   -11
   ROW   5000.0  yes     0  -0.077    0.002  2.70    -9     0    15   257    15     0     0

The model script of the drift test, run on its own with the same samples, agrees. The common pair
holds lock at +0.1 and -0.1 with no row off the profile, and the free pair has 45 and 46 of 53 rows
off.

The timing loop test still measures 18 cycles, and its model check of the equalizer output agrees
in all 37,899 strobes. Generic synthesis of ``prml_eq`` grows from 9,221 to 9,536 cells.

Coverage on the IHP level passes. The mutant draw of the IHP level now catches 25 of 30 (bar 26,
26 before) and 16 of 20 in control logic (bar 14). The new survivor is bit 2 of the slicer error
stuck at 1 (``rtl/prml_slicer.sv:53``). It biases the LMS error, but the leak keeps the taps close
enough to reset that no bench run loses a bit. In control logic a reset value of a queue read
pointer in ``prml_eq`` replaced one of a write pointer among the survivors.

Longer runs
-----------

The 24 model runs of the front-end study (seeds 15 to 26, both top rates, 50 frames, all three
steps) and the same runs without steps:

==========================  ======================  ======================
                            before                  after
==========================  ======================  ======================
step runs with bit errors   18 of 24 (116 bits)     6 of 24 (22 bits in 4)
step runs with a slip       0                       2
runs without steps          0 of 24                 1 of 24 (188 bits, no
                                                    lock loss)
median margin before step   24                      42
==========================  ======================  ======================

The leak removes most of the errors after the steps but not every slip. With the taps held at reset
2 of the 24 step runs slipped as well, so the slips come from the timing loop on the unboosted
response, not from the leak. asap7_dc_asym_gain itself makes 2 bit errors in the model for 12 of 21
sequencer start times from 200 to 1,000 cycles (18 for every start before), in frame 14 as the RTL
does. The other three front-end cases are clean for every start.

Test fixes
----------

The drift test printed its verdict through a ``?:`` of two string literals, which Verilator shows as
a number, so ``run_drift.sh`` could never see ``PASS drift_tb``. The lock failures hid this until
now. To check that a renamed signal stops the test, we ran it once on a copy of the RTL with
``slice_error`` renamed::

   %Error: tests/unit/drift_tb.sv:279:55: Can't find definition of 'slice_error' in dotted
           variable/method: 'dut.u_eq.slice_error'
   FAIL drift_tb common: build

The copy was then deleted. The model script (``MODEL=1``) now also stops with an error when the
model no longer builds the equalizer or detector that it replaces, where it would have reported 0 of
0 rows off the profile.

Open
----

* ASAP7 front_end_steps misses one bit within 400 cycles of the first step, where the margin falls
  to about 13 while the DC, asymmetry and gain loops settle. No interval fixes it together with the
  drift test. Viterbi labels, which give a margin near 60, need a phase detector that keeps its
  gain on the PR(1,2,2,2,1) shape, which is outside the equalizer.
* The pending row of front_end_ramps on the ASAP7 bench check must be removed from
  ``signoff/pending``, and its gatesim rows checked. The rows of front_end_steps stay.
* The IHP mutant bar is missed by one. The slicer error survivor needs a bench check that sees the
  LMS error, which the top-level testbench does not have.
* Not run: gate-level simulation on either kit, coverage and mutants on ASAP7, the whole sign-off,
  and ``MODEL=1 tests/unit/run_drift.sh`` as one command.
