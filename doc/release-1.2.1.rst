===========================
Release 1.2.1: release note
===========================

Release 1.2.1 of the PRML read channel ``prml_channel`` is a new layout of
the release 1.2 RTL on IHP SG13G2, built by the whole flow from synthesis to
GDS and signed off as the level ``prml_sg13g2_lp``. It lowers the block's
power at the workload from 69.85 mW to 53.76 mW, mostly in the clock
network, and changes nothing that software or the SoC's logic can see.
ASAP7 stays at release 1.2.

Release 1.2.1 replaces 1.2 for new IHP integrations. An IHP top that already
holds 1.2 can take 1.2.1 in the same footprint, but it must be timed and its
clock tree balanced again with the new views, because the block's clock
latencies differ.

What changed
============

========================================== ======================== ========================
seen by the system                         release 1.2 (IHP)        release 1.2.1 (IHP)
========================================== ======================== ========================
function, registers and reset values       1.2                      as 1.2
REVISION at 0x044                          32'h0000_0102            32'h0000_0102
ports, pins, pin order, outline            1.2                      as 1.2
scan chains (8), scan ports                1.2                      8, same ports, new order
                                                                    of flops
power at the workload, typical corner      69.85 mW                 53.76 mW
clock network power                        27.99 mW                 12.01 mW
``clk_core`` insertion, slow corner        1.478 to 1.935 ns        1.543 to 2.093 ns
``clk_core`` skew, slow corner             0.457 ns                 0.550 ns
Liberty ``clk_core`` tree, slow, min/max   1.246 / 1.698 ns             1.334 / 1.879 ns
Liberty ``clk_core`` tree, fast, min/max   0.574 / 0.778 ns             0.560 / 0.768 ns
========================================== ======================== ========================

REVISION reads the same value as in 1.2, since the function is that of 1.2
exactly, so software cannot tell the two layouts apart and needs no
difference in its driver.

Layout
======

The RTL is the locked 1.0 RTL with the patches of ECO 1 and ECO 2, as for
``prml_sg13g2_eco2``, synthesized by the release script. What differs from
the layout of 1.2 is the implementation (plan, Power (release 1.2.1)):

- a designed clock tree with ``buf_8`` at the root and branch points,
  ``buf_4`` repeaters every 200 um and ``buf_4`` leaves of at most 8 clock
  pins, and no dummy loads, where 1.2 has ``buf_16`` at every level with a
  repeater every 100 um and 243 dummy loads;
- global placement timed in the functional mode;
- buffers ahead of five clock gates whose registers the tree builder left
  early or that still missed setup after the repair (gated branch balance);
- in the ECO stage, four clock leaves resized with the data cells of the
  slowest paths (``clkbuf_leaf_44`` and ``_47`` to ``buf_8``,
  ``clkbuf_leaf_67`` and ``_70`` to ``buf_2``), which lets the DC remover's
  Booth digit registers launch 0.03 ns earlier.

A ``[frozen]`` table in ``signoff/prml_sg13g2_lp.toml`` holds the ports,
pins, pin order and outline of 1.2's final database, and sign-off's
``frozen`` check passes, so the LEF abstract is the same footprint.

Contents
========

``make signoff`` builds the level beside the six levels of 1.0, 1.1 and 1.2
and writes its hand-off views to ``build/sg13g2_lp/views/``, the same files
as for 1.2 (integration notes, Views). It can be built alone with
``make views clock-report KIT=sg13g2 VARIANT=lp``.

Status
======

The figures are from the release run signoff-13 (runs/signoff-13.rst), one
``make signoff`` from an empty build folder that built all seven levels and
signed off each, and from ``signoff run --release`` on the level.

====================================== ======================== ========================
figure                                 release 1.2 (IHP)        release 1.2.1
====================================== ======================== ========================
sign-off verdict                       SIGNOFF PASS             SIGNOFF PASS
``signoff run --release``              SIGNOFF PASS             SIGNOFF PASS (30 passed)
setup slack, slow corner               +0.007 ns                +0.020 ns
hold slack, every mode and corner      +0.072 ns                +0.064 ns
static IR drop, worst rail             0.136% (limit 2%)        0.095% (limit 2%)
power at the workload                  69.85 mW                 53.76 mW
clock network                          27.99 mW                 12.01 mW
utilization, placed and final          59.9%, 65.9%             59.6%, 62.3%
cells after routing                    38,524                   38,164
bench runs passing                     12 of 12                 12 of 12
coverage, lines and branches           98.2%, 94.1%             98.2%, 94.1%
mutants caught, all and control        26 of 30, 16 of 20       26 of 30, 16 of 20
====================================== ======================== ========================

Known limits
============

- Setup slack at the slow corner is +0.020 ns, above 1.2's +0.007 ns but
  under the ECO margin of the plan (0.050 ns). Hold over every mode and
  corner is +0.064 ns, in the shift mode at the fast corner.
- The 570 core registers that hold their value in more than 99% of the
  workload's cycles are still clocked in every cycle (about 3.4 mW). Only
  clock gating in the RTL lowers this, and 1.2.1 changes no RTL.
- The clock latencies of the views differ from 1.2's, so a top balanced to
  1.2 must be balanced again before it takes 1.2.1.
- The global placement stage's timing-driven iterations read a worst slack
  of -11 ns from a path that was not found; the placement met its targets.
