set ::clock_tree_built 1
set checkpoint $::env(ECO_START)
source flow/open.tcl
source flow/backend.tcl
source $build/eco_cone.tcl
source flow/eco_fanout.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# FUNCTIONAL PATCH ON THE ROUTED DATABASE
# flow/eco_cones.py lists the endpoints whose logic the patch changes and the patched netlist's cone in front of
# them. The old cone is cut off its endpoints and swept, the new one is built beside it, and only its cells are
# legalised and only the touched nets are routed again.

# Each net with its pins and their instances' places, to find the nets that the patch touched
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port:[$bterm getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc find_iterm {where} {
  set split [string last / $where]
  set inst [[ord::get_db_block] findInst [string range $where 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "ECO: no instance [string range $where 0 [expr {$split - 1}]] in the start database"
  }
  set iterm [$inst findITerm [string range $where [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $where in the start database"
  }
  return $iterm
}

proc output_iterms {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

# A cell whose every output is a Liberty function of its input pins, so no register, latch or clock gate
proc is_combinational {master} {
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    return 0
  }
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "OUTPUT"} continue
    set function [[$cell find_liberty_port [$mterm getName]] function]
    if {$function eq ""} {
      return 0
    }
    foreach variable [regexp -all -inline {[A-Za-z_]\w*} $function] {
      if {$variable ni $inputs} {
        return 0
      }
    }
  }
  return 1
}

proc clean_name {text} {
  regsub -all {[^A-Za-z0-9_]} $text _ text
  return $text
}

# ROUTING SETTINGS
set_routing_layers -signal $signal_layers -clock $clock_layers
switch $::env(KIT) {
  asap7 {
    set_global_routing_layer_adjustment M2-M7 0.25
    set antenna_diode {}
    set eco_estimate_gap 20
    set fanout_limit 0
  }
  sg13g2 {
    set eco_estimate_gap 0.2
    # Liberty's fanout limit, which the clock tree stage keeps too
    set fanout_limit 8
    source flow/sg13g2_rc.tcl
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    set antenna_diode sg13g2_antennanp
  }
}

# START
set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
set signatures [net_signatures]
global_route -start_incremental

# The leaf net of the same clock tree nearest to a cell that has room under the fanout limit, the given leaf
# first
proc clock_leaf {leaf cell limit} {
  if {!$limit || [llength [$leaf getITerms]] - 1 < $limit} {
    return $leaf
  }
  if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$leaf getName] -> tree]} {
    return $leaf
  }
  lassign [$cell getLocation] x y
  set best $leaf
  set best_distance 1e30
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_leaf_*_$tree [$net getName]] || [llength [$net getITerms]] - 1 >= $limit} continue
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
  return $best
}

# NEW REGISTERS
# A new register is the scan flop of its synthesized master. It joins the clock net and the scan enable of the
# release register named beside it, and takes that register's place in its scan chain, which it feeds.
set added {}
foreach register $eco_registers {
  lassign $register name master_name neighbour_name
  if {![dict exists $scan_map $master_name]} {
    error "ECO: no scan flop for $master_name in the kit's scan map"
  }
  set neighbour [$block findInst $neighbour_name]
  if {$neighbour eq "NULL"} {
    error "ECO: no register $neighbour_name in the start database"
  }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_map $master_name]] $name]
  [$inst findITerm $scan_enable_pin] connect [[$neighbour findITerm $scan_enable_pin] getNet]
  [$inst findITerm CLK] connect [clock_leaf [[$neighbour findITerm CLK] getNet] $neighbour $fanout_limit]
  set scan_input [$neighbour findITerm $scan_data_pin]
  [$inst findITerm $scan_data_pin] connect [$scan_input getNet]
  set scan_output [$inst findITerm $scan_out_pin]
  if {[$scan_output getNet] eq "NULL"} {
    $scan_output connect [odb::dbNet_create $block ${eco_prefix}_[clean_name $name]_scan]
  }
  $scan_input disconnect
  $scan_input connect [$scan_output getNet]
  lappend added $inst
  puts "ECO: register $name added beside $neighbour_name"
}

# NEW CONE
# Leaves are the registers' output pins, the input ports of the start database (through the port buffer where
# there is one) and the nets of the start database that the patched cone computes too.
set net_of [dict create]
foreach leaf $eco_leaves {
  lassign $leaf name kind where
  if {$kind eq "pin"} {
    set iterm [find_iterm $where]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${eco_prefix}_[clean_name $where]]
      $iterm connect $net
    }
  } elseif {$kind eq "net"} {
    set net [$block findNet $where]
    if {$net eq "NULL"} {
      error "ECO: no net $where in the start database"
    }
  } else {
    set bterm [$block findBTerm $where]
    if {$bterm eq "NULL"} {
      error "ECO: no port $where in the start database"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set buffer [[lindex $loads 0] getInst]
      if {[[sta::find_liberty_cell [[$buffer getMaster] getName]] is_buffer]} {
        set net [[lindex [output_iterms $buffer] 0] getNet]
      }
    }
  }
  dict set net_of $name $net
}

foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master ${eco_prefix}_[clean_name $name]]
  foreach {pin name} $connections {
    if {![dict exists $net_of $name]} {
      dict set net_of $name [odb::dbNet_create $block ${eco_prefix}_[clean_name $name]]
    }
    [$inst findITerm $pin] connect [dict get $net_of $name]
  }
  lappend added $inst
}
global_connect
puts "ECO: [llength $added] cells of the new cone added"

# ENDPOINTS
set sweep {}
foreach endpoint $eco_endpoints {
  lassign $endpoint where root
  set iterm [find_iterm $where]
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $net_of $root]
  if {$net ne "NULL"} {
    lappend sweep [$net getName]
  }
}

# OLD CONE
# Every cell that the endpoints leave without a load is removed, back to the registers and the kept nets. Nets are
# held by name, since one can reach the list more than once and may be gone by its second turn.
set removed 0
while {[llength $sweep]} {
  set net [$block findNet [lindex $sweep 0]]
  set sweep [lrange $sweep 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} continue
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$driver isDoNotTouch] || ![is_combinational [$driver getMaster]]} continue
  set used 0
  foreach output [output_iterms $driver] {
    set output_net [$output getNet]
    if {$output_net eq "NULL" || $output_net eq $net} continue
    if {[llength [$output_net getITerms]] > 1 || [llength [$output_net getBTerms]]} {
      set used 1
    }
  }
  if {$used} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
    if {[$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  set outputs {}
  foreach output [output_iterms $driver] {
    if {[$output getNet] ne "NULL"} {
      lappend outputs [[$output getNet] getName]
    }
  }
  foreach iterm [$driver getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $driver
  foreach name $outputs {
    set output_net [$block findNet $name]
    if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
      odb::dbNet_destroy $output_net
    }
  }
  incr removed
  lappend sweep {*}[lsort -unique $inputs]
}
puts "ECO: $removed cells of the old cone removed"

# PLACEMENT
# Each new cell starts at the mean place of the pins that it connects to, found over a few rounds so that a chain
# of new cells settles between its fixed ends; legalisation then moves new cells only.
set start [dict create]
foreach inst $added {
  dict set start [$inst getName] [list 0 0 0]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $start [$other_inst getName]]} {
          lassign [dict get $start [$other_inst getName]] x y placed
          if {!$placed} continue
        } else {
          lassign [$other_inst getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set start [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] 1]
    }
  }
}
foreach inst $added {
  lassign [dict get $start [$inst getName]] x y placed
  if {!$placed} {
    error "ECO: [$inst getName] reaches no placed cell"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# TIMING OF THE NEW CONE
# The new cells come at synthesis sizes, and their paths can span the distance that the release bridged with
# buffers: on IHP the run_error subtractor read -0.76 ns after extraction without this step. The new cells are
# sized and their own nets buffered here, on placement estimates, with every other cell and net held. The
# estimate read that path 0.17 ns better than the extraction, so the margin here is the ECO margin and that gap.
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
estimate_parasitics -placement

if {$fanout_limit} {
  split_fanout $eco_prefix $fanout_limit sg13g2_buf_2
}
# Resizing reconnects every pin of a cell, so the nets at the new cells' pins stay free. The new register is
# held: it is an endpoint here, not a gate on the path.
set own [get_cells ${eco_prefix}_*]
set_dont_touch [get_cells *]
unset_dont_touch $own
set_dont_touch [get_nets *]
unset_dont_touch [get_nets -of_objects [get_pins -of_objects $own]]
if {[catch {repair_timing -setup -setup_margin [expr {$eco_setup_margin + $eco_estimate_gap}] \
               -sequence "sizeup,swap,buffer"} message]} {
  puts "ECO: sizing of the new cone stopped: $message"
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $before_repair [$inst getName]]} continue
  $inst rename ${eco_prefix}_buffer_$buffers
  lappend added $inst
  incr buffers
}
puts "ECO: $buffers buffers added on the new cone's nets"
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTING OF WHAT CHANGED
set changed {}
dict for {name pins} [net_signatures] {
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne $pins} {
    lappend changed $name
  }
}
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $changed] nets routed again"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
if {$antenna_diode ne ""} {
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -ratio_margin 10
    detailed_route -output_drc $build/eco_drc.rpt -verbose 1
  }
  check_antennas -report_file $build/eco_antennas.rpt
}

# CHECKPOINT
set drc_count 0
if {[file exists $build/eco_drc.rpt]} {
  set file [open $build/eco_drc.rpt]
  set drc_count [regexp -all -line {^violation type:} [read $file]]
  close $file
}
puts "FIGURE eco drc $drc_count"
if {![design_is_routed] || $drc_count} {
  write_db $build/eco_failed.odb
  error "$drc_count routing violations (in $build/eco_drc.rpt), or nets left unrouted"
}
set names_after [dict create]
foreach inst [$block getInsts] {
  dict set names_after [$inst getName] 1
}
set cells_removed 0
dict for {name master} $instances_before {
  if {![physical_only [$db findMaster $master]] && ![dict exists $names_after $name]} {
    incr cells_removed
  }
}
puts "FIGURE eco cells_removed $cells_removed"
puts "FIGURE eco cells_added [llength $added]"
puts "FIGURE eco nets_routed [llength $changed]"
write_db $build/6_route.odb
