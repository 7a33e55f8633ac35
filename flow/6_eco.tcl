set ::clock_tree_built 1
set checkpoint $::env(BUILD)/6_route.odb
source flow/open.tcl
source flow/backend.tcl

# ECO ON THE ROUTED DATABASE
# The estimate at global route cannot see every slew, load and hold miss of the extracted layout. This stage
# extracts the routed database, repairs on those parasitics, and routes only what changed.
set_routing_layers -signal $signal_layers -clock $clock_layers
switch $::env(KIT) {
  asap7 {
    set antenna_diode {}
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
    set hold_delay_cell HB4xp67_ASAP7_75t_L
  }
  sg13g2 {
    source flow/sg13g2_rc.tcl
    set antenna_diode sg13g2_antennanp
    unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
    set hold_delay_cell sg13g2_dlygate4sd3_1
  }
}

# A variant that kept one pin of room under the fanout limit for antenna diodes (flow_max_fanout, flow/open.tcl)
# repairs to the limit itself here, since the diodes are in.
if {[info exists flow_max_fanout]} {
  set_max_fanout [expr {$flow_max_fanout + 1}] [current_design]
}

# MARGINS OVER SIGN-OFF
# The stage repairs to the kit's margins (plan, Margins), so that a small shift between this extraction and
# sign-off's cannot reopen a slack. Setup is repaired only where the miss is within an ECO's reach, a twentieth of
# the core period; a larger gap would rebuild whole cones and belongs to the RTL or to placement.
set setup_margin $eco_setup_margin
set hold_margin $eco_hold_margin
set scale [expr {$time_unit_ps / 1000.0}]
set setup_reach [expr {-0.05 * [get_property [get_clocks clk_core] period] * $scale}]

# A variant level may also size the clock leaves of the failing paths (flow/KIT_VARIANT.tcl, eco_leaf_cells;
# flow/backend.tcl, size_setup_paths).
set eco_leaf_cells {}
# A variant level may also move loads ahead of shared hold buffers on the failing paths (flow/backend.tcl,
# bypass_hold_buffers).
set eco_hold_bypass 0
if {[info exists ::env(VARIANT)] && $::env(VARIANT) ne ""} {
  source flow/$::env(KIT)_$::env(VARIANT).tcl
}

# After a bypass, each endpoint whose hold then falls under the margin gets a delay cell in front of its own pin,
# so that the delay cannot land on a shared trunk again: the tool's hold repair put an 80 ps buffer back on the
# m_axis_tready trunk in runs a1200-15 and a1200-16, with and without a setup margin. Returns the cells added.
proc hold_at_endpoints {hold_margin delay_cell} {
  set added 0
  set lib_cell [lindex [get_lib_cells */$delay_cell] 0]
  if {$lib_cell eq ""} {
    error "hold at endpoints: no cell $delay_cell"
  }
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                      -slack_max $hold_margin -sort_by_slack] {
    lappend pins [get_full_name [get_property $path_end endpoint]]
  }
  foreach name [lsort -unique [expr {[info exists pins] ? $pins : {}}]] {
    set before [worst_slack -min]
    insert_buffer -buffer_cell $lib_cell -load_pins [get_pins $name] -buffer_name eco_hold_$added \
      -net_name eco_hold_net_$added
    puts [format "HOLD AT ENDPOINT %s: %s added, worst hold %.4f -> %.4f" $name $delay_cell $before \
            [worst_slack -min]]
    incr added
  }
  return $added
}

# Counts of slew and load misses, and both slacks, to the log
proc report_misses {label} {
  global time_unit_ps
  set scale [expr {$time_unit_ps / 1000.0}]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set setup [expr {[worst_slack -max] * $scale}]
  set hold [expr {[worst_slack -min] * $scale}]
  puts [format "ECO %s: slew %d cap %d setup %.3f ns hold %.3f ns" $label $slew $cap $setup $hold]
  return [list $slew $cap $setup $hold]
}

# Each net with its pins and their instances' places, to find the nets that the repair touched
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# EXTRACTED PARASITICS
# Written by flow/extract.tcl from the routed database, in a session of its own.
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_eco_before_$corner.spef
}
set before [report_misses before]
lassign $before slew cap setup hold

# REPAIR
# Only a slew or load miss, or a slack under its margin, starts a repair, since any change costs a detailed route
# of the block (12 minutes on IHP at 4 threads, and more on ASAP7).
set signatures [net_signatures]
set instances [llength [[ord::get_db_block] getInsts]]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set repaired 0
set repair_setup [expr {$setup < $setup_margin * $scale && $setup > $setup_reach}]
if {$slew || $cap || $hold < $hold_margin * $scale || $repair_setup} {
  # The incremental global router follows the edits from here. Started after them, as before, it knew nothing of
  # the nets that the repair had made: a trial on the ASAP7 routed block (runs/eco-2.rst) routed clean but left
  # the 83 new nets of its hold buffers without a wire.
  global_route -start_incremental
  set repaired 1
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  # repair_design estimates the nets that it works on, which put a 2.9 ns slew of the extracted IHP block at
  # about 2.4 ns, under the limit of 2.51 ns, so it repairs with the same margins as on global routes.
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports test_mode]
  if {$repair_setup} {
    set_case_analysis 0 [get_ports scan_en]
    if {$eco_hold_bypass && [bypass_hold_buffers $setup_margin]} {
      unset_case_analysis [get_ports scan_en]
      puts "ECO: [hold_at_endpoints $hold_margin $hold_delay_cell] delay cells at endpoints after the bypass"
      set_case_analysis 0 [get_ports scan_en]
    }
    # Footprint-equivalent swaps only, timed on the extracted parasitics, so that no routed net is cut
    # (flow/backend.tcl, size_setup_paths).
    size_setup_paths $setup_margin $hold_margin 4 $eco_leaf_cells
    unset_case_analysis [get_ports scan_en]
  }
  # After a bypass the hold repair keeps the setup margin as well. That alone did not keep the delay off the
  # trunk (runs a1200-15 and a1200-16: an 80 ps hold buffer back on the m_axis_tready trunk, +6 ps on the
  # extraction), hence the delay cells at the endpoints above.
  set hold_options {}
  if {$eco_hold_bypass} {
    lappend hold_options -setup_margin $setup_margin
  }
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options
  set_case_analysis 0 [get_ports scan_en]
}

# ROUTING OF WHAT CHANGED
set changed {}
dict for {name pins} [net_signatures] {
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne $pins} {
    lappend changed $name
  }
}
puts "ECO: [expr {[llength [[ord::get_db_block] getInsts]] - $instances}] instances added, [llength $changed] nets changed"
if {[llength $changed]} {
  # Only new and resized cells may move. Left free, legalisation moved their neighbours too, and the detailed
  # route of the ASAP7 ECO in run signoff-1 ended with 216 and 207 spacing markers on M1 and M2 around them.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "ECO: [llength $locked] unchanged cells locked for legalisation"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  # Legalisation can move neighbours, so the signatures are taken again after it.
  set changed {}
  dict for {name pins} [net_signatures] {
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne $pins} {
      lappend changed $name
    }
  }
  set block [ord::get_db_block]
  foreach name $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [llength $changed] nets rerouted"
  global_route -end_incremental -congestion_report_file $build/6_eco_congestion.rpt
  detailed_route -output_drc $build/6_eco_drc.rpt -verbose 1
  # Rerouted nets can break the antenna rules again.
  if {$antenna_diode ne ""} {
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
      repair_antennas $antenna_diode -ratio_margin 10
      detailed_route -output_drc $build/6_eco_drc.rpt -verbose 1
    }
    check_antennas -report_file $build/6_eco_antennas.rpt
  }
} elseif {$repaired} {
  global_route -end_incremental
}

# REPORTS
set drc_count 0
if {[file exists $build/6_eco_drc.rpt]} {
  set file [open $build/6_eco_drc.rpt]
  set drc_count [regexp -all -line {^violation type:} [read $file]]
  close $file
}
puts "FIGURE 6_eco drc $drc_count"

# CHECKPOINT
# Written before the extraction below, which changes the router's patches.
if {![design_is_routed] || $drc_count} {
  write_db $build/6_eco_failed.odb
  error "$drc_count routing violations (in $build/6_eco_drc.rpt), or nets left unrouted"
}
write_db $build/6_eco.odb

# REPORTS
read_extracted 6_eco_after
report_misses after
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/6_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/6_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_eco_electrical.rpt
write_figures 6_eco
