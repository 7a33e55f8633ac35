set checkpoint $::env(BUILD)/4_1_global.odb
# A variant level may swap flavours on the failing paths ahead of sizing and buffering (place_vt_first, below).
set place_vt_first 0
set place_fanout_trees {}
source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# WIRE ESTIMATES
# A kit whose platform values miss its extraction rules has fitted ones, which the clock tree and routing use too.
if {[file exists flow/$::env(KIT)_rc.tcl]} {
  source flow/$::env(KIT)_rc.tcl
}

# REPAIR
# scan_en and test_mode are left free here too, so that their nets are buffered.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# FANOUT TREES
# A variant level may build the trees below a register's output again for timing (flow/fanout_tree.tcl):
# {register min_loads fanout leaf_cell trunk_cell buffer_pattern gate_pattern}.
if {[llength $place_fanout_trees]} {
  source flow/fanout_tree.tcl
  build_fanout_trees {*}$place_fanout_trees
}

# DETAILED PLACEMENT
detailed_placement

# SETUP REPAIR
# Sizing and buffering run in the base flavour alone. A second pass may then swap the cells of the paths that
# still fail to the fast flavour, which keeps the fast cells to those paths. The landing test sets
# SETUP_REPAIR to 0, since it judges constraints, legality and supplies and not slack.
set start [clock seconds]
estimate_parasitics -placement
set setup_repair [expr {[info exists ::env(SETUP_REPAIR)] ? $::env(SETUP_REPAIR) : 1}]
# With place_vt_first, a flavour swap pass runs first, which adds no area, and sizing and buffering then take only
# what it left.
if {$setup_repair && $place_vt_first && [llength $fast_vt_cells]} {
  repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100 -sequence vt_swap
}
if {$setup_repair && [llength $fast_vt_cells]} {
  set_dont_use [get_lib_cells $fast_vt_cells]
}
if {$setup_repair} {
  repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100
}
if {$setup_repair && [llength $fast_vt_cells]} {
  unset_dont_use [get_lib_cells $fast_vt_cells]
  set_dont_use $dont_use
  repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100 -sequence vt_swap
}

# REBUFFER CHAINS
# Setup repair can string dozens of rebuffer cells on a side path, which its own figures do not show (a chain of
# 37 on IHP put 5 ns on the AGC gain accumulator), so every rebuffer cell whose only load is another is removed.
set chained {}
foreach buffer [get_cells -quiet rebuffer*] {
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]] -filter "direction == input"]
  if {[llength $loads] == 1 && [string match rebuffer* [get_full_name [get_cells -of_objects $loads]]]} {
    lappend chained [get_full_name $buffer]
  }
}
puts "REBUFFER CHAINS [llength $chained] cells removed"
if {[llength $chained]} {
  remove_buffers {*}$chained
}

# HOLD REPAIR
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $place_hold_margin
set_case_analysis 0 [get_ports scan_en]
puts "TIMING REPAIR [expr {[clock seconds] - $start}] s"

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKPOINT
write_db $build/4_place.odb
write_verilog $build/4_place.v

# REPORTS
estimate_parasitics -placement
set report $build/4_place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} > $report
report_checks -corner slow -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end >> $report
report_checks -corner fast -path_delay min -group_path_count 3 >> $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
sta::redirect_file_begin $build/4_place_cells.rpt
report_cell_usage -verbose
sta::redirect_file_end
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area

# WORST PATHS BY REGISTER
# One line for each register with less than a tenth of the core period of slack (bit indices dropped): its bits
# below that, worst slack, logic depth (cells between the two registers) and start point.
set near_critical [expr {0.1 * [get_property [get_clocks clk_core] period]}]
set ends [dict create]
set worst [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack -corner slow -slack_max $near_critical] {
  set register [regsub -all {\[[0-9]+\]} [regsub {/[^/]+$} [get_full_name [$path_end pin]] ""] ""]
  dict incr ends $register
  if {[dict exists $worst $register]} continue
  set path [$path_end path]
  set cells -1
  foreach pin [$path pins] {
    if {![sta::Pin_is_top_level_port $pin] && [get_property $pin direction] eq "output"} { incr cells }
  }
  dict set worst $register [list [sta::format_time [$path_end slack] 3] $cells [get_full_name [[$path start_path] pin]]]
}
set file [open $build/4_place_paths.rpt w]
puts $file [format "%-52s %5s %9s %6s  %s" register bits slack depth start]
dict for {register values} $worst {
  puts $file [format "%-52s %5d %9s %6d  %s" $register [dict get $ends $register] {*}$values]
}
close $file
