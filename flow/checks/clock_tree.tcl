foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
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
}

# slew at every pin of the tree, registers' and macros' clock pins included
set slew_pins 0
set worst_slew 0.0
set worst_slew_pin -
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$iterm getName]]]
    if {$pin eq ""} continue
    incr slew_pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [$iterm getName]
    }
  }
}
set line [format "%-8s %-8s %8d %8s %8s %8.1f %8s %8s %6s %s" $::env(CORNER) slew $slew_pins - - $worst_slew - - - $worst_slew_pin]
puts $report $line
puts $line
close $report
