set corner $::env(CORNER)
set mode $::env(SDC_MODE)
set form $::env(SDC_FORM)
set tolerance $::env(SLACK_TOLERANCE_PS)
set failures 0

proc result {ok name detail} {
  global failures corner mode
  puts [format "%-4s %-14s %-5s %-7s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $mode $corner $detail]
  if {!$ok} {
    incr failures
  }
}

if {![file readable $::env(CHECK_SDC)]} {
  result 0 sdc_read "$::env(CHECK_SDC) is missing"
  exit 1
}

# A chip's timer has this file alone, so it may name no other file, environment variable or procedure.
if {$form eq "handoff"} {
  set file [open $::env(CHECK_SDC)]
  set number 0
  set outside {}
  foreach line [split [read $file] \n] {
    incr number
    if {[regexp {^\s*(source|proc|package|load)\s|env\(|info\s+exists} $line]} {
      lappend outside "line $number: [string trim $line]"
    }
  }
  close $file
  result [expr {![llength $outside]}] stand_alone \
    [expr {[llength $outside] ? "[llength $outside] lines reach outside the file, first [lindex $outside 0]" : "no source, proc or environment"}]
}

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design tellin_cpe
read_spef $::env(CHECK_SPEF)

# the constraints, with every message that reading them gives
# with_output_to_variable would swallow an error, so the output is caught around the read alone
if {$form eq "signoff"} {
  set clock_tree_built 1
}
sta::redirect_string_begin
set failed [catch {read_sdc $::env(CHECK_SDC)} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $messages]
if {$failed} {
  result 0 sdc_read "$::env(CHECK_SDC): [lindex [split $error \n] 0]"
  exit 1
} elseif {[llength $warnings]} {
  result 0 sdc_read "$::env(CHECK_SDC): [llength $warnings] messages, first: [lindex $warnings 0]"
} else {
  result 1 sdc_read "$::env(CHECK_SDC) read without a message"
}

# The hand-off SDC leaves the drivers to the chip, so the drivers of the sign-off form are put on
# its inputs here. Without them its input paths would start from an ideal edge.
if {$form eq "handoff"} {
  set file [open $::env(SIGNOFF_SDC)]
  foreach line [split [read $file] \n] {
    if {[string match set_driving_cell* $line]} {
      eval $line
    }
  }
  close $file
}

# ports without a delay and endpoints without a check, as "KIND: NAME"
with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -generated_clocks
}
set gaps {}
set kind ""
foreach line [split $text \n] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*?)\.?$} $line -> kind]} continue
  if {[string trim $line] ne ""} {
    lappend gaps "$kind: [string trim $line]"
  }
}

# worst setup and hold slack of each interface's port paths, with the clock of the port's delay
proc worst {delay side args} {
  set worst {none none}
  foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {[lindex $worst 0] eq "none" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_name [get_property $path ${side}_clock]]]
    }
  }
  return $worst
}

set slacks {}
foreach interface {tcp dma csr} {
  set inputs [get_ports -filter "direction == input" ${interface}_*]
  set outputs [get_ports -filter "direction == output" ${interface}_*]
  foreach {check delay} {setup max hold min} {
    dict set slacks "${interface}_in $check" [worst $delay startpoint -from $inputs]
    dict set slacks "${interface}_out $check" [worst $delay endpoint -to $outputs]
  }
}

if {$form eq "handoff"} {
  set file [open $::env(HANDOFF_RESULTS) w]
  puts $file [list $slacks $gaps]
  close $file
  if {$failures} {
    exit 1
  }
  exit 0
}

# The rest compares the sign-off form with the hand-off results of the same mode and corner.
set file [open $::env(HANDOFF_RESULTS)]
lassign [read $file] handoff_slacks handoff_gaps
close $file

# The timer drops the data checks of the scan flops and the rising arc of the clock gates while
# scan_en is held high, in either form, so only gaps that the sign-off form lacks count.
set known {}
foreach gap $gaps {
  dict set known $gap 1
}
set extra [lmap gap $handoff_gaps {expr {[dict exists $known $gap] ? [continue] : $gap}}]
set ports [lsearch -all -inline -regexp $handoff_gaps {ports missing}]
set detail [expr {[llength $handoff_gaps] ? "[llength $handoff_gaps] gaps, all in the sign-off form too" : "check_setup clean"}]
if {[llength $ports]} {
  set detail "[llength $ports] ports without a delay, first [lindex $ports 0]"
} elseif {[llength $extra]} {
  set detail "[llength $extra] gaps that the sign-off form lacks, first [lindex $extra 0]"
}
result [expr {![llength $ports] && ![llength $extra]}] constrained $detail

# Each form refers a clock's ports to one register near the mean arrival. The sign-off form picks
# its register in this corner alone, so the late and early arrivals of the two registers can differ
# by a few ps, which moves the port slacks by that much and is taken out before they are compared.
set file [open $::env(CHECK_HANDOFF_SDC)]
set references [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]*)\}\]} [read $file]]
close $file
set offsets {}
foreach {match clock pin} $references {
  if {[dict exists $offsets $clock]} continue
  set handoff_pin [get_pins $pin]
  set signoff_pin [lindex [at_mean_arrival $clock] 3]
  set late [get_property $handoff_pin arrival_max_rise]
  set early [get_property $handoff_pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    result 0 reference "$clock: $pin has no rising arrival of $clock"
    dict set offsets $clock {none none}
    continue
  }
  set off [expr {($early + $late) / 2 - [mean_clock_arrival $clock]}]
  dict set offsets $clock [list [expr {$late - [get_property $signoff_pin arrival_max_rise]}] \
    [expr {$early - [get_property $signoff_pin arrival_min_rise]}]]
  result 1 reference [format "%s: %s, %+.3f ps from the mean, late %+.3f and early %+.3f ps from %s" \
    $clock $pin $off {*}[dict get $offsets $clock] [get_full_name $signoff_pin]]
}

dict for {key worst} $slacks {
  lassign $worst slack clock
  lassign [dict get $handoff_slacks $key] other other_clock
  lassign $key group check
  if {$slack eq "none" && $other eq "none"} {
    result 1 port_budget [format "%-12s no constrained path in either form" $key]
    continue
  }
  if {$slack eq "none" || $other eq "none" || $clock ne $other_clock} {
    result 0 port_budget [format "%-12s hand-off %s (%s), sign-off %s (%s)" $key $other $other_clock $slack $clock]
    continue
  }
  lassign [expr {[dict exists $offsets $clock] ? [dict get $offsets $clock] : {none none}}] late early
  if {$late eq "none"} {
    result 0 port_budget [format "%-12s no reference register of %s to compare" $key $clock]
    continue
  }
  set shift [expr {$check eq "setup" ? $late : -$early}]
  if {[string match *_in $group]} {
    set shift [expr {-$shift}]
  }
  set apart [expr {$other - $slack - $shift}]
  result [expr {abs($apart) <= $tolerance}] port_budget \
    [format "%-12s hand-off %9.3f ps, sign-off %9.3f ps, %+.3f by the registers, %+.3f apart" $key $other $slack $shift $apart]
}

if {$failures} {
  exit 1
}
