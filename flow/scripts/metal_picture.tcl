foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# only the nets that the metal change routed again keep their wiring in this session, which
# writes no layout
set changed {}
foreach name $::env(CHANGED_NETS) {
  dict set changed $name 1
}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && ![dict exists $changed [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
save_image -resolution 0.15 -area $::env(PICTURE_AREA) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} \
  -display_option {Misc/Instances/Names false} \
  $::env(LAYOUT_IMAGE)
