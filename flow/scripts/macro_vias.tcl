set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/pdn_procs.tcl

# Over the SRAMs only M5 to M7 carry signals, and a stack at every M4 supply pin under every
# strap takes one track in twelve on M6, so the stacks over the wide macros are thinned to one
# in four along each strap. The kept rows are staggered from one strap to the next, and a net
# with fewer straps across the macro keeps more, so that every pin strip keeps a stack. The
# narrow macros are joined by their own M8 straps (narrow_macro_grid.tcl). A level may keep more.
set keep_every [expr {[info exists ::env(MACRO_STACK_KEEP_EVERY)] ? $::env(MACRO_STACK_KEEP_EVERY) : 4}]
set narrow [narrow_macros]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && $inst ni $narrow} {
    lappend macro_boxes [$inst getBBox]
  }
}
set removed 0
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue

  # stacks by macro, then by column
  set macros {}
  foreach swire [$net getSWires] {
    dict for {place boxes} [power_stacks $swire] {
      lassign $place x y
      foreach box $macro_boxes {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          dict set macros $box $x $y $boxes
          break
        }
      }
    }
  }

  dict for {box columns} $macros {
    set step [expr {min($keep_every, [dict size $columns])}]
    set column 0
    foreach x [lsort -integer [dict keys $columns]] {
      set stacks [dict get $columns $x]
      set index 0
      foreach y [lsort -integer [dict keys $stacks]] {
        if {($index + $column) % $step} {
          foreach shape [dict get $stacks $y] {
            odb::dbSBox_destroy $shape
          }
          incr removed
        } else {
          incr kept
        }
        incr index
      }
      incr column
    }
  }
}
utl::info FLW 961 "macro supply stacks: kept $kept, removed $removed"
