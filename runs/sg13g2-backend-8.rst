IHP rebuffer chain after the tree
=================================

The current IHP placement (sg13g2-place-9) went into the back end with setup repair in functional mode
(``scan_en`` held at 0, which took 3,000 scan-enable endpoints out of the setup misses after the tree). Setup
repair on global routes then reported -2.35 ns, but the database that it left read -5.75 ns at global
route::

   0.31    4.39 ^ rebuffer28328/X (sg13g2_buf_2)
   0.15    4.54 ^ rebuffer29857/X (sg13g2_buf_1)
   ...                                              (58 more rebuffer cells, each 0.13 to 0.25 ns)
   0.17   12.58 ^ rebuffer29813/X (sg13g2_buf_1)
   0.26   13.52 v _30970_/X (sg13g2_a21o_1)
   0.00   13.52 v dc_estimate[3]_reg/D (sg13g2_sdfrbpq_1)

The placement stage already removes such chains. The back end now does the same after every setup repair
(``remove_rebuffer_chains`` in ``flow/backend.tcl``), and the run was stopped at global route and started
again from the tree.
