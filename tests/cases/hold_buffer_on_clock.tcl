# a buffer under a hold repair name put in front of the clock pin of the first scan flop, where
# no data path ends
set block [ord::get_db_block]
if {[$block findInst hold999999] ne "NULL"} {
  error "hold999999 is already in the layout"
}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set clock_pin [$flop findITerm CLK]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] hold999999]
set net [odb::dbNet_create $block hold999999_net]
[$buffer findITerm A] connect [$clock_pin getNet]
[$buffer findITerm Y] connect $net
$clock_pin connect $net
puts "hold999999 in front of [$flop getName]/CLK"
