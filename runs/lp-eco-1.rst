Clock leaf sizing in the ECO stage of the low-power level (runs lp-eco-1 to lp-eco-4)
====================================================================================

Run signoff-12 left the low-power level ``prml_sg13g2_lp`` at -0.022 ns of setup at the slow corner, on two
endpoints of the AGC (``u_agc.gen_booth[0].negative_reg`` and ``dc_sample[5]``) that the DC remover's Booth
digit registers feed. Its ECO stage had sized the data paths on the extraction for four rounds and stopped at
-0.036 ns (-0.022 ns after the reroute). These runs repeat only the ECO stage, on a copy of signoff-12's routed
database (``6_route.odb``) and its extraction, with the stage of commit 7385780 and later.

The path
--------

Read on signoff-12's final database with sign-off's slow-corner SPEF (``report_checks``, both corners loaded
for hold):

- ``u_dc_remove.gen_booth[0].digit_high[2]`` launches at 1.903 ns from ``clkbuf_leaf_44_clk_core_regs``
  (``buf_4``); the capture registers sit on ``clkbuf_leaf_70_clk_core_regs`` (``buf_4``), whose branch parts
  from the launch's at ``clkbuf_2_1_0``. After reconvergence the launch comes 0.094 ns after the capture.
- The data path has 23 cells, 5.12 ns, among them four placement buffers; the digit register has 2.55 ns of
  slack on its input, the capture registers 0.054 (``negative_reg``) and 0.097 ns (``dc_sample[5]``) on their
  outputs.
- ``clkbuf_leaf_44`` as ``buf_8`` (a trial on the extraction) took ``digit_high[2]``'s paths to +0.044 ns; the
  endpoint then read -0.012 ns from ``digit_high[1]``, launched by ``clkbuf_leaf_43``. With
  ``clkbuf_leaf_70`` as ``buf_2`` as well, the worst slack read +0.0015 ns and no hold or other path fell below
  its margin. So no single cell closes it, but the leaves of the launching and capturing registers together do.

Change
------

``size_setup_paths`` (``flow/backend.tcl``) takes an optional list of leaf cells. With it, each round also
tries the leaf buffers that clock the failing paths' launching and capturing registers, among those cells
only. A swap is judged by the same test as a data cell's. The total shortfall under the margin must fall, the
worst slack must not, and hold must stay above its floor. A leaf swap must also add no slew or load miss.

In the version of lp-eco-1 a leaf was any such buffer that drove a register clock pin, and only the registers
on its own net had to stay inside their clock's range of arrivals. After the review of this change (design
review, L-1 to L-6) a leaf is a buffer whose net reaches register clock pins only, and after each leaf trial
every register clock pin of the clock must stay inside the range of arrivals and under the worst clock pin
slew that the tree had before the repair (commit 4375db2). The low-power level sets
``eco_leaf_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}`` (``flow/sg13g2_lp.tcl``), its tree's cells. The
released levels pass no list and take the unchanged path.

Runs
----

============ ========================================================= =============== ============= ==========
run          stage                                                      sizing, worst   after reroute  nets
                                                                        (estimate) ns   setup / hold   rerouted
============ ========================================================= =============== ============= ==========
signoff-12   data cells only, 4 rounds (for comparison)                 -0.036          -0.022/+0.091  46
lp-eco-1     data cells and clock leaves, 4 rounds (commit 7385780)     +0.027          +0.020/+0.091  54
lp-eco-2     as lp-eco-1 with 10 rounds (scratch change, not kept)      +0.027          +0.020/+0.091  61
lp-eco-3     as lp-eco-1, arrival range kept per clock (7ee58ad)        +0.027          as lp-eco-1    54
lp-eco-4     pure leaves, whole-clock range and slew guard (4375db2)    +0.027          as lp-eco-1    54
============ ========================================================= =============== ============= ==========

Rounds of lp-eco-1 (from its log): 11 swaps and worst -0.026 ns, 2 and -0.010, 5 and +0.013, 2 and +0.027 ns;
20 swaps in all, some of them undone in a later round. Against signoff-12's final DEF, eight cells differ:
the four leaves, ``clkbuf_leaf_44`` and ``clkbuf_leaf_47`` to ``buf_8`` (launching ``digit_high[2]``,
``digit_high[1]`` and ``square_stage2[9]``) and ``clkbuf_leaf_70`` and ``clkbuf_leaf_67`` to ``buf_2``
(capturing ``negative_reg`` and ``dc_sample``), and four data cells, ``_32204_`` ``nor2b_1`` to ``nor2b_2``,
``_32272_`` ``a21o_2`` to ``a21o_1``, and the placement buffers ``place12014`` ``buf_1`` to ``buf_16`` and
``place12015`` ``buf_1`` to ``buf_2``. No cell was added. Legalisation moved 20 cells by 72.5 um in all, at
most 40.6 um (``place12014``, which needed a ``buf_16`` site; ``clkbuf_leaf_44`` moved 18.5 um); the detailed
route ended with no violation and no antenna violation.

Leaf arrivals on sign-off's slow extraction (late, ns): leaf 44 1.903 to 1.868, leaf 47 1.893 to 1.861, leaf
70 1.882 to 1.890, leaf 67 1.874 to 1.873 (the smaller input load of the ``buf_2`` speeds their parent).

lp-eco-2 gave the sizing ten rounds: the worst slack stayed at +0.027 ns from round 4 on and only the total
shortfall fell (0.064 to 0.031 ns) by three more swaps; after the reroute it read +0.020 ns as lp-eco-1, so
the rounds of the released stage (4) stay.

The first version judged a leaf against the arrival range of every register clock pin, 0.643 to 2.198 ns,
which took in the fabric clock's registers. From lp-eco-3 on the range is kept per clock (core 1.619 to
2.198 ns at the stage's extraction, with derates). lp-eco-4 is the stage of the release run, with the guard
of the review (worst core clock pin slew before the repair 0.174 ns at the slow corner). Both made the same
four leaf swaps and the same data swaps as lp-eco-1, and lp-eco-3's database equals lp-eco-1's byte for byte.

Sign-off of lp-eco-1
--------------------

``flow/7_finish.tcl`` on lp-eco-1's database and ``signoff run signoff/prml_sg13g2_lp.toml`` (commit 35c95e5's
configuration, which still had the pending row):

- setup +0.0204 ns at the slow corner, now on ``u_agc.gen_booth[0].negative_reg`` to ``agc_sample[6]`` (the
  capture register's own path out, which the later leaf took from +0.054 ns); hold +0.0643 ns over every mode
  and corner, and in the functional mode at the fast corner +0.0913 ns between registers and +0.0856 ns to
  the outputs;
- power 53.76 mW at the workload (signoff-12: 53.75), clock network 12.01 mW (12.00);
- every check but ``slack`` passed (28); ``slack`` failed only because nothing fails under the pending row any
  more ("remove the row"), so SIGNOFF FAIL. The row was removed (commit b082e7b) before the release run.
- Own clock report on this database: slow 1.543 to 2.093 ns, skew 0.550 ns, PASS; fast 0.621 to 0.830 ns,
  skew 0.209 ns: equal to signoff-12's, since none of the four leaves is earliest or latest.

Against the targets: +0.020 ns is above 1.2's +0.007 ns and below the plan's ECO margin of 0.050 ns.

The review measured hold at the fast corner on the 29 registers of the four leaves. The worst over them was
0.1724 ns before and 0.1763 ns after, and the faster leaves took up to 0.023 ns from the paths out of their
registers. Their siblings under the same parents moved by up to +0.016 ns (leaves 40 and 48), well inside the
range.

No placement, tree or route stage was rerun for these runs. The signed-off database of lp-eco-1 is kept
outside the repository with its sign-off folder. The whole level was rebuilt from an empty build folder only
in the release run (runs/signoff-13.rst).
