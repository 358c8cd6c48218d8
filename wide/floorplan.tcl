set block [ord::get_db_block]
set core [$block getCoreArea]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# macro origins keep the M4 pins on track and the bottom on a row: 2.16 um is the
# least common multiple of the 0.048 um M4 pitch and the 0.27 um row height
set y_grid 2.16
proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0}]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# data block: one column a way pair, the south way below the north one, and a channel on the pin
# side of each column. A mirrored column has its pins on its east edge.
set columns {{hot_w0 hot_w1} {hot_w2 hot_w3} {vic_w0 vic_w1}}
set channels $::env(DATA_CHANNELS)
set mirrored $::env(DATA_MIRRORED)
set west_band $::env(WEST_BAND_WIDTH)
set back_gap [expr {2 * $::env(MACRO_ROWS_HALO_X)}]
set strip $::env(PIN_STRIP_WIDTH)
set row_gap $::env(DATA_ROW_GAP)
set south_channel $::env(DATA_SOUTH_CHANNEL)

set data_macros [macros_matching {u_(hot|vic)_w\d[./]u_ram$}]
if {[llength $data_macros] != 6} {
  utl::error FLW 910 "expected 6 data macros, found [llength $data_macros]"
}
lassign [macro_size [lindex $data_macros 0]] data_width data_height
set row_y(south) [snap [expr {$core_y0 + $south_channel}] $y_grid]
set row_y(north) [snap [expr {$row_y(south) + $data_height + $row_gap}] $y_grid]
set block_y1 [expr {$row_y(north) + $data_height}]

# The read pins lie in a macro's lowest 37 um and the write data with address and control above
# them. A flipped row turns its read pins to the top.
foreach row {south north} {
  set flip($row) $::env(DATA_[string toupper $row]_FLIP)
}

set block_x0 [snap [expr {$core_x0 + $west_band}] 0.054]
set x $block_x0
set gaps {}
set strips {}
set column_x {}
foreach ways $columns channel $channels mirror $mirrored {
  if {$mirror} {
    set macro_x $x
    set pin_x [expr {$x + $data_width}]
    set strip_box [list $pin_x [expr {$pin_x + $strip}]]
    set x [expr {$x + $data_width + $channel}]
  } else {
    set macro_x [snap [expr {$x + $channel}] 0.054]
    set pin_x $macro_x
    set strip_box [list [expr {$pin_x - $strip}] $pin_x]
    set x [expr {$macro_x + $data_width + $back_gap}]
  }
  lappend column_x [list $macro_x $mirror]
  foreach way $ways row {south north} {
    set orientation [expr {$flip($row) ? ($mirror ? "R180" : "MX") : ($mirror ? "MY" : "R0")}]
    place [macros_matching "u_${way}\[./\]u_ram\$"] $macro_x $row_y($row) $orientation
    lappend strips [list [lindex $strip_box 0] $row_y($row) [lindex $strip_box 1] [expr {$row_y($row) + $data_height}]]
  }
}
set block_x1 [expr {$x - ([lindex $mirrored end] ? 0 : $back_gap)}]
utl::info FLW 912 [format "data block %.2f to %.2f, rows at %.2f and %.2f" $block_x0 $block_x1 $row_y(south) $row_y(north)]

# Beside each pin edge a strip is kept free of cells, so that the nets that cannot leave the
# pins straight west turn onto the vertical layers there.
foreach box $strips {
  lappend gaps $box
}

# west band: parked queue flush south, tag SRAMs on either side of the row gap, backs to the
# block; the response and update registers lie west of them by the tcp pins
set west_x1 [expr {$block_x0 - $back_gap}]
set park [macros_matching {u_park[./]u_desc[./]u_ram$}]
set hot_tag [macros_matching {u_pipe[./]u_hot_tag[./]u_ram$}]
set vic_tag [macros_matching {u_pipe[./]u_vic_tag[./]u_ram$}]
set tag_x $::env(TAG_X)
lassign [macro_size $hot_tag] width height
lassign [macro_size $vic_tag] vic_width vic_height
# Tags on either side of the row gap leave the registers' buses to and from the block one narrow
# opening at the row gap; stacked under the north edge they leave the band below them open.
if {[info exists ::env(TAGS_NORTH)] && $::env(TAGS_NORTH)} {
  set vic_tag_y [expr {floor(($core_y1 - $vic_height) / $y_grid) * $y_grid}]
  set hot_tag_y [expr {$vic_tag_y - $y_grid * ceil($height / $y_grid)}]
} else {
  set hot_tag_y [expr {floor(($row_y(south) + $data_height - $height) / $y_grid) * $y_grid}]
  set vic_tag_y $row_y(north)
}
place $hot_tag [expr {$core_x0 + $tag_x}] $hot_tag_y R0
place $vic_tag [expr {$core_x0 + $tag_x}] $vic_tag_y R0
lassign [macro_size $park] width height
place $park [expr {$west_x1 - $width}] $core_y0 R0

# east band: write-back column, pins east toward the dma ports, open level with the row gap
set east_x0 [expr {$block_x1 + $back_gap}]
set wb_macros [macros_matching {u_wb[./]u_data\d[./]u_ram$}]
set y $core_y0
foreach inst $wb_macros {
  lassign [macro_size $inst] width height
  if {$y < $row_y(north) && $y + $height > $row_y(south) + $data_height} {
    set y $row_y(north)
  }
  place $inst $east_x0 $y MY
  set y [snap [expr {$y + $height}] $y_grid]
}
set wb_x1 [expr {$east_x0 + $width}]
set wb_y1 [expr {$y - $y_grid}]

# rows cut out of an area, so that no tap or end cap lands there and no row runs far from a tap
proc cut_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set left [ord::microns_to_dbu $x0]
  set right [ord::microns_to_dbu $x1]
  set bottom [ord::microns_to_dbu $y0]
  set top [ord::microns_to_dbu $y1]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} continue
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set sites [expr {($left - $origin_x) / $width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $sites $width
    }
    set start [expr {$origin_x + (($right - $origin_x + $width - 1) / $width) * $width}]
    set sites [expr {($row_end - $start) / $width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_e $site $start $origin_y $orient HORIZONTAL $sites $width
    }
  }
}

# The row gap carries the write records across the block, so a level may keep cells out of it.
if {!$::env(DATA_ROW_GAP_ROWS)} {
  set row_gap_box [list $block_x0 [expr {$row_y(south) + $data_height}] $block_x1 $row_y(north)]
  if {[info exists ::env(CUT_ROW_GAP)] && $::env(CUT_ROW_GAP)} {
    cut_rows_in {*}$row_gap_box
  }
  lappend gaps $row_gap_box
}
# Channel mouths: where a channel meets the row gap the nets turn between the gap and the channel,
# so a level may keep cells out of the channel for a depth above and below the gap.
set mouth_depth [expr {[info exists ::env(WIDE_MOUTH_DEPTH)] ? $::env(WIDE_MOUTH_DEPTH) : 0}]
if {$mouth_depth > 0} {
  foreach column $column_x channel $channels {
    lassign $column macro_x mirror
    if {$mirror} {
      set x0 [expr {$macro_x + $data_width}]
      set x1 [expr {$x0 + $channel}]
    } else {
      set x1 $macro_x
      set x0 [expr {$macro_x - $channel}]
    }
    set mouth [list $x0 [expr {$row_y(south) + $data_height - $mouth_depth}] $x1 [expr {$row_y(north) + $mouth_depth}]]
    if {[info exists ::env(CUT_MOUTHS)] && $::env(CUT_MOUTHS)} {
      cut_rows_in {*}$mouth
    }
    lappend gaps $mouth
  }
}
if {!$::env(DATA_SOUTH_CHANNEL_ROWS) && $row_y(south) > $core_y0} {
  lappend gaps [list $block_x0 $core_y0 $block_x1 $row_y(south)]
}

# behind the side columns only where a data row faces them
set data_rows [list [list $row_y(south) [expr {$row_y(south) + $data_height}]] [list $row_y(north) $block_y1]]
foreach inst $wb_macros {
  set box [$inst getBBox]
  foreach range $data_rows {
    set y0 [expr {max([um [$box yMin]], [lindex $range 0])}]
    set y1 [expr {min([um [$box yMax]], [lindex $range 1])}]
    if {$y1 > $y0} {
      lappend gaps [list $block_x1 $y0 $east_x0 $y1]
    }
  }
}

foreach gap $gaps {
  lassign $gap x0 y0 x1 y1
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# eco region beside the write-back macros, density capped
set eco_area 2000.0
set eco_x0 [expr {$wb_x1 + 1.0}]
set eco_y0 $core_y0
set eco_y1 $wb_y1
set eco_x1 [expr {$eco_x0 + $eco_area / ($eco_y1 - $eco_y0)}]
create_blockage -region [list $eco_x0 $eco_y0 $eco_x1 $eco_y1] -max_density $::env(ECO_MAX_DENSITY)
utl::info FLW 911 [format "eco region %.2f %.2f %.2f %.2f" $eco_x0 $eco_y0 $eco_x1 $eco_y1]

source $::env(FLOW_SCRIPTS)/register_regions.tcl
