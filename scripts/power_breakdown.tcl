# usage: DESIGN=X.odb ACTIVITY=activity.tcl OUT=X.tsv [SPEF=typ.spef] openroad -exit scripts/power_breakdown.tcl
# Power of every instance of an IHP block at the typical corner with the workload's activity, with the clock
# network traced level by level, for scripts/power_breakdown.py. Without SPEF, wires are estimated from the
# placement (a clock tree stage's database). Wire lengths of routed nets come from the DEF, in the summary.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  # The SPEF's divider is not the timer's.
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
  set wires extracted
} else {
  set wires estimated
}

# CLOCKS AND ACTIVITY
# The clocks give every pin of the clock network the clock's activity, and the workload's annotation overrides
# it wherever the names match. Pins that the annotation does not name (cells added after the workload's netlist,
# such as a new clock tree) keep the clock's activity or the timer's propagated one.
read_sdc constraints/sg13g2_func.sdc
set_propagated_clock [all_clocks]
if {$wires eq "estimated"} {
  # Sign-off's typical wires: the fitted values at the nominal capacitance (flow/sg13g2_rc.tcl).
  set_wire_rc -signal -resistance 3.54e-3 -capacitance 1.41e-4
  set_wire_rc -clock -resistance 3.54e-3 -capacitance 1.41e-4
  estimate_parasitics -placement
}
namespace eval ::so {}
# Without a workload (ACTIVITY unset or empty, for comparing clock trees at the tree stage) the clock network
# keeps the clocks' activity and the data pins the timer's default, so only the clock figures are meaningful.
if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
  source $::env(ACTIVITY)
}

# CLOCK NETWORK
# Breadth first from each clock port: a buffer or inverter is one level below its driver, a clock gate starts
# the gated tree one level below its own, and a register is a sink.
proc is_register {master} {
  string match sg13g2_*df* [$master getName]
}
proc is_gate {master} {
  string match sg13g2_*lgcp* [$master getName]
}
set level [dict create]
set root [dict create]
set queue {}
foreach port {clk_core clk_fabric} {
  lappend queue [list [[$block findBTerm $port] getNet] 0 $port]
}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net depth origin
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_register $master] || [dict exists $level [$inst getName]]} continue
    set kind ""
    if {[is_gate $master]} {
      if {[$iterm getMTerm] ne [$master findMTerm CLK]} continue
      set kind gate
    } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]
              || [string match sg13g2_dlygate* [$master getName]]} {
      set kind buffer
    } else {
      continue
    }
    dict set level [$inst getName] [expr {$depth + 1}]
    dict set root [$inst getName] [expr {$kind eq "gate" ? [$inst getName] : $origin}]
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend queue [list [$output getNet] [expr {$depth + 1}] [dict get $root [$inst getName]]]
    }
  }
}

# CLOCK PIN SHARE OF THE REGISTERS
# First the power with the workload's activity, then the registers' own power with their data, scan and reset
# pins held still, which leaves what their clock pins cost.
set registers {}
foreach inst [$block getInsts] {
  if {[is_register [$inst getMaster]]} { lappend registers [$inst getName] }
}
set power [dict create]
foreach inst [sta::network_leaf_instances] {
  dict set power [string map {\\ {}} [get_full_name $inst]] [sta::instance_power $inst [sta::cmd_scene]]
}
foreach name $registers {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $cell]} { set cell [get_cells $name] }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] in {input output} && ![get_property $pin is_register_clock]} {
      set_power_activity -pins $pin -activity 0 -duty 0
    }
  }
}
set clock_only [dict create]
foreach name $registers {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $cell]} { set cell [get_cells $name] }
  dict set clock_only $name [lindex [sta::instance_power $cell [sta::cmd_scene]] 0]
}

# TABLE
set file [open $::env(OUT) w]
puts $file "# $wires wires"
puts $file [join {instance cell kind level root internal_w switching_w leakage_w clock_pin_w net fanout box_um ndr fanout_instances} \t]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set key [string map {\\ {}} $name]
  set master [$inst getMaster]
  if {![dict exists $power $key]} continue
  lassign [dict get $power $key] internal switching leakage
  set kind logic
  set depth ""
  set origin ""
  if {[dict exists $level $name]} {
    set kind [expr {[is_gate $master] ? "clock_gate" : "clock_buffer"}]
    set depth [dict get $level $name]
    set origin [dict get $root $name]
  } elseif {[is_register $master]} {
    set kind register
  }
  set pin_share [expr {[dict exists $clock_only $name] ? [dict get $clock_only $name] : ""}]
  set fanout 0
  set wire 0.0
  set ndr ""
  set net_name ""
  set loads {}
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    set net [$output getNet]
    set net_name [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr fanout
        lappend loads [[$iterm getInst] getName]
      }
    }
    set box [$net getTermBBox]
    set wire [expr {double([$box dx] + [$box dy]) / $dbu}]
    if {[$net getNonDefaultRule] ne "NULL"} {
      set ndr [[$net getNonDefaultRule] getName]
    }
  }
  puts $file [join [list $key [$master getName] $kind $depth $origin $internal $switching \
    $leakage $pin_share [string map {\\ {}} $net_name] $fanout [format %.1f $wire] $ndr [string map {\\ {}} [join $loads ,]]] \t]
}
close $file
puts "POWER BREAKDOWN [llength [dict keys $power]] instances, [dict size $level] clock cells, $wires wires"
