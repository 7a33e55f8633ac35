Region trial of the timing loop on IHP
======================================

The IHP placement spreads the timing loop across the die (NCO in the north-east, equalizer across the
south-west, interpolator in the middle). We tried fencing the registers of the loop's units in two regions
that follow the plan's west-to-east order, on the netlist of run signoff-3 (RTL e2dc808) with the repair
allowance of 0.11, and judged the result at placement against trial sg13g2-place-15, the same netlist and
outline without regions (WNS -1.13 ns, TNS -12.53 ns).

============== ============== ==============================================================================
region         share of width registers
============== ============== ==============================================================================
loop_west      0 to 22%       front end, interpolator, NCO, loop filter, phase and frequency detectors (1,762)
loop_middle    22 to 50%      equalizer and slicer (1,445)
============== ============== ==============================================================================

Only registers were assigned, by name, since synthesis leaves the logic without unit names. The script is
``flow/regions.tcl`` of commit c53a950, sourced before global placement.

Trial 1 (sg13g2-regions-1) added the registers to the ``dbRegion`` objects alone. The global placer ignored
them: the placement, the worst paths and both slacks equal sg13g2-place-15 to the picosecond. It needs a
``dbGroup`` under each region.

Trial 2 (sg13g2-regions-2) put the registers in a group under each region. Global placement honoured the
fences, and placement repair ran, but detailed placement did not finish within 15 minutes on one thread
(it takes seconds without fences), and the run was stopped. No slack was measured.

Why we stopped there
--------------------

The stage table of sg13g2-place-15 (``scripts/stage_table``) puts 6 to 47 ps of wire delay on the worst
paths, whose delay is 5.5 to 6.9 ns:

==================================== ========== ======= ========= ==========
register                             slack ns   cells   buffers   wire ns
==================================== ========== ======= ========= ==========
interp_sample_reg                    -1.213     27      7         0.023
u_interp.h1_stage2_reg               -0.342     28      5         0.047
u_nco.wrap_reg                       -0.320     27      4         0.016
agc_sample_reg                       -0.309     28      5         0.016
u_eq.product_reg                     -0.235     28      6         0.021
==================================== ========== ======= ========= ==========

Shorter wires would lower the load on some drivers, but cannot recover a stage that is over by 1.2 ns in
cell delay. The regions were taken out of the flow again (commit 05a780d), and the plan's Regions section
says that the flow sets none. The stage gap is a matter of logic per stage.

Not done: a fence trial with the logic cones assigned as well, and soft guides, which this version of the
global placer does not offer.
