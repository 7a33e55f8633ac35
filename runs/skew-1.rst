IHP setup: useful skew and an ECO by drive-strength swaps (run skew-1)
====================================================================

Run signoff-4 left IHP setup at -0.161 ns on 8 endpoints: the NCO wrap register and six ``h2`` registers
of the interpolator (the cells named ``u_interp.gen_select[j].digit[k]_reg``, which feed its fourth
stage). Its ECO stage had tried a setup repair by the resizer and stopped on RSZ-0074. This run looked at
the routed IHP block of signoff-4 (``6_route.odb`` with the ECO's extraction, commit c4c3da9), found what
each repair could reach there, and then ran the clock tree stage with the chosen change from that run's
placed database. All sessions at 4 threads; scripts and logs were in a scratch build folder.

What the routed block showed
----------------------------

The worst path, ``u_interp.digits_stage2[1]_reg`` to ``u_interp.gen_select[6].digit[2]_reg``, has 27 cells,
8 of them buffers (``place*`` from placement, ``rebuffer*`` from setup repair), which carry about 1.3 ns of
its 5.3 ns. The endpoints below 0 on the extracted parasitics, and what the registers at each end have to
spare::

   u_interp.gen_select[6].digit[2]_reg/D   -0.160  from u_interp.digits_stage2[1]_reg/Q
   u_nco.wrap_reg/D                        -0.158  from nco_freq[7]_reg/Q
   u_interp.gen_select[5].digit[2]_reg/D   -0.134
   u_interp.gen_select[5].digit[1]_reg/D   -0.131
   u_interp.gen_select[6].digit[1]_reg/D   -0.101
   u_interp.gen_select[4].digit[2]_reg/D   -0.044
   u_interp.gen_select[4].digit[1]_reg/D   -0.006
   dc_sample[6]_reg/D                      -0.006  from u_dc_remove.gen_booth[0].digit_high[2]_reg/Q
   dc_sample[5]_reg/D                      -0.002

   registers                        worst setup from them   worst hold into them (fast)
   u_interp.gen_select*digit*_reg   +0.732 ns               +0.189 ns
   u_nco.wrap_reg                   +4.377 ns               +0.331 ns
   dc_sample*_reg                   +0.144 ns               +0.180 ns

Repairs tried on that block
---------------------------

=========================================================  ==========================================
repair                                                     outcome
=========================================================  ==========================================
resizer, unbuffer + size up + pin swap, on global routes   stops on RSZ-0074 (a net whose global route
                                                           reaches 1 of 2 pins), as in signoff-4
the same after ``estimate_parasitics -placement``          the same error on the next such net
the same with no global route in the session               crash in the router's callback on the
                                                           first pin swap (``addDirtyNet``); without
                                                           pin swaps, a crash as well
drive-strength swaps timed on the extracted parasitics     one round: 150 cells on the paths, 7
(``size_setup_paths``, flow/backend.tcl)                   swapped, worst -0.163 to -0.156 ns,
                                                           shortfall below the 50 ps margin 1.33 to
                                                           1.23 ns; the session had first swapped
                                                           one buffer by hand (-0.160 to -0.163 ns)
=========================================================  ==========================================

The swaps keep each net's extracted parasitics (the wire capacitance of a resized driver's net was the same
before and after, 0.0085 pF) and time every trial on them, so they never read the 0.4 ns that the global
routes add. They mend small misses such as the two ``dc_sample`` registers, not the 0.16 ns of the deep
paths, whose delay is in logic depth and buffers.

Useful skew
-----------

Both deep misses end at registers whose loads have time to spare, so their clock can come later. The clock
tree stage now puts a chain of two ``sg13g2_buf_1`` on the leaf net of each group, after the tree is built
and before the stage's timing repair (``useful_skew`` in flow/sg13g2.tcl; plan, Useful skew). On the placed
database of signoff-4 the chain added 0.18 to 0.24 ns of latency (placement estimate), and the stage ended
at:

============================  ======================  ======================
clock tree stage              signoff-4               this run
============================  ======================  ======================
setup, slow                   -0.205 ns               -0.027 ns
TNS                           -0.402 ns               -0.066 ns
hold, fast                    +0.100 ns               +0.100 ns
latency spread (estimate)     1.71 to 2.15 ns         1.71 to 2.35 ns
============================  ======================  ======================

The latency spread at this stage is an estimate on placement parasitics; signoff-4's routed block read 1.485
to 1.755 ns (0.27 ns) in the own clock report, against the cap of 0.6 ns.

What went into the flow
-----------------------

Commit fcf1c36: the useful skew groups on IHP (none on ASAP7), and the ECO stage's setup repair by
drive-strength swaps in place of the resizer. The release run signoff-5 is the first routed run with both.
