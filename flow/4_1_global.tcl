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
# A variant level may time global placement in functional mode (flow/KIT_VARIANT.tcl): with scan_en and
# test_mode free, the timing-driven iterations read their unbuffered fanout (-11 ns) as the worst paths and
# weight those nets instead of the block's own.
set place_functional_timing 0
if {[info exists ::env(VARIANT)] && $::env(VARIANT) ne ""} {
  source flow/$::env(KIT)_$::env(VARIANT).tcl
}
if {$place_functional_timing} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
global_placement -timing_driven -density $place_density
if {$place_functional_timing} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# SCAN CHAINS
source flow/scan_stitch.tcl

# CHECKPOINT
write_db $build/4_1_global.odb
