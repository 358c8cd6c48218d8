foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
if {[info exists ::env(CHECK_MUTATION)] && $::env(CHECK_MUTATION) ne ""} {
  source $::env(CHECK_MUTATION)
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set report [open $::env(CHECK_REPORT) w]

proc result {name ok detail} {
  global failures report
  set line [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  puts $line
  puts $report $line
  if {!$ok} {
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc rect_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# flow settings, the released block's first and a level's own after them
set settings {}
foreach file $::env(FLOW_CONFIG) {
  set config [open $file]
  while {[gets $config line] >= 0} {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}

# utilization
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_limit $::env(UTILIZATION_LIMIT)
result utilization [expr {$utilization <= $utilization_limit}] [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; limit %s%%)" \
  $utilization [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$core_area / 1e6}] $utilization_limit]

# macros: count, orientation and keep-outs
# a level may turn either row of data macros upside down
# A level with one macro a way (DATA_CHANNELS) has a column a way pair, each column mirrored or not.
set one_macro_a_way [dict exists $settings DATA_CHANNELS]
set data_planned {}
foreach row {south north} ways {{hot_w[02]|vic_w0} {hot_w[13]|vic_w1}} {
  set key [expr {$row eq "south" ? "DATA_SOUTH_FLIP" : "DATA_NORTH_FLIP"}]
  set flipped [expr {[dict exists $settings $key] && [dict get $settings $key]}]
  if {$one_macro_a_way} {
    foreach way [split [string map {{[02]} {0 2} {[13]} {1 3}} $ways] |] mirror [dict get $settings DATA_MIRRORED] {
      foreach name $way {
        set name [expr {[string is integer $name] ? "hot_w$name" : $name}]
        lappend data_planned "u_${name}\[./\]u_ram\$" 1 [expr {$flipped ? ($mirror ? "R180" : "MX") : ($mirror ? "MY" : "R0")}]
      }
    }
  } else {
    lappend data_planned "u_($ways)_lo\[./\]u_ram\$" 3 [expr {$flipped ? "R180" : "MY"}]
    lappend data_planned "u_($ways)_hi\[./\]u_ram\$" 3 [expr {$flipped ? "MX" : "R0"}]
  }
}
set planned [concat $data_planned {
  {u_pipe[./]u_(hot|vic)_tag[./]u_ram$} 2 R0
  {u_park[./]u_desc[./]u_ram$} 1 R0
  {u_wb[./]u_data\d[./]u_ram$} 4 MY
}]
set matched 0
foreach {pattern count orientation} $planned {
  set found [lmap inst $macros {expr {[regexp $pattern [$inst getName]] ? $inst : [continue]}}]
  set wrong [lmap inst $found {expr {[$inst getOrient] ne $orientation ? [$inst getName] : [continue]}}]
  result orientation [expr {[llength $found] == $count && [llength $wrong] == 0}] \
    "$pattern: [llength $found] of $count, $orientation expected, wrong: [join $wrong {, }]"
  incr matched [llength $found]
}
set macro_total [expr {$one_macro_a_way ? 13 : 19}]
result macro_count [expr {$matched == [llength $macros] && $matched == $macro_total}] "$matched planned of [llength $macros] macros"

# the south row holds hot ways 0 and 2 and victim way 0, and the north row the other way of each
# column. The released rows stand 4.32 um above the core edge and 4 um apart, and a level may set
# its own; each row's bottom is on the 2.16 um grid of the macros' origins.
proc on_grid {value} {
  return [expr {round(ceil($value / 2.16 - 1e-6) * 2.16 * 1000) / 1000.0}]
}
set south_channel [expr {[dict exists $settings DATA_SOUTH_CHANNEL] ? [dict get $settings DATA_SOUTH_CHANNEL] : 4.32}]
set row_gap [expr {[dict exists $settings DATA_ROW_GAP] ? [dict get $settings DATA_ROW_GAP] : 4.0}]
set south_um [on_grid [expr {[um [$core yMin]] + $south_channel}]]
set north_um [on_grid [expr {$south_um + 84.0 + $row_gap}]]
set south_row [lmap inst $macros {expr {[regexp {u_(hot_w[02]|vic_w0)(_lo|_hi)?[./]u_ram$} [$inst getName]] ? $inst : [continue]}}]
set north_row [lmap inst $macros {expr {[regexp {u_(hot_w[13]|vic_w1)(_lo|_hi)?[./]u_ram$} [$inst getName]] ? $inst : [continue]}}]
set south_y [ord::microns_to_dbu $south_um]
set north_y [ord::microns_to_dbu $north_um]
# a flipped macro's origin may sit less than one M4 pitch above its row, so that its pins stay on track
set pitch [ord::microns_to_dbu 0.048]
set off [lmap inst $south_row {expr {[[$inst getBBox] yMin] >= $south_y && [[$inst getBBox] yMin] < $south_y + $pitch ? [continue] : [$inst getName]}}]
lappend off {*}[lmap inst $north_row {expr {[[$inst getBBox] yMin] >= $north_y && [[$inst getBBox] yMin] < $north_y + $pitch ? [continue] : [$inst getName]}}]
foreach {south north} {hot_w0 hot_w1 hot_w2 hot_w3 vic_w0 vic_w1} {
  set half [expr {$one_macro_a_way ? "" : "_lo"}]
  set below [$block findInst "u_banks.u_${south}${half}.u_ram"]
  set above [$block findInst "u_banks.u_${north}${half}.u_ram"]
  if {$below eq "NULL" || $above eq "NULL" || [[$below getBBox] xMin] != [[$above getBBox] xMin]} {
    lappend off "$south and $north not in one column"
  }
}
set row_count [expr {$one_macro_a_way ? 3 : 6}]
result data_block_rows [expr {[llength $south_row] == $row_count && [llength $north_row] == $row_count && [llength $off] == 0}] \
  [format "south row %.2f um and north row %.2f um above the core edge, ways paired in columns, off: %s" \
    [expr {$south_um - [um [$core yMin]]}] [expr {$north_um - [um [$core yMin]]}] [join $off {, }]]

set halo_x [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_Y]]
set keepouts {}
foreach inst $macros {
  lassign [rect_of [$inst getBBox]] x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}
set hard [lmap blockage [$block getBlockages] {rect_of [$blockage getBBox]}]
set eco [$block findRegion eco_region]
set eco_rect {}
if {$eco ne "NULL"} {
  set eco_rect [rect_of [lindex [$eco getBoundaries] 0]]
}
set intruders {}
set eco_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$master isFiller]} continue
  set rect [rect_of [$inst getBBox]]
  foreach area [concat $keepouts $hard] {
    if {[overlap $rect $area]} {
      lappend intruders [$inst getName]
      break
    }
  }
  if {$eco ne "NULL" && [overlap $rect $eco_rect]} {
    lassign $rect x0 y0 x1 y1
    lassign $eco_rect ex0 ey0 ex1 ey1
    set eco_cells [expr {$eco_cells + double(min($x1, $ex1) - max($x0, $ex0)) * (min($y1, $ey1) - max($y0, $ey0))}]
  }
}
result keepouts [expr {[llength $intruders] == 0}] "[llength $keepouts] halos, [llength $hard] hard blockages; cells inside: [llength $intruders] [lrange $intruders 0 4]"
if {$eco eq "NULL"} {
  result eco_region 0 "no eco region"
} else {
  lassign $eco_rect ex0 ey0 ex1 ey1
  set eco_area [expr {double($ex1 - $ex0) * ($ey1 - $ey0)}]
  set density [expr {100.0 * $eco_cells / $eco_area}]
  set limit [dict get $settings ECO_MAX_DENSITY]
  set spares [llength [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]]
  set spares_inside [llength [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] && [overlap [rect_of [$inst getBBox]] $eco_rect] ? $inst : [continue]}}]]
  result eco_region [expr {$density <= $limit && $eco_area >= 1.8e9 && $spares > 0 && $spares_inside == $spares}] \
    [format "%.0f um2 at %.1f%% (limit %s%%), %d of %d spare cells inside" [expr {$eco_area / 1e6}] $density $limit $spares_inside $spares]
}

# cell density of the bands beside the data block and of the strip at each pin edge
# Only a level that sets a limit measures them. The rows of the spare pool's own region serve the
# pool alone, so they and its members stay out of the figures; a region of registers placed by plan
# counts with its members.
if {[dict exists $settings BAND_DENSITY_LIMIT]} {
  set band_limit [dict get $settings BAND_DENSITY_LIMIT]
  set strip_depth [ord::microns_to_dbu 10.8]
  set data_macros [lmap inst $macros {expr {[regexp {u_(hot|vic)_w\d(_lo|_hi)?[./]u_ram$} [$inst getName]] ? $inst : [continue]}}]
  set data_x0 [tcl::mathfunc::min {*}[lmap inst $data_macros {[$inst getBBox] xMin}]]
  set data_x1 [tcl::mathfunc::max {*}[lmap inst $data_macros {[$inst getBBox] xMax}]]
  lassign [rect_of $core] cx0 cy0 cx1 cy1
  set areas [list \
    "west band" [list $cx0 $cy0 $data_x0 $cy1] \
    "east band" [list $data_x1 $cy0 $cx1 $cy1] \
    "west strip" [list $cx0 $cy0 [expr {$cx0 + $strip_depth}] $cy1] \
    "east strip" [list [expr {$cx1 - $strip_depth}] $cy0 $cx1 $cy1] \
    "north strip" [list $cx0 [expr {$cy1 - $strip_depth}] $cx1 $cy1]]

  set reserved {}
  set members {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || [$group getName] ne "eco_spares"} continue
    foreach box [$region getBoundaries] {
      lappend reserved [rect_of $box]
    }
    foreach inst [$group getInsts] {
      dict set members [$inst getName] 1
    }
  }
  set hard_blocks [lmap blockage [$block getBlockages] {
    expr {[$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100 ? [rect_of [$blockage getBBox]] : [continue]}
  }]

  foreach {name area} $areas {
    lassign $area ax0 ay0 ax1 ay1
    set row_area 0.0
    foreach row [$block getRows] {
      lassign [rect_of [$row getBBox]] rx0 ry0 rx1 ry1
      if {$ry1 <= $ay0 || $ry0 >= $ay1 || $rx1 <= $ax0 || $rx0 >= $ax1} continue
      set x0 [expr {max($rx0, $ax0)}]
      set x1 [expr {min($rx1, $ax1)}]
      set cuts {}
      foreach cut [concat $hard_blocks $reserved] {
        lassign $cut bx0 by0 bx1 by1
        if {$by1 > $ry0 && $by0 < $ry1 && $bx1 > $x0 && $bx0 < $x1} {
          lappend cuts [list [expr {max($bx0, $x0)}] [expr {min($bx1, $x1)}]]
        }
      }
      set free [expr {$x1 - $x0}]
      set reach $x0
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut c0 c1
        set c0 [expr {max($c0, $reach)}]
        if {$c1 > $c0} {
          set free [expr {$free - ($c1 - $c0)}]
          set reach $c1
        }
      }
      set row_area [expr {$row_area + double($free) * ($ry1 - $ry0)}]
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK" || [$master isFiller] || [dict exists $members [$inst getName]]} continue
      if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} continue
      lassign [rect_of [$inst getBBox]] x0 y0 x1 y1
      if {$x1 <= $ax0 || $x0 >= $ax1 || $y1 <= $ay0 || $y0 >= $ay1} continue
      set cell_area [expr {$cell_area + double(min($x1, $ax1) - max($x0, $ax0)) * (min($y1, $ay1) - max($y0, $ay0))}]
    }
    if {$row_area <= 0} {
      result band_density 0 "$name: no rows"
      continue
    }
    set density [expr {100.0 * $cell_area / $row_area}]
    result band_density [expr {$density <= $band_limit}] [format "%s %.1f%% (cells %.0f um2 on %.0f um2 of rows, %.2f to %.2f by %.2f to %.2f um; limit %s%%)" \
      $name $density [expr {$cell_area / 1e6}] [expr {$row_area / 1e6}] [um $ax0] [um $ax1] [um $ay0] [um $ay1] $band_limit]
  }
}

# pin sides and layers
set misplaced {}
set counts {west 0 east 0 north 0}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [expr {[string match tcp_* $name] ? "west" : [string match dma_* $name] ? "east" : "north"}]
  set layers [expr {$side eq "north" ? "M5" : "M4 M6"}]
  set ok 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      switch $side {
        west {set ok [expr {[$box xMin] == [$die xMin]}]}
        east {set ok [expr {[$box xMax] == [$die xMax]}]}
        north {set ok [expr {[$box yMax] == [$die yMax]}]}
      }
      set ok [expr {$ok && $layer in $layers}]
    }
  }
  if {$ok} {
    dict incr counts $side
  } else {
    lappend misplaced $name
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] "$counts; misplaced: [llength $misplaced] [lrange $misplaced 0 4]"

# routing layers
set max_layer [dict get $settings MAX_ROUTING_LAYER]
result max_signal_layer [expr {$max_layer eq "M7"}] "MAX_ROUTING_LAYER $max_layer"
set m7 [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set reserved [lsort -integer -unique $reserved]
set expected [lmap index [lsearch -all $tracks *] {expr {$index % 3 == 1 ? [lindex $tracks $index] : [continue]}}]
result m7_reserved [expr {$reserved eq $expected}] "[llength $reserved] full-height M7 blockages on [llength $expected] reserved of [llength $tracks] tracks"

set m7_rects [lmap x $reserved {list [expr {$x - 16}] [$die yMin] [expr {$x + 16}] [$die yMax]}]
set on_reserved 0
set power_vias 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      lassign [$box getViaXY] vx vy
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer ne $m7} continue
        incr power_vias
        set rect [list [expr {$vx + [$shape xMin]}] [expr {$vy + [$shape yMin]}] [expr {$vx + [$shape xMax]}] [expr {$vy + [$shape yMax]}]]
        set x [expr {([lindex $rect 0] + [lindex $rect 2]) / 2}]
        set index [lsearch -sorted -integer -bisect $reserved $x]
        foreach near [lrange $reserved [expr {max($index, 0)}] [expr {$index + 1}]] {
          if {[overlap $rect [list [expr {$near - 16}] [$die yMin] [expr {$near + 16}] [$die yMax]]]} {
            incr on_reserved
          }
        }
      }
    }
  }
}
result m7_power_vias [expr {$on_reserved == 0 && $power_vias > 0}] "$on_reserved of $power_vias power vias on M7 touch a reserved track"

# scan chains: traced in the netlist, through repair buffers, delay cells and inverters, and compared with the flow's list
proc scan_successors {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list inst $inst]
    } elseif {$depth < 40 && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_successors $output [expr {$depth + 1}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  return $found
}
set listed {}
set chain -1
set file [open $::env(SCAN_CHAINS)]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+)} $line -> chain]} {
    dict set listed $chain {}
  } elseif {[string trim $line] ne ""} {
    dict lappend listed $chain [string trim $line]
  }
}
close $file
set scan_flops [llength [lmap inst [$block getInsts] {expr {[regexp {^SDF} [[$inst getMaster] getName]] ? $inst : [continue]}}]]
set lengths {}
set traced_total 0
set chain_faults {}
set chain 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$scan_in getNet]
  set order {}
  set fault ""
  while {$fault eq ""} {
    set next [lsearch -all -inline -index 0 [scan_successors $net 0] inst]
    set ports [lsearch -all -inline -index 0 [scan_successors $net 0] port]
    if {[lsearch -exact -index 1 $ports "scan_out\[$chain\]"] >= 0 && [llength $next] == 0} {
      break
    }
    if {[llength $next] != 1} {
      set fault "[llength $next] scan inputs after [$net getName]"
      break
    }
    set inst [lindex $next 0 1]
    lappend order [$inst getName]
    set net [[$inst findITerm QN] getNet]
    if {[llength $order] > $scan_flops} {
      set fault "loop"
    }
  }
  if {$fault eq "" && [regexp {u_(core|reg)_reset[./]sync_stage1} [lindex $order end]]} {
    set fault "ends on [lindex $order end]"
  }
  if {$fault eq "" && [dict exists $listed $chain] && [dict get $listed $chain] ne $order} {
    set fault "differs from the flow's list"
  }
  if {$fault ne ""} {
    lappend chain_faults "chain $chain: $fault"
  }
  lappend lengths [llength $order]
  incr traced_total [llength $order]
  incr chain
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result scan_chains [expr {$chain == 16 && [llength $chain_faults] == 0 && $traced_total == $scan_flops}] \
  "$chain chains, $traced_total of $scan_flops scan flops; [join $chain_faults {; }]"
result scan_balance [expr {$longest <= 1.10 * $shortest}] "lengths $shortest to $longest"

close $report
if {$failures} {
  puts "floorplan targets: $failures failed"
  exit 1
}
puts "floorplan targets: all passed"
