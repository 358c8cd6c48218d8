# hot way 0's low half turned to R0, or its one macro to MY, so its pins face away from the channel
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {u_hot_w0(_lo)?[./]u_ram$} [$inst getName] -> half]} {
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {$half ne "" ? "R0" : "MY"}]
  }
}
