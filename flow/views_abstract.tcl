set ::clock_tree_built 1
set checkpoint $::env(BUILD)/final.odb
source flow/open.tcl
source flow/backend.tcl
set views $build/views
file mkdir $views

# LEF ABSTRACT
# write_abstract_lef blocks every layer that holds a shape and gives the supplies only their top straps. The
# signal pins are taken from it, and the supply pins and the blockage are written again: the blockage covers
# the routing layers up to the top signal layer, and every strap layer above it carries the supply pins.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
set pin_layers {}
foreach name $strap_layers {
  if {[[$tech findLayer $name] getRoutingLevel] > $top_level} {
    lappend pin_layers $name
  }
}
if {![llength $pin_layers]} {
  error "no strap layer lies above $signal_layers"
}

write_abstract_lef -bloat_occupied_layers $build/views_abstract_tool.lef
set file [open $build/views_abstract_tool.lef]
set text [read $file]
close $file

proc lef_rect {box} {
  global dbu
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
  return "        RECT  [join $corners] ;"
}

# Supply pins
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set lines [list "  PIN [$net getName]" "    DIRECTION INOUT ;" "    USE [$net getSigType] ;" "    PORT"]
  foreach layer_name $pin_layers {
    set rects {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend rects [lef_rect $box]
        }
      }
    }
    if {![llength $rects]} {
      error "[$net getName] has no shape on $layer_name"
    }
    lappend lines "      LAYER $layer_name ;" {*}$rects
  }
  lappend lines "    END" "  END [$net getName]"
  dict set supplies [$net getName] [join $lines \n]
}

# Blockage
set die [$block getDieArea]
set lines {"  OBS"}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend lines "    LAYER [$layer getName] ;" [lef_rect $die]
  }
}
lappend lines "  END"
set obstruction [join $lines \n]

# Signal pins from the tool, supplies and blockage replaced
set kept {}
set skip ""
foreach line [split $text \n] {
  if {$skip ne ""} {
    if {$line eq $skip} { set skip "" }
    continue
  }
  if {[regexp {^  PIN (\S+)$} $line -> name] && [dict exists $supplies $name]} {
    set skip "  END $name"
    continue
  }
  if {$line eq "  OBS"} {
    set skip "  END"
    lappend kept {*}[dict values $supplies] $obstruction
    continue
  }
  lappend kept $line
}
if {[llength [regexp -all -inline -line {^  OBS$} [join $kept \n]]] != 1} {
  error "the tool's abstract has no single OBS section"
}
set file [open $views/prml_channel.lef w]
puts -nonewline $file [join $kept \n]
close $file

# NETLISTS
# The plain netlist leaves out fill and tap cells. The one with supplies keeps every cell.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[physical_only $master] && [$master getType] ne "CORE_ANTENNACELL"} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $views/prml_channel.v
write_verilog -include_pwr_gnd $views/prml_channel_pg.v
