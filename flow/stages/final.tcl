# Fill, supply connections and the final views, then timing on the extracted wires
source flow/lib.tcl
source flow/$level/setup.tcl
source flow/$level/clock.tcl
set ::clock_tree_built 1
load_stage eco

# Ties and buffers left driving nothing, such as those of the scan outputs in an older placement
set block [ord::get_db_block]
set removed 0
foreach name [lmap net [$block getNets] { $net getName }] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  incr removed [remove_dead_drivers $net]
}
puts "final: $removed dead ties and buffers removed"

filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/final.$net.rpt
}
save_stage final
write_stage_outputs final

# extract_parasitics drops the router's patches, so it runs only after the database is written
stage_parasitics extracted $level_dir/final.spef
report_stage final
report_clock_tree final
