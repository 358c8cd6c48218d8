source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/netlist_procs.tcl
source $::env(FLOW_SCRIPTS)/dont_use.tcl
source $::env(FLOW_SCRIPTS)/global_route_layers.tcl
source $::env(TOOL_SCRIPTS)/netlist_update.tcl

set frozen {}
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] 1
}

# the place that the netlist update gave a new cell, drawn into the eco region
proc eco_place {inst} {
  global region group
  lassign [$inst getLocation] x y
  set x [expr {min(max($x, [$region xMin]), [$region xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$region yMin]), [$region yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $group addInst $inst
}

set region NULL
foreach candidate [$block getRegions] {
  if {[$candidate getName] eq "eco_region"} {
    set region [lindex [$candidate getBoundaries] 0]
  }
}
if {$region eq "NULL"} {
  utl::error FLW 982 "no eco region"
}
set group [lindex [lmap candidate [$block getGroups] {expr {[$candidate getName] eq "eco_spares" ? $candidate : [continue]}}] 0]

# The forward loads the write-back buffer's read data into the DMA master's read-data register.
# Left to the netlist update, the 256 selects take the read data straight from the ports and
# leave the hold buffers of those port paths dead, so each select is put in by hand at its
# register's data pin, behind the hold buffers, under the changed netlist's forward register.
proc fill_select {polarity} {
  global block db
  set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] {u_dma.forward_fill$_SDFF_PP0_}]
  # clock from a register of the DMA master on a leaf of the free-running tree, not behind a gate
  foreach inst [$block getInsts] {
    if {![string match u_dma.* [$inst getName]] || ![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set driver [driver_of $clock]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set neighbour $inst
      break
    }
  }
  [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set stored [odb::dbNet_create $block eco_forward_fill_qn]
  [$flop findITerm QN] connect $stored
  eco_place $flop
  set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] eco_forward_fill_inv]
  set inverted [odb::dbNet_create $block eco_forward_fill_qn_inv]
  [$inverter findITerm A] connect $stored
  [$inverter findITerm Y] connect $inverted
  eco_place $inverter
  lassign [expr {$polarity ? [list $inverted $stored] : [list $stored $inverted]}] selected other
  set ::select_net [$selected getName]

  set mux_master [$db findMaster AO22x1_ASAP7_75t_L]
  for {set bit 0} {$bit < 256} {incr bit} {
    set register [$block findInst "u_dma.fill_data\\\[$bit\\\]\$_DFF_P_"]
    if {$register eq "NULL"} {
      utl::error FLW 986 "no read-data register for bit $bit"
    }
    set data [$register findITerm D]
    set old [$data getNet]
    set word [expr {$bit / 64}]
    set source [[[$block findInst "u_wb.u_data${word}.u_ram"] findITerm "rdata_out\[[expr {$bit % 64}]\]"] getNet]
    set mux [odb::dbInst_create $block $mux_master "eco_fill_select_$bit"]
    set selected_net [odb::dbNet_create $block "eco_fill_data_$bit"]
    $data disconnect
    $data connect $selected_net
    [$mux findITerm A1] connect $selected
    [$mux findITerm A2] connect $source
    [$mux findITerm B1] connect $other
    [$mux findITerm B2] connect $old
    [$mux findITerm Y] connect $selected_net
    lassign [$register getLocation] x y
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
  }
}

# the frozen layout takes on the changed netlist, which has its scan form (eco_target.tcl);
# the forward register's polarity is the one under which the update changes least
remove_fillers
global_route -start_incremental
# selects that still drive their register and still take the select as it was put in
proc selects_kept {} {
  global block
  set kept 0
  foreach inst [$block getInsts] {
    if {![string match eco_fill_select_* [$inst getName]]} continue
    if {[[[$inst findITerm A1] getNet] getName] ne $::select_net} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D"} {
        incr kept
      }
    }
  }
  return $kept
}

set changes {}
foreach polarity {0 1} {
  open_trial
  fill_select $polarity
  take_changed_netlist $::env(ECO_TARGET_NETLIST)
  lappend changes [selects_kept]
  undo_trial
}
set polarity [expr {[lindex $changes 1] > [lindex $changes 0] ? 1 : 0}]
fill_select $polarity
take_changed_netlist $::env(ECO_TARGET_NETLIST)
utl::info FLW 985 "eco: 256 read-data selects behind the port hold buffers, forward register polarity $polarity (selects kept [join $changes { and }], now [selects_kept])"

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]]} {
    lappend added $inst
  }
}

# The update hangs each added flop on some net of the clock near it; each goes instead to the
# nearest leaf buffer of the free-running tree, which needed the fewest repair cells. A leaf
# behind a clock gate would clock the flop only when that gate is open.

set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_clk$} [$inst getName]]} {
    lappend leaves $inst
  }
}
set rehung 0
foreach inst $added {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $clock disconnect
  $clock connect [[$best findITerm Y] getNet]
  incr rehung
}
utl::info FLW 988 "eco: $rehung added flops on the nearest free-running clock leaf"

# A new gate of a kind that the spare pool holds takes a spare's place and name instead.
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[A-Z]} [$inst getName]]} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}
set reused 0
set placed {}
foreach inst $added {
  set master [[$inst getMaster] getName]
  if {![string match eco_fill_select_* [$inst getName]] && [dict exists $spares $master] && [llength [dict get $spares $master]]} {
    set pool [dict get $spares $master]
    set spare [lindex $pool 0]
    dict set spares $master [lrange $pool 1 end]
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
      set tie_net [$iterm getNet]
      if {$tie_net ne "NULL" && [$tie_net isDoNotTouch]} {
        $tie_net setDoNotTouch 0
        $iterm disconnect
        $tie_net setDoNotTouch 1
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
      set net [$iterm getNet]
      set pin [$spare findITerm [[$iterm getMTerm] getName]]
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      if {$net ne "NULL"} {
        $pin connect $net
      }
    }
    odb::dbInst_destroy $inst
    incr reused
  } else {
    lappend placed $inst
  }
}

# New cells stay where the netlist update put them, beside the cells they connect, if that is
# in the east band with the write-back macros; the others go to the eco region. The read-data
# selects sit at their registers. Only new cells move.
set east_band [expr {[$region xMin] - [ord::microns_to_dbu 20.0]}]
set drawn 0
foreach inst $placed {
  if {[string match eco_fill_select_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {$x < $east_band} {
    eco_place $inst
    incr drawn
  } else {
    $inst setPlacementStatus PLACED
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $placed} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
utl::info FLW 983 "eco: [llength $added] new cells, $reused of them on spare gates, $drawn drawn into the eco region"

# Timing at both corners. Repair may buffer any net and size the new cells, but leaves every
# frozen cell as it is, so that the change stays within the new cells and their wires.
set frozen_cells [lmap inst $held {expr {[$inst isDoNotTouch] ? [continue] : $inst}}]
foreach inst $frozen_cells {
  $inst setDoNotTouch 1
}
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0
foreach inst $frozen_cells {
  $inst setDoNotTouch 0
}

# Hold is mended only at the registers that the change added and at those whose scan input
# now follows an added one. The frozen paths met hold at sign-off on extracted wires, and the
# estimate of this session would buffer hundreds of them that the change does not touch. The
# margin is half the flow's: sign-off read the frozen layout's hold 4 ps better than the
# flow's own estimate (run 13), and every buffer here counts against the change's limit.
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) / 2.0}]
set hold_pins {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    foreach load [loads_of [$iterm getNet]] {
      set master [[$load getInst] getMaster]
      if {[$master getType] eq "BLOCK" || [regexp {^SDF} [$master getName]]} {
        lappend hold_pins $load
      }
    }
  }
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  lappend hold_pins [$inst findITerm D] [$inst findITerm SI]
  foreach load [loads_of [[$inst findITerm QN] getNet]] {
    if {[[$load getMTerm] getName] eq "SI"} {
      lappend hold_pins $load
    }
  }
}
set hold_names {}
foreach iterm $hold_pins {
  dict set hold_names [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
}
set ::hold_buffers 0
proc mend_hold {hold_names margin parasitics} {
  for {set round 0} {$round < 8} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 \
        -slack_max $margin] {
      set endpoint [get_property $path endpoint]
      if {[dict exists $hold_names [string map {\\ {}} [get_full_name $endpoint]]]} {
        lappend endpoints $endpoint
      }
    }
    if {![llength $endpoints]} break
    foreach endpoint $endpoints {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $endpoint \
        -buffer_name eco_hold_$::hold_buffers -net_name eco_hold_net_$::hold_buffers
      incr ::hold_buffers
    }
    if {$parasitics eq "estimate"} {
      estimate_parasitics -global_routing
    } else {
      return
    }
  }
}
mend_hold $hold_names $hold_margin estimate
set hold_buffers $::hold_buffers
utl::info FLW 987 "eco: $hold_buffers hold buffers at [dict size $hold_names] register and macro inputs of the change"

# A flop drawn into the eco region after its leaf was chosen can stand far from that leaf: in
# run 14 three clock wires of 58 to 95 um broke the clock slew limit at TT. Each clock wire
# longer than 40 um gets a clock buffer halfway, so that each half carries a quarter of its
# delay; the flop keeps its leaf, and the hold of its paths is checked again on extracted wires.
set clock_buffers 0
foreach inst $added {
  if {[catch {$inst getName}] || ![regexp {^SDF} [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  set driver [driver_of [$clock getNet]]
  if {$driver eq "NULL"} {
    utl::warn FLW 992 "eco: clock of [$inst getName] on [[$clock getNet] getName] has no driver"
    continue
  }
  set leaf [$driver getInst]
  lassign [$inst getLocation] x y
  lassign [$leaf getLocation] lx ly
  if {abs($lx - $x) + abs($ly - $y) <= [ord::microns_to_dbu 40.0]} continue
  set pin [string map {\\ {}} "[$inst getName]/CLK"]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $pin] \
    -buffer_name eco_clock_$clock_buffers -net_name eco_clock_net_$clock_buffers
  set buffer [[driver_of [$clock getNet]] getInst]
  if {$buffer eq $leaf} {
    utl::error FLW 993 "eco: no clock buffer went in at [$inst getName]"
  }
  $buffer setLocation [expr {($x + $lx) / 2}] [expr {($y + $ly) / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 991 "eco: clock buffer [$buffer getName] halfway from [$leaf getName] to [$inst getName], [expr {(abs($lx - $x) + abs($ly - $y)) / 1000.0}] um"
  incr clock_buffers
}

# A leaf that takes several added flops can pass the clock slew limit: in run 15 six of them on
# a BUFx5 leaf read 67 ps at TT against 60, and 95 ps at SS. Added flops whose slow-corner clock
# slew exceeds 80 ps (about 56 ps at TT by that ratio) leave their leaf for a clock buffer of
# their own at their centre.
estimate_parasitics -global_routing
set crowded {}
foreach inst $added {
  if {[catch {$inst getName}] || ![regexp {^SDF} [[$inst getMaster] getName]]} continue
  set pin [get_pins [string map {\\ {}} "[$inst getName]/CLK"]]
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > 80.0} {
    dict lappend crowded [[[driver_of [[$inst findITerm CLK] getNet]] getInst] getName] $inst
  }
}
dict for {leaf_name flops} $crowded {
  set leaf_net [[[$block findInst $leaf_name] findITerm Y] getNet]
  set pins {}
  set x 0
  set y 0
  foreach inst [lmap pin [$leaf_net getITerms] {expr {[[$pin getInst] getName] eq $leaf_name ? [continue] : [$pin getInst]}}] {
    if {[dict exists $frozen [$inst getName]] || ![regexp {^SDF} [[$inst getMaster] getName]]} continue
    lappend pins [get_pins [string map {\\ {}} "[$inst getName]/CLK"]]
    lassign [$inst getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pins \
    -buffer_name eco_clock_$clock_buffers -net_name eco_clock_net_$clock_buffers
  set buffer [[driver_of [[lindex [lmap inst [lindex $flops 0] {$inst findITerm CLK}] 0] getNet]] getInst]
  if {[$buffer getName] eq $leaf_name} {
    utl::error FLW 994 "eco: no clock buffer went in below $leaf_name"
  }
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 995 "eco: clock buffer [$buffer getName] for the [llength $pins] added flops on $leaf_name"
  incr clock_buffers
}
set repaired {}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} {
    if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } elseif {[[$inst getMaster] getType] eq "CORE" && [lsearch -exact $placed $inst] < 0} {
    lappend repaired $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# the hold of the change's inputs once more on extracted wires, which read up to 10 ps worse
# than the estimate, and the few new buffers routed in
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set before $::hold_buffers
global_route -start_incremental
mend_hold $hold_names $hold_margin extract
if {$::hold_buffers > $before} {
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
utl::info FLW 989 "eco: [expr {$::hold_buffers - $before}] hold buffers more on extracted wires"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 984 "eco: [llength $repaired] cells from repair outside the eco region"
