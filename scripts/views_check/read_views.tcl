source flow/$::env(KIT).tcl
set build $::env(BUILD)
set views $::env(VIEWS)
set report [open $::env(REPORT) w]
set errors {}

proc fail {message} {
  global errors
  lappend errors $message
  puts "ERROR: $message"
}

# LEF
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $views/prml_channel.lef
set master [[ord::get_db] findMaster prml_channel]
if {$master eq "NULL"} {
  error "$views/prml_channel.lef holds no macro prml_channel"
}
if {[$master getType] ne "BLOCK"} {
  fail "prml_channel is of class [$master getType], not BLOCK"
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set top_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]

# Signal pins, by edge as the plan places them
set edges {
  west  {clk_core rst_core_n adc_data*}
  east  {m_axis_*}
  south {sts_* irq}
  north {clk_fabric hresetn h* scan_* test_mode}
}
set edge_layers [dict create west $pin_layer_horizontal east $pin_layer_horizontal \
                   south $pin_layer_vertical north $pin_layer_vertical]
set lef_pins {}
set supply_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {![llength $boxes]} {
    fail "LEF pin $name has no shape"
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      dict set supply_layers $name [[$box getTechLayer] getName] 1
    }
    continue
  }
  lappend lef_pins $name
  set expected ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} { set expected $edge }
    }
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set edge [expr {[$box xMin] == 0 ? "west" : [$box xMax] == $width ? "east" :
                    [$box yMin] == 0 ? "south" : [$box yMax] == $height ? "north" : "inside"}]
    if {$edge ne $expected || $layer ne [dict get $edge_layers $expected]} {
      fail "LEF pin $name lies on the $edge edge on $layer, expected the $expected edge on [dict get $edge_layers $expected]"
    }
  }
}

# Supply pins on the strap layers above the signal layers
set grid_layers {}
foreach name $strap_layers {
  if {[[$tech findLayer $name] getRoutingLevel] > $top_level} {
    lappend grid_layers $name
  }
}
foreach supply {VDD VSS} {
  if {![dict exists $supply_layers $supply]} {
    fail "LEF has no supply pin $supply"
  } elseif {[lsort [dict keys [dict get $supply_layers $supply]]] ne [lsort $grid_layers]} {
    fail "LEF supply pin $supply is on [dict keys [dict get $supply_layers $supply]], expected $grid_layers"
  }
}

# Blockage over the routing layers up to the top signal layer
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend blocked [$layer getName]
  }
  if {[$layer getRoutingLevel] > $top_level} {
    fail "LEF blocks [$layer getName], above the top signal layer"
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level && [$layer getName] ni $blocked} {
    fail "LEF leaves [$layer getName] open"
  }
}
puts $report "prml_channel views of $::env(KIT), read back by OpenROAD\n"
puts $report "LEF: [format %g [expr {double($width) / $dbu}]] x [format %g [expr {double($height) / $dbu}]] um,\
  [llength $lef_pins] signal pins, VDD and VSS on [join $grid_layers], blockage on [join $blocked]"

# LIBERTY
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $views/prml_channel_$corner.lib
  set area [get_property [get_lib_cells prml_channel_$corner/prml_channel] area]
  if {abs($area - double($width) * $height / $dbu / $dbu) > 0.01} {
    fail "the $corner model gives an area of $area um2, not the LEF outline"
  }
}

# TEST TOP
set top_file $build/views_check_top.v
set file [open $top_file w]
puts $file "module views_top;\n  prml_channel block ();\nendmodule"
close $file
read_verilog $top_file
link_design views_top
set block [get_cells block]

# PORT ARCS
# report_lib_cell and get_timing_edges crash on the clock tree arcs of a model, which have no related pin,
# so the arcs are counted from the library cell.
set ports {}
foreach corner {slow fast} {
  set cell [get_lib_cells prml_channel_$corner/prml_channel]
  foreach arc_set [$cell timing_arc_sets] {
    foreach end {from to} {
      set port [$arc_set $end]
      if {$port ne "NULL"} {
        dict incr ports "[$port name] $corner"
      }
    }
  }
}
set lib_pins {}
foreach pin [get_pins block/*] {
  set name [get_property $pin lib_pin_name]
  if {$name in {VDD VSS}} continue
  lappend lib_pins $name
}
foreach name $lef_pins {
  if {$name ni $lib_pins} { fail "LEF pin $name is not a port of the Liberty model" }
}
foreach name $lib_pins {
  if {$name ni $lef_pins} { fail "Liberty port $name is not a pin of the LEF" }
}
puts $report "Liberty: [llength $lib_pins] ports linked in views_top\n"
puts $report [format "%-20s %-10s %6s %6s" port direction slow fast]
set unconnected {}
foreach name [lsort -dictionary $lib_pins] {
  set slow [expr {[dict exists $ports "$name slow"] ? [dict get $ports "$name slow"] : 0}]
  set fast [expr {[dict exists $ports "$name fast"] ? [dict get $ports "$name fast"] : 0}]
  puts $report [format "%-20s %-10s %6d %6d" $name [get_property [get_pins block/$name] direction] $slow $fast]
  if {$slow != $fast} {
    fail "$name has $slow arcs at the slow corner and $fast at the fast corner"
  }
  if {!$slow} { lappend unconnected $name }
}
puts $report "\nPorts without arcs: [join $unconnected]"

close $report
if {[llength $errors]} {
  error "[llength $errors] errors in the views of $views"
}
