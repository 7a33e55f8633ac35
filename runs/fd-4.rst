Frequency hand-over on independent seeds (review finding G-7), model only
=========================================================================

Run fd-3 chose the 1.1 rule (target 578, band 573 to 583, three windows in band) on 512 acquisitions
a kit and judged it on the same acquisitions. We ran the 1.1 rule and the 1.0 rule again on 512 new
acquisitions a kit, seeds 20000 to 20511, which no earlier run, case or tuning step had used. Nothing
was changed between the runs. No acquisition of either kit hands over beyond 1.0% under 1.1, and all
1,024 lock, four of them after frame 32. The 1.0 rule hands over beyond 1.25% once on each kit.

Commands
--------

At commit e6fd1a1, the reference model as released with 1.1::

   python3 model/measure_figures.py handover --rate RATE --first-seed 20000 --seeds 256 --stop-at-lock --release 1.1
   python3 model/measure_figures.py handover --rate RATE --first-seed 20256 --seeds 256 --stop-at-lock --release 1.1
   python3 model/measure_figures.py handover --rate RATE --first-seed 20000 --seeds 512 --stop-at-lock --release 1.0
   python3 model/measure_figures.py handover --rate RATE --seed-list SEEDS --extra-frames 32 --stop-at-lock --release 1.1
   python3 model/measure_figures.py summary --logs LOGS

``RATE`` is ``asap7_top`` (950 Mbit/s) or ``sg13g2_top`` (160 Mbit/s). Offsets are uniform over +-3% and
the channel phase uniform over one bit, both drawn from the seed, as in fd-2 and fd-3. The four 1.1
runs that had not locked within 32 frames were played again with 32 extra frames, as fd-3 did.

Results
-------

============================ ============ ============ ============ ============
figure                       ASAP7 1.0    ASAP7 1.1    IHP 1.0      IHP 1.1
============================ ============ ============ ============ ============
acquisitions                 512          512          512          512
residual, smallest           -0.62%       -0.81%       -0.75%       -0.99%
residual, 5th percentile     -0.22%       -0.50%       -0.25%       -0.51%
residual, median             +0.32%       +0.02%       +0.35%       +0.06%
residual, 95th percentile    +0.91%       +0.53%       +0.88%       +0.54%
residual, largest            +1.27%       +0.85%       +1.42%       +0.98%
beyond +-1.0%                13           0            12           0
beyond +-1.25%               1            0            1            0
frame lock, median           10.2         12.2         11.7         12.3
frame lock, 99th percentile  24.3         26.7         26.2         25.4
no lock within 32 frames     0            1            0            3
no lock within 64 frames     0            0            0            0
latest lock (frames)         29.4         44.7         32.6         38.1
============================ ============ ============ ============ ============

Residuals are those of the hand-overs within 32 frames. The 1.0 hand-overs beyond 1.25% are ASAP7
seed 20078 (+2.82% offset, +1.27% residual) and IHP seed 20308 (+2.83%, +1.42%), and both lock at
frame 9.8 in this set, so the 1.0 rule failed to lock nowhere here. The 1.1 runs that passed frame 32
are late hand-overs, not failures::

   | 20084 | +2.911 | 0.121 | 88441 | -0.248 | - | 96661 | 44.7 | 0 | 1 | +0.000 |    ASAP7
   | 20021 | -1.720 | 0.315 | 64425 | -0.011 | - | 73181 | 34.6 | 0 | 1 | +0.001 |    IHP
   | 20281 | -0.260 | 0.280 | 71965 | +0.276 | - | 80585 | 38.1 | 0 | 1 | +0.001 |    IHP
   | 20326 | -1.257 | 0.804 | 68440 | +0.242 | - | 77118 | 36.5 | 0 | 1 | -0.001 |    IHP

The figures of the new seeds agree with fd-3 (1.1 largest +0.91% on ASAP7 and +0.86% on IHP there).
The IHP residuals of -0.99% (seed 20355) and +0.98% (seed 20018) are the largest of the 2,048
acquisitions under 1.1 so far, and stay 0.26% inside the lock-in of 1.25%.

At 66 Mbit/s (``--rate asap7_low`` and ``sg13g2_low``, seeds 20000 to 20063, 1.1 only), all 64
acquisitions of each kit handed over and locked within 32 frames. The residuals lay within -0.71% to
+0.45% on ASAP7 and -0.77% to +0.58% on IHP, and the latest lock came at frame 25.8 and 22.4.

What it changes
---------------

* With no failure in 1,024 acquisitions that took no part in the choice, the failure rate per
  acquisition is below 0.3% at 95% confidence on independent seeds, and below 0.15% over both sets.
  The bound is of the model channel only.
* The latest lock is now 44.7 frames (fd-3: 41.1). A SEQ_TIMEOUT that covers it is 36 or more on
  ASAP7 at 950 Mbit/s (1.26 frames a unit) and 27 or more on IHP at 160 Mbit/s (1.70 frames a unit),
  not 33 and 25 as derived from fd-3 alone.

Not run
-------

* The 1.0 rule at 66 Mbit/s, and more than 64 seeds a kit there.
* The RTL. The 1.1 bench's ``handover`` cases come from fd-3's seeds.
