set ::clock_tree_built 1
set checkpoint $::env(BUILD)/6_eco_repaired.odb
source flow/open.tcl
source flow/backend.tcl
source flow/eco_timing.tcl
source $build/eco_cone.tcl

# REPAIR JUDGED ON ITS OWN EXTRACTION
# The repair is kept when no slack of the routed block falls below its margin where it stood above, no slack
# under its margin falls further, and no slew or load miss is added.
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_eco_after_$corner.spef
}
set scale [expr {$time_unit_ps / 1000.0}]
set margin [dict create setup [expr {$eco_setup_margin * $scale}] hold [expr {$eco_hold_margin * $scale}] \
  cone_setup [expr {$eco_setup_margin * $scale}] cone_hold [expr {$eco_hold_margin * $scale}]]
set before [dict create]
set file [open $build/6_eco_before_figures.txt]
foreach {key value} [read $file] {
  dict set before $key $value
}
close $file
set after [eco_figures $eco_prefix $eco_registers]
write_eco_figures $after $build/6_eco_after_figures.txt
puts "ECO before: $before"
puts "ECO after: $after"
set worse {}
if {[dict get $after slew] + [dict get $after cap] + [dict get $after fanout]
    > [dict get $before slew] + [dict get $before cap] + [dict get $before fanout]} {
  lappend worse electrical
}
foreach key {setup hold cone_setup cone_hold} {
  if {[dict get $after $key] < min([dict get $before $key], [dict get $margin $key])} {
    lappend worse $key
  }
}
if {[llength $worse]} {
  puts "ECO: the repair reads worse ($worse) and is taken back"
  file copy -force $build/6_route.odb $build/6_eco.odb
} else {
  puts "ECO: the repair is kept"
  file copy -force $build/6_eco_repaired.odb $build/6_eco.odb
}
