set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LIBRARIES
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# LVT is the base flavour, SLVT is allowed on critical paths up to a quarter of the cells
set slow_libs {}
set fast_libs {}
foreach vt {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend slow_libs $lib_dir/asap7sc7p5t_[format $group $vt SS]
    lappend fast_libs $lib_dir/asap7sc7p5t_[format $group $vt FF]
  }
}
set slow_corner SS
set fast_corner FF
set time_unit_ps 1
set platform_suppress $platform/liberty_suppressions.tcl

# SYNTHESIS
set synth_libs [lsearch -all -inline -glob $slow_libs *_LVT_*]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.898
set abc_buffering 1
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# DFFHQx4 has no scan twin, the x1p/xp sizes are kept out as the platform does, and flops stay LVT
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFHQNx3_* DHL* DLL* DFF*_ASAP7_75t_SL}

# FLOORPLAN
set site asap7sc7p5t
set core_utilization 0.58
# Synthesis buffers and sizes the logic, so taps and the port, repair and placement buffers add about 1% to it.
set repair_share 0.01
set die_area_limit 6993.0
set place_density 0.70
set core_margin 1.08
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tracks_script $platform/openRoad/make_tracks.tcl
set pin_layer_horizontal M4
set pin_layer_vertical M5

# SCAN
set scan_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_pins {D D CLK CLK QN QN}
set scan_data_pin SI
set scan_enable_pin SE
set scan_out_pin QN

# PLACEMENT
# Repair may move the cells of paths that still fail after sizing to SLVT.
set fast_vt_cells {*_ASAP7_75t_SL}
set place_setup_margin 10
set place_hold_margin 10

# USEFUL SKEW
# None: every ASAP7 register hangs on the tree as built.
set useful_skew {}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set port_buffer {BUFx2_ASAP7_75t_L A Y}

# ECO
# Margins over sign-off in ps, the library's unit (plan, Margins).
set eco_setup_margin 10
set eco_hold_margin 5

# EXTRACTION
# The platform gives M8 and M9 no resistance, which stops the drop analysis, so they get the extraction rules' values.
set extra_layer_rc {M8 8.4e-3 M9 8.9e-3}

# POWER GRID
set kit_rail_layers 2
set strap_layers {M8 M9}
