set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $::env(FLOW_SCRIPTS)/pdn_procs.tcl

# The register files and the 256x32 macro are narrower than two M9 strap pitches, so one
# strap of a net crosses them and a thin M4 pin strip fed there drops along its own length.
# Each pin strip gets an M8 strap of its net straight above it, tied down every 0.96 um by
# single-cut V4 to V7 stacks on free M7 tracks, and the M8 straps meet the M9 straps of
# their net. The stacks use the kit's single-cut vias, whose M7 pad is one track wide,
# so no power shape reaches a reserved track.
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set stack_vias [lmap name {VIA45 VIA56 VIA67 VIA78} {$tech findVia $name}]
set top_via [$tech findVia VIA89]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# free M7 tracks, one in three being reserved from the second on
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m6_tracks [[$block findTrackGrid $m6] getGridY]
set stack_step 15
set free_tracks {}
for {set index 0} {$index < [llength $m7_tracks]} {incr index} {
  if {$index % 3 != 1} {
    lappend free_tracks $index
  }
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

# pin strips of a placed macro, by net, in block coordinates
proc pin_strips {inst net_name m4} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set orientation [$inst getOrient]
  set strips {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne $net_name} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $m4} continue
        set left [$shape xMin]
        set right [$shape xMax]
        set bottom [$shape yMin]
        set top [$shape yMax]
        switch $orientation {
          R0 {}
          MY {lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right}
          MX {lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top}
          R180 {
            lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
            lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
          }
          default {utl::error FLW 964 "[$inst getName]: orientation $orientation is not handled"}
        }
        lappend strips [list [expr {$x0 + $left}] [expr {$y0 + $bottom}] [expr {$x0 + $right}] [expr {$y0 + $top}]]
      }
    }
  }
  return $strips
}

proc swire_of {net} {
  foreach swire [$net getSWires] {
    return $swire
  }
  return [odb::dbSWire_create $net ROUTED]
}

set narrow [narrow_macros]

# M9 straps by net
set m9_straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9 && [$box getDY] > [dbu 20]} {
        dict lappend m9_straps [$net getName] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}
set all_m9 [concat {*}[dict values $m9_straps]]

# The M8 mesh crosses the narrow macros at straps of either net. It is cut back to clear
# each macro, and past any M9 strap that the cut would split, with the vias that its
# straps had there; a piece left with no M9 via goes.
set clear [dbu 0.3]
set cuts {}
foreach inst $narrow {
  set macro [$inst getBBox]
  set left [expr {[$macro xMin] - $clear}]
  set right [expr {[$macro xMax] + $clear}]
  foreach span $all_m9 {
    lassign $span x0 x1
    if {$x0 < $left && $x1 + $clear > $left} {
      set left [expr {$x0 - $clear}]
    }
    if {$x1 > $right && $x0 - $clear < $right} {
      set right [expr {$x1 + $clear}]
    }
  }
  lappend cuts [list $left [expr {[$macro yMin] - $clear}] $right [expr {[$macro yMax] + $clear}]]
}

set cut_straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set swires [$net getSWires]
  set straps {}
  foreach swire $swires {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8 && [$box getDX] > [dbu 20]} {
        lappend straps [list $swire $box]
      }
    }
  }
  foreach entry $straps {
    lassign $entry strap_wire strap
    set x0 [$strap xMin]
    set x1 [$strap xMax]
    set y0 [$strap yMin]
    set y1 [$strap yMax]
    set pieces [list [list $x0 $x1]]
    foreach cut $cuts {
      lassign $cut left bottom right top
      if {$y1 <= $bottom || $y0 >= $top} continue
      set kept {}
      foreach piece $pieces {
        lassign $piece px0 px1
        if {$px1 <= $left || $px0 >= $right} {
          lappend kept $piece
          continue
        }
        if {$px0 < $left} {
          lappend kept [list $px0 $left]
        }
        if {$px1 > $right} {
          lappend kept [list $right $px1]
        }
      }
      set pieces $kept
    }
    if {$pieces eq [list [list $x0 $x1]]} continue
    odb::dbSBox_destroy $strap
    incr cut_straps

    # the strap's vias outside every kept piece go, and each piece needs one to M9
    set fed {}
    foreach swire $swires {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        lassign [$box getViaXY] vx vy
        if {$vy < $y0 || $vy > $y1 || $vx < $x0 || $vx > $x1} continue
        lassign [stack_levels $box] bottom top
        if {$bottom != 8 && $top != 8} continue
        set inside -1
        set index 0
        foreach piece $pieces {
          if {$vx > [lindex $piece 0] && $vx < [lindex $piece 1]} {
            set inside $index
          }
          incr index
        }
        if {$inside < 0} {
          odb::dbSBox_destroy $box
        } elseif {$bottom == 8} {
          lappend fed $inside
        }
      }
    }
    set index 0
    foreach piece $pieces {
      if {$index in $fed} {
        odb::dbSBox_create $strap_wire $m8 [lindex $piece 0] $y0 [lindex $piece 1] $y1 STRIPE
      }
      incr index
    }
  }
}

# small patches bring each pad of a stack up to the layer's minimum area
set patches [list \
  $m5 [list [dbu -0.012] [dbu -0.042] [dbu 0.012] [dbu 0.042]] \
  $m6 [list [dbu -0.036] [dbu -0.016] [dbu 0.036] [dbu 0.016]] \
  $m7 [list [dbu -0.016] [dbu -0.036] [dbu 0.016] [dbu 0.036]]]
set cut_pitch [dbu 0.114]
set cut_half [dbu 0.02]
set stacks 0
set top_cuts 0
set straps 0
foreach inst $narrow {
  set macro [$inst getBBox]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [swire_of $net]
    foreach strip [pin_strips $inst $net_name $m4] {
      lassign $strip sx0 sy0 sx1 sy1
      set center [expr {($sy0 + $sy1) / 2}]

      # strap as wide as the gap to the strips of the other net allows
      set half [expr {[$inst getMaster] eq [[ord::get_db] findMaster fakeregfile_64x64] ? [dbu 0.144] : [dbu 0.08]}]
      odb::dbSBox_create $swire $m8 $sx0 [expr {$center - $half}] $sx1 [expr {$center + $half}] STRIPE
      incr straps

      # stacks on the M6 track nearest the strip's middle, every stack_step M7 tracks
      set y [nearest $m6_tracks $center]
      foreach index $free_tracks {
        if {$index % $stack_step != 0} continue
        set x [lindex $m7_tracks $index]
        if {$x < $sx0 + [dbu 0.3] || $x > $sx1 - [dbu 0.3]} continue
        foreach via $stack_vias {
          odb::dbSBox_create $swire $via $x $y STRIPE
        }
        foreach {layer patch} $patches {
          lassign $patch px0 py0 px1 py1
          odb::dbSBox_create $swire $layer [expr {$x + $px0}] [expr {$y + $py0}] [expr {$x + $px1}] [expr {$y + $py1}] STRIPE
        }
        incr stacks
      }

      # M8 to M9 cuts where the strap crosses an M9 strap of its net. The cut's M9 pad is the
      # cut's size, so a row of cuts stays inside the M9 strap's ends: the straps end at the
      # outer rails, and a pad past an end leaves M9 edges under the kit's 40 nm (M9.L.1).
      foreach span [dict get $m9_straps $net_name] {
        lassign $span mx0 mx1 my0 my1
        set x0 [expr {max($mx0, $sx0) + $cut_half}]
        set x1 [expr {min($mx1, $sx1) - $cut_half}]
        for {set x $x0} {$x <= $x1} {incr x $cut_pitch} {
          foreach dy [list [expr {-$half + $cut_half + [dbu 0.01]}] 0 [expr {$half - $cut_half - [dbu 0.01]}]] {
            if {$half < [dbu 0.1] && $dy != 0} continue
            if {$center + $dy - $cut_half < $my0 || $center + $dy + $cut_half > $my1} continue
            odb::dbSBox_create $swire $top_via $x [expr {$center + $dy}] STRIPE
            incr top_cuts
          }
        }
      }
    }
  }
}
utl::info FLW 963 "narrow macros: [llength $narrow], $straps M8 straps over their pin strips, $stacks stacks, $top_cuts M9 cuts, $cut_straps mesh straps cut back"
