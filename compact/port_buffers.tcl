# The ports' own buffers, inverters and delay cells, held from repair while it rebuilds cones. With
# -keep_port_buffers alone, placement repair turned three dma_rdata inputs' buffers into
# inverters, and the setup repair after the clock tree rebuilt those into the gates behind them,
# which sign-off's port buffer check fails.
proc port_buffers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc hold_port_buffers {held} {
  set count 0
  foreach inst [port_buffers] {
    $inst setDoNotTouch $held
    incr count
  }
  utl::info FLW 976 "[expr {$held ? "held" : "released"}] $count port buffers"
}
