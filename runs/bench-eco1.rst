bench-eco1: the bench of release 1.1 on ECO 1
=============================================

Release 1.1 changes the frequency detector to a target of 578, an FD_SETTLED band of 573 to 583 and
three windows in band. The ECO's test patch and a new set of cases carry the bench over to that rule.
The bench and the cases of release 1.0 stay as they are, because the 1.0 levels are signed off with them.

The 1.0 bench on the 1.1 RTL
----------------------------

With the unpatched bench and the cases of release 1.0, ``signoff run ... --only design,bench`` on the two
ECO 1 configurations passed 9 of 12 runs on IHP and 8 of 12 on ASAP7:

================= ===========================================================================================
run               first failure
================= ===========================================================================================
workload (ASAP7)  ``BENCH FAIL workload: 25 frames matched, the case asks for 30 (... core cycle 138548)``
lowrate (ASAP7)   ``BENCH FAIL lowrate: the ADC samples of the test case ran out before the run ended``
fd_plus           ``BENCH FAIL fd_plus: the ADC samples of the test case ran out before the run ended``
fd_minus (IHP)    ``BENCH FAIL fd_minus: the ADC samples of the test case ran out before the run ended``
square_wave       ``BENCH FAIL square_wave: amplitude 34: NCO_INTEGRATOR 018000 with no phase or frequency error``
================= ===========================================================================================

The cases were cut a few frames after the 1.0 model's lock, and the new rule locks later. On the ASAP7
workload the design locked at frame 24 of the case, against frame 14 in the 1.1 model and in the 1.0
model. The square wave reads 576 in every window, which the new target turns into a step of
(578 - 576) << 16 >> KF = 0x8000 per window at the reset KF of 2. Three windows then leave 0x018000 in
the integrator, and tracking adds nothing, as all eight amplitudes show.

Cases of release 1.1
--------------------

The cases are written by ``python3 model/make_cases.py --release 1.1`` into ``tests/cases/eco1`` with the
names of release 1.0. Every ``Model`` call of the generator takes the release, and from 1.1 on a case
keeps its whole frame budget, because the design can lock several windows after the model. We also
tried to require a lock with the detector windows shifted by quarters of a window, but the 1.1 model
does not lock ``asap7_eq_adapt`` within its 50 frames with the windows shifted by half a window, so
that check was dropped. The 1.0 output of the generator was written again into a scratch folder, and all
57 files are byte-identical with ``tests/cases``.

The new ``handover`` case of each kit takes the acquisition of run fd-3 (Acquisitions for the bench) with
its drawn offset and phase in full, 32 frames as drawn there and 16 more from a second generator. The
generator plays it with the 1.0 and the 1.1 model from a sequencer start of 200 cycles and writes it only
if 1.0 hands over beyond 1.25% and never locks and 1.1 locks. A check that should refuse the case was
seen to do so: with the start moved to 400 the ASAP7 case is refused (``release 1.0 does not fail``).

======= ====== ========== ======== ================== ===========================
kit     seed   offset     phase    1.0 model          1.1 model
======= ====== ========== ======== ================== ===========================
IHP     1041   +2.40873%  0.40162  +1.326%, no lock   -0.462%, lock at frame 22.0
ASAP7   3225   +2.43243%  0.95910  +1.435%, no lock   +0.457%, lock at frame 12.0
======= ====== ========== ======== ================== ===========================

In the model the ASAP7 failure holds for sequencer starts of 20 to 300 cycles and not at 350 (10 starts
tried), as fd-3 found. It also depends on where the samples fall against the detector windows and the
NCO. With a lead-in of idle samples the 1.0 model fails at leads of 0, 1 and 2 samples on IHP but
locks at 250, 500, 1000 and 1500, and on ASAP7 it fails only at a lead of 0 (it locks at 1 and 2).

Bench changes
-------------

The test patch reads the cases from ``tests/cases/eco1``. The square wave now expects the integrator to
hold three steps of FD_TARGET - NINE_T, its wait for tracking allows five windows instead of four, and
its watchdog allows one more window per amplitude. NINE_T itself stays at 576, because it is the
length of a 9T run in the checks of the longest run and not the target.

A new test, ``test_handover``, ends the sync_loss run, so each designs file keeps 12 runs. It stops the
stream, programs the case's registers (reset values, NCO_FREQ and NCO_RECIP for the kit's top rate,
SEQ_TIMEOUT 0), resets the core, plays the case from a fixed rising edge after the reset and writes
START once sample MODEL_START_CYCLE (200) is in. It requires frame lock before the case runs out, three
matched frames, the snapshot checks of the other acquisitions and no lock loss.

The rising edge was chosen on the 1.0 RTL. We first played sample 0 at R4, the model's cycle 0. The 1.0
design then failed on ASAP7 but locked on IHP. Scratch copies of the patched bench, with the 32-frame
case and the edge set by a plusarg, gave:

============== ================= =================
sample 0 at    IHP, 1.0 RTL      ASAP7, 1.0 RTL
============== ================= =================
R4             lock              no lock
R5             no lock           no lock
R6             no lock           lock
R7 to R9       lock              not run
============== ================= =================

The bench uses R5. On IHP the core runs at the reset NCO_FREQ (set for ASAP7) until the reload after
the core reset, which is likely why the design's NCO is not in step with the model's there, but this was
not measured. In the same scratch runs the first window of the IHP case read 564 in the design and 568
in the model. The 1.0 failure on ASAP7 in the design is therefore a matter of one sample, as the
fd-3 record warned, and a change in the bench's timing after the core reset may move it.

Results
-------

Commands: ``signoff run signoff/prml_KIT_eco1.toml --only design,bench`` with ``--out
build/so-eco1-KIT`` on the RTL and bench patched by ``make eco-sources ECO=eco1``, and the same on
scratch copies of the two designs files that name ``rtl/*.sv`` (the 1.0 RTL) with the patched bench.

=========================== ================== ================== ================== ==================
figure                      1.1 RTL, IHP       1.1 RTL, ASAP7     1.0 RTL, IHP       1.0 RTL, ASAP7
=========================== ================== ================== ================== ==================
bench runs passed           12 of 12           12 of 12           10 of 12           10 of 12
channel_bits_per_kcycle     914                894                914                894
simulation time (s)         10.7               14.6               10.5               13.5
hand-over lock (frame)      28.0               18.0               none in 43 frames  none in 43 frames
=========================== ================== ================== ================== ==================

The design's hand-over locks come six frames (three windows) after the model's. On the 1.0 RTL the
two failures on each kit are:

* sync_loss: ``BENCH FAIL sync_loss: hand-over: acquisition: no frame lock within 43 frames`` (IHP core
  cycle 202431, ASAP7 core cycle 193978).
* square_wave: ``BENCH FAIL square_wave: amplitude 34: NCO_INTEGRATOR 000000, 3 windows at FD_TARGET 578
  give 018000``.

Coverage and mutants of the patched bench on the 1.1 RTL, ``--only coverage,mutants`` on the two ECO 1
configurations (``build/so-eco1-KIT-mut``):

======================== ===================== ===================== =====
check                    IHP                   ASAP7                 bar
======================== ===================== ===================== =====
coverage, lines          98.2% (1289 of 1312)  98.3% (1290 of 1312)  90%
coverage, branches       93.9% (505 of 538)    94.1% (506 of 538)    90%
mutants, all             26 of 30              27 of 30              26
mutants, control         15 of 20              15 of 20              14
======================== ===================== ===================== =====

The draw holds no mutant in the changed lines of ``prml_freq_det``. Survivors: 14, 18 and 28 of the
whole draw on both kits and 30 on IHP, and 94, 98, 101, 102 and 108 of the control draw on both.

What was not run
----------------

* Gate-level simulation of the patched bench.
* The hand-over on the 1.0 RTL at other rising edges with the final 48-frame case.
* ``model/test_model.py`` on the new cases.
* The cause of the later lock of the design on the ASAP7 workload and on the hand-over cases is not
  known. The cases now leave room for it, but the IHP hand-over locks at frame 28 of 48.
