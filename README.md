# Tamarind-RDC: PRML read channel

Tamarind-RDC is a Blu-ray PRML read channel built as one flat, logic-only block. It holds DC and asymmetry
removal, a digital AGC, timing recovery (cubic Farrow interpolator, 24-bit NCO, PI loop, run-length frequency
detector and decision-directed phase detector), an adaptive 11-tap equalizer to PR(1,2,2,2,1), a 10-state
Viterbi detector, frame sync with flywheel, a 32-bit AXI4-Stream output and AHB-Lite registers with an
acquisition sequencer on an asynchronous fabric clock. One SystemVerilog RTL (`rtl/` with the patches in `eco/`,
top `prml_channel`) is built for ASAP7 at 1.0625 GHz and 1.2 GHz and for IHP SG13G2 at 175 MHz by our own Yosys
and OpenROAD scripts.

<img src="runs/asap7-1062.png" width="480" alt="ASAP7 layout of release 1.4 at 1.0625 GHz">

The ASAP7 layout of release 1.4 at 1.0625 GHz (level `prml_asap7_1062`), 118.26 x 59.13 um.

## Release

The current release is 1.4 (`doc/release-1.4.rst`). An acquisition at the reset settings whose phase acquisition
starts beyond the phase loop's lock-in can settle in a false lock, where no sync is found; in 1.3 it stayed in
TRACK, and in 1.4 the sequencer returns to frequency acquisition after 14 to 16 frames of tracking without frame
lock (plan, ECO 4). Its RTL is that of 1.0 with the patches of ECO 1 to ECO 4 (`eco/`), and it is laid out once
at each of the three current levels by the whole flow, with the settings of 1.3. All three levels are signed off (SIGNOFF PASS):

| level | kit, clock | settings |
|---|---|---|
| `prml_asap7_1062` | ASAP7, 941 ps (1.0625 GHz) | `flow/asap7_1062.tcl`, the kit's grid |
| `prml_asap7_1200` | ASAP7, 833 ps (1.2 GHz) | `flow/asap7_1200.tcl`, six M9 strap pairs |
| `prml_sg13g2_lp` | IHP SG13G2, 5.714 ns (175 MHz) | `flow/sg13g2_lp.tcl`, low-power clock tree of `buf_4` |

The levels of releases 1.0 to 1.2.2 (`prml_asap7`, `prml_sg13g2`, the ECO levels `*_eco1` and `*_eco2`, and
the 1.2.1 and 1.2.2 layouts of the 1.2 RTL) and the ECO flow that built them (`flow/eco.mk` and
`flow/eco_*`) stay in the tree, outside `make signoff` and CI. They are built and signed off at commit 876a1a4
(`make signoff` there, run signoff-14), and their figures stay in `runs/signoff.csv` and the release notes. The
1.3 layouts are built and signed off at commit 744fcf5 (run signoff-17).

## Targets and results

Sign-off timing is extracted, with propagated clocks, at the slow corner for setup and the fast corner for
hold, in every mode. Where the levels have different targets, the target column gives ASAP7 first (941 / 833
ps) and then IHP.

| figure | target | ASAP7 1.4 (941 ps) | ASAP7 1.4 (833 ps) | IHP 1.4 (low-power tree) |
|---|---|---|---|---|
| core clock | 941 / 833 ps, IHP 5.714 ns | routed at 941 ps | routed at 833 ps | routed at 5.714 ns |
| sign-off setup slack, slow corner | 0 | +14.5 ps | +17.3 ps | +0.085 ns |
| sign-off hold slack, fast corner, every mode | 0 | +11.3 ps | +10.0 ps | +0.031 ns |
| planned placed cells | about 46,000, IHP about 29,000 | 29,796 routed | 30,153 routed | 40,215 routed |
| starting utilization | 58% +- 3, IHP 60% +- 3 | 61.0% placed (own check) | **61.3%, missed** placed (own check) | 61.3% placed (own check) |
| die within the outline at RTL freeze | 6,993 um2, IHP 925,889 um2 | 6,992.7 um2 | 6,992.7 um2 | 925,888 um2 |
| SLVT share (ASAP7) | at most 25% | 0.1% (own check) | 0.4% (own check) | |
| throughput, channel bits per 1,000 cycles | at least 886, IHP at least 906 | 894 (bench, workload) | 894 (bench, workload) | 914 (bench, workload) |
| timing loop, port to interpolator fraction | at most 18 cycles | **missed at the reset taps**: 25 cycles through the centre tap (27 at 15 taps); 18 through the newest tap (unit test) | same RTL | same RTL |
| acquisition at the reset settings, 15 taps | every one locks | 2,700 of 2,700 within 117 frames, 135 after a return (unit test, RTL) | same RTL | same RTL |
| ACS loop, one register per state | one cycle | slack +131.6 ps (own report) | slack +39.7 ps (own report) | slack +537.3 ps (own report) |
| core insertion delay / skew, slow corner | 350 / 80 ps, IHP 2.7 / 0.6 ns | 243-278 / 35 ps (own clock report) | 247-278 / 31 ps (own clock report) | 2.113-2.673 / 0.560 ns (own clock report) |
| static IR drop per rail | 3%, IHP 2% | 2.94% worst rail | 2.16% worst rail | 0.090% worst rail |
| power at the workload | IHP goal 56.0 mW, clock network 13.0 mW | 14.97 mW | 17.00 mW | 52.78 mW (clock network 10.77 mW) |
| long read, 5.3 million bits with LMS enabled | no wrong bit | none (unit test, RTL) | same RTL | same RTL |
| DRC, LVS | clean | pass, pass | pass, pass | pass, pass |
| scan shift through every chain, final netlist | 8 chains | pass (own check) | pass (own check) | pass (own check) |
| four-state reset simulation | no unknown control output | pass (own check) | pass (own check) | pass (own check) |
| bench (12 runs), RTL and both netlists | pass | pass | pass | pass |
| coverage, lines and branches | 90% | 98.3%, 94.2% | 98.2%, 94.2% | 98.2%, 94.2% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26, 15 | 26, 15 | 26, 15 |
| sign-off (`signoff run`, whole) | SIGNOFF PASS | **SIGNOFF PASS** (26 passed; 27 with `lock` in r14-1) | **SIGNOFF PASS** (27 passed; 28 in r14-1) | **SIGNOFF PASS** (27 passed; 28 in r14-1) |

The port budgets are set as external delays in the functional constraints and are timed with the core
clock (plan, Ports and budgets). The planned cell counts are the requirement's estimates, and the plan
(Sizes and margins) corrects them to 27,000 placed cells on ASAP7 and 36,400 on IHP at 11 taps.

The figures come from run signoff-18 (`runs/release-14.rst`): `SIGNOFF_ARGS=--record make signoff` in one fresh
clone of 43f91ed with an empty build folder (21:53 to 23:47), which built the three levels, ran the own checks
and a whole `signoff run` of each; `lock` and `record` do not apply outside the project folder. Its three layouts
are byte for byte those of run r14-1 in the project folder, whose sign-off (27, 28 and 28 passed, `lock`
included) recorded `runs/signoff.csv`, and the clone recorded the same file. Later commits add the tracking limit
unit test to CI and change documents, run records and the reason text of the 1.2 GHz utilization row in
`signoff/pending`. The last dry run of `.ci/run`, on a clean clone of b249af4 with an empty HOME and nothing else running, passed
(CI PASS in 15 min 49 s; 21 min 58 s on 300a002 beside the release run); later commits are this sentence and the
table of runs.

| level | release | sign-off (`--record`) |
|---|---|---|
| `prml_asap7_1062` | 1.4, ASAP7 at 1.0625 GHz | **SIGNOFF PASS** (26 passed; run signoff-18) |
| `prml_asap7_1200` | 1.4, ASAP7 at 1.2 GHz | **SIGNOFF PASS** (27 passed; run signoff-18); own utilization check fails (61.3% placed), row in `signoff/pending` |
| `prml_sg13g2_lp` | 1.4, IHP SG13G2 | **SIGNOFF PASS** (27 passed; run signoff-18) |

## Tools

The project needs:

- the machine's `signoff` command, which is the sign-off (only SIGNOFF PASS is signed off),
- Yosys with `read_slang`, OpenROAD, and KLayout with its Python module (`$PYTHON_EXE`, used by the views check),
- Verilator, Icarus Verilog, and SymbiYosys with Yices (the equivalence proofs in `tests/formal`),
- Python 3 with NumPy, GNU make, GNU patch and tclsh,
- the ASAP7 and IHP SG13G2 platforms of OpenROAD-flow-scripts under `$FLOW_HOME` (default `/opt/orfs/flow`),
  with the IHP kit under `$PDK_ROOT`.

No kit file is copied into the repository.

## Use

    make ci                                          # landing test, called by .ci/run on a clean checkout
    make signoff                                     # the three levels to GDS and views, own checks, signoff run
    make eco-sources ECO=eco4                        # the release 1.4 RTL and bench, patched in build/eco4
    make views clock-report KIT=asap7 VARIANT=1062   # one level to GDS and views, in build/asap7_1062
    make views clock-report KIT=asap7 VARIANT=1200   # in build/asap7_1200
    make views clock-report KIT=sg13g2 VARIANT=lp    # in build/sg13g2_lp
    make place|cts|route|eco|finish KIT=asap7 VARIANT=1062   # one stage of a level
    make check KIT=asap7 VARIANT=1062                # floorplan and scan targets
    make feed-points KIT=asap7 VARIANT=1200          # sign-off's power sources from the level's grid
    make variant-picture KIT=asap7 VARIANT=1062      # runs/asap7-1062.png
    tests/unit/run_long_read.sh [RTL] [expect_fail]  # 5.3 million bits against the written data
    tests/unit/run_timing_loop.sh 1.3                # the timing loop of 1.3 (and 1.4) against the model, cycle by cycle
    tests/unit/run_acquisition.sh [RTL] [expect_fail]  # 2,700 acquisitions at 15 taps after core resets
    tests/unit/run_tracking_limit.sh                 # the tracking limit of 1.4 on the control unit
    tests/probes/acquisition_sweep.sh RTL TAPS       # lock-in and hand-over figures of the plan (ECO 4)

Each stage keeps a checkpoint under the level's build folder and is redone when the content of its inputs
changes. `make ci` runs the benches, unit tests, mutants, equivalence proofs and the model's self-test, the
flow of each level through placement without setup repair (`SETUP_REPAIR=0`) with the constraint, floorplan
and scan checks and `signoff run --early` on each placed database, and the self-tests that show the own checks
failing on broken inputs. Each 1.3 unit test also runs on the 1.2 RTL and must fail there, and the acquisition
test on the 1.3 RTL. `make signoff`
(`scripts/signoff.sh`) builds the three levels, runs the own checks on every final database and a whole
`signoff run` of each level, and logs to `build/signoff-make/`.

## Open

- The 1.2 GHz level's placed utilization, 61.3% in 1.4 (61.4% in 1.3), is above the plan's 58% +- 3 (its floorplan starts at 58.5%), since the 1.3 RTL adds 922 cells in the outline of the 1.0625 GHz level and the grade's timing-driven placement keeps more area. A flavour swap pass ahead of placement sizing placed it at 61.3% (run a1200-14b) and was not kept, and a power recovery pass on the placed database resized 117 cells for 61.40% (probe util-1200-1): the extra area is the repair buffers that timing-driven global placement keeps. The row stands in `signoff/pending` with these three attempts.
- Release 1.4 ends a false lock; it does not prevent one. The frequency detector hands over with 0.32% rms of error, from the noise of its last window's reading, and about one acquisition in 80 hands over beyond the phase loop's lock-in at 15 taps (0.8%); one in 2,400 from +-3% then fails its first attempt and locks after a return (plan, ECO 4; run acq-2). A trial that held the NCO at the settling window changed nothing (run acq-1).
- The acquisition bench was run at the reset settings of the top rates only, with noise as its only impairment; the 66 Mbit/s settings, DC, asymmetry and gain steps were not run, and the lock-in was measured on the ASAP7 1.0625 GHz clocks.
- The channel bench does not reach the tracking limit's return, so sign-off's coverage leaves its line in `prml_acq_seq` (line 114 of the patched RTL) uncovered (98.2% of lines, 94.2% of branches); the tracking limit unit test and the acquisition test cover it.
- The tracking limit can end an attempt whose frame lock comes a core cycle or more after the eighth window end, and a write of STREAM_EN = 0 can lose to a flag already raised; either costs one more attempt (interface specification, Sequencer).
- The timing loop misses its cap of 18 cycles at the reset taps, where a port sample reaches the fraction through the centre tap: 25 cycles at 11 taps and 27 at 15 (unit test of 1.3; design review F-3 and N-4; row in `signoff/pending`). Through the newest tap it takes 18. The candidate fix, the phase detector reading the raw sample while the taps are at reset, is not taken.
- The drift test fails on the 1.3 RTL in three of its four runs (run long-read-1): with the common pair and a +0.1 LSB detector offset, 2 of 52 rows have a centre of gravity of up to -0.256 taps against its limit of 0.25, steady from 700,000 bits on, and the free pair no longer loses lock, so the test's bad input no longer fails it. The test is not in CI and is left as it is; it was not run on the 1.4 RTL, whose datapath is that of 1.3.
- The tap leak's interval (32) was chosen from model runs at four corners of the specified channel and 700 frames (run leak-1) and from one RTL corner over 5.3 million bits; a timing-hit or S-curve study with the leaked taps was not run.
- The 1.4 levels were not compared with 1.3's databases for pins and outline; they come from the same floorplan scripts, and sign-off's `frozen` check holds the 1.2 GHz level to the 1.0625 GHz level's.
- The 1.0625 GHz level's setup slack fell from +25.9 ps in 1.3 to +14.5 ps in 1.4, on paths from the `m_axis_tready` port into the stream FIFO (`runs/release-14.rst`), and its worst static drop is 2.94% against the 3% limit.
- Clock gating of the 570 core registers that hold their value in over 99% of clocked cycles (about 3.4 mW) is left for a later RTL change.
- The ECO stage's router reroutes untouched nets far from the new cells, most of them clock nets (run eco-route-probe-1); the cause is not proved or fixed.
- The IHP level's skew, 0.560 ns, and insertion delay, 2.673 ns, are within 40 and 27 ps of their caps (0.6 and 2.7 ns), since its tree of `buf_4` delays the register tree behind a chain of four delay buffers to meet the latest gated tree (plan, Root buffer of the clock tree).
- Stage stamps hold the thread count, so a `make` with another THREADS redoes the stages.
- Review findings F-5, F-7, F-8, R-7, H-4, H-5 and H-7 stay open (design review).
- The floorplan regions are not used (run regions-1), and the ASAP7 DRC deck runs on 36 of 72 windows per draw.
- The mutant draw of 1.4 holds the same nine survivors as run mutants-3 (26 of 30 and 15 of 20, at the bar); their catching unit tests run on the 1.0 RTL of those units, which 1.4 leaves unchanged except `prml_eq`, whose queue code is unchanged.

## Links

- Plan (specification): [doc/plan.rst](doc/plan.rst)
- Interface specification: [doc/interface.rst](doc/interface.rst)
- Integration notes: [doc/integration.rst](doc/integration.rst)
- Design review: [doc/design_review.rst](doc/design_review.rst)
- Release notes: [doc/release-1.4.rst](doc/release-1.4.rst) and those of 1.0 to 1.3 in `doc/`
- Runs: [runs/](runs/), with the table of runs `runs/runs.csv`, the sign-off figures `runs/signoff.csv` and
  the sign-off records `runs/signoff-*.rst`
