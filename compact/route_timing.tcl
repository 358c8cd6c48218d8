foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ROUTE_ODB)

# The mode's constraints as sign-off reads them. TEST_PINS_FREE leaves scan_en switching for the
# flow's repairs, so it is cleared here, or the functional mode would time the shift paths at the
# core clock.
unset -nocomplain ::env(TEST_PINS_FREE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Parasitics extracted from the routed layout, or the global route's estimate for comparison. The
# clocks are read first, so that the global route keeps the clock nets to their own layers.
if {$::env(ROUTE_PARASITICS) eq "global_route"} {
  source $::env(FLOW_SCRIPTS)/layer_rc.tcl
  source $::env(FLOW_SCRIPTS)/global_route_layers.tcl
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
} else {
  read_spef $::env(ROUTE_PARASITICS)
}

set corner $::env(CORNER)
set mode $::env(MODE)
set margin $::env(ROUTE_HOLD_MARGIN)
set report [open $::env(TIMING_REPORT) w]
puts $report "corner $corner mode $mode"

proc worst {side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return [list none none]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}
lassign [worst max] setup setup_end
lassign [worst min] hold hold_end
puts $report "setup $setup $setup_end"
puts $report "hold $hold $hold_end"

# endpoints for the repair: hold under the margin, setup under 0
set hold_misses [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
foreach path $hold_misses {
  puts $report [format "hold_miss %s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set setup_misses [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
foreach path $setup_misses {
  puts $report [format "setup_miss %s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

# electrical limits
# Sign-off holds the nets of the test pins to the slew limit too, which their case analysis hides
# from the timer, so the slews are counted with it lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
set fanout_misses [sta::max_fanout_violation_count]
puts $report "counts hold_misses [llength $hold_misses] setup_misses [llength $setup_misses] slew $slew_misses capacitance $capacitance_misses fanout $fanout_misses"
close $report

report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::info FLW 970 "route timing $corner $mode: setup $setup ps ($setup_end), hold $hold ps ($hold_end), [llength $hold_misses] hold endpoints under $margin ps"
