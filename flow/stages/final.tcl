# Fill, supply connections and the final views, then timing on the extracted wires
source flow/lib.tcl
source flow/$level/setup.tcl
source flow/$level/clock.tcl
set ::clock_tree_built 1
load_stage route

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
