First implementation of the low-power level (run lp-1)
======================================================

``make views clock-report KIT=sg13g2 VARIANT=lp THREADS=4`` at commit b051994 built ``prml_sg13g2_lp`` from the
synthesis of the 1.2 RTL to GDS and views, with the tree settings of run lp-cts-1 (trial b). The flow ran in one
go: the tree stage was judged before routing (power and skew in run lp-cts-1), but detailed routing started
with setup at -0.198 ns after the tree and -0.619 ns after global route, so that the level's power could be
read at sign-off. Global routing had no overflow and detailed routing ended with no violation.

Stages
------

================= ========== ========== ========= ======== ==========
stage             setup ns   TNS ns     hold ns   cells    area um2
================= ========== ========== ========= ======== ==========
tree (5_cts)      -0.198     -1.06      0.100     38,109   567,588
global route      -0.619     -10.78     0.097     38,450   571,445
detailed route    -0.629     -6.80      0.003     38,450   571,445
ECO, extracted    -0.218                0.072
ECO, after reroute -0.196    -0.94      0.072     38,450   571,639
================= ========== ========== ========= ======== ==========

The route and ECO rows before extraction use the fitted wire values; the ECO stage's own extraction read
-0.218 ns before its sizing. Its four sizing rounds swapped 20 cells and predicted -0.162 ns, and the reroute
of the 44 changed nets read -0.196 ns. The worst endpoints are those of the tree stage at every step:

::

    dc_sample[3]_reg  ->  agc_sample[2]_reg   -0.62   (global route, 22 cells, 46 pins on 612 um)

Cause
-----

The AGC product runs from ``dc_sample`` through 22 cells to ``agc_sample``, and its setup was planned with one
useful-skew buffer on ``agc_sample`` (plan, Useful skew). On the 1.0 placement its ends lie 183 um apart and the
path had +0.004 ns after the tree. The new placement of the 1.2 RTL puts them 426 um apart, and with 1.2's tree
settings on this placement the path misses by 0.243 ns after the tree (run lp-cts-1). Heavier timing weights
in global placement did not move it (run lp-place-2). The paths from ``agc_sample`` into the interpolator have
only +0.008 ns after the tree, so a longer useful-skew chain on ``agc_sample`` only moves the miss.

Clock report
------------

The own clock report on the routed block (extracted parasitics) fails on skew at the slow corner, so
``make ... clock-report`` stopped the run there (``build/sg13g2_lp/clock_report.txt``):

::

    corner   min_ns  mean_ns   max_ns  skew_ns   acs_ns      sinks  verdict
    slow      1.442    1.756    2.057    0.614    1.639       3098  FAIL
    fast      0.580    0.701    0.816    0.237    0.653       3098  PASS
    caps: insertion 2.7 ns, skew 0.6 ns

The earliest pin is ``u_survivor.survivor[8][28]`` and the latest ``u_nco.wrap_reg``, which sits behind two
useful-skew buffers. This is review finding P-1: 0.595 ns at the tree stage became 0.614 ns after routing.
Release 1.2's routed tree reads 1.935 ns and 0.457 ns.

Open
----

- Setup misses 1.2's +0.007 ns by about 0.2 ns, so the level is not released.
- Skew is 0.614 ns against the cap of 0.6 ns. Dummy loads took 0.03 ns off at the tree stage (run lp-cts-2),
  which would not be enough on their own.
- Sign-off of the level was run only for power, footprint and goals (below); the own checks of scan shift,
  reset simulation, ACS report and utilization were not run on this database.
