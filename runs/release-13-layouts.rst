Layouts of release 1.3 (runs a1062-13, a1200-13, lp13-0 to lp13-4)
===================================================================

Each current level was laid out again from the RTL of release 1.3 by the whole flow, THREADS=4, on this
machine. The layouts repeat exactly at a pinned thread count: after flow changes that left a level's commands
as they were (the unloaded-input option in global placement, the extra design repair on global routes), a new
``make`` rebuilt the changed stage of the ASAP7 levels into byte-equal databases and skipped the rest.

ASAP7 at 1.0625 GHz (a1062-13)
------------------------------

Taken at the first run. Stage figures (setup at the slow corner / hold at the fast corner, the flow's own
estimate or extraction):

============== ====================
stage          setup / hold
============== ====================
tree           +11 / +10 ps
global route   +2 / +15 ps
ECO stage      +26 / +12 ps, no change
============== ====================

Sign-off (``signoff run``, before the record row existed): 27 passed, only ``record`` failed. Setup +25.9 ps,
hold +11.9 ps in both modes, the shift mode with ``rst_core_n`` now timed in hold (worst +57.8 ps on those paths
at the fast corner, read after the tree stage), IR drop 2.88%, 14.91 mW, 29,585 placed cells.

ASAP7 at 1.2 GHz (a1200-13, a1200-13b)
--------------------------------------

Run a1200-13 reached +5 ps after its ECO stage (one cell added on the extraction, from -6 ps) and failed
sign-off setup by 3.6 ps on two endpoints, 27 passed::

    fail setup/func/SS: -0.003593 ns (at least 0), m_axis_tready to m_axis_tdata[27]_reg/D; 2 of 7180
    endpoints miss, by 0.004909 ns in all

The path carries a hold buffer (``hold2862``, HB4xp67, 93 ps at the slow corner) on the ``m_axis_tready`` trunk
behind its port buffer, put there by the hold repair on global routes. It serves the stream registers on one
branch (``u_stream_out.slot[*].above_reg``, 17 ps of hold left at the fast corner) and delays the tdata
registers on the other, which the tree clocks 32 ps before the mean arrival that the port budget counts from.
Run a1200-13b keeps the ECO stage's setup margin of 10 ps in that hold repair (``route_hold_setup_margin``).

Run a1200-13b rebuilt the same layout: the tree stage and global route read as before (-2 and -11 ps), the ECO
stage went from -6 to +5 ps with one cell added, and sign-off again read -3.6 ps on the same two endpoints, so
the hold repair on global routes did not change with the setup margin. Sign-off of 1.3: 27 passed, slack
failed; hold +12.9 ps, IR drop 2.38%, 17.01 mW, placed utilization 61.4% (own check, above 58% +- 3). Both
misses stand in ``signoff/pending``. The next step is an ECO on the routed database that moves the hold delay
from the trunk onto the branch of the stream registers.

IHP SG13G2, low-power tree (lp13-0 to lp13-4)
---------------------------------------------

================ ============ ========== ============ ============ ============ ====================================
run              placed       tree       global       ECO before   ECO after    note
                                         route
================ ============ ========== ============ ============ ============ ====================================
lp13-0           n/a          -0.167     -0.191       +0.145       +0.145       RTL before the kept toggle nets;
                                                                                reset simulation of the netlist
                                                                                failed (hreadyout unknown)
lp13-1           -0.356       -0.416     -0.785       -0.511       -0.511       beyond the ECO's reach, no repair
lp13-2           -0.002       -0.021     -0.374       -0.042       -0.350       unloaded inputs cut in placement;
                                                                                ECO fanout buffer on the reset tree
lp13-3           -0.002       -0.021     -0.402       +0.004       -0.245       no buffer removal on global routes;
                                                                                two fanout misses left, same result
lp13-4           -0.002       -0.021     -0.374       -0.042       (stopped)    design repair after the setup
                                                                                repair: no change; the miss is a
                                                                                diode on an 8-load reset tree net
lp13-5           -0.002       -0.021     -0.374       -0.344       -0.344       design repair after the antenna
                                                                                repair on global routes; beyond
                                                                                the ECO's reach
================ ============ ========== ============ ============ ============ ====================================

All figures are setup slack in ns at the slow corner. In lp13-1 the stage from the DC remover's Booth digits
into the AGC placed at -0.83 ns before repair, because the timing-driven iterations scaled every net weight
against the -11 ns of the unloaded input ports (plan, Placement and the global placement figure). With those
ports cut (lp13-2) the same stage placed at -0.357 ns before repair and -0.002 ns after it. The ECO stage then
found a driver of the reset tree with 9 loads, above the library's fanout limit of 8, and its buffer and
reroute cost the reset paths into the equalizer 0.31 ns::

    u_reset_sync.settle_stage[1]_reg -> u_eq.gen_tap[3].gen_own.tap.gen_booth[1].one_reg : -0.35
      0.64    4.49 ^ fanout14754/X (sg13g2_buf_1)

Run lp13-3 tested the guess that buffer removal by the setup repair had raised that fanout: the repair kept
its buffers, but the routed database still held two drivers above the limit (15 and 9 loads), and the ECO
stage's buffers cost 0.25 ns the same way. Run lp13-4 ran the design repair again after the setup repair and
the chain removal; it found nothing, and the routed database of lp13-4 showed why: the net over the limit holds
8 loads and an antenna diode (``ANTENNA_9``) that the antenna repair puts on after the last design repair. Run
lp13-5 runs the design repair once more after the antenna repair on global routes, so that the net is split
before detailed routing. The split costs the reset paths into the equalizer the same 0.3 ns there, and the
ECO stage, beyond its reach of -0.286 ns, leaves the level at -0.344 ns.

The reset tree of this level carries the synchronous reset to about 3,000 registers through up to ten buf_1
stages built by the placement's design repair, and with the diode's extra stage its paths into the equalizer
miss. The level stays at lp13-5's layout, which the committed flow builds, and its setup miss is listed in
``signoff/pending``. The ways not tried are a reset tree built for timing before routing, and an antenna
repair that keeps diodes off nets at the fanout limit (jumpers only there).
