# setup paths of a placed or routed layout at one corner, grouped by the units and pin kinds at
# their two ends
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# with a routed tree, the port budgets count from the clock's mean arrival
if {[info exists ::env(PATH_SPEF)] && $::env(PATH_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(PATH_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(PATH_SPEF)
} else {
  read_sdc $::env(PATH_SDC)
  estimate_parasitics -placement
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  return top
}

proc end_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match ICG* $cell]} {
    return gate_$name
  }
  if {[string match fake* $cell]} {
    return macro
  }
  if {[string match *DFF* $cell] || [string match SDF* $cell]} {
    return register
  }
  return $cell/$name
}

set limit $::env(PATH_SLACK_PS)
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
set classes [dict create]
set listing [open $::env(PATH_LIST) w]
foreach end $ends {
  set slack [get_property $end slack]
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set start_name [get_full_name $start]
  set finish_name [get_full_name $finish]
  set clock [get_name [get_property $end endpoint_clock]]
  set class "[unit_of $start_name] -> [unit_of $finish_name] [end_kind $finish] $clock"
  if {[get_property $start is_port]} {
    set class "port [regsub {\[.*} $start_name {}] -> [unit_of $finish_name] [end_kind $finish] $clock"
  }
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack $start_name $finish_name]
  }
  lassign [dict get $classes $class] count worst first_start first_finish
  dict set classes $class [list [incr count] $worst $first_start $first_finish]
  puts $listing [format "%8.1f %-6s %s -> %s" $slack $clock $start_name $finish_name]
}
close $listing

puts [format "%d endpoints under %s ps of setup slack" [llength $ends] $limit]
puts [format "%6s %8s  %s" count worst class]
foreach class [lsort -real -index 1 [lmap {key value} $classes {list $key [lindex $value 1]}]] {
  lassign [dict get $classes [lindex $class 0]] count worst first_start first_finish
  puts [format "%6d %8.1f  %s   (%s -> %s)" $count $worst [lindex $class 0] $first_start $first_finish]
}
