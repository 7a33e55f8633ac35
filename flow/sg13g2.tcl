set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# LIBRARIES
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef]
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set slow_corner slow_1p08V_125C
set fast_corner fast_1p32V_m40C
set time_unit_ps 1000

# SYNTHESIS
set synth_libs $slow_libs
set flop_lib [lindex $slow_libs 0]
set abc_driver sg13g2_buf_4
set abc_load 6.0
# ABC's buffers come on top of those that the fanout limit of 8 makes repair insert, so ABC only sizes.
set abc_buffering 0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set pass_buffer {sg13g2_buf_1 A X}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_antennanp}

# FLOORPLAN
set site CoreSite
set core_utilization 0.60
# The fanout limit of 8 and setup repair add about a ninth to the synthesized area, measured with wire values that
# match sign-off's extraction (plan, Outline).
set repair_share 0.11
set die_area_limit 925889.0
set place_density 0.72
set core_margin 3.78
set tap_cell {}
set tap_distance 0
set tracks_script $platform/make_tracks.tcl
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# SCAN
set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_pins {D D CLK CLK Q Q RESET_B RESET_B}
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_out_pin Q

# PLACEMENT
set fast_vt_cells {}
set place_setup_margin 0
set place_hold_margin 0.03

# USEFUL SKEW
# Registers whose clock comes later by a chain of buffers, each pattern with its chain (plan, Useful skew). The
# loads of these registers had 0.73 ns (interpolator stage 4) and 4.4 ns (NCO strobe) of setup slack in the routed
# block of run signoff-4, where their own inputs missed by up to 0.16 ns. The AGC's output register gets one
# buffer: in the routed block of run signoff-6a its input from the gain missed by 0.010 ns (0.022 ns after the
# ECO), and every path from it had at least 0.289 ns of setup slack; hold into it is repaired after the tree.
set useful_skew {
  u_nco.wrap_reg {sg13g2_buf_1 sg13g2_buf_1}
  u_interp.gen_select*.digit*_reg {sg13g2_buf_1 sg13g2_buf_1}
  agc_sample*_reg {sg13g2_buf_1}
}

# ROUTING
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set port_buffer {sg13g2_buf_2 A X}

# ECO
# Margins over sign-off in ns, the library's unit (plan, Margins).
set eco_setup_margin 0.05
set eco_hold_margin 0.03

# EXTRACTION
set extra_layer_rc {}

# POWER GRID
set kit_rail_layers 1
set strap_layers {Metal5 TopMetal1}
