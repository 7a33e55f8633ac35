Release run of 1.2.1 from an empty build folder (run signoff-13, low-power level lp-4)
===================================================================================

A fresh clone of commit 4375db2 with an empty build folder ran ``SIGNOFF_ARGS=--record make signoff`` once,
from 01:34:16 to 03:33:16 machine time (1 h 59 min, THREADS=4 for every flow). It built the six released
levels and the low-power level ``prml_sg13g2_lp`` from synthesis to GDS, views and the own clock report, ran
every own check on all seven final databases and signed off each. Nothing was done by hand inside the run.
The clone lies outside the project folder, so sign-off's ``lock`` check was not applicable there. Two earlier
starts of the same run, at 7385780 and 7ee58ad, were stopped after 10 and 45 minutes when the leaf guard and
then the pending list changed.

Verdicts
--------

From ``build/signoff-make``::

   02:09:05 flow_sg13g2_lp: exit 0 in 2089 s
   02:11:46 flow_asap7: exit 0 in 2250 s
   02:14:14 flow_sg13g2: exit 0 in 2398 s
   02:30:44 signoff_asap7: exit 0 in 876 s
   02:32:33 signoff_sg13g2: exit 0 in 841 s
   02:41:15 flow_sg13g2_eco1: exit 0 in 1620 s
   02:42:28 flow_asap7_eco1: exit 0 in 1842 s
   02:56:30 flow_sg13g2_eco2: exit 0 in 915 s
   02:57:13 signoff_sg13g2_eco1: exit 0 in 819 s
   02:59:06 signoff_asap7_eco1: exit 0 in 694 s
   03:08:41 signoff_sg13g2_eco2: exit 0 in 523 s
   03:12:16 flow_asap7_eco2: exit 0 in 1788 s
   03:24:29 signoff_asap7_eco2: exit 0 in 469 s
   03:33:16 signoff_sg13g2_lp: exit 0 in 527 s
   prml_asap7: SIGNOFF PASS prml_asap7: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   prml_asap7_eco1: SIGNOFF PASS prml_asap7_eco1: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   prml_asap7_eco2: SIGNOFF PASS prml_asap7_eco2: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   prml_sg13g2: SIGNOFF PASS prml_sg13g2: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   prml_sg13g2_eco1: SIGNOFF PASS prml_sg13g2_eco1: 28 passed; not applicable: lock, macros, rebuilt, levels, faults, record
   prml_sg13g2_eco2: SIGNOFF PASS prml_sg13g2_eco2: 28 passed; not applicable: lock, macros, rebuilt, levels, faults, record
   prml_sg13g2_lp: SIGNOFF PASS prml_sg13g2_lp: 28 passed; not applicable: lock, macros, rebuilt, levels, faults, record
   SIGNOFF MAKE DONE: own checks passed; sign-off verdicts above

Every own check passed on all seven levels, the low-power level's feed points and own checks included (the
script fault of signoff-12 is fixed). The ``runs/signoff.csv`` that the run wrote keeps every row of the six
released levels unchanged, so every released figure equals signoff-10's, and changes five figures of the
low-power level (setup -0.021576 to +0.020381 ns, hold 0.064332 to 0.06427 ns, power 53.7502 to 53.7609 mW,
cell area and wire length).

``signoff run signoff/prml_sg13g2_lp.toml --release --out build/release/prml_sg13g2_lp`` then ran in the
project folder on this run's databases, with ``lock`` applicable and the record check against the committed
``runs/signoff.csv`` (commit a653e1a), from 03:37 to 03:46::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 75 s
   PASS  frozen       4 of 4 items passed, 135 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prml_sg13g2_lp: 30 passed; not applicable: macros, rebuilt, levels, faults

The six released levels were not run with ``--release`` again; their last release runs are signoff-10's.

The low-power level (run lp-4)
------------------------------

The level's stages equal those of signoff-12 up to routing (tree stage -0.004 ns, global and detailed route
-0.433 ns) and its ECO stage equals run lp-eco-4 (four rounds, -0.125 ns before, +0.027 ns predicted, 54 nets
rerouted, +0.020 ns after, hold +0.091 ns). The final database is that of lp-eco-1 (runs/lp-eco-1.rst).

================================== ============= ==================================================
figure                              1.2 (eco2)    1.2.1 (``prml_sg13g2_lp``)
================================== ============= ==================================================
setup slack, slow corner            +0.007 ns     +0.020 ns (``negative_reg`` to ``agc_sample[6]``)
hold slack, every mode and corner   +0.072 ns     +0.064 ns (shift mode, fast corner)
power at the workload               69.85 mW      53.76 mW (-23.0%), goal 56.0 mW: pass
clock network                       27.99 mW      12.01 mW, goal 13.0 mW: pass
sequential / combinational          28.06 / 13.80 27.83 / 13.93 mW
static IR drop, worst rail          0.136%        0.095%
clock slew, typical corner          123.6 ps      112.7 ps (limit 150 ps)
own clock report, slow corner       1.478-1.935   1.543-2.093 ns, skew 0.550 ns: PASS
own clock report, fast corner       0.642-0.847   0.621-0.830 ns, skew 0.209 ns: PASS
ACS report, worst loop              +441.1 ps     +476.1 ps
utilization, placed / final         59.9% / 62%   59.6% / 62.3%
placed cells                        38,524        38,164
``frozen`` (ports, pins, order,                   pass against 1.2's final database
outline)
bench, coverage, mutants            12 of 12,     12 of 12, 98.2% / 94.1%, 26 of 30 and 16 of 20
                                    98.2% / 94.1%,
                                    26 / 16
================================== ============= ==================================================

Liberty ``clk_core`` tree of the views, rising, min / max in ns: slow 1.246 / 1.698 for 1.2 and 1.334 /
1.879 for 1.2.1, fast 0.574 / 0.778 and 0.560 / 0.768.

Power by group and tree level
-----------------------------

``scripts/power_breakdown.tcl`` and ``scripts/power_breakdown.py`` on the final databases of ``prml_sg13g2_eco2``
and ``prml_sg13g2_lp`` of this run, with each sign-off run's workload activity and typical extraction. The
totals equal sign-off's.

==================================== ================ ================
group, mW                             1.2              1.2.1
==================================== ================ ================
tree buffers                          25.44 (873)      11.10 (841)
dummy loads                           1.15 (243)       none
tree delay buffers                    1.09 (31)        0.62 (31)
gated branch delay buffers            none             0.02 (5)
useful-skew buffers                   0.05 (10)        0.06 (13)
clock gates                           0.26             0.22
clock network                         27.99            12.01
register clock pins                   21.33            21.18
register data                         6.73             6.65
repair buffers                        2.89 (4,030)     2.94 (3,938)
hold delay cells                      0.32 (369)       0.29 (294)
combinational logic by unit           10.59            10.70
leakage                               0.008            0.007
total                                 69.85            53.76
clock wire, routed                    84,909 um        89,213 um
under the non-default rule            9%               11%
==================================== ================ ================

By tree level (levels below the clock port, a clock gate starting its gated tree one level below its own):

===== ================================= ====== ======================================= ======
level 1.2 cells                         mW     1.2.1 cells                             mW
===== ================================= ====== ======================================= ======
1     3 buf_16                          0.09   3 buf_8                                 0.06
2     5 buf_16                          0.13   6 buf_4, 1 buf_8                        0.08
3     7 buf_16                          0.17   18 buf_8, 3 buf_4                       0.19
4     22 buf_16                         0.47   76 buf_4, 6 buf_8, 1 buf_1              0.45
5     82 buf_16, 6 others               1.00   6 buf_8, 3 gates, 2 buf_4, 2 buf_1      0.17
6     38 mixed                          0.37   8 buf_8, 5 buf_4, 3 gates               0.24
7     16 buf_16                         0.58   20 buf_4, 9 buf_8, 5 gates              0.54
8     29 buf_16, 6 gates                1.06   60 buf_4, 50 buf_8, 9 gates, 2 buf_1    1.49
9     64 buf_16, 7 gates, 1 inverter    2.19   116 buf_8, 106 buf_4, 10 gates          3.58
10    124 buf_16, 13 gates, 13 inv.     4.04   260 buf_4, 65 buf_8, 2 buf_2, 1 buf_1   4.47
11    241 buf_16, 2 inverters           7.23   49 buf_8, 7 buf_1                       0.72
12    319 buf_16 and 50 others          9.98   5 buf_1, 1 buf_8                        0.05
13    135 inverters and buf_8           0.65
14    3 buf_1, 1 buf_16                 0.06
===== ================================= ====== ======================================= ======

The 1.2 tables equal signoff-12's. In the 1.2.1 tables only level 10 changed against signoff-12's candidate
(the four resized leaves). The combinational row is the sum of the unit rows and the port buffers, with repair
buffers, hold cells and the registers' data share listed apart, so the rows do not add up to sign-off's own
combinational figure.

Timings
-------

1 h 59 min for seven levels, against 2 h 18 min in signoff-12 with trials beside it and 2 h 0 min for six
levels in signoff-10. The low-power flow took 35 min beside the two 1.0 flows.
