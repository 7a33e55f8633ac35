source flow/$::env(KIT).tcl
set build $::env(BUILD)
set views $::env(VIEWS)
set corner $::env(CORNER)

# ONE CORNER
# In a session with both models OpenSTA gives the block no power at all at the second corner, although its
# timing there is right, so each model's power is read back on its own.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $views/prml_channel.lef
read_liberty $views/prml_channel_$corner.lib
read_verilog $build/views_check_top.v
link_design views_top
set block [get_cells block]

# POWER
# The clocks run at the periods of the Liberty session, so the block's own power must come back.
set written 0.0
set file [open $build/views_power_$corner.txt]
foreach line [split [read $file] \n] {
  switch [lindex $line 0] {
    leakage_w {
      set written [expr {$written + [lindex $line 1]}]
    }
    clock {
      lassign $line - clock period power
      set written [expr {$written + $power}]
      create_clock -name $clock -period [expr {$period * 1e12 / $time_unit_ps}] [get_pins block/$clock]
    }
  }
}
close $file
lassign [sta::instance_power $block [sta::cmd_scene]] internal switching leakage total

set report [open $::env(REPORT) a]
puts $report [format "Power at the %s corner: %.3f mW read (leakage %.4f mW), %.3f mW written" \
  $corner [expr {$total * 1e3}] [expr {$leakage * 1e3}] [expr {$written * 1e3}]]
close $report
if {abs($total - $written) > 0.01 * $written} {
  error "power at the $corner corner reads [format %.4g $total] W against [format %.4g $written] W written"
}
