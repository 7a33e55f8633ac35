set ::clock_tree_built 1
set checkpoint $::env(BUILD)/6_route.odb
source flow/open.tcl
source flow/backend.tcl
source flow/eco_timing.tcl
source $build/eco_cone.tcl
source flow/eco_fanout.tcl
set block [ord::get_db_block]

# PATCHED BLOCK ON ITS EXTRACTION
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_eco_before_$corner.spef
}
set scale [expr {$time_unit_ps / 1000.0}]
set setup_margin [expr {$eco_setup_margin * $scale}]
set hold_margin [expr {$eco_hold_margin * $scale}]
set before [eco_figures $eco_prefix $eco_registers]
write_eco_figures $before $build/6_eco_before_figures.txt
puts "ECO before: $before"

# REPAIR OF THE NEW CONE
# Only the patch's own cells, the nets at their pins and the new register's clock pin may change, so every
# other cell and net is held. A slew, load or fanout miss anywhere, or a path through the new cells or register
# below its margin, starts the repair.
set repair [expr {[dict get $before slew] || [dict get $before cap] || [dict get $before fanout]
                  || [dict get $before cone_setup] < $setup_margin || [dict get $before cone_hold] < $hold_margin}]
if {!$repair} {
  puts "ECO: the new cone meets its margins, no repair"
  file copy -force $build/6_route.odb $build/6_eco.odb
  exit
}
# Resizing reconnects every pin of a cell, so the nets at the new cells' pins stay free.
set own_cells [get_cells ${eco_prefix}_*]
set_dont_touch [get_cells *]
unset_dont_touch $own_cells
set_dont_touch [get_nets *]
unset_dont_touch [get_nets -of_objects [get_pins -of_objects $own_cells]]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set signatures [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
  }
  dict set signatures [$net getName] [lsort $pins]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
switch $::env(KIT) {
  asap7 {
    set antenna_diode {}
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  }
  sg13g2 {
    source flow/sg13g2_rc.tcl
    set antenna_diode sg13g2_antennanp
    unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
  }
}
global_route -start_incremental

# CLOCK LEAF OF A NEW REGISTER
# The new register joined the leaf net of the register beside it. Where that leaf then drives more than the
# tree's fanout limit (8 on IHP, as the clock tree stage keeps it), the register moves to the nearest leaf net of
# the same tree that has room.
set fanout_limit [expr {$::env(KIT) eq "sg13g2" ? 8 : 0}]
foreach register $eco_registers {
  set inst [$block findInst [lindex $register 0]]
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  if {!$fanout_limit || [llength [$leaf getITerms]] - 1 <= $fanout_limit} continue
  if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$leaf getName] -> tree]} continue
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 1e30
  foreach net [$block getNets] {
    if {![string match clknet_leaf_*_$tree [$net getName]] || [llength [$net getITerms]] - 1 >= $fanout_limit} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best ne "NULL"} {
    foreach object [list $inst $leaf $best] {
      $object setDoNotTouch false
    }
    $clock_pin disconnect
    $clock_pin connect $best
    foreach object [list $inst $leaf $best] {
      $object setDoNotTouch true
    }
    puts "ECO: [$inst getName] moved from [$leaf getName] to [$best getName]"
  }
}

# FANOUT
if {$fanout_limit && [catch {split_fanout $eco_prefix $fanout_limit sg13g2_buf_2} message]} {
  puts "ECO: fanout split stopped ($message)"
}

# SLEW AND LOAD
# repair_design stops where a net also feeds held cells (RSZ-3006), so its stop only ends that step. It runs only
# on a slew or load miss, since it times the nets by estimates.
if {[dict get $before slew] || [dict get $before cap]} {
  unset_case_analysis [get_ports test_mode]
  if {[catch {repair_design -slew_margin 20 -cap_margin 20} message]} {
    puts "ECO: repair_design stopped ($message)"
  }
  set_case_analysis 0 [get_ports test_mode]
}

# SIZING ON THE EXTRACTION
# The resizer re-times the nets that it touches by estimates, which missed the IHP cone by 0.1 ns either way
# after routing, so the new cells are sized here on the extracted parasitics instead.
set hold_floor [expr {min($hold_margin, [dict get $before hold])}]
set failed [catch {
  size_cone_paths $eco_prefix $setup_margin $hold_floor 4
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $eco_hold_margin
  set_case_analysis 0 [get_ports scan_en]
} message]
if {$failed} {
  puts "ECO: the repair stopped ($message), the patched block stands"
  file copy -force $build/6_route.odb $build/6_eco.odb
  exit
}

# LEGALISATION AND ROUTING OF WHAT CHANGED
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  if {[string match ${eco_prefix}_* $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lsearch -exact -index 0 $eco_registers $name] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set changed 0
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
  }
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [lsort $pins]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added by the repair, $changed nets routed again"
global_route -end_incremental -congestion_report_file $build/6_eco_congestion.rpt
detailed_route -output_drc $build/6_eco_drc.rpt -verbose 1
if {$antenna_diode ne ""} {
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -ratio_margin 10
    detailed_route -output_drc $build/6_eco_drc.rpt -verbose 1
  }
}
set drc_count 0
if {[file exists $build/6_eco_drc.rpt]} {
  set drc_count [regexp -all -line {^violation type:} [exec cat $build/6_eco_drc.rpt]]
}
if {![design_is_routed] || $drc_count} {
  puts "ECO: the repair did not route clean ($drc_count violations), the patched block stands"
  file copy -force $build/6_route.odb $build/6_eco.odb
  exit
}
# The holds of the repair go, so that later stages may connect and change every net again: global_connect
# skips a supply net marked do not touch, and the fill and the repair's buffers were left off the supplies.
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
global_connect
write_db $build/6_eco_repaired.odb
