# Hand-off timing view of a routed level at one corner (CORNER = SS, TT or FF), with its extraction,
# and its abstract where ABSTRACT names the file
source flow/lib.tcl
source flow/timing_model.tcl
source flow/$level/setup.tcl
source flow/$level/clock.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS TT FF}} { stage_error "unknown corner $corner" }
set out_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_root/handoff/$level"}]
file mkdir $out_dir

read_physical_views
read_timing_views $corner
read_db $level_dir/final.odb
apply_dont_use

set ::clock_tree_built 1
set_wire_parasitics
stage_parasitics extracted $out_dir/${level}_$corner.spef

# Constraints without driving cells and loads
# write_timing_model counts an input's driving cell into every arc from it, the clock's too, and an
# output's load into every arc to it, and the integrator's own then come on top (31 ps for 5 fF on
# a small test). The pipe's SDC leaves out only its driving cells under timing_model_view, and the
# block's neither, so both kinds of line are dropped from a copy. They must never be read: set_load 0
# afterwards left the first load in the reduced parasitics.
set ::timing_model_view 1
set ::sdc_mode func
set file [open constraints/$level.sdc]
set lines [split [read $file] "\n"]
close $file
set model_sdc $report_dir/handoff_model_$corner.sdc
set file [open $model_sdc w]
foreach line $lines {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} continue
  puts $file $line
}
close $file
read_sdc $model_sdc

set written $report_dir/handoff_model_$corner.written.sdc
write_sdc -no_timestamp $written
set file [open $written]
set text [read $file]
close $file
if {[regexp -line {^(set_driving_cell|set_load).*$} $text line]} { stage_error "the model's constraints still hold $line" }

# Clock latency of the registers, which the port budgets count from
set report_dir $out_dir
report_clock_tree ${level}_$corner
set lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend lines [format "%s: mean register arrival %.1f ps (port budgets count from it)" $name [mean_clock_arrival $name]]
}
set file [open $out_dir/${level}_$corner.clock.rpt a]
puts $file [join $lines "\n"]
close $file
foreach line $lines { puts "handoff: $corner $line" }

# The model, with the derates carried into its input checks, and its early twin for hold
write_derated_timing_model $level $corner $out_dir/${level}_$corner.lib min
set file [open $out_dir/${level}_$corner.lib]
set text [read $file]
close $file
foreach clock [all_clocks] {
  set port [get_name [lindex [get_property $clock sources] 0]]
  set start [string first "pin(\"$port\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  if {$end < 0} { set end end }
  if {$start < 0 || [string first max_clock_tree_path [string range $text $start $end]] < 0} {
    stage_error "no clock insertion delay on $port in $out_dir/${level}_$corner.lib"
  }
}
puts "handoff: $out_dir/${level}_$corner.lib"

# The abstract, which the layout stage completes into the hand-off
if {[info exists ::env(ABSTRACT)] && $::env(ABSTRACT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
  puts "handoff: $::env(ABSTRACT)"
}
