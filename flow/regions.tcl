# REGIONS
# Each entry is a name, its box as shares of the core (west, south, east, north) and the register name patterns
# that it holds. Only registers are assigned, since synthesis leaves the logic without unit names, and the logic
# then follows its registers. The regions are fences for the placer.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
foreach {name box patterns} $place_regions {
  lassign $box west south east north
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region \
    [expr {[$core xMin] + int($west * $core_width)}] [expr {[$core yMin] + int($south * $core_height)}] \
    [expr {[$core xMin] + int($east * $core_width)}] [expr {[$core yMin] + int($north * $core_height)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![string match *_reg $inst_name] && ![string match *_reg* $inst_name]} continue
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
        break
      }
    }
  }
  set box_area [expr {($east - $west) * ($north - $south) * $core_width * $core_height}]
  puts [format "REGION %s %d registers, %.1f%% of its box" $name $count [expr {100.0 * $area / $box_area}]]
}
