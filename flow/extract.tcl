set ::clock_tree_built 1
set checkpoint $::env(CHECKPOINT)
source flow/open.tcl
source flow/backend.tcl

# PARASITICS
# Extraction changes the router's patches in the database, so it runs in a session of its own that saves nothing
# but the SPEF files.
foreach corner {slow fast} {
  write_extracted $corner $build/$::env(SPEF_NAME)_$corner.spef
}
