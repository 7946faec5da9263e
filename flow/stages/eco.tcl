# ECO on the routed database: repair on the extracted wires, then routing of what changed
source flow/lib.tcl
source flow/$level/setup.tcl
source flow/$level/eco.tcl
set ::clock_tree_built 1
read_physical_views
read_timing_views $repair_corners
read_db $level_dir/route.odb
apply_dont_use
set_wire_parasitics
if {![file exists $level_dir/route.spef] || [file mtime $level_dir/route.spef] < [file mtime $level_dir/route.odb]} {
  stage_error "$level_dir/route.spef is missing or older than route.odb"
}

# The route stage's extraction. Changed nets are estimated from placement, since on the routed wires
# the global router checked its whole grid for each buffer.
estimate_parasitics -placement
foreach corner $repair_corners {
  read_spef -corner [string tolower $corner] $level_dir/route.spef
}
read_constraints
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock $clock_routing_layers
report_stage eco_before

set open_masters [expr {[info exists global_route_open_masters] ? $global_route_open_masters : {}}]
foreach name $open_masters { [[ord::get_db] findMaster $name] setType CORE }
global_route -start_incremental
foreach name $open_masters { [[ord::get_db] findMaster $name] setType BLOCK }
set cells_before [llength [[ord::get_db_block] getInsts]]

# Slew first, with the scan controls freed as at placement, then setup and hold
foreach port $scan_controls { unset_case_analysis [get_ports $port] }
repair_design -slew_margin $eco_slew_margin
foreach port $scan_controls { set_case_analysis 0 [get_ports $port] }
# No buffer is removed here. With removal on, the global router, which starts from the saved
# guides, stopped on the first move (GRT-0703, no route segment at a pin position).
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal \
  -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
puts "eco: repair added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells"
detailed_placement
check_placement -verbose

# The changed nets go in on a bounded number of rounds, since the maze router otherwise spent over
# half an hour on local overflow that the detailed router clears
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $report_dir/eco.congestion.rpt
report_stage eco_placed

# The detailed router takes up every net again from the saved routing (runs/pipe_eco.rst)
detailed_route -output_drc $report_dir/eco.drc.rpt -output_maze $level_dir/eco.maze.log \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $report_dir/eco.antenna.rpt
if {![design_is_routed]} {
  stage_error "the design has unrouted nets"
}
save_stage eco
