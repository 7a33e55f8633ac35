# Slew, load and fanout misses of the block, worst slacks of the block and of the paths through the ECO's cells and new
# registers, in ns. Hold is taken with scan_en free, so that the new register's scan paths count.
proc eco_figures {prefix registers} {
  global time_unit_ps
  set scale [expr {$time_unit_ps / 1000.0}]
  set pins [get_pins -quiet ${prefix}_*/*]
  foreach register $registers {
    lappend pins {*}[get_pins -quiet [lindex $register 0]/*]
  }
  set figures [dict create \
    slew [sta::max_slew_violation_count] \
    cap [sta::max_capacitance_violation_count] \
    fanout [fanout_violations] \
    setup [format %.4f [expr {[worst_slack -max] * $scale}]] \
    cone_setup [format %.4f [path_slack $pins max]]]
  unset_case_analysis [get_ports scan_en]
  dict set figures hold [format %.4f [expr {[worst_slack -min] * $scale}]]
  dict set figures cone_hold [format %.4f [path_slack $pins min]]
  set_case_analysis 0 [get_ports scan_en]
  return $figures
}

# Pins over their fanout limit, as report_check_types lists them
proc fanout_violations {} {
  with_output_to_variable text {
    report_check_types -max_fanout -violators
  }
  return [regexp -all {VIOLATED} $text]
}

# Worst slack of the paths through the pins, in ns (a path object gives seconds)
proc path_slack {pins delay} {
  set worst 1e9
  foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [$path slack] * 1e9)}]
  }
  return $worst
}

proc write_eco_figures {figures file} {
  set channel [open $file w]
  dict for {key value} $figures {
    puts $channel "$key $value"
  }
  close $channel
}
