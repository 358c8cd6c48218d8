# after the clock tree: the compact's stage, then the clock gates named in PORT_GATE_ADVANCE hung one
# stage higher in the tree
source [file join [file dirname [info script]] .. compact cts_post.tcl]

# The update buffer's registers capture tcp_upd_data beside their pins, and their two gates hang on
# leaves of the tree, two buffer stages above the registers. The tree's placement-stage estimate at
# FF clocked them 24.6 ps after the mean arrival that the port budgets count from, so their 552
# data inputs read 22 to 23 ps short of hold before repair, and each took two delay cells for the
# ports' 30 ps margin. Each named gate's clock input is taken from the net that feeds its leaf
# buffer, one stage higher, so its registers come about one buffer stage earlier, near the mean.
# Their outputs then launch that much earlier into the update pipeline, whose hold repair sees it.
if {[info exists ::env(PORT_GATE_ADVANCE)] && [llength $::env(PORT_GATE_ADVANCE)]} {
  source $::env(FLOW_SCRIPTS)/netlist_procs.tcl
  set block [ord::get_db_block]
  set advanced {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set matched 0
    foreach pattern $::env(PORT_GATE_ADVANCE) {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} continue
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
      utl::error FLW 903 "$name matches PORT_GATE_ADVANCE but is no clock gate"
    }
    set clock [$inst findITerm CLK]
    set leaf [$clock getNet]
    set driver [driver_of $leaf]
    if {$driver eq "NULL" || ![regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 904 "the clock of $name comes from no buffer of the tree"
    }
    set source NULL
    foreach input [[$driver getInst] getITerms] {
      if {[[$input getMTerm] getIoType] eq "INPUT" && [$input getSigType] eq "SIGNAL"} {
        set source [$input getNet]
      }
    }
    if {$source eq "NULL"} {
      utl::error FLW 905 "the leaf buffer of $name has no input net"
    }
    $clock disconnect
    $clock connect $source
    lappend advanced "$name: [$leaf getName] to [$source getName]"
  }
  if {![llength $advanced]} {
    utl::error FLW 906 "PORT_GATE_ADVANCE matches no clock gate"
  }
  foreach line $advanced {
    utl::info FLW 907 "gate advanced a stage, $line"
  }
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  estimate_parasitics -placement
  report_clock_skew -hold
  report_worst_slack -max
  report_worst_slack -min
}
