define_corners slow typical fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty -corner typical $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)

# the flow's constraints of the mode, timed with the built tree
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set design [$block getName]
set mode $::env(SDC_MODE)
set corners {slow typical fast}

# whether the tree reaches a pin through buffers and inverters alone, from a port or the clock's source
set plain_drivers {}
proc plain_clock {pin sources} {
  global plain_drivers
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {![llength $driver]} {
    return 1
  }
  set name [get_full_name $driver]
  if {$name in $sources} {
    return 1
  }
  if {![dict exists $plain_drivers $name]} {
    set cell [get_cells -of_objects $driver]
    set master [get_lib_cells -of_objects $cell]
    set plain 0
    if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      set plain [plain_clock [get_pins -of_objects $cell -filter "direction == input"] $sources]
    }
    dict set plain_drivers $name $plain
  }
  return [dict get $plain_drivers $name]
}

# The reference of a clock's port budgets is the register whose arrival, midway between early and
# late, is nearest the mean of all its registers at every corner. With plain_only, registers behind a
# clock gate are left out.
proc reference {clock {plain_only 0}} {
  global corners
  set sources [lmap source [get_property [get_clocks $clock] sources] {get_full_name $source}]
  set head "($clock ^) r "
  set sums {}
  foreach corner $corners {
    dict set sums $corner 0.0
  }
  set count 0
  set candidates {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set arrivals {}
    foreach corner $corners {
      with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        dict set arrivals $corner [expr {($early + $late) / 2}]
      }
    }
    if {[dict size $arrivals] != [llength $corners]} continue
    incr count
    dict for {corner arrival} $arrivals {
      dict set sums $corner [expr {[dict get $sums $corner] + $arrival}]
    }
    if {!$plain_only || [plain_clock $pin $sources]} {
      lappend candidates [list [get_full_name $pin] $arrivals]
    }
  }
  if {![llength $candidates]} {
    error "no register of $clock to refer its ports to"
  }
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate name arrivals
    set off 0.0
    foreach corner $corners {
      set off [expr {max($off, abs([dict get $arrivals $corner] - [dict get $sums $corner] / $count))}]
    }
    lappend ranked [list $name $off]
  }
  lassign [lindex [lsort -real -index 1 [lsort -index 0 $ranked]] 0] name off
  puts [format "reference %s: %s, %.3f ps from the mean of %d registers, %d candidates" \
    $clock $name $off $count [llength $candidates]]
  return "-clock $clock -reference_pin \[get_pins {$name}\]"
}

# data ports by name pattern and direction, buses written as NAME[*]
proc ports {direction patterns {except {}}} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [string tolower [$bterm getIoType]] ne $direction} continue
    set name [regsub {\[\d+\]$} [$bterm getName] {[*]}]
    if {$name in $names || $name in $except} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    error "no $direction port matches $patterns"
  }
  set lines {}
  set line ""
  foreach name [lsort -dictionary $names] {
    if {[string length "$line $name"] > 88} {
      lappend lines $line
      set line ""
    }
    set line [string trimleft "$line $name"]
  }
  lappend lines $line
  return "\\\n    \[get_ports {[join $lines " \\\n        "]}\]"
}

# functional mode
set func_template {# written by flow/scripts/handoff_sdc.tcl from the final layout of $design
# functional mode of the routed block

# units
set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period $clk_period [get_ports clk]

# register clock
# clk_reg_en opens the divider gate in every other clk cycle, so its output rises on clk edges 1 and 5 and falls on edge 2.
create_generated_clock -name clk_reg -source [get_ports clk] -master_clock clk -edges {1 2 5} [get_pins u_clock_divider.u_gate.u_icg/GCLK]

set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# The chip ties scan_en and test_mode low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their cells take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# loads
set_load 5 [all_outputs]

# Port delays count from the clock pin of a register nearest the mean clock arrival at the slow, typical and
# fast corners. The pin is named in place of a latency in the numbers, because the latency differs by corner.

# tcp engine ports
set_input_delay $core -max 445 $tcp_inputs
set_input_delay $core -min 0 $tcp_inputs
set_output_delay $core -max 445 $tcp_outputs
set_output_delay $core -min 0 $tcp_outputs

# host dma ports
set_input_delay $core -max 555 $dma_inputs
set_input_delay $core -min 0 $dma_inputs
set_output_delay $core -max 555 $dma_outputs
set_output_delay $core -min 0 $dma_outputs

# register bus ports
set_input_delay $registers -max 1000 $csr_inputs
set_input_delay $registers -min 0 $csr_inputs
set_output_delay $registers -max 1000 $csr_outputs
set_output_delay $registers -min 0 $csr_outputs

# divider enable
# The chip's clock controller launches clk_reg_en from clk and gives it half the cycle.
set_input_delay $core -max 555 [get_ports clk_reg_en]
set_input_delay $core -min 0 [get_ports clk_reg_en]

# scan and test ports
# scan_en and test_mode are held in both modes, so they take no outside delay.
set_input_delay $core 0 [get_ports {scan_en test_mode}]
set_input_delay $core -max 555 [get_ports {scan_in[*]}]
set_input_delay $core -min 0 [get_ports {scan_in[*]}]
set_output_delay $core -max 555 [get_ports {scan_out[*]}]
set_output_delay $core -min 0 [get_ports {scan_out[*]}]

# resets
# rst_n and csr_rst_n are asynchronous and reach only the first synchronizer stages. Setup is bounded to one
# period of the synchronizer's clock from the pin, and hold is not checked. The input delay only gives
# rst_n a clock, so that no endpoint is left unconstrained.
set_input_delay $core 0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $register_period -ignore_clock_latency -from [get_ports csr_rst_n]
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]
}

# shift mode
set shift_template {# written by flow/scripts/handoff_sdc.tcl from the final layout of $design
# scan shift mode of the routed block

# units
set_units -time ps -capacitance fF

# shift clock
create_clock -name clk_shift -period 10000 [get_ports clk]

set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# The tester holds scan_en and test_mode high while the chains shift, which opens every clock gate
# and takes the register clock and both resets straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their cells take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# loads
set_load 5 [all_outputs]

# Port delays count from the clock pin of a register nearest the mean clock arrival at the slow, typical and
# fast corners. The pin is named in place of a latency in the numbers, because the latency differs by corner.
# The register is one that the tree reaches through buffers alone, because timers differ on the arcs of a
# clock gate that scan_en holds open.

# tester ports
# The tester drives and strobes every pin within 3 ns of the shift clock edge.
set_input_delay $shift -max 3000 $tester_inputs
set_input_delay $shift -min 0 $tester_inputs
set_output_delay $shift -max 3000 $tester_outputs
set_output_delay $shift -min 0 $tester_outputs

# resets
# rst_n and csr_rst_n stay asynchronous to the shift clock, so setup is bounded to one shift period
# from the pin and hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n csr_rst_n}]
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]
}

if {$mode eq "func"} {
  set clk_period [format %.0f [get_property [get_clocks clk] period]]
  set register_period [expr {2 * $clk_period}]
  set core [reference clk]
  set registers [reference clk_reg]
  set tcp_inputs [ports input tcp_*]
  set tcp_outputs [ports output tcp_*]
  set dma_inputs [ports input dma_*]
  set dma_outputs [ports output dma_*]
  set csr_inputs [ports input csr_*]
  set csr_outputs [ports output csr_*]
  set text [subst -nocommands -nobackslashes $func_template]
} elseif {$mode eq "shift"} {
  set shift [reference clk_shift 1]
  set tester_inputs [ports input * clk]
  set tester_outputs [ports output *]
  set text [subst -nocommands -nobackslashes $shift_template]
} else {
  error "unknown mode $mode"
}

set file [open $::env(VIEW_SDC) w]
puts -nonewline $file $text
close $file
puts "handoff sdc: $mode written to $::env(VIEW_SDC)"
