proc physical_only {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match *FILLER* [$master getName]] || [string match *_fill_* [$master getName]]
        || [string match *DECAP* [$master getName]] || [string match *_decap_* [$master getName]]}
}

# Slack, cell count and area of a stage, in ns and um2, to the log and to BUILD/STAGE_figures.txt
proc write_figures {stage} {
  global build time_unit_ps
  set scale [expr {$time_unit_ps / 1000.0}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set figures [dict create \
    wns_ns [format %.3f [expr {min(0.0, [worst_slack -max]) * $scale}]] \
    tns_ns [format %.3f [expr {[total_negative_slack -max] * $scale}]] \
    hold_ns [format %.3f [expr {[worst_slack -min] * $scale}]] \
    cells $cells \
    area_um2 [format %.1f $area]]
  foreach corner {slow fast} {
    dict set figures setup_${corner}_ns [format %.3f [expr {[worst_slack -max -scene $corner] * $scale}]]
    dict set figures hold_${corner}_ns [format %.3f [expr {[worst_slack -min -scene $corner] * $scale}]]
  }
  set file [open $build/${stage}_figures.txt w]
  dict for {key value} $figures {
    puts "FIGURE $stage $key $value"
    puts $file "$key $value"
  }
  close $file
}

# Extraction of one corner, written to a SPEF file. ASAP7 has one set of rules for both corners. IHP is extracted
# with the kit's OpenRCX rules (IHP_rcx_patterns.rules), which are nominal; the slow and the fast corner take their
# capacitance times 1.12 and 0.88, as sign-off's corner model states, written as the SPEF's capacitance unit. The
# kit's rule sets derived from Magic (ihp-sg13g2.max.magic.rules and .min), which the flow read before, extract
# 2.5 times the wire capacitance of these on the routed block of run signoff-2 (464 against 186 pF at the slow
# corner), and the flow's slack read 1.45 ns below sign-off's.
proc write_extracted {corner file} {
  global platform
  switch $::env(KIT) {
    asap7 {
      set rules $platform/rcx_patterns.rules
      set capacitance_unit 1
    }
    sg13g2 {
      set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
      set capacitance_unit [dict get {slow 1.12 fast 0.88} $corner]
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $file
  if {$capacitance_unit != 1} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $capacitance_unit PF" text]} {
      error "no capacitance unit of 1 PF in $file"
    }
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
  }
}

# Extracted parasitics of both corners, for timing in this session. The SPEF files are kept as BUILD/NAME_CORNER.spef.
proc read_extracted {name} {
  global build
  foreach corner {slow fast} {
    write_extracted $corner $build/${name}_$corner.spef
    read_spef -corner $corner $build/${name}_$corner.spef
  }
}

# Setup repair can string dozens of rebuffer cells on a side path, which its own figures do not show (a chain of
# 60 after the tree put 9 ns on an IHP DC path at global route), so every rebuffer cell whose only load is
# another is removed after each setup repair.
proc remove_rebuffer_chains {} {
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
}

# SETUP REPAIR BY SIZING ON EXTRACTED PARASITICS
# The resizer re-estimates every net that it touches from the global routes, which read setup about 0.4 ns worse
# than the extraction on IHP, and on the routed IHP block it stops on a net whose global route it cannot rebuild
# (RSZ-0074). This repair swaps cells on the failing paths for footprint equivalents only, so the extracted
# parasitics of every net stay loaded and each trial is timed on them. A swap is kept when it improves the total
# negative slack below the margin without worsening the worst slack, and undone when it takes hold below its
# margin. The paths are taken again after each round.
# With leaf_cells (a variant level's setting, flow/6_eco.tcl), the leaf buffers that clock the failing paths'
# launching and capturing registers are sized too, among those cells only: a larger leaf launches earlier, a
# smaller one captures later. A leaf here drives register clock pins and nothing else, so no subtree or skew
# chain hangs below it. The same test keeps a swap, which weighs the paths into and out of every register on
# that leaf. It must also add no slew or load miss, and every register clock pin of the clock, the leaf's
# siblings included, must stay inside the range of arrivals and under the worst clock pin slew that the tree
# had before the repair. These are read on the extraction before the reroute, so the clock report of the final
# database remains the check of insertion delay and skew.
proc size_setup_paths {setup_margin hold_margin rounds {leaf_cells {}}} {
  set hold_floor [expr {min($hold_margin, [worst_slack -min])}]
  set changes 0
  if {[llength $leaf_cells]} {
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins -edge_triggered] {
      dict set clock_pins [get_full_name $pin] 1
    }
    set tree_state [clock_tree_state [dict keys $clock_pins]]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    dict for {clock state} $tree_state {
      puts [format "SIZING clock leaves among %s, %s register clock arrivals %.3f to %.3f, slew up to %.3f" \
              $leaf_cells $clock {*}$state]
    }
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set wns [worst_slack -max]
    if {$wns >= $setup_margin} break
    set shortfall [setup_shortfall $setup_margin]
    set instances {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                        -slack_max $setup_margin -sort_by_slack] {
      foreach point [get_property $path_end points] {
        set inst [get_cells -quiet -of_objects [get_property $point pin]]
        if {$inst ne "" && [lsearch -exact $instances [get_full_name $inst]] < 0} {
          lappend instances [get_full_name $inst]
        }
      }
    }
    set leaves {}
    if {[llength $leaf_cells]} {
      foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                          -slack_max $setup_margin -sort_by_slack] {
        set registers [list [get_cells -of_objects [get_property $path_end startpoint]] \
                         [get_cells -of_objects [get_property $path_end endpoint]]]
        foreach register $registers {
          set leaf [register_leaf $register $clock_pins $leaf_cells]
          if {$leaf ne "" && [lsearch -exact $leaves $leaf] < 0 && [lsearch -exact $instances $leaf] < 0} {
            lappend leaves $leaf
          }
        }
      }
    }
    set round_changes 0
    foreach name [concat $instances $leaves] {
      set is_leaf [expr {[lsearch -exact $leaves $name] >= 0}]
      set inst [get_cells $name]
      set current [get_property $inst ref_name]
      set lib_cell [lindex [get_lib_cells -of_objects $inst] 0]
      set library [get_name [get_property $lib_cell library]]
      # Candidates share the name up to the drive strength (sg13g2_nand2_1, NAND2x1p5_ASAP7_75t_R) and are
      # checked for the same function and pins. The tool's own equivalence search crashes on a cell without one.
      set pattern [regsub {_[0-9]+$} [regsub {x[0-9p]+_ASAP7} $current {x*_ASAP7}] {_*}]
      set best $current
      foreach candidate [get_lib_cells -quiet $library/$pattern] {
        if {![sta::equiv_cells $lib_cell $candidate]} continue
        set candidate_name [get_name $candidate]
        if {$candidate_name eq $current || [is_dont_use $candidate_name]} continue
        if {[get_name [get_property $candidate library]] ne $library} continue
        if {$is_leaf && [lsearch -exact $leaf_cells $candidate_name] < 0} continue
        replace_cell $inst $candidate
        set trial_wns [worst_slack -max]
        set trial_shortfall [setup_shortfall $setup_margin]
        set keep [expr {$trial_shortfall < $shortfall - 1e-4 && $trial_wns >= $wns - 1e-4
                        && [worst_slack -min] >= $hold_floor}]
        if {$keep && $is_leaf} {
          set trial_electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
          set keep [expr {$trial_electrical <= $electrical}]
          dict for {clock state} [clock_tree_state [dict keys $clock_pins]] {
            lassign $state early late slew
            lassign [dict get $tree_state $clock] tree_early tree_late tree_slew
            if {$early < $tree_early - 1e-6 || $late > $tree_late + 1e-6 || $slew > $tree_slew + 1e-6} {
              set keep 0
            }
          }
        }
        if {$keep} {
          set best $candidate_name
          set wns $trial_wns
          set shortfall $trial_shortfall
        }
      }
      if {[get_property $inst ref_name] ne $best} {
        replace_cell $inst [lindex [get_lib_cells */$best] 0]
      }
      if {$best ne $current} {
        incr round_changes
        if {$is_leaf} {
          puts "SIZING clock leaf $name $current -> $best"
        }
      }
    }
    puts [format "SIZING round %d: %d instances on the paths, %d clock leaves, %d swapped, worst %.3f, shortfall %.3f" \
            $round [llength $instances] [llength $leaves] $round_changes $wns $shortfall]
    incr changes $round_changes
    if {!$round_changes} break
  }
  return $changes
}

# A hold buffer that the repair put on a net with several loads delays every load behind it, while only the paths
# of some needed the delay. On a path still under the setup margin, the load that follows such a buffer moves to
# the buffer's input net, and the hold repair that follows in the ECO stage puts the delay back on the branches
# whose hold then needs it; it places no buffer where setup would fail. A move is made only where the buffer keeps
# another load, and undone when the worst setup slack does not improve. The paths are found again after each
# move, since an edit leaves the ones found before it invalid (the timer crashed on them in run a1200-14). The
# moved pin has no extracted wire until the reroute, which reads its stub as zero.
proc bypass_hold_buffers {setup_margin {limit 20}} {
  set moves 0
  set tried [dict create]
  while {$moves < $limit} {
    set candidate {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                        -slack_max $setup_margin -sort_by_slack] {
      set hold_cell ""
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {$hold_cell eq ""} {
          set cell [get_cells -quiet -of_objects $pin]
          if {$cell ne "" && [string match hold* [get_full_name $cell]] && [get_property $pin direction] eq "output"} {
            set hold_cell $cell
          }
          continue
        }
        if {![dict exists $tried [get_full_name $pin]]
            && [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] >= 2} {
          set candidate [list $pin $hold_cell]
        }
        break
      }
      if {[llength $candidate]} break
    }
    if {![llength $candidate]} break
    lassign $candidate pin hold_cell
    set name [get_full_name $pin]
    dict set tried $name 1
    set output_net [get_nets -of_objects [get_pins -of_objects $hold_cell -filter "direction == output"]]
    set input_net [get_nets -of_objects [get_pins -of_objects $hold_cell -filter "direction == input"]]
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    disconnect_pin $output_net $pin
    connect_pin $input_net $pin
    set trial_setup [worst_slack -max]
    set keep [expr {$trial_setup > $setup + 1e-4}]
    puts [format "BYPASS %s ahead of %s (%s): worst setup %.4f -> %.4f, worst hold %.4f -> %.4f, %s" $name \
            [get_full_name $hold_cell] [get_property $hold_cell ref_name] $setup $trial_setup $hold \
            [worst_slack -min] [expr {$keep ? "kept" : "undone"}]]
    if {$keep} {
      incr moves
    } else {
      disconnect_pin $input_net $pin
      connect_pin $output_net $pin
    }
  }
  return $moves
}

# The leaf buffer that drives a register's clock pin: one of the given cells, whose net reaches register clock
# pins only. Else an empty string.
proc register_leaf {register clock_pins leaf_cells} {
  foreach pin [get_pins -quiet -of_objects $register] {
    if {![dict exists $clock_pins [get_full_name $pin]]} continue
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    if {[lsearch -exact $leaf_cells [get_property $cell ref_name]] < 0} continue
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {![dict exists $clock_pins [get_full_name $load]]} {
        return ""
      }
    }
    return [get_full_name $cell]
  }
  return ""
}

# Earliest and latest late clock arrival (rising, slow corner) and the worst late slew over the given register
# clock pins, by clock, in the library's time unit: a dictionary of clock name and {earliest latest slew}. Times
# are brought up to date first, since the arrivals are read from the timing graph.
proc clock_tree_state {pin_names} {
  worst_slack -max
  set states [dict create]
  foreach name $pin_names {
    set pin [get_pins $name]
    set slew [get_property $pin slew_max]
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set arrivals [dict create]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ slow \^max (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
      set arrival [expr {[$path arrival] * 1e12 / $::time_unit_ps}]
      if {![dict exists $arrivals $clock] || $arrival > [dict get $arrivals $clock]} {
        dict set arrivals $clock $arrival
      }
    }
    $paths finish
    if {![dict size $arrivals]} {
      error "no clock arrival at $name"
    }
    dict for {clock arrival} $arrivals {
      if {[dict exists $states $clock]} {
        lassign [dict get $states $clock] early late worst_slew
        dict set states $clock [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}] \
                                  [expr {max($worst_slew, $slew)}]]
      } else {
        dict set states $clock [list $arrival $arrival $slew]
      }
    }
  }
  return $states
}

# Whether a cell name matches a pattern of the kit's dont_use list
proc is_dont_use {name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Sum of each endpoint's shortfall below the setup margin, in the library's time unit
proc setup_shortfall {setup_margin} {
  set total 0.0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $setup_margin] {
    set total [expr {$total + [get_property $path_end slack] - $setup_margin}]
  }
  return [expr {-$total}]
}
