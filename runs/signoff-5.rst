Release run (`make signoff`, run signoff-5)
===========================================

``SIGNOFF_ARGS=--record make signoff`` on a fresh clone of commit fcf1c36 with an empty build folder, both
kits side by side at 4 threads each (IHP detailed routing at 8), from 23:45 to 01:44 machine time, with no
stop or restart. The RTL is that of commit 531d783, as in run signoff-4. Against signoff-4 the flow gained
the useful skew of the IHP clock tree stage and the ECO's setup repair by drive-strength swaps (run skew-1),
and the pending row of IHP setup was taken out before the run. IHP SG13G2 signs off: SIGNOFF PASS. ASAP7 is
SIGNOFF OPEN on exactly the DR-17 items of signoff-4.

::

   prml_asap7: SIGNOFF OPEN prml_asap7 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim;
               not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   prml_sg13g2: SIGNOFF PASS prml_sg13g2: 28 passed; not applicable: frozen, macros, rebuilt, levels,
               faults, record
   SIGNOFF MAKE DONE: own checks passed; sign-off verdicts above

What happened
-------------

Both placements came out the same as in signoff-4 (the IHP ``4_place.odb`` is byte for byte the same), since
the RTL, synthesis and placement are unchanged and every stage runs at a fixed thread count. On IHP the clock
tree stage put two ``sg13g2_buf_1`` in front of the NCO wrap register and of the twelve ``h2`` registers of the
interpolator, and its setup repair ended at -0.027 ns instead of -0.205 ns. The ECO stage then read setup
+0.023 ns on its own extraction, below its margin of 0.050 ns, and swapped 7 of 71 cells on the paths below
the margin::

   ECO before: slew 0 cap 0 setup 0.023 ns hold 0.071 ns
   SIZING round 1: 71 instances on the paths, 7 swapped, worst 0.050, shortfall -0.000
   ECO: 0 instances added, 18 nets changed
   ECO after: slew 0 cap 0 setup 0.040 ns hold 0.067 ns

The 18 nets were routed again without a violation. ASAP7's ECO found setup +23 ps and hold +12 ps, above its
margins, and changed nothing. Its layout is the same as in signoff-4, and so are its figures.

Results
-------

============================================== ======================== ==========================
figure                                         ASAP7                    IHP SG13G2
============================================== ======================== ==========================
placed WNS / TNS (flow, estimated wires)       +52 ps / 0               -0.07 ns / -0.10 ns
setup after the tree (flow)                    +11 ps                   -0.027 ns
setup at the ECO stage, extracted (flow)       +23 ps                   +0.023 ns, +0.040 ns after
sign-off setup, slow corner                    +24.3 ps                 +0.040 ns
sign-off hold, fast corner                     +10.2 ps (shift)         +0.067 ns
placed cells / after routing                   26,986 / 28,104          36,371 / 38,261
utilization placed / final (own check)         57.9% / 60.5%            58.6% / 64.3%
SLVT share (own check)                         0.1%                     none
insertion / skew, slow (own clock report)      282 / 58 ps              1.883 / 0.397 ns
ACS loops, worst slack, depth (own report)     +148.1 ps, 16 cells      +205.0 ps, 21 cells
static IR drop VDD / VSS                       2.72% / 2.24%            0.116% / 0.124%
power at the workload                          14.1 mW                  66.2 mW
DRC, LVS                                       pass, pass by tracing    pass, pass
bench, gatesim                                 10 of 12, 20 of 24       12 of 12, 24 of 24
coverage lines / branches                      cannot run (DR-17)       98.3% / 94.3%
mutants, all / control                         cannot run (DR-17)       28 of 30 / 17 of 20
scan shift, reset simulation (own checks)      pass, pass               pass, pass
views read back                                pass                     pass
verdict                                        SIGNOFF OPEN             SIGNOFF PASS
============================================== ======================== ==========================

The useful skew shows in sign-off's clock checks. The port skew of ``clk_core`` at the slow corner rose from
0.070 ns to 0.245 ns against its limit of 0.3 ns, because one of the delayed ``h2`` registers
(``u_interp.gen_select[1].digit[1]_reg``) ends a scan chain and so counts as a port register, and the worst
clock slew rose from 44 to 90 ps (limit 150 ps) at the ``sg13g2_buf_1`` chains. The own clock report's skew
rose from 0.270 to 0.397 ns (cap 0.6 ns); the latest register is now a delayed one, and its skew is not
taken out. The worst setup path is still the interpolator's third stage, ``u_interp.digits_stage2[1]_reg``
to ``u_interp.gen_select[6].digit[1]_reg``, now with 0.040 ns to spare.

Own reports
-----------

::

   ACS_REPORT PASS asap7: 10 loops of one register each, worst slack 148.1 ps, deepest path 16 cells
   ACS_REPORT PASS sg13g2: 10 loops of one register each, worst slack 205.0 ps, deepest path 21 cells
   UTILIZATION placed 57.9%, target 58.0% +- 3.0           (ASAP7)
   UTILIZATION placed 58.6%, target 60.0% +- 3.0           (IHP)
   VT_SHARE PASS: SLVT 0.1% of cells, limit 25%

   clk_core on final.odb (IHP), parasitics extracted from the routing, 2901 register clock pins
   corner   min_ns  mean_ns   max_ns  skew_ns   acs_ns      sinks  verdict
   slow      1.487    1.637    1.883    0.397    1.588       2901  PASS
     earliest nrz_bit_reg/CLK 1.487, latest u_interp.gen_select[5].digit[1]_reg/CLK 1.883
   fast      0.642    0.717    0.827    0.185    0.677       2901  PASS

``signoff run --release``
-------------------------

Run on each level's databases of this run at commit fcf1c36, each with its own ``--out``, after the make
had ended::

   SIGNOFF PASS prml_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL prml_asap7 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim;
                not applicable: frozen, macros, antenna, rebuilt, levels, faults

The IHP level passes the release bars as well. ASAP7 fails on exactly its pending items (DR-17), which the
release bars do not allow to stay open.

Times
-----

Flow to GDS and views: ASAP7 88 minutes, IHP 87 minutes. Own checks: ASAP7 10 minutes, IHP 6 minutes.
Sign-off: ASAP7 19 minutes, IHP 26 minutes. The whole run took 1 hour 59 minutes.
