# Clock tree, macro clocks on early branches, timing repair after the tree
source flow/lib.tcl
source flow/$level/setup.tcl
source flow/$level/clock.tcl
load_stage place $repair_corners
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock $clock_routing_layers

# Wide gated branches split by position, so that each gate's subtree stays local
if {[info exists clock_gate_max_span]} {
  split_clock_gates ICG* $clock_gate_max_span
  detailed_placement
}

# Macro clock pins off the net, so the tree builder balances the registers alone
set detached [detach_macro_clocks $early_macro_masters]

set ndr_args [expr {[info exists clock_ndr] ? [list -apply_ndr $clock_ndr] : {}}]
set cluster_args [expr {[info exists clock_cluster_args] ? $clock_cluster_args : {}}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets {*}$ndr_args {*}$cluster_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Long clock nets repeated before the macro pins hang on the tree. Run after hanging, the repair
# also split the far-row pipes' wires across the near row, whose repeaters could only stand in the
# strip, and top D's far-row clock nets ran 326 um.
if {[info exists clock_max_wire_length]} {
  repair_clock_nets -max_wire_length $clock_max_wire_length
  estimate_parasitics -placement
}

set root_net_name [lindex $detached 0 1]
if {[info exists port_branch_ports]} {
  align_port_branches $port_branch_ports $root_net_name $port_branch_tolerance $port_branch_reach
  estimate_parasitics -placement
}

set register_arrival [mean_register_arrival]
puts "cts: mean register arrival [format %.1f $register_arrival] ps"
set hung [hang_macro_clocks $detached $register_arrival]
if {[info exists clock_delay_buffer]} {
  set register_arrival [delay_register_tree $hung $register_arrival $root_net_name]
}
align_macro_clocks $hung $register_arrival $root_net_name
estimate_parasitics -placement
if {[info exists macro_clock_crossing_ndr]} {
  wide_macro_clock_crossings $hung
}

# A level's clock port may get a buffer of its own at the pin, so the wire outside sees one small
# load. It goes in once the tree is complete and adds the same delay to every sink.
if {[info exists clock_port_buffer]} {
  set port [[ord::get_db_block] findBTerm $clock_port]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [expr {[ord::dbu_to_microns [$box yMin]] + [lindex $core_area 1] + 0.27}]
  insert_buffer -buffer_cell $clock_port_buffer -net [[$port getNet] getName] -location [list $x $y] \
    -buffer_name clock_port_buffer -net_name clock_port_driven
  detailed_placement
  estimate_parasitics -placement
  puts "cts: $clock_port_buffer at the $clock_port pin"
}

# The SDC again, now with its port delays against the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree cts_tree

set cts_repair_tns [expr {[info exists cts_setup_repair_tns] ? $cts_setup_repair_tns : 100}]
repair_design
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -setup -repair_tns $cts_repair_tns -max_utilization $repair_max_utilization
set cells_setup [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
set cells_hold [llength [[ord::get_db_block] getInsts]]
puts "cts: [expr {$cells_setup - $cells_before}] cells from setup repair, [expr {$cells_hold - $cells_setup}] hold buffers"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
check_constraints cts
report_clock_tree cts
report_stage cts
save_stage cts
