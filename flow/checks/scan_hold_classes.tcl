foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(SCAN_HOLD_ODB)
if {[info exists ::env(CHECK_MUTATION)] && $::env(CHECK_MUTATION) ne ""} {
  source $::env(CHECK_MUTATION)
}
set ::clock_tree_built 1
read_sdc $::env(SCAN_HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SCAN_HOLD_SPEF)] && $::env(SCAN_HOLD_SPEF) ne ""} {
  read_spef $::env(SCAN_HOLD_SPEF)
  set parasitics "extraction ([file tail $::env(SCAN_HOLD_SPEF)])"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
source $::env(FLOW_SCRIPTS)/netlist_procs.tcl
set block [ord::get_db_block]
set report [open $::env(CHECK_REPORT) w]

proc report_line {line} {
  global report
  puts $line
  puts $report $line
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Hold buffers are known by name, as in the hold buffer count.
set hold_name {^(hold|port_hold_|eco_hold_)[0-9]+$}
proc is_hold_buffer {inst} {
  return [expr {[regexp $::hold_name [$inst getName]] && [is_buffer $inst]}]
}

# the flop or port that launches into a scan input, back through buffers and the inverters of
# repair, with the hold buffers passed
proc launch_of {si} {
  set hold {}
  set net [$si getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName] $hold]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      return [list flop $inst $hold]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || [set input [input_iterm $inst]] eq "NULL"} {
      return [list logic $inst $hold]
    }
    if {[is_hold_buffer $inst]} {
      lappend hold $inst
    }
    set net [$input getNet]
  }
  return [list none {} $hold]
}

# the tree above a leaf net, as the output pins of its cells from the leaf up, and the nearest clock
# gate among them, the divider's aside: empty for an ungated leaf, or a reason beginning with ! where
# the tree can't be followed
proc clock_path {net} {
  global clock_path_of
  if {[info exists clock_path_of($net)]} {
    return $clock_path_of($net)
  }
  set current $net
  set gate ""
  set outputs {}
  while {$current ne "NULL" && ![llength [$current getBTerms]]} {
    set driver [driver_of $current]
    if {$driver eq "NULL"} {
      set gate "![$current getName] has no driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::hold_name [$inst getName]]} {
      set gate "![$inst getName] drives a clock net"
      break
    }
    if {![regexp {^(ICG|BUF|CLKBUF|HB|INV)} $master]} {
      set gate "![$inst getName] ($master) drives a clock net"
      break
    }
    if {[regexp {^ICG} $master] && ![regexp {u_clock_divider[./]} [$inst getName]] && $gate eq ""} {
      set gate [$inst getName]
    }
    lappend outputs $driver
    set input [expr {[regexp {^ICG} $master] ? [$inst findITerm CLK] : [input_iterm $inst]}]
    set current [$input getNet]
  }
  set clock_path_of($net) [list $gate $outputs]
  return $clock_path_of($net)
}

proc sta_pin {name} {
  return [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
}

# late capture against early launch, less the pessimism of the common path, which the hold check removes
proc hold_skew {launch capture} {
  set launch_outputs [lindex [clock_path [[$launch findITerm CLK] getNet]] 1]
  set common ""
  foreach output [lindex [clock_path [[$capture findITerm CLK] getNet]] 1] {
    if {$output in $launch_outputs} {
      set common [sta_pin [$output getName]]
      break
    }
  }
  set launch_pin [sta_pin "[$launch getName]/CLK"]
  set capture_pin [sta_pin "[$capture getName]/CLK"]
  set credit [expr {$common eq "" ? 0.0 : [get_property $common arrival_max_rise] - [get_property $common arrival_min_rise]}]
  return [expr {[get_property $capture_pin arrival_max_rise] - [get_property $launch_pin arrival_min_rise] - $credit}]
}

proc gate_group {name} {
  return [regsub -all {\\?\[[0-9]+\\?\]} [regsub {[./]u_icg$} $name {}] {[n]}]
}

proc clock_arrival {inst} {
  set pin [sta_pin "[$inst getName]/CLK"]
  if {$pin eq ""} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

# every scan input, with the flop or port behind it
set classes {port crossing same_leaf leaf_to_leaf ungated_to_gated gated_to_ungated same_gate gated_to_gated}
foreach class $classes {
  set links($class) 0
  set buffered($class) 0
  set buffers($class) 0
  set differences($class) {}
  set skews($class) {}
  set buffered_skews($class) {}
}
set failures {}
set owner [dict create]
set gate_links [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  set si [$inst findITerm SI]
  lassign [launch_of $si] kind launch hold
  foreach buffer $hold {
    if {[dict exists $owner [$buffer getName]]} {
      lappend failures "[$buffer getName] feeds [dict get $owner [$buffer getName]] and [$inst getName]"
    }
    dict set owner [$buffer getName] [$inst getName]
  }
  if {$kind eq "port"} {
    incr links(port)
    if {[llength $hold]} {
      incr buffered(port)
      incr buffers(port) [llength $hold]
    }
    continue
  }
  if {$kind ne "flop"} {
    lappend failures "[$inst getName]/SI is driven by [expr {$kind eq "none" ? "nothing" : [$launch getName]}]"
    continue
  }

  set launch_net [[$launch findITerm CLK] getNet]
  set capture_net [[$inst findITerm CLK] getNet]
  set launch_gate [lindex [clock_path $launch_net] 0]
  set capture_gate [lindex [clock_path $capture_net] 0]
  set launch_arrival [clock_arrival $launch]
  set capture_arrival [clock_arrival $inst]
  set broken [lsearch -inline -glob [list $launch_gate $capture_gate] !*]
  if {$broken ne ""} {
    lappend failures "[string range $broken 1 end] ([$inst getName]/SI)"
    continue
  }
  if {$launch_arrival eq "" || $capture_arrival eq ""} {
    lappend failures "[$inst getName]/SI: no clock arrival at [$launch getName] or here"
    continue
  }
  if {[on_register_clock $launch_net] != [on_register_clock $capture_net]} {
    set class crossing
  } elseif {$launch_net eq $capture_net} {
    set class same_leaf
  } elseif {$launch_gate eq "" && $capture_gate eq ""} {
    set class leaf_to_leaf
  } elseif {$launch_gate eq ""} {
    set class ungated_to_gated
  } elseif {$capture_gate eq ""} {
    set class gated_to_ungated
  } elseif {$launch_gate eq $capture_gate} {
    set class same_gate
  } else {
    set class gated_to_gated
  }
  set difference [expr {$capture_arrival - $launch_arrival}]
  set skew [hold_skew $launch $inst]
  incr links($class)
  lappend differences($class) $difference
  lappend skews($class) $skew
  if {[llength $hold]} {
    incr buffered($class)
    incr buffers($class) [llength $hold]
    lappend buffered_skews($class) $skew
  }
  if {$class in {ungated_to_gated gated_to_ungated gated_to_gated}} {
    set group "[expr {$launch_gate eq "" ? "ungated" : [gate_group $launch_gate]}] -> [expr {$capture_gate eq "" ? "ungated" : [gate_group $capture_gate]}]"
    if {![dict exists $gate_links $group]} {
      dict set gate_links $group [list 0 0 0 {} {}]
    }
    lassign [dict get $gate_links $group] count with_buffers count_buffers group_differences group_skews
    dict set gate_links $group [list [incr count] [expr {$with_buffers + ([llength $hold] > 0)}] \
      [expr {$count_buffers + [llength $hold]}] [lappend group_differences $difference] [lappend group_skews $skew]]
  }
}

# every hold buffer, and hold names on other cells
set scan_buffers [dict size $owner]
set hold_total 0
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    incr hold_total
  } elseif {[regexp $hold_name [$inst getName]]} {
    lappend failures "[$inst getName] ([[$inst getMaster] getName]) is no buffer"
  }
}

proc spread {values} {
  if {![llength $values]} {
    return [list - - -]
  }
  return [list [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
    [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f [tcl::mathfunc::max {*}$values]]]
}

# table
report_line "scan inputs by the clock leaves of launch and capture, in ps: the difference of their clock arrivals,"
report_line "capture minus launch, and the hold skew, late capture minus early launch less the common path's"
report_line "pessimism, with parasitics from the $parasitics"
report_line [format "%-17s %6s %9s %8s  %10s %8s %8s  %10s %14s" class links buffered buffers "difference" min max "hold skew" "when buffered"]
set total_buffers 0
foreach class $classes {
  incr total_buffers $buffers($class)
  report_line [format "%-17s %6d %9d %8d  %10s %8s %8s  %10s %14s" $class $links($class) $buffered($class) $buffers($class) \
    {*}[spread $differences($class)] [lindex [spread $skews($class)] 0] [lindex [spread $buffered_skews($class)] 0]]
}
report_line [format "%-17s %6d %9d %8d" total [tcl::mathop::+ {*}[lmap class $classes {set links($class)}]] \
  [tcl::mathop::+ {*}[lmap class $classes {set buffered($class)}]] $total_buffers]
report_line "$scan_buffers of $hold_total hold buffers sit on scan inputs"

report_line ""
report_line "scan inputs across clock gates, by the gates' groups"
report_line [format "%-72s %6s %9s %8s  %10s %10s" "launch gate -> capture gate" links buffered buffers difference "hold skew"]
set shown 20
set rest {0 0 0}
foreach group [lsort -integer -decreasing -index 1 [lmap {key value} $gate_links {list $key [lindex $value 2]}]] {
  if {[incr shown -1] < 0} {
    set rest [lmap sum $rest value [lrange [dict get $gate_links [lindex $group 0]] 0 2] {expr {$sum + $value}}]
    continue
  }
  lassign [dict get $gate_links [lindex $group 0]] count with_buffers count_buffers group_differences group_skews
  report_line [format "%-72s %6d %9d %8d  %10s %10s" [lindex $group 0] $count $with_buffers $count_buffers \
    [lindex [spread $group_differences] 0] [lindex [spread $group_skews] 0]]
}
report_line [format "%-72s %6d %9d %8d" "[expr {max(0, -$shown)}] other pairs" {*}$rest]
foreach failure [lrange $failures 0 9] {
  report_line "unclassed $failure"
}

# verdict
set chain_links [tcl::mathop::+ {*}[lmap class $classes {set links($class)}]]
set ok [expr {$chain_links > 0 && ![llength $failures]}]
set detail "$scan_buffers scan hold buffers on $chain_links scan inputs"
if {[llength $failures]} {
  append detail ", [llength $failures] not classified ([lindex [split [lindex $failures 0]] 0] first)"
} elseif {!$chain_links} {
  append detail ", no scan flops found"
}
report_line "[expr {$ok ? "PASS" : "FAIL"}] scan_hold_classes $detail"
close $report
exit [expr {$ok ? 0 : 1}]
