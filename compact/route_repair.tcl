# repair on global-route parasitics, in place of the stock stage's: hold first, with the kit's delay
# cells open to it alone, then setup and the electrical limits with the cells of the other stages,
# then the wider hold margin of the input paths. Each route is verbose, because a quiet incremental
# route prints no overflow figure when it has none, and the overflow check reads every route.

# After a repair the incremental route reroutes the nets that changed and some around them, in a
# fixed number of passes, and left a few tracks of overflow that a whole route takes away; with
# REPAIR_FULL_ROUTE the layout is routed again as a whole after each repair.
proc route_after_repair {args} {
  if {[info exists ::env(REPAIR_FULL_ROUTE)] && $::env(REPAIR_FULL_ROUTE)} {
    detailed_placement
    set iterations [lindex $::env(GLOBAL_ROUTE_ARGS) [expr {[lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -congestion_iterations] + 1}]]
    global_route -verbose -congestion_iterations $iterations {*}$args
  } else {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -verbose {*}$args
  }
}

source [file join [file dirname [info script]] port_buffers.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)

repair_design_helper
route_after_repair
estimate_parasitics -global_routing

# HB1xp67 to HB4xp67 give 10 to 30 ps at the fast corner for 80% to 140% of a BUFx2's area. Setup
# repair and repair_design would take them as weak buffers in front of large loads, so they stay
# barred there.
set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
# The layout tool pads ends that already meet the hold margin further by default. HOLD_MARGIN_ONLY
# pads each end up to the margin and no further, with the option kept among the tool's files.
set hold_repair_options {}
if {[info exists ::env(HOLD_MARGIN_ONLY)] && $::env(HOLD_MARGIN_ONLY)} {
  source $::env(TOOL_SCRIPTS)/hold_repair.tcl
}
repair_timing_helper -hold {*}$hold_repair_options
set_dont_use $delay_cells

estimate_parasitics -global_routing
hold_port_buffers 1
repair_timing_helper -setup
hold_port_buffers 0
estimate_parasitics -global_routing
repair_design_helper

# hold at the data inputs
# Input paths read about 25 ps less hold slack at the fast corner once extracted than on these
# estimates, against 10 ps for the rest, so they alone get a wider margin, a delay cell at a time.
# This comes last, because setup repair and repair_design take some of it back.
set port_inputs [get_ports -filter "direction == input" {tcp_* dma_* csr_* clk_reg_en scan_in*}]
set port_hold_cells 0
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -global_routing
  set paths [find_timing_paths -path_delay min -from $port_inputs -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $::env(PORT_HOLD_MARGIN)]
  if {![llength $paths]} break
  foreach path $paths {
    insert_buffer -buffer_cell $::env(PORT_HOLD_CELL) -load_pins [get_property $path endpoint] \
      -buffer_name port_hold_$port_hold_cells -net_name port_hold_net_$port_hold_cells
    incr port_hold_cells
  }
}
utl::info FLW 975 "$port_hold_cells delay cells on input port paths for a hold margin of $::env(PORT_HOLD_MARGIN) ps"

route_after_repair -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
