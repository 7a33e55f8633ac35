# Tamarind-RDC: PRML read channel

A Blu-ray PRML read channel as one flat, logic-only block: DC and asymmetry removal, digital AGC, timing
recovery (cubic Farrow interpolator, 24-bit NCO, PI loop, run-length frequency detector and
decision-directed phase detector), an adaptive 11-tap equalizer to PR(1,2,2,2,1), a 10-state Viterbi
detector, frame sync with flywheel, a 32-bit AXI4-Stream output and AHB-Lite registers with an acquisition
sequencer on an asynchronous fabric clock. One SystemVerilog RTL (`rtl/`, top `prml_channel`) is built for
ASAP7 at 1.0625 GHz and for IHP SG13G2 at 175 MHz by our own Yosys and OpenROAD scripts.

![ASAP7 placement](runs/asap7-place.png)

ASAP7 placement of run asap7-backend-8 (`make signoff` at commit b2cb178; the same placement as
asap7-place-11), 118.26 x 59.13 um: flip-flops coloured by unit (ACS blue,
survivors light blue, equalizer green, interpolator red, NCO pink, loop filter and phase detector magenta,
frequency detector brown, frame sync yellow, stream output orange, registers and crossings purple, front end
cyan); grey cells are logic whose unit name flat synthesis does not keep. Drawn by `make picture`
(`scripts/layout_picture.py`).

![IHP SG13G2 placement](runs/sg13g2-place.png)

IHP SG13G2 placement of run sg13g2-backend-12 (`make signoff` at commit a2760f7, parasitics matching
sign-off's), 1,360.80 x 680.40 um, in the same colours.

The block is **not signed off**. The RTL is frozen at commit e2dc808 (the plan, RTL freeze). `make signoff`
built both levels from an empty build folder to GDS and hand-off views in one uninterrupted run, ran the own
checks and a whole `signoff run` of each (run signoff-2, `runs/signoff-2.rst`, commit b2cb178). A second
`make signoff` (run signoff-3, `runs/signoff-3.rst`, commit a2760f7) followed a change that makes the IHP
flow's parasitics equal sign-off's. Both verdicts are SIGNOFF OPEN: IHP misses only setup at the slow corner
(-1.271 ns); ASAP7 passes timing, IR drop, DRC and LVS and misses only the two front-end bench runs of
design review DR-17 (with the gatesim, coverage and mutant checks that need them). Every miss is listed in
`signoff/pending` with its figure. In signoff-3 the own utilization check fails on IHP (placed 55.8%
against 60% +- 3), so that `make signoff` ended with a failure; see Open.

## Targets and results

Figures are from the runs named in `runs/runs.csv` and `runs/signoff.csv`, on the RTL of commit e2dc808:
ASAP7 from signoff-2 (flow b2cb178), which signoff-3 (flow a2760f7) repeated in every figure, and IHP from
signoff-3 (flow a2760f7). Nothing was done by hand in either run. Placement timing is at
the slow corner with scan flops, clock gates, 5% OCV and uncertainty in, and ideal clocks. Sign-off timing
is extracted, with propagated clocks.

| target | ASAP7 | result | IHP SG13G2 | result |
|---|---|---|---|---|
| core clock | 941 ps | routed at 941 ps | 5.714 ns | routed at 5.714 ns |
| placed WNS within about 5% of the period | -47 ps | +10 ps, TNS 0 (asap7-backend-8, as asap7-place-11) | -286 ps | -1.07 ns (sg13g2-backend-12; -2.50 ns before the parasitics change): missed |
| sign-off setup slack, slow corner, extracted | 0 | +17.4 ps (signoff-2) | 0 | -1.271 ns, 81 endpoints (signoff-3; -1.503 ns in signoff-2): missed |
| sign-off hold slack, fast corner | 0 | +1.9 ps on one scan input (signoff-2; -1.4 ps in signoff-1) | 0 | +0.076 ns (signoff-3) |
| placed cells (plan) | about 46,000 | 27,592 placed, 28,700 routed (-38%) (signoff-2) | about 29,000 | 36,325 placed, 38,443 routed (+25%) (signoff-3) |
| starting utilization | 58% | 56.7% placed, 59.3% routed (signoff-2) | 60% | 55.8% placed, 61.4% routed (signoff-3): missed by the own check (60.2% in signoff-2) |
| SLVT share | at most 25% | 1.1% (signoff-2 final) | | |
| throughput, channel bits per 1,000 cycles | at least 886 | 894 (bench, workload) | at least 906 | 914 (bench, workload) |
| timing loop, port to interpolator fraction | at most 18 cycles | 18 (tests/unit/run_timing_loop.sh) | same RTL | |
| ACS loop, one register per state | one cycle | 10 loops of one register, slack +68.3 ps, 20 cells (signoff-2 final) | one cycle | 10 loops of one register, slack +381 ps, 23 cells (signoff-3 final; -394 ps in signoff-2) |
| core insertion delay / skew, slow corner | 350 / 80 ps | 339 / 25 ps (signoff-2 final, `make clock-report`) | 2.7 / 0.6 ns | 1.915 / 0.397 ns (signoff-3 final) |
| static IR drop per rail | 3% | VDD 2.86%, VSS 2.71% (signoff-2, strap pairs centred; 3.29% / 3.88% in signoff-1) | 2% | VDD 0.14%, VSS 0.13% (signoff-3) |
| power at the workload | | 13.5 mW (signoff-2) | | 58.6 mW (signoff-3) |
| DRC, LVS | clean | DRC pass, LVS pass by tracing (the kit has no LVS deck) (signoff-2) | clean | DRC pass, LVS pass (signoff-3) |
| scan shift through every chain, final netlist | 8 chains | pass (`scripts/scan_shift`, signoff-2) | 8 chains | pass (signoff-3) |
| sign-off (`signoff run`, whole) | SIGNOFF PASS | OPEN: only the DR-17 runs and the checks that need them (signoff-2) | SIGNOFF PASS | OPEN: only setup at the slow corner (signoff-3) |

The bench passes all 12 runs on the IHP level, on the RTL and on both netlists; ASAP7 passes 10 of 12 (the
two front-end runs miss, listed in `signoff/pending`). Coverage passes on the IHP level (lines 97.8%,
branches 93.4%, signoff-2 and signoff-3); mutants catch 26 of 30 (bar 26) and 16 of 20 in control logic (bar 14). The own checks of
`make signoff` (scan shift, four-state reset simulation, ACS report, utilization, SLVT share, clock report,
feed points) pass on the final databases of both kits in signoff-2; in signoff-3 all pass but IHP
utilization (55.8% placed, see Open).

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off), Yosys
with `read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with NumPy, GNU make, and the ASAP7
and IHP SG13G2 platforms of OpenROAD-flow-scripts under `$FLOW_HOME` (default `/opt/orfs/flow`) with the IHP
kit under `$PDK_ROOT`. No kit file is copied into the repository.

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
    make cts|route|eco|finish|views KIT=asap7     # tree, routing, ECO on extracted parasitics, GDS, hand-off views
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
| `tests/unit/`, `tests/checks/` | unit benches, the timing loop latency test, the drift test, check self-tests |
| `model/` | bit-accurate reference model, channel model, arithmetic note and derivations |
| `constraints/` | SDC per kit and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and kit settings |
| `scripts/` | own checks: reset simulation, ACS report, SLVT share, utilization, scan shift, clock report, feed points, constraint and floorplan checks; `signoff.sh` and `ci.sh` |
| `signoff/`, `designs/` | sign-off configuration of the levels `prml_asap7` and `prml_sg13g2`, locked limits, generated power sources, pending list |
| `doc/` | the plan (specification), the interface specification, the design review |
| `runs/` | the table of runs (`runs.csv`), sign-off figures (`signoff.csv`) and a record of each run that decided something |

## Closed

- Specification (`doc/plan.rst`) with the outline at RTL freeze, interface specification
  (`doc/interface.rst`) and design review table (`doc/design_review.rst`).
- Reference model and channel model; generated test inputs for both kits.
- The whole RTL at full size, with `EQ_TAPS` = 11 (decision in runs/eq-taps-1.rst); RTL freeze at e2dc808.
- Self-checking top-level bench with 12 runs per level; timing loop latency test (18 cycles, cap 18).
- Constraints per kit and mode; the whole flow for both kits from RTL to GDS and hand-off views (GDS, LEF,
  Liberty at the slow and the fast corner each written with one corner loaded, netlists, SPEF, SDC); scan
  in eight chains stitched after global placement; an ECO stage on extracted parasitics.
- Clock-domain crossings listed for sign-off; power feed points stated in the plan and given to sign-off.
- Mutant bars met on the IHP level.
- Landing test (`make ci`) and `make signoff`, which has built both levels from an empty build folder to
  GDS, views, own checks and a whole sign-off run without a hand step (signoff-2, 1 h 49 min).
- ASAP7 static IR drop within 3% per rail (2.86% / 2.71%, signoff-2) with the strap pairs centred on the
  core (plan, Power grid).
- ASAP7 timing at sign-off: setup +17.4 ps, hold +1.9 ps (signoff-2).
- The IHP flow extracts with the kit's OpenRCX rules scaled as sign-off does, and its wire values are fitted
  to that extraction: the flow's extracted slack equals sign-off's (-1.271 ns in both, signoff-3). The IHP
  ACS loop now meets at the slow corner (+381 ps, signoff-3).

## Open

- IHP timing misses its target. Placed WNS is -1.07 ns against -286 ps (sg13g2-backend-12), and sign-off
  reads -1.271 ns on 81 endpoints (signoff-3), the only sign-off check that the IHP level fails. Four
  attempts have been made: RTL restructuring of the loop units (dd5a441 to e2dc808), timing-driven synthesis
  (a96fc6b), placement repair, and parasitics in the flow equal to sign-off's (cb5d0ef: -1.503 to -1.271 ns,
  162 to 81 endpoints, runs/signoff-3.rst). The worst paths are the interpolator's
  output stage (35 cells from a digit select to `interp_sample`, 9 ns of logic at the slow corner) and the
  equalizer's Booth digit selects; the timing loop has no cycle left (18 of 18), so a further pipeline
  stage needs a change of the loop's budget in the plan.
- The timing loop measures 18 cycles from the port to the fraction register, the cap. Over all strobe
  alignments the unit test sees 18 to 19: a step just before a strobe with fraction 0 that is followed by a
  missing strobe takes 19. The test holds the minimum to the cap.
- IHP utilization: with the lighter (correct) wires placement adds 10.8% of the synthesized area in buffers,
  not the 20% that the floorplan allows (`repair_share` in `flow/sg13g2.tcl`), so the placed design sits at
  55.8% against 60% +- 3 (own check, signoff-3). The fix is an allowance of 0.11 and an IHP outline about
  8% smaller than the one written at RTL freeze: a placement trial with it (sg13g2-place-15, die 1,315.44 x
  657.72 um) placed at 59.8% with WNS -1.13 ns. Not committed: the tree, routing and sign-off of that
  outline have not been run (runs/signoff-3.rst).
- Placed cell counts are off the plan in opposite directions (ASAP7 -38%, IHP +25%); `EQ_TAPS` moves both
  the same way, so 11 taps are kept (runs/eq-taps-1.rst).
- Equalizer adaptation (design review DR-17): the LMS error is taken against slicer levels that mislabel 2T
  samples, so the equalizer misadapts. On ASAP7 the front_end_steps and front_end_ramps runs each show a
  bit error (listed in `signoff/pending`, on the RTL and the netlists), and the drift test
  (`tests/unit/run_drift.sh`, runs/drift-1.rst) loses frame lock 2 to 6 times in 5.3 million bits.
- Mutants still surviving (4 of 30, listed by the mutants check): an interpolator scale bit, the reset
  value of the asymmetry counter, `decision_valid` reset to 1, and `fabric_in_reset_before` stuck at 0; the
  interface specification states nothing that a port could show for the first three.
- The floorplan regions of the plan (west to east) are not enforced; the placer puts the units where the
  picture shows.
- Mutants are not run on the ASAP7 level while two of its runs fail.
- ASAP7 margins are thin: hold +1.9 ps at the fast corner on one scan input, setup +17.4 ps, VDD drop 0.14
  points under the bar (signoff-2). The ECO stage repairs only a miss of the flow's own extraction, which read
  hold at +2 ps, so it changed nothing in signoff-2 or signoff-3.
- The ECO stage now locks unchanged cells around `detailed_placement` and starts the incremental global route
  before its repair. In signoff-2 and signoff-3 neither level had a miss, so the stage did not repair; its
  repair path has run only in trials on a copy of the ASAP7 routed database with a forced repair
  (runs/eco-2.rst).
- The DRC check of sign-off runs the ASAP7 deck on 36 of the die's 72 windows (its own note). Draws with
  `--seed 2` and `--seed 3` are recorded in runs/signoff-3.rst; which windows the draws covered together
  is not reported, so some windows may be unchecked.
