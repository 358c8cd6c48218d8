# the clock pin of the first 256x128 SRAM taken off its net
set block [ord::get_db_block]
set clock_pin NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set clock_pin [$inst findITerm clk]
  break
}
if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
  error "no connected clock pin on a 256x128 SRAM"
}
puts "unclocked macro pin [$clock_pin getName] taken off [[$clock_pin getNet] getName]"
$clock_pin disconnect
