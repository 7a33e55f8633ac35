set ::clock_tree_built 1
set checkpoint $::env(BUILD)/5_cts.odb
source flow/open.tcl
source flow/backend.tcl
# Shift paths keep their hold repair while scan_en is free.
unset_case_analysis [get_ports scan_en]

# ROUTING SETTINGS
set_routing_layers -signal $signal_layers -clock $clock_layers
switch $::env(KIT) {
  asap7 {
    set_global_routing_layer_adjustment M2-M7 0.25
    set antenna_diode {}
    # The ECO's margin of 5 ps and the 8 ps that extracted hold lost against the global-route estimate in run
    # signoff-2, with 2 ps to spare, so that the ECO seldom needs a detailed route.
    set hold_margin 15
    # Hold repair may use the delay cells, which the platform's *xp* pattern bars.
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  }
  sg13g2 {
    source flow/sg13g2_rc.tcl
    # Crowding Metal2 slows detailed routing most, so it gets the largest reduction.
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    set antenna_diode sg13g2_antennanp
    # Extracted hold at the fast corner came out 0.085 ns below the estimate on the routed block.
    set hold_margin 0.1
    # The ADC inputs need about as much hold delay as the tree's insertion, which delay cells give in a few steps.
    unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
  }
}

# GLOBAL ROUTE
# An overflow stops the flow here, with the congestion report and the database kept for a look.
if {[catch {global_route -congestion_report_file $build/6_congestion.rpt -verbose} message]} {
  write_db $build/6_global_route_failed.odb
  error "global route: $message"
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
unset_case_analysis [get_ports test_mode]
# The estimate on global routes missed 11 slew and load limits of the extracted IHP block by up to 8%. The margins
# keep such nets in, so that the ECO stage seldom has to reroute.
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
# As after the tree: setup with scan_en held at 0, hold with it free.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns 100
remove_rebuffer_chains
# The setup repair can leave a driver above a fanout limit, so the design repair runs again ahead of detailed
# placement and routing. In run lp13-3 two drivers of the reset tree reached the ECO stage above IHP's limit of 8
# (15 and 9 loads), and the ECO stage's fanout buffers there cost 0.25 ns of setup after its reroute.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
# A variant may keep a setup margin on the paths that hold repair lengthens (route_hold_setup_margin): on the
# 1.2 GHz grade a hold buffer put here on the m_axis_tready trunk, ahead of both the stream registers that needed
# it and the tdata registers, left those 3.6 ps short of setup at sign-off (run a1200-13).
set hold_repair_options {}
if {[info exists route_hold_setup_margin]} {
  lappend hold_repair_options -setup_margin $route_hold_setup_margin
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
# Routing only the repaired nets again can end in congestion where the new buffers gather (IHP, 666 setup
# buffers and 337 hold buffers); every net is then routed again, as at the start of this stage.
if {[catch {global_route -end_incremental -congestion_report_file $build/6_congestion_repair.rpt} message]} {
  puts "INCREMENTAL GLOBAL ROUTE FAILED: $message; every net is routed again"
  if {[catch {global_route -congestion_report_file $build/6_congestion_repair.rpt -verbose} message]} {
    write_db $build/6_global_route_failed.odb
    error "global route after repair: $message"
  }
}
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/6_global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/6_global_route_hold.rpt
write_figures 6_global_route

# ANTENNAS ON GLOBAL ROUTES
if {$antenna_diode ne ""} {
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
  # A diode counts as a load, so it can put its net above the fanout limit. In run lp13-4 a reset tree net held
  # 8 loads and a diode, and the ECO stage's buffer for it cost 0.31 ns after its reroute. The design repair
  # runs once more here, where detailed placement can still make room and the router routes every new net.
  # The estimate on global routes is no longer valid once the antenna repair has rerouted nets.
  # A variant that kept one pin of room under the fanout limit for the diodes (flow_max_fanout, flow/open.tcl)
  # repairs to the limit itself from here on.
  if {[info exists flow_max_fanout]} {
    set_max_fanout [expr {$flow_max_fanout + 1}] [current_design]
  }
  estimate_parasitics -placement
  global_route -start_incremental
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports test_mode]
  detailed_placement
  global_route -end_incremental
  check_placement
}

# CHECKPOINT
write_db $build/6_global_route.odb

# DETAILED ROUTE
# The router's markers are written every fifth pass as well, so a route that does not converge can be read
# while it runs.
set route_args [list -output_drc $build/6_route_drc.rpt -output_maze $build/6_route_maze.log -verbose 1 \
  -drc_report_iter_step 5]
detailed_route {*}$route_args

# ANTENNAS ON DETAILED ROUTES
if {$antenna_diode ne ""} {
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -ratio_margin 10
    detailed_route {*}$route_args
  }
  check_antennas -report_file $build/6_route_antennas.rpt
}

# CHECKPOINT
# The routed database is written first, so that a failure in the checks below loses no routing.
write_db $build/6_route_unchecked.odb
puts "ROUTE checkpoint written"

# CHECKS
set drc_count 0
if {[file exists $build/6_route_drc.rpt]} {
  set drc_count [regexp -all -line {^violation type:} [exec cat $build/6_route_drc.rpt]]
}
set routed [design_is_routed]
puts "FIGURE 6_route drc $drc_count"
puts "FIGURE 6_route routed $routed"
if {!$routed || $drc_count} {
  file rename -force $build/6_route_unchecked.odb $build/6_route_failed.odb
  error "$drc_count routing violations (in $build/6_route_drc.rpt), or nets left unrouted"
}
file rename -force $build/6_route_unchecked.odb $build/6_route.odb

# REPORTS
estimate_parasitics -global_routing
write_figures 6_route
report_design_area

exit
