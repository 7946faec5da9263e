# Global route, repair on the routed wires, antenna check
source flow/lib.tcl
source flow/$level/setup.tcl
source flow/$level/clock.tcl
set ::clock_tree_built 1
load_stage cts $repair_corners
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock $clock_routing_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set open_masters [expr {[info exists global_route_open_masters] ? $global_route_open_masters : {}}]
foreach name $open_masters { [[ord::get_db] findMaster $name] setType CORE }

global_route -congestion_report_file $report_dir/grt.congestion.rpt -verbose {*}$global_route_args
# A level whose first route may end with congestion lets every incremental route do the same, from its
# start. Top H's strip stood at 95% of its tracks, and each incremental route there ended with some
# congestion: without the option at its start it kept no routes (EST-0005 at the next estimate), and
# without it at its end it stopped (GRT-0116).
set incremental_args [expr {"-allow_congestion" in $global_route_args ? {-allow_congestion} : {}}]
# The grid's capacities are set now; the masters are blocks again for placement and its checks
foreach name $open_masters { [[ord::get_db] findMaster $name] setType BLOCK }
foreach {name x0 x1 y0 y1} $congestion_cuts {
  report_cut_usage $name $x0 $x1 $y0 $y1
}
if {[info exists row_channel_run_limit]} {
  report_row_channel_runs $row_channel_run_limit
}

# Macro clock pins aligned again on the routed clock wires. A far-row pipe's clock wire crosses the
# near row on M7, and on the routed estimate the pipes' arrivals were up to 96 ps off the tree stage's.
# Two passes, since a moved buffer's wire is known only after the router has taken it up.
if {[info exists realign_macro_clocks] && $realign_macro_clocks} {
  set root_net_name [[[[ord::get_db_block] findBTerm $macro_clock_port] getNet] getName]
  foreach pass {1 2} {
    estimate_parasitics -global_routing
    set hung [hung_macro_clocks]
    foreach name $open_masters { [[ord::get_db] findMaster $name] setType CORE }
    global_route -start_incremental {*}$incremental_args
    foreach name $open_masters { [[ord::get_db] findMaster $name] setType BLOCK }
    align_macro_clocks $hung [mean_register_arrival] $root_net_name global_routing
    if {[info exists macro_clock_crossing_ndr]} {
      wide_macro_clock_crossings $hung
    }
    detailed_placement
    foreach name $open_masters { [[ord::get_db] findMaster $name] setType CORE }
    global_route -end_incremental {*}$incremental_args -congestion_iterations 5
    foreach name $open_masters { [[ord::get_db] findMaster $name] setType BLOCK }
  }
  estimate_parasitics -global_routing
  report_clock_tree grt_aligned
}

# A level's port-register branches and then leaves aligned again on the global route's wires, each in
# a round of incremental routing of its own. The edits are routed before the next estimate, since an
# estimate on the global route's wires with inserted buffers still unrouted stopped the stage
# (EST-0104, inconsistent parasitics state).
if {[info procs align_port_leaves] ne ""} {
  set root_net_name [[[[ord::get_db_block] findBTerm $macro_clock_port] getNet] getName]
  foreach step {branches leaves} {
    estimate_parasitics -global_routing
    foreach name $open_masters { [[ord::get_db] findMaster $name] setType CORE }
    global_route -start_incremental {*}$incremental_args
    foreach name $open_masters { [[ord::get_db] findMaster $name] setType BLOCK }
    if {$step eq "branches"} {
      align_port_branches $port_branch_ports $root_net_name $port_branch_tolerance $port_branch_reach none
    } else {
      align_port_leaves
    }
    detailed_placement
    foreach name $open_masters { [[ord::get_db] findMaster $name] setType CORE }
    global_route -end_incremental {*}$incremental_args -congestion_iterations 5
    foreach name $open_masters { [[ord::get_db] findMaster $name] setType BLOCK }
  }
}

estimate_parasitics -global_routing
report_stage grt_before_repair

# A level may keep margins here against the extracted wires
set slew_margin [expr {[info exists grt_slew_margin] ? $grt_slew_margin : 0}]
set setup_margin [expr {[info exists grt_setup_margin] ? $grt_setup_margin : 0}]

# A level may repair slew on placement's estimates instead of the routed wires (grt_repair_parasitics).
# Then the router follows the edits from the start, since the nets that repair adds are unknown to it
# otherwise (detailed placement crashed in GlobalRouter::addDirtyNet on them); on the routed wires
# repair keeps the routes up to date itself.
set repair_parasitics [expr {[info exists grt_repair_parasitics] ? $grt_repair_parasitics : "global_routing"}]
proc repair_and_reroute {repair_parasitics report script} {
  global incremental_args
  if {$repair_parasitics eq "placement"} {
    estimate_parasitics -placement
    global_route -start_incremental {*}$incremental_args
    uplevel 1 $script
  } else {
    estimate_parasitics -global_routing
    uplevel 1 $script
    global_route -start_incremental {*}$incremental_args
  }
  detailed_placement
  global_route -end_incremental {*}$incremental_args -congestion_report_file $report
}

# The scan controls are freed as at placement, so that the scan enable tree is repaired on its wires too
repair_and_reroute $repair_parasitics $report_dir/grt_repair_design.congestion.rpt {
  foreach port $scan_controls { unset_case_analysis [get_ports $port] }
  repair_design -slew_margin $slew_margin
  foreach port $scan_controls { set_case_analysis 0 [get_ports $port] }
}
# Setup is repaired on the routed wires. Hold may go on placement's estimates
# (grt_hold_repair_parasitics), since every hold buffer on the routed wires costs a global route of
# its nets, and hold buffers sit on short nets that the estimate reads well.
set hold_parasitics [expr {[info exists grt_hold_repair_parasitics] ? $grt_hold_repair_parasitics : "global_routing"}]
if {$hold_parasitics eq "global_routing"} {
  repair_and_reroute global_routing $report_dir/grt_repair_timing.congestion.rpt {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $repair_max_utilization
    repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
  }
} else {
  repair_and_reroute global_routing $report_dir/grt_repair_setup.congestion.rpt {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $repair_max_utilization
  }
  repair_and_reroute $hold_parasitics $report_dir/grt_repair_hold.congestion.rpt {
    repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
  }
}

check_placement -verbose
# The kit's technology LEF has no antenna rules and no diode cell, so this only reports
check_antennas -report_file $report_dir/grt.antenna.rpt
estimate_parasitics -global_routing
check_constraints grt
report_stage grt
save_stage grt
