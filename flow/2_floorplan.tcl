set netlist $::env(BUILD)/1_synth.v
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# The core is sized for the synthesized cells, the growth of every flop into its scan flop and the kit's
# allowance for port, repair and placement buffers, so that the placed design sits at the target utilization.
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[dict exists $scan_map [$master getName]]} {
    set scan_master [[ord::get_db] findMaster [dict get $scan_map [$master getName]]]
    set scan_growth [expr {$scan_growth + double([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set repair_allowance [expr {$repair_share * $cell_area}]
set core_area [expr {($cell_area + $scan_growth + $repair_allowance) / $core_utilization}]
puts [format "CORE SIZE synthesized %.1f um2, scan growth %.1f um2, repair allowance %.1f um2, core %.1f um2" \
  $cell_area $scan_growth $repair_allowance $core_area]

# OUTLINE
# The die is twice as wide as it is tall, and the core height is a whole number of rows.
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} { set site_master [$lib findSite $site] }
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set die_height [expr {(6.0 * $core_margin + sqrt(4.0 * $core_margin * $core_margin + 8.0 * $core_area)) / 4.0}]
set rows [expr {int(ceil(($die_height - 2.0 * $core_margin) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $core_margin}]
set die_width [expr {2.0 * $die_height}]

# OUTLINE LIMIT
# The outline at RTL freeze may shrink but never grow (plan, Outline), so a larger netlist takes fewer rows and
# a higher utilization instead.
while {$die_width * $die_height > $die_area_limit} {
  incr rows -1
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2.0 * $core_margin}]
  set die_width [expr {2.0 * $die_height}]
}
set core_width [expr {floor(($die_width - 2.0 * $core_margin) / $site_width) * $site_width}]
set margin_x [expr {($die_width - $core_width) / 2.0}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $core_margin [expr {$margin_x + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

# TAPS
if {$tap_cell ne ""} {
  tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
}

# TIES
repair_tie_fanout -separation 0 [lindex [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]] 0]

# SCAN FLOPS
source flow/scan_replace.tcl

# PINS
source flow/pins.tcl

# CHECKPOINT
write_db $build/2_floorplan.odb
