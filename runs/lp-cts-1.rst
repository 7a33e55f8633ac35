Tree settings of the low-power level at the tree stage (runs lp-cts-1 and lp-cts-2)
=================================================================================

The level ``prml_sg13g2_lp`` was placed once from the synthesis of the 1.2 RTL (commit 5b29c98, ``make place
KIT=sg13g2 VARIANT=lp THREADS=4``, 60% utilization at placement). Its ``4_place.odb`` was then copied into
scratch folders and the clock tree stage ``flow/5_cts.tcl`` was run on each copy with one set of tree
settings (three threads), followed by the own clock report on the stage's database and
``scripts/power_breakdown.tcl`` without a workload, so that only the clock network's figures count. The
settings files of the trials were scratch files and are not kept; their contents are in the table.

Settings
--------

======== ====== ===================== ======= ======== =========== ================
trial    root   buffers               leaf    repeater distance    dummy loads
======== ====== ===================== ======= ======== =========== ================
1.2      buf_16 buf_4, buf_8, buf_16  buf_16  buf_16   100 um      yes
a        buf_8  buf_2, buf_4, buf_8   buf_2   buf_4    200 um      no
b        buf_8  buf_2, buf_4, buf_8   buf_4   buf_4    200 um      no
c        buf_8  buf_2, buf_4, buf_8   buf_2   buf_2    100 um      no
d        buf_16 buf_2, buf_4, buf_8   buf_2   buf_8    200 um      no
e        buf_8  buf_2, buf_4, buf_8   buf_4   buf_4    200 um      yes
f        b with ``-balance_levels``                                no
======== ====== ===================== ======= ======== =========== ================

Results
-------

Setup is the worst slack at the slow corner after the stage's repair, with estimated wires. Insertion and skew
are the own clock report's, at the slow corner, over the 3,098 core register clock pins.

======== ========= ========== ========= ======== ============= ============
trial    setup ns  area um2   insertion skew ns  clock network dummy loads
                              ns                 mW            mW
======== ========= ========== ========= ======== ============= ============
1.2      -0.243    598,240    2.083     0.455    27.38         1.22
a        -0.240    565,246                       10.31
b        -0.198    567,588    2.197     0.595    11.43
c        -0.280    567,709                       not run
d        -0.232    571,647                       14.28
e        -0.244    570,124    2.206     0.566    12.45         0.64
f        -0.198    567,588    2.197     0.595    as b
======== ========= ========== ========= ======== ============= ============

Trial c built 880 buffers and the deepest tree (3.12 ns of latency in the stage's report), so it was not
carried further. Trial f came out identical to b. The worst setup endpoints are the same in every trial,
``dc_sample[3]`` to ``agc_sample[*]``, the AGC product (22 cells), so the tree settings do not set the slack
at this stage. The 1.2 settings on this placement reach -0.243 ns where the 1.0 placement reached -0.009 ns.

Kept
----

Trial b went into ``flow/sg13g2_lp.tcl`` (commit b051994) for its slack and its power, 15.9 mW below the 1.2
settings. Its skew of 0.595 ns is at the cap, with the useful-skew registers of ``u_interp`` latest and
survivor and equalizer registers earliest. Dummy loads (trial e) take 0.03 ns off the skew for 1.0 mW and
0.046 ns of setup, so they are held back until the routed clock report is read.
