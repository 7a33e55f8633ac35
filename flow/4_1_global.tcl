set checkpoint $::env(BUILD)/3_pdn.odb
source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# WIRE ESTIMATES
# Timing-driven placement weighs the nets by the same wire values as repair.
if {[file exists flow/$::env(KIT)_rc.tcl]} {
  source flow/$::env(KIT)_rc.tcl
}

# TEST PORTS
# Case analysis hides the fanout of scan_en and test_mode from buffering and repair, so both are left free
# while the netlist changes. The reports put functional mode back.
unset_case_analysis [get_ports {scan_en test_mode}]

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
# A variant level may time global placement in functional mode (flow/KIT_VARIANT.tcl), so that the cones of
# scan_en and test_mode are not weighted as the block's paths.
# The worst slack that the timing-driven iterations print (-11 ns on IHP, -1375 ps on ASAP7) belongs to the
# input ports that drive nothing (htrans[0], hwdata[31:24], and the scan inputs until the chains are stitched).
# With no path behind them their slack is minus their input delay, and the iterations scale every net's weight
# against it. A variant may cut them from the placement's timing, so that the weights follow the block's own
# worst nets. That gave no better slack on the 1.2 GHz grade (run 1200-2b), where the block's worst is a
# twentieth of the printed figure; on IHP it is about a fourteenth.
set place_functional_timing 0
set place_unloaded_inputs_false 0
if {[info exists ::env(VARIANT)] && $::env(VARIANT) ne ""} {
  source flow/$::env(KIT)_$::env(VARIANT).tcl
}
if {$place_functional_timing} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {$place_unloaded_inputs_false} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      set_false_path -from [get_ports [$bterm getName]]
    }
  }
}
global_placement -timing_driven -density $place_density
if {$place_functional_timing} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# SCAN CHAINS
source flow/scan_stitch.tcl

# CHECKPOINT
write_db $build/4_1_global.odb
