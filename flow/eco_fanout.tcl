# Nets at the ECO's cells that drive more pins than the fanout limit are split: the excess loads, the ECO's own
# first and then the farthest from the driver (lsort is stable), move behind a buffer placed at their mean. repair_design cannot
# do it here, because it stops on a net that also feeds a held cell (RSZ-3006).
proc split_fanout {prefix limit buffer_cell} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [string match clknet* [$net getName]]} continue
    set driver NULL
    set loads {}
    set touched 0
    foreach iterm [$net getITerms] {
      if {[string match ${prefix}_* [[$iterm getInst] getName]]} {
        set touched 1
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {!$touched || $driver eq "NULL" || [llength $loads] <= $limit} continue
    lassign [$driver getLocation] driver_x driver_y
    set ranked {}
    foreach iterm $loads {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set own [string match ${prefix}_* [$inst getName]]
      lappend ranked [list $own [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
    }
    set ranked [lsort -decreasing -real -index 1 $ranked]
    set ranked [lsort -decreasing -integer -index 0 $ranked]
    set moved [lrange $ranked 0 [expr {[llength $loads] - $limit}]]
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach item $moved {
      set iterm [lindex $item 2]
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre [list [ord::dbu_to_microns [expr {round($sum_x / [llength $pins])}]] \
                     [ord::dbu_to_microns [expr {round($sum_y / [llength $pins])}]]]
    incr count
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins [get_pins $pins] \
      -location $centre -buffer_name ${prefix}_split_$count -net_name ${prefix}_split_$count
    puts "ECO: [llength $pins] of [llength $loads] loads of [$net getName] behind ${prefix}_split_$count"
  }
  return $count
}
