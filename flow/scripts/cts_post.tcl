set block [ord::get_db_block]

source $::env(FLOW_SCRIPTS)/netlist_procs.tcl

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# leaf nets of a tree: nets below its source, through the tree's buffers, that reach registers
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set drives_registers 0
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CLKBUF|HB)} $master]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        set drives_registers 1
      }
    }
    if {$drives_registers} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Each SRAM clock pin gets a buffer of its own beside the pin, so that its 25 fF and wire come
# at no register's expense. The buffer is fed from a net of the tree above the nearest leaf
# buffer, by default one buffer stage ahead of the registers: the macros ask 50 ps of hold at
# their data inputs at every corner, and their write paths have setup to spare.
set macro_clock_advance [expr {[info exists ::env(MACRO_CLOCK_ADVANCE)] ? $::env(MACRO_CLOCK_ADVANCE) : 1}]
set db [ord::get_db]

# A level may give the macro buffers a master of their own. Repair sized the copies of the leaf
# buffers down to BUFx2, whose 25 fF macro pin then read 157 ps of slew at SS, so such buffers
# are also kept from repair.
set macro_clock_master NULL
if {[info exists ::env(MACRO_CLOCK_BUFFER)] && $::env(MACRO_CLOCK_BUFFER) ne ""} {
  set macro_clock_master [$db findMaster $::env(MACRO_CLOCK_BUFFER)]
  if {$macro_clock_master eq "NULL"} {
    utl::error FLW 972 "no cell $::env(MACRO_CLOCK_BUFFER) for the macro clock buffers"
  }
}
# A repeater is a stage on the SRAM side, so the feed is taken one level higher with it, and the
# SRAMs stay MACRO_CLOCK_ADVANCE stages ahead of the registers that share the feed.
set macro_clock_repeater [expr {$macro_clock_master ne "NULL" && [info exists ::env(MACRO_CLOCK_REPEATER)]
  && $::env(MACRO_CLOCK_REPEATER)}]
set macro_clock_levels [expr {$macro_clock_advance + $macro_clock_repeater}]
set stages_ahead {}
set hung 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm net_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 1e18
  foreach leaf [leaf_nets [$block findNet $net_name]] {
    set driver [driver_of $leaf]
    if {$driver eq "NULL"} continue
    set driver [$driver getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set source [input_net $best]
  for {set level 0} {$level < $macro_clock_levels} {incr level} {
    set parent [driver_of $source]
    if {$parent eq "NULL" || ![regexp {^(BUF|CLKBUF|HB)} [[[$parent getInst] getMaster] getName]]} break
    set source [input_net [$parent getInst]]
  }
  set ahead $level
  set name "clkbuf_macro_$hung"
  set master [expr {$macro_clock_master ne "NULL" ? $macro_clock_master : [$best getMaster]}]
  set input [lindex [lmap input [$best getITerms] {expr {[[$input getMTerm] getIoType] eq "INPUT" && [$input getSigType] eq "SIGNAL" ? $input : [continue]}}] 0]
  set input_name [[$input getMTerm] getName]

  # A buffer beside the pin hangs its input on the whole run from the tree's buffer above, which
  # read 112 ps of slew at SS in the compact's trials, and one beside that buffer leaves the run to
  # its output (287 ps at the pin). With a repeater halfway, each of three stages drives a part.
  set source_driver [driver_of $source]
  if {$macro_clock_repeater && $source_driver ne "NULL"} {
    incr ahead -1
    lassign [[$source_driver getInst] getLocation] source_x source_y
    set repeater [odb::dbInst_create $block $master ${name}_repeater]
    set repeated [odb::dbNet_create $block ${name}_repeater_net]
    $repeated setSigType CLOCK
    [$repeater findITerm $input_name] connect $source
    foreach output [$repeater getITerms] {
      if {[[$output getMTerm] getIoType] eq "OUTPUT"} {
        $output connect $repeated
      }
    }
    $repeater setLocation [expr {($source_x + $pin_x) / 2}] [expr {($source_y + $pin_y) / 2}]
    $repeater setPlacementStatus PLACED
    $repeater setDoNotTouch 1
    set source $repeated
  }

  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm $input_name] connect $source
  foreach output [$buffer getITerms] {
    if {[[$output getMTerm] getIoType] eq "OUTPUT"} {
      $output connect $net
    }
  }
  $iterm connect $net
  set macro_box [[$iterm getInst] getBBox]
  set side [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x ? -1 : 1}]
  $buffer setLocation [expr {$pin_x + $side * [ord::microns_to_dbu 1.0]}] $pin_y
  $buffer setPlacementStatus PLACED
  if {$macro_clock_master ne "NULL"} {
    $buffer setDoNotTouch 1
  }
  lappend stages_ahead $ahead
  incr hung
}
global_connect
if {$hung} {
  set stages_ahead [lsort -integer -unique $stages_ahead]
  set ahead [expr {[llength $stages_ahead] == 1 ? $stages_ahead : "[lindex $stages_ahead 0] to [lindex $stages_ahead end]"}]
  utl::info FLW 971 "$hung macro clock pins on buffers of their own, $ahead stage[expr {$ahead eq "1" ? "" : "s"}] ahead of the registers"
}

# the macro buffers load the nets above the leaves, so the tree is evened out again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
source $::env(TOOL_SCRIPTS)/tree_balance.tcl

source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

# port budgets count from the mean arrival, which only the built tree gives
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# A level may leave hold to the repair after global routing, whose wires come closer to the final ones.
set tree_hold [expr {![info exists ::env(CTS_HOLD_REPAIR)] || $::env(CTS_HOLD_REPAIR)}]
if {$tree_hold} {
  repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
} else {
  repair_timing -setup
}

# hold at the data inputs
# Input paths lost about 17 ps of hold slack at the fast corner between this estimate and the extracted
# routed tree that their budgets count from, so they alone get a wider margin, a buffer at a time.
set port_inputs [get_ports -filter "direction == input" {tcp_* dma_* csr_* clk_reg_en scan_in*}]
set port_hold_buffers 0
if {$tree_hold} {
  for {set round 0} {$round < 6} {incr round} {
    set paths [find_timing_paths -path_delay min -from $port_inputs -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $::env(PORT_HOLD_MARGIN)]
    if {![llength $paths]} break
    foreach path $paths {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_property $path endpoint] \
        -buffer_name port_hold_$port_hold_buffers -net_name port_hold_net_$port_hold_buffers
      incr port_hold_buffers
    }
    estimate_parasitics -placement
  }
}
utl::info FLW 973 "$port_hold_buffers buffers on input port paths for a hold margin of $::env(PORT_HOLD_MARGIN) ps"

detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 3
report_worst_slack -max
report_worst_slack -min
report_tns
