# two spares lost to the finder: one renamed out of the spare_<kind>_<n> pattern, one with an input
# moved off its tie net
read_db $::env(SPARES_ODB_IN)
set block [ord::get_db_block]

set renamed [$block findInst spare_NAND2x1_0]
if {$renamed eq "NULL"} {
  error "no spare_NAND2x1_0"
}
$renamed rename moved_NAND2x1_0

set untied [$block findInst spare_XOR2x1_5]
if {$untied eq "NULL"} {
  error "no spare_XOR2x1_5"
}
set input [$untied findITerm A]
set tie_net [$input getNet]
$untied setDoNotTouch 0
$tie_net setDoNotTouch 0
$input disconnect
$tie_net setDoNotTouch 1
$input connect [odb::dbNet_create $block spare_untied_net]
$untied setDoNotTouch 1

write_db $::env(SPARES_ODB_OUT)
puts "spare_NAND2x1_0 renamed, spare_XOR2x1_5/A off [$tie_net getName]"
