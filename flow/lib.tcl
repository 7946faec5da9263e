# Shared procedures of the OpenROAD stages

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set lib_dir $build_root/lib
set level $::env(LEVEL)
set level_dir [expr {[info exists ::env(LEVEL_DIR)] ? $::env(LEVEL_DIR) : "$build_root/$level"}]
set report_dir $level_dir/reports
file mkdir $report_dir

# Eight threads unless FLOW_THREADS says otherwise; a run repeats exactly only at the same count
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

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

# Wire parasitics of a stage: placement or global_routing estimates, or extracted from the routed wires
proc stage_parasitics {source {spef ""}} {
  global platform_dir level_dir
  if {$source eq "extracted"} {
    # The extraction stays in the database until it is read back as SPEF
    if {$spef eq ""} { set spef $level_dir/extracted.spef }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
  } else {
    estimate_parasitics -$source
  }
}

# After the clock tree the port delays count from the registers' mean arrival, which the SDC measures
# as it is read, so the wires are estimated first.
proc load_stage {stage {corners SS} {parasitics placement}} {
  global level_dir
  read_physical_views
  read_timing_views $corners
  read_db $level_dir/$stage.odb
  apply_dont_use
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_wire_parasitics
    stage_parasitics $parasitics
    read_constraints
  } else {
    read_constraints
    set_wire_parasitics
  }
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
    # The pin runs along its layer's tracks into the die: upright on the south and north edges, level
    # on the west and east edges (the router found no access to level pins drawn upright)
    set size [expr {$edge in {south north} ? {0.024 0.24} : {0.24 0.024}}]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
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

# Clock arrival at a pin, in ps (latest rise)
proc clock_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} { return "" }
  return [sta::time_sta_ui [$path arrival]]
}

# Register clock pins, macros left out
proc register_clock_pins {} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set master [[ord::get_db] findMaster [[[$pin instance] cell] name]]
    if {$master ne "NULL" && [$master isBlock]} continue
    lappend pins $pin
  }
  return $pins
}

proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [register_clock_pins] {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc write_stage_outputs {stage} {
  global level_dir level
  write_def $level_dir/$stage.def
  write_verilog $level_dir/$stage.v
  write_sdc -no_timestamp $level_dir/$stage.sdc
  puts "stage: wrote $level_dir/$stage.def, $stage.v and $stage.sdc"
}

# Clock pins of the macros whose masters are named, taken off their nets: {instance net} pairs
proc detach_macro_clocks {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $master]} continue
    set iterm [$inst findITerm [dict get $masters $master pin]]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    $iterm disconnect
    lappend detached [list [$inst getName] [$net getName]]
  }
  puts "cts: [llength $detached] macro clock pins detached"
  return $detached
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# A buffer that the clock port reaches through buffers alone, with no clock gate on the way
proc ungated_clock_buffer {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni $::clock_buffers} { return 0 }
  }
}

# Nets that a macro clock buffer can hang on, {net arrival x y} each: the outputs of clock buffers
# that the port reaches through buffers alone, and the port's own net.
proc clock_sources {root_net_name} {
  set sources {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::clock_buffers} continue
    # Another macro's own buffer or repeater is no branch: it moves when that macro is aligned
    if {[string match macro_clock_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/Y"]
    if {$pin eq "NULL" || ![sta::is_clock $pin] || ![ungated_clock_buffer $inst]} continue
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} continue
    lappend sources [list [$net getName] $arrival {*}[iterm_location $output]]
  }
  lappend sources [list $root_net_name 0.0 {*}[macro_clock_port_location $root_net_name]]
  return $sources
}

# Each detached macro clock pin gets its own buffer next to the driver of a tree net, so the long
# wire to the macro hangs on the new buffer and not on the tree. The net is the one whose arrival
# puts the pin its lead ahead of the registers' mean. Returns {instance pin buffer source} entries.
proc hang_macro_clocks {detached register_arrival} {
  global early_macro_masters macro_clock_buffer macro_clock_buffer_delay
  set block [ord::get_db_block]
  set hung {}
  foreach pair $detached {
    lassign $pair inst_name root_net_name
    set inst [$block findInst $inst_name]
    set term [dict get $early_macro_masters [[$inst getMaster] getName] pin]
    set target [expr {$register_arrival - [macro_clock_lead $inst]}]
    lassign [iterm_location [$inst findITerm $term]] x y
    set source [closest_clock_source [clock_sources $root_net_name] [expr {$target - $macro_clock_buffer_delay}] $x $y]
    lassign $source net_name arrival sx sy
    connect_pin $net_name $inst_name/$term
    estimate_parasitics -placement
    set index [llength $hung]
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list [sta::find_pin $inst_name/$term]] \
      -location [list $sx $sy] -buffer_name macro_clock_buffer_$index -net_name macro_clock_$index
    estimate_parasitics -placement
    set buffer [[[[[$block findInst $inst_name] findITerm $term] getNet] getFirstOutput] getInst]
    repeat_macro_clock $inst_name $term $sx $sy $x $y
    lappend hung [list $inst_name $term [$buffer getName] $source]
  }
  return $hung
}

# The hung pins' arrivals are measured, and each buffer moves to the source net that brings its pin
# nearest the target, three times over, counting the wire and repeaters after the buffer as measured.
proc align_macro_clocks {hung register_arrival root_net_name {parasitics placement}} {
  set block [ord::get_db_block]
  set sources [clock_sources $root_net_name]
  foreach round {1 2 3} {
    for {set index 0} {$index < [llength $hung]} {incr index} {
      lassign [lindex $hung $index] inst_name term buffer source
      set target [expr {$register_arrival - [macro_clock_lead [$block findInst $inst_name]]}]
      set arrival [clock_arrival [sta::find_pin $inst_name/$term]]
      if {abs($arrival - $target) < 5.0} continue
      set extra [expr {$arrival - [clock_arrival [sta::find_pin $buffer/A]]}]
      lassign [iterm_location [[$block findInst $inst_name] findITerm $term]] x y
      set better [closest_clock_source $sources [expr {$target - $extra}] $x $y]
      if {[lindex $better 0] eq [lindex $source 0]} continue
      disconnect_pin [lindex $source 0] $buffer/A
      connect_pin [lindex $better 0] $buffer/A
      [$block findInst $buffer] setLocation [ord::microns_to_dbu [lindex $better 2]] [ord::microns_to_dbu [lindex $better 3]]
      estimate_parasitics -$parasitics
      lset hung $index 3 $better
      # A level may give the leg from the buffer's new place to its first load repeaters of its own.
      # Only on placement's estimates: inserted between the global router's incremental start and
      # end, the repeaters stopped the next estimate (EST-0104, inconsistent parasitics state).
      if {[info exists ::macro_clock_repeat_moved] && $::macro_clock_repeat_moved && $parasitics eq "placement"} {
        set output [[$block findInst $buffer] findITerm Y]
        set first [lindex [lsearch -all -inline -not [[$output getNet] getITerms] $output] 0]
        lassign [iterm_location $first] load_x load_y
        repeat_macro_clock [[$first getInst] getName] [[$first getMTerm] getName] \
          [lindex $better 2] [lindex $better 3] $load_x $load_y
        estimate_parasitics -$parasitics
      }
    }
  }

  foreach entry $hung {
    lassign $entry inst_name term buffer source
    set target [expr {$register_arrival - [macro_clock_lead [$block findInst $inst_name]]}]
    puts [format "cts: %s/%s on %s (%.1f ps at its driver), %.1f ps against a target of %.1f ps" $inst_name $term \
      [lindex $source 0] [lindex $source 1] [clock_arrival [sta::find_pin $inst_name/$term]] $target]
  }
  return $hung
}

# Repeaters on the wire from the macro clock buffer at (sx, sy) to the pin at (x, y), one every
# macro_clock_repeat um. They stand where rows are, up to macro_clock_repeat_top, so a pin beyond the
# rows is reached by one wire from the last of them.
proc repeat_macro_clock {inst_name term sx sy x y} {
  global macro_clock_buffer macro_clock_repeat macro_clock_repeat_top
  set block [ord::get_db_block]
  set top [expr {min($y, $macro_clock_repeat_top)}]
  set across [expr {abs($x - $sx)}]
  set length [expr {$across + abs($top - $sy)}]
  set count [expr {int($length / $macro_clock_repeat)}]
  # A pin beyond the rows always gets the last repeater under it, however short the leg in the rows
  if {$y > $macro_clock_repeat_top && $count < 1} {
    set count 1
  }
  set load [[$block findInst $inst_name] findITerm $term]
  for {set index $count} {$index >= 1} {incr index -1} {
    # Along the horizontal leg first, then up to the last repeater under the pin
    set along [expr {$index * $length / $count}]
    if {$along <= $across} {
      set point [list [expr {$sx + ($x > $sx ? $along : -$along)}] $sy]
    } else {
      set point [list $x [expr {$sy + ($top > $sy ? 1 : -1) * ($along - $across)}]]
    }
    set pin_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    set cell $macro_clock_buffer
    if {$index == $count && $y > $macro_clock_repeat_top && [info exists ::macro_clock_crossing_buffer]} {
      set cell $::macro_clock_crossing_buffer
    }
    insert_buffer -buffer_cell $cell -load_pins [list [sta::find_pin $pin_name]] -location $point \
      -buffer_name macro_clock_repeater -net_name macro_clock_wire
    set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
  }
  if {$count} { estimate_parasitics -placement }
  return $count
}

# The last wire to each macro clock pin beyond the rows gets the wide rule of macro_clock_crossing_ndr,
# {layer width spacing ...}
proc wide_macro_clock_crossings {hung} {
  global macro_clock_crossing_ndr macro_clock_repeat_top
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule macro_clock_crossing] eq "NULL"} {
    set widths {}
    set spacings {}
    foreach {layer width spacing} $macro_clock_crossing_ndr {
      lappend widths $layer $width
      lappend spacings $layer $spacing
    }
    create_ndr -name macro_clock_crossing -width $widths -spacing $spacings
  }
  foreach entry $hung {
    lassign $entry inst_name term
    set iterm [[$block findInst $inst_name] findITerm $term]
    lassign [iterm_location $iterm] x y
    if {$y <= $macro_clock_repeat_top} continue
    assign_ndr -ndr macro_clock_crossing -net [[$iterm getNet] getName]
    puts "cts: [[$iterm getNet] getName] to $inst_name/$term on the wide rule"
  }
}

# The tree net nearest an arrival, counting 0.3 ps for each micron from its driver to the pin
proc closest_clock_source {sources arrival x y} {
  set best ""
  foreach source $sources {
    lassign $source net_name time sx sy
    set cost [expr {abs($time - $arrival) + 0.3 * (abs($sx - $x) + abs($sy - $y))}]
    if {$best eq "" || $cost < $best_cost} {
      set best $source
      set best_cost $cost
    }
  }
  return $best
}

proc macro_clock_port_location {net_name} {
  set bterm [lindex [[[ord::get_db_block] findNet $net_name] getBTerms] 0]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Insertion delay, skew and macro clock arrivals, to the log and to reports/NAME.clock.rpt
proc report_clock_tree {name} {
  global report_dir early_macro_masters
  set arrivals {}
  foreach pin [register_clock_pins] {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set lines [list [format "registers: %d, arrival min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $early_macro_masters $master]} continue
    set pin [sta::find_pin "[$inst getName]/[dict get $early_macro_masters $master pin]"]
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} { set arrival nan }
    lappend lines [format "macro %s: arrival %.1f ps, %.1f ps ahead of the mean" [$inst getName] $arrival \
      [expr {$mean - $arrival}]]
  }
  with_output_to_variable skew { report_clock_skew -setup -digits 1; report_clock_skew -hold -digits 1 }
  set file [open $report_dir/$name.clock.rpt w]
  puts $file [join $lines "\n"]
  puts $file $skew
  close $file
  foreach line $lines { puts "$name: $line" }
  puts $skew
}

# Buffers between the clock port and the register tree, which move the registers later where a
# hung macro pin, with its lead, cannot be reached in time. The macros' own buffers stay on the port's
# net, so they can then hang anywhere on the chain. Returns the registers' new mean arrival.
proc delay_register_tree {hung register_arrival root_net_name} {
  global clock_delay_buffer clock_delay_margin
  set block [ord::get_db_block]
  set needed 0.0
  set buffers {}
  foreach entry $hung {
    lassign $entry inst_name term buffer
    set arrival [clock_arrival [sta::find_pin $inst_name/$term]]
    set late [expr {$arrival + [macro_clock_lead [$block findInst $inst_name]] - $register_arrival}]
    set needed [expr {max($needed, $late)}]
    lappend buffers $buffer
  }
  if {$needed <= 0} { return $register_arrival }

  set loads {}
  set load_iterms {}
  foreach iterm [[$block findNet $root_net_name] getITerms] {
    if {[[$iterm getInst] getName] in $buffers || ![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} { stage_error "no timing pin for [[$iterm getInst] getName]" }
    lappend loads $pin
    lappend load_iterms $iterm
  }
  if {![llength $loads]} { stage_error "the clock port's net $root_net_name has no register tree on it" }

  # Buffers go in one at a time until the tree's root is late enough, with a margin, so that every
  # macro can still be aligned on the chain
  set root_pin [lindex $loads 0]
  set first_load [lindex $load_iterms 0]
  set goal [expr {[clock_arrival $root_pin] + $needed + $clock_delay_margin}]
  set location [macro_clock_port_location $root_net_name]
  set count 0
  while {[clock_arrival $root_pin] < $goal} {
    if {$count >= 40} { stage_error "40 delay buffers did not move the register tree by $needed ps" }
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins $loads -location $location \
      -buffer_name clock_delay_$count -net_name clock_delay_$count
    # The new buffer drives the first load; its input is the next buffer's load
    set first_load [[[[$first_load getNet] getFirstOutput] getInst] findITerm A]
    set loads [list [sta::find_pin "[[$first_load getInst] getName]/A"]]
    incr count
    estimate_parasitics -placement
  }
  estimate_parasitics -placement
  set arrival [mean_register_arrival]
  puts [format "cts: the latest macro pin is %.1f ps late; %d buffers after the clock port move the registers from %.1f to %.1f ps" \
    $needed $count $register_arrival $arrival]
  return $arrival
}

# Global-route use of the horizontal tracks across vertical cuts, one a gcell column from x0 to x1,
# counted over the rows from y0 to y1. The busiest cut goes to the log, every cut to reports/NAME.cut.rpt.
proc report_cut_usage {name x0 x1 y0 y1} {
  global report_dir min_routing_layer max_routing_layer
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set first [[$tech findLayer $min_routing_layer] getRoutingLevel]
  set last [[$tech findLayer $max_routing_layer] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $first && $level <= $last && [$layer getDirection] eq "HORIZONTAL"} { lappend layers $layer }
  }
  set rows {}
  for {set j 0} {$j < [llength $ys]} {incr j} {
    set y [ord::dbu_to_microns [lindex $ys $j]]
    if {$y >= $y0 && $y < $y1} { lappend rows $j }
  }
  set file [open $report_dir/$name.cut.rpt w]
  puts $file "x (um)  [join [lmap layer $layers {format "%-18s" "[$layer getName] use/capacity"}] { }]  total  overflow"
  set busiest {}
  for {set i 0} {$i < [llength $xs]} {incr i} {
    set x [ord::dbu_to_microns [lindex $xs $i]]
    if {$x < $x0 || $x > $x1} continue
    set fields {}
    set use_sum 0.0
    set capacity_sum 0.0
    set overflow 0.0
    foreach layer $layers {
      set use 0.0
      set capacity 0.0
      foreach j $rows {
        set cell_use [$grid getUsage $layer $i $j]
        set cell_capacity [$grid getCapacity $layer $i $j]
        set use [expr {$use + $cell_use}]
        set capacity [expr {$capacity + $cell_capacity}]
        set overflow [expr {$overflow + max(0.0, $cell_use - $cell_capacity)}]
      }
      lappend fields [format "%-18s" [format "%.0f/%.0f" $use $capacity]]
      set use_sum [expr {$use_sum + $use}]
      set capacity_sum [expr {$capacity_sum + $capacity}]
    }
    set line [format "%7.2f  %s  %.0f/%.0f (%.0f%%)  %.0f" $x [join $fields { }] $use_sum $capacity_sum \
      [expr {$capacity_sum > 0 ? 100.0 * $use_sum / $capacity_sum : 0}] $overflow]
    puts $file $line
    if {$busiest eq "" || $use_sum > [lindex $busiest 0]} { set busiest [list $use_sum $line] }
  }
  close $file
  puts "$name: busiest cut from y $y0 to $y1 um, between x $x0 and $x1 um:"
  puts "$name: x (um)  [join [lmap layer $layers {format "%-18s" "[$layer getName] use/capacity"}] { }]  total  overflow"
  puts "$name: [lindex $busiest 1]"
}

# Each signal net's pins with their instances' masters and places, to find what an ECO touched
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc changed_nets {before after} {
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend changed $name }
  }
  return $changed
}

# A tie or buffer whose net reaches nothing, and the ties and buffers that fed only it
proc remove_dead_drivers {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} break
    set input NULL
    if {[string match BUF* $master]} { set input [[$driver findITerm A] getNet] }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Clock gates whose registers spread wider than max_span um are cloned, one copy for each group of
# registers along the spread, each placed at its group's centre. The copies share the enable and
# test enable, so the function is unchanged.
proc split_clock_gates {master_pattern max_span} {
  set block [ord::get_db_block]
  set split 0
  foreach gate [find_instances $master_pattern] {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 2} continue
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    set parts [expr {int(ceil(max($width, $height) / $max_span))}]
    if {$parts < 2} continue

    set axis [expr {$width >= $height ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set count [llength $sinks]
    for {set part 0} {$part < $parts} {incr part} {
      set group [lrange $sinks [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
      if {$part == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$part"]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block "[$net getName]_part$part"]
        [$copy findITerm GCLK] connect $copy_net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $copy_net
        }
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
    }
    puts [format "cts: %s split in %d for %d registers over %.0f x %.0f um" [$gate getName] $parts $count $width $height]
    incr split
  }
  return $split
}

# The macro clock pins as the tree stage hung them: each pin's chain of repeaters back to its own
# buffer, whose input is the branch that it hangs on
proc hung_macro_clocks {} {
  global early_macro_masters
  set hung {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $early_macro_masters $master]} continue
    set term [dict get $early_macro_masters $master pin]
    set driver [[[$inst findITerm $term] getNet] getFirstOutput]
    while {$driver ne "NULL" && ![string match macro_clock_buffer_* [[$driver getInst] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} { stage_error "no macro clock buffer drives [$inst getName]/$term" }
    set buffer [$driver getInst]
    set source [list [[[$buffer findITerm A] getNet] getName] [clock_arrival [sta::find_pin [$buffer getName]/A]]]
    lappend hung [list [$inst getName] $term [$buffer getName] $source]
  }
  return $hung
}

# Clock buffers and gates whose loads see more than target ps of transition go up the drive ladder
# of their kind, one step a round
set clock_driver_ladders {
  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  {BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}
proc strengthen_clock_drivers {target ladders {rounds 3}} {
  set block [ord::get_db_block]
  set resized 0
  for {set round 0} {$round < $rounds} {incr round} {
    set stronger {}
    foreach inst [$block getInsts] {
      if {[info exists ::clock_drivers_kept] && [string match $::clock_drivers_kept [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      set ladder {}
      foreach candidate $ladders {
        if {[lsearch -exact $candidate $master] >= 0} { set ladder $candidate }
      }
      if {$ladder eq ""} continue
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
      }
      if {$output eq "" || [$output getNet] eq "NULL"} continue
      set worst 0.0
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
      if {$worst <= $target} continue
      set next [lindex $ladder [expr {[lsearch -exact $ladder $master] + 1}]]
      if {$next eq ""} {
        puts [format "eco: %s (%s) drives %.1f ps and is the strongest of its kind" [$inst getName] $master $worst]
        continue
      }
      lappend stronger [list $inst $next $worst]
    }
    if {![llength $stronger]} break
    foreach change $stronger {
      lassign $change inst next worst
      puts [format "eco: %s %s -> %s (%.1f ps at its loads)" [$inst getName] [[$inst getMaster] getName] $next $worst]
      replace_cell [$inst getName] $next
      incr resized
    }
  }
  return $resized
}

# Every signal pin of a pipe above the strip gets a repeater at the strip's top edge under it: a
# driver for the far row's inputs, a receiver for its outputs. The wire between crosses the near row,
# where no cell can stand, and repair can then work on the strip's side alone.
proc repeat_far_row_pins {input_cell output_cell} {
  global strip_top
  set block [ord::get_db_block]
  set y [expr {$strip_top - 0.5}]
  set inputs 0
  set outputs 0
  foreach inst [find_instances cce_pipe] {
    if {[[$inst getBBox] yMin] <= [ord::microns_to_dbu $strip_top]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[sta::is_clock $pin]} continue
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
      lassign [iterm_location $iterm] x
      if {[$iterm isInputSignal]} {
        insert_buffer -buffer_cell $input_cell -load_pins [list $pin] -location [list $x $y] \
          -buffer_name far_row_driver -net_name far_row_input
        incr inputs
      } elseif {[$iterm isOutputSignal] && ![llength [$net getBTerms]]} {
        set loads {}
        foreach other [$net getITerms] {
          if {$other eq $iterm} continue
          lappend loads [sta::find_pin "[[$other getInst] getName]/[[$other getMTerm] getName]"]
        }
        if {![llength $loads]} continue
        insert_buffer -buffer_cell $output_cell -load_pins $loads -location [list $x $y] \
          -buffer_name far_row_receiver -net_name far_row_output
        incr outputs
      }
    }
  }
  puts "place: $inputs far-row inputs and $outputs far-row outputs repeated at the strip's top edge"
}

# Each port's own buffer is put at its pin, in lanes of rows along the edge, so that the port net is
# the short wire to the pin. Legalization later moves each by a few sites at most.
proc place_port_buffers {lanes} {
  global core_area
  set block [ord::get_db_block]
  set row_height [ord::microns_to_dbu 0.27]
  set bottom [ord::microns_to_dbu [expr {[lindex $core_area 1] + 0.27}]]
  set placed 0
  foreach bterm [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [$block getBTerms]] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set x [expr {[[$bterm getBBox] xMin] - [[$inst getMaster] getWidth] / 2}]
    $inst setLocation $x [expr {$bottom + ($placed % $lanes) * $row_height}]
    $inst setPlacementStatus PLACED
    incr placed
  }
  puts "place: $placed port buffers at their pins"
}

# Far-row nets that run along the row channel between the pipe rows. Each should cross the channel
# straight to its pin, so every guide in the channel counts by its distance from the pin.
proc report_row_channel_runs {limit} {
  global strip_top report_dir
  set near_top 0
  set far_bottom ""
  set far {}
  foreach inst [find_instances cce_pipe] {
    set box [$inst getBBox]
    if {[$box yMin] <= [ord::microns_to_dbu $strip_top]} {
      set near_top [expr {max($near_top, [$box yMax])}]
    } else {
      lappend far $inst
      set far_bottom [expr {$far_bottom eq "" ? [$box yMin] : min($far_bottom, [$box yMin])}]
    }
  }
  if {$far_bottom eq ""} { stage_error "no far-row pipe found" }

  set nets 0
  set over 0
  set worst 0
  set worst_pin ""
  set file [open $report_dir/row_channel_runs.rpt w]
  foreach inst $far {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[sta::is_clock [sta::find_pin $pin]]} continue
      set pin_x [lindex [iterm_location $iterm] 0]
      set guides [$net getGuides]
      if {![llength $guides]} { stage_error "$pin: net [$net getName] has no route guides" }
      incr nets
      set run 0.0
      foreach guide $guides {
        set box [$guide getBox]
        if {[$box yMax] <= $near_top || [$box yMin] >= $far_bottom} continue
        set low [ord::dbu_to_microns [$box xMin]]
        set high [ord::dbu_to_microns [$box xMax]]
        set run [expr {max($run, $low - $pin_x, $pin_x - $high)}]
      }
      if {$run > $limit} {
        incr over
        puts $file [format "%-40s %8.2f um" $pin $run]
      }
      if {$run > $worst} {
        set worst $run
        set worst_pin $pin
      }
    }
  }
  close $file
  puts [format "grt: %d of %d far-row nets run over %.1f um sideways in the row channel, worst %.2f um (%s)" \
    $over $nets $limit $worst $worst_pin]
  return $over
}

# Registers that take a port's data, or give it, through buffers and inverters and up to
# port_logic_levels other gates (the output buffers' AND-OR, the ready inputs' pointer logic)
proc port_registers {port_pattern} {
  set levels [expr {[info exists ::port_logic_levels] ? $::port_logic_levels : 0}]
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp $port_pattern [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list [list $net $levels]]
    set seen [dict create [$net getName] 1]
    while {[llength $queue]} {
      lassign [lindex $queue 0] net left
      set queue [lrange $queue 1 end]
      set next {}
      if {$input} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isSequential]} {
            if {[[$iterm getMTerm] getName] in {D SI}} { dict set registers [$inst getName] 1 }
            continue
          }
          if {[$master isBlock]} continue
          set logic [expr {![regexp {^(BUF|INV|HB)} [$master getName]]}]
          if {$logic && $left < 1} continue
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {$left - $logic}]]
            }
          }
        }
      } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          dict set registers [$inst getName] 1
          continue
        }
        if {[$master isBlock]} continue
        set logic [expr {![regexp {^(BUF|INV|HB)} [$master getName]]}]
        if {$logic && $left < 1} continue
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [list [$iterm getNet] [expr {$left - $logic}]]
          }
        }
      }
      foreach item $next {
        set name [[lindex $item 0] getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        lappend queue $item
      }
    }
  }
  return [dict keys $registers]
}

# The clock gates over port registers are hung again so that their registers arrive near the mean
# of the port registers that no gate drives. Each gate moves to the ungated tree net within reach
# whose arrival brings its registers nearest that target, up to three times.
proc align_port_branches {port_pattern root_net_name tolerance reach {parasitics placement}} {
  set block [ord::get_db_block]
  set branches {}
  set ungated {}
  foreach name [port_registers $port_pattern] {
    set inst [$block findInst $name]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set driver [[$clock getNet] getFirstOutput]
    set head ""
    while {$driver ne "NULL"} {
      set cell [$driver getInst]
      if {[string match ICG* [[$cell getMaster] getName]]} {
        set head [$cell getName]
        break
      }
      set input [$cell findITerm A]
      if {$input eq "NULL"} break
      set driver [[$input getNet] getFirstOutput]
    }
    if {$head eq ""} {
      lappend ungated $name/CLK
    } else {
      dict lappend branches $head $name/CLK
    }
  }
  set arrivals [lsearch -all -inline -not [lmap pin $ungated { clock_arrival [sta::find_pin $pin] }] {}]
  if {![llength $arrivals]} { stage_error "no port register outside a gated branch has a clock arrival" }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  # Arrivals are read for every branch before any moves, since each read after a change times the
  # whole design again
  set moved 0
  # With parasitics "none" one round is made and nothing is estimated: the caller routes the edits
  # and estimates before the next round
  set rounds [expr {$parasitics eq "none" ? {1} : {1 2 3 4}}]
  foreach round $rounds {
    set sources [clock_sources $root_net_name]
    set moves {}
    dict for {head pins} $branches {
      set inst [$block findInst $head]
      set term CLK
      set arrivals [lsearch -all -inline -not [lmap pin $pins { clock_arrival [sta::find_pin $pin] }] {}]
      set input_arrival [clock_arrival [sta::find_pin $head/$term]]
      if {![llength $arrivals] || $input_arrival eq ""} continue
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      if {abs($mean - $target) < $tolerance} continue
      set input_net [[$inst findITerm $term] getNet]
      set extra [expr {$mean - $input_arrival}]
      lassign [iterm_location [$inst findITerm $term]] x y
      # The wire to the gate is counted at 0.3 ps a micron, as in closest_clock_source
      set needed [expr {$target - $extra}]
      set better ""
      foreach source $sources {
        lassign $source net_name time sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance > $reach} continue
        set cost [expr {abs($time + 0.3 * $distance - $needed) + 0.05 * $distance}]
        if {$better eq "" || $cost < $best_cost} {
          set better $source
          set best_cost $cost
        }
      }
      set error [expr {abs($mean - $target)}]
      if {$better ne "" && [lindex $better 0] ne [$input_net getName]} {
        set distance [expr {abs([lindex $better 2] - $x) + abs([lindex $better 3] - $y)}]
        set predicted [expr {[lindex $better 1] + 0.3 * $distance + $extra}]
        if {abs($predicted - $target) < $error - 5.0} {
          lappend moves [list move $head/$term [$input_net getName] [lindex $better 0]]
          continue
        }
      }
      # An early gate that no net within reach serves better gets a delay buffer ahead of it
      if {$mean < $target} {
        lappend moves [list delay $head/$term $x $y]
      }
    }
    if {![llength $moves]} break
    # Buffers go in while the parasitics still match the netlist, then the gates move. Edits between
    # the global router's incremental start and end are made on placement's estimates, since a
    # buffer inserted on the global route's wires stopped the stage (EST-0104).
    if {$parasitics eq "none" && [llength $moves]} {
      estimate_parasitics -placement
    }
    foreach move [lsearch -all -inline -index 0 $moves delay] {
      lassign $move kind pin x y
      puts "cts: round $round, delay buffer ahead of $pin"
      insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [list [sta::find_pin $pin]] -location [list $x $y] \
        -buffer_name port_clock_delay -net_name port_clock_delayed
    }
    foreach move [lsearch -all -inline -index 0 $moves move] {
      lassign $move kind pin from to
      puts "cts: round $round, $pin from $from to $to"
      disconnect_pin $from $pin
      connect_pin $to $pin
    }
    incr moved [llength $moves]
    if {$parasitics ne "none"} {
      estimate_parasitics -$parasitics
    }
  }

  # Arrivals are read again only where the edits have parasitics
  if {$parasitics eq "none"} {
    puts [format "grt: %d port register branches, %d moves toward %.1f ps" [dict size $branches] $moved $target]
    return
  }
  set all [lsearch -all -inline -not [lmap pin [concat $ungated {*}[dict values $branches]] { clock_arrival [sta::find_pin $pin] }] {}]
  puts [format "cts: %d port registers, %d behind %d gates, %d moves, arrival %.1f to %.1f ps against a target of %.1f ps" \
    [llength $all] [llength [concat {*}[dict values $branches]]] [dict size $branches] $moved \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $target]
}
