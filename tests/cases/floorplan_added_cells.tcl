# flops added at the core's corner until cells and macros fill the core two points over the limit
set block [ord::get_db_block]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster DFFHQNx3_ASAP7_75t_L]
if {$master eq "NULL"} {
  error "no DFFHQNx3_ASAP7_75t_L master"
}

set filled 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    set filled [expr {$filled + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
}
set target [expr {($::env(UTILIZATION_LIMIT) + 2) / 100.0 * [$core dx] * [$core dy]}]
set size [expr {double([$master getWidth]) * [$master getHeight]}]

set count 0
while {$filled <= $target} {
  set inst [odb::dbInst_create $block $master utilization_fill_$count]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
  set filled [expr {$filled + $size}]
  incr count
}
puts "added $count DFFHQNx3_ASAP7_75t_L cells"
