source flow/$::env(KIT).tcl
if {[info exists ::env(VARIANT)] && $::env(VARIANT) ne ""} {
  source flow/$::env(KIT)_$::env(VARIANT).tcl
}
set build $::env(BUILD)
set_thread_count $::env(THREADS)
if {[info exists platform_suppress]} { source $platform_suppress }

# LIBRARIES
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# DESIGN
if {[info exists checkpoint]} {
  read_db $checkpoint
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_verilog $netlist
  link_design prml_channel
}
# A variant may have constraints of its own (Makefile, FUNC_SDC).
if {[info exists ::env(FUNC_SDC)]} {
  set func_sdc $::env(FUNC_SDC)
} else {
  set func_sdc constraints/$::env(KIT)_func.sdc
}
read_sdc $func_sdc
# A variant may hold the flow's repairs to a fanout below the library's limit (flow_max_fanout), so that an antenna
# diode added to a net after them cannot take it over the limit. Sign-off and the hand-off views keep the library's.
if {[info exists flow_max_fanout]} {
  set_max_fanout $flow_max_fanout [current_design]
}
source $platform/setRC.tcl
set_dont_use $dont_use
foreach {layer resistance} $extra_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
