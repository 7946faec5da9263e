# Port timing of a level's Liberty model against its flat netlist, one corner and mode a session.
# VIEW=flat reads the level with scripts/read_level.tcl and writes PORTS; VIEW=model reads MODEL, the
# level's timing model, and MIN_MODEL, its early twin, with the same SDC and compares with PORTS.
# TOLERANCE in ps, EXCLUDE the ports left out.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  puts "FAIL: $name is not set"
  exit 1
}

# The budget counts from the block's mean register arrival in the flat netlist and from the clock edge
# at the model's pin, so slacks are compared without it: at an input, the required time of its worst
# path, which is that slack plus the port's arrival, and at an output, the arrival there.
proc port_times {} {
  sta::find_requireds
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set times {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in $::excluded} continue
    set input [expr {[get_property $port direction] eq "input"}]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach {check side} {setup max hold min} {
      set worst ""
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set slack [$path slack]
          # An unconstrained path has an infinite slack. An unread input's buffer still starts paths,
          # with no required time, which reads as zero.
          if {$slack > 1.0 || ($input && [$path required] == 0.0)} continue
          if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [expr {$input ? [$path required] : [$path arrival]}]]
          }
        }
        $paths finish
      }
      if {$worst eq ""} {
        dict set times $name $check none
      } else {
        lassign $worst slack time
        dict set times $name $check [list [sta::time_sta_ui $slack] [sta::time_sta_ui $time]]
      }
    }
  }
  return $times
}

set view [setting VIEW]
set excluded [split [setting EXCLUDE " "]]
set ports_file [setting PORTS]

if {$view eq "flat"} {
  source scripts/read_level.tcl
  if {[llength $unannotated]} { puts "FAIL: [llength $unannotated] loaded drivers have no parasitics or only some"; exit 1 }
  set times [port_times]
  file mkdir [file dirname $ports_file]
  set file [open $ports_file w]
  dict for {name checks} $times {
    dict for {check value} $checks { puts $file [list $name $check {*}$value] }
  }
  close $file
  puts "flat: [dict size $times] ports to $ports_file"
  exit 0
}
if {$view ne "model"} { puts "FAIL: VIEW is $view, wanted flat or model"; exit 1 }

set level [setting LEVEL]
set corner [setting CORNER]
set mode [setting MODE func]
set lib_dir [setting LIB_DIR build/lib]
set tolerance [setting TOLERANCE]
set model [setting MODEL]
set min_model [setting MIN_MODEL]
set sdc [setting SDC constraints/$level.sdc]
set report [setting REPORT]
foreach path [list $model $min_model $sdc $ports_file] {
  if {![file isfile $path]} { puts "FAIL: $path is missing"; exit 1 }
}

# Cells of the corner, for the SDC's driving cells, and the model
foreach view [glob -nocomplain $lib_dir/liberty/asap7sc7p5t_*_${corner}_*.lib] { read_liberty $view }
# The model for the latest paths and its early twin for the earliest
read_liberty -max $model
read_liberty -min $min_model
set file [open $model]
set head [read $file 200]
close $file
if {![regexp {library\s*\(\s*"?([^")\s]+)} $head -> library]} { puts "FAIL: $model names no library"; exit 1 }
set cells [get_lib_cells -quiet $library/$level]
if {[llength $cells] != 1} { puts "FAIL: $model has no cell $level"; exit 1 }

# A wrapper with the model's ports, so that the SDC finds them as ports
set names {}
set declarations {}
set ports [[lindex $cells 0] liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set name [get_name $port]
  # Supply pins carry no timing, and the flat netlist has none
  if {[sta::liberty_port_direction $port] in {power ground}} continue
  set direction [expr {[sta::liberty_port_direction $port] eq "output" ? "output" : "input"}]
  set range [expr {[$port is_bus] ? [string range [$port bus_name] [string length $name] end] : ""}]
  lappend names $name
  lappend declarations "  $direction $range $name;"
}
$ports finish
set wrapper [file rootname $report].wrapper.v
file mkdir [file dirname $wrapper]
set file [open $wrapper w]
puts $file "module ${level}_model ([join $names {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $level model ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design ${level}_model

set sdc_mode $mode
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Comparison
set flat {}
set file [open $ports_file]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] ni {3 4} || [lindex $line 1] ni {setup hold}} { puts "FAIL: unparsed line in $ports_file: $line"; exit 1 }
  dict set flat [lindex $line 0] [lindex $line 1] [lrange $line 2 end]
}
close $file
set times [port_times]

set rows {}
set failures {}
set compared 0
set worst 0.0
dict for {name checks} $flat {
  foreach check {setup hold} {
    set flat_value [dict get $checks $check]
    if {![dict exists $times $name]} {
      lappend failures "$name: not a port of the model"
      break
    }
    set model_value [dict get $times $name $check]
    if {$flat_value eq "none" || $model_value eq "none"} {
      if {$flat_value ne $model_value} { lappend failures "$name $check: flat [join $flat_value] against model [join $model_value]" }
      continue
    }
    lassign $flat_value flat_slack flat_time
    lassign $model_value model_slack model_time
    # A later required time at an input or an earlier arrival at an output is a better slack
    set input [expr {[get_property [get_ports $name] direction] eq "input"}]
    set sign [expr {($input == ($check eq "setup")) ? 1 : -1}]
    set difference [expr {$sign * ($model_time - $flat_time)}]
    incr compared
    if {abs($difference) > abs($worst)} { set worst $difference }
    lappend rows [format "%-24s %-5s %9.1f %9.1f %7.1f" $name $check $flat_slack [expr {$flat_slack + $difference}] $difference]
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s %s: flat slack %.1f ps, by the model %.1f ps, %+.1f ps" $name $check $flat_slack \
        [expr {$flat_slack + $difference}] $difference]
    }
  }
}
dict for {name checks} $times {
  if {![dict exists $flat $name]} { lappend failures "$name: a port of the model only" }
}

set file [open $report w]
puts $file "port                     check  flat (ps) model (ps) difference"
puts $file [join $rows "\n"]
close $file
foreach failure [lrange $failures 0 9] { puts "FAIL: $failure" }
if {[llength $failures] > 10} { puts "FAIL: [expr {[llength $failures] - 10}] more, see $report" }
puts [format "compared: %d port checks, largest difference %+.1f ps, tolerance %.1f ps" $compared $worst $tolerance]
if {!$compared} { puts "FAIL: no port was compared" }
if {[llength $failures] || !$compared} { puts "model_timing: FAIL ($corner, $mode)"; exit 1 }
puts "model_timing: PASS ($corner, $mode)"
