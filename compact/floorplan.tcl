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

# data block: three way-pairs a row, each low half mirrored so its pins face the channel
set channel $::env(DATA_PAIR_CHANNEL)
# the victim pair, next to the east band, may take a wider channel
set channels [list $channel $channel [expr {[info exists ::env(DATA_EAST_CHANNEL)] ? $::env(DATA_EAST_CHANNEL) : $channel}]]
set back_gap [expr {2 * $::env(MACRO_ROWS_HALO_X)}]
set row_gap $::env(DATA_ROW_GAP)
set south_channel $::env(DATA_SOUTH_CHANNEL)

# The gather ORs the read data of ways 0 and 1, of ways 2 and 3 and of the two victim ways
# first, so each such pair shares a column, and a column sends one 256-bit result along the
# rows instead of the read data of two ways.
set south_ways {hot_w0 hot_w2 vic_w0}
set north_ways {hot_w1 hot_w3 vic_w1}
set low_halves [macros_matching {u_(hot|vic)_w\d_lo[./]u_ram$}]
set high_halves [macros_matching {u_(hot|vic)_w\d_hi[./]u_ram$}]
if {[llength $low_halves] != 6 || [llength $high_halves] != 6} {
  utl::error FLW 910 "expected 6 low and 6 high data macros, found [llength $low_halves] and [llength $high_halves]"
}
lassign [macro_size [lindex $low_halves 0]] data_width data_height
set pair_x {}
set x 0.0
foreach width $channels {
  lappend pair_x $x
  set x [expr {$x + 2 * $data_width + $width + $back_gap}]
}
set block_width [expr {$x - $back_gap}]
set block_x0 [snap [expr {$core_x0 + ($core_x1 - $core_x0 - $block_width) / 2}] 0.054]
set row_y(south) [snap [expr {$core_y0 + $south_channel}] $y_grid]
set row_y(north) [snap [expr {$row_y(south) + $data_height + $row_gap}] $y_grid]
set block_y1 [expr {$row_y(north) + $data_height}]

# The read pins lie in a macro's lowest 37 um. With the south row flipped upside down, the read
# pins of both rows face the row gap, where each column gathers its two ways.
set orientations(north) [expr {[info exists ::env(DATA_NORTH_FLIP)] && $::env(DATA_NORTH_FLIP) ? {R180 MX} : {MY R0}}]
set orientations(south) [expr {$::env(DATA_SOUTH_FLIP) ? {R180 MX} : {MY R0}}]
foreach row {south north} ways [list $south_ways $north_ways] {
  lassign $orientations($row) low_orientation high_orientation
  set index 0
  foreach way $ways {
    set x [expr {$block_x0 + [lindex $pair_x $index]}]
    set low [macros_matching "u_${way}_lo\[./\]u_ram\$"]
    set high [macros_matching "u_${way}_hi\[./\]u_ram\$"]
    place $low $x $row_y($row) $low_orientation
    place $high [expr {$x + $data_width + [lindex $channels $index]}] $row_y($row) $high_orientation
    incr index
  }
}
set block_x1 [expr {$block_x0 + $block_width}]

# west band: parked queue flush south, tag SRAMs on either side of the row gap, backs to the
# block, so that each blockage behind them faces a data macro
set west_x1 [expr {$block_x0 - $back_gap}]
set park [macros_matching {u_park[./]u_desc[./]u_ram$}]
set hot_tag [macros_matching {u_pipe[./]u_hot_tag[./]u_ram$}]
set vic_tag [macros_matching {u_pipe[./]u_vic_tag[./]u_ram$}]
lassign [macro_size $hot_tag] width height
set hot_tag_y [expr {floor(($row_y(south) + $data_height - $height) / $y_grid) * $y_grid}]
place $hot_tag [expr {$west_x1 - $width}] $hot_tag_y R0
lassign [macro_size $vic_tag] width height
place $vic_tag [expr {$west_x1 - $width}] $row_y(north) R0
lassign [macro_size $park] width height
place $park [expr {$west_x1 - $width}] $core_y0 R0

# east band: write-back column flush south, pins east toward the dma ports
set east_x0 [expr {$block_x1 + $back_gap}]
set wb_macros [macros_matching {u_wb[./]u_data\d[./]u_ram$}]
set wb_spacing [expr {[info exists ::env(WRITE_BACK_SPACING)] ? $::env(WRITE_BACK_SPACING) : 1.0}]
set wb_row_gap [expr {[info exists ::env(WRITE_BACK_ROW_GAP)] && $::env(WRITE_BACK_ROW_GAP)}]
set y $core_y0
foreach inst $wb_macros {
  lassign [macro_size $inst] width height
  # A level may keep the column's one opening level with the row gap, so that the M2 and M4
  # tracks of the gap run on into the east band.
  if {$wb_row_gap && $y < $row_y(north) && $y + $height > $row_y(south) + $data_height} {
    set y $row_y(north)
  }
  place $inst $east_x0 $y MY
  set y [snap [expr {$y + $height + $wb_spacing}] $y_grid]
}
set wb_x1 [expr {$east_x0 + $width}]
set wb_y1 [expr {$y - $y_grid}]

# hard blockages over the back-to-back gaps, where the two halos meet
set gaps {}
foreach row {south north} {
  for {set index 1} {$index < 3} {incr index} {
    set x [expr {$block_x0 + [lindex $pair_x $index] - $back_gap}]
    lappend gaps [list $x $row_y($row) [expr {$x + $back_gap}] [expr {$row_y($row) + $data_height}]]
  }
}

# behind the side columns only where a data row faces them, since rows in the row gap run on
set data_rows [list [list $row_y(south) [expr {$row_y(south) + $data_height}]] [list $row_y(north) $block_y1]]
set columns {}
foreach inst [list $park $hot_tag $vic_tag] {
  lappend columns [list $inst $west_x1 $block_x0]
}
foreach inst $wb_macros {
  lappend columns [list $inst $block_x1 $east_x0]
}
foreach column $columns {
  lassign $column inst x0 x1
  set box [$inst getBBox]
  foreach range $data_rows {
    set y0 [expr {max([um [$box yMin]], [lindex $range 0])}]
    set y1 [expr {min([um [$box yMax]], [lindex $range 1])}]
    if {$y1 > $y0} {
      lappend gaps [list $x0 $y0 $x1 $y1]
    }
  }
}
# channel mouths: where each way-pair channel meets the row gap and the south channel, the buses
# turn into the channel, and cells there would take the tracks that they turn on. The rows are
# cut there as well, so that no tap or end cap lands under the blockage.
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

# With the south row upside down its read pins face the row gap, and the south channel serves only
# as routing under the block, so a level may keep cells out of it. Its rows stay for the supply
# rails, and the taps that land there are taken out after the tap stage.
if {!$::env(DATA_SOUTH_CHANNEL_ROWS) && $row_y(south) > $core_y0} {
  lappend gaps [list $block_x0 $core_y0 $block_x1 $row_y(south)]
}

# The row gap carries the gathered reads east to the migration buffers and west to the response
# register, and the write records back, so a level may keep cells out of it as well.
if {!$::env(DATA_ROW_GAP_ROWS)} {
  lappend gaps [list $block_x0 [expr {$row_y(south) + $data_height}] $block_x1 $row_y(north)]
}

set mouth_depth $::env(DATA_MOUTH_DEPTH)
if {$mouth_depth > 0} {
  for {set index 0} {$index < 3} {incr index} {
    set x0 [expr {$block_x0 + [lindex $pair_x $index] + $data_width}]
    set x1 [expr {$x0 + [lindex $channels $index]}]
    set mouths [list [list $x0 [expr {$row_y(south) + $data_height - $mouth_depth}] $x1 [expr {$row_y(north) + $mouth_depth}]] \
      [list $x0 $core_y0 $x1 [expr {$row_y(south) + $mouth_depth}]]]
    foreach mouth $mouths {
      cut_rows_in {*}$mouth
      lappend gaps $mouth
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
