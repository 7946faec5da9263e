# Detailed route
source flow/lib.tcl
source flow/$level/setup.tcl
set ::clock_tree_built 1
load_stage grt SS global_routing
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock $clock_routing_layers

detailed_route -output_drc $report_dir/route.drc.rpt -output_maze $level_dir/route.maze.log \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $report_dir/route.antenna.rpt
if {![design_is_routed]} {
  stage_error "the design has unrouted nets"
}
save_stage route

# Wires for the ECO stage. extract_parasitics changes the wires in memory, and a detailed route in
# the same session then found over 500,000 violations, so it runs only after the database is written.
stage_parasitics extracted $level_dir/route.spef
