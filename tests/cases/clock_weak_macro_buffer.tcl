# the buffer in front of the first 256x128 SRAM's clock pin swapped for the smallest RVT buffer
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$weak eq "NULL"} {
  error "BUFx2_ASAP7_75t_R is not in the layout's libraries"
}
set driver NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set clock_pin [$inst findITerm clk]
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  break
}
if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
  error "no buffer drives the clock pin of a 256x128 SRAM"
}
puts "weak clock buffer [$driver getName] ([[$driver getMaster] getName] to BUFx2_ASAP7_75t_R) drives [$clock_pin getName]"
$driver swapMaster $weak
