set step $::env(REGISTER_HOLD_STEP)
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

# The classes are those of the hold buffer count: endpoints ahead of the buffer through buffers and
# up to six gates, data input ports behind it through buffers and up to four gates. The register
# data pins reached are kept as the buffer's capture pins.
set max_gates 6
proc sink_kinds {net} {
  set kinds {}
  set captures {}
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
        set kind [expr {$pin eq "SI" ? "scan_input" : $pin eq "CLK" ? "clock_pin" : "register"}]
        lappend kinds $kind
        if {$kind eq "register"} {
          lappend captures "[$inst getName]/$pin"
        }
      } elseif {[is_buffer $inst]} {
        foreach next [output_nets $inst] {
          lappend pending [list $next $gates]
        }
      } elseif {$gates < $::max_gates} {
        foreach next [output_nets $inst] {
          lappend pending [list $next [expr {$gates + 1}]]
        }
      }
    }
  }
  return [list [lsort -unique $kinds] [lsort -unique $captures]]
}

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

# register-class hold buffers of the repaired layout, with the register data pins they reach
if {$step eq "buffers"} {
  read_db $::env(REGISTER_HOLD_ODB)
  if {[info exists ::env(CHECK_MUTATION)] && $::env(CHECK_MUTATION) ne ""} {
    source $::env(CHECK_MUTATION)
  }
  set block [ord::get_db_block]
  set hold_name {^(hold|port_hold_|eco_hold_)[0-9]+$}
  set listing [open $::env(REGISTER_HOLD_LIST) w]
  set found 0
  set failures {}
  foreach inst [$block getInsts] {
    if {![regexp $hold_name [$inst getName]]} continue
    set inputs [signal_pins $inst INPUT]
    set outputs [signal_pins $inst OUTPUT]
    if {![is_buffer $inst] || [llength $inputs] != 1 || [llength $outputs] != 1
        || [[lindex $inputs 0] getNet] eq "NULL" || [[lindex $outputs 0] getNet] eq "NULL"} {
      lappend failures "[$inst getName] ([[$inst getMaster] getName], not a connected buffer)"
      continue
    }
    lassign [sink_kinds [[lindex $outputs 0] getNet]] kinds captures
    if {"macro" in $kinds || "scan_input" in $kinds || "output_port" in $kinds} continue
    set ports [source_ports [[lindex $inputs 0] getNet]]
    if {[llength $ports]} continue
    if {"register" ni $kinds} {
      lappend failures "[$inst getName] (reaches [expr {[llength $kinds] ? [join $kinds ,] : "no endpoint"}])"
      continue
    }
    puts $listing [list [$inst getName] [[$inst getMaster] getName] $captures]
    incr found
  }
  close $listing
  foreach failure [lrange $failures 0 9] {
    report_line "unclassed $failure"
  }
  set ok [expr {$found > 0 && ![llength $failures]}]
  set detail "$found register-class hold buffers in [file tail $::env(REGISTER_HOLD_ODB)]"
  if {[llength $failures]} {
    append detail ", [llength $failures] of no class ([lindex [split [lindex $failures 0]] 0] first)"
  }
  report_line "[expr {$ok ? "PASS" : "FAIL"}] register_hold_buffers $detail"
  close $report
  exit [expr {$ok ? 0 : 1}]
}

# hold of their capture pins in the layout before repair, on global-route parasitics at one corner
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(REGISTER_HOLD_BEFORE)
set ::clock_tree_built 1
read_sdc $::env(REGISTER_HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
global_route -congestion_iterations 100
estimate_parasitics -global_routing

proc sta_pin {name} {
  return [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  return top
}

# register or macro name without its bit and generate indices and the register suffix
proc stem_of {name} {
  return [regsub -all {\\?\[[0-9]+\\?\]} [regsub {\$_.*$} $name {}] {[n]}]
}

set buffers {}
set listing [open $::env(REGISTER_HOLD_LIST)]
while {[gets $listing line] >= 0} {
  lappend buffers $line
}
close $listing

set failures {}
set timing [dict create]
foreach entry $buffers {
  foreach capture [lindex $entry 2] {
    if {[dict exists $timing $capture]} continue
    set pin [sta_pin $capture]
    if {$pin eq ""} {
      lappend failures "$capture is not in [file tail $::env(REGISTER_HOLD_BEFORE)]"
      continue
    }
    set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
      lappend failures "$capture has no hold path"
      continue
    }
    set start [get_property $path startpoint]
    set start_name [get_full_name $start]
    set capture_clock [sta_pin "[file dirname $capture]/CLK"]
    if {[get_property $start is_port]} {
      set launch "port [regsub {\[.*} $start_name {}]"
      set launch_arrival ""
    } else {
      set cell [get_cells -of_objects $start]
      set cell_name [get_full_name $cell]
      if {[string match fake* [get_property $cell ref_name]]} {
        set launch "sram [stem_of $cell_name]"
      } else {
        set launch "flop [stem_of $cell_name]"
      }
      set launch_clock [get_pins -quiet -of_objects $cell -filter "is_clock"]
      if {[llength $launch_clock] != 1} {
        lappend failures "$capture: no single clock pin at its launch $cell_name"
        continue
      }
      set launch_arrival [get_property $launch_clock arrival_min_rise]
    }
    dict set timing $capture [list [get_property $path slack] $launch $launch_arrival \
      [get_property $capture_clock arrival_max_rise]]
  }
}

# each buffer is charged to the worst of the pins it reaches
set per_capture [dict create]
set masters [dict create]
foreach entry $buffers {
  lassign $entry name master captures
  set worst ""
  foreach capture $captures {
    if {![dict exists $timing $capture]} continue
    if {$worst eq "" || [lindex [dict get $timing $capture] 0] < [lindex [dict get $timing $worst] 0]} {
      set worst $capture
    }
  }
  if {$worst eq ""} continue
  dict incr per_capture $worst
  dict incr masters $master
}
set by_launch [dict create]
set by_capture [dict create]
dict for {capture count} $per_capture {
  lassign [dict get $timing $capture] slack launch launch_arrival capture_arrival
  set capture_group "[unit_of $capture] [stem_of [file dirname $capture]]"
  foreach {table key} [list by_launch $launch by_capture $capture_group] {
    if {![dict exists [set $table] $key]} {
      dict set $table $key [list 0 0 {} {} {}]
    }
    lassign [dict get [set $table] $key] buffer_count pins slacks launches captures
    lappend slacks $slack
    if {$launch_arrival ne ""} {
      lappend launches $launch_arrival
    }
    lappend captures $capture_arrival
    dict set $table $key [list [expr {$buffer_count + $count}] [incr pins] $slacks $launches $captures]
  }
}

proc mean {values} {
  if {![llength $values]} {
    return -
  }
  return [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

proc table {title groups shown} {
  report_line ""
  report_line $title
  report_line [format "%-58s %7s %5s %8s %8s %8s %8s" group buffers pins slack launch capture skew]
  set rest {0 0}
  foreach group [lsort -integer -decreasing -index 1 [lmap {key value} $groups {list $key [lindex $value 0]}]] {
    lassign [dict get $groups [lindex $group 0]] buffer_count pins slacks launches captures
    if {[incr shown -1] < 0} {
      set rest [list [expr {[lindex $rest 0] + $buffer_count}] [expr {[lindex $rest 1] + $pins}]]
      continue
    }
    set skew [expr {[llength $launches] ? [format %.1f [expr {[mean $captures] - [mean $launches]}]] : "-"}]
    report_line [format "%-58s %7d %5d %8s %8s %8s %8s" [lindex $group 0] $buffer_count $pins [mean $slacks] \
      [mean $launches] [mean $captures] $skew]
  }
  if {[lindex $rest 0]} {
    report_line [format "%-58s %7d %5d" "[expr {-$shown}] other groups" {*}$rest]
  }
}

set buffer_total [tcl::mathop::+ 0 {*}[dict values $per_capture]]
report_line "register-class hold buffers of [file tail $::env(REGISTER_HOLD_ODB)] by the launch and capture of the worst"
report_line "hold path into the register pins that each reaches, timed on [file tail $::env(REGISTER_HOLD_BEFORE)] before repair,"
report_line "global-route parasitics, one corner; slack and clock arrivals in ps (launch early, capture late)"

# launches by kind and by unit
proc merge {groups words} {
  set merged [dict create]
  dict for {key value} $groups {
    set merged_key [lrange $key 0 [expr {$words - 1}]]
    if {$words > 1} {
      set merged_key "[lindex $key 0] [unit_of [lindex $key 1]]"
    }
    if {![dict exists $merged $merged_key]} {
      dict set merged $merged_key [list 0 0 {} {} {}]
    }
    lassign [dict get $merged $merged_key] buffer_count pins slacks launches captures
    lassign $value group_buffers group_pins group_slacks group_launches group_captures
    dict set merged $merged_key [list [expr {$buffer_count + $group_buffers}] [expr {$pins + $group_pins}] \
      [concat $slacks $group_slacks] [concat $launches $group_launches] [concat $captures $group_captures]]
  }
  return $merged
}
table "by kind of launch" [merge $by_launch 1] 10
table "by unit of launch" [merge $by_launch 2] 20
table "by launch register or SRAM" $by_launch 25
table "by unit of capture" [merge $by_capture 1] 20
table "by capture register" $by_capture 25

# buffers in series on one pin
set series [dict create]
dict for {capture count} $per_capture {
  dict incr series [expr {min($count, 6)}]
}
report_line ""
report_line "pins by the buffers charged to them: [join [lmap count [lsort -integer [dict keys $series]] {format "%s%s %d" $count [expr {$count == 6 ? "+" : ""}] [dict get $series $count]}] {, }]"
report_line "buffers by cell: [join [lmap master [lsort [dict keys $masters]] {format "%s %d" $master [dict get $masters $master]}] {, }]"

foreach failure [lrange $failures 0 9] {
  report_line "untimed $failure"
}
set ok [expr {$buffer_total > 0 && $buffer_total == [llength $buffers] && ![llength $failures]}]
set detail "$buffer_total of [llength $buffers] register-class hold buffers charged to [dict size $per_capture] register pins"
if {[llength $failures]} {
  append detail ", [llength $failures] pins not timed ([lindex [split [lindex $failures 0]] 0] first)"
}
report_line "[expr {$ok ? "PASS" : "FAIL"}] register_hold_count $detail"
close $report
exit [expr {$ok ? 0 : 1}]
