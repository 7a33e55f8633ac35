set ::clock_tree_built 1
set checkpoint $::env(BUILD)/6_eco.odb
source flow/open.tcl
source flow/backend.tcl

# FILL
switch $::env(KIT) {
  asap7 {
    # The half-site filler closes every gap, so each row is filled from end to end around the taps. Decap cells
    # stay out because their M1 shapes would meet the finished routing. Rows that hold SLVT cells take SLVT fill.
    set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  }
  sg13g2 {
    set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  }
}
filler_placement $fill_cells
check_placement
global_connect

# CHECKPOINT
write_db $build/final.odb
write_def $build/final.def

# GDS
switch $::env(KIT) {
  asap7 {
    set layout_tech $platform/KLayout/asap7.lyt
    set layer_map {}
    set cell_gds [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
  }
  sg13g2 {
    set layout_tech $platform/sg13g2.lyt
    set layer_map $platform/sg13g2.map
    set cell_gds [list $platform/gds/sg13g2_stdcell.gds]
  }
}
exec -ignorestderr timeout 1800 klayout -zz -rd tech=$layout_tech -rd map=$layer_map \
  -rd lefs=[join [concat $tech_lef $cell_lefs]] -rd gds=[join $cell_gds] -rd top=prml_channel \
  -rd def_file=$build/final.def -rd out=$build/final.gds -r flow/stream_gds.py >@ stdout

# REPORTS
read_extracted final
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.rpt
write_figures final
report_design_area
