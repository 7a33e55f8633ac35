# Tamarind-RDC: PRML read channel

A Blu-ray PRML read channel as one flat, logic-only block: DC and asymmetry removal, digital AGC, timing
recovery (cubic Farrow interpolator, 24-bit NCO, PI loop, run-length frequency detector and
decision-directed phase detector), an adaptive 11-tap equalizer to PR(1,2,2,2,1), a 10-state Viterbi
detector, frame sync with flywheel, a 32-bit AXI4-Stream output and AHB-Lite registers with an acquisition
sequencer on an asynchronous fabric clock. One SystemVerilog RTL (`rtl/`, top `prml_channel`) is built for
ASAP7 at 1.0625 GHz and for IHP SG13G2 at 175 MHz by our own Yosys and OpenROAD scripts.

**Both levels are signed off: SIGNOFF PASS on ASAP7 and on IHP SG13G2.** Both verdicts come from one
`make signoff` from an empty build folder without a stop (run signoff-7, `runs/signoff-7.rst`): the flows
of commit 958703f and the bench of commit 305a4a2 (no flow input differs between them), on the RTL of commit
20ea656.

- ASAP7 passes every sign-off check: setup +30.5 ps at the slow corner, hold +11.9 ps at the fast corner,
  IR drop 2.80% against 3%, the bench on the RTL and both netlists, coverage and both mutant bars.
- IHP SG13G2 passes every sign-off check: setup +0.028 ns, hold +0.070 ns, IR drop 0.136%.
- The RTL was reopened for design review DR-17 (the LMS error is now taken against the Viterbi survivor, and
  the phase detector keeps its crossing form in every mode; runs/labels-1.rst). The ASAP7 front-end runs that
  failed in signoff-5 pass, and the drift test holds frame lock over 5.27 million bits with the common tap
  pair.

`signoff run --release`, whose bars allow nothing open and which compares the run's figures with
`runs/signoff.csv`, also gives SIGNOFF PASS on both levels on the databases of signoff-7 (28 checks passed on
ASAP7, 29 on IHP). The release note is `doc/release-1.0.rst`, and the integration notes for the engineer who
places the block are `doc/integration.rst`.

![ASAP7 placement](runs/asap7-place.png)

ASAP7 placement of the release run (signoff-7), 118.26 x 59.13 um: flip-flops coloured by unit (ACS blue, survivors
light blue, equalizer green, interpolator red, NCO pink, loop filter and phase detector magenta, frequency
detector brown, frame sync yellow, stream output orange, registers and crossings purple, front end cyan);
grey cells are logic whose unit name flat synthesis does not keep. Drawn by `make picture`.

![IHP SG13G2 placement](runs/sg13g2-place.png)

IHP SG13G2 placement of the release run, 1,360.80 x 680.40 um, in the same colours.

## Targets and results

Every figure is from run signoff-7 (flows of commit 958703f, bench of commit 305a4a2, RTL of commit 20ea656)
unless it names another run. Placement timing is at the slow corner with scan flops, clock gates, 5% OCV and
uncertainty in, and ideal clocks. Sign-off timing is extracted, with propagated clocks.

| target | ASAP7 | result | IHP SG13G2 | result |
|---|---|---|---|---|
| core clock | 941 ps | routed at 941 ps | 5.714 ns | routed at 5.714 ns |
| placed WNS within about 5% of the period | -47 ps | +33.6 ps, TNS 0 | -286 ps | -0.02 ns, TNS -0.02 ns |
| sign-off setup slack, slow corner | 0 | +30.5 ps | 0 | +0.028 ns |
| sign-off hold slack, fast corner | 0 | +11.9 ps | 0 | +0.070 ns |
| planned placed cells | about 46,000 | 27,304 placed, 28,706 routed | about 29,000 | 36,617 placed, 38,459 routed |
| starting utilization | 58% +- 3 | 59.0% placed (own check) | 60% +- 3 | 59.9% placed (own check) |
| die within the outline at RTL freeze | 6,993 um2 | 6,992.7 um2 | 925,889 um2 | 925,888 um2 |
| SLVT share | at most 25% | 0.1% (own check) | | |
| throughput, channel bits per 1,000 cycles | at least 886 | 894 (bench, workload) | at least 906 | 914 (bench, workload) |
| timing loop, port to interpolator fraction | at most 18 cycles | 18 in every strobe alignment (tests/unit/run_timing_loop.sh, run labels-1) | same RTL | |
| ACS loop, one register per state | one cycle | 10 loops of one register, slack +157.7 ps, 17 cells (own report) | one cycle | 10 loops of one register, slack +441.1 ps, 19 cells (own report) |
| core insertion delay / skew, slow corner | 350 / 80 ps | 293 / 39 ps (own clock report) | 2.7 / 0.6 ns | 1.935 / 0.456 ns (own clock report, useful skew included) |
| static IR drop per rail | 3% | VDD 2.80%, VSS 2.68% | 2% | VDD 0.12%, VSS 0.14% |
| power at the workload | | 14.9 mW | | 69.7 mW |
| DRC, LVS | clean | DRC pass, LVS pass by tracing (the kit has no LVS deck) | clean | DRC pass, LVS pass |
| scan shift through every chain, final netlist | 8 chains | pass (own check) | 8 chains | pass (own check) |
| four-state reset simulation | no unknown control output | pass (own check) | | pass (own check) |
| hand-off views read back | every view | pass (`make views`) | every view | pass (`make views`) |
| sign-off (`signoff run`, whole) | SIGNOFF PASS | **PASS** | SIGNOFF PASS | **PASS** |

The bench passes all 12 runs on both levels, on the RTL and on both netlists. Coverage passes on both
(lines 98.2%, branches 94.1%), and the mutants catch 26 of 30 on both levels and 15 (ASAP7) and 16 (IHP)
of 20 in control logic (bars 26 of 30 and 14 of 20). The planned cell counts are the requirement's
estimates; the plan (Sizes and margins) gives the corrected planned size of 27,000 placed cells on ASAP7
and 36,400 on IHP at 11 taps.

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
  the outline rule within the outline at RTL freeze, useful skew and the corrected planned sizes; interface
  specification (`doc/interface.rst`); design review (`doc/design_review.rst`, DR-1 to DR-17, and two
  independent reviews of changed plan sections, R-1 to R-8 and F-1 to F-8); integration notes
  (`doc/integration.rst`); release note (`doc/release-1.0.rst`).
- Reference model and channel model; generated test inputs for both kits.
- The RTL at full size with `EQ_TAPS` = 11, reopened for the IHP setup miss of signoff-3 (frozen at 531d783,
  runs/stage-budget-1.rst) and for DR-17 (frozen at 20ea656, runs/labels-1.rst). The timing loop is 18
  cycles in every strobe alignment by the plan's definition and the unit test.
- DR-17 and review findings R-2, R-3 and R-4: LMS labels from the Viterbi survivor at depth 8, crossing phase
  detector in every mode, frequency detector on the raw samples, taps held and the integrator cleared in
  frequency acquisition. front_end_steps and front_end_ramps pass on both kits on the RTL and both netlists
  (signoff-7); the drift test holds lock on the common tap pair (runs/labels-1.rst).
- Self-checking top-level bench with 12 runs per level; the square_wave run ends on a channel with a
  pre-cursor echo that the reset taps do not equalize (case `eq_adapt`), which fails when the taps do not
  adapt in tracking (runs/mutants-2.rst). Unit benches of the interpolator, DC removal, AGC, NCO, equalizer,
  frame window, detector, frame sync, stream and control, equivalence proofs of two control mutants, and the
  timing loop latency test.
- Constraints per kit and mode, with `scan_en` timed in shift mode against both clocks; the whole flow for
  both kits from RTL to GDS and hand-off views, with an ECO stage that repairs to stated margins over
  sign-off on the routed database (runs/flow-val-1.rst); views with supply pins on the grid layers, Liberty
  with power, an SDC per mode, and a read-back check (runs/views-1.rst).
- Both levels signed off (SIGNOFF PASS, signoff-7). On IHP three groups of registers get their clock later by
  one or two buffers (plan, Useful skew; runs/skew-1.rst and runs/signoff-6a.rst), the scan stitch never ends
  a chain on a synchronizer's first stage, and a clock tree buffer over the fanout limit of 8 has its loads
  split (runs/signoff-6.rst).
- Landing test (`make ci`) and `make signoff` from an empty build folder in one run without a stop
  (signoff-7, 1 hour 15 minutes).

## Open

- IHP setup margin: +0.028 ns at sign-off, below the ECO's margin of 0.050 ns. The ECO's drive-strength swaps
  are judged on the parasitics before their nets are routed again; they predicted +0.055 ns here and read
  +0.028 ns after the reroute, and in run signoff-6a one swap turned -0.010 ns into -0.022 ns
  (runs/signoff-7.rst). The ECO keeps its result even when the reroute reads worse.
- Mutants of the sign-off draw that the bench does not catch, on both levels: the reset value of
  `u_lms_label.y_hold` (no port shows it), bit 3 of the slicer output stuck at 1 in the LMS error (the taps
  still converge on the echo case), `decision_valid` reset to 1 and a DC adder bit; in control logic the NCO
  phase bit 1, two (IHP) or three (ASAP7) equalizer queue pointer bits and, in the frame sync, `nrz_valid` stuck at 1. Both levels
  are at the bar of 26 of 30. Unit tests fail on seven of them, applied to copies of their modules, and
  proofs show that the other two (`y_hold` and `nrz_valid`) change no port while `scan_en` is low; `make ci`
  runs both (runs/mutants-3.rst).
- Review findings R-5 and F-2 (frequency hand-over margin: in the reference model about 1.2% of acquisitions
  from +-3% hand over beyond 1.25%, and 2 of 502 on IHP never lock while SEQ_TIMEOUT is at its reset value of
  0; runs/fd-2.rst), F-3 (latency through the centre tap, 25 cycles at the reset taps against 18 through the
  newest), F-5, F-7 and F-8 (design review, Fourth review), and R-7 (a lost sync 2T can step one window 2.35%
  the wrong way; none lost on the committed cases). On the echo case the frequency hand-over moves by up to
  25,000 cycles with the sequencer's start (runs/mutants-2.rst).
- The drift test's free tap pair loses lock 4 times in each direction (expected by the test, which judges the
  taps' centre of gravity alone since commit 362039a; runs/labels-1.rst).
- The core reset with tready high while the FIFO holds data, which failed in run mutants-2, is now the
  third reset of the core_reset run. The RTL follows the interface specification (Core reset alone). The
  bench's closing-beat rule was wrong because it ended one edge early, and with that rule corrected both
  levels pass 12 of 12 bench runs on the RTL (run core-reset-1). The case has not been simulated on the
  netlists, and the sign-off of release 1.0 used the earlier bench.
- The LVS short of run signoff-6 (IHP, two nets on shared cells) was not explained; it did not recur on the
  new layout of signoff-7.
- The floorplan regions are not used: a fence trial gained nothing and its detailed placement did not finish
  (runs/regions-1.rst).
- The DRC check of sign-off runs the ASAP7 deck on 36 of 72 windows per draw; which windows the draws of the
  release runs covered together is not reported.
- Landing test time: a dry run of `.ci/run` on a clean clone of cc90703 with an empty HOME passed in 15 min
  37 s on an otherwise idle machine (21 min 4 s at af5a37d beside two sign-off runs). The landed head differs
  from cc90703 only in README.md.
