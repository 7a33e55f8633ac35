Placement mode and gated branch balance of the low-power level (runs lp-place-3 and lp-cts-3)
===========================================================================================

Run lp-1 left two misses on the low-power level: setup -0.196 ns after the ECO stage (the AGC product, its
ends 426 um apart) and the routed skew 0.614 ns against the cap of 0.6 ns. This run looked for the causes on
a new placement and tried fixes at the tree stage only.

Placement (run lp-place-3)
--------------------------

Run lp-place-2 found that the global placement stage's timing-driven iterations read a worst slack of -11 ns
(``GPL-0106``). The stage frees ``scan_en`` and ``test_mode`` from their case analysis before it buffers the
ports, so that both get port buffers, and they stayed free through global placement. A timing probe on the
placed database of lp-1's settings, with both free, put ``test_mode`` to ``adc_sample`` at -2.53 ns and
``test_mode`` to the status synchronizer at -1.32 ns as the worst paths; in functional mode the worst path was
the AGC product, ``u_agc.gen_booth[0].negative_reg`` to ``agc_sample[6]``, at -0.52 ns (ideal clocks).

Commit 1fbf7e6 holds both ports at 0 during ``global_placement`` for a level that sets
``place_functional_timing`` (the low-power level), and frees them again afterwards, so the scan stitching and
the repair stage see them as before. ``make cts KIT=sg13g2 VARIANT=lp THREADS=8`` from the same floorplan and
grid (synthesis of the 1.2 RTL, 60% at placement):

================================== ============= ==============
figure                              lp-1 settings functional mode
================================== ============= ==============
worst functional path after          -0.52         -0.24
global placement, ns (ideal clocks)
AGC product into ``agc_sample``      -0.52         -0.19
tree stage setup / TNS, ns           -0.198/-1.06  -0.157/-0.178
tree stage cells                     38,109        37,792
================================== ============= ==============

The stage's log still reads ``worst slack -1.1e-08`` in both timing-driven iterations, so some other path of
-11 ns is among the weighted ones in either mode; it was not found. With both ports held, their nets reach the
repair stage unbuffered (-134 ns with them free) and the repair stage's ``repair_design`` buffers them, as it
does on every level. The AGC product left the worst paths: the tree stage's worst endpoints became
``frame_first`` to ``frames_sent_count[15:14]`` of the stream output (-0.157 and -0.02 ns), launched by the
register tree at 2.16 ns and captured by the frame counter's gated tree at 1.77 ns.

Tree stage (run lp-cts-3)
-------------------------

The placed database of lp-place-3 was copied into scratch folders and ``flow/5_cts.tcl`` run on each copy.
Setup is the stage's own figure after repair (slow corner, derated, estimated wires); skew and insertion are
the own clock report's on the stage's database (nominal, estimated wires, 3,098 core register clock pins).

======== ========================================================== ========= ======== ====== ===========
trial    change against lp-place-3's tree stage                      setup ns  TNS ns   skew   min-max ns
======== ========================================================== ========= ======== ====== ===========
base     none (``make cts``, 8 threads)                              -0.157    -0.178   0.600  1.621-2.221
a        ``-balance_levels``                                         identical to base
b        ``-balance_levels`` with dummy loads                        -0.264    -0.440
c1       lift every gate to the latest register, rounds without      -0.356    -2.187
         a fixed target (89 buffers)
c2       lift early gates to the earliest ungated register (2)       -0.157    -0.178
d        c2, and lift a gate whose inputs miss 0.1 ns before the     -0.157    -0.178   0.521  1.705-2.226
         repair, judged without derates (3 buffers)
e        d with the paths between a gate's own registers left out   as d
f        e judged with the derates (7 buffers)                       -0.165    -0.990   0.483  1.738-2.221
g        floor pass before the repair as c2, setup pass after the    -0.004    -0.004   0.522  1.703-2.226
         setup repair on its slacks, goal 0.05 ns (2 + 3 buffers)
======== ========================================================== ========= ======== ====== ===========

Trials a and b confirm run lp-cts-2: the tree builder's level balancing changes nothing here, and dummy loads
cost setup. The gated trees are where the spread comes from: the equalizer's line gate (391 registers) and the
survivor gate (233) reach their first registers 0.12 ns before the earliest ungated register, and the
stream output's frame counter gate sits 0.23 ns under the latest ungated register (table of arrivals by gate
from a probe on the base database, fitted wires, no derates).

In c1 the target rose with each round, so every gate was lifted to the top, and the AGC gain registers' lift
made ``agc_gain`` to ``agc_sample`` the worst path. Trial f judged setup on the slacks before the repair, which
are up to 0.3 ns worse than after it: it lifted five gates, among them the survivor gate whose paths out had
-0.06 ns, and its worst paths became ``agc_sample`` to ``u_interp.partial3`` and ``u_agc.gain_step``
(-0.165 ns), where the repair this time left the scan load of ``agc_sample[1]`` on its output without the
rebuffer that base had. Trial g separates the two aims: the floor pass before the repair (skew), and the setup
pass after the setup repair, on the slacks that the repair could not mend. Its setup pass lifted the frame
counter gate, the DC estimate gate and one equalizer queue gate by one ``buf_1`` each; a second round found
nothing more.

Kept
----

Trial g, in commit 44985c5 (``flow/5_cts.tcl`` gated branch balance, ``flow/sg13g2_lp.tcl``
``tree_gate_balance``). The released levels do not set ``tree_gate_balance`` or ``place_functional_timing``,
so their stages run as before. The trials ran with 8 to 12 threads; the level itself is built with 4 (the
release run), so its figures are those of that run, not of this table.
