source flow/$::env(KIT).tcl
set build $::env(BUILD)
set views $::env(VIEWS)

# LEF AND MODEL
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $views/prml_channel.lef
read_liberty $views/prml_channel_slow.lib
set db [ord::get_db]
set tech [ord::get_db_tech]
set master [$db findMaster prml_channel]

# TEST TOP
# Every pin gets a net of its own, so that the router looks for an access point on each.
set widths {}
set pins 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  incr pins
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict set widths $base [expr {[dict exists $widths $base] ? max([dict get $widths $base], $bit) : $bit}]
  } else {
    dict set widths $name ""
  }
}
set top_file $build/views_check_nets.v
set file [open $top_file w]
puts $file "module views_nets;"
dict for {name msb} $widths {
  puts $file [expr {$msb eq "" ? "  wire $name;" : "  wire \[$msb:0\] $name;"}]
}
puts $file "  prml_channel block ([join [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $top_file
link_design views_nets

# FLOORPLAN
# The block is placed at a multiple of the site and of both pin layers' pitches, so that its pins stay on
# the top level's tracks.
proc lcm {a b} {
  set x $a
  set y $b
  while {$y} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  expr {$a / $x * $b}
}

foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} break
}
set pitch [lcm [[$tech findLayer $pin_layer_horizontal] getPitch] [[$tech findLayer $pin_layer_vertical] getPitch]]
set step_x [lcm [$site_object getWidth] $pitch]
set step_y [lcm [$site_object getHeight] $pitch]
set dbu [$tech getDbUnitsPerMicron]
set margin_x [expr {int(ceil(10.0 * $dbu / $step_x)) * $step_x}]
set margin_y [expr {int(ceil(10.0 * $dbu / $step_y)) * $step_y}]
set die_x [expr {([$master getWidth] + 2 * $margin_x) / double($dbu)}]
set die_y [expr {([$master getHeight] + 2 * $margin_y) / double($dbu)}]
initialize_floorplan -site $site -die_area [list 0 0 $die_x $die_y] -core_area [list 1 1 [expr {$die_x - 1}] [expr {$die_y - 1}]]
source $tracks_script
place_inst -name block -location [list [expr {double($margin_x) / $dbu}] [expr {double($margin_y) / $dbu}]] -status FIRM

# PIN ACCESS
# DRT-0073 stops the session on a pin without an access point.
set_routing_layers -signal $signal_layers
pin_access

set report [open $::env(REPORT) a]
puts $report "\nPin access: each of the $pins signal pins of block has an access point in views_nets"
close $report
