set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# DOMAINS
# A flop whose data comes straight from a flop of the other clock is a synchronizer's first stage.
set scan_masters [dict values $scan_map]
set domain_flops [dict create clk_core {} clk_fabric {}]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set clock [clock_source [$inst findITerm CLK]]
  dict set domain_of [$inst getName] $clock
  dict lappend domain_flops $clock $inst
}
set first_stages {}
foreach inst [$block getInsts] {
  if {![dict exists $domain_of [$inst getName]]} continue
  set driver [net_driver [[$inst findITerm [lindex $scan_pins 0]] getNet]]
  while {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] ni $scan_masters
         && [[$driver getInst] findITerm A] ne "NULL" && [llength [[$driver getInst] getITerms]] <= 4} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL"} continue
  set source [[$driver getInst] getName]
  if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of [$inst getName]]} {
    lappend first_stages [$inst getName]
  }
}

# CHAINS
# Seven chains on clk_core and one on clk_fabric (scan_in[7], scan_out[7]). Each domain is cut into
# vertical strips of equal flop count, and each strip is walked down its west half and up its east half.
set chain_plan {clk_core {0 1 2 3 4 5 6} clk_fabric {7}}
set chains [dict create]
foreach {clock indices} $chain_plan {
  set flops {}
  foreach inst [dict get $domain_flops $clock] {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $indices]
  set total [llength $flops]
  for {set i 0} {$i < $count} {incr i} {
    set strip [lrange $flops [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
    set order {}
    foreach flop [concat $down $up] {
      lappend order [lindex $flop 0]
    }
    # A chain may not end on a synchronizer's first stage, so such a flop moves to the start of the chain. Moved one
    # place up, as before, a second first stage behind it became the end (chain 2 of the IHP block in run signoff-6).
    for {set moves 0} {$moves < [llength $order] && [[lindex $order end] getName] in $first_stages} {incr moves} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    if {[[lindex $order end] getName] in $first_stages} {
      error "scan chain [lindex $indices $i] holds only synchronizer first stages"
    }
    dict set chains [lindex $indices $i] $order
  }
}

# STITCH
# The scan outputs are tied low in the RTL: each tie is cut, and the chain's end drives the port through a buffer.
set buffer_master [[ord::get_db] findMaster [lindex $port_buffer 0]]
dict for {index order} $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $in_net
  }
  set previous [odb::dbNet_create $block "scan_chain_${index}_in"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$buffer findITerm [lindex $port_buffer 1]] connect $in_net
  [$buffer findITerm [lindex $port_buffer 2]] connect $previous
  lassign [[lindex $order 0] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach inst $order {
    [$inst findITerm $scan_data_pin] connect $previous
    set previous [[$inst findITerm $scan_out_pin] getNet]
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  set out_net [odb::dbNet_create $block "scan_chain_${index}_out"]
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm [lindex $port_buffer 1]] connect $previous
  [$buffer findITerm [lindex $port_buffer 2]] connect $out_net
  lassign [[lindex $order end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # Ties and buffers left without a load are removed.
  while {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set driver [[lindex [$tie_net getITerms] 0] getInst]
    set input [$driver findITerm A]
    set next [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
    set tie_net $next
  }
  puts "SCAN chain $index: [llength $order] flops, [dict get $domain_of [[lindex $order 0] getName]], ends on [[lindex $order end] getName]"
}
puts "SCAN synchronizer first stages: [llength $first_stages]"
