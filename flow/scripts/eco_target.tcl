foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ECO_SYNTH_NETLIST)
link_design tellin_cpe
set block [ord::get_db_block]
set db [ord::get_db]
set ::env(FLOW_SCRIPTS) [file dirname [info script]]
source $::env(FLOW_SCRIPTS)/netlist_procs.tcl

# The changed netlist is brought to the frozen layout's scan form, so that only the change
# differs: the same scan twins, and every chain in its frozen order. A flop that the change
# adds joins the chain that holds most of its unit's flops, behind the last of them, but
# ahead of the chain's last flop.
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

set chains {}
set file [open $::env(FROZEN_CHAINS)]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    dict set chains $chain {}
  } elseif {[string trim $line] ne ""} {
    dict lappend chains $chain [string trim $line]
  }
}
close $file

set chained {}
set missing 0
dict for {chain names} $chains {
  set kept {}
  foreach name $names {
    if {[$block findInst $name] eq "NULL"} {
      incr missing
      continue
    }
    lappend kept $name
    dict set chained $name $chain
  }
  dict set chains $chain $kept
}

proc unit_of {name} {
  regexp {^(u_[a-z_]+)} $name -> unit
  return [expr {[info exists unit] ? $unit : "top"}]
}

set added {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    lappend added [$inst getName]
  }
}
foreach name $added {
  set unit [unit_of $name]
  set best 0
  set best_count -1
  dict for {chain names} $chains {
    set count [llength [lsearch -all -glob $names "${unit}*"]]
    if {$count > $best_count} {
      set best $chain
      set best_count $count
    }
  }
  set names [dict get $chains $best]
  set last [lindex [lsearch -all -glob $names "${unit}*"] end]
  # never behind the chain's last flop, which sits near the scan output's pin
  set position [expr {$last eq "" ? [llength $names] - 1 : min($last + 1, [llength $names] - 1)}]
  dict set chains $best [linsert $names $position $name]
}

# stitch as the layout has it: scan_in port, QN to SI, and the tail into the scan_out port buffer
dict for {chain names} $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach name $names {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$name"]
      [$inst findITerm QN] connect $previous
    }
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_of $out_net]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 981 "scan_out\[$chain\] has no port buffer"
  }
  set input [[$driver getInst] findITerm A]
  $input disconnect
  $input connect $previous
}

# the tie that held the scan outputs low
foreach inst [$block getInsts] {
  if {[regexp {^TIELO} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm L] getNet]
    if {$net ne "NULL" && [llength [loads_of $net]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

write_verilog $::env(ECO_TARGET_NETLIST)

# the chains in the flow's list format, for the scan shift and floorplan checks of the layout
set file [open $::env(ECO_CHAINS) w]
dict for {chain names} $chains {
  puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $names]"
  foreach name $names {
    puts $file "  $name"
  }
}
close $file
utl::info FLW 980 "changed netlist in scan form: [dict size $chains] chains, [llength $added] added flops chained, $missing frozen flops gone"
