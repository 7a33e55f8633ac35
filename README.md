# Tamarind-RDC: PRML read channel

A Blu-ray PRML read channel as one flat, logic-only block: DC and asymmetry removal, digital AGC, timing
recovery (cubic Farrow interpolator, 24-bit NCO, PI loop, run-length frequency detector and
decision-directed phase detector), an adaptive 11-tap equalizer to PR(1,2,2,2,1), a 10-state Viterbi
detector, frame sync with flywheel, a 32-bit AXI4-Stream output and AHB-Lite registers with an acquisition
sequencer on an asynchronous fabric clock. One SystemVerilog RTL (`rtl/`, top `prml_channel`) is built for
ASAP7 at 1.0625 GHz and for IHP SG13G2 at 175 MHz by our own Yosys and OpenROAD scripts.

**Release 1.2.1 for IHP SG13G2 and release 1.2 for ASAP7: SIGNOFF PASS on all seven levels.** Release 1.2.1
is a new IHP layout of the 1.2 RTL, level `prml_sg13g2_lp` (`make views clock-report KIT=sg13g2 VARIANT=lp`,
build folder `build/sg13g2_lp`), that lowers the block's power at the workload from 69.85 mW to 53.76 mW
(-23.0%), the clock network from 27.99 to 12.01 mW. Function, registers, REVISION (32'h0000_0102), ports,
pins, pin order and outline are those of 1.2 (`frozen` passes against 1.2's final database); the clock
latencies of its views differ, so an IHP top balances its tree again (`doc/release-1.2.1.rst`,
`doc/integration.rst`). The layout has a designed clock tree (plan, Power (release 1.2.1)): `buf_8` branch
points, `buf_4` repeaters every 200 um and `buf_4` leaves of at most 8 clock pins, no dummy loads, global
placement timed in functional mode, five `buf_1` ahead of clock gates (gated branch balance), and an ECO
stage that sizes four clock leaves with the data cells of the slowest paths (runs lp-cts-3 and lp-eco-1).
Setup at the slow corner is +0.020 ns, above 1.2's +0.007 ns and under the plan's ECO margin of 0.050 ns.
`signoff run --release` passes on it. ASAP7 stays at release 1.2.

Release 1.2 adds a read-only REVISION register at 0x044 that reads 32'h0000_0102 (MAJOR 1, MINOR 2), where
releases 1.0 and 1.1 read 0, so that a driver can tell 1.2 and every later ECO release from the earlier ones
(interface specification, Revision). Nothing else changes from 1.1. The change is ECO 2, made on the routed
databases of release 1.1 as ECO 1 was made on those of 1.0: a patch in `eco/` applied after ECO 1's, the
patched RTL synthesized by the release's script, and the same scripted stage, which keeps the released read
logic and ORs one product term onto it (ten cells on each kit, none removed or moved; plan, ECO 2, and
runs/eco2-1.rst).

All figures below come from the release run signoff-13 (`runs/signoff-13.rst`): one
`SIGNOFF_ARGS=--record make signoff` in a fresh clone of commit 4375db2 with an empty build folder built the
two 1.0 levels, the two 1.1 levels, the two 1.2 levels and the 1.2.1 level to GDS and views, ran the own
checks on every final database and signed off each level, with no step done by hand, in 1 h 59 min (15 cores,
THREADS=4 for every flow). It wrote the same sign-off figures as signoff-10 for the six released levels
(`runs/signoff.csv` rows unchanged), so the 1.0, 1.1 and 1.2 figures below, first made in signoff-10, are
reproduced by the flow of commit 4375db2. `signoff run --release` on the 1.2.1 level followed in the project
folder; on the six released levels it last ran in signoff-10. Later commits change documents, run records,
the recorded sign-off figures, the 1.2.1 layout picture and one comment in `flow/sg13g2_lp.tcl`.

| level | what | sign-off with `--record` (signoff-13) | `signoff run --release` |
|---|---|---|---|
| `prml_asap7` | release 1.0, ASAP7 | **SIGNOFF PASS** (26 passed, lock not applicable in the clone) | **SIGNOFF PASS** (28 passed, signoff-10) |
| `prml_sg13g2` | release 1.0, IHP SG13G2 | **SIGNOFF PASS** (27 passed) | **SIGNOFF PASS** (29 passed, signoff-10) |
| `prml_asap7_eco1` | release 1.1, ECO 1 on the ASAP7 1.0 database | **SIGNOFF PASS** (27 passed) | **SIGNOFF PASS** (29 passed, signoff-10) |
| `prml_sg13g2_eco1` | release 1.1, ECO 1 on the IHP 1.0 database | **SIGNOFF PASS** (28 passed) | **SIGNOFF PASS** (30 passed, signoff-10) |
| `prml_asap7_eco2` | release 1.2, ECO 2 on the ASAP7 1.1 database | **SIGNOFF PASS** (27 passed) | **SIGNOFF PASS** (29 passed, signoff-10) |
| `prml_sg13g2_eco2` | release 1.2, ECO 2 on the IHP 1.1 database | **SIGNOFF PASS** (28 passed) | **SIGNOFF PASS** (30 passed, signoff-10) |
| `prml_sg13g2_lp` | release 1.2.1, new IHP layout of the 1.2 RTL | **SIGNOFF PASS** (28 passed) | **SIGNOFF PASS** (30 passed, lock and record applicable) |

The release notes are `doc/release-1.2.1.rst` and `doc/release-1.2.rst` (1.1: `doc/release-1.1.rst`, 1.0:
`doc/release-1.0.rst`), the
interface specification `doc/interface.rst` describes 1.2 and says where 1.1 and 1.0 differ, and the
integration notes for the engineer who places the block are `doc/integration.rst`.

![ASAP7 layout of release 1.2](runs/asap7-eco2.png)

ASAP7 layout of release 1.2 (signoff-10), 118.26 x 59.13 um: the cells of the 1.1 layout coloured by unit
(ACS blue, survivors light blue, equalizer green, interpolator red, NCO pink, loop filter and phase detector
magenta, frequency detector brown, frame sync yellow, stream output orange, registers and crossings purple,
front end cyan, unnamed logic grey), and ECO 2's ten cells as white squares at the top edge, beside the AHB
ports that they read. The IHP picture is `runs/sg13g2-eco2.png`; those of release 1.1 are
`runs/asap7-eco1.png` and `runs/sg13g2-eco1.png`, and the placements of 1.0 `runs/asap7-place.png` and
`runs/sg13g2-place.png`.

![IHP SG13G2 layout of release 1.2.1](runs/sg13g2-lp.png)

IHP SG13G2 layout of release 1.2.1 (signoff-13), 1,360.80 x 680.40 um, coloured by unit as above: a new
placement of the 1.2 RTL in 1.2's outline, with the datapath from the ADC port on the west edge to the stream
port on the east edge.

## Targets and results

Every figure of 1.0, 1.1 and 1.2 is from run signoff-10 and was reproduced in signoff-13, and every 1.2.1
figure is from signoff-13, unless it names another run. Sign-off timing is extracted, with propagated
clocks, at the slow corner for setup and the fast corner for hold (the 1.2.1 hold figure is over every mode,
shift included). "Same" means the same as the column to its left.

| target | ASAP7 | 1.0 | 1.1 | 1.2 | IHP SG13G2 | 1.0 | 1.1 | 1.2 | 1.2.1 |
|---|---|---|---|---|---|---|---|---|---|
| core clock | 941 ps | routed at 941 ps | same | same | 5.714 ns | routed at 5.714 ns | same | same | same |
| sign-off setup slack, slow corner | 0 | +30.5 ps | +25.1 ps | +25.1 ps | 0 | +0.028 ns | +0.008 ns | +0.007 ns | **+0.020 ns** |
| sign-off hold slack, fast corner | 0 | +11.9 ps | +11.9 ps | +11.9 ps | 0 | +0.070 ns | +0.069 ns | +0.072 ns | +0.064 ns |
| planned placed cells | about 46,000 | 28,706 routed | 28,776 routed | 28,786 routed | about 29,000 | 38,459 routed | 38,514 routed | 38,524 routed | 38,164 routed |
| starting utilization | 58% +- 3 | 59.0% placed (own check) | the placement of 1.0 | same | 60% +- 3 | 59.9% placed (own check) | the placement of 1.0 | same | 59.6% placed (own check, new placement) |
| die within the outline at RTL freeze | 6,993 um2 | 6,992.7 um2 | same die | same die | 925,889 um2 | 925,888 um2 | same die | same die | same die |
| SLVT share | at most 25% | 0.1% (own check) | 0.1% (own check) | 0.1% (own check) | | | | |  |
| throughput, channel bits per 1,000 cycles | at least 886 | 894 (bench, workload) | 894 | 894 | at least 906 | 914 (bench, workload) | 914 | 914 | 914 |
| timing loop, port to interpolator fraction | at most 18 cycles | 18 in every strobe alignment (unit test) | unchanged by the patch | not touched by ECO 2 | same RTL | | | |  |
| ACS loop, one register per state | one cycle | slack +157.7 ps (own report) | +157.7 ps | +157.7 ps | one cycle | slack +441.1 ps (own report) | +441.1 ps | +441.1 ps | +476.1 ps |
| core insertion delay / skew, slow corner | 350 / 80 ps | 293 / 39 ps (own clock report) | 295 / 40 ps | 295 / 40 ps | 2.7 / 0.6 ns | 1.935 / 0.456 ns | 1.936 / 0.457 ns | 1.935 / 0.457 ns | 2.093 / 0.550 ns |
| static IR drop per rail | 3% | 2.80% worst rail | 2.79% | 2.79% | 2% | 0.136% worst rail | 0.136% | 0.136% | 0.095% |
| power at the workload | | 14.9 mW | 14.8 mW | 14.9 mW | | 69.7 mW | 69.9 mW | 69.9 mW | **53.8 mW** (clock network 12.0 mW) |
| DRC, LVS | clean | pass, pass by tracing (the kit has no LVS deck) | pass, pass | pass, pass | clean | pass, pass | pass, pass | pass, pass | pass, pass |
| scan shift through every chain, final netlist | 8 chains | pass (own check) | pass, chain 1 of 443 flops | pass | 8 chains | pass (own check) | pass, chain 3 of 443 flops | pass | pass |
| four-state reset simulation | no unknown control output | pass (own check) | pass | pass | | pass (own check) | pass | pass | pass |
| bench (12 runs), RTL and both netlists | pass | pass | pass | pass | pass | pass | pass | pass | pass |
| coverage, lines and branches | 90% | 98.2%, 94.1% | 98.3%, 94.1% | 98.3%, 94.2% | 90% | 98.2%, 94.1% | 98.2%, 93.9% | 98.2%, 94.1% | 98.2%, 94.1% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26, 15 | 27, 15 | 26, 15 | 26 of 30, 14 of 20 | 26, 16 | 26, 15 | 26, 16 | 26, 16 |
| sign-off (`signoff run`, whole) | SIGNOFF PASS | **PASS** | **PASS** | **PASS** | SIGNOFF PASS | **PASS** | **PASS** | **PASS** | **PASS** |

The bench passes all 12 runs of each level on the RTL and on both netlists. The 1.1 bench is the 1.0 bench
with the patch `eco/eco1_test.patch`: it reads the cases generated with the 1.1 detector (`tests/cases/eco1`),
expects the 1.1 settle rule, and ends the sync_loss run with a `handover` case that hands over beyond 1.25%
and never locks on the 1.0 RTL and locks on 1.1 (run bench-eco1). The 1.2 bench adds `eco/eco2_test.patch`:
it reads REVISION in the first transfer after `hresetn` rises, during and after a core reset alone, beside a
snapshot and configuration writes in flight, behind a write that waited, after a write to it and in byte
and halfword reads, and checks that 0x048 still reads 0. On the 1.1 RTL it fails at the first of these reads
(`tests/unit/run_revision_on_1_1.sh`: 00000000 read, 00000102 expected), and six mutants of the REVISION
logic fail it (`tests/unit/run_revision_mutants.sh`), since sign-off's draw put no mutant there. The planned
cell counts are the requirement's estimates; the plan (Sizes and margins) gives the corrected planned size
of 27,000 placed cells on ASAP7 and 36,400 on IHP at 11 taps.

Core clock slack of 1.2 against 1.1 (plan, ECO 2): the cone lies in the fabric domain, and every worst path
is in the core domain. ASAP7 moved by +0.016 ps (setup) and -0.002 ps (hold); on IHP setup fell by
0.0008 ns and hold rose by 0.0030 ns. Both are within the bound of the plan (about 1 ps and 0.003 ns). The
IHP changes come from clock nets that the ECO stage's router rerouted (Open, below).

### ECO targets

Set in `signoff/prml_KIT_eco1.toml` and `signoff/prml_KIT_eco2.toml` before the runs, from the size of
the changed cone (plan, ECO 1 and ECO 2):

| figure | ECO 1, ASAP7 target | ASAP7 | ECO 1, IHP target | IHP | ECO 2, ASAP7 target | ASAP7 | ECO 2, IHP target | IHP |
|---|---|---|---|---|---|---|---|---|
| cells_added | at most 153 | 117 | at most 141 | 114 | at most 13 | 10 | at most 13 | 10 |
| cells_removed | at most 203 | 47 | at most 169 | 59 | 0 | 0 | 0 | 0 |
| cells_moved | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| nets_rerouted | at most 3,825 | 359 | at most 3,525 | 399 | at most 325 | 126 | at most 325 | 122 |

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off), Yosys
with `read_slang`, OpenROAD, KLayout with its Python module (`$PYTHON_EXE`, used by the views check),
Verilator, Icarus Verilog, SymbiYosys with Yices (the equivalence proofs in `tests/formal`), Python 3 with
NumPy, GNU make, GNU patch and tclsh (the ECO levels), and the ASAP7 and IHP SG13G2 platforms of OpenROAD-flow-scripts under `$FLOW_HOME` (default
`/opt/orfs/flow`) with the IHP kit under `$PDK_ROOT`. No kit file is copied into the repository.

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the bench of both 1.0 levels (with coverage and mutants on the IHP level), the lock, design and bench
checks of the ECO 1 and ECO 2 levels on their patched copies (`build/eco1`, `build/eco2`), the unit tests with
the survivor mutants, the control unit bench with its AGC start-up assertion and its two broken copies
(`tests/unit/run_control_tb.sh`, `bad_agc_start_core`, `bad_agc_start_fabric`), the 1.2 bench on the 1.1 RTL
(`tests/unit/run_revision_on_1_1.sh`, which passes only when the REVISION read fails there), the mutants of
the REVISION logic (`tests/unit/run_revision_mutants.sh`), the timing loop test of releases 1.0 and 1.1, the
detector reading run and the equivalence proofs, the reference model's self-test, the flow through placement for both kits (without setup repair, `SETUP_REPAIR=0`), a
constraint check on each placed database (unconstrained endpoints, constraints that match nothing, legal
placement, connected supplies), the floorplan and scan check, `signoff run --early` on each placed database,
and self-tests that show the constraint, floorplan, reset, ACS, SLVT, utilization, scan and feed-point
checks failing on broken inputs.

Flow stages, each with a checkpoint under `build/KIT/` and redone when the content of its inputs changes:

    make synth|floorplan|pdn|place KIT=asap7      # or KIT=sg13g2
    make cts|route|eco|finish|views KIT=asap7     # tree, routing, ECO on extracted parasitics, GDS, views read back
    make clock-report KIT=asap7                   # insertion delay and skew at every corner
    make check KIT=asap7                          # floorplan and scan targets
    make feed-points KIT=asap7                    # sign-off's power sources from the grid
    make picture KIT=asap7                        # the layout picture above
    make eco-sources ECO=eco1                     # patched copy of the RTL and bench in build/eco1
    make views clock-report KIT=asap7 ECO=eco1    # release 1.1, from build/asap7/final.odb, in build/asap7_eco1
    make eco-picture KIT=asap7 ECO=eco1           # the ECO's layout picture
    make eco-sources ECO=eco2                     # ECO 1's and ECO 2's patches applied in order, in build/eco2
    make views clock-report KIT=asap7 ECO=eco2    # release 1.2, from build/asap7_eco1/final.odb, in build/asap7_eco2
    make eco-picture KIT=asap7 ECO=eco2           # runs/asap7-eco2.png
    make views clock-report KIT=sg13g2 VARIANT=lp # release 1.2.1, the whole flow of the 1.2 RTL, in build/sg13g2_lp
    make variant-picture KIT=sg13g2 VARIANT=lp    # runs/sg13g2-lp.png
    make signoff                                  # every level to GDS and views, own checks, signoff run
    make unit-timing-loop-eco1                    # the 1.1 RTL's timing loop against the 1.1 model

`make signoff` (`scripts/signoff.sh`) builds both 1.0 levels from the RTL to GDS and the hand-off views,
then the ECO levels of each kit in order, ECO 1 from the kit's 1.0 database and ECO 2 from ECO 1's, and beside
them the 1.2.1 level from the 1.2 RTL, runs the project's own checks on every final database (scan
shift through every chain, four-state reset simulation, ACS loop report, utilization, SLVT share, clock
report, and feed points against the grid of 1.0) and then a whole `signoff run` of each level. Its logs are
in `build/signoff-make/`. An ECO level's stages are chosen by `ECO=eco1` or `ECO=eco2`: the patches, the
synthesis of the patched RTL, the cone search (`flow/eco_cones.py`; from ECO 2 on it first tries to keep the
released logic and join one product term to it), the patch and route stage (`flow/eco_patch.tcl`), the
repair judged on its own extraction (`flow/eco_repair.tcl`, `flow/eco_judge.tcl`), then fill, GDS and views
as for the release.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL of release 1.0, one module per file (locked) |
| `eco/` | the patches of ECO 1 (release 1.1, locked) and ECO 2 (release 1.2) to the RTL and the bench |
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | generated test inputs (ADC samples, expected frames), from `model/make_cases.py`; `tests/cases/eco1/` those of release 1.1 |
| `tests/unit/`, `tests/checks/`, `tests/formal/`, `tests/probes/` | unit benches, the timing loop latency test, the drift test, the REVISION tests of release 1.2, check self-tests, equivalence proofs of two control mutants, the ECO routing probe and DEF net comparison |
| `model/` | bit-accurate reference model, channel model, arithmetic note and derivations |
| `constraints/` | SDC per kit and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and kit settings |
| `scripts/` | own checks: reset simulation, ACS report, SLVT share, utilization, scan shift, clock report, feed points, constraint and floorplan checks, views read-back, stage table; `signoff.sh` and `ci.sh` |
| `signoff/`, `designs/` | sign-off configuration of the levels `prml_asap7`, `prml_sg13g2`, their ECO levels `prml_KIT_eco1` and `prml_KIT_eco2` and the low-power level `prml_sg13g2_lp`, locked limits, generated power sources, pending list |
| `doc/` | the plan (specification), the interface specification, the design review, integration notes, release notes |
| `runs/` | the table of runs (`runs.csv`), sign-off figures (`signoff.csv`) and a record of each run that decided something |

## Closed

- Release 1.2.1 (IHP power recovery, level `prml_sg13g2_lp`): SIGNOFF PASS in the release run signoff-13 and
  `signoff run --release` passing; 53.76 mW at the workload against 1.2's 69.85 mW (-23.0%, goal 56.0 mW),
  clock network 12.01 mW (goal 13.0 mW), setup +0.020 ns and hold +0.064 ns, skew 0.550 ns, IR drop 0.095%,
  every own check passed, the footprint of 1.2 (`frozen`). The before-and-after power tables by group and by
  tree level are in runs/signoff-13.rst; the layout picture is `runs/sg13g2-lp.png`; release note
  `doc/release-1.2.1.rst`; integration notes, Release 1.2.1.
- Review finding P-8 (setup of the low-power level) is fixed by the ECO stage's clock leaf sizing
  (`eco_leaf_cells`, plan, Clock leaf sizing in the ECO stage): four leaves and four data cells resized, setup
  -0.022 to +0.020 ns on signoff-12's routed block (runs lp-eco-1 to lp-eco-4) and in signoff-13. An eighth
  review of the change (design review, L-1 to L-6) found that the guard checked only the leaf's own registers
  and ignored the clock slew limit; both are fixed (commit 4375db2) and the same swaps result.
- `make signoff` runs the low-power level's feed points and own checks (fixed in 8665076, run whole in
  signoff-13).
- Power plan of release 1.2.1 (plan, Power (release 1.2.1)): the breakdown of 1.2 by cell and of the clock
  network by group and tree level (`scripts/power_breakdown.tcl` and `scripts/power_breakdown.py`, with a
  self-test on three bad tables in the landing test), six tree trials on one placement (runs lp-cts-1 and
  lp-cts-2), the designed tree level by level, and the power goals set in `signoff/prml_sg13g2_lp.toml` before
  the level's sign-off. The seventh review worked ten cases through it (P-1 to P-10, design review).
- A variant level is a whole-flow build of the latest ECO's RTL with its own settings (`VARIANT=lp`,
  `flow/sg13g2_lp.tcl`, read by the global placement, clock tree and ECO stages). The six released levels, rebuilt
  with this flow from an empty build folder at commits 5b29c98 (run signoff-11), 44985c5 (run signoff-12) and
  4375db2 (run signoff-13), give sign-off figures equal to those of signoff-10 (`runs/signoff.csv` rows
  unchanged).
- Review finding P-1 (skew at the cap) is fixed by the gated branch balance: 0.550 ns routed (runs signoff-12
  and signoff-13).
- Release 1.2 (ECO 2): the REVISION register (plan, ECO 2; interface specification, Revision, with the
  driver's table for every ID and REVISION value, and the plain statement that nothing readable tells 1.0
  from 1.1); the bench reads it in the first transfer after `hresetn`, during a core reset alone, beside
  crossings in flight and in narrow accesses, fails on the 1.1 RTL and on six mutants of the new logic; the
  ECO stage keeps the released read logic and joins one product term (ten cells a kit, none removed or moved;
  a trial that rebuilt the whole cone added 79 and removed 21 on ASAP7, runs/eco2-trial.rst); its targets
  met; the 1.2 levels built by one `make signoff` from an empty build folder together with the 1.0 and 1.1
  levels and signed off in run signoff-10, with `signoff run --release` passing (runs/signoff-10.rst,
  runs/eco2-1.rst); a sixth independent review of the change (design review, H-1 to H-7: documentation and
  test findings, no RTL fault); release note `doc/release-1.2.rst`.
- AGC start-up (plan, ECO 2, AGC start-up): the core cannot enable the AGC loop in its first cycle after a
  reset. `loop_enable` is decoded from `mode`, which the core reset and the synchronized fabric reset both
  clear, so it is 0 in that cycle whatever the sequencer, START or the command crossing do; after a core
  reset alone with START set a command can load `mode` at the second edge after the release at the
  earliest, with both resets START is cleared, and RESTART applies no reset. The model, which starts AGC and
  step together, is right for every state the core can reach, and neither it nor the RTL changed. The
  control unit bench asserts at every core edge of its runs that `loop_enable` is low in the first core
  cycle after either reset (27 core resets at the ASAP7 clock ratio and 29 at IHP's, 7 fabric resets), and
  fails on two broken copies (`bad_agc_start_core` once a run, `bad_agc_start_fabric` at three fabric resets
  a run), all in the landing test.
- Release 1.1 (ECO 1): design review R-5 and F-2 are fixed by the frequency detector's target of 578, band of
  573 to 583 and three windows in band, chosen from candidates measured on 512 model acquisitions a kit
  (runs/fd-3.rst); a fifth independent review of the change (design review, G-1 to G-9); the ECO's mechanics
  (plan, ECO 1), tried on a one-comparator patch first (runs/eco1-trial.rst); the 1.1 bench with its own cases
  and a `handover` case per kit that fails on the 1.0 RTL and passes on 1.1 (runs/bench-eco1.rst); the ECO
  levels built by one `make signoff` from an empty build folder together with the 1.0 levels and signed off
  in run signoff-9, with their targets met and `signoff run --release` passing.
- Findings on release 1.0: the core reset with tready high while the FIFO holds data is back in the core_reset
  run; the RTL follows the interface specification (Core reset alone), and the bench's rule, which ended one
  edge early, is corrected to E3 through R4 (runs/core-reset-1.rst). Each mutant that survived the 1.0 draw is
  caught by a unit test applied to its module or proved to change no port with `scan_en` low
  (runs/mutants-3.rst).
- Specification (`doc/plan.rst`) with the stage budget of both kits, the margins of the flow over sign-off,
  the outline rule within the outline at RTL freeze, useful skew, the corrected planned sizes, ECO 1 and
  ECO 2; interface specification (`doc/interface.rst`, release 1.2 with the differences of 1.1 and 1.0);
  design review (`doc/design_review.rst`, DR-1 to DR-17, R-1 to R-8, F-1 to F-8, G-1 to G-9 and H-1 to H-7);
  integration notes (`doc/integration.rst`); release notes (`doc/release-1.0.rst`, `doc/release-1.1.rst`,
  `doc/release-1.2.rst`).
- Reference model with the 1.0 and 1.1 detector, channel model, generated test inputs for both kits and both
  releases.
- The RTL of release 1.0 at full size with `EQ_TAPS` = 11 (frozen at 20ea656 and locked since); the timing loop
  is 18 cycles in every strobe alignment in both releases.
- Self-checking top-level bench with 12 runs per level, unit benches, equivalence proofs and the timing loop
  latency test; constraints per kit and mode; the whole flow for both kits from RTL to GDS and hand-off views,
  with an ECO stage on the routed database; views read back.
- Review findings G-2 and G-7: the RTL detector reads 577.9 (ASAP7) and 578.0 (IHP) at the right frequency over
  500 windows a kit, every window equal to the model's (runs/fd-reading-1.rst); on 512 new acquisitions a kit
  (seeds 20000 to 20511) the 1.1 rule hands over within -0.99% to +0.98% and every one locks, the latest at frame
  44.7, so the failure rate is below 0.3% an acquisition at 95% confidence on seeds that took no part in the
  choice (runs/fd-4.rst, model channel only, top rates only).
- The 1.1 RTL matches the 1.1 model cycle by cycle in the timing loop test (runs/loop-eco1-1.rst, in the landing
  test). The 1.1 bench's later locks against the model (ASAP7 workload at frame 24 against 14, both `handover`
  cases 6 frames later, the first IHP `handover` window at 564 against 568) come from the bench's timing: the
  detector window that runs at START holds samples of the idle play or of the reset NCO_FREQ, and one window
  just below the band costs three.
- Release 1.0 signed off (SIGNOFF PASS in signoff-7 and again in signoff-8 and signoff-9, with `signoff run
  --release`).
- Landing test (`make ci`) with the ECO levels' lock, design and bench checks.

## Open

- Release 1.2.1's setup slack, +0.020 ns, is under the plan's ECO margin of 0.050 ns (the aim of the job;
  the bar of 1.2's +0.007 ns is met). More sizing rounds gave the same worst slack (run lp-eco-2). The global
  placement stage's timing-driven iterations read -11 ns from a path that was not found (run lp-cts-3).
- The ECO stage's leaf guard reads the arrivals on the extraction before the reroute, so only the own clock
  report of the final database checks insertion delay and skew after it (design review L-2).
- Stage stamps hold the thread count, so a `make` with another THREADS redoes the stages.
- The plan's 570 core registers that hold their value in more than 99% of the workload's cycles while clocked
  (about 3.4 mW) need clock gating, an RTL change left for a later job (plan, Power (release 1.2.1)).
- The ECO stage's detailed router reroutes wires that the stage did not touch. It destroys the wires of the
  touched nets only (27 for ECO 2), but the router's first pass reports violations over the whole die (IHP:
  524, 434 of them Metal1 spacing), and its later passes reroute nets far from the new cells: comparing the
  final DEFs of 1.1 and 1.2 from signoff-10, 84 of the 112 IHP nets with other wires lie more than 50 um from
  the new cells, 70 of them clock nets with the tree's non-default rule (ASAP7: 57 clock nets of 118). ECO 1
  did the same on the 1.0 databases. Tree cells and connections are unchanged (`frozen` passes), insertion and
  skew stay within 1 ps, and the core slack moved within the plan's bound, but the IHP setup drop of 0.0008 ns
  comes from these clock wires, not from neighbours' coupling. A probe of the stage's routing steps on the IHP
  1.1 database with no change at all found 463 violations in the router's first pass (434 Metal1 spacing) and
  rerouted 83 nets, 70 of them the same clock nets, with or without `remove_fillers` (run eco-route-probe-1,
  in runs/eco2-1.rst). The router's view of the released routing, probably the tree's non-default spacing, is
  the likely cause; not proved and not fixed.
- IHP setup margins under the plan's ECO margin of 0.050 ns: release 1.0 +0.028 ns (the 1.0 ECO stage keeps its
  result even when the reroute reads worse, runs/signoff-7.rst), release 1.1 +0.008 ns (the stage's sizing on
  the extraction predicted +0.242 ns, and legalising and rerouting took most of it back, runs/eco1-1.rst) and
  release 1.2 +0.007 ns on the same path, which ECO 2 does not touch. Not worked on for 1.2.
- The ECO's search for changed logic, and ECO 2's search for the product term, work on random values and are
  not a proof; sign-off's equivalence check of each ECO level is (G-1).
- Review findings of release 1.2 left as they are: H-4 (after a short core reset alone with START set, a
  command in flight can load `mode` at the second edge after the release; the interface's Core reset alone
  table does not show it), H-5 (after a configuration load with the AGC loop running, the RTL adds one step
  with the old AGC_TARGET and AGC_SHIFT where the model uses the new ones; found by reading, neither simulated
  nor tested) and H-7 (no REVISION read while a command is in flight, in the channel bench).
- Whether the 1.0 RTL fails the `handover` case depends on the clock edge of its first sample after the core
  reset (R5 is used; R4 or R6 lock on one kit each), and the cases come from a model run that starts the
  detector at the first sample (runs/bench-eco1.rst, runs/loop-eco1-1.rst).
- Mutants: both 1.0 levels and both 1.2 levels are at the bar (26 of 30) with the survivors of the 1.0 draw;
  each is caught by a unit test or covered by a proof in functional mode only (runs/mutants-3.rst). No mutant
  of sign-off's draw lands in the REVISION logic, whose own six mutants are all caught.
- Review findings F-3 (25 cycles through the centre tap against 18 through the newest), F-5, F-7, F-8 and R-7
  stay open (design review).
- The drift test's free tap pair loses lock 4 times in each direction (expected by the test; runs/labels-1.rst).
- The LVS short of run signoff-6 was not explained; it did not recur.
- The floorplan regions are not used (runs/regions-1.rst); the ASAP7 DRC deck runs on 36 of 72 windows per draw.
- Landing test time: a dry run of `.ci/run` on a clean clone of 367f25b with an empty HOME passed in 16 min
  36 s on an otherwise idle machine; later commits change documents and run records only. Earlier: 15 min 4 s
  at 27943fc (idle) and 17 min 35 s at 8665076 beside the sign-off runs of signoff-12 (one at 26a9df8 took
  47 min 27 s beside two flows).
- Earlier landing test time: a dry run of `.ci/run` on a clean clone of fb40484 with an empty HOME passed in 16 min 54 s
  beside four `signoff run --release` runs of signoff-10 (12 min 40 s at 52679e0 beside the 1.0 flows of
  signoff-10). A last dry run at 2708248, on an idle machine, passed in 14 min 9 s; the head differs from it in
  this README only.
