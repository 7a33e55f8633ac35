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

Power
-----

``signoff run signoff/prml_sg13g2_lp.toml --only power,frozen,goals`` on the level's final database (same
bench, workload and window as 1.2) read 53.67 mW, 23.2% below 1.2's 69.85 mW (run signoff-11), and the goals
of 56.0 mW and 13.0 mW for the clock network pass. The ``frozen`` check against 1.2's final database passes
(ports, pins, pin order, outline). The goals check also reported the bench and die-area goals as unmeasured,
since the run left those checks out, so that run's verdict is SIGNOFF FAIL and stands only for these figures.

================================ ============ ============
sign-off figure, mW               1.2          1.2.1 (lp-1)
================================ ============ ============
power at the workload             69.85        53.67
clock network                     27.99        11.78
sequential                        28.06        27.90
combinational                     13.80        13.99
internal / switching              51.65/18.20  38.06/15.61
================================ ============ ============

By group, from ``scripts/power_breakdown.tcl`` on each sign-off run's database, activity and typical
extraction (totals equal sign-off's):

================================ ============ ============
group, mW                         1.2          1.2.1
================================ ============ ============
tree buffers                      25.44 (873)  10.87 (810)
dummy loads                       1.15 (243)   none
tree delay buffers                1.09 (31)    0.63 (32)
clock gates                       0.26         0.21
useful-skew buffers               0.05         0.06
register clock pins               21.33        21.17
register data                     6.73         6.73
repair buffers                    2.89 (4,030) 3.06 (4,293)
hold delay cells                  0.32 (369)   0.28 (270)
clock wire, routed                84,909 um    85,846 um
share under the non-default rule  9%           12%
================================ ============ ============

By tree level (levels below the clock port, routed wire of each level's output nets):

===== ========================== ======= ===================================== =======
level 1.2 cells                  1.2 mW  1.2.1 cells                            1.2.1 mW
===== ========================== ======= ===================================== =======
1     3 buf_16                   0.09    3 buf_8                                0.06
2     5 buf_16                   0.13    10 buf_4, 1 buf_8                      0.08
3     7 buf_16                   0.17    19 buf_8, 2 buf_4                      0.18
4     22 buf_16                  0.47    61 buf_4, 5 buf_8, 1 gate              0.41
5     82 buf_16 and others (88)  1.00    6 buf_8, 3 gates, 3 buf_4              0.17
6     38 mixed                   0.37    9 buf_8, 8 buf_4, 1 gate               0.30
7     16 buf_16                  0.58    31 buf_4, 15 buf_8, 2 gates            0.83
8     29 buf_16, 6 gates         1.06    143 buf_4, 39 buf_8, 14 gates          2.22
9     64 buf_16, 7 gates, 1 inv  2.19    96 buf_8, 8 gates                      1.99
10    124 buf_16, 13 gates, 13   4.04    253 buf_4, 83 buf_8, 1 gate            4.71
      inverters
11    241 buf_16, 2 inverters    7.23    50 buf_8, 9 buf_1                      0.74
12    319 buf_16 and others      9.98    6 buf_1, 5 buf_8                       0.10
      (369)
13    135 inverters and buf_8    0.65
14    3 buf_1, 1 buf_16          0.06
===== ========================== ======= ===================================== =======

Open
----

- Setup misses 1.2's +0.007 ns by about 0.2 ns, so the level is not released.
- Skew is 0.614 ns against the cap of 0.6 ns. Dummy loads took 0.03 ns off at the tree stage (run lp-cts-2),
  which would not be enough on their own.
- Sign-off of the level was run only for power, footprint and goals (above); the own checks of scan shift,
  reset simulation, ACS report and utilization were not run on this database.
