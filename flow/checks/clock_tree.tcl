foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
if {[info exists ::env(CHECK_MUTATION)] && $::env(CHECK_MUTATION) ne ""} {
  source $::env(CHECK_MUTATION)
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/netlist_procs.tcl
set block [ord::get_db_block]

# registers at the ports: the first register level behind each port, through buffers and
# the few gates of the input skid buffers and output muxes
proc port_registers_of {net direction} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry current depth
    if {[dict exists $seen $current] || $depth > 4} continue
    dict set seen $current 1
    set iterms [expr {$direction eq "in" ? [loads_of $current] : [list [driver_of $current]]}]
    foreach iterm $iterms {
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        lappend found [$inst getName]
      } elseif {[$master getType] eq "CORE"} {
        foreach other [$inst getITerms] {
          set io [[$other getMTerm] getIoType]
          if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} continue
          if {($direction eq "in" && $io eq "OUTPUT") || ($direction eq "out" && $io eq "INPUT")} {
            lappend pending [list [$other getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return $found
}
set port_registers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(tcp|dma|csr)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  foreach name [port_registers_of [$bterm getNet] $direction] {
    dict set port_registers $name 1
  }
}

set report [open $::env(CLOCK_REPORT) w]
set register_means {}
set line [format "%-8s %-8s %8s %8s %8s %8s %8s %8s %6s" corner clock sinks min_ps mean_ps max_ps skew_ps port_dev macros]
puts $report $line
puts $line
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set arrivals {}
  set port_arrivals {}
  set macro_arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    regsub -all {\\} [get_name [get_property $pin instance]] {} inst
    if {[[[$block findInst $inst] getMaster] getType] eq "BLOCK"} {
      lappend macro_arrivals $arrival
      continue
    }
    lappend arrivals $arrival
    if {[dict exists $port_registers $inst]} {
      lappend port_arrivals $arrival
    }
  }
  if {![llength $arrivals]} continue
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set port_deviation 0.0
  if {[llength $port_arrivals]} {
    set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
    set port_deviation [tcl::mathfunc::max {*}[lmap arrival $port_arrivals {expr {abs($arrival - $port_mean)}}]]
  }
  set macro_range "-"
  if {[llength $macro_arrivals]} {
    set macro_range [format "%.0f-%.0f" [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
  }
  set line [format "%-8s %-8s %8d %8.1f %8.1f %8.1f %8.1f %8.1f %6s" $::env(CORNER) $clock_name [llength $arrivals] \
    $low $mean $high [expr {$high - $low}] $port_deviation $macro_range]
  puts $report $line
  puts $line
  dict set register_means $clock_name $mean
}

# each clock pin of every macro against the mean arrival at its clock's registers
set line [format "%-8s %-8s %-8s %10s %10s %10s %s" corner macro clock arrival_ps mean_ps offset_ps pin]
puts $report $line
puts $line
set macros 0
set macro_pins 0
set macro_offsets {}
set macro_faults {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  incr macros
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$iterm getName]]]
    if {$pin ne "" && [get_property $pin is_clock]} {
      lappend clock_pins $pin
    }
  }
  if {![llength $clock_pins]} {
    lappend macro_faults "[$inst getName] without a clock pin"
  }
  foreach pin $clock_pins {
    incr macro_pins
    set pin_name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    set clocks [get_property $pin clocks]
    if {![string is double -strict $arrival] || ![llength $clocks]} {
      lappend macro_faults "$pin_name without a clock arrival"
      continue
    }
    foreach clock $clocks {
      set clock_name [get_name $clock]
      if {![dict exists $register_means $clock_name]} {
        lappend macro_faults "$pin_name on $clock_name, which reaches no register"
        continue
      }
      set offset [expr {$arrival - [dict get $register_means $clock_name]}]
      lappend macro_offsets $offset
      set line [format "%-8s %-8s %-8s %10.1f %10.1f %10.1f %s" $::env(CORNER) macro $clock_name $arrival \
        [dict get $register_means $clock_name] $offset $pin_name]
      puts $report $line
      puts $line
    }
  }
}
if {![llength $macro_offsets]} {
  lappend macro_faults "no macro clock pin timed"
}
if {[llength $macro_faults]} {
  set line "FAIL macro_clock $::env(CORNER): $macro_pins clock pins of $macros macros read, [join [lrange $macro_faults 0 7] {, }]"
} else {
  set line [format "PASS macro_clock %s: %d clock pins of %d macros %.1f to %.1f ps from their registers' mean" \
    $::env(CORNER) $macro_pins $macros [tcl::mathfunc::min {*}$macro_offsets] [tcl::mathfunc::max {*}$macro_offsets]]
}
puts $report $line
puts $line
set macro_failed [string match FAIL* $line]

# slew at every pin of the tree, registers' and macros' clock pins included
set slew_pins 0
set worst_slew 0.0
set worst_slew_pin -
set tree_slews {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$iterm getName]]]
    if {$pin eq ""} continue
    incr slew_pins
    set slew [get_property $pin slew_max]
    lappend tree_slews [list $slew [$iterm getName]]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [$iterm getName]
    }
  }
}
set line [format "%-8s %-8s %8d %8s %8s %8.1f %8s %8s %6s %s" $::env(CORNER) slew $slew_pins - - $worst_slew - - - $worst_slew_pin]
puts $report $line
puts $line

# slew limit over the tree
set limit [expr {[info exists ::env(TREE_SLEW_LIMIT_PS)] ? $::env(TREE_SLEW_LIMIT_PS) : ""}]
if {$limit eq ""} {
  close $report
  exit $macro_failed
}
if {![string is double -strict $limit] || $limit <= 0} {
  set line "FAIL tree_slew $::env(CORNER): TREE_SLEW_LIMIT_PS is not a positive number ($limit)"
  puts $report $line
  puts $line
  close $report
  exit 1
}

set rank 0
foreach entry [lrange [lsort -real -decreasing -index 0 [lsearch -all -inline -not -index 0 $tree_slews {}]] 0 4] {
  set line [format "%-8s %-8s %8d %8s %8s %8.1f %8s %8s %6s %s" $::env(CORNER) tree_pin [incr rank] - - \
    [lindex $entry 0] - - - [lindex $entry 1]]
  puts $report $line
  puts $line
}

# the leaves: clock pins of the standard-cell registers
set leaf_pins 0
set leaf_slew 0.0
set leaf_pin -
foreach pin [all_registers -clock_pins] {
  regsub -all {\\} [get_name [get_property $pin instance]] {} inst
  if {[[[$block findInst $inst] getMaster] getType] eq "BLOCK"} continue
  incr leaf_pins
  set slew [get_property $pin slew_max]
  if {$slew > $leaf_slew} {
    set leaf_slew $slew
    set leaf_pin [get_full_name $pin]
  }
}
set line [format "%-8s %-8s %8d %8s %8s %8.1f %8s %8s %6s %s" $::env(CORNER) leaves $leaf_pins - - $leaf_slew - - - $leaf_pin]
puts $report $line
puts $line

# verdict
set over 0
set unread 0
foreach entry $tree_slews {
  set slew [lindex $entry 0]
  if {![string is double -strict $slew]} {
    incr unread
  } elseif {$slew > $limit} {
    incr over
  }
}
set leaves [format "register clock pins up to %.1f ps at %s" $leaf_slew $leaf_pin]
if {$slew_pins == 0 || $leaf_pins == 0 || $unread} {
  set line "FAIL tree_slew $::env(CORNER): $slew_pins tree pins, $unread of them without a slew, and $leaf_pins register clock pins read"
} elseif {$over} {
  set line [format "FAIL tree_slew %s: %d of %d pins over %s ps, %s, worst %.1f ps at %s" $::env(CORNER) $over $slew_pins \
    $limit $leaves $worst_slew $worst_slew_pin]
} else {
  set line [format "PASS tree_slew %s: %d pins within %s ps, %s, worst %.1f ps at %s" $::env(CORNER) $slew_pins $limit \
    $leaves $worst_slew $worst_slew_pin]
}
puts $report $line
puts $line
close $report
exit [expr {[string match PASS* $line] && !$macro_failed ? 0 : 1}]
