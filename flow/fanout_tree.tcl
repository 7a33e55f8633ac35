# FANOUT TREES BUILT FOR TIMING
# Design repair buffers a net over the fanout limit along its Steiner tree, which on IHP (limit 8) gave the core
# reset chains of up to twelve buf_1 and 4.4 ns from the reset synchronizer to the equalizer (run lp13-5). Here the
# buffer tree below a driver is taken out and built again from the leaves up: each buffer drives at most `fanout`
# pins, found by halving the loads across the longer side of their box, and sits at the mean place of what it
# drives. The setup repair that follows in the stage then sizes it and takes critical loads nearer the root.

# Buffers and loads of the tree below a driver pin, looked through the buffers: {buffer names} {load pin names}
proc fanout_tree_members {driver_pin buffer_pattern} {
  set buffers {}
  set loads {}
  set queue [list $driver_pin]
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[string match $buffer_pattern [get_property $cell ref_name]]} {
        lappend buffers [get_full_name $cell]
        lappend queue [get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend loads [get_full_name $load]
      }
    }
  }
  return [list $buffers $loads]
}

# Groups of at most `size` items {x y payload}, by recursive halving across the longer side of their box
proc fanout_tree_groups {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat [fanout_tree_groups [lrange $items 0 [expr {$first - 1}]] $size] \
            [fanout_tree_groups [lrange $items $first end] $size]]
}

# Builds the tree below driver_pin again. Loads named in `direct` stay on the driver's net. Returns
# {buffers removed} {loads} {buffers made} {levels}.
proc build_fanout_tree {driver_pin buffer_pattern fanout leaf_cell trunk_cell prefix {direct {}}} {
  set block [ord::get_db_block]
  lassign [fanout_tree_members $driver_pin $buffer_pattern] buffers loads
  set items {}
  set direct_iterms {}
  foreach name $loads {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL"} {
      error "fanout tree: load $name is not an instance pin"
    }
    if {[lsearch -exact $direct $name] >= 0} {
      lappend direct_iterms $iterm
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $x $y $iterm]
  }
  set driver_iterm [sta::sta_to_db_pin $driver_pin]
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  set driver_net [$driver_iterm getNet]
  foreach iterm $direct_iterms {
    if {[$iterm getNet] ne $driver_net} {
      $iterm disconnect
      $iterm connect $driver_net
    }
  }
  set level 0
  set made 0
  while {[llength $items] + [llength $direct_iterms] > $fanout} {
    incr level
    set master [[ord::get_db] findMaster [expr {$level == 1 ? $leaf_cell : $trunk_cell}]]
    if {$master eq "NULL"} {
      error "fanout tree: no cell [expr {$level == 1 ? $leaf_cell : $trunk_cell}]"
    }
    set next {}
    set index 0
    foreach group [fanout_tree_groups $items $fanout] {
      set name ${prefix}_${level}_$index
      incr index
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
      }
      set input ""
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $net
        } else {
          set input $iterm
        }
      }
      $input connect $driver_net
      lappend next [list $x $y $input]
      incr made
    }
    set items $next
  }
  return [list [llength $buffers] [llength $loads] $made $level]
}

# Rebuilds every tree of more than min_loads loads that a register's output reaches through at most three cells
# of logic, deepest first, so that a rebuilt tree's driver stays on its parent tree's driver net. Registers and
# clock gates end the search.
proc build_fanout_trees {register min_loads fanout leaf_cell trunk_cell buffer_pattern gate_pattern} {
  set registers [dict create]
  foreach cell [all_registers] {
    dict set registers [get_full_name $cell] 1
  }
  set frontier [get_pins $register/Q]
  if {![llength $frontier]} {
    error "fanout tree: no register $register"
  }
  set roots {}
  set seen [dict create]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach pin $frontier {
      if {[get_nets -quiet -of_objects $pin] eq ""} continue
      set loads [lindex [fanout_tree_members $pin $buffer_pattern] 1]
      if {[llength $loads] > $min_loads} {
        lappend roots [list $depth [get_full_name $pin] $loads]
      }
      foreach name $loads {
        set cell [get_cells -of_objects [get_pins $name]]
        set cell_name [get_full_name $cell]
        if {[dict exists $registers $cell_name] || [dict exists $seen $cell_name]
            || [string match $gate_pattern [get_property $cell ref_name]]} continue
        dict set seen $cell_name 1
        lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
    set frontier $next
  }
  set root_cells {}
  foreach root $roots {
    lappend root_cells [get_full_name [get_cells -of_objects [get_pins [lindex $root 1]]]]
  }
  set index 0
  foreach root [lsort -integer -decreasing -index 0 $roots] {
    lassign $root depth driver loads
    set direct {}
    foreach name $loads {
      if {[lsearch -exact $root_cells [get_full_name [get_cells -of_objects [get_pins $name]]]] >= 0} {
        lappend direct $name
      }
    }
    lassign [build_fanout_tree [get_pins $driver] $buffer_pattern $fanout $leaf_cell $trunk_cell \
               fanout_tree_$index $direct] removed count made levels
    puts "FANOUT TREE $driver: $count loads ([llength $direct] on the driver), $removed buffers removed, $made made in $levels levels"
    incr index
  }
}
