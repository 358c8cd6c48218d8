set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/netlist_procs.tcl

# Each chain keeps its flops and its two ends, and its inside is regrouped by clock leaf: a
# shift between flops on one leaf buffer meets hold without delay cells, one between leaves
# may not. Groups follow the chain's old course, clk_reg groups first.
set chains {}
set file [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+)} $line -> chain scan_in scan_out]} {
    dict set chains $chain [list $scan_in $scan_out {}]
  } elseif {[string trim $line] ne ""} {
    set entry [dict get $chains $chain]
    dict set chains $chain [lreplace $entry 2 2 [concat [lindex $entry 2] [list [string trim $line]]]]
  }
}
close $file

# nearest clock gate above a leaf net other than the divider's, or empty for an ungated leaf
proc clock_gate_of {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master] && ![regexp {u_clock_divider[./]} [$inst getName]]} {
      return [$inst getName]
    }
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CLKBUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# With SCAN_GATED_ORDER = 1, the leaves behind one clock gate follow each other, at the mean course
# of all their flops. A shift from one gate's branch to another's is clocked by paths that part near
# the root, whose on-chip variation the hold check does not take back, so it often needs delay cells.
# Kept together, a gate's leaves have such shifts only at the two ends of their group.
set gated_order [expr {[info exists ::env(SCAN_GATED_ORDER)] && $::env(SCAN_GATED_ORDER) eq "1"}]

set rewired 0
set report [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
dict for {chain entry} $chains {
  lassign $entry scan_in scan_out names
  set insts [lmap name $names {$block findInst $name}]
  set inside [lrange $insts 1 end-1]
  set groups {}
  set index 0
  foreach inst $inside {
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend groups [$clock_net getName] [list $index $inst]
    incr index
  }
  set keyed {}
  set gate_indices {}
  dict for {clock_name members} $groups {
    set indices [lmap member $members {lindex $member 0}]
    set mean [expr {[tcl::mathop::+ {*}$indices] / double([llength $members])}]
    set domain [expr {[on_register_clock [$block findNet $clock_name]] ? 0 : 1}]
    set gate $clock_name
    if {$gated_order && [set found [clock_gate_of [$block findNet $clock_name]]] ne ""} {
      set gate $found
    }
    dict lappend gate_indices $gate {*}$indices
    lappend keyed [list $domain $mean [lmap member $members {lindex $member 1}] $gate]
  }
  set keyed [lsort -real -index 1 $keyed]
  if {$gated_order} {
    set keyed [lmap group $keyed {
      set indices [dict get $gate_indices [lindex $group 3]]
      lreplace $group 1 1 [expr {[tcl::mathop::+ {*}$indices] / double([llength $indices])}]
    }]
    set keyed [lsort -real -index 1 [lsort -index 3 $keyed]]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set ordered [concat [list [lindex $insts 0]] {*}[lmap group $keyed {lindex $group 2}] [list [lindex $insts end]]]

  set previous [[lindex $ordered 0] findITerm QN]
  foreach inst [lrange $ordered 1 end] {
    set si [$inst findITerm SI]
    if {[$si getNet] ne [$previous getNet]} {
      $si disconnect
      $si connect [$previous getNet]
      incr rewired
    }
    set previous [$inst findITerm QN]
  }

  puts $report "chain $chain $scan_in $scan_out [llength $ordered]"
  foreach inst $ordered {
    puts $report "  [$inst getName]"
  }
}
close $report

# buffers that fed only the old scan inputs
set swept 1
set removed 0
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [loads_of $output]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set swept 1
      incr removed
    }
  }
}
utl::info FLW 972 "scan chains regrouped by clock leaf: $rewired scan inputs rewired, $removed idle buffers removed"
