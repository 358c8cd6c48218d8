read_db $::env(HOLD_ODB)
if {[info exists ::env(CHECK_MUTATION)] && $::env(CHECK_MUTATION) ne ""} {
  source $::env(CHECK_MUTATION)
}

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

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc signal_pins {object direction} {
  set found {}
  foreach iterm [$object getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne $direction} continue
    lappend found $iterm
  }
  return $found
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [signal_pins $inst OUTPUT] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# endpoints ahead of a net
# Buffers are passed freely. Where a chain ends at a gate (the write data muxes of the SRAMs, say),
# the search goes on through at most max_gates levels of logic to the registers, macros and ports.
set max_gates 6
proc sink_kinds {net} {
  set kinds {}
  set through_logic 0
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending] && [dict size $seen] < 5000} {
    set pending [lassign $pending entry]
    lassign $entry current gates
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend kinds output_port
      }
    }
    foreach iterm [signal_pins $current INPUT] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend kinds macro
      } elseif {[is_register $inst]} {
        lappend kinds [expr {$pin eq "SI" ? "scan_input" : $pin eq "CLK" ? "clock_pin" : "register"}]
      } elseif {[is_buffer $inst]} {
        foreach next [output_nets $inst] {
          lappend pending [list $next $gates]
        }
      } elseif {$gates < $::max_gates} {
        set through_logic 1
        foreach next [output_nets $inst] {
          lappend pending [list $next [expr {$gates + 1}]]
        }
      }
    }
  }
  return [list [lsort -unique $kinds] $through_logic]
}

# input ports behind a net, through buffers and up to four levels of logic
set data_inputs {^(tcp_|dma_|csr_|clk_reg_en$|scan_in)}
proc source_ports {net} {
  set ports {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending] && [dict size $seen] < 5000} {
    set pending [lassign $pending entry]
    lassign $entry current gates
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [regexp $::data_inputs [$bterm getName]] && ![regexp {rst_n$} [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach driver [signal_pins $current OUTPUT] {
      set inst [$driver getInst]
      if {[[$inst getMaster] getType] eq "BLOCK" || [is_register $inst]} continue
      set next_gates [expr {[is_buffer $inst] ? $gates : $gates + 1}]
      if {$next_gates > 4} continue
      foreach input [signal_pins $inst INPUT] {
        if {[$input getNet] ne "NULL"} {
          lappend pending [list [$input getNet] $next_gates]
        }
      }
    }
  }
  return [lsort -unique $ports]
}

# Hold buffers are known by name: hold<n> from the hold repair of repair_timing (the clock tree
# and global route stages, and the setup repair of the late change), port_hold_<n> from the port
# margin of the clock tree stage and eco_hold_<n> from the late change.
set hold_name {^(hold|port_hold_|eco_hold_)[0-9]+$}
set families {hold port_hold eco_hold}

# class of each hold buffer
set classes {macro scan port register}
foreach class [concat $classes unclassed] {
  foreach family $families {
    set count($class,$family) 0
  }
}
set cells 0
set through_logic 0
set unclassified {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} continue
  set inputs [signal_pins $inst INPUT]
  set outputs [signal_pins $inst OUTPUT]
  if {[llength $inputs] + [llength $outputs] == 0} continue
  incr cells
  if {![regexp $hold_name [$inst getName] -> family]} continue
  set family [string trimright $family _]

  if {![is_buffer $inst] || [llength $inputs] != 1 || [llength $outputs] != 1
      || [[lindex $inputs 0] getNet] eq "NULL" || [[lindex $outputs 0] getNet] eq "NULL"} {
    lappend unclassified "[$inst getName] ([$master getName], not a connected buffer)"
    incr count(unclassed,$family)
    continue
  }
  lassign [sink_kinds [[lindex $outputs 0] getNet]] kinds logic
  set ports [source_ports [[lindex $inputs 0] getNet]]
  if {"macro" in $kinds} {
    set class macro
  } elseif {"scan_input" in $kinds || [lsearch -regexp $ports {^scan_in}] >= 0} {
    set class scan
  } elseif {"output_port" in $kinds || [llength $ports]} {
    set class port
  } elseif {"register" in $kinds} {
    set class register
  } else {
    set class unclassed
    lappend unclassified "[$inst getName] (reaches [expr {[llength $kinds] ? [join $kinds ,] : "no endpoint"}])"
  }
  incr count($class,$family)
  if {$class ne "unclassed"} {
    incr through_logic $logic
  }
}

# table
set total 0
report_line [format "%-10s %8s %7s   %7s %9s %8s" class buffers share hold port_hold eco_hold]
foreach class [concat $classes unclassed] {
  set class_total 0
  foreach family $families {
    incr class_total $count($class,$family)
  }
  incr total $class_total
  set class_totals($class) $class_total
  report_line [format "%-10s %8d %6.2f%%   %7d %9d %8d" $class $class_total \
    [expr {$cells ? 100.0 * $class_total / $cells : 0.0}] {*}[lmap family $families {set count($class,$family)}]]
}
report_line [format "%-10s %8d %6.2f%%   %7d %9d %8d" total $total [expr {$cells ? 100.0 * $total / $cells : 0.0}] \
  {*}[lmap family $families {tcl::mathop::+ {*}[lmap class [concat $classes unclassed] {set count($class,$family)}]}]]
report_line [format "%-10s %8d" cells $cells]
report_line "$through_logic of the classed buffers end at logic gates and were classed by the endpoints behind them"
foreach entry [lrange $unclassified 0 9] {
  report_line "unclassed $entry"
}

# limits by class
set classes_over {}
set limits_unread {}
if {[info exists ::env(HOLD_CLASS_LIMITS)]} {
  foreach entry $::env(HOLD_CLASS_LIMITS) {
    if {![regexp {^([a-z]+)=([0-9]+)$} $entry -> class class_limit] || $class ni $classes} {
      report_line "FAIL hold_class $entry is not a class limit (CLASS=COUNT, CLASS one of $classes)"
      lappend limits_unread $entry
      continue
    }
    if {$class_totals($class) > $class_limit} {
      report_line "FAIL hold_class $class $class_totals($class) hold buffers (limit $class_limit)"
      lappend classes_over $class
    } else {
      report_line "PASS hold_class $class $class_totals($class) hold buffers (limit $class_limit)"
    }
  }
}

# verdict
set limit [expr {[info exists ::env(HOLD_BUFFER_LIMIT)] ? $::env(HOLD_BUFFER_LIMIT) : ""}]
set detail "$total hold buffers in $cells standard cells"
if {[string is digit -strict $limit]} {
  set ok [expr {$cells > 0 && $total <= $limit && [llength $unclassified] == 0 && [llength $classes_over] == 0
    && [llength $limits_unread] == 0}]
  append detail " (limit $limit)"
} else {
  set ok 0
  append detail ", no limit given in HOLD_BUFFER_LIMIT"
}
if {[llength $unclassified]} {
  append detail ", [llength $unclassified] of no class ([lindex [split [lindex $unclassified 0]] 0] first)"
}
if {[llength $classes_over]} {
  append detail ", over the class limit: [join $classes_over {, }]"
}
if {[llength $limits_unread]} {
  append detail ", class limits not read: [join $limits_unread {, }]"
}
report_line "[expr {$ok ? "PASS" : "FAIL"}] hold_buffers $detail"
close $report
exit [expr {$ok ? 0 : 1}]
