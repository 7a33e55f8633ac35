set ::clock_tree_built 1
set checkpoint $::env(BUILD)/final.odb
source flow/open.tcl
source flow/backend.tcl
set views $build/views
file mkdir $views

# EXTRACTION
foreach corner {slow fast} {
  write_extracted $corner $views/prml_channel_$corner.spef
}
