# Liberty timing model of a level with the SDC's derates carried into it
#
# write_timing_model sets the SDC's derates aside, so its setup and hold checks at the inputs came
# out 20 to 50 ps optimistic against the flat netlist at SS. The user's own derates reach only the
# model's delay arcs, never its checks, so each input's checks grow by the change in the required
# time that the derates make inside the level (capture clock and data path). The launch side is
# the user's and is left out.
#
# The model also has one clock-to-output arc for the earliest and the latest path, and the max
# analysis that writes it takes the worst slew at every pin, so its outputs came out 10 to 35 ps
# late for hold. With min_library set, a second library is written whose clock-to-output arcs are
# moved by the difference between the earliest and the latest arrival at each output, for reading
# with read_liberty -min.

# Worst path's required time at each input, by check
proc input_required_times {} {
  sta::find_requireds
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set times {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach {check side} {setup max hold min} {
      set worst ""
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set slack [$path slack]
          # An unread input's buffer starts paths with no required time, which reads as zero
          if {$slack > 1.0 || [$path required] == 0.0} continue
          if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [$path required]]
          }
        }
        $paths finish
      }
      if {$worst ne ""} { dict set times $name $check [sta::time_sta_ui [lindex $worst 1]] }
    }
  }
  return $times
}

# Earliest and latest arrival at each output, by transition
proc output_arrivals {} {
  set arrivals {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach edge {rise fall} {
      foreach side {max min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path eq "NULL"} continue
        set arrival [sta::time_sta_ui [$path arrival]]
        if {abs($arrival) > 1e6} continue
        dict set arrivals $name $edge $side $arrival
      }
    }
  }
  return $arrivals
}

# Rewrite a Liberty model's scalar check values and its clock-to-output tables. checks holds a
# margin by pin and check (setup, hold), shifts a delay change by pin and transition (rise, fall).
proc adjust_model {text checks shifts library} {
  set lines {}
  set pin ""
  set check ""
  set table ""
  set supply ""
  set mapped [expr {[string first voltage_map $text] >= 0}]
  set counts [dict create checks 0 tables 0]
  foreach line [split $text "\n"] {
    # The supply nets come out as plain inputs, and go in as supply pins at the corner's voltage
    if {$supply ne ""} {
      if {[regexp {^\s{4}\}} $line]} {
        lappend lines "      voltage_name : $supply;" "      pg_type : [dict get {VDD primary_power VSS primary_ground} $supply];" $line
        set supply ""
      }
      continue
    }
    if {[regexp {^\s*pin\("(VDD|VSS)"\)} $line -> name]} {
      set supply $name
      lappend lines "    pg_pin($name) \{"
      continue
    }
    if {!$mapped && [regexp {^\s*nom_voltage\s*:\s*([0-9.]+);} $line -> voltage]} {
      lappend lines $line "  voltage_map (VDD, $voltage);" "  voltage_map (VSS, 0.0);"
      continue
    }
    if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set line [string map [list $name $library] $line]
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set check ""
      set table ""
    } elseif {[regexp {timing_type : (setup|hold)_(rising|falling);} $line -> type]} {
      set check $type
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
      set table $edge
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    } elseif {$check ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
      if {[dict exists $checks $pin $check]} {
        set line [format "%s%.5f%s" $head [expr {$value + [dict get $checks $pin $check]}] $tail]
        dict incr counts checks
      } elseif {[dict size $checks]} {
        stage_error "no $check margin for $pin in the model"
      }
    } elseif {$table ne "" && [regexp {^(\s*values\(")([-0-9.,]+)("\);)$} $line -> head values tail]} {
      if {[dict exists $shifts $pin $table]} {
        set shift [dict get $shifts $pin $table]
        set values [lmap value [split $values ,] { format %.5f [expr {$value + $shift}] }]
        set line "$head[join $values ,]$tail"
        dict incr counts tables
      }
      set table ""
    } elseif {[regexp {^\s{6}\}} $line]} {
      set check ""
      set table ""
    }
    lappend lines $line
  }
  return [list [join $lines "\n"] $counts]
}

# The model of the current design and constraints, at the corner loaded, into file. The derates are
# unset on the way, so this comes last in a session.
proc write_derated_timing_model {level corner file {min_library ""}} {
  set derated [input_required_times]
  unset_timing_derate
  set underated [input_required_times]
  set margins {}
  set largest 0.0
  dict for {name checks} $derated {
    dict for {check required} $checks {
      if {![dict exists $underated $name $check]} { stage_error "$name has a $check check only with the derates" }
      set difference [expr {$required - [dict get $underated $name $check]}]
      set margin [expr {$check eq "setup" ? -$difference : $difference}]
      dict set margins $name $check $margin
      set largest [expr {max($largest, $margin)}]
    }
  }
  set arrivals [output_arrivals]

  write_timing_model -library_name ${level}_$corner -cell_name $level $file
  set handle [open $file]
  set text [read $handle]
  close $handle

  lassign [adjust_model $text $margins {} ${level}_$corner] text counts
  if {[dict get $counts checks] == 0} { stage_error "no input check in $file to carry the derates" }
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
  puts [format "timing model: %s, derates carried into %d input checks, up to %.1f ps" \
    $file [dict get $counts checks] $largest]
  if {$min_library eq ""} return

  set shifts {}
  set earliest 0.0
  dict for {name edges} $arrivals {
    dict for {edge sides} $edges {
      if {![dict exists $sides max] || ![dict exists $sides min]} continue
      set shift [expr {[dict get $sides min] - [dict get $sides max]}]
      dict set shifts $name $edge $shift
      set earliest [expr {min($earliest, $shift)}]
    }
  }
  lassign [adjust_model $text {} $shifts ${level}_${corner}_min] text counts
  if {[dict get $counts tables] == 0} { stage_error "no clock-to-output arc in $file to move" }
  set min_file [file rootname $file]_min.lib
  set handle [open $min_file w]
  puts -nonewline $handle $text
  close $handle
  puts [format "timing model: %s, %d clock-to-output tables moved, by up to %.1f ps" \
    $min_file [dict get $counts tables] $earliest]
}
