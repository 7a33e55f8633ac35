core-reset-1: a core reset with tready high while the FIFO holds data
======================================================================

Run mutants-2 tried a core reset with ``m_axis_tready`` high in the running stream, and on ASAP7 that case
failed the bench's closing-beat rule. Beat 57 of the open frame came first, and the closing beat came 20
cycles after the assertion. We put the case back into the core_reset run, read the waveform against the
interface specification (Core reset alone, Stream, Output FIFO) and found that the bench's rule was wrong.
The RTL of release 1.0 (commit 20ea656) is unchanged, so no ECO is needed.

The case
--------

The core_reset run now has a third reset, after the reacquisition that follows the reset with tready high.
tready is held low from beat 40 for 2.5 beat periods, so beats 41 and 42 are written behind it and the FIFO
holds its three data beats. ``rst_core_n`` then falls at a falling edge of ``clk_core`` and tready goes high
at that same edge. The reset is held for 13 cycles (E1 to E14). The run checks for exactly one closing beat, which must
come after beat 42, with no more than three data beats before it (the held beat and those presented at E1
and E2). It then reacquires and matches two frames. The run keeps its other checks, and both design files
still list 12 runs.

What the waveform shows
-----------------------

A scratch top around the bench dumped the stream port, ``rst_core_n``, ``clk_core``, the synchronizer
flops, the core reset and the FIFO of prml_stream_out to a VCD (not committed). The ASAP7 run with the
rule of release 1.0 (bench of commit f4b8129) gave these values after each rising edge. The synchronizer
column is ``clear_stage[1]``, ``settle_stage[0]`` and ``settle_stage[1]``.

========= =========== ========== ====== ========= ======== ====== ====== ======================
edge      time (ns)   sync       rst    occupied  tvalid   tready beat   table row
========= =========== ========== ====== ========= ======== ====== ====== ======================
before    105,637.131 111        0      0111      1        0      40     held, FIFO full
E1        105,638.072 001        0      0011      1        1      41     normal edge
E2        105,639.013 000        1      0001      1        1      42     E2, reset applied
E3        105,639.954 000        1      0000      0        1      none   E3, 42 accepted
R4        105,654.069 111        0      0000      0        1      none   R4, reset released
R5        105,655.010 111        0      0001      1        1      closing R5, ``tuser`` 0xF
========= =========== ========== ====== ========= ======== ====== ====== ======================

Edge by edge against the specification:

- E1. The synchronizer's first plain flop falls and the core runs as usual. Beat 40 is accepted and beat
  41 is presented.
- E2. The last synchronizer flop falls, so the core reset is applied after this edge. The FIFO still works
  normally at E2 itself: beat 41 is accepted and beat 42 is presented.
- E3. This is the first edge at which core registers take their reset values. Beat 42 is accepted at E3,
  then ``m_axis_tvalid`` goes to 0 and the FIFO entries are cleared, which is what the E3 row asks for.
  The port data is left as it was, with tvalid low.
- R4. The last synchronizer flop rises and the core reset is released. The closing beat is pushed
  (``reset_close`` is 1 after R4).
- R5. This is the first functional edge. The first beat presented is the closing beat, which has
  ``tuser`` 0xF (ID 7, error flag), ``tkeep`` 0001, ``tlast`` 1 and data 0.

No beat changed while tvalid was high and tready low, so the Stream rules hold. The IHP run gives the
same sequence at 603,355.545 ns (E1) to 603,458.397 ns (R5).

The bench failed with::

   BENCH FAIL core_reset: beat 42 of the open frame was presented after a closing beat became due (105639.483 ns, core cycle 112263)
   BENCH FAIL core_reset: beat 42 of the open frame was presented after a closing beat became due (603364.116 ns, core cycle 105594)

Beat 42 is the beat presented at E2, which the table allows. In this run the closing beat also came 20
cycles after the arming (armed at core cycle 112260, closing at 112280), the same count that mutants-2
reported. The stimulus of that attempt was not kept, so we could not run it again. Its failure matches a
beat that the packer pushed at E2.

Cause
-----

``core_reset_assert`` arms the closing beat at the falling edge where ``rst_core_n`` falls. In Verilator
the task resumes before the monitor's ``always @(negedge clk_core)`` at that edge, so
``closing_armed_cycle`` takes the count of the previous edge. A grace of 2 then ends at the monitor's
sample after E1, and a beat presented at E2 fails. The other reset checks depended on the same ordering.
``core_reset_age >= 4`` happened to mean E3, and ``core_cycle - core_release_cycle <= 3`` covered R1 to R3
and left out R4.

Fix
---

The bench now counts rising edges of ``clk_core`` at the rising edge, so no falling-edge task can race
the counts. ``core_reset_edges`` counts the edges since the fall, and ``core_rises`` counts them since the
rise as before. The core is taken to be in reset from E3 through R4. With that:

- A new beat presented at E3 through R4 fails ("new beat presented while the core is in reset"). The
  status outputs must be low over the same edges.
- After a core reset, a data beat of the cut frame passes only if it was presented before E3. The cycle
  grace still applies to closings that START, RESTART, an overflow or a fabric reset call for.
- The core_reset run's existing count checks are kept as they were: exactly one held beat with tready
  low, and none with tready high at beat 30.

We checked that the corrected rule fails on bad RTL. Two scratch copies of rtl/ were run on the
core_reset test of both kits (not committed):

================================================ ====================================================
scratch change                                   core_reset run, both kits
================================================ ====================================================
core reset taken from ``settle_stage[0]``, so    fails: "new beat presented while the core is in
applied and released one edge early             reset" (closing beat at R4), closing after 42 beats
``close_pending`` resets to 0, so no closing     fails: "no closing beat within 64 cycles" at
beat after a reset                               power-up, and "beat 0 of the open frame was
                                                 presented after the core reset was applied"
================================================ ====================================================

Reading the code, the rule of release 1.0 would not have caught the first change's beat at R4. That
run was not made.

Results
-------

Both columns are from ``signoff run --only bench`` on the 1.0 RTL, with the third case in the bench.
Without the third case the core_reset run took 111,913 (ASAP7) and 105,279 (IHP) core cycles.

=================================== ================================ ================================
                                    rule of 1.0 (f4b8129)            corrected rule (7389925)
=================================== ================================ ================================
ASAP7 bench runs passed             11 of 12 (core_reset, beat 42)   12 of 12, design check passes
IHP bench runs passed               11 of 12 (core_reset, beat 42)   12 of 12, design check passes
channel bits per 1,000 cycles       894 / 914                        894 / 914
core_reset run, ASAP7 / IHP         148,138 / 132,254 core cycles    148,138 / 132,254 core cycles
=================================== ================================ ================================

Sign-off's coverage and mutant checks on the corrected bench (``--only coverage,mutants``) give the
same figures as run signoff-7:

========================= ==================================== ====================================
                          ASAP7                                IHP SG13G2
========================= ==================================== ====================================
coverage, lines/branches  98.2% / 94.1%, pass                  98.2% / 94.1%, pass
mutants, all              26 of 30 (survivors 14, 18, 28, 30)  26 of 30 (survivors 14, 18, 28, 30)
mutants, control          15 of 20 (survivors 94, 98, 101,     16 of 20 (survivors 98, 101, 102,
                          102, 108)                            108)
========================= ==================================== ====================================

What was not run
----------------

- Gate-level simulation of the new case on either netlist. The sign-off's gatesim check was not run.
- The mutants-2 stimulus at the end of the square_wave run, which was not kept.
- A core reset whose fall lands within a setup time of E1. In simulation E2 is always the second edge,
  and the bench does not model a metastable synchronizer.
