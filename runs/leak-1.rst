Equalizer tap leak (release 1.3)
================================

With LMS enabled the release 1.2 taps drift apart above about a quarter of the bit rate until the
detector errs (design review N-1). The reference model shows it on its own channel: ASAP7 top rate,
frequency error +0.2%, asymmetry 0.01, DC 1 LSB, seed 5, 700 frames, default registers with LMS
enabled. Its taps at frame 500 are -46 -22 201 -227 95 261 95 -222 194 -20 -47, the first wrong bit
comes in frame 313, and 2,132 bits are wrong in 700 frames. The RTL follows the model strobe for
strobe (timing loop test), so the algorithm is at fault, not its implementation.

The mend tried is a sign leak that fits the existing accumulator: on every Nth strobe with LMS
enabled each tap moves one accumulator step (1/64 of a coefficient step) toward its reset value,
and that strobe's update is dropped. The trial driver (``exp.py``, a subclass of the model's
equalizer, outside the repository) was folded into ``model/prml_model.py`` as the release 1.3 leak
once N was chosen. Model commit 145b914.

Leak interval, seed 5
---------------------

Same channel as above, 700 frames, 11 taps.

=========  ===========  ==================  ====================================================
N          bit errors   first error frame   taps at frame 691
=========  ===========  ==================  ====================================================
none       2,132        313                 -53 -16 212 -255 121 242 121 -250 205 -14 -53
256        374          366                 -44 -16 178 -203 88 256 88 -199 174 -14 -44
128        12           495                 -35 -17 147 -154 66 257 66 -152 143 -16 -34
64         0                                -19 -24 105 -82 23 271 23 -81 101 -23 -19
32         0                                -4 -25 56 -16 1 257 1 -14 54 -24 -4
16         0                                -8 0 26 0 0 255 0 0 24 -1 -7
8          0                                0 0 12 0 0 255 0 0 12 0 -1
=========  ===========  ==================  ====================================================

Corners of the specified channel
--------------------------------

Seed 11, 700 frames, frequency error +-0.3%, asymmetry +-0.05, DC -+3 LSB (DC of the opposite sign
to the asymmetry).

==============================  ==============  ==============
corner (error, asymmetry, DC)   N = 64          N = 32
==============================  ==============  ==============
-0.3%, -0.05, +3                6 bit errors    0
-0.3%, +0.05, -3                0               0
+0.3%, -0.05, +3                0               0
+0.3%, +0.05, -3                0               0
==============================  ==============  ==============

With N = 32 the taps moved at most 2 coefficient steps between frames 500 and 691 at every corner.
At the same corners with seed 12, N = 32 at 15 taps and N = 16 at 11 taps gave no bit error; at 16
the taps three places from the centre settle at 25 against 56 with 32, so most of the adaptation
is lost.

We take N = 32: the weakest leak tried without an error at any corner, at about twice the drift
rate of release 1.2 (0.014 accumulator steps a strobe on its outer taps, from 100,000 to 1,100,000
strobes of the filed run).

Committed cases
---------------

``measure_figures.py margin --lms-leak N`` on the fourteen committed cases: bit errors, lock losses,
the 1st percentile of the detector margin from lock to the first front-end step, and 450 cycles
after it (cases without steps give the first only).

=======================  ======================  ======================
case                     N = none                N = 32
=======================  ======================  ======================
asap7_dc_asym_gain       0, 0, 66.0, 38.6        0, 0, 64.0, 37.3
asap7_eq_adapt           0, 0, 54.1              0, 0, 52.0
asap7_fd_minus           0, 0, 66.0              0, 0, 66.0
asap7_fd_plus            0, 0, 68.0              0, 0, 66.0
asap7_front_end_ramps    0, 0, 66.0, 61.3        0, 0, 64.0, 59.3
asap7_lowrate            0, 0, 62.0              0, 0, 58.0
asap7_workload           0, 0, 64.0              0, 0, 66.0
sg13g2_dc_asym_gain      0, 0, 64.0, 46.7        0, 0, 62.0, 44.7
sg13g2_eq_adapt          0, 0, 54.0              0, 0, 52.0
sg13g2_fd_minus          0, 0, 68.0              0, 0, 64.0
sg13g2_fd_plus           0, 0, 67.1              0, 0, 66.0
sg13g2_front_end_ramps   0, 0, 64.0, 72.7        0, 0, 62.0, 66.7
sg13g2_lowrate           0, 0, 62.0              0, 0, 60.0
sg13g2_workload          0, 0, 64.0              0, 0, 66.0
=======================  ======================  ======================

Not run: a timing-hit or S-curve study with the leaked taps, and seeds beyond those named. The RTL
figures over 5.3 million bits are in the record of the long-read test.
