# CLOCK TREE SETTINGS OF THE LOW-POWER LEVEL (prml_sg13g2_lp, release 1.2.1)
# Read by the clock tree stage after the kit's settings when the flow runs with VARIANT=lp (plan, Power). Every
# setting not named here is the kit's (flow/sg13g2.tcl, flow/5_cts.tcl): the ACS branch, the useful-skew chains,
# the tree fanout split at 8, the fitted wire values and the hold margin stay as in release 1.2.
# The kit's settings build every level of buf_16, a repeater each 100 um and dummy loads for balance, and the
# tree's buffers take 26 mW of the 69.85 mW of release 1.2. Here the root and the H-tree's branch points are
# buf_8, the H-tree's inner repeaters buf_4 every 200 um, the leaves buf_4 (a leaf drives at most 8 clock pins of
# 2.9 fF and about 60 um of wire, some 40 fF), and no dummy loads. On the placement of this level the tree stage
# estimated 10.4 mW for the tree's buffers against 27 mW with the kit's settings, and setup -0.198 ns against
# -0.243 ns after repair (runs/README.md, run lp-cts-1).
set root_buffer sg13g2_buf_8
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set tree_args {-sink_clustering_size 8 -distance_between_buffers 200 -sink_clustering_buffer sg13g2_buf_4
  -tree_buf sg13g2_buf_4 -dont_use_dummy_load}
