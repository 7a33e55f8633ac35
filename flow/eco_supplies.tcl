# One-time repair of an ECO database written before flow/eco_repair.tcl released its holds: every cell and net
# loses do-not-touch and the supplies are connected again. usage: DESIGN=X.odb openroad flow/eco_supplies.tcl
read_db $::env(DESIGN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  $inst setDoNotTouch false
}
foreach net [$block getNets] {
  $net setDoNotTouch false
}
global_connect
write_db $::env(DESIGN)
