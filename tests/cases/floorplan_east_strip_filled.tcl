# flops stacked along the east core edge, half the area of the strip beside the dma pins, as if
# the band's logic had all been pushed against the pins
set block [ord::get_db_block]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster DFFHQNx3_ASAP7_75t_L]
if {$master eq "NULL"} {
  error "no DFFHQNx3_ASAP7_75t_L master"
}

set strip_area [expr {double([ord::microns_to_dbu 10.8]) * [$core dy]}]
set size [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {int(ceil(0.5 * $strip_area / $size))}]
set x [expr {[$core xMax] - [$master getWidth]}]
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $master band_fill_$index]
  $inst setLocation $x [expr {[$core yMin] + $index * ([$core dy] - [$master getHeight]) / $count}]
  $inst setPlacementStatus PLACED
}
puts "added $count DFFHQNx3_ASAP7_75t_L cells"
