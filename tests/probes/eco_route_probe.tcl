# usage: ECO_START=build/sg13g2_eco1/final.odb KIT=sg13g2 BUILD=<out folder> THREADS=4 openroad -no_init -exit tests/probes/eco_route_probe.tcl
# Runs the ECO stage's routing steps (flow/eco_patch.tcl) on a routed database with no change, and writes the DEF
# before and after, so that the nets the router reroutes on its own can be counted (run eco-route-probe-1).
# PROBE_KEEP_FILLERS=1 leaves out remove_fillers.
set ::clock_tree_built 1
set checkpoint $::env(ECO_START)
source flow/open.tcl
source flow/backend.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$::env(KIT) eq "sg13g2"} {
  source flow/sg13g2_rc.tcl
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
} else {
  set_global_routing_layer_adjustment M2-M7 0.25
}
write_def $build/before.def
if {![info exists ::env(PROBE_KEEP_FILLERS)]} { remove_fillers }
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/congestion.rpt
detailed_route -output_drc $build/drc.rpt -verbose 1
write_def $build/after.def
