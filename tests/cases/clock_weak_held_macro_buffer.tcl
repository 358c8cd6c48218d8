# the buffers in front of the macro clock pins released from dont_touch, which the compact's clock
# tree sets on them, and the weak-buffer swap made as on the other levels
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        [$other getInst] setDoNotTouch 0
      }
    }
  }
}
source [file join [file dirname [info script]] clock_weak_macro_buffer.tcl]
