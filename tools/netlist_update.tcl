# the layout tool's own netlist update and its trials, for the late change
proc take_changed_netlist {netlist} {
  return [update_netlist $netlist]
}

proc open_trial {} {
  begin_trial
}

proc undo_trial {} {
  end_trial -undo
}
