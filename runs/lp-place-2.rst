Heavier timing weights in global placement (run lp-place-2)
===========================================================

After run lp-cts-1 the worst setup endpoints of the low-power level were the AGC product, ``dc_sample[3]`` to
``agc_sample[*]`` (22 cells). On this level's placement the two registers lie 426 um apart (Manhattan, between
the instances' origins) and the path's pins 612 um in all, against 183 um and 529 um on the 1.0 placement,
where the same path had +0.004 ns after the tree stage instead of -0.198 ns.

In a scratch checkout of commit 4ca3ba3 the global placement stage was given ``-timing_driven_net_weight_max 5
-timing_driven_nets_percentage 20`` for the variant, through a hook that sourced the variant's settings in the
stage, and the flow was run from global placement to the tree stage with the floorplan and the power grid of
lp-cts-1.

``4_1_global.odb`` came out byte for byte equal to that of lp-cts-1, and the tree stage's figures were the same
(-0.198 ns, 38,109 cells, 567,588 um2). The stage's log shows why the weights do nothing here: both timing-driven
iterations read a worst slack of -11 ns (``GPL-0106 Timing-driven: worst slack -1.1e-08``), so the reweighting
picks nets by a timing picture that is not the block's, and heavier weights on them move nothing. The hook and
the settings were not kept, so the stage scripts of the released levels are as they were.
