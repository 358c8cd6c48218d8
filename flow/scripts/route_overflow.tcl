# global-route overflow of a routed database with the flow's layer settings. The global router
# leaves nets with wiring alone, so the wiring is removed in this session, which writes no
# database.
read_db $::env(LAYOUT_ODB)
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(FLOW_SCRIPTS)/global_route_layers.tcl
set_thread_count $::env(THREADS)
global_route -allow_congestion -verbose -guide_file $::env(OVERFLOW_GUIDES)
