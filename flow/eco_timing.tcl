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

# Sizing of the ECO's own cells on the paths below the setup margin, timed on the extracted parasitics, which a
# change of drive strength leaves in place. Candidates share the name up to the drive strength and the function.
# A size is kept when it raises the worst slack of the paths through the ECO's cells without taking hold below
# its floor. The paths are taken again after each round.
proc size_cone_paths {prefix setup_margin hold_floor rounds} {
  global time_unit_ps
  set changes 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins [get_pins -quiet ${prefix}_*/*]
    set wns [path_slack $pins max]
    if {$wns >= $setup_margin} break
    set instances {}
    foreach path_end [find_timing_paths -through $pins -path_delay max -group_path_count 50 \
                        -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack] {
      foreach point [get_property $path_end points] {
        set inst [get_cells -quiet -of_objects [get_property $point pin]]
        if {$inst ne "" && [string match ${prefix}_* [get_full_name $inst]]
            && [lsearch -exact $instances [get_full_name $inst]] < 0} {
          lappend instances [get_full_name $inst]
        }
      }
    }
    set round_changes 0
    foreach name $instances {
      set inst [get_cells $name]
      set current [get_property $inst ref_name]
      set lib_cell [lindex [get_lib_cells -of_objects $inst] 0]
      set library [get_name [get_property $lib_cell library]]
      set pattern [regsub {_[0-9]+$} [regsub {x[0-9p]+_ASAP7} $current {x*_ASAP7}] {_*}]
      set best $current
      foreach candidate [get_lib_cells -quiet $library/$pattern] {
        if {![sta::equiv_cells $lib_cell $candidate]} continue
        set candidate_name [get_name $candidate]
        if {$candidate_name eq $current || [is_dont_use $candidate_name]} continue
        replace_cell $inst $candidate
        set trial [path_slack $pins max]
        set hold [expr {[worst_slack -min] * $time_unit_ps / 1000.0}]
        if {$trial > $wns + 1e-4 && $hold >= $hold_floor} {
          set best $candidate_name
          set wns $trial
        }
      }
      if {[get_property $inst ref_name] ne $best} {
        replace_cell $inst [lindex [get_lib_cells $library/$best] 0]
      }
      if {$best ne $current} {
        incr round_changes
      }
    }
    puts [format "ECO SIZING round %d: %d cells of the cone on the paths, %d resized, worst %.3f ns" \
            $round [llength $instances] $round_changes $wns]
    incr changes $round_changes
    if {!$round_changes} break
  }
  return $changes
}
