# Tamarind-RDC: PRML read channel

A Blu-ray PRML read channel as one flat, logic-only block: DC and asymmetry removal, digital AGC, timing
recovery (cubic Farrow interpolator, 24-bit NCO, PI loop, run-length frequency detector and
decision-directed phase detector), an adaptive 11-tap equalizer to PR(1,2,2,2,1), a 10-state Viterbi
detector, frame sync with flywheel, a 32-bit AXI4-Stream output and AHB-Lite registers with an acquisition
sequencer on an asynchronous fabric clock. One SystemVerilog RTL (`rtl/`, top `prml_channel`) is built for
ASAP7 at 1.0625 GHz and for IHP SG13G2 at 175 MHz by our own Yosys and OpenROAD scripts.

**Release 1.0: IHP SG13G2 is signed off (SIGNOFF PASS); ASAP7 is not (SIGNOFF OPEN).** Both verdicts come
from one `make signoff` from an empty build folder at commit fcf1c36 without a stop (run signoff-5,
`runs/signoff-5.rst`), on the RTL of commit 531d783:

- IHP SG13G2 passes every sign-off check: setup +0.040 ns at the slow corner, hold +0.067 ns, bench,
  gate-level simulation, coverage and both mutant bars. Setup closed with useful skew on two groups of the
  timing loop's registers and a drive-strength ECO on the routed block (runs/skew-1.rst); it missed by
  0.161 ns in signoff-4.
- ASAP7 misses only the two front-end bench runs of design review DR-17 (front_end_steps and
  front_end_ramps, one bit each, on the RTL and both netlists), with the coverage and mutant checks that
  cannot run while they fail, all listed in `signoff/pending`. Timing, IR drop, DRC, LVS and power pass.

`signoff run --release`, whose bars allow nothing open, passes on the IHP level and fails on ASAP7 on exactly
these items (runs/signoff-5.rst).

The release note is `doc/release-1.0.rst`, and the integration notes for the engineer who places the block
are `doc/integration.rst`. Since fcf1c36 the repository has changed only documents, run records, the
reference model (options for the DR-17 and review trials, off by default, and their figures in
`model/measure_figures.py`) and the model half of the drift test; no RTL, constraint, flow or sign-off file.
No `v1.0` tag is set, because ASAP7 is not signed off.

![ASAP7 placement](runs/asap7-place.png)

ASAP7 placement of the release run (signoff-5, the same placement as signoff-4), 118.26 x 59.13 um: flip-flops coloured by unit (ACS blue, survivors
light blue, equalizer green, interpolator red, NCO pink, loop filter and phase detector magenta, frequency
detector brown, frame sync yellow, stream output orange, registers and crossings purple, front end cyan);
grey cells are logic whose unit name flat synthesis does not keep. Drawn by `make picture`.

![IHP SG13G2 placement](runs/sg13g2-place.png)

IHP SG13G2 placement of the release run, 1,360.80 x 680.40 um, in the same colours.

## Targets and results

Every figure is from run signoff-5 (commit fcf1c36, RTL of commit 531d783) unless it names another run. Placement
timing is at the slow corner with scan flops, clock gates, 5% OCV and uncertainty in, and ideal clocks.
Sign-off timing is extracted, with propagated clocks.

| target | ASAP7 | result | IHP SG13G2 | result |
|---|---|---|---|---|
| core clock | 941 ps | routed at 941 ps | 5.714 ns | routed at 5.714 ns |
| placed WNS within about 5% of the period | -47 ps | +52 ps, TNS 0 | -286 ps | -0.07 ns, TNS -0.10 ns (-1.07 ns in signoff-3) |
| sign-off setup slack, slow corner | 0 | +24.3 ps | 0 | +0.040 ns (-0.161 ns in signoff-4, -1.271 ns in signoff-3) |
| sign-off hold slack, fast corner | 0 | +10.2 ps (shift), +11.8 ps (func) | 0 | +0.067 ns (func and shift) |
| planned placed cells | about 46,000 | 26,986 placed, 28,104 routed | about 29,000 | 36,371 placed, 38,261 routed |
| starting utilization | 58% +- 3 | 57.9% placed (own check) | 60% +- 3 | 58.6% placed (own check) |
| die within the outline at RTL freeze | 6,993 um2 | 6,992.7 um2 | 925,889 um2 | 925,888 um2 |
| SLVT share | at most 25% | 0.1% (own check) | | |
| throughput, channel bits per 1,000 cycles | at least 886 | 894 (bench, workload) | at least 906 | 914 (bench, workload) |
| timing loop, port to interpolator fraction | at most 18 cycles | 18 in every strobe alignment (tests/unit/run_timing_loop.sh) | same RTL | |
| ACS loop, one register per state | one cycle | 10 loops of one register, slack +148.1 ps, 16 cells (own report) | one cycle | 10 loops of one register, slack +205.0 ps, 21 cells (own report) |
| core insertion delay / skew, slow corner | 350 / 80 ps | 282 / 58 ps (own clock report) | 2.7 / 0.6 ns | 1.883 / 0.397 ns (own clock report, useful skew included) |
| static IR drop per rail | 3% | VDD 2.72%, VSS 2.24% | 2% | VDD 0.116%, VSS 0.124% |
| power at the workload | | 14.1 mW | | 66.2 mW |
| DRC, LVS | clean | DRC pass, LVS pass by tracing (the kit has no LVS deck) | clean | DRC pass, LVS pass |
| scan shift through every chain, final netlist | 8 chains | pass (own check) | 8 chains | pass (own check) |
| four-state reset simulation | no unknown control output | pass (own check) | | pass (own check) |
| hand-off views read back | every view | pass (`make views`) | every view | pass (`make views`) |
| sign-off (`signoff run`, whole) | SIGNOFF PASS | OPEN: only the DR-17 runs and the checks that wait on them | SIGNOFF PASS | **PASS** |

The bench passes all 12 runs on the IHP level, on the RTL and on both netlists; ASAP7 passes 10 of 12 (the
two DR-17 runs). On the IHP level coverage passes (lines 98.3%, branches 94.3%) and the mutants catch 28 of 30 and 17 of 20 in control logic (bars 26 of 30
and 14 of 20). The planned cell counts are the requirement's estimates; the plan (Sizes and margins) gives
the corrected planned size of 27,000 placed cells on ASAP7 and 36,400 on IHP at 11 taps.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off), Yosys
with `read_slang`, OpenROAD, KLayout with its Python module (`$PYTHON_EXE`, used by the views check),
Verilator, Icarus Verilog, SymbiYosys with Yices (the equivalence proofs in `tests/formal`), Python 3 with
NumPy, GNU make, and the ASAP7 and IHP SG13G2 platforms of OpenROAD-flow-scripts under `$FLOW_HOME` (default
`/opt/orfs/flow`) with the IHP kit under `$PDK_ROOT`. No kit file is copied into the repository.

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the bench of both levels (with coverage and mutants on the IHP level), the unit tests, the reference
model's self-test, the flow through placement for both kits (without setup repair, `SETUP_REPAIR=0`), a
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
    make signoff                                  # both levels to GDS and views, own checks, signoff run

`make signoff` (`scripts/signoff.sh`) builds both levels from the RTL to GDS and the hand-off views, runs
the project's own checks on the final databases (scan shift through every chain, four-state reset
simulation, ACS loop report, utilization, SLVT share, clock report, feed points against the grid) and then
a whole `signoff run` of each level. Its logs are in `build/signoff-make/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | generated test inputs (ADC samples, expected frames), from `model/make_cases.py` |
| `tests/unit/`, `tests/checks/`, `tests/formal/` | unit benches, the timing loop latency test, the drift test, check self-tests, equivalence proofs of two control mutants |
| `model/` | bit-accurate reference model, channel model, arithmetic note and derivations |
| `constraints/` | SDC per kit and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and kit settings |
| `scripts/` | own checks: reset simulation, ACS report, SLVT share, utilization, scan shift, clock report, feed points, constraint and floorplan checks, views read-back, stage table; `signoff.sh` and `ci.sh` |
| `signoff/`, `designs/` | sign-off configuration of the levels `prml_asap7` and `prml_sg13g2`, locked limits, generated power sources, pending list |
| `doc/` | the plan (specification), the interface specification, the design review, integration notes, release note |
| `runs/` | the table of runs (`runs.csv`), sign-off figures (`signoff.csv`) and a record of each run that decided something |

## Closed

- Specification (`doc/plan.rst`) with the stage budget of both kits, the margins of the flow over sign-off,
  the outline rule within the outline at RTL freeze, and the corrected planned sizes; interface
  specification (`doc/interface.rst`); design review (`doc/design_review.rst`, DR-1 to DR-17 and an
  independent review of the changed plan, R-1 to R-8); integration notes (`doc/integration.rst`); release
  note (`doc/release-1.0.rst`).
- Reference model and channel model; generated test inputs for both kits.
- The RTL at full size with `EQ_TAPS` = 11, reopened for the IHP setup miss of signoff-3 and frozen again at
  531d783: the timing loop is rebalanced to the stage budget with the same arithmetic (runs/stage-budget-1.rst),
  18 cycles in every strobe alignment by the plan's definition and the unit test.
- Self-checking top-level bench with 12 runs per level, unit benches of the interpolator, DC removal, AGC,
  NCO, equalizer, frame window, detector, frame sync, stream and control, equivalence proofs of two control
  mutants, and the timing loop latency test.
- Constraints per kit and mode, with `scan_en` timed in shift mode against both clocks; the whole flow for
  both kits from RTL to GDS and hand-off views, with an ECO stage that repairs to stated margins over
  sign-off on the routed database (runs/flow-val-1.rst); views with supply pins on the grid layers, Liberty
  with power, an SDC per mode, and a read-back check (runs/views-1.rst).
- IHP SG13G2 signed off (SIGNOFF PASS, signoff-5): useful skew of about 0.2 ns on the NCO wrap register and
  twelve interpolator registers (plan, Useful skew), and an ECO setup repair by drive-strength swaps timed on
  the flow's own extraction in place of the resizer, which had stopped on RSZ-0074 (runs/skew-1.rst). The
  utilization allowance is re-derived on wires that match sign-off (11%) and the outline is held within the
  freeze outline.
- ASAP7: timing, IR drop, DRC, LVS and power pass at sign-off (signoff-5), with setup +24.3 ps and hold
  +10.2 ps over the ECO margins of the flow.
- Landing test (`make ci`) and `make signoff` from an empty build folder in one run without a stop
  (signoff-5, 1 hour 59 minutes).

## Open

- Equalizer adaptation (design review DR-17): ASAP7 front_end_steps and front_end_ramps each lose one bit
  on the RTL and both netlists, and the drift test (`tests/unit/run_drift.sh`) loses frame lock; its lock
  drops rose with the rebalanced pipeline (11 and 15 in one seed, 6 and 4 before). A leak toward the reset
  taps passes the drift test and front_end_ramps but was not carried onto the rebalanced RTL, and one longer
  model run with it lost 188 bits (runs/drift-2.rst). A gate that adapts only on small slicer errors did
  not help in the reference model, alone or with the leak (runs/drift-3.rst). The ASAP7 coverage and mutant
  checks cannot run while front_end_steps fails.
- Review findings R-2 (the Mueller-Muller detector has a second stable point half a bit away: confirmed in the
  reference model, where every timing hit of 0.4 or 0.5 bit after frame lock parked the loop until frame
  lock dropped, and keeping the crossing form after lock recovered from them; runs/pd-1.rst), R-4 (loop gains
  for the tracking detector), R-5 (frequency hand-over margin: in the reference model about 1.2% of
  acquisitions from +-3% hand over beyond 1.25%, and 2 of 502 on IHP never lock while SEQ_TIMEOUT is at its
  reset value of 0; runs/fd-2.rst) and R-7 (a lost sync 2T can step one window 2.35% the wrong way; none lost
  on the committed cases).
- Mutants of the release draw that the bench does not catch: `decision_valid` reset to 1 (no port shows it at
  either kit's clock ratio), a DC adder bit, the NCO phase bit 1, an equalizer queue pointer and the frame
  window's load condition. Unit tests catch all five by hand-applied mutation (the first in the Viterbi
  unit test), and the last is proved equivalent at the top in functional mode (runs/mutants-1.rst).
- IHP margins after the useful skew: sign-off's port skew of `clk_core` at the slow corner is 0.245 ns
  against its limit of 0.3 ns (one delayed register ends a scan chain; 0.070 ns in signoff-4), the clock
  slew 90 ps against 150 ps, and setup +0.040 ns, 10 ps short of the ECO's margin of 0.050 ns.
- ASAP7 hold and setup sit 5 to 15 ps above the ECO margins. The ECO's hold repair has run in a flow run
  only in flow-val-1 (ASAP7, six nets, 45 minutes of detailed routing); its setup repair by swaps ran in
  signoff-5 on IHP (7 cells, 18 nets routed again).
- The floorplan regions are not used: a fence trial gained nothing and its detailed placement did not finish
  (runs/regions-1.rst).
- The DRC check of sign-off runs the ASAP7 deck on 36 of 72 windows per draw; which windows the draws of
  runs signoff-3 to signoff-5 covered together is not reported.
- Landing test time: a dry run of `.ci/run` on a clean clone of c879c93 with an empty HOME passed in 19 min
  7 s on an otherwise idle machine (22 min at 9fdc220 beside model runs). The landed head differs from
  c879c93 only in README.md.
