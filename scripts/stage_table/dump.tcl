# Dumps the worst path to every clk_core register endpoint with setup slack below a bound at the slow corner,
# from a placed database (estimated wires) or a routed one (with SPEF), for scripts/stage_table/table.py.
# Environment: KIT, BUILD, THREADS, CHECKPOINT, SPEF (optional), SLACK_MAX (ns), OUT.
set checkpoint $::env(CHECKPOINT)
source flow/open.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef -corner slow $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set scale [expr {$time_unit_ps == 1000 ? 1.0 : 1000.0}]
set bound [expr {$::env(SLACK_MAX) * $scale}]
set file $::env(OUT)
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $bound -fields {input_pins} -digits 3 -format full > $file
puts "STAGE_TABLE dump written: $file"
