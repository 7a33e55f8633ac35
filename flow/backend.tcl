proc physical_only {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match *FILLER* [$master getName]] || [string match *_fill_* [$master getName]]
        || [string match *DECAP* [$master getName]] || [string match *_decap_* [$master getName]]}
}

# Slack, cell count and area of a stage, in ns and um2, to the log and to BUILD/STAGE_figures.txt
proc write_figures {stage} {
  global build time_unit_ps
  set scale [expr {$time_unit_ps / 1000.0}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set figures [dict create \
    wns_ns [format %.3f [expr {min(0.0, [worst_slack -max]) * $scale}]] \
    tns_ns [format %.3f [expr {[total_negative_slack -max] * $scale}]] \
    hold_ns [format %.3f [expr {[worst_slack -min] * $scale}]] \
    cells $cells \
    area_um2 [format %.1f $area]]
  foreach corner {slow fast} {
    dict set figures setup_${corner}_ns [format %.3f [expr {[worst_slack -max -scene $corner] * $scale}]]
    dict set figures hold_${corner}_ns [format %.3f [expr {[worst_slack -min -scene $corner] * $scale}]]
  }
  set file [open $build/${stage}_figures.txt w]
  dict for {key value} $figures {
    puts "FIGURE $stage $key $value"
    puts $file "$key $value"
  }
  close $file
}

# Extraction of one corner, written to a SPEF file. ASAP7 has one set of rules for both corners. IHP is extracted
# with the kit's OpenRCX rules (IHP_rcx_patterns.rules), which are nominal; the slow and the fast corner take their
# capacitance times 1.12 and 0.88, as sign-off's corner model states, written as the SPEF's capacitance unit. The
# kit's rule sets derived from Magic (ihp-sg13g2.max.magic.rules and .min), which the flow read before, extract
# 2.5 times the wire capacitance of these on the routed block of run signoff-2 (464 against 186 pF at the slow
# corner), and the flow's slack read 1.45 ns below sign-off's.
proc write_extracted {corner file} {
  global platform
  switch $::env(KIT) {
    asap7 {
      set rules $platform/rcx_patterns.rules
      set capacitance_unit 1
    }
    sg13g2 {
      set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
      set capacitance_unit [dict get {slow 1.12 fast 0.88} $corner]
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $file
  if {$capacitance_unit != 1} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $capacitance_unit PF" text]} {
      error "no capacitance unit of 1 PF in $file"
    }
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
  }
}

# Extracted parasitics of both corners, for timing in this session. The SPEF files are kept as BUILD/NAME_CORNER.spef.
proc read_extracted {name} {
  global build
  foreach corner {slow fast} {
    write_extracted $corner $build/${name}_$corner.spef
    read_spef -corner $corner $build/${name}_$corner.spef
  }
}

# Setup repair can string dozens of rebuffer cells on a side path, which its own figures do not show (a chain of
# 60 after the tree put 9 ns on an IHP DC path at global route), so every rebuffer cell whose only load is
# another is removed after each setup repair.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach buffer [get_cells -quiet rebuffer*] {
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]] -filter "direction == input"]
    if {[llength $loads] == 1 && [string match rebuffer* [get_full_name [get_cells -of_objects $loads]]]} {
      lappend chained [get_full_name $buffer]
    }
  }
  puts "REBUFFER CHAINS [llength $chained] cells removed"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}
