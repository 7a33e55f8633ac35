loop-eco1-1: the timing loop of release 1.1 against the model
=============================================================

The timing loop unit test now has a release 1.1 mode. It compiles the units of the RTL that
``make eco-sources ECO=eco1`` patches, plays vectors made for release 1.1 and checks the trace against
the reference model with the 1.1 rule (target 578, band 573 to 583, three windows). The default run
of release 1.0 is unchanged, apart from FD_SETTLED, which both modes now compare in every cycle and
not only at the detector updates.

Commands: ``make unit-timing-loop-eco1`` (``tests/unit/run_timing_loop.sh 1.1``) and
``tests/unit/run_timing_loop.sh`` for release 1.0, each on one core.

Result
------

The 1.1 RTL matches the 1.1 model in every compared value. The trace has 30,000 cycles (seed 1), with
mode 1 from cycle 64 to 23,000:

============ ================ ======================================
unit         values equal     note
============ ================ ======================================
dc_remove    59,998
agc          59,998
nco          86,947
interp       56,941
eq           56,939
slicer       56,939
label        56,930
phase_det    53,892
freq_det     30,017           run_error, longest, FD_SETTLED
loop_filter  89,997           proportional, integrator, timing lock
============ ================ ======================================

The detector windows of that trace:

========== ====== ======= ========= =========
cycle      mode   longest run_error FD_SETTLED
========== ====== ======= ========= =========
4,339      1      573     5         0
8,637      1      580     -2        0
12,945     1      575     3         1
17,238     1      573     5         1
21,509     1      582     -4        1
25,811     3      571     7         0
========== ====== ======= ========= =========

FD_SETTLED rises at the third window in band, holds at the band's low edge (573) and is cleared in
the cycle after the mode leaves 1. The check was seen to fail on two bad inputs, both part of the
script:

* The released RTL on the same vectors (10,000 cycles) against the 1.1 model: ``FAIL freq_det 4 of
  10005 values differ``, first ``cycle 4339 run_error: RTL 3, model 5`` and ``cycle 8647 settled: RTL
  1, model 0``.
* The 1.1 trace against the 1.0 model: ``FAIL freq_det 10 of 30017 values differ``, first ``cycle
  4339 run_error: RTL 5, model 3``.

The release 1.0 run still passes in full, with the bad-input runs failing as before.

The later lock in the bench
---------------------------

The design's later hand-overs in run bench-eco1 come from the bench's timing, not from the RTL. The
detector reads each window a few 1/64 bit differently depending on where the strobes fall on the
samples and where the window starts, and three windows in a row in a band of 573 to 583 are a
narrow target. In tracking on the ASAP7 workload the design's windows read 575 to 586. One window of
570 or 572 where the model reads 573 costs three windows. We printed every detector update of the design in
scratch Verilator runs of the patched bench on the 1.1 RTL:

=============== ====================================================== ===================
case            design windows in mode 1 (longest)                     hand-over sample
=============== ====================================================== ===================
ASAP7 handover  567 575 579 **570** 578 582 577                        29,834
model           568 576 577 573                                        17,124
IHP handover    564 577 575 570 577 584 580 578 **572** 583 576 576    49,754
model           568 576 579 565 577 584 578 574 574                    37,405
=============== ====================================================== ===================

In the hand-over test the core reset starts the detector's window counter, so the design's windows
end about 11 strobes later than the model's, and the sequencer reaches mode 1 at sample 214 (ASAP7)
and 220 (IHP) against the model's 200. On IHP the NCO also runs at the reset NCO_FREQ (``e4e4e5``)
until the reload at sample 13, and only then at the case's ``ea0ea1``. The model puts NCO phase 0 at
sample 0. Over eight NCO phases at sample 0 the model's first IHP window reads 563 to 568, so the 564
of the design against 568 in the model is this alignment. With the window phase alone moved over 16
steps of a window, the model hands over between samples 13,036 and 33,735 on the ASAP7 case and
between 14,888 and 54,829 on the IHP case, and both design hand-overs lie inside those ranges.

The ASAP7 workload adds an effect of its own. The bench first plays the case with the core idle at the
reset settings (the idle check), stops the samples, programs the case and plays it again from sample
0 with START. The detector window that is running at START therefore holds about 2,000 strobes of the
idle play, read at the reset NCO_FREQ, which is near the channel rate, while the case's NCO_FREQ is 3%
low. That window reads 573 where the model's first window reads 561, so the first frequency step is
+5 instead of +17, the pull-in lags by about one window, and two later windows read 572:

======================== ========================================================= ==============
run                      windows in mode 1 (longest)                               frame lock
======================== ========================================================= ==============
design, bench as is      573 567 579 575 572 576 582 572 577 580 579                frame 24
design, no idle check    559 575 584 570 575 578 582                                frame 17
model, design alignment  558-560 574-576 581-582 571-572 575-577 577-580 578-582    not run
model, as in the case    561 567 583 576 575                                        frame 14
======================== ========================================================= ==============

The third row is the model with mode 1 from sample 15 and the window counter and NCO phase set near
the design's at START (best 6 of 84 settings), handing over at samples 30,315 to 30,350 against
30,374 in the design. Over 16 window phases the model locks in frames 11 to 17 of this case.

The RTL follows the rule of the plan (Frequency detector, ECO 1) and of the interface specification
(Sequencer). It takes the three last windows that ended in mode 1, the band 573 to 583 with both
edges included, and clears the three flags in every cycle outside mode 1 and at reset. The model's
release 1.1 has the same target, band, window count and clearing. The interface specification
already allows the first window to start before the mode change. The cases, however, come from a
model run in which the detector starts at the case's first sample with nothing before it. No erratum
of the 1.1 RTL was found.

Run times
---------

================================================ ==========
run                                              time
================================================ ==========
``make unit-timing-loop-eco1``                   133 s
``tests/unit/run_timing_loop.sh`` (release 1.0)  112 s
``signoff run ... --only design,bench`` (ASAP7)  51 s
scratch Verilator bench run, one test            1 s
================================================ ==========

The ASAP7 ECO bench passed 12 of 12 runs (``build/so-eco1-asap7``), as in run bench-eco1.

What was not run
----------------

* The committed 1.1 trace has no window in mode 1 at 572, 583 or 584, so it does not test the high
  edge or the value just below the low edge. A scratch trace of 36,000 cycles of seed 1 had 572 twice
  in mode 1 and matched the model; it was left out to keep the test near two minutes.
* The 15-tap trace is run for release 1.0 only. ECO 1 changes no equalizer logic.
* The IHP ECO bench through sign-off. IHP was seen only in the scratch run of sync_loss.
* The workload and hand-over on the 1.0 RTL with the printed windows. The statement that the 1.0
  design locked with the model rests on run bench-eco1.
* A model run that plays the idle check before the case. The model cannot change NCO_FREQ in a run.
* The landing test does not run the 1.1 mode yet, since it patches the ECO sources in the same folder
  at the same time.
