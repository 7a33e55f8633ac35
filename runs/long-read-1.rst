Long read against the written data (release 1.3)
================================================

The drift test judges frame lock and the centre of gravity of the taps, and the symmetric tap growth of
release 1.2 (design review N-1) leaves both alone. The long-read test (``tests/unit/run_long_read.sh``) runs
the whole channel in Verilator on the drift bench, dumps every stream beat, and compares every decoded bit of
every frame after lock with the frames written (``tests/unit/long_read_check.py``). The channel is the drift
test's model channel moved into the specified range: ASAP7 top rate, frequency error +0.3%, asymmetry 0.05,
DC 3 LSB, noise 1.5 LSB, seed 31, 5,300,000 bits; on release 1.2 the first wrong bit is bit 528,563 of frame 273 (5,911,248 samples). The reference model (``exp.py`` of run
leak-1) gave 2,846 wrong bits in 700 frames at this corner without the leak, first in frame 220, and none
with it. RTL of commit 145b914.

======================================  ====================  ====================
figure                                  release 1.2           release 1.3
======================================  ====================  ====================
frames sent and matched                 2,723                 2,723
bits compared                           5,260,836             5,260,836
frames with a wrong bit                 1,925                 0
wrong bits                              27,340                0
first wrong bit                         frame 273             none
frames with a wrong sync ID             5                     0
lock drops, LOCK_LOST                   0, 0                  0, 0
verdict                                 FAIL                  PASS
wall time                               39 s                  26 s
======================================  ====================  ====================

Wrong bits a hundred frames on release 1.2 rise from 18 (frames 200 to 299) to 1,916 (900 to 999), and
release 1.2 passes every check of the drift bench on the same run (no lock drop, centre of gravity -0.041
taps), which is why the drift test missed the fault.

The checker was seen to fail on a flipped bit, a cut frame, a 200-frame gap, a short or empty stream, an
unparsed line, a missing file and a lock drop entered in the log, and to pass on one dropped frame.

Drift test on release 1.3
-------------------------

``RTL_DIR=build/eco3/rtl tests/unit/run_drift.sh`` (its own channel: +1% frequency error, asymmetry 0.05, DC
3 LSB, 5.3 million bits) fails in three of its four runs, where release 1.2 passes all four:

- common pair, offset +0.1 LSB: lock held, but 2 of 52 locked rows have a centre of gravity beyond the
  test's limit of 0.25 taps (worst -0.256). The profile does not drift: from 700,000 bits on the centre of
  gravity stays between -0.20 and -0.26, with the taps three places from the centre at 62 to 65 and 42 to 45.
- free pair, offsets +0.1 and -0.1: the bad input of the test no longer loses lock, because the leak bounds
  the free pair too, so the test no longer shows its lock check failing.

The test is left as it is and both results are listed as open (README). Common pair, offset -0.1: pass.
