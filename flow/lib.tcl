# Shared procedures of the OpenROAD stages

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set lib_dir $build_root/lib
set level $::env(LEVEL)
set level_dir [expr {[info exists ::env(LEVEL_DIR)] ? $::env(LEVEL_DIR) : "$build_root/$level"}]
set report_dir $level_dir/reports
file mkdir $report_dir

set_thread_count 8

proc stage_error {message} {
  puts "ERROR: $message"
  exit 1
}

# Technology, cells and macros
proc read_physical_views {} {
  global platform_dir level_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro {fakeram7_64x256 fakeram7_64x28} {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach view $::pipe_lef_views {
    read_lef $view
  }
}

# Liberty of one corner (SS, TT or FF), or of several as named corners
proc read_timing_views {corners} {
  global lib_dir platform_dir
  source $platform_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}[lmap corner $corners { string tolower $corner }]
  }
  foreach corner $corners {
    set corner_args [expr {[llength $corners] > 1 ? [list -corner [string tolower $corner]] : {}}]
    foreach threshold {LVT RVT SLVT} {
      foreach group {INVBUF SIMPLE AO OA SEQ} {
        foreach lib [glob $lib_dir/liberty/asap7sc7p5t_${group}_${threshold}_${corner}_*.lib] {
          read_liberty {*}$corner_args $lib
        }
      }
    }
    foreach macro {fakeram7_64x256 fakeram7_64x28} {
      read_liberty {*}$corner_args $platform_dir/lib/NLDM/$macro.lib
    }
    foreach view [dict get $::pipe_lib_views $corner] {
      read_liberty {*}$corner_args $view
    }
  }
}

# The top reads the placed pipe's views
set pipe_lef_views {}
set pipe_lib_views {SS {} TT {} FF {}}
if {$level eq "cce"} {
  set pipe_lef_views [list $build_root/cce_pipe/cce_pipe.lef]
  foreach corner {SS TT FF} {
    dict set pipe_lib_views $corner [list $build_root/cce_pipe/cce_pipe_$corner.lib]
  }
}

proc apply_dont_use {} {
  global lib_dir
  source $lib_dir/dont_use.tcl
  set_dont_use $::approved_dont_use
  # DFFHQx4 has Q but no scan twin
  set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
}

proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The platform's clock estimate of 51 ohm/um is for thin layers; the tree runs on M5
  set_wire_rc -clock -layer M5
}

proc read_constraints {} {
  global level
  set ::sdc_mode func
  if {[info exists ::env(SDC_MODE)]} { set ::sdc_mode $::env(SDC_MODE) }
  read_sdc constraints/$level.sdc
}

proc load_stage {stage {corners SS}} {
  global level_dir
  read_physical_views
  read_timing_views $corners
  read_db $level_dir/$stage.odb
  apply_dont_use
  read_constraints
  set_wire_parasitics
}

proc save_stage {stage} {
  global level_dir
  write_db $level_dir/$stage.odb
  puts "stage: wrote $level_dir/$stage.odb"
}

# Pin names from a pin-order file, skipping comments
proc read_pin_order {path} {
  set pins {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend pins $line
  }
  close $file
  return $pins
}

# Place pins in order along one edge, on tracks of the layer, skipping the given keep-out intervals.
proc place_edge_pins {pins edge layer start pitch {keep_outs {}}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set position $start
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      stage_error "pin-order file names $pin, which the netlist lacks"
    }
    while {1} {
      set blocked 0
      foreach interval $keep_outs {
        lassign $interval low high
        if {$position > $low && $position < $high} {
          set blocked 1
          set position [expr {$::pin_track_offset + ceil(($high - $::pin_track_offset) / $::pin_track_pitch) * $::pin_track_pitch}]
          break
        }
      }
      if {!$blocked} break
    }
    set microns [format %.3f $position]
    switch $edge {
      south { set location [list $microns [ord::dbu_to_microns [$die yMin]]] }
      north { set location [list $microns [ord::dbu_to_microns [$die yMax]]] }
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $microns] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $microns] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size {0.024 0.24} -force_to_die_boundary -placed_status
    set position [expr {$position + $pitch}]
  }
  return $position
}

# Instances of a master, by name pattern
proc find_instances {master_pattern {name_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Fails on unconstrained endpoints and on SDC objects that matched nothing (seen in the log by the check script)
proc check_constraints {stage} {
  global report_dir
  with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
  set file [open $report_dir/$stage.check_setup.rpt w]
  puts $file $setup_report
  close $file
  if {[string trim $setup_report] ne ""} {
    puts $setup_report
    stage_error "check_setup reports problems, see $report_dir/$stage.check_setup.rpt"
  }
  puts "check_setup: clean"
}

proc report_stage {stage} {
  global report_dir
  set path $report_dir/$stage.timing.rpt
  with_output_to_variable text {
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
    report_tns -digits 1
    report_wns -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
  }
  set file [open $path w]
  puts $file $text
  close $file
  puts "stage $stage: [sta::format_time [sta::worst_slack_cmd max] 1] ps worst setup slack, [sta::format_time [sta::total_negative_slack_cmd max] 1] ps total negative slack"
  report_design_area
}
