# Global placement, scan stitching by location, timing-driven repair and legalization
source flow/lib.tcl
source flow/$level/setup.tcl
load_stage scan

set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock M4-${max_routing_layer}
set held [expr {[llength [info procs place_port_registers]] ? [place_port_registers] : {}}]
global_placement -timing_driven -routability_driven -density $place_density -skip_io
foreach inst $held {
  $inst setPlacementStatus PLACED
}

source flow/stitch_scan.tcl
stitch_chains

estimate_parasitics -placement
report_stage global_place
# The functional constraints hold the scan controls at 0, and repair_design leaves a constant net
# alone. They are freed for the electrical repair, so that their nets get buffer trees for shift mode.
foreach port $scan_controls { unset_case_analysis [get_ports $port] }
if {$buffer_output_ports} {
  set cell_args [expr {[info exists output_port_buffer] ? [list -buffer_cell $output_port_buffer] : {}}]
  buffer_ports -outputs {*}$cell_args
}
if {$buffer_input_ports} {
  buffer_ports -inputs
}
if {[info exists port_buffer_lanes]} {
  place_port_buffers $port_buffer_lanes
}
if {[info exists far_row_repeaters]} {
  repeat_far_row_pins {*}$far_row_repeaters
}
repair_design
foreach port $scan_controls { set_case_analysis 0 [get_ports $port] }
repair_timing -setup -repair_tns 100 -max_utilization $repair_max_utilization
detailed_placement
check_placement -verbose
estimate_parasitics -placement
check_constraints place
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/place.$net.rpt
}
report_stage place
write_verilog $level_dir/place.v
save_stage place
