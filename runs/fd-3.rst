Frequency hand-over fixes (review findings R-5 and F-2), model only
===================================================================

We measured candidate fixes for the frequency hand-over in the reference model, on the same 512
acquisitions per kit for every candidate and for release 1.0. Run fd-2 found that the detector hands
over up to +1.74% from the bit rate, beyond the 1.25% lock-in of the phase loop, and that two IHP
acquisitions never lock while ``SEQ_TIMEOUT`` is 0. The cause is in two parts. The 9T of a sync reads
578 at the right frequency on the raw samples, not 576, so the loop settles about +0.35% off. On top
of that the reading has a spread of 3 LSB (0.5%) from window to window, and two windows in band
sometimes come while the NCO is still 1.3% off.

No constant-only change removes every hand-over beyond 1.25%. The change that removes them all, and
every acquisition that fails to lock, is a target of 578, a band of 573 to 583, and three windows in
band before the hand-over. It costs one flop and slows the median lock by 1.7 to 1.9 frames. The
model carries it as ``Model(..., release="1.1")``. No RTL, document, case file or register default
was changed.

Reading at the right frequency
------------------------------

Command: ``python3 model/measure_figures.py reading --rate RATE --seeds 100 --frames 12`` (16 seeds at
66 Mbit/s). The NCO is held at ``NCO_FREQ`` and the channel phase is drawn uniformly over one bit from
the seed. Each cell is the mean longest pair of the windows, in 1/64 bit.

=================== ======== ====================== ====================== ==================
rate                windows  at -0.5%               at 0                   at +0.5%
=================== ======== ====================== ====================== ==================
ASAP7 950 Mbit/s    500      580.8 (sd 2.8)         578.0 (sd 2.9)         575.6 (sd 3.0)
IHP 160 Mbit/s      500      580.5 (sd 3.0)         578.0 (sd 2.9)         575.8 (sd 3.0)
ASAP7 66 Mbit/s     80       580.6                  577.7                  575.2
IHP 66 Mbit/s       80       580.5                  577.5                  575.6
=================== ======== ====================== ====================== ==================

The median at zero error is 578 at both top rates and 577 at 66 Mbit/s. The slope is 4.7 to 5.3 LSB
per 1%, so the 2 LSB between the reading and the target of 576 account for the +0.36% median
residual of run fd-2. With the channel phase held at 0 (8 seeds, 40 windows per kit) the mean read
576.0 on ASAP7 and 576.9 on IHP, so the reading depends on the phase, and only a phase spread over
the bit gives the figure that the loop sees. One constant serves all four rates within 0.5 LSB
(0.1%), so a programmable target is not needed for the model channel. A real disc with another pulse shape may read differently, and the 66 Mbit/s lock-in of 2%
to 3% leaves room for that.

Hand-over at the top rates
--------------------------

Command: ``python3 model/measure_figures.py handover --rate RATE --first-seed 1000 --seeds 256
--stop-at-lock OPTIONS``, twice per kit (seeds 1000 and 1256), one process each, about 6 minutes per
256 seeds. The last candidate ran as one process of 512 seeds per kit. The options are ``--target``, ``--band LOW,HIGH`` and ``--windows`` (model options
``fd_target``, ``fd_band``, ``fd_windows``). Offsets are uniform over +-3% and the channel phase
uniform over one bit, both from the seed, as in run fd-2. The 1.0 rows repeat fd-2's figures on 512
seeds per kit (fd-2 stopped IHP at 502). Every run that had not locked within 32 frames was played
again with ``--extra-frames 32``, which keeps the samples of the first 32 frames and adds 32 more
from a second generator, so that a late hand-over can be told from a failed one. Residuals are those
of the hand-overs within 32 frames and come from ``measure_figures.py summary`` on the 32-frame
logs. The lock columns join each 32-frame log with its 64-frame replays.

ASAP7 950 Mbit/s, 512 acquisitions:

=========================== ================ ======== ======== ======== ======= ======== ======== ======
candidate                   RTL change       residual residual residual beyond  no lock, no lock, lock,
                                             5th pct  median   largest  +-1.25% 32 fr.   64 fr.   median
=========================== ================ ======== ======== ======== ======= ======== ======== ======
1.0: 576, 572..580, 2       none             -0.23%   +0.36%   +1.48%   6       2        0        11.7
band 574..582               2 constants      -0.20%   +0.41%   +1.47%   3       1        0        11.3
target 578                  1 constant       -0.59%   -0.05%   +0.95%   0       2        0        12.3
target 578, band 574..582   3 constants      -0.52%   +0.01%   +0.95%   0       0        0        11.4
target 578, band 575..581   3 constants      -0.50%   +0.00%   +0.95%   0       8        0        13.3
three windows               1 flop           -0.19%   +0.41%   +1.24%   0       23       1        15.9
target, 574..582, 3 windows 1 flop, 3 const. -0.52%   +0.01%   +0.97%   0       16       0        15.3
target, 573..583, 3 windows 1 flop, 3 const. -0.51%   +0.02%   +0.91%   0       4        0        13.4
=========================== ================ ======== ======== ======== ======= ======== ======== ======

IHP 160 Mbit/s, 512 acquisitions:

=========================== ================ ======== ======== ======== ======= ======== ======== ======
candidate                   RTL change       residual residual residual beyond  no lock, no lock, lock,
                                             5th pct  median   largest  +-1.25% 32 fr.   64 fr.   median
=========================== ================ ======== ======== ======== ======= ======== ======== ======
1.0: 576, 572..580, 2       none             -0.20%   +0.36%   +1.74%   6       2        2        11.8
band 574..582               2 constants      -0.20%   +0.37%   +1.74%   6       2        2        11.8
target 578                  1 constant       -0.55%   -0.04%   +1.31%   1       2        0        13.0
target 578, band 574..582   3 constants      -0.55%   +0.01%   +1.31%   1       1        0        11.8
target 578, band 575..581   3 constants      -0.53%   +0.01%   +1.31%   1       10       0        13.9
three windows               1 flop           -0.07%   +0.39%   +1.31%   2       25       0        16.2
target, 574..582, 3 windows 1 flop, 3 const. -0.48%   +0.03%   +0.88%   0       19       0        15.1
target, 573..583, 3 windows 1 flop, 3 const. -0.53%   +0.03%   +0.86%   0       2        0        13.7
=========================== ================ ======== ======== ======== ======= ======== ======== ======

Lock times are in frames from the first sample, over the runs that locked within 64 frames. The
99th percentile of the lock time is 26.8 (ASAP7) and 27.7 (IHP) frames at 1.0, 32.0 and 30.6 with
target, 573..583 and three windows, and 41 to 46 with three windows at the 1.0 band or at 574..582.

Moving the band alone does nothing for the residual, because the loop still steers to 576. The
target of 578 centres the residuals, and with it every ASAP7 acquisition stays below +1.0%, but IHP
seed 1432 still hands over at +1.31% with any target-578 variant of two windows (it then locks, at
frame 9.8). In that run the first window reads 564 from +2.6%, the step leaves the NCO 1.3% slow, and
the next two windows read 578 and 580. Only a third window catches it (it reads 570). A band of 3 LSB
around 578 does not, and it slows the lock. Three windows at the 1.0 band and target leave the
residuals biased, miss two IHP runs at +1.31% and +1.28%, and one ASAP7 run (seed 1373) does not hand
over within 64 frames. With target 578, three windows need a band of 573 to 583 to keep the lock time
near that of 1.0; at 574 to 582 they hold 16 and 19 runs beyond 32 frames.

With target 578, band 573 to 583 and three windows, no acquisition of either kit hands over beyond
1.0%, and all 1,024 lock, six of them after frame 32 (the latest at frame 41.1, each a late
hand-over with a residual below 0.5%).

============== ============== ==============
residual (%)   ASAP7 1.0/1.1  IHP 1.0/1.1
============== ============== ==============
-1.00 to -0.75 0 / 2          0 / 5
-0.75 to -0.50 2 / 26         5 / 24
-0.50 to -0.25 19 / 63        12 / 76
-0.25 to 0     43 / 142       65 / 135
0 to +0.25     133 / 158      113 / 141
+0.25 to +0.50 137 / 83       154 / 97
+0.50 to +0.75 110 / 26       97 / 29
+0.75 to +1.00 45 / 11        48 / 4
+1.00 to +1.25 16 / 0         12 / 0
above +1.25    6 / 0          6 / 0
============== ============== ==============

At 66 Mbit/s, 10 ASAP7 and 24 IHP acquisitions (seeds 1000 onward, 32 frames) all locked with 1.0
and with 1.1, in 7.1 to 21.4 and 10.0 to 23.7 frames (ASAP7), and 8.0 to 16.4 and 10.0 to 23.9
frames (IHP).

Sequencer time-out
------------------

Command: ``python3 model/measure_figures.py handover --rate RATE --seed-list SEEDS --timeout T
--extra-frames N --stop-at-lock`` on 1.0, for the runs that do not lock at ``SEQ_TIMEOUT`` = 0. One unit
is 1,024 fabric cycles, 1.26 frames at 950 Mbit/s on ASAP7 and 1.70 frames at 160 Mbit/s on IHP. In
the model the time-out acts in phase acquisition and tracking only, not in FREQ_ACQ.

======= ======= ============= ======================= ==========================================
kit     seed    SEQ_TIMEOUT   time-out at (frames)    outcome
======= ======= ============= ======================= ==========================================
IHP     1041    19            32.3                    lock at frame 51.8, second residual +1.01%
IHP     1432    19            32.3                    lock at frame 43.9, second residual +0.15%
IHP     1041    46            78.1                    lock at frame 88.9
IHP     1432    46            78.1                    lock at frame 86.8
ASAP7   3225    26            32.8                    lock at frame 42.0
ASAP7   3225    29            36.6                    lock at frame 57.6
ASAP7   1023    26            32.8                    late hand-over cut, lock at 50.5 not 34.4
ASAP7   1200    26            32.8                    late hand-over cut, lock at 39.9 not 35.9
======= ======= ============= ======================= ==========================================

A time-out recovers the failed runs 9 to 21 frames after it expires, but it does not keep the
hand-over within the lock-in. Its reset value also has to suit the slowest rate, and that rules out
a value that helps at the top rate. At 66 Mbit/s one unit is only 0.09 frames on ASAP7 and 0.70 on
IHP, so the 26 units above would end every ASAP7 acquisition at 66 Mbit/s after 2.3 frames, and the
channel would never lock there at reset settings. A value that allows 64 frames at 66 Mbit/s (732
units on ASAP7, 92 on IHP) recovers a failed top-rate acquisition only after about 920 (ASAP7) and
156 (IHP) frames. We leave ``SEQ_TIMEOUT`` at 0, which the fix no longer relies on.

Change for 1.1
--------------

In ``prml_freq_det`` the change is three constants and one flop:

* ``run_error <= 12'sd578 - $signed({1'b0, candidate})`` in place of ``12'sd576``.
* ``newer_settled <= (candidate >= 11'd573) && (candidate <= 11'd583)`` in place of 572 and 580.
* A third history flop, cleared with the other two and loaded from ``older_settled`` at
  ``run_window_end``, and ``settled`` as the AND of all three.

The new flop is on the ungated core clock, next to the other two history flops, so it adds one
clock sink and one scan cell. The 18-cycle timing loop and the throughput are untouched. FREQ_ACQ
lasts at least one window (3,864 strobes) longer. The model option
``release="1.1"`` (``RELEASES`` in ``prml_model.py``) gives exactly these settings, and the defaults
stay at 1.0. The timing loop test builds its detector with the defaults, so for the change it must
take ``FrequencyDetector(False, *RELEASES["1.1"])``.

Acquisitions for the bench
--------------------------

We screened ASAP7 seeds 1512 to 4271 and 4512 to 4881 on 1.0 up to the hand-over
(``--stop-at handover``, 3,130 runs) and played the nine beyond +1.25% to 64 frames. Only seed 3225
fails. The three seeds below fail on 1.0 and lock on 1.1 with the sequencer started at cycle 200,
as in every run above. The failure depends on where the windows fall, so we also moved the start
from 200 to 1,000 cycles in steps of 100 (``starts`` column, 1.0 failures of the nine starts). 1.1
locked all three at all nine starts.

======= ====== ========= ======== ============================= ============================= ========
kit     seed   offset    phase    1.0, start 200                1.1, start 200                starts
======= ====== ========= ======== ============================= ============================= ========
IHP     1041   +2.409%   0.402    +1.33%, no lock in 64 frames  -0.46%, lock at frame 21.5    9 of 9
ASAP7   3225   +2.432%   0.959    +1.44%, no lock in 64 frames  +0.46%, lock at frame 11.7    2 of 9
IHP     1432   +2.607%   0.004    +1.74%, no lock in 64 frames  +0.36%, lock at frame 17.6    4 of 9
======= ====== ========= ======== ============================= ============================= ========

IHP seed 1041 fails at every start, so it suits the bench better
than seed 1432 of run fd-2, which fails only from starts of 200 to 500. ASAP7 seed 3225 fails only
from starts of 200 and 300 and locks at frame 9.8 from 400 on, so an ASAP7 bench case may well lock
on the 1.0 RTL. It is the nearest we found, and none of the other eight ASAP7 runs beyond +1.25%
failed.

A bench case needs ``ChannelSettings(rate=TOP_RATE[kit], seed=SEED, frequency_error=OFFSET,
phase=PHASE)`` with the drawn values in full (IHP 1041: 0.02408732398712784 and 0.4016238873180531,
ASAP7 3225: 0.024324267672062506 and 0.95909932071864), a frame budget of at least 32, and the model
run with ``release="1.1"`` in every ``Model`` call of ``make_case``, because with the 1.0 model the
case fails its own lock check at start 200. The case list does not pass a phase today, so the entry
must add it.

With 1.1 the committed cases still pass ``test_model.py`` except ``sg13g2_fd_plus`` (locks at cycle
29,440, 0 frames before the cut) and ``sg13g2_lowrate`` (2 frames of the 3 needed). Both were cut for
the 1.0 lock and must be regenerated with the 1.1 model.

What was not run
----------------

* Any RTL simulation, and the sign-off of the change.
* Acquisitions at 66 Mbit/s beyond the 34 above.
* A time-out in FREQ_ACQ, which the model does not have, so an acquisition that never settles is
  not shown to recover.
* ASAP7 seeds 4272 to 4511, and all but 25 above 4881 (the screen was stopped for time).
* The 1.1 option on the committed cases beyond ``test_model.py``, and new case files.
