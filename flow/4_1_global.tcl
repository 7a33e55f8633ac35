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
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# CHECKPOINT
write_db $build/4_1_global.odb
