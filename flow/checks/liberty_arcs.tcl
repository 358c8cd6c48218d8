# one corner a session: every port's worst setup and hold path, on the layout with the cells that
# its path crosses from one output to another of the same instance, or through the timing model
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
if {$::env(VIEW) eq "layout"} {
  read_db $::env(FINAL_ODB)
  read_spef $::env(FINAL_SPEF)
} else {
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(WRAPPER)
  link_design tellin_cpe_wrapper
}

# constraints as in the model check, on every port but the clock and the two resets
create_clock -name clk -period 1111 [get_ports clk]
set_propagated_clock [get_clocks clk]
if {[info exists ::env(LIBERTY_DERATE_PCT)] && $::env(LIBERTY_DERATE_PCT) ne ""} {
  set share [expr {$::env(LIBERTY_DERATE_PCT) / 100.0}]
  set_timing_derate -early [expr {1 - $share}] -cell_delay
  set_timing_derate -late [expr {1 + $share}] -cell_delay
  set_timing_derate -early [expr {1 - $share}] -net_delay
  set_timing_derate -late [expr {1 + $share}] -net_delay
}
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk rst_n csr_rst_n}} continue
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set_input_delay 0 -clock clk $port
  } elseif {$direction eq "output"} {
    set_output_delay 0 -clock clk $port
  } else {
    continue
  }
  lappend ports [list $name $direction]
}

# the first place on a path where it leaves a cell by one output and enters the next point by
# another output of the same cell
proc output_arc {path} {
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$previous ne "" && ![get_property $pin is_port] && ![get_property $previous is_port]
        && [get_property $pin direction] eq "output" && [get_property $previous direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      if {[get_full_name $cell] eq [get_full_name [get_cells -of_objects $previous]]} {
        return "[get_property $cell ref_name]:[get_property $previous lib_pin_name]>[get_property $pin lib_pin_name]:[get_full_name $cell]"
      }
    }
    set previous $pin
  }
  return "-"
}

set file [open $::env(SLACK_FILE) w]
foreach entry $ports {
  lassign $entry name direction
  foreach delay {max min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from [get_ports $name] -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -to [get_ports $name] -path_delay $delay -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      puts $file "$name $delay none -"
      continue
    }
    set path [lindex $paths 0]
    set arc "-"
    if {$::env(VIEW) eq "layout"} {
      set arc [output_arc $path]
    }
    puts $file [format "%s %s %.2f %s" $name $delay [get_property $path slack] $arc]
  }
}
close $file
puts "liberty_arcs: [llength $ports] ports timed"

# the wrapper that holds the model as one instance, for the model's session
if {$::env(VIEW) eq "layout"} {
  set block [ord::get_db_block]
  set directions {}
  set highest {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict set directions $name [string tolower [$bterm getIoType]]
    if {![dict exists $highest $name] || $bit > [dict get $highest $name]} {
      dict set highest $name $bit
    }
  }
  set file [open $::env(WRAPPER) w]
  puts $file "module tellin_cpe_wrapper ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set high [dict get $highest $name]
    set range [expr {$high < 0 ? "" : "\[$high:0\] "}]
    puts $file "  $direction $range$name;"
  }
  puts $file "  tellin_cpe u_block ("
  puts $file [join [lmap name [dict keys $directions] {set _ "    .$name ($name)"}] ",\n"]
  puts $file "  );"
  puts $file "endmodule"
  close $file
}
