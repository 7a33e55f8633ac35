Unit tests and proofs for the survivors of the release draw (run mutants-3)
============================================================================

Sign-off's mutant check of release 1.0 leaves nine survivors on the two levels. We took the exact draw
from a mutant run of each level on the unchanged tree (``build/so-mut-sg13g2`` and ``build/so-mut-asap7``,
commit 0f07795). Both levels draw the same mutants, and 94 survives on ASAP7 only::

   survivor 14 (all): rtl/prml_lms_label.sv:47: bit 5 of a constant inverted in 'y_hold <= '0;', in the logic of u_lms_label.y_hold (Yosys's $mux, pin B, bit 5 of 7)
   survivor 18 (all): rtl/prml_slicer.sv:43: u_eq.y[3] stuck at 1 in 'if (rst) begin', in the logic of u_eq.slicer.y_out (Yosys's $mux, pin A, bit 3 of 7)
   survivor 28 (all): rtl/prml_acs.sv:36: bit 0 of a constant inverted in 'decision_valid <= 1'b0;', in the logic of u_acs.decision_valid
   survivor 30 (all): rtl/prml_dc_remove.sv:216: u_dc_remove.level3[4] stuck at 0 in '{1'b0, level3[0][5:0]} + {1'b0, level3[1][5:0]}', in the logic of u_dc_remove.low_sum (Yosys's $add, pin B, bit 4 of 6)
   survivor 94 (control): rtl/prml_eq.sv:190: bit 0 of the value after 'if (rst) begin' inverted, in the logic of u_eq.gen_group[1].read_pointer (Yosys's $mux, pin Y, bit 0 of 4)
   survivor 98 (control): rtl/prml_nco.sv:91: u_nco.phase[1] inverted (Yosys's $dff, pin Q, bit 1 of 24)
   survivor 101 (control): rtl/prml_eq.sv:190: bit 2 of the value after 'if (copy_valid) begin' stuck at 1 in 'if (rst) begin', in the logic of u_eq.gen_group[2].write_pointer (Yosys's $mux, pin A, bit 2 of 4)
   survivor 102 (control): rtl/prml_frame_sync.sv:126: u_survivor.nrz_valid stuck at 1 as the condition of 'if (nrz_valid) begin', in the logic of u_frame_sync.nrz_last
   survivor 108 (control): rtl/prml_eq.sv:204: bit 0 of 'read_pointer + 1'b1' inverted, in the logic of u_eq.gen_group[1].read_pointer (Yosys's $add, pin Y, bit 0 of 4)

The check counts only benches of the top, so unit tests do not change its figures. Each survivor now has
either a unit test that fails on it or a proof that no port of ``prml_channel`` shows it in functional
mode. The RTL and the top-level bench are unchanged.

Unit tests
----------

Seven of the survivors change a unit output that a unit bench compares with a reference in every cycle.
``tests/unit/survivor_mutants.py`` writes each one as a source change to a copy of its module, and
``tests/unit/run_survivors.sh`` builds the bench with that copy in place of the RTL file and expects FAIL.
The clean RTL passes every bench in ``tests/unit/run_detector.sh``.

==========  ==================================================  ===============  ==================================
mutant      source change in the copy                           testbench        result on the mutant
==========  ==================================================  ===============  ==================================
18          ``y_out <= y_in | 7'sd8`` in the slicer             eq_tb, new       2,121 of 4,182 decisions wrong
                                                                check
28          ``decision_valid`` resets to 1                      viterbi_tb       20,001 outputs for 20,000 samples
30          ``level3[1][4]`` read as 0 in ``low_sum``           dc_remove_tb     20 outputs one LSB off
94          next ``read_pointer[0]`` of group 1 inverted,       eq_tb            1,755 of 4,182 outputs wrong
            reset included
98          ``phase`` read as the register with bit 1           nco_tb           14,716 of 15,000 cycles wrong
            inverted
101         ``write_pointer[2]`` of group 2 set outside reset   eq_tb            1,852 of 4,182 outputs wrong
108         ``read_pointer[0]`` of group 1 held on a strobe     eq_tb            1,530 of 4,182 outputs wrong
==========  ==================================================  ===============  ==================================

Mutant 18 needed a new check. eq_tb compared only the equalizer output, and the slicer output reaches
nothing but the LMS labels. eq_tb now also checks every slicer output against the equalizer output of the
cycle before: the same value, the nearest level of 14k with ties away from zero, the NRZ sign and
``decision_valid``. It passes on the RTL (4,182 decisions), and the run with ``+bad_decision=8``, which
inverts bit 3 of the reference, fails on every decision. The old eq_tb passes on mutant 18. eq_tb runs in
about 6 s.

For mutant 94 the description leaves open whether the reset value or the register's input is inverted. We
applied the input (as above) and also a reset value of 1 for group 1, and eq_tb fails on both (1,907
outputs wrong on the second).

The output of ``tests/unit/run_survivors.sh`` on commit 0680bcd (37 s)::

    ok   eq_tb on slicer_y3 (FAIL as expected)
         eq_tb: decision 0 is y 8 level 0 nrz 1 after output 0
         eq_tb: 4182 decisions compared, 2121 errors
    ok   eq_tb on eq_read_reset (FAIL as expected)
         eq_tb: output 130 is -53, the formula gives -54
    ok   eq_tb on eq_write_bit2 (FAIL as expected)
         eq_tb: output 131 is 56, the formula gives 55
    ok   eq_tb on eq_read_step (FAIL as expected)
         eq_tb: output 133 is -56, the formula gives -57
    ok   viterbi_tb on acs_valid_reset (FAIL as expected)
         samples 20000, outputs 20001, bit errors 3956, reference mismatches 3965, latency errors 20000, ...
    ok   dc_remove_tb on dc_low_sum (FAIL as expected)
         dc_remove_tb: cycle 2116: output -1, the formula gives 0
    ok   nco_tb on nco_phase1 (FAIL as expected)
         nco_tb: cycle 0: phase 10664054 strobe 0 fraction 0, the formula gives 10664050 0 0

The script was also seen to fail itself. With the clean slicer copied over the mutated one it prints
``FAIL eq_tb on slicer_y3 (got 'PASS', expected FAIL ...)`` and exits with 1.

The source changes were written from the descriptions of the draw and simulated with Icarus Verilog, not
with the Verilator build of the check.

Proofs
------

Mutants 14 and 102 change no port of the top while ``scan_en`` is low. ``tests/formal/run_equivalence.sh``
proves each with SymbiYosys by k-induction (depth 24 steps of the formal clock, 12 clock cycles), with the
method of run mutants-1: the RTL and a mutated copy of the module are driven by the same real RTL
neighbours, the inputs that come from elsewhere in the top are free, reset is applied for the first four
cycles and is free after that, and the miter asserts equal outputs and equal state. Because the copies
differ only in the mutated module and every input from the rest of the top is free, equal outputs of the
module in every cycle leave the whole top unchanged.

- 14. The pair is the slicer, the branch metric unit and the add-compare-select, with the equalizer output
  and its valid free, driving ``prml_lms_label`` and the copy with ``y_hold`` reset to 32. The path from
  the survivor memory is free as well. Every ``advance`` comes one cycle after a slicer output, which
  loads ``y_hold`` in both copies, so the reset value never enters the delay line. The miter asserts equal
  labels, equal delay lines, and that the two ``y_hold`` differ only in cycles without ``advance``. The
  proof takes 3 s. The module was read with ``read_slang --no-implicit-memories``, so that the delay line
  stays a register that the miter can compare.
- 102. The drawn change touches only the logic of ``nrz_last``, which is the change that the existing
  frame sync proof applies. That proof passes in 1 s on the release RTL.

Each proof also has tasks where it must not close, and they find counterexamples:

==================  =================================================  =========================
task                change                                             result
==================  =================================================  =========================
lms_label scan      clock gates open (``test_enable`` 1)               counterexample at step 15
lms_label free      ``advance`` from a free input, not from the ACS    counterexample at step 15
frame_sync scan     clock gates open, survivor depth 2                 counterexample at step 15
==================  =================================================  =========================

The whole script (three proofs and four tasks that must not close) takes 22 s.

CI
--

``scripts/ci.sh`` gains two steps in the unit test group, ``unit_survivors`` (the script above) and
``formal_equivalence`` (``tests/formal/run_equivalence.sh``, which CI did not run before). Both are in the
verdict list. ``tests/unit/run_detector.sh`` runs eq_tb once more, with ``+bad_decision=8``, expecting
FAIL. Together they add about 65 s to the unit test group, which runs beside the flows.

Results
-------

The mutant check of both levels on this branch (commit 99dba6e, ``build/so-mut3-sg13g2`` and
``build/so-mut3-asap7``), against the runs on the unchanged tree that gave the draw:

==========================  ====================  ====================  ====================  ====================
figure                      IHP, 0f07795          IHP, 99dba6e          ASAP7, 0f07795        ASAP7, 99dba6e
==========================  ====================  ====================  ====================  ====================
caught of 30, all modules   26 (bar 26)           26                    26 (bar 26)           26
caught of 20, control       16 (bar 14)           16                    15 (bar 14)           15
survivors                   14 18 28 30, 98 101   the same              14 18 28 30, 94 98    the same
                            102 108                                     101 102 108
check time                  635 s                 776 s                 794 s                 873 s
==========================  ====================  ====================  ====================  ====================

The figures do not move, since the unit tests and proofs are not benches of the top and the draw is the
same. Each level also has one mutant of the draw over all modules that the check's own proof replaced as
equivalent. Of the nine survivors, seven are caught by a unit test and two are shown by proof to change no
port.

Not covered
-----------

- The proofs hold ``scan_en`` at 0. With it high the delay line of mutant 14 and the frame sync state of
  mutant 102 differ (the scan tasks). Whether a port then shows either was not analysed.
- Sign-off's own proof of equivalence does not hold ``scan_en`` at 0, so it still lists 14 and 102 as
  survivors.
- No test of the top catches any of the nine. Both levels stay at the bar of 26 of 30.
- Gate-level simulation was not run for the changed eq_tb, which is a unit bench of the RTL only.
