Frequency detector reading in the RTL (review finding G-2)
==========================================================

We ran the released frequency detector in RTL on the model's channel samples at the top rate of
each kit, with the NCO held at its word, and read the longest pair of 500 windows per rate at zero
error and 500 at each of -0.5% and +0.5%. At the right frequency the RTL reads a mean of 577.9 on
ASAP7 and 578.0 on IHP, median 578 on both, so the 1.1 target of 578 holds for the RTL. Every one
of the 3,600 windows, the first window of each run included, reads the same in the RTL and in the
model on the same samples.

The run is ``tests/unit/run_fd_reading.sh``. Its testbench drives the timing loop chain of the
timing loop test (11 taps, from ``rtl/``) with the register settings of ``default_registers`` for
the rate, forces the loop filter outputs to zero so that the NCO runs at ``NCO_FREQ``, idles for 64
cycles after reset and then stays in frequency acquisition with the DC and AGC loops on. Run ``s``
takes the channel seed ``100 + s`` and a phase drawn uniformly over one bit from seed ``s``, 12
frames, exactly as the reading figure of run fd-3, so the samples are those of fd-3. A run holds six
windows and the first, which starts from reset, is left out of the figures.

The model reads the same samples in two ways. The model units chained with the cycle timing of the
RTL chain give the window-by-window comparison. The procedure of the fd-3 figure
(``measure_figures.py reading``) feeds its interpolator one cycle later against the strobes and
passes the detector's input through the equalizer's delay line, so its windows cover other samples
and only about a quarter of them read as the RTL. Its figures repeat those of fd-3 to the digit and
are listed for that reason.

Command and results
-------------------

Command: ``FD_READING_SEEDS=100 FD_READING_OUT=build/unit_fd_reading_full tests/unit/run_fd_reading.sh``
at commit 98802a6, Verilator 5.046, one job per kit rate, 350 s on two cores. The script ends with
``exit 0``.

========== ======= ======= ====== ====== ===== ===== ===== ============ ================
rate       error   windows mean   median sd    5th   95th  RTL != model fd-3 procedure,
                                                     pct.  pct.                mean (sd)
========== ======= ======= ====== ====== ===== ===== ===== ============ ================
ASAP7 950  -0.5%   500     580.86 581    2.90  576   586   0 of 600     580.84 (2.83)
ASAP7 950  0       500     577.92 578    2.80  574   583   0 of 600     578.03 (2.91)
ASAP7 950  +0.5%   500     575.51 576    3.04  571   580   0 of 600     575.55 (2.96)
IHP 160    -0.5%   500     580.54 580    2.92  576   585   0 of 600     580.51 (3.03)
IHP 160    0       500     578.04 578    2.98  574   583   0 of 600     578.04 (2.93)
IHP 160    +0.5%   500     575.80 576    2.86  571   581   0 of 600     575.80 (3.02)
========== ======= ======= ====== ====== ===== ===== ===== ============ ================

Readings are the RTL's ``longest`` in 1/64 bit. The model chained with the RTL timing gives the
same mean, median, sd and percentiles in every row, because every window is equal. The "RTL !=
model" column counts all six windows of each run. The slope is 4.7 (IHP) to 5.4 (ASAP7) LSB per 1%, as in fd-3.

From the log::

   FIGURE asap7_top_0 RTL   windows 500 mean 577.92 median 578.0 sd 2.80 p5 574.0 p95 583.0
   ok   asap7_top_0 600 windows equal in RTL and model
   ok   asap7_top_0 RTL mean 577.92 within 578 +- 1
   FIGURE sg13g2_top_0 RTL   windows 500 mean 578.04 median 578.0 sd 2.98 p5 574.0 p95 583.0
   ok   sg13g2_top_0 600 windows equal in RTL and model
   ok   sg13g2_top_0 RTL mean 578.04 within 578 +- 1

Start-up of the AGC
-------------------

The first full run went from reset straight into frequency acquisition. Four of its 3,600 windows
differed by 1 or 2 LSB, all of them the first window of an IHP run (seeds 52, 56 and 78 at zero
error, 93 at -0.5%). A front-end trace of one of them showed the AGC output off by one LSB from
cycle 10 on. The RTL registers its gain step, and the register leaves reset at zero, so the
accumulator takes no step in the first cycle with the loop enabled. The model's AGC takes a step
from its reset output at once. The model's sequencer starts idle and the timing loop test idles 64 cycles,
so neither had met this. The testbench now idles 64 cycles after reset,
and with that every window is equal. The idle cycles moved the means of the table by at most
0.06 LSB (IHP at zero error read 578.06 before and 578.04 after).

Checks
------

The script fails with a FAIL line and exit 1 when the mean at zero error of either kit lies outside
578 +- 1 (``FD_READING_TARGET`` moves the 578), when any window differs from the model, or when a
model window has no RTL window. It also checks its own check on every run: the ASAP7 set against
576 and the IHP set with one RTL reading raised by one LSB (run 3, window 2) must both fail, and do.

The whole script was seen to fail on a bad target with
``FD_READING_TARGET=576 FD_READING_SEEDS=4 tests/unit/run_fd_reading.sh``: both zero-error sets
print ``FAIL`` lines (``RTL mean 577.65 outside 576 +- 1`` on ASAP7, ``577.70`` on IHP) and the
script exits 1.

The landing test runs the script with its default of 20 runs per set (100 windows at zero error per
kit rate), after the timing loop test. It took 86 s on two cores at commit 98802a6 and read 577.77
(ASAP7) and 577.73 (IHP) at zero error, with every window equal.

What was not run
----------------

* The 66 Mbit/s rates.
* The 1.1 RTL from the ECO patch. The ECO changes only the target constant, the band and the
  settle history, which act after ``longest`` is formed, so its reading should be that of 1.0, but
  this was not simulated.
* A closed loop, adapted taps, or channel settings other than the reading figure's (noise 1.5 LSB,
  no DC, asymmetry or echoes).
* The full core with its sequencer (``prml_channel``), and a gate-level netlist.
