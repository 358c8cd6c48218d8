proc stack_levels {box} {
  if {[$box isVia]} {
    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
    return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
  }
  set level [[$box getTechLayer] getRoutingLevel]
  return [list $level $level]
}

# power via stacks of a special wire by place: their single-cut vias and the small patches on
# their levels, apart from the via arrays where straps cross
proc power_stacks {swire} {
  set patch_limit [ord::microns_to_dbu 1.0]
  set array_limit [ord::microns_to_dbu 0.2]
  set stacks {}
  foreach box [$swire getWires] {
    lassign [stack_levels $box] bottom top
    if {$bottom < 2 || $top > 9 || ($top == $bottom && ($bottom < 3 || $bottom > 8))} continue
    if {[$box isVia]} {
      if {[$box getDX] > $array_limit && [$box getDY] > $array_limit} continue
      set place [$box getViaXY]
    } elseif {[$box getDX] < $patch_limit && [$box getDY] < $patch_limit} {
      set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      continue
    }
    dict lappend stacks $place $box
  }
  return $stacks
}

# macros narrower than two M9 strap pitches, which one strap of each net crosses at most
proc narrow_macros {} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set tracks [[$block findTrackGrid $m7] getGridX]
  set strap_pitch [expr {2 * 51 * ([lindex $tracks 1] - [lindex $tracks 0])}]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getWidth] < 2 * $strap_pitch} {
      lappend found $inst
    }
  }
  return $found
}
