# CLOCK TREE SETTINGS OF THE LOW-POWER LEVEL (prml_sg13g2_lp, release 1.2.1)
# Read by the clock tree stage after the kit's settings, when the flow runs with VARIANT=lp (plan, Power).
# Every setting not named here is the kit's (flow/sg13g2.tcl and flow/5_cts.tcl).
set root_buffer sg13g2_buf_8
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set tree_args {-sink_clustering_size 8 -distance_between_buffers 200 -sink_clustering_buffer sg13g2_buf_2
  -tree_buf sg13g2_buf_4 -dont_use_dummy_load}
