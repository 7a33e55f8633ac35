# Slew and load misses of the block, worst slacks of the block and of the paths through the ECO's cells, in ns
proc eco_figures {prefix} {
  global time_unit_ps
  set scale [expr {$time_unit_ps / 1000.0}]
  set figures [dict create \
    slew [sta::max_slew_violation_count] \
    cap [sta::max_capacitance_violation_count] \
    setup [format %.4f [expr {[worst_slack -max] * $scale}]] \
    hold [format %.4f [expr {[worst_slack -min] * $scale}]]]
  set pins [get_pins -quiet ${prefix}_*/*]
  # A path object gives its slack in seconds.
  foreach {key delay} {cone_setup max cone_hold min} {
    set worst 1e9
    foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
      set worst [expr {min($worst, [$path slack] * 1e9)}]
    }
    dict set figures $key [format %.4f $worst]
  }
  return $figures
}

proc write_eco_figures {figures file} {
  set channel [open $file w]
  dict for {key value} $figures {
    puts $channel "$key $value"
  }
  close $channel
}
