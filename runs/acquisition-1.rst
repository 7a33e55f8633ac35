Acquisitions at the reset settings (release 1.4, runs acq-1 and acq-2)
======================================================================

The acquisition bench (``tests/unit/acquisition_tb.sv`` with ``tests/unit/acquisition_channel.c``) runs the
whole channel in Verilator at the reset settings: functional mode, ``m_axis_tready`` high, CTRL = 0x5 (or 0x7
with LMS), ``SEQ_TIMEOUT`` 0. Its read channel is the one of the model figures, made sample by sample: the NRZI
bits of the model's frames (``make_frames``, 2,800 frames, seed 41, written by
``tests/unit/acquisition_bits.py``), a 3T mark through a Gaussian spot of 0.5T rms, 48 LSB at the peak of a long
run, 1.5 LSB rms noise before rounding, 950/1062.5 channel bits per sample times the static error. Against the
model's ``read_signal`` on the same bits it agrees to within one LSB without noise (one sample of 200,000 differs,
by one LSB) and gives 1.532 LSB rms with the noise (``tests/probes/acquisition_channel_check.py``; with the
model's times shifted by 0.1 bit the check fails, 4 LSB and 2.696 LSB rms). A core reset of 2 to 31 core cycles
follows each frame lock after two to three more frames, and each acquisition draws a new static error. With
``+start_low``/``+start_high`` the bench steps the read signal's rate at the first entry of the core into mode
2 after each core reset, so that phase acquisition starts off by a drawn amount. The bench reads the core's mode,
NCO integrator and NCO_FREQ to measure the error at hand-over (NCO step against the read signal's, when the mode
goes from 1 to 2) and to time the step; its verdict reads ``sts_frame_lock``.

acq-1: first runs and the hand-over trial
-----------------------------------------

12 processes (seeds 1 to 12) on the ASAP7 1.0625 GHz clocks (941 ps core, 2.5 ns fabric), 15 taps, lock limit
80 frames on 1.3 and 150 on the candidates. RTL: 1.3 (``build/eco3/rtl``) and two candidates of ECO 4.

========================================== ============ ============ ============== ==============
run                                        acquisitions locked       beyond 0.8% /  latest lock,
                                                                     1.0% at        frames
                                                                     hand-over
========================================== ============ ============ ============== ==============
1.3, from +-3% (b15a)                      1,800        1,800        23 / 3         43.2
1.3, start 1.2 to 1.6% off (s15a)          480          272          stepped        31.3
candidate A, from +-3% (b15m)              1,800        1,800        14 / 2         43.2
candidate A, start 1.2 to 1.6% off (s15m)  480          480, 217     stepped        56.5
                                                        returns
1.3, 7 taps, start 1.2 to 1.6% off (s7a)   480          456          stepped        37.4
========================================== ============ ============ ============== ==============

Candidate A is the tracking limit of ECO 4 (eight windows, without the STREAM_EN condition, which these runs at
CTRL 0x5 do not exercise) together with a frequency detector change: the window that completes ``FD_SETTLED``
reads as no error, so the NCO takes no step there. The hand-over error was 0.323% rms on 1.3 and 0.324% rms with
the change (worst 1.09% and 1.30%), so the change moves nothing that the runs can tell; the spread comes from the
noise of the last window's reading (plan, ECO 4). It was not taken, and ECO 4 is the tracking limit alone.

In every acquisition that reached frame lock, tracking lasted at most 3.0 frames before it; the false locks of
1.3 stayed in TRACK for the 73 frames to the limit with the NCO integrator some 2 to 4% off. Further runs of the
ECO 4 RTL (4 processes each, 60 acquisitions): IHP clocks at 15 taps (240, latest 29.9 frames), LMS enabled at
11 taps on the 833 ps clocks (240, latest 37.7) and at 15 taps (240, latest 37.8), 7 taps from +-3% (1,200,
latest 35.3): every one locked without a return, tracking at most 3.0 frames.

acq-2: lock-in and hand-over at 7, 11 and 15 taps
-------------------------------------------------

``tests/probes/acquisition_sweep.sh RTL TAPS 4`` on the ECO 4 RTL at 7, 11 and 15 taps and on 1.3 at 15 taps
(commit 33d8e57 RTL, the same logic as the landed patch). Lock-in: 240 acquisitions a band on the ASAP7 1.0625
GHz clocks, start error drawn in the band with either sign; a first attempt without frame lock returns to FREQ_ACQ
on 1.4 and stays in TRACK on 1.3 (counted at the 120-frame limit).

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
latest lock    60.1       65.3       66.8       37.4 (of
                                                those that
                                                locked)
============== ========== ========== ========== ==========

Every acquisition of 1.4 in these bands locked (after a return where the first attempt failed). From +-3% on
the three clock sets (12 processes of 200, 4 on each of 941/2500, 833/2500 and 5714/20000 ps):

========================= ============= ============= ============= =============
figure                    1.4, 7 taps   1.4, 11 taps  1.4, 15 taps  1.3, 15 taps
========================= ============= ============= ============= =============
acquisitions, locked      2,400, 2,400  2,400, 2,400  2,400, 2,400  2,400, 2,399
returns to FREQ_ACQ       0             0             1             (no return)
hand-over error, rms      0.312%        0.324%        0.317%        0.321%
beyond 0.8% / 1.0%        26 / 3        33 / 4        28 / 6        29 / 8
worst hand-over           1.199%        1.235%        1.167%        1.350%
lock, median / latest     40.0 latest   13.3 / 45.3   13.3 / 45.8   45.8 latest
========================= ============= ============= ============= =============

The 1.3 acquisition that never locked and the 1.4 acquisition that returned are the same draw (same seed and
position in the run): the false lock that the tracking limit ends.

Decided: ECO 4 is the tracking limit alone, at eight windows; one attempt is taken as 50 frames and the latest
lock after a core reset as 117 frames (plan, ECO 4), which is also the limit of the CI test
(``tests/unit/run_acquisition.sh``: on 1.4 PASS, 300 stepped acquisitions with 135 returns and latest 60.0
frames, 2,400 from +-3% with latest 45.7 frames, 91 s; on 1.3 the stepped part fails as expected).
