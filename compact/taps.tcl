source $::env(FLOW_SCRIPTS)/taps.tcl

# no cell under a hard placement blockage, so the rows there need no tap
set block [ord::get_db_block]
set blocked {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100} {
    lappend blocked [$blockage getBBox]
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} continue
  set box [$inst getBBox]
  foreach area $blocked {
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
utl::info FLW 921 "$removed taps and end caps under hard placement blockages taken out"
