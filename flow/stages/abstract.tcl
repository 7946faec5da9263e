# Abstract and timing view of the placed pipe, one corner a session (CORNER = SS, TT or FF)
source flow/lib.tcl
source flow/$level/setup.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

read_physical_views
read_timing_views $corner
read_db $level_dir/place.odb
apply_dont_use
set ::timing_model_view 1
read_constraints
set_wire_parasitics
estimate_parasitics -placement

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
  puts "abstract: $level_dir/$level.lef"
}
write_timing_model -library_name ${level}_$corner -cell_name $level $level_dir/${level}_$corner.lib
puts "abstract: $level_dir/${level}_$corner.lib"
