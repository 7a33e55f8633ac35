Seven-level run from an empty build folder (run signoff-12, low-power level lp-2)
==============================================================================

A fresh clone of commit 44985c5 with an empty build folder ran ``SIGNOFF_ARGS=--record make signoff`` once,
from 20:47:21 to 23:05:23 machine time (2 h 18 min, THREADS=4 for every flow, beside the tree trials of run
lp-3 and a landing-test dry run). It built the six released levels as in signoff-10 and, beside them, the
low-power level ``prml_sg13g2_lp`` from synthesis of the 1.2 RTL to GDS, views and the own clock report,
then signed off all seven. Nothing was done by hand inside the run. The clone lies outside the project
folder, so sign-off's ``lock`` check was not applicable and each level counts one check fewer than in
signoff-10.

Verdicts
--------

From ``build/signoff-make``::

   21:25:36 flow_sg13g2_lp: exit 0 in 2295 s
   21:28:31 flow_asap7: exit 0 in 2470 s
   21:30:21 flow_sg13g2: exit 0 in 2580 s
   21:47:21 signoff_asap7: exit 0 in 905 s
   21:49:10 signoff_sg13g2: exit 0 in 924 s
   22:01:05 flow_sg13g2_eco1: exit 0 in 1844 s
   22:02:30 flow_asap7_eco1: exit 0 in 2039 s
   22:20:50 flow_sg13g2_eco2: exit 0 in 1185 s
   22:22:25 signoff_sg13g2_eco1: exit 0 in 1084 s
   22:25:24 signoff_asap7_eco1: exit 0 in 796 s
   22:36:09 signoff_sg13g2_eco2: exit 0 in 615 s
   22:40:25 flow_asap7_eco2: exit 0 in 2275 s
   22:55:34 signoff_asap7_eco2: exit 0 in 646 s
   23:05:23 signoff_sg13g2_lp: exit 1 in 589 s
   prml_asap7: SIGNOFF PASS prml_asap7: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   prml_asap7_eco1: SIGNOFF PASS prml_asap7_eco1: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   prml_asap7_eco2: SIGNOFF PASS prml_asap7_eco2: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   prml_sg13g2: SIGNOFF PASS prml_sg13g2: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   prml_sg13g2_eco1: SIGNOFF PASS prml_sg13g2_eco1: 28 passed; not applicable: lock, macros, rebuilt, levels, faults, record
   prml_sg13g2_eco2: SIGNOFF PASS prml_sg13g2_eco2: 28 passed; not applicable: lock, macros, rebuilt, levels, faults, record
   prml_sg13g2_lp: SIGNOFF FAIL prml_sg13g2_lp (not signed off): 27 passed; failed: slack; not applicable: lock, macros, rebuilt, levels, faults, record

Every own check of the six released levels passed. The ``runs/signoff.csv`` that the run wrote keeps every
row of the six released levels unchanged and adds the low-power level's, so every released sign-off figure
equals signoff-10's (among them IHP 1.2 +0.007 / +0.072 ns, 69.85 mW; ASAP7 1.2 +25.1 / +11.9 ps).
``signoff run --release`` was not run on any level.

The script skipped the low-power level's feed points and own checks: its step helper overwrote the variable
that held the level's name, so the level's next step read a file that did not exist and returned (the log's
``cat: build/signoff-make/flow_sg13g2_flow_sg13g2_lp.rc``), and the verdict did not count the missing steps.
Commit 8665076 fixes both. The same commands as the script's were then run by hand on the level's final
database in the clone: feed points equal to the committed file, scan shift through every chain, four-state
reset simulation, ACS report (10 loops, worst 476.1 ps) and utilization (59.6% placed, 62.3% final) all
PASS.

With the pending row for its setup miss (commit 35c95e5), ``signoff run signoff/prml_sg13g2_lp.toml`` on the
same databases gave ``SIGNOFF OPEN prml_sg13g2_lp (not signed off): 28 passed; open: slack``.

Afterwards a ``make variant-picture ... THREADS=2`` in the clone restarted the ECO stage, whose stamp holds
the thread count, and was stopped; it left the final database, GDS, DEF and extraction untouched (21:22) but
overwrote ``6_eco.log``. The ECO stage's figures below were read from that log before.

The low-power level (run lp-2)
------------------------------

================================== ============= ==================================================
figure                              1.2 (eco2)    1.2.1 candidate (``prml_sg13g2_lp``)
================================== ============= ==================================================
setup slack, slow corner            +0.007 ns     -0.022 ns, 2 of 7,171 endpoints, -0.032 ns in all
hold slack, fast corner             +0.072 ns     +0.086 ns (+0.064 ns over every mode and corner)
power at the workload               69.85 mW      53.75 mW (-23.0%), goal 56.0 mW: pass
clock network                       27.99 mW      12.00 mW, goal 13.0 mW: pass
sequential / combinational          28.06 / 13.80 27.83 / 13.93 mW
static IR drop, worst rail          0.136%        0.095%
clock skew (sign-off)               0.457 ns      0.550 ns
own clock report, slow corner       1.478-1.935   1.543-2.093 ns, skew 0.550 ns: PASS (1.2: 0.457 ns)
own clock report, fast corner                     0.621-0.830 ns, skew 0.209 ns: PASS
placed cells / final utilization    38,524        38,164 / 62.3% (59.6% at placement)
``frozen`` (ports, pins, order,                   pass against 1.2's final database
outline)
================================== ============= ==================================================

Stages of the level: tree stage -0.004 ns (TNS -0.004), global route -0.433 ns on the fitted estimates,
detailed route -0.433 ns, ECO stage on the extraction -0.125 ns before its sizing, four rounds of sizing (14
swaps, predicted -0.036 ns), 46 nets rerouted, -0.022 ns after (hold +0.091 ns). The two failing endpoints
are ``u_agc.gen_booth[0].negative_reg`` and ``dc_sample[5]``, both from
``u_dc_remove.gen_booth[0].digit_high[2]``. All three registers hang on the ungated register tree. On the
final database with the sign-off run's parasitics, the DC remover's Booth digit registers have 1.99 ns of
setup slack on their own inputs, while ``dc_sample`` and the AGC's Booth registers have 0.067 and 0.054 ns
on the paths from them: a later clock on the capture side has no room, an earlier clock on the launching
digit registers has.

A third attempt (run lp-3)
--------------------------

Since the tree stage's slack came through routing and the ECO stage 0.018 ns worse, the level's tree-stage
setup repair was given a margin of 0.05 ns (a scratch change of ``flow/5_cts.tcl`` and
``flow/sg13g2_lp.tcl``, not kept), and ``make views clock-report KIT=sg13g2 VARIANT=lp THREADS=4`` rebuilt the
level from the placement of lp-2 (its global placement ran again, since the settings file is among its
inputs, and gave the same tree-stage start). The repair inserted 107 buffers and resized 60 cells for 164
endpoints and stopped short (``RSZ-0062``): the tree stage read -0.025 ns (``agc_gain`` to ``agc_sample``),
global and detailed route -0.497 and -0.536 ns, the ECO stage -0.159 ns on the extraction and -0.136 ns
after its sizing and reroute, now on ``dc_sample`` to ``agc_sample``; the clock report passed at 0.564 ns.
Every stage after the tree read worse than lp-2, so the change was dropped.

Power by group and tree level
-----------------------------

``scripts/power_breakdown.tcl`` and ``scripts/power_breakdown.py`` on each level's final database of this
run, with the sign-off run's workload activity and typical extraction (totals equal sign-off's):

==================================== ================ ================
group, mW                             1.2              1.2.1 candidate
==================================== ================ ================
tree buffers                          25.44 (873)      11.09 (841)
dummy loads                           1.15 (243)       none
tree delay buffers                    1.09 (31)        0.62 (31)
gated branch delay buffers            none             0.02 (5)
useful-skew buffers                   0.05 (10)        0.06 (13)
clock gates                           0.26             0.22
clock network                         27.99            12.00
register clock pins                   21.33            21.18
register data                         6.73             6.65
repair buffers                        2.89 (4,030)     2.94 (3,938)
hold delay cells                      0.32 (369)       0.29 (294)
combinational logic by unit           10.59            10.70
leakage                               0.008            0.007
total                                 69.85            53.75
clock wire, routed                    84,909 um        89,185 um
under the non-default rule            9%               11%
==================================== ================ ================

By tree level (levels below the clock port; a clock gate starts its gated tree one level below its own):

===== ================================= ====== ======================================= ======
level 1.2 cells                         mW     1.2.1 candidate cells                   mW
===== ================================= ====== ======================================= ======
1     3 buf_16                          0.09   3 buf_8                                 0.06
2     5 buf_16                          0.13   6 buf_4, 1 buf_8                        0.08
3     7 buf_16                          0.17   18 buf_8, 3 buf_4                       0.19
4     22 buf_16                         0.47   76 buf_4, 6 buf_8, 1 buf_1              0.45
5     82 buf_16, 6 others               1.00   6 buf_8, 3 gates, 2 buf_4, 2 buf_1      0.17
6     38 mixed                          0.37   8 buf_8, 5 buf_4, 3 gates               0.24
7     16 buf_16                         0.58   20 buf_4, 9 buf_8, 5 gates              0.54
8     29 buf_16, 6 gates                1.06   60 buf_4, 50 buf_8, 9 gates, 2 buf_1    1.49
9     64 buf_16, 7 gates, 1 inverter    2.19   116 buf_8, 106 buf_4, 10 gates          3.57
10    124 buf_16, 13 gates, 13 inv.     4.04   264 buf_4, 63 buf_8, 1 buf_1            4.46
11    241 buf_16, 2 inverters           7.23   49 buf_8, 7 buf_1                       0.72
12    319 buf_16 and 50 others          9.98   5 buf_1, 1 buf_8                        0.05
13    135 inverters and buf_8           0.65
14    3 buf_1, 1 buf_16                 0.06
===== ================================= ====== ======================================= ======

The combinational row is the sum of the unit rows and the port buffers of the breakdown; repair buffers,
hold cells and the registers' data share are listed apart, so the rows do not add up to sign-off's own
combinational figure.

Timings
-------

2 h 18 min for seven levels, against 2 h 0 min for six in signoff-10: the low-power flow (38 min) ran beside
the 1.0 flows, and the ASAP7 flows took 4 to 11 minutes longer each with three flows and the trials of run
lp-3 on the machine.
