# Abstract and timing view of the pipe, one corner a session (CORNER = SS, TT or FF)
source flow/lib.tcl
source flow/timing_model.tcl
source flow/$level/setup.tcl
source flow/$level/clock.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# With several corners loaded, every view would get the slow corner's clock-to-output. The SDC
# leaves out its driving cells here, since write_timing_model counts the clock's into every arc.
set ::timing_model_view 1
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "final"}]
read_physical_views
read_timing_views $corner
read_db $level_dir/$source.odb
apply_dont_use

# The routed pipe with its extracted wires and built tree, or the placed pipe with ideal clocks
if {$source eq "final"} {
  set ::clock_tree_built 1
  set_wire_parasitics
  stage_parasitics extracted $level_dir/abstract_$corner.spef
  read_constraints
  report_clock_tree abstract_$corner
} else {
  read_constraints
  set_wire_parasitics
  estimate_parasitics -placement
}

set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $level_dir}]
file mkdir $view_dir
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  puts "abstract: $view_dir/$level.lef"
}
# The derates go into the input checks, as the top's sign-off applies its own only to the arcs
write_derated_timing_model $level $corner $view_dir/${level}_$corner.lib
puts "abstract: $view_dir/${level}_$corner.lib"
