IHP parasitics in the flow made to match sign-off's (`make signoff`, run signoff-3)
==================================================================================

Cause
-----

After run signoff-2 the flow's own extraction of the routed IHP block read setup at -2.950 ns, and sign-off
read -1.503 ns on the same database. The same path showed the difference cell by cell: ``place20814``
(``sg13g2_buf_1``) took 0.82 ns in the flow and 0.47 ns in sign-off, an ``a221oi_1`` 1.18 ns against
0.55 ns. The two extractions were summed over every net of the routed block (``*D_NET`` totals times the
SPEF's capacitance unit):

===========================================================  ==============
extraction                                                   wire C, slow
===========================================================  ==============
flow, the kit's Magic-derived rules (``ihp-sg13g2.max``)      464 pF
sign-off (the kit's ``IHP_rcx_patterns.rules`` times 1.12)     186 pF
flow after the change below                                   186 pF
===========================================================  ==============

The per-micron wire values that placement, the tree and global routing use (``flow/sg13g2_rc.tcl``) had been
fitted to the Magic-derived extraction (run record "IHP routed block against the PDK's extraction"), so
every repair of the IHP flow worked against wires 2.4 times too heavy: the repair buffers were most of the
IHP excess over the planned cell count, and the worst path held 12 of them.

Change (commit cb5d0ef)
-----------------------

- ``flow/backend.tcl``, ``write_extracted``: IHP is extracted with ``IHP_rcx_patterns.rules``, and the SPEF's
  capacitance unit is set to 1.12 pF at the slow and 0.88 pF at the fast corner (sign-off's corner model for
  these nominal rules). A file without the expected unit line stops the stage.
- ``flow/sg13g2_rc.tcl``: refitted by ``scripts/fit_layer_rc.py`` to that extraction of the signoff-2
  block, 32,327 nets: Metal2 to Metal5 at 1.70, 1.59, 1.38 and 1.46e-4 pF/um (slow), against 3.9 to
  4.0e-4 before. The fit script now reads the SPEF's capacitance unit.
- ``flow/backend.mk``: ASAP7's back-end stamps no longer list the IHP wire file.

The same commit changed nothing for ASAP7: its stages ran again from the tree (the shared script changed) and
came out identical to signoff-2.

Run
---

``SIGNOFF_ARGS=--record make signoff`` from the placed ASAP7 database and from synthesis for IHP, flow at
commit a2760f7 (cb5d0ef plus the ECO change of runs/eco-2.rst, made before either ECO stage started). IHP
flow 4,370 s, ASAP7 flow 4,749 s, IHP sign-off 1,484 s, ASAP7 sign-off 1,070 s, 14:24 to 16:12.

=============================  ======================  ======================
IHP SG13G2                     signoff-2               signoff-3
=============================  ======================  ======================
placed WNS (estimate)          -2.50 ns                -1.07 ns
after the tree (estimate)      -2.757 ns               -1.222 ns, TNS -19.6
global route (estimate)        -3.948 ns               -1.767 ns
flow's extraction              -2.950 ns               -1.271 ns
sign-off setup, slow           -1.503 ns, 162 ends,    -1.271 ns, 81 ends,
                               TNS -63.4 ns            TNS -25.1 ns
sign-off hold, fast            +0.084 ns               +0.076 ns
cells placed / routed          39,987 / 41,715         36,325 / 38,443
utilization placed / final     60.2% / 65.6%           55.8% / 61.4%
power at the workload          61.0 mW                 58.6 mW
IR drop VDD / VSS              0.14% / 0.12%           0.14% / 0.13%
insertion / skew, slow         2.211 / 0.495 ns        1.915 / 0.397 ns
ACS loop, slow (own report)    -394 ps, 22 cells       +381 ps, 23 cells
verdict                        OPEN (slack)            OPEN (slack)
=============================  ======================  ======================

The flow's extracted slack now equals sign-off's to the picosecond. The worst path is still the
interpolator's output stage (``u_interp.gen_select[4].digit_high[0]_reg`` to ``interp_sample[6]_reg``).
Coverage (97.8% lines, 93.4% branches) and mutants (26 of 30, control 16 of 20) are unchanged.

What this run broke
-------------------

The own utilization check fails on IHP: placed 55.8% against 60% +- 3 points. The floorplan sizes the core
for the synthesized cells, the scan growth and a repair allowance of 20% of the synthesized area
(``repair_share`` in ``flow/sg13g2.tcl``), which was measured with the heavy wires. Placement now adds 45,400
um2, 10.8% of the synthesized area. The fix is an allowance near 0.11, which shrinks the IHP outline by
about 8% from the one written at RTL freeze in the plan, and a new IHP run from the floorplan (about 75
minutes of flow and 25 of sign-off). ``make signoff`` ended with SIGNOFF MAKE FAIL on this check alone;
both sign-off verdicts are OPEN.

A placement trial (run sg13g2-place-15) checked the fix up to placement only: a clone of commit b24a0ac
with ``repair_share`` 0.11 in ``flow/sg13g2.tcl``, ``make place KIT=sg13g2`` in a scratch build folder.
The floorplan sized the core at 847,626 um2 (die 1,315.44 x 657.72 um, against 1,360.80 x 680.40 um at
RTL freeze); placement ended with 36,290 cells, placed utilization 59.8% (the own check passes) and
placed WNS -1.13 ns (-1.07 ns in signoff-3). The change is not committed: the tree, routing and sign-off
of that outline have not been run, and the outline in the plan changes with it.

ASAP7 in this run equals signoff-2 in every figure (setup +17.4 ps, hold +1.9 ps, IR 2.86% / 2.71%,
13.5 mW, 28,700 cells).

DRC draws on ASAP7
------------------

The drc check runs the ASAP7 deck on 36 of the die's 72 windows of 10 um. Two more draws ran with
``signoff run signoff/prml_asap7.toml --only drc --seed N``, each on 36 windows: seed 2 on the GDS of
signoff-2 and seed 3 on the GDS of signoff-3 (the same layout: every ASAP7 figure of the two runs is equal).
Both passed (7,730 and 7,433 markers in the rules that stock blocks also break, not judged). The check does
not say which windows a draw took, so how many of the 72 the three draws covered together is not known.
