# registers placed by plan: the response buffer and register beside the tcp_rsp pins, the update
# buffer and register beside the tcp_upd pins, each in a region of its own
proc register_region {name x0 y0 x1 y1 patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 913 "no cells for region $name"
  }
  utl::info FLW 914 [format "region %s %.2f %.2f %.2f %.2f: %d cells" $name $x0 $y0 $x1 $y1 $count]
}
set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
if {[info exists ::env(REGISTER_REGIONS)] && $::env(REGISTER_REGIONS)} {
  set region_x1 [expr {$core_x0 + $::env(REGISTER_REGION_WIDTH)}]
  set split $::env(REGISTER_REGION_SPLIT)
  set response_patterns [expr {[info exists ::env(RESPONSE_REGION_PATTERNS)] ? $::env(RESPONSE_REGION_PATTERNS) \
    : {u_pipe.g_store* u_pipe.response_register*}}]
  register_region response_registers $core_x0 $split $region_x1 $::env(REGISTER_REGION_TOP) $response_patterns
  set update_patterns [expr {[info exists ::env(UPDATE_REGION_PATTERNS)] ? $::env(UPDATE_REGION_PATTERNS) \
    : {u_pipe.g_update_buffer* u_pipe.update_register*}}]
  register_region update_registers $core_x0 $::env(REGISTER_REGION_BOTTOM) $region_x1 $split $update_patterns
}

