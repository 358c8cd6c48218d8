# one corner a session: with several corners loaded the fast model would get
# the slow clock-to-output and hide hold misses at the top
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(FINAL_SPEF)

write_timing_model -library_name tellin_cpe_$::env(CORNER) -cell_name tellin_cpe $::env(VIEW_LIB)

# The model writer leaves out a cell arc from one output to another (a full adder's CON to SN), so
# a port whose worst path takes one reads better in the model than on the layout. Such arcs are
# disabled here until no port's worst path takes one, and the port's arc in the model is moved by
# the slack that the layout loses to them.
proc output_arc {path} {
  set previous ""
  if {$path eq ""} {
    return ""
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$previous ne "" && ![get_property $pin is_port] && ![get_property $previous is_port]
        && [get_property $pin direction] eq "output" && [get_property $previous direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      if {[get_full_name $cell] eq [get_full_name [get_cells -of_objects $previous]]} {
        return [list [get_full_name $cell] [get_property $previous lib_pin_name] [get_property $pin lib_pin_name]]
      }
    }
    set previous $pin
  }
  return ""
}

proc worst_path {port delay} {
  if {[get_property $port direction] eq "input"} {
    return [lindex [find_timing_paths -from $port -path_delay $delay -group_path_count 1] 0]
  }
  return [lindex [find_timing_paths -to $port -path_delay $delay -group_path_count 1] 0]
}

set taken {}
foreach port [get_ports *] {
  if {[get_property $port direction] ni {input output}} continue
  foreach delay {max min} {
    set path [worst_path $port $delay]
    if {$path ne "" && [output_arc $path] ne ""} {
      dict set taken [list [get_full_name $port] $delay] [get_property $path slack]
    }
  }
}
set moves {}
dict for {key slack} $taken {
  lassign $key name delay
  while 1 {
    set path [worst_path [get_ports $name] $delay]
    set arc [output_arc $path]
    if {$arc eq ""} break
    lassign $arc cell from to
    set_disable_timing -from $from -to $to [get_cells $cell]
    puts "model: $name $delay takes $cell $from to $to"
  }
  if {$path eq ""} {
    error "no $delay path of $name is left without the arcs between outputs"
  }
  dict set moves $key [expr {[get_property $path slack] - $slack}]
}

set file [open $::env(VIEW_LIB)]
set lines [split [read $file] "\n"]
close $file
dict for {key move} $moves {
  lassign $key name delay
  set direction [get_property [get_ports $name] direction]
  if {$direction eq "output" && $delay eq "min"} {
    puts [format "model: %s min %.2f ps not carried, as its clock-to-output arc serves the max paths" $name $move]
    continue
  }
  set kind [dict get {input,max setup_rising input,min hold_rising output,max rising_edge} $direction,$delay]
  set tables [expr {$kind eq "rising_edge" ? {cell_rise cell_fall} : {rise_constraint fall_constraint}}]
  set in_port 0
  set in_arc 0
  set in_table 0
  set changed 0
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set in_port [expr {$pin eq $name}]
      set in_arc 0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set in_arc 0
    } elseif {$in_port && [regexp {^\s*timing_type : (\w+);} $line -> type]} {
      set in_arc [expr {$type eq $kind}]
    } elseif {$in_arc && [regexp {^\s*(\w+)\(.*\{\s*$} $line -> group]} {
      set in_table [expr {$group in $tables}]
    }
    if {$in_arc && $in_table && [regexp {"([-0-9.,e]+)"} $line -> numbers]} {
      set moved [join [lmap value [split $numbers ,] {format %g [expr {round(($value + $move) * 100) / 100.0}]}] ,]
      lset lines $index [string map [list "\"$numbers\"" "\"$moved\""] $line]
      incr changed
    }
    incr index
  }
  if {$changed == 0} {
    error "no $kind arc of $name in $::env(VIEW_LIB) to move"
  }
  puts [format "model: %s %s %s moved by %.2f ps in %d table rows" $name $delay $kind $move $changed]
}
set file [open $::env(VIEW_LIB) w]
puts -nonewline $file [join $lines "\n"]
close $file

# abstract: M7 is declared blocked between the reserved tracks and free on
# them, because the merged shapes of the layout would cover the reserved tracks
# and the routing blockages that keep them free would read as obstructions.
# Each strip stops one spacing short of a reserved track's wire and carries the
# minimum width as its design rule width, because a strip read at its own width
# takes the wide-metal spacing and shuts a bus wire out of the track.
if {$::env(CORNER) eq "slow"} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set reserved {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend reserved [list [$box xMin] [$box xMax]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  if {[llength $reserved] == 0} {
    error "no reserved M7 tracks found"
  }
  write_abstract_lef $::env(VIEW_LEF)

  set m7 [[ord::get_db_tech] findLayer M7]
  set rule_width [$m7 getWidth]
  set height [expr {[$die yMax] - [$die yMin]}]
  set rects {}
  set left [$die xMin]
  foreach track [lsort -integer -index 0 $reserved] {
    lassign $track low high
    set spacing [$m7 getSpacing [expr {max($rule_width, $high - $low)}] $height]
    if {$low - $spacing > $left} {
      lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double($left) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double($low - $spacing) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    }
    set left [expr {$high + $spacing}]
  }
  if {$left < [$die xMax]} {
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
      [expr {double($left) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
      [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  }

  set file [open $::env(VIEW_LEF)]
  set lines [split [read $file] "\n"]
  close $file
  set out {}
  set skipping 0
  set replaced 0
  set obstructions 0
  foreach line $lines {
    if {[regexp {^\s+OBS} $line]} {
      set obstructions 1
    }
    if {$obstructions && [regexp {^(\s+)LAYER M7 ;} $line -> indent]} {
      lappend out [format "%sLAYER M7 DESIGNRULEWIDTH %.3f ;" $indent [expr {double($rule_width) / $dbu}]] {*}$rects
      set skipping 1
      set replaced 1
      continue
    }
    if {$skipping && [regexp {^\s+(LAYER|END)} $line]} {
      set skipping 0
    }
    if {!$skipping} {
      lappend out $line
    }
  }
  if {!$replaced} {
    error "the abstract has no M7 obstruction to replace"
  }
  set file [open $::env(VIEW_LEF) w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts [format "abstract: M7 blocked in %d strips at design rule width %.3f, free on %d reserved tracks with %.3f um each side" \
    [llength $rects] [expr {double($rule_width) / $dbu}] [llength $reserved] [expr {double($spacing) / $dbu}]]
}
