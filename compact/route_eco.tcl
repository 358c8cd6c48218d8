source $::env(SCRIPTS_DIR)/load.tcl
set input_stem $::env(ROUTE_ECO_INPUT)
set output_stem $::env(ROUTE_ECO_OUTPUT)
load_design $input_stem.odb $input_stem.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# misses found by the timing stage, at any corner and in either mode
set hold_pins {}
set setup_count 0
set electrical_count 0
foreach report $::env(ROUTE_TIMING_REPORTS) {
  set file [open $report]
  foreach line [split [read $file] \n] {
    switch -- [lindex $line 0] {
      hold_miss {
        dict set hold_pins [lindex $line 1] 1
      }
      setup_miss {
        incr setup_count
      }
      counts {
        incr electrical_count [expr {[lindex $line 6] + [lindex $line 8] + [lindex $line 10]}]
      }
    }
  }
  close $file
}
set hold_pins [dict keys $hold_pins]
utl::info FLW 996 "route eco: [llength $hold_pins] hold endpoints under $::env(ROUTE_HOLD_MARGIN) ps, $setup_count setup misses, $electrical_count slew, capacitance and fanout misses"

if {![llength $hold_pins] && !$setup_count && !$electrical_count} {
  file copy -force $::env(RESULTS_DIR)/$input_stem.odb $::env(RESULTS_DIR)/$output_stem.odb
  file copy -force $::env(RESULTS_DIR)/$input_stem.sdc $::env(RESULTS_DIR)/$output_stem.sdc
  utl::info FLW 997 "route eco: no change"
  exit
}

foreach corner {slow fast} {
  read_spef -corner $corner $::env(ROUTE_SPEF)
}

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

set_dont_use $::env(DONT_USE_CELLS)
# the test pins' nets are repaired with their case analysis lifted, as the timing stage counts them
if {$electrical_count} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
  if {![info exists ::env(TEST_PINS_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
  }
}
if {$setup_count} {
  repair_timing -setup -setup_margin 0
}

# A delay cell goes in at each hold endpoint, unless the endpoint's setup slack at SS could not
# take it. At an output port it goes in front of the port's buffer. The cells take the ECO's hold
# buffer names (eco_hold_<n>), by which the hold-buffer check knows them.
set delay_cell [lindex $::env(HOLD_DELAY_CELLS) 0]
set hold_buffers 0
set skipped {}
foreach name $hold_pins {
  set pin [get_pins -quiet $name]
  set endpoint $pin
  if {![llength $pin]} {
    set port [get_ports -quiet $name]
    set bterm [$block findBTerm $name]
    set driver NULL
    if {[llength $port] && $bterm ne "NULL" && [$bterm getIoType] eq "OUTPUT"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      lappend skipped $name
      continue
    }
    set endpoint $port
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [$driver getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set setup_slack [get_property $endpoint slack_max]
  if {$setup_slack ne "" && $setup_slack < $::env(ROUTE_HOLD_SETUP_RESERVE)} {
    lappend skipped $name
    continue
  }
  insert_buffer -buffer_cell $delay_cell -load_pins $pin \
    -buffer_name eco_hold_ -net_name eco_hold_net_
  incr hold_buffers
}
utl::info FLW 998 "route eco: $hold_buffers delay cells ($delay_cell), [llength $skipped] endpoints left: $skipped"

# Only new and resized cells move in legalization.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The wires of every net on a new, resized or moved cell are rerouted whole, because a wire
# left on a pin that moved or changed nets would open or short it.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 999 "route eco: [dict size $changed] nets routed again"

global_route -end_incremental -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/${output_stem}_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/$output_stem.odb
write_sdc $::env(RESULTS_DIR)/$output_stem.sdc
