source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# spares whose every input is still on a tie net
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([A-Za-z0-9]+)_\d+$} [$inst getName] -> kind]} continue
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm getNet] eq "NULL" || ![string match spare_tie_net_* [[$iterm getNet] getName]]} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $kind $inst
  }
}
dict for {kind insts} $free {
  utl::info FLW 960 "metal: [llength $insts] free spares of $kind"
}

# each gate takes the free spare of its kind nearest to where its paths come from
set region NULL
foreach candidate [$block getRegions] {
  if {[$candidate getName] eq "eco_region"} {
    set region [lindex [$candidate getBoundaries] 0]
  }
}
if {$region eq "NULL"} {
  utl::error FLW 961 "metal: no eco region"
}

# A dry run stops once the spares and the region are found, before the taps are read or anything
# is changed, so that a level's pool can be checked on a copy of its final database.
if {[info exists ::env(METAL_DRY_RUN)] && $::env(METAL_DRY_RUN)} {
  utl::info FLW 969 "metal: dry run, [llength [concat {*}[dict values $free]]] free spares of [dict size $free] kinds, nothing written"
  exit
}

source $::env(METAL_TAPS)
set north [list [expr {([$region xMin] + [$region xMax]) / 2}] [$region yMax]]
set changed {}
set taken {}

proc take {kind target_x target_y} {
  global free changed taken
  if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} {
    utl::error FLW 962 "metal: no free spare of $kind left"
  }
  set best NULL
  set best_distance 1e18
  foreach inst [dict get $free $kind] {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_tie_net_* [$net getName]]} {
      lappend changed $net
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
    }
  }
  lappend taken $best
  return $best
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 963 "metal: no net $name"
  }
  return $net
}

# a spare gate near a place: each pin on a tap or on a net made here, the output on a new net
proc gate {kind place output pins} {
  global block changed metal_tap
  set inst [take $kind {*}$place]
  foreach {pin source} $pins {
    if {[info exists metal_tap($source)]} {
      set net [find_net $metal_tap($source)]
    } else {
      set net [find_net $source]
    }
    [$inst findITerm $pin] connect $net
    lappend changed $net
  }
  set net [odb::dbNet_create $block $output]
  [$inst findITerm Y] connect $net
  lappend changed $net
  utl::info FLW 964 "metal: [$inst getName] at [lmap value [$inst getLocation] {expr {$value / 1000.0}}] drives $output"
  return $inst
}

global_route -start_incremental

# The spares nearest the register block stand 60 um south of it, the NOR2 and inverter rows
# 160 um. The read index flip-flops drive the decode through their own outputs, and in a first
# trial the wires to those rows broke the slew limit at SS, so the decode keeps to the NAND3
# and AOI22 rows: an AOI22 with its pairs doubled is a NOR2, a NAND3 with its inputs tied
# together an inverter.

# reads of STATUS (index 1) and PARAMETERS (index 6); read_index[9:4] = 0 is the read multiplexer's
gate NAND3x1 $north metal_index_3_1_set {A index_n3 B index_n2 C index_n1}
gate AOI22x1 $north metal_index_0_1 {A1 index_high_set A2 index_high_set B1 metal_index_3_1_set B2 metal_index_3_1_set}
gate NAND3x1 $north metal_status_read_n {A metal_index_0_1 B index_0 C metal_index_0_1}
gate NAND3x1 $north metal_status_read {A metal_status_read_n B metal_status_read_n C metal_status_read_n}
gate AOI22x1 $north metal_index_2_1_set {A1 index_n2 A2 index_n2 B1 index_n1 B2 index_n1}
gate AOI22x1 $north metal_index_low_even {A1 index_high_set A2 index_high_set B1 index_0 B2 index_0}
gate NAND3x1 $north metal_parameters_read_n {A metal_index_low_even B metal_index_2_1_set C index_n3}
gate NAND3x1 $north metal_parameters_read {A metal_parameters_read_n B metal_parameters_read_n C metal_parameters_read_n}

# the tracker full at a status read. The count's buffer drives 190 um to the AND-OR gates and
# broke the slew limit at SS in a trial, so the AND goes to the NAND3 nearest that buffer.
if {[info exists metal_tap(tracker_full)]} {
  set source [find_net $metal_tap(tracker_full)]
  set driver NULL
  foreach iterm [$source getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 968 "metal: no driver on [$source getName]"
  }
  gate NAND3x1 [$driver getLocation] metal_tracker_full_read_n {A metal_status_read B tracker_full C metal_status_read}
  gate NAND3x1 $north metal_tracker_full_read {A metal_tracker_full_read_n B metal_tracker_full_read_n
                                               C metal_tracker_full_read_n}
} else {
  gate AOI22x1 $north metal_tracker_full_read {A1 metal_status_read_n A2 metal_status_read_n
                                              B1 tracker_not_full B2 tracker_not_full}
}
set tracker_term [list metal_tracker_full_read metal_tracker_full_read]

# each new term ORed in at the D input of its read data flip-flop
foreach {bit term condition} [list 2 metal_status_read writeback_full 3 {*}$tracker_term \
                               24 metal_parameters_read metal_parameters_read] {
  set flop [$block findInst "u_csr.csr_rdata\[$bit\]\$_DFF_P_"]
  if {$flop eq "NULL"} {
    utl::error FLW 965 "metal: no read data flip-flop for bit $bit"
  }
  set data [$flop findITerm D]
  set old [$data getNet]
  if {[$old getName] ne $metal_tap(read_data_$bit)} {
    utl::error FLW 966 "metal: bit $bit reads [$old getName], not the tapped $metal_tap(read_data_$bit)"
  }
  $data disconnect
  set or_gate [gate AO22x1 $north metal_read_data_$bit [list A1 $term A2 $condition B1 read_data_$bit B2 read_data_$bit]]
  $data connect [[$or_gate findITerm Y] getNet]
}

# Only the nets whose pins changed are routed again, on M2 to M4, so that the upper masks stay
# as released. Their old wiring is removed whole, because a wire left on a pin that changed
# nets would short the two.
set changed [lsort -unique $changed]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The router moves sound wires of other nets to make way, up to M7 in a first trial, which
# would change masks that the change does not need. Every other net is held by dont_touch for
# the route and given its own setting back after it.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || $net in $changed} continue
  $net setDoNotTouch 1
  lappend held $net
}
set_routing_layers -signal M2-M4
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt -verbose 1
foreach net $held {
  $net setDoNotTouch 0
}
utl::info FLW 967 "metal: [llength $taken] spares taken, [llength $changed] nets routed again: [lsort [lmap net $changed {$net getName}]]"

check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
