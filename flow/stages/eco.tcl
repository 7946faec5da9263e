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

# Nets and cells as routed
set block [ord::get_db_block]
set signatures_before [net_signatures]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set open_masters [expr {[info exists global_route_open_masters] ? $global_route_open_masters : {}}]
foreach name $open_masters { [[ord::get_db] findMaster $name] setType CORE }
global_route -start_incremental
foreach name $open_masters { [[ord::get_db] findMaster $name] setType BLOCK }

# A level's own edits ahead of repair
if {[info procs eco_edits] ne ""} {
  eco_edits
}

# Slew first, with the scan controls freed as at placement, then setup and hold
foreach port $scan_controls { unset_case_analysis [get_ports $port] }
repair_design -slew_margin $eco_slew_margin
foreach port $scan_controls { set_case_analysis 0 [get_ports $port] }
# No buffer is removed here. With removal on, the global router, which starts from the saved
# guides, stopped on the first move (GRT-0703, no route segment at a pin position).
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal \
  -max_utilization $repair_max_utilization
# A level may repair hold here to a margin of its own (eco_hold_margin), set from the spread between
# this round's estimate and the extraction of its routed result
set eco_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : $hold_margin}]
repair_timing -hold -hold_margin $eco_margin -max_utilization $repair_max_utilization
puts "eco: repair added [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells"

# Legalization of new and resized cells only. A cell that repair left where it was is locked, since
# the legalizer otherwise shifted about 650 um of neighbours and every shifted cell's nets then had
# to be routed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  set status [$inst getPlacementStatus]
  if {$status ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "eco: [llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Old wires of every net whose pins changed or moved go, so that the detailed router routes those
# nets from their new guides and keeps the wires of the rest
set changed [changed_nets $signatures_before [net_signatures]]
set unrouted 0
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco: [llength $changed] nets changed, $unrouted of them had wires"

# Kept nets whose wire the route stage's router split on a gcell line across one of their own pins
# are routed again as well. The first three passes here visit every clip, and the clip beyond such a
# split takes the pin in without any of its access points and stops the router (DRT-1231).
proc split_off_access {net x y access_points} {
  foreach iterm [$net getITerms] {
    set on_pin 0
    foreach geometry [$iterm getGeometries] {
      set box [lindex $geometry 1]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set on_pin 1
        break
      }
    }
    if {!$on_pin} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] origin_x origin_y
    set key [list [[$inst getMaster] getName] [[$iterm getMTerm] getName] [expr {$x - $origin_x}] [expr {$y - $origin_y}]]
    if {![dict exists $access_points $key]} { return 1 }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set points [lmap point [$bpin getAccessPoints] { $point getPoint }]
      foreach box [$bpin getBoxes] {
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        if {[list $x $y] ni $points} { return 1 }
      }
    }
  }
  return 0
}

set grid [$block getGCellGrid]
set grid_lines {}
foreach x [$grid getGridX] { dict set grid_lines x$x 1 }
foreach y [$grid getGridY] { dict set grid_lines y$y 1 }
set access_points {}
foreach point [$block getAccessPoints] {
  set mpin [$point getMPin]
  if {$mpin eq "NULL"} continue
  set mterm [$mpin getMTerm]
  dict set access_points [list [[$mterm getMaster] getName] [$mterm getName] {*}[$point getPoint]] 1
}
set decoder [odb::dbWireDecoder]
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $::odb::dbWireDecoder_POINT_EXT} continue
    lassign [$decoder getPoint_ext] x y extension
    if {$extension != 0} continue
    if {![dict exists $grid_lines x$x] && ![dict exists $grid_lines y$y]} continue
    if {[split_off_access $net $x $y $access_points]} {
      lappend split_nets [$net getName]
      break
    }
  }
}
foreach name $split_nets {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
puts "eco: [llength $split_nets] kept nets split on a pin away from its access points, routed again: [join $split_nets {, }]"

# The changed nets go in on a bounded number of rounds, since the maze router otherwise spent over
# half an hour on local overflow that the detailed router clears
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $report_dir/eco.congestion.rpt

# The incremental global route also drops the wires of the unchanged nets that it routes again, so
# the nets left to the detailed router are counted here
set to_route 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr to_route }
}
puts "eco: $to_route nets without wires go to the detailed router"
report_stage eco_placed
report_worst_slack -min -digits 1

# Nets that still have wires start with them, and the detailed router leaves them alone in its first
# three passes, so only the nets without wires are routed there. The repair passes after them can
# still reroute a neighbour next to a violation (225 of 32,688 nets in the pipe's first run).
set route_start [clock seconds]
detailed_route -output_drc $report_dir/eco.drc.rpt -output_maze $level_dir/eco.maze.log \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 5 -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $route_start}] s"
check_antennas -report_file $report_dir/eco.antenna.rpt
if {![design_is_routed]} {
  stage_error "the design has unrouted nets"
}
save_stage eco
