# one corner a session: the block's own timing of a few port paths, then the same paths
# through its timing model, under one plain constraint set on clk
# The register bus ports reach clk_reg registers through the divider gate. rst_n and csr_rst_n are
# left out because their model arcs hold the SDC's max-delay bound without clock latency, which no
# clocked path here reproduces.
set inputs {tcp_lkp_valid tcp_lkp_data[0] tcp_upd_data[100] tcp_rsp_ready dma_rdata[0] dma_rvalid dma_arready
  csr_awvalid csr_wdata[0] clk_reg_en scan_in[0]}
set outputs {tcp_rsp_valid tcp_rsp_data[0] tcp_lkp_ready dma_arvalid dma_wdata[0] dma_araddr[40]
  csr_rdata[0] csr_bvalid scan_out[0]}

proc port_constraints {} {
  global inputs outputs
  create_clock -name clk -period 1111 [get_ports clk]
  set_propagated_clock [get_clocks clk]

  # With LIBERTY_DERATE_PCT both views are timed under that on-chip variation, as a top that
  # derates its cells reads the model.
  if {[info exists ::env(LIBERTY_DERATE_PCT)] && $::env(LIBERTY_DERATE_PCT) ne ""} {
    set share [expr {$::env(LIBERTY_DERATE_PCT) / 100.0}]
    set_timing_derate -early [expr {1 - $share}] -cell_delay
    set_timing_derate -late [expr {1 + $share}] -cell_delay
    set_timing_derate -early [expr {1 - $share}] -net_delay
    set_timing_derate -late [expr {1 + $share}] -net_delay
  }

  foreach port $inputs {
    set_input_delay 0 -clock clk [get_ports $port]
  }
  foreach port $outputs {
    set_output_delay 0 -clock clk [get_ports $port]
  }
}

proc port_slacks {} {
  global inputs outputs
  set slacks {}
  foreach port $inputs {
    foreach delay {max min} {
      set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
      dict set slacks "$port $delay" [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    }
  }
  foreach port $outputs {
    foreach delay {max min} {
      set paths [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1]
      dict set slacks "$port $delay" [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    }
  }
  return $slacks
}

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
port_constraints
set file [open $::env(SLACK_FILE) w]
dict for {key slack} [port_slacks] {
  puts $file "$key $slack"
}
close $file

# the wrapper that holds the model as one instance, for the second session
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
